Utena-SPM release notes
=======================

Release 1.6
-----------

Release 1.6 mends five faults of the release 1.5 function and lays out the
base, the 2:1 derivative and the 1.125 GHz speed grade again from ``rtl/``,
which now holds the release 1.3 ``STATUS`` change (Utena-SPM design review,
Faults of the release 1.5 function):

- The core asks the ring side for a settings copy as a level, from its reset
  until it holds a valid copy, so a core reset shorter than a ``ring_clk``
  period no longer leaves the engine never ready.
- The clock gates' test enable is ``scan_en & test_mode``. With ``test_mode``
  low they follow their enables under ``scan_en``, so the intakes no longer
  load ``rx_word`` while ``scan_en`` is high.
- A head 112 ticks or more behind the scrubber time is a rule 1 step, so a
  silence of more than 2^31 us clears the surfaces.
- Rule 2 holds the head and the scrubber time while the head is more than
  128 ticks past the last finished pass, so the scrubber time is never more
  than 128 ticks ahead of it.
- No slot pairs two events when the first one moves the scrubber time.

Each fault has a case in ``tests/cases/`` and a run in ``make fault-runs``,
which first fails the run on a copy with the fault put back. The PHY model
shows a changing word on ``rx_word`` while ``rx_valid`` is low, and the
testbench takes case command 0x08, a core reset with no ring frame during it.

What changed besides:

- The metal-only change is out of the build. Its scripts and
  ``eco/rtl.patch`` stay in the tree and run with the Makefile of commit
  48693ae. ``eco/tb.patch``, the release 1.3 change to the locked
  testbench, stays in the build.
- The hand-off views are the base's, and their SDCs are flattened from the
  modes of the layout's own sign-off configuration.
- The floorplan check traces scan hops through clock inverters and hold
  buffers, and the grade's listed miss in CI is gone.
- The tree step's restitch no longer moves a chain's old tail when a cell on
  it drives functional loads (design review row 83).
- The base and the derivative take the grade's macro taps and late-gate
  moves, and the base builds its tree to 30 ps of skew (run record
  release-1.6).
- The census reports a missed target that the pending list holds as open,
  as the metrics do.
- ``make signoff`` runs two sign-off runs at a time.

Known limits of 1.6:

- The base and the derivative are not signed off. Both meet the
  specification's locked limits and every sign-off bar, but miss targets of
  releases 1.3 and 1.4: the base's cells without spares (69,434 against
  68,500) and hold buffers (3,053 against 3,000), and the derivative's cells
  (70,530 against 68,645), hold buffers (3,129) and its setup and hold
  margins at the left PHY's ``lane_ctrl`` (+24.5 and +5.4 ps against +30
  and +8.7 ps). Each stands in ``signoff/pending`` with its tries. The speed
  grade is signed off.
- The cell targets of release 1.3 were set with 34 cells of headroom, and
  the mended RTL synthesizes to 237 more cells than release 1.2's, so the
  base cannot meet its cell target without taking cells elsewhere.
- No ``make release`` run was made of this release, so the release bars and
  the rebuild of every layout from a fresh clone were not run. The
  sign-off runs (R70) were made on the layouts that the build folder held,
  from the flow of commit 8871150.
- Sign-off's timer still leaves the intake FIFO entries untimed in shift
  (``scan-timing:signoff_gated_entries``); ``make scan-timing`` times them.
- The scrubber's accesses under ``scan_en`` are lost as every SRAM access is,
  so ``scan_en`` may rise only while the engine is idle and ready, with no
  scrub pass running (Utena-SPM specification, Modes).
- The derivative's and the grade's PHY windows follow their placement and
  tree, as in releases 1.4 and 1.5.

Release 1.5
-----------

Release 1.5 adds the speed grade ``utena_spm_fast``, the release 1.3
function in base layers of its own in the base's 4:3 die at an 889 ps core
clock (1.125 GHz), beside the released layouts, which stay as they are.
The grade's whole sign-off R60, with ``--record`` on the layout of commit
1603513, gave ``SIGNOFF PASS utena_spm_fast: 29 passed``, and the drop run
of the same DEF passed at 1.53% of VDD and 1.62% of VSS. The release run
R62 is ``make release`` in a fresh clone of commit 70141d1 placed where the
lock is compared: ``SIGNOFF PASS`` for the base (30 passed), the ECO (31),
the derivative (30) and the grade (30), with the lock, the record and the
release bars, four drop runs within their goals (1.76%, 1.76%, 1.63% and
1.62%), every project script passed on each layout, and the released
layouts and the grade's R60 layout rebuilt byte for byte. The grade against
the released base is in the run record speed-grade-1.5.

