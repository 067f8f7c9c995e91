Runs
====

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% OCV derates, 28 ps setup and 8 ps hold uncertainty, and scan flops and
clock gates in place; hold is also given at FF where a clock tree exists.
Overflow is the global route's. R1 to R5 stop at placement, with ideal
clocks; R6 has a built clock tree and extracted parasitics, timed by the
flow itself, not by sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area um2
     - record
   * - R1
     - RTL before 6efc5e7
     - synthesis
     - +4 (estimate)
     -
     -
     -
     -
     - 9,443 cells, 74,380 total
     - first-synthesis
   * - R2
     - RTL before 6efc5e7
     - placement
     - -16.7
     - -104.7
     - +6.4
     - none
     - not run
     - 76,856
     - trial-placement
   * - R3
     - 6efc5e7
     - placement
     - -83.3
     - -9,461.8
     - +6.3
     - not kept
     - not run
     - not kept
     - trial-placement
   * - R4
     - 6efc5e7, long-wire buffering
     - placement
     - -200.9
     - -21,025.9
     - +6.3
     - not kept
     - not run
     - 76,834
     - trial-placement
   * - R5
     - c806aba (setup repair at placement)
     - placement
     - -8.3
     - -18.3
     - +6.4
     - none
     - not run
     - 76,891
     - trial-placement
   * - R6
     - 41b534d
     - routed, finish
     - +14.5
     - 0
     - +14.4 (SS), +4.1 (FF)
     - none
     - 225
     - 77,608
     - first-routed-pass
   * - R7
     - b5d585c
     - routed, finish, GDS
     - +18.1
     - 0
     - +15.0 (SS), +5.3 (FF)
     - 2 edges, one track each
     - 0
     - 77,628
     - clean-route-and-gds
   * - R8
     - b5d585c, sign-off timing
     - routed (R7)
     - +26.7 (func)
     - 0 (func)
     - +18.4 (SS), +1.7 (FF) in func; -65.2 in shift
     -
     -
     -
     - signoff-timing-r7
   * - R9
     - 9f62e6d
     - routed, finish, GDS
     - +18.1
     - 0
     - +17.7 (SS), +4.6 (FF)
     - 2 edges, one track each
     - 0
     - 77,570
     - shift-hold-and-port-buffers
   * - R10
     - a235329
     - routed, finish, GDS
     - +24.0
     - 0
     - +18.4 (SS), +4.6 (FF)
     - 2 edges, one track each
     - 0
     - 77,584
     - shift-hold-and-port-buffers
   * - R11
     - ab2daa8, whole sign-off
     - routed (R10)
     - +23.3
     - 0
     - +16.7 (SS), +4.1 (FF), both modes
     -
     - 0 beyond stock rules
     -
     - whole-signoff-r10
   * - R12
     - 9d7e8b5, cc66c5a
     - routed, finish, GDS
     - +21.2
     - 0
     - +18.1 (SS)
     - not recorded
     - 0
     - 77,573
     - mesh-bumps-and-scan-chains
   * - R13
     - 2e3d70b
     - routed, finish, GDS
     - +26.8
     - 0
     - +22.3 (SS), +8.6 (FF)
     - none
     - 0
     - 77,586
     - mesh-bumps-and-scan-chains
   * - R14
     - b3760c6, whole sign-off
     - routed (R13)
     - +27.3
     - 0
     - +21.7 (SS), +8.1 (FF); shift +3.2 (FF)
     -
     - 0 beyond stock rules
     -
     - mesh-bumps-and-scan-chains
   * - R15
     - c59092a
     - routed, ECO, finish, GDS
     - +27.1
     - 0
     - +5.0 (both corners)
     - none
     - 0
     - not recorded
     - chain-enable-eco-and-lane-order
   * - R16
     - bacb973
     - routed, ECO, finish, GDS
     - +24.1
     - 0
     - +9.9 (both corners)
     - none
     - 0
     - 77,669
     - chain-enable-eco-and-lane-order
   * - R17
     - 18563b5
     - routed, ECO, finish, GDS
     - +39.7
     - 0
     - +10.0 (both corners)
     - none
     - 0
     - 77,997
     - chain-enable-eco-and-lane-order
   * - R18
     - 18563b5 with a register fence, not kept
     - routed, ECO, finish, GDS
     - +13.9
     - 0
     - +10.0 (both corners)
     - none
     - 0
     - not recorded
     - chain-enable-eco-and-lane-order
   * - R19
     - 18563b5, whole sign-off
     - routed (R17)
     - +38.9
     - 0
     - +21.3 (SS), +8.7 (FF), both modes
     -
     - 0 beyond stock rules
     -
     - chain-enable-eco-and-lane-order
   * - R20
     - f44a996, whole sign-off, ``--record``
     - routed (R17)
     - +38.9
     - 0
     - +21.3 (SS), +8.7 (FF), both modes
     -
     - 0 beyond stock rules
     -
     - chain-enable-eco-and-lane-order
   * - R21
     - a92467a, ``make signoff`` from a clean checkout
     - GDS, whole sign-off, own checks
     - +38.9
     - 0
     - +21.3 (SS), +8.7 (FF), both modes
     - none
     - 0 beyond stock rules
     - 77,997
     - chain-enable-eco-and-lane-order
   * - R22
     - a8c26cc with M5 straps at 5.4 um, not kept
     - routed, ECO, finish, GDS; power, ir and slack of sign-off
     - +29.1 (sign-off)
     - 0
     - +21.4 (SS), +4.2 (FF), both modes (sign-off)
     - none
     - 0
     - not recorded
     - chain-enable-eco-and-lane-order
   * - R23
     - 694951d, ``make signoff`` from a clean checkout
     - GDS, whole sign-off, own checks
     - +38.9
     - 0
     - +21.3 (SS), +8.7 (FF), both modes
     - none
     - 0 beyond stock rules
     - 77,997
     - chain-enable-eco-and-lane-order
   * - R24
     - 3c6c09e, ``make release`` from a clean checkout
     - GDS, whole sign-off with the release bars, own checks, hand-off
     - +38.9
     - 0
     - +21.3 (SS), +8.7 (FF), both modes
     - none
     - 0 beyond stock rules
     - 77,997
     - release-1.0
   * - R25
     - 4c29516, working build
     - routed, ECO, finish (flow only)
     - +29.1 (flow)
     - 0
     - +9.8 (FF, flow)
     - none
     - not run
     - 69,042 cells, 10,812
     - release-1.1
   * - R26
     - ba00b86, ``make signoff`` from a clean checkout
     - GDS, whole sign-off
     - +30.1
     - 0
     - +9.3 (FF)
     - none
     - 0 beyond stock rules; drop 2.02% VDD, over the limit
     - 69,042 cells, 10,812
     - release-1.1
   * - R27
     - d50b1fa, working build
     - GDS, whole sign-off
     - +34.3
     - 0
     - +6.2 (FF)
     - none
     - 0 beyond stock rules
     - 67,479 cells, 10,629
     - release-1.1
   * - R28
     - 13b133f, working build, ``--record``
     - GDS, whole sign-off
     - +28.8
     - 0
     - +7.9 (FF)
     - none
     - 0 beyond stock rules
     - 67,471 cells, 10,628
     - release-1.1
   * - R29
     - 782bfdb, working build, ``--record``
     - GDS, whole sign-off
     - +30.9
     - 0
     - +7.9 (FF)
     - none
     - 0 beyond stock rules
     - 67,634 cells, 10,638
     - release-1.1
   * - R30
     - 723d310, working build, ``--record``
     - GDS, whole sign-off
     - +30.9
     - 0
     - +16.7 (SS), +10.1 (FF), both modes
     - none
     - 0 beyond stock rules
     - 68,054 cells, 10,662
     - release-1.1
   * - R31
     - eeb5d3a, ``make release`` from a clean checkout
     - GDS, whole sign-off with the release bars, own checks, hand-off
     - +30.9
     - 0
     - +16.5 (SS), +10.0 (FF), both modes
     - none
     - 0 beyond stock rules
     - 67,938 cells, 10,655
     - release-1.1
   * - R32
     - 199e5cb (RTL of 3b424b8), working build
     - GDS, whole sign-off, drop run, own checks, hand-off
     - +32.5
     - 0
     - +25.9 (SS), +10.4 (FF), both modes
     - none
     - 0 beyond stock rules
     - 67,480 cells, 10,618
     - release-1.2
   * - R33
     - R32's flow with sign-off's extraction in the ECO and fill, working build
     - ECO, finish (flow timing)
     - +32.9 (flow)
     - 0
     - +25.9 (SS), +10.1 (FF), flow
     - none
     - not run
     - 9,039 SLVT cells, about 13.4%; not adopted
     - release-1.2
   * - R34
     - R32's layout, working build, ``--record`` with the 1.2 goals
     - whole sign-off
     - +32.5
     - 0
     - +25.9 (SS), +10.4 (FF), both modes
     - none
     - 0 beyond stock rules
     - 67,480 cells, 10,618
     - release-1.2
   * - R35
     - 8917314, ``make release`` from a clean checkout
     - whole sign-off with the release bars (SIGNOFF PASS, lock passed); stopped at the drop run, whose chosen checks sign-off refuses under the release bars
     - +32.5
     - 0
     - +25.9 (SS), +10.4 (FF), both modes
     - none
     - 0 beyond stock rules
     - 67,480 cells, 10,618
     - release-1.2
   * - R36
     - 5754180, ``make release`` from a clean checkout
     - GDS, whole sign-off with the release bars, drop run, own checks, hand-off
     - +32.5
     - 0
     - +25.9 (SS), +10.4 (FF), both modes
     - none
     - 0 beyond stock rules
     - 67,480 cells, 10,618
     - release-1.2
   * - R37
     - working build, first base with spares (one tie cell a group)
     - flow to GDS; 69,227 cells without spares, over the 68,500 target: the tree step kept its buffer removal off and its last gasp added about 1,900 buffers
     - +31.0 (flow)
     - 0
     - not kept
     - none
     - 0 router violations
     - 69,689 cells with spares
     - release-1.3
   * - R38
     - working build, a tie cell beside each spare
     - flow to GDS; 69,808 cells without spares, not adopted
     - +28.5 (flow)
     - 0
     - +8.7 (FF, flow)
     - none
     - 0 router violations
     - 70,666 cells with spares
     - release-1.3
   * - R39
     - 289a4d8, tree step without its last gasp
     - whole sign-off: SIGNOFF FAIL on goals, 68,918 placed cells against 68,500 with the spares counted, register skew 63.7 ps
     - +33.3
     - 0
     - +10.2 (FF), both modes
     - none
     - 0 beyond stock rules
     - 68,918 cells with spares, 10,814
     - release-1.3
   * - R40
     - working build, spare sites kept out of the fences
     - stopped at the spare step: 11 intake registers out of reach
     - 
     - 
     - 
     - 
     - 
     - 
     - release-1.3
   * - R41
     - working builds, far clock gates moved at the tree step
     - flow to GDS; register skew 474, 424 and 407 ps, gates checked for lateness at the tree step not late yet; not adopted
     - 
     - 
     - 
     - none
     - 
     - 
     - release-1.3
   * - R42
     - 1a981c6, late clock gate moved in the routed ECO
     - whole sign-off with ``--record``: SIGNOFF PASS, 29 passed; drop run 1.76% VDD, 1.62% VSS; register skew 58.2 ps (sign-off 55.8)
     - +33.3
     - 0
     - +27.3 (SS), +9.9 (FF), both modes
     - none
     - 0 beyond stock rules
     - 68,928 cells with spares (68,466 without), 10,815
     - release-1.3
   * - R43
     - ECO stage on R42 (before b4cdba2, same scripts)
     - first routed ECO layout, sign-off timing run, repair on its parasitics: no hold pad needed
     - +33.3
     - 0
     - +9.9 (FF)
     - none
     - 0 router violations
     - no cell added
     - release-1.3
   * - R44
     - R43 layout
     - whole ECO sign-off with ``--record``: SIGNOFF PASS, 30 passed, ``frozen`` with 0 cells added, removed, moved or resized and 47 nets rerouted; drop run 1.76% VDD, 1.62% VSS
     - +33.3
     - 0
     - +27.3 (SS), +9.9 (FF), both modes
     - none
     - 0 beyond stock rules
     - 68,928 cells with spares, 10,815
     - release-1.3
   * - R45
     - b4cdba2, ``make release`` from a clean checkout
     - GDS of the base and the ECO, whole sign-off of each with the release bars, both drop runs, own checks on each layout, hand-off of the ECO layout, layer comparison
     - +33.3
     - 0
     - +27.3 (SS), +9.9 (FF), both modes
     - none
     - 0 beyond stock rules
     - 68,928 cells with spares, 10,815
     - release-1.3
   * - R46
     - cf7cf07, derivative's first routed layout
     - whole sign-off of ``utena_spm_wide``: SIGNOFF FAIL, 27 passed; scan_out[0] unconstrained in shift, 69,319 placed cells, register skew 75.1 ps
     - +31.2
     - 0
     - +8.9 (FF)
     - none
     - 0 beyond stock rules
     - 69,319 cells with spares, 10,818
     - derivative-1.4
   * - R47
     - trial on the scripts of 74021d6, PHYs 123.12 um apart
     - routed: the placement gave a tree with 2,112 hold misses at the tree step, 5,000 hold buffers; dropped
     - +4.8 to +32.5 (flow)
     -
     - 
     - none
     - 
     - 72,200 to 73,450 cells with spares
     - derivative-1.4
   * - R48
     - 74021d6, M8 mesh up 0.26 um, PHY lead allowance
     - routed: register skew 53.1 ps, 68,909 cells without spares, floorplan drop 1.81%
     - +30.5 (flow)
     - 0
     - +10.5 (FF, flow)
     - none
     - 0 router violations
     - 69,371 cells with spares, 10,880
     - derivative-1.4
   * - R49
     - 665611a, SRAM lead weight 3
     - routed: 1,855 hold buffers, 68,540 cells without spares, register skew 49.2 ps
     - +28.5 (flow)
     - 0
     - +10.6 (FF, flow)
     - none
     - 0 router violations
     - 69,002 cells with spares
     - derivative-1.4
   * - R50
     - 27438c7, chain ends and bump rows mended
     - whole sign-off of ``utena_spm_wide`` with ``--record``: SIGNOFF PASS, 29 passed; drop run 1.63%; own checks pass, insertion and PHY setup open
     - +32.9
     - 0
     - +24.7 (SS), +10.3 (FF), both modes
     - none
     - 0 beyond stock rules
     - 69,007 cells with spares, 10,849
     - derivative-1.4
   * - R51
     - 6b5ece8, ``make release`` from a clean checkout, stopped
     - base rebuilt with R45's DEF and netlist hashes; SIGNOFF PASS ``utena_spm`` (30 passed) and ``utena_spm_wide`` (30 passed) with the release bars; stopped before the ECO layout to restart with the runs scheduled three at a time
     - +33.3 (base), +32.9 (derivative)
     - 0
     - +9.9, +10.3 (FF)
     - none
     - 0 beyond stock rules
     - 68,928 and 69,007 cells with spares
     - derivative-1.4
   * - R52
     - 5947445, ``make release`` from a clean checkout
     - release 1.4: SIGNOFF PASS for the base (30 passed), the ECO (31 passed) and the derivative (30 passed) with the release bars, lock and record; three drop runs 1.76%, 1.76%, 1.63%; released hashes held; every project script and the layer comparison passed; 88 minutes
     - +33.3, +33.3, +32.9
     - 0
     - +9.9, +9.9, +10.3 (FF)
     - none
     - 0 beyond stock rules
     - 68,928, 68,928 and 69,007 cells with spares
     - derivative-1.4
   * - R53
     - ef1aa93, speed grade with the base's settings
     - routed: die 444.96 x 336.96 um, PHY windows 1.9 to 26.3 ps, register skew 59.9 ps, 70,606 cells without spares
     - -16.4 (flow, right PHY ``lane_ctrl[7]``)
     - -59
     - +10.1 (FF, flow)
     - none
     - 0 router violations
     - 71,068 cells with spares
     - speed-grade-1.5
   * - R54
     - base's die, 2.5 ps of PHY input hold
     - routed: PHY windows 8.3 to 30.5 ps; 72,170 cells without spares, over 72,000; register skew 64.2 ps; ``-max_skew`` 40 gave the same DEF
     - +4.9 (flow, PHY), +10.6 elsewhere
     - 0
     - +1.5 (FF, flow, PHY)
     - none
     - 0 router violations
     - 72,632 cells with spares
     - speed-grade-1.5
   * - R55
     - ECO aims at sign-off's bars, late gates from 15 ps
     - routed: 71,740 cells without spares, 1,435 hold buffers, register skew 63.7 ps
     - +4.5 (flow)
     - 0
     - +2.4 (FF, flow)
     - none
     - 0 router violations
     - 72,202 cells with spares
     - speed-grade-1.5
   * - R56
     - late gates resized
     - whole sign-off: all but ``record`` passed; register skew 53.1 ps (sign-off), 99.36 mW
     - +7.4
     - 0
     - +2.1 (FF, both modes, PHY input)
     - none
     - 0 beyond stock rules
     - 71,614 cells with spares, 11,138
     - speed-grade-1.5
   * - R57
     - R56 at placement density 0.61
     - routed: register skew 81.0 ps, insertion 459.9 ps, over 444 ps
     -
     -
     -
     - none
     - 0 router violations
     - 71,123 cells with spares
     - speed-grade-1.5
   * - R58
     - macro taps, at densities 0.60 and 0.61
     - routed: register skew 34.5 and 39.3 ps; right PHY ``pop`` -9.9 ps of setup with 11.2 ps of hold
     - -9.9 (flow, PHY)
     -
     -
     - none
     - 0 router violations
     - 71,767 and 71,344 cells with spares
     - speed-grade-1.5
   * - R59
     - 8ccd08f, PHY leads aimed at 60 and 54 ps
     - routed: PHY windows 20.3 and 19.3 ps or more; whole sign-off of the 54 ps layout: all but ``ir`` passed, 2.12% of VDD in the left bank 4 channel; its drop run 2.18%
     - +12.4 (flow, PHY)
     - 0
     - +3.3 (FF, flow, PHY)
     - none
     - 0 beyond stock rules
     - 71,370 cells with spares
     - speed-grade-1.5
   * - R60
     - 1603513, M5 straps every 5.4 um
     - whole sign-off of ``utena_spm_fast`` with ``--record``: SIGNOFF PASS, 29 passed; register skew 32.9 ps (sign-off), 99.19 mW; drop run of the same DEF 1.53% VDD, 1.62% VSS; 70,208 cells without spares
     - +4.4
     - 0
     - +20.4 (SS), +2.4 (FF), both modes
     - none
     - 0 beyond stock rules
     - 70,642 cells with spares, 11,001
     - speed-grade-1.5
   * - R61
     - R60 at placement density 0.61
     - routed: register skew 31.7 ps, insertion 374.0 to 405.7 ps; left PHY ``lane_ctrl[4]`` -5.5 ps of setup in the flow; not signed off
     - -5.5 (flow, PHY)
     -
     -
     - none
     - 0 router violations
     - 71,403 cells with spares
     - speed-grade-1.5
   * - R62
     - 70141d1, ``make release`` from a clean checkout
     - release 1.5: SIGNOFF PASS for the base (30 passed), the ECO (31), the derivative (30) and the speed grade (30) with the release bars, lock and record; four drop runs passed ``ir`` and goals (1.76%, 1.76%, 1.63%, 1.62%); base, ECO and derivative held their released hashes, the grade its R60 DEF; every project script and the layer comparison passed; 104 minutes
     - +33.3, +33.3, +32.9, +4.4
     - 0
     - +9.9, +9.9, +10.3, +2.4 (FF)
     - none
     - 0 beyond stock rules
     - 68,928, 68,928, 69,007 and 70,642 cells with spares
     - speed-grade-1.5

   * - R63
     - 4195081, the first mended RTL, release 1.5 settings
     - base, derivative and grade routed; sign-off of the base and the grade stopped after ``slack`` for the next RTL, the derivative's run killed for memory
     - +29.5 (base), +4.6 (grade)
     -
     - +10.4, +1.4 (FF)
     - none
     - 0 router violations
     -
     - release-1.6
   * - R64
     - d20460a, the pair mend, release 1.5 settings
     - routed: base register skew 82.4 ps and insertion 480.1 ps; derivative -8.4 ps in the flow; grade spare reach 53.4 um
     - +19.0, -8.4, +6.1 (flow)
     -
     -
     - none
     - 0 router violations
     -
     - release-1.6
   * - R65 to R69
     - trials on R64's placements: macro taps and late gates, the router's repair options, tree skew of 30 and 40 ps, stronger taps, gate, register and leaf moves
     - routed; base +33.2 ps with a 30 ps tree and taps, the derivative at most +17.2 ps
     - +33.2 best (base), +17.2 best (derivative), flow
     -
     -
     - none
     - 0 router violations
     -
     - release-1.6
   * - R70
     - 8871150's flow (30 ps tree and taps in the base, 60 ps with taps in the derivative, grade spares 10 um inside the reach, restitch mend)
     - whole sign-off with ``--record`` and drop runs: SIGNOFF PASS for the grade (29 passed); base and derivative fail ``goals`` alone, on the rows of ``signoff/pending``; drops 1.75%, 1.63%, 1.62%
     - +35.6, +24.5, +10.0
     - 0
     - +9.0, +5.4, +0.8 (FF)
     - none
     - 0 beyond stock rules
     - 69,896, 70,978 and 71,080 placed cells
     - release-1.6
   * - R71
     - ef44d7d, on R70's base layout
     - sign-off's timing groups alone (``--only timing``, signoff 1.6d), to try the ``tool:`` row of ``signoff/pending`` again: its shift run at SS again holds no slack for the 1,280 intake FIFO entry flops, against 5,120 in func (setup and hold at D and SI), so the row stays
     - +35.6
     -
     - +9.0 (FF)
     -
     -
     -
     - release-1.6
   * - R72
     - ef44d7d, base, with global placement given ``-keep_resize_below_overflow 0``
     - global route: the placer's timing-driven steps keep none of their buffers, to see whether they are what puts the base over its cell target (5,358 of the base's 6,445 setup repair buffers come from them); 68,352 standard cells at global route (spares included, taps left out) against 68,862 on R70, but the flow's setup at -61.2 ps against +11.2 ps, so the placer keeps them
     - -61.2
     - -3,693
     - +0.9 (FF)
     -
     -
     -
     - release-1.6

Sign-off's timed endpoints fell from 58,220 (R30) to 47,822 (R34 to R36),
because the SRAM clock gates of release 1.2 stop the SRAMs in shift. A
sign-off timing run of R36's layout counts them by mode and category in the
record timed-endpoints-1.2.