.. list-table:: The grade against the base
   :header-rows: 1

   * - figure
     - base (R45)
     - grade (R60)
   * - clock period
     - 941 ps
     - 889 ps
   * - setup at SS, hold at FF (both modes)
     - +33.3 ps, +9.9 ps
     - +4.4 ps, +2.4 ps
   * - PHY input windows, left and right
     - 57.2 to 69.3 ps, 50.5 to 62.7 ps
     - 20.1 to 27.3 ps, 7.1 to 16.8 ps
   * - rate per sensor, latency
     - 265.3 M events/s, 17 cycles
     - 280.9 M events/s, 17 cycles
   * - power on the workload
     - 95.98 mW (target 100)
     - 99.19 mW (target 104)
   * - static drop, VDD and VSS
     - 1.76%, 1.62% (SRAMs at 3 mW)
     - 1.53%, 1.62% (SRAMs at 3.18 mW)
   * - cells without taps, fill and spares; area with spares
     - 68,466, 10,815 um2
     - 70,208, 11,001 um2
   * - register skew (metrics, sign-off)
     - 58.2, 55.8 ps
     - 35.7, 32.9 ps
   * - clk insertion at SS
     - 368.9 to 427.1 ps
     - 376.5 to 412.2 ps
   * - hold buffers, SLVT
     - 2,664, 6.6%
     - 1,561, 4.9%
   * - spares
     - 462 in 33 groups
     - 434 in 31 groups

What changed, besides the grade:

- The constraints derive the clock and every one-period bound from one
  value, ``core_period``, and a grade's constraints set it before they read
  the base's. The base's netlists and layouts came out byte for byte as
  before.
- ``make metrics`` takes its insertion and skew limits from the layout's
  period and its targets from the layout's settings, ``make sram-power``
  compares windows in cycles, and ``make sram-gates``, ``make dpc-builds``
  and the hand-off check run at the design file's period. The hand-off SDCs
  stand alone, with the project's sourced constraint files inlined.
- The census fails over its cell and area targets on every layout (design
  review row 58).
- The derivative is held to its release 1.4 hashes, as the base and the ECO
  are (``make released-wide``).
- ``make signoff`` runs every layout's sign-off, drop run and checks to the
  end, prints each verdict and fails at the end if any failed.
- ``make scan-timing`` times every scan chain segment in shift. Sign-off's
  timer leaves the segments into and out of the intake FIFO entries untimed
  in shift on every layout, because it takes a clock gate's output as
  stopped when the enable is 0 and leaves the test enable out. This, and not
  a gate held shut, is what left ``scan_out[0]`` unconstrained in the
  derivative's first layouts. The item stands open in ``signoff/pending`` as
  a fault of the sign-off command.

Known limits of 1.5:

- The grade assumes that the PHY macro keeps its 612 ps and 90 ps at
  889 ps, where they are 69% of the period. Its views state no minimum
  period, and nothing in the project can show it.
- The grade's PHY input windows follow the placement. On the signed-off
  layout the narrowest is 6.9 ps in the flow (right ``pop``), but the same
  settings on a placement at a density of 0.61 left the left PHY's
  ``lane_ctrl[4]`` at -5.5 ps of setup in the flow (run R61). Any change to
  the grade's placement needs its PHY ports signed off again.
- The grade's ``clk`` insertion (412.2 ps) misses release 1.1's 380 ps
  target, as the base's does, and stands open in ``signoff/pending``.
- Setup and hold of the grade are held to sign-off's bars alone, without
  release 1.2's 30 ps and 8.7 ps margins, because the PHY windows cannot
  hold them.
- ``make metrics`` rounds the grade's limits down to 444 and 88 ps.
- The floorplan check on the grade's placed DEF failed on chain 4, which
  it read as stopping after ``u_store/win_now[3]``, and CI held this as a
  listed miss. The chain was whole. Placement repair had put a clock
  inverter (``CKINVDCx5p33``) on the hop to ``u_store/win_now[0]``, and the
  check's trace of a scan input stopped at it. The check now passes clock
  inverters and hold buffers, as the tree step's restitch and the scan shift
  trace do, and the listed miss is gone (run record grade-placed-scan-check).

Release 1.4
-----------

Release 1.4 adds the derivative ``utena_spm_wide``, the release 1.3 function
in base layers of its own in a 2:1 outline, beside the released 4:3 layouts,
which stay as they are. Its release run R52 is ``make release`` in a fresh
clone of commit 5947445 placed where the lock is compared: ``SIGNOFF PASS``
for the base (30 passed), the ECO (31 passed) and the derivative (30
passed), with the lock, the record and the release bars, the three drop
runs at 1.76%, 1.76% and 1.63% against 1.91%, and every project script
passed on each layout. The derivative against the 4:3 base is in the run
record derivative-1.4.

What changed, besides the derivative:

- The base and its metal-only change are held to the final DEF and netlist
  hashes of release run R45, and ``make signoff`` stops when a rebuild
  differs. Every step that the derivative adds is off in the base, which
  rebuilt from the current scripts still matches.
- The status run of the patched bench now reaches ``ready``'s settings term
  and kills the mutant without ``cfg_valid``, and the patched copy's
  four-state run reads ``STATUS`` after each reset.
- ``make metrics`` measures the spare reach to unused spares, by kind.
- Sign-off's ``rtl`` check rests 71 of 42,965 compare points of the base
  and 58 of 42,974 of the patched copy, in the cost array's sums
  (``u_cost.cost_after``, ``u_cost.cost_before``), on 64 random runs of
  20,000 cycles rather than a proof. ``make equiv-synth``, which ``make
  signoff`` runs, proves both synthesized netlists equal to their sources in
  full, so a proof of the project covers those points (Utena-SPM
  verification plan, Checks of the netlist and the layout). Releases 1.3
  and earlier were signed off without that proof.
- The rise of the hold buffers in release 1.3 was traced to SRAM leads tuned
  short of their aim (run record hold-buffers-1.4), not to the spares. The
  derivative weighs such a shortfall three times over. The base keeps its
  layout, whose fix this would change.

Known limits of 1.4: the derivative's ``clk`` insertion (432.9 ps) and setup
into its PHYs (37.1 ps) miss the targets of release 1.1, as the base's do,
and stand in ``signoff/pending`` under its own keys. Its tree's balance
follows its placement: placements a few microns apart gave 46.9 to 80 ps of
register skew (run record derivative-1.4), so a change to the derivative's
placement must be signed off again for its skew.

Release 1.3
-----------

Release 1.3 puts a designed population of spare cells into the base layers
and makes the first functional change on them in metal alone. The base is
the release 1.2 RTL laid out again with the spares, and it is signed off as
a layout of its own. The change splits ``STATUS`` bit 2 into ``ready`` and
``holding``. It is derived from the patched RTL, built from spares on the
base's routed database, and signed off with its own configuration, which
holds every cell and the power grid layers of the base. The hand-off views
are those of the ECO layout.

What changed:

- The base carries 33 groups of 14 spare cells: two SDFHx1 scan flops, two
  each of NAND2x1, NOR2x1 and INVx1, and one each of AND2x2, OR2x2, AO22x1,
  BUFx2 and HB4xp67, with every input tied to the group's own TIELOx1. The
  462 spares are about 0.7% of the standard cells. They are placed after
  the first scan stitch by a greedy cover, so that every register lies
  within 50 um of a spare of each kind, and locked, and the gates and tie
  nets are kept from repair (Utena-SPM specification, Spare cells).
- The repair after the clock tree no longer runs its last pass on
  placement-estimated wires. In the tree step of the base with the spares
  in place, that pass spent about 1,900 buffers (1.7% of the cell area) on
  the last 2% of the period, which the repair after global routing and the
  routed ECO step close anyway.
- ``STATUS`` bit 2 is ``ready``, set once the clear after a core reset has
  ended and the settings are loaded, and the new bit 3 is ``holding``, set
  while ready and the merge holds pops under the 126-cycle rule. Bit 2 and
  not bit 3 is the old bit 2, so the known limit of release 1.0 on that bit
  is closed (Utena-SPM interface, Registers). The change is kept as patches
  to the RTL and the bench in ``eco/``, and the bench patch adds a status
  sequence to the latency run, so the bench keeps the 12 runs that sign-off
  allows.
- The change takes 3 spare flops and 17 spare gates. No cell is added,
  removed, moved or resized, and the fill is unchanged. The new flops take
  a clock leaf of their own domain and join a scan chain by metal
  (Utena-SPM specification, Metal-only changes).
- New targets run the change: ``make eco-source``, ``eco-synth``,
  ``eco-diff``, ``eco-layout``, and the ECO's sign-off and drop run in
  ``make signoff``. ``make handoff`` writes the ECO layout's views, and
  ``make layer-compare`` compares the two GDS layer by layer.
- The census counts the spares apart (standard cells without taps, fill and
  spares; cell area with spares), ``make metrics`` checks the spare groups
  and their reach, and the floorplan and scan checks count unused spare
  flops apart from stray flops.
- The patched copy has its own checks: ``make eco-bench`` and ``make
  eco-signoff-bench`` (13 runs), ``make eco-dpc-builds``, ``make
  eco-status-mutants`` (eight mutants of the new bits) and ``make
  eco-status-check``, which binds a checker of the bits into every run.
  ``make eco-diff-bad`` shows the derivation's check failing on two damaged
  copies of the change.

Release run R45 is ``make release`` in a fresh clone of commit b4cdba2,
placed where the lock is compared. The base and the ECO layout each gave
SIGNOFF PASS with the lock passed, both drop runs passed ``ir`` and their
goals, and every project script passed on each layout, the hand-off
read-back of the ECO layout included.

.. list-table:: Release 1.2 (run R36) and release 1.3 (run R45)
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3 base
     - 1.3 ECO
     - 1.3 target
   * - power on the workload at TT
     - 95.8 mW
     - 95.98 mW
     - 95.99 mW
     - at most 100 mW
   * - setup at SS / hold at FF, both modes
     - +32.5 / +10.4 ps
     - +33.3 / +9.9 ps
     - +33.3 / +9.9 ps
     - at least +30 / +8.7 ps
   * - standard cells without taps, fill and spares
     - 67,480
     - 68,466
     - 68,466
     - at most 68,500
   * - cell area with spares
     - 10,618 um2 (no spares)
     - 10,815 um2, of which spares 55.8
     - 10,815 um2
     - at most 11,200 um2
   * - hold buffers, SLVT share
     - 2,210, 6.4%
     - 2,664, 6.6%
     - 2,664, 6.6%
     - at most 3,000, 12%
   * - ``clk`` register skew
     - 48.3 ps (sign-off 45.7)
     - 58.2 ps (sign-off 55.8)
     - 58.2 ps
     - at most 60 ps
   * - static drop, each SRAM at 3 mW or more
     - 1.53% VDD / 1.62% VSS
     - 1.76% / 1.62%
     - 1.76% / 1.62%
     - at most 1.91% on either rail
   * - latency, rate, die
     - 17 cycles, 265.3 M events/s, 148,250 um2
     - unchanged
     - unchanged
     - unchanged
   * - spare cells
     - none
     - 462 in 33 groups, worst reach 46.0 um
     - 20 used, 409 unused
     - every register within 50 um of each kind
   * - ECO cells added, removed, moved, resized
     - no metal-only change
     - not applicable
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted, layers changed
     - no metal-only change
     - not applicable
     - 47 nets, signal shapes on M1 to M7 and V1 to V6
     - M8, M9, V7, V8 and the supply nets unchanged

The base's VDD drop rose from 1.53% to 1.76%, at a register of left bank 4
in its channel. The two open targets of release 1.1, the ``clk`` insertion
(427.1 ps at the latest register) and the setup into the PHYs (36.1 and
36.7 ps), stay in ``signoff/pending``.

Known limits of 1.3, beyond those of 1.2 that still hold:

- The status run did not see the settings-load term of ``ready``, and a
  copy whose ready leaves out ``cfg_valid`` passed it. Closed after the
  release: the status run now ends a core reset inside a ring reset, reads
  ``ready`` 0 in the first snapshot after it and fails that copy (Utena-SPM
  verification plan, STATUS of release 1.3).
- Holds other than an output stall, inside a later clear or a rule 2 wait,
  are checked only by the checker of ``make eco-status-check``. The status
  run's own reference takes holding as 0 outside the stall (Utena-SPM
  design review, Review of the release 1.3 STATUS bits).
- The change derivation matches nets by random simulation, and backs that
  with an exact check only at the sinks that the change reaches. Sinks
  outside that reach are compared on random patterns alone.
- The spare check of ``make metrics`` measures the reach from a register to
  the nearest spare of each kind whether that spare is used or not, so after
  a change it can understate the reach to an unused one. Closed after the
  release: the reach is measured to unused spares, by kind, and a kind out
  of reach after a change is reported on a line of its own (Utena-SPM
  verification plan, Checks of the netlist and the layout).
- The four-state run of the patched copy with ``STATUS`` read after each
  reset was made outside the project's targets, and ``make four-state`` read
  no register. Closed after the release: with the ECO's sources the target
  reads ``STATUS`` after each reset, checks bits 3:2 known, and first fails
  two bad copies (Utena-SPM verification plan, STATUS of release 1.3).

Release 1.2
-----------

Release 1.2 gates the clock of each SRAM by its access. The SRAM's Liberty
view charges 1.345 pJ on every clock edge whether the macro is accessed or
not, and on the workload a macro is accessed in about half of the cycles, so
release 1.1 spent about 27 mW on idle SRAM edges. This is the one change to
the RTL since its freeze at 035f88a (commit 3b424b8), and its reason is the
power report of release run R31. The function, the outline, the locked
limits and the tests are unchanged. The release run R36 is ``make release``
in a fresh clone of commit 5754180, placed where the lock is compared:
``SIGNOFF PASS utena_spm: 30 passed; not applicable: frozen, antenna, levels, faults``, with the lock and the record passed. The drop run and every project script passed. The commits after 5754180
change documents and run records, and share one hold buffer name between
the census and the metrics; rebuilt from them, the final DEF is R36's byte
for byte. The acceptance
table is in the integration notes (Utena-SPM integration notes,
Acceptance).

What changed:

- Each ``surface_sram`` clocks its macro through a latch-based clock gate
  enabled by the macro's access (``enable & ~scan_en``), with its test enable
  tied low, so the macros get no edge in shift. The layout places an ICGx5
  beside each clock pin.
- The clock step takes the gates off ``clk`` before the tree and hangs each
  bank's two gates on its macro clock buffer, with the lead measured at
  ``u_ram/clk`` through the gate. The flow and ``make metrics`` fail unless
  every ``u_ram/clk`` is alone on its own gate.
- The ECO pads each PHY input with SLVT hold cells and sizes its launching
  register for 10.5 ps of FF hold with the most setup, then retunes their
  thresholds on the routed wires. The trim of each PHY's clock buffer is gone.
- Sign-off runs in two configurations: the main one with the power goal, and
  a drop run that adds 1.404 mW to each SRAM for the specification's 3 mW and
  holds the drop goal.
- The hand-off models read sign-off's extraction and time a gate's inputs on
  one net one by one, as sign-off does, so their read-back passes.
- ``make sram-estimate``, ``make sram-power`` and ``make sram-gates`` are new.

.. list-table:: Release 1.1 (run R31) and 1.2 (run R36)
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
     - 1.2 target
   * - power on the workload at TT
     - 123.5 mW
     - 95.8 mW
     - at most 100 mW
   * - each SRAM's power on the workload
     - about 3.0 mW
     - 1.597 to 1.717 mW, within 1% of the estimate
     - within 10% of its estimate
   * - static drop with each SRAM at 3 mW or more, PHY pins included
     - 1.68% VDD / 1.62% VSS
     - 1.53% VDD / 1.62% VSS
     - at most 1.91% on either rail
   * - setup at SS / hold at FF, both modes
     - +30.9 / +10.0 ps
     - +32.5 / +10.4 ps
     - at least +30 / +8.7 ps
   * - standard cells without taps and fill, cell area
     - 67,938, 10,655 um2
     - 67,480, 10,618 um2
     - at most 68,500, 11,200 um2
   * - hold buffers, SLVT share
     - 2,204, 7.2%
     - 2,210, 6.4%
     - at most 3,000, 12%
   * - ``clk`` register skew
     - 55.7 ps
     - 48.3 ps (sign-off's ``clock_skew_ns``: 45.7 ps)
     - at most 60 ps
   * - ``clk`` insertion at the registers, SS
     - 384.2 to 439.9 ps
     - 376.4 to 424.8 ps
     - at most 380 ps (open, as in 1.1)
   * - tightest PHY pin, setup at SS with FF hold
     - +33.6 ps, +10.0 ps
     - +32.5 ps, +10.4 ps
     - at least +60 ps (open, as in 1.1)
   * - latency, rate, die
     - 17 cycles, 265.3 M events/s, 148,250 um2
     - 17 cycles, 265.3 M events/s, 148,250 um2
     - unchanged

The SRAM leads after routing are 35.3 to 82.5 ps at SS and 14.2 to 37.4 ps
at FF (aim 40 ps at SS).

Known limits of 1.2, beyond those of 1.1 that still hold:

- The flow times with the router's own extraction, which reads the upper
  clock tree about 10% lighter and most other nets about 8% heavier than
  sign-off's. The ECO therefore still pads the SRAM inputs against 7.5 ps
  more hold uncertainty. A trial on sign-off's extraction stopped the
  threshold recovery and was not adopted (run record of release 1.2).
- The SRAM leads are set once on placement estimates, and left bank 4's
  82.5 ps at SS costs setup that its reads have to spare.
- An SRAM's power follows its access rate. A chip workload with more
  accesses than the bench's draws more, up to about 3 mW for each SRAM
  accessed every cycle, which is the condition of the drop run.
- The locked bench passes with the SRAM gates held open, because the macro
  model ignores an edge without ``ce_in``. ``make sram-gates`` and ``make
  sram-power`` catch that, outside sign-off.
- The hand-off read-back pairs each port group's worst setup with its worst
  hold, which may be different ports; per port the output errors range from
  -4.0 to +4.6 ps.
- The flow is deterministic only at its fixed thread count.

Release 1.1
-----------

Release 1.1 is the same design as release 1.0, laid out again for area and
clock quality: the RTL frozen at commit 035f88a, the same outline, limits and
tests. The release run R31 is ``make release`` in a fresh clone of commit
eeb5d3a, under the release bars. Sign-off gave ``SIGNOFF PASS utena_spm: 29
passed; not applicable: lock, frozen, antenna, levels, faults`` in 21
minutes, and every project script passed except the read-back of ``make
handoff``, which missed one agreement bound by 0.2 ps (below). Later
commits change no built result: rebuilt from them, the placed and final DEF,
the final netlist and SPEF are those of R31, byte for byte. The
acceptance table is in the integration notes (Utena-SPM integration notes,
Acceptance).

What changed in the layout:

- The scan chains are stitched again after the clock tree, leaf by leaf, and
  hold repair may use the platform's hold cells. The hold buffers fell from
  12,145 to 2,204.
- Placement repair sees the tree ahead (the macro leads and 30 ps of setup
  allowance), and the repair after the tree sizes and buffers without
  threshold swaps or rebuilt logic.
- The tree takes BUFx24 at the root and BUFx16f to BUFx6f below, with leaves
  of at most 24 registers within 30 um. The registers that launch ``pop`` and
  ``lane_ctrl`` into each PHY hang on a leaf of their own.
- Tree buffers keep 3 um from the end of a row beside a macro, where the
  rail is fed from one side only.
- The ECO sizes each PHY's clock buffer on the extracted wires for its hold,
  pads the SRAM inputs with 7.5 ps more hold uncertainty at their clock
  pins, and then moves SLVT cells back to LVT wherever their paths keep
  35 ps of setup.

.. list-table:: Release 1.0 (run R24) and 1.1 (run R31)
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - 1.1 target
   * - hold buffers
     - 12,145
     - 2,204
     - at most 3,000
   * - standard cells without taps and fill
     - 80,414
     - 67,938
     - at most 68,000
   * - cell area
     - 11,865 um2
     - 10,655 um2
     - at most 11,200 um2
   * - SLVT share of cells
     - 20.9%
     - 7.2%
     - at most 12%
   * - ``clk`` insertion at the registers, SS
     - 406.6 to 464.1 ps, skew 57.5 ps
     - 384.2 to 439.9 ps, skew 55.7 ps
     - at most 380 ps, skew at most 60 ps
   * - setup at SS
     - +38.9 ps
     - +30.9 ps
     - at least +30 ps
   * - hold at FF, both modes
     - +8.7 ps
     - +10.0 ps
     - at least +8.7 ps
   * - tightest PHY pin, setup at SS
     - +38.9 ps (FF hold +8.7 ps)
     - +33.6 ps (FF hold +10.0 ps)
     - at least +60 ps with FF hold of at least 8.7 ps
   * - static drop VDD / VSS
     - 1.91% / 1.62%
     - 1.68% / 1.62%
     - no higher
   * - die, power on the workload at TT
     - 148,250 um2, 125.1 mW
     - 148,250 um2, 123.5 mW
     - die unchanged, power recorded

Known limits of 1.1, beyond those of 1.0 that still hold:

- ``clk`` reaches the registers in 384.2 to 439.9 ps at SS, over the 380 ps
  target. The tree builder puts 10 to 12 levels of 28 to 59 ps between the pin
  and a register. A trunk of our own and copies of the wide clock gates were
  tried and did not shorten it (run record of release 1.1). The target is
  open in the pending list.
- Setup into the PHYs is about 34 ps at SS, against the 60 ps target. The
  PHY's window of setup at SS and hold at FF on ``pop`` and ``lane_ctrl`` is
  about 45 ps wide, because the PHY's 68 ps lead at SS is about 22 ps at FF
  and the port register's output and the last inverter take about twice as
  long at SS. The target is open in the pending list, and the Clock offset
  arithmetic of the specification, which takes the lead as equal at both
  corners, overstates the window.
- Sign-off clocks the SRAMs up to 10 ps later at FF than the flow does, so
  the ECO pads the SRAM inputs against a wider hold uncertainty. Setup
  (+30.9 ps) and the cell count (67,938 of 68,000) are close to the
  release targets; a change to the layout must be judged by sign-off again.
- The SRAM leads after routing are 36 to 61 ps against the 40 ps aim, since
  they are set once on placement estimates.
- The read-back of ``make handoff`` failed on R31: at SS the chip's timing
  of the ``m_axis`` inputs through the block's Liberty model is centred
  6.2 ps from sign-off's once the reference arrival is taken out, over the
  check's 6 ps (release 1.0: 4.4 ps). Every other read-back passed. The
  model is written from the same layout, and the miss grows with the spread
  of the port registers' clock arrivals, which the new tree widened.
- The release figures rest on margins of 0.9 ps of setup and 62 cells, and
  the flow is deterministic only at its fixed thread count.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``utena_spm`` to chip integration: the
RTL frozen at commit 035f88a, the routed layout R17 and its views. The
release run R24 is ``make release`` in a fresh clone of commit 3c6c09e,
under the release bars, which allow nothing open. It gave ``SIGNOFF PASS
utena_spm: 30 passed``, with every project script passing, in 22 minutes.
Nothing is open in ``signoff/pending``. Release 1.0 is named by commit
3c6c09e, and the commits up to 3638475 add only its records. The acceptance table is in the integration notes
(Utena-SPM integration notes, Acceptance).

Known limits
~~~~~~~~~~~~

- ``STATUS`` bit 2 reads "intakes may pop". The store also holds pops while
  the oldest waiting word is 126 cycles old, to keep its 8-bit arrival stamps
  exact, so the bit can be 0 with both links up and the engine idle for a
  moment (Utena-SPM interface, Registers).
- A left and right pair whose second event would move the scrubber time is
  split into two slots. Where time moves by a tick every few hundred cycles,
  far faster than real sensors, the rate then drops below one pair per four
  cycles. The test cases do not plan such traffic.
- Builds at DPC 2, 4 and 8 are tested. DPC 3, 5, 6 and 7 were not built.
- The SRAM view is typical-only and the PHY's three views carry the same
  figures, so sign-off derates both by 10% at every corner. Timing through
  them, power and the static drop are estimates on those views.
- Hold margins are under 10 ps at FF: 8.7 ps in both modes, on the left PHY's
  ``lane_ctrl[5]`` pin. A chip's flat timing may read the block's own hold
  paths a few ps worse.
- The static drop is 1.91% of VDD at one clock buffer where a row ends
  beside left bank 4, against the limit of 2%, with the bump plan given in
  the integration notes. Another bump plan needs the drop judged again.
- ``clk`` insertion at the registers is 464.1 ps at SS, against the
  specification's aim of 470 ps.
- Three mutants survive (6, 91 and 107 of the sign-off draw): the left
  scrubber's free-cycle choice, the right pass's last address, and a
  time-high word taken while the slots may not run. No case within the port
  rules shows any of them (Utena-SPM verification plan, Mutants).
- The layout has 158,177 markers in DRC rules that stock blocks of the
  platform break as well (83,768 of them V7.M8.AUX.2 at the M8 mesh's cuts).
  Sign-off does not judge these rules.
- Chip-level use of the views (the abstract's M8 and M9 pins, the timing
  models in a chip's own timing) was not tried beyond the read-back in
  ``make handoff``. Capture patterns and test coverage of the scan chains
  were not run.
