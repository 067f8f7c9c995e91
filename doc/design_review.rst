Utena-SPM design review
=======================

The plan went through a review before design work, against the requirements
alone, and a second set of cases was later worked through the plan and the
requirements. Each row below gives the failing case, its
severity, the fix now in the specification (or the reason for none), and the
test or run that shows the fix holds. Severity is serious where a requirement
or a sign-off target would be missed or a result would be wrong.

Bench runs are named as the testbench names them (``test=NAME``). The status
of each run is in the README and in ``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - SRAMs start unknown and a core reset cleared nothing, so a window read
       from all-ones content saw every pixel at age 11.
     - serious
     - After a core reset all 240 addresses of all 20 macros are written 0,
       and the PHYs are popped only after that.
     - ``test=core_reset`` (first window after the reset); sign-off gatesim
       from all-ones and random starts
   * - 2
     - With ``tick_shift`` 3, time moved by up to 1,024 ticks between
       time-high words, so an entry 300 ticks old read as 44.
     - serious
     - ``tick_shift`` is at least 7 (see case 1 of the second review), event
       words before the first time-high word are dropped, and the scrubber
       time follows the merged order.
     - ``test=time`` (long idle), ``test=links`` (events before the first
       time-high word)
   * - 3
     - With the output full, a later right event could start a slot ahead of
       a waiting left event and change its window, and a tie applied a right
       event a slot late.
     - serious
     - Both streams merge in arrival order, right first on a tie. Nothing
       overtakes a waiting left event.
     - ``test=stalls`` (same events with random ``m_axis_tready``),
       ``test=borders`` (same-cycle arrivals)
   * - 4
     - A right event one cycle ahead of a left event started a right-only slot
       and delayed the left event to 23 cycles.
     - serious
     - The unloaded path is 17 cycles at DPC 4, and a left event now starts
       during a right-only slot (case 5 of the second review).
     - ``test=latency`` with a right event one and two cycles ahead
   * - 5
     - A right event one tick newer than the left event read as age 255 and
       lost the true disparity.
     - serious
     - The top F = 16 ages read as age 0.
     - ``test=borders``, ``test=random``
   * - 6
     - A core reset alone cleared the settings toggle, so a ring write during
       it never reached the engine.
     - serious
     - Settings cross by request and acknowledge and are copied again when
       either domain leaves reset.
     - ``test=core_reset`` (ring write during the reset, read-back after)
   * - 7
     - ``scan_out`` gated by ``scan_en`` made a 10 ns port-to-port path with
       5 ns at each end in ``shift``.
     - serious
     - ``scan_out`` is forced low by ``test_mode``.
     - sign-off timing in ``shift`` (run R8: setup +662 ps at SS)
   * - 8
     - At DPC 2 the pipeline took 24 cycles against the limit of 21.
     - serious
     - The pipeline was cut to 13 + ceil(16 / DPC) cycles (21 at DPC 2).
     - ``make dpc-builds``: latency run of DPC 2 and 8 builds (21 and 15
       cycles)
   * - 9
     - Each PHY draws 4.2 W/mm2, and its pins read 3.4 to 7% of drop on a
       plain 50 um bump grid.
     - serious
     - The bump array aligned to the PHYs, two VDD and three VSS bumps over
       each, bumps given as points, M8 and M9 2 um wide at 6 um pitch per
       rail over the whole block, a strap of each rail within 0.7 um of the
       PHY pin middles.
     - sign-off ir and ``make phy-ir`` (run R14: 1.77% VDD at the left PHY,
       1.58% VSS at the right PHY; 4.54% and 5.51% at 15 um pitch in R11)
   * - 10
     - A right bank channel of 12 to 15 um had to hold about 760 to 880 um2
       of logic, 60 to 87% of it before the tree.
     - serious
     - The channel width follows from its logic at 60% density (about 22 um).
     - trial placement: density and overflow per channel (run R5: 27 to
       45%, no overflow)
   * - 11
     - The units add up to 72,000 to 88,000 cells with hold buffers, not
       50,000.
     - minor
     - The outline is sized from the synthesized area, and the SRAM clock pins
       are clocked early to cut hold buffers.
     - cell count at first synthesis (64,389, run R1) and after the clock
       tree (3,658 hold cells, run R7)
   * - 12
     - With the PHY ``clk`` pin balanced, FF hold padding on ``pop`` and
       ``lane_ctrl`` left about 80 ps of the 301 ps at SS.
     - minor
     - The PHY pin is clocked 68 ps ahead of its port registers.
     - sign-off setup at SS and hold at FF on the PHY ports (run R8: met,
       with 1.7 ps of FF hold on the thinnest functional path)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - At ``tick_shift`` 6 one quiet time-high period is 128 ticks, so an
       entry kept at age 127 reads as age 255 after it, inside the
       newer-than-now band, and scores as brand new.
     - serious
     - ``tick_shift`` is at least 7 (a write of less stores 7), so one period
       is at most 64 ticks. Entries 112 ticks older than the scrubber time are
       stale and cleared, and time rules 1 and 2 keep every entry under 240
       ticks old.
     - ``test=time`` (one quiet period at ``tick_shift`` 7), ``test=ring``
       (the clamp)
   * - 14
     - After a long output stall or link loss the scrubber's time stood still
       while entries aged past 256 ticks and looked young again.
     - serious
     - The scrubber keeps its own time S, a 32-bit timestamp compared by
       signed difference, and time rules 1 and 2 (Utena-SPM specification,
       Scrub passes and the time rules) keep every entry less than 240 ticks
       older than S.
     - ``test=time`` (long output stall, large step), ``test=links``
   * - 15
     - The scrubber followed the newest time on either stream, so a right
       event queued behind a waiting left event could make the scrubber
       erase entries that the left event still needed.
     - serious
     - The scrubber time moves only when a word reaches the head of the
       merged order.
     - ``test=time`` (a right event far ahead of a queued left event)
   * - 16
     - A ``tick_shift`` change, also by a ring reset alone, left stamps in the
       old unit, so old entries read as new.
     - serious
     - A changed ``tick_shift`` drains the slots and clears both surfaces
       before it applies.
     - ``test=ring`` (change while events flow), ``test=ring_reset``
   * - 17
     - At DPC 2 and 3 a left event that follows a right-only slot waits up to
       7 cycles, so the latency reaches 24 to 28 cycles.
     - serious
     - A left event starts its slot during a right-only slot. When its gather
       meets the right write, the write moves one cycle later and its stamp is
       forwarded into the gather.
     - ``test=latency`` at DPC 4 (17 cycles); ``make dpc-builds``, the
       latency run of a DPC 2 build (21 cycles)

Closure review
--------------

These rows come from the whole sign-off run R14 and from an independent
review of the lane order, which worked from the requirements and the changed
sections alone. The review ran every bench run, and cases built for it
through the reference model (not kept in the repository) at rows 0 to 7, 117
to 122 and 232 to 239 and at columns 0 to 5 and 286 to 319 on both surfaces,
on the RTL before and after the change at DPC 2, 4 and 8.
The depth events were the same. It then broke the pairing of left and right
banks, the forwarding and the centre pixel on purpose, and its cases failed
each time.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - ``scan_en`` high with ``test_mode`` low in a quiet gap, with no reset
       after it: the RTL holds the intakes and SRAMs and then goes on, but
       the netlist's scan flops shifted on ``scan_en`` alone, so every
       later result was wrong (1,307 errors on layout R13). The equivalence
       proof held ``scan_en`` at 0 and could not see it.
     - serious
     - The chains' scan enable is one AND gate of ``scan_en`` and
       ``test_mode``, added with the chains. The specification gives all
       four states of the two controls. The proof now holds ``test_mode``
       at 0 and leaves ``scan_en`` free.
     - ``test=scrub`` on the routed netlist (runs R15 and R19); the
       equivalence proof, which the routed netlist of R13 fails; the
       floorplan check, whose bad case has a flop that bypasses the gate
   * - 19
     - The lane rotation by y mod 5 changes no result, because each left row
       meets the right row of its own bank and the cost sums all five rows
       (at most 6,375, so no sum saturates), while it took about 4,600 cells
       and the widest fanout of the crossbar.
     - minor
     - Lanes stay in bank order, and each bank masks a row outside the image
       itself. The RTL freeze moved to the change.
     - every bench run unchanged; the review's cases above; cell count
       63,778 to 59,155 by synthesis
   * - 20
     - Nothing tested the border mask of a bank. Rows outside the image map
       to addresses 240 to 255, which no clear reaches, and the SRAM model
       started at zeros there, so the ``borders`` run passed with the mask
       forced on.
     - minor
     - The SRAM model starts with every byte value present, as a stand-in
       for unknown power-up content.
     - ``test=borders``, which fails the forced mask with 2,014 errors

Release 1.1 clock plan
~~~~~~~~~~~~~~~~~~~~~~

One reviewer outside the clock work was given the requirements, the
specification's floorplan and clocking sections and the clock plan of
release 1.1, with the reports of run R25, and worked the cases below through
them. The rows record the findings. Where the fix says "open", release 1.1
leaves it as it is and lists it in the release notes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - Skew between tiles: left bank 0 and right bank 3 differ by 3.8 ps at
       the registers, but their clock paths part just below the root, so
       about 290 ps of each path is uncommon and the 5% derates cost about
       29 ps of setup at SS and 16 ps of hold at FF. With derates the timer
       puts the registers 93.3 ps apart, against the 94 ps of the
       specification, while the 60 ps target carries no derate.
     - moderate
     - Open: the skew budget with derates and the derate cost between tiles
       go into the specification's clock figures in a later release.
     - R25 tree report (CTS-0928); sign-off's ``clock_skew_ns`` goal
   * - 22
     - SRAM leads are tuned once on placement estimates and end at 36.2 to
       63.8 ps after routing, against 40. At FF the 40 ps lead is about
       14 to 22 ps, so the SRAM inputs (50 ps hold) still need padding; the
       lead only reduces it.
     - minor
     - Open: tune the leads again after global route. The specification now
       states that the lead reduces the padding.
     - R25 final macro clock report; the census's SRAM-input hold buffers
       (244)
   * - 23
     - The PHY window: the 68 ps lead at SS is about 22 ps at FF, so hold
       into the PHY takes hold cells on ``lane_ctrl`` and ``pop``, which cost
       about twice their FF delay at SS. Each PHY pin is driven by an INVx1
       into 7 to 10 fF (115 to 166 ps slew), 56 to 73 ps at SS but about
       15 ps at FF. The best setup with this structure is about 57 ps; an x3
       or x4 last stage would give about 84 ps.
     - serious
     - Partly: the ECO sizes each PHY's clock buffer on the extracted
       wires to keep 10.5 ps of hold with the most setup. An x4 last stage
       was tried in the ECO and made hold worse (3.2 ps), because the faster
       pin needed padding that repair did not give. The 60 ps setup target
       stays open.
     - R25 ECO paths (29.1 ps setup, 9.8 ps hold); ``make phy-ports`` on the
       release 1.1 run
   * - 24
     - Scan hops: a hop under one leaf has about +12 ps of hold at FF
       without padding, a hop between sibling leaves about +2.5 ps and one
       between distant leaves about -18 ps, so every hop between leaves
       needs padding.
     - minor
     - None: the chains are stitched again by leaves (11,365 of 12,479 hops
       under one leaf) and hold repair pads the rest with the platform's
       hold cells.
     - R25 clock step log; the census's scan-hop hold buffers (920, from
       9,798 in R24)
   * - 25
     - Leaves of 24 registers within 30 um: at 2 um2 a register, 24
       registers cover about 2.2 um of a 22 um channel, so the count binds in
       the channels and the diameter only in the middle row. The tree has 859
       leaves for 12,397 registers, 14.4 on average.
     - minor
     - The specification says so.
     - R25 tree report
   * - 26
     - The insertion range is observed, not derived: the far corner is
       543 um from the pin, not about 520, stages on the slow path cost 28
       to 59 ps (43 on average), and the PHY port leaf adds a level, which
       took ``pop``'s register to 488 ps at the clock step before repair.
     - minor
     - The specification gives the observed range with its run. The port
       leaf's level is listed in the release notes.
     - R25 census (383.8 to 441.9 ps); ``make metrics``
   * - 27
     - The Clock offset arithmetic takes 52 ps of clock-to-output at SS and
       24 at FF; the port registers give 61 to 62 ps (SLVT) and 36 ps, and
       the uncommon clock path between the PHY buffer and the port leaf adds
       about 8 ps to the lead at SS and takes 4 ps off at FF.
     - moderate
     - Open, with row 23.
     - R25 ECO paths
   * - 28
     - The specification takes the SRAM lead of 40 ps at SS to cover the
       SRAM inputs' 50 ps hold, but sign-off clocked the left bank 1 SRAM
       25 ps after its data registers at FF, 10 ps later than the flow did,
       and an input kept 7.9 ps of hold where the flow read 17.9 ps.
     - moderate
     - The ECO's last round of hold repair takes 7.5 ps more hold
       uncertainty at the SRAM clock pins. Tuning the leads again on the
       routed wires stays open with row 22.
     - runs R28 and R29 (7.9 ps), R30 (10.1 ps), the release 1.1 run

Review of the SRAM clock gates
------------------------------

Commit 3b424b8 gates the clock of each SRAM macro in ``surface_sram`` through
the kit's latch-based clock gate, enabled by ``enable & ~scan_en`` with the
test enable tied low. This review is independent of the change. It takes
the requirements, the specification's sections on clocks and modes, the
time-surface store, the pipeline and the clock tree, the RTL and the macro and
gate models, and works the cases below on the RTL of commit 199e5cb, whose
RTL is that of 3b424b8.

Besides the bench under sign-off (``signoff run signoff/utena_spm.toml --only
design,bench``: 12 runs pass, 17 cycles, 265.3 M events/s on each sensor), the
bench was built as ``scripts/dpc_builds.sh`` builds it, from the sources of
``make four-state``, with the checkers of ``tests/cases/review_sram_gate.sv``
bound in. They fail a run on a macro clock edge without an access, and on a
core edge with an access that gives its macro no edge or two. They also count
read-register loads that follow no clocked read, accesses requested while
``scan_en`` is high and how often each case below occurs. The checkers failed
at the first cycle on a copy of ``surface_sram`` whose gate has its test
enable tied high, and at the first access on one whose gate is enabled a cycle
late. ``tests/cases/review_sram_trace.sv`` folds every macro access, with its
time, address, write flag and data, into a digest per macro. The ungated
build takes ``surface_sram.sv`` from d2e078d. In all 12 runs at DPC 4 and in
the runs of the DPC 2 and 8 builds, the gated and the ungated build gave the
same access count and digest for all 20 macros. The gated build had no idle
macro edge, where the ungated one had 75,190 to 881,928 a run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - case checked
     - severity
     - outcome and fix
     - covered by
   * - 29
     - The first access after a long idle. ``enable`` is loaded at edge N
       together with the address, write and merge registers, and the macro
       samples them at edge N+1. The gate's latch is open in the low half of
       cycle N, when ``enable`` has settled.
     - none
     - Every access got its edge after idle gaps of up to 4,413 cycles
       (2,763 in the long idle of ``time``), with the same accesses as the
       ungated build.
     - all 12 runs with the checkers and the digest
   * - 30
     - A scrub access dropped and retried. The scrubber drops a left
       write-back and holds back a right one before the bank's ``enable``
       register, so a dropped access never opens the gate.
     - none
     - No fault. Left write-backs were dropped 644 times in
       ``test=stalls`` and 247 times in ``test=random``, and right
       write-backs waited 5,907 cycles in ``test=workload``.
     - the checkers and the digest in those runs
   * - 31
     - The clears after a core reset, on a ``tick_shift`` change and under
       time rule 1. ``clear_active`` enables both macros of every bank for
       240 cycles in a row.
     - none
     - No fault. ``test=time`` ran five clears (one by rule 1, three on a
       ``tick_shift`` change), ``test=ring`` three on a change and
       ``test=core_reset`` three after resets. In the four-state run each
       macro took 480 edges, exactly its two clears.
     - the checkers and the digest; ``make four-state`` (FOUR-STATE PASS),
       and its run with the checkers added
   * - 32
     - A left slot that overlaps a right-only slot. The gather, the moved
       right write and the scrub steps merge into ``next_enable`` before the
       register, and a macro takes at most one access a cycle.
     - none
     - No fault. ``test=random`` started 295 overlapping left slots and
       moved 150 right writes, ``test=scrub`` 3,189 and 3,181.
     - the checkers and the digest in those runs
   * - 33
     - The last access before ``scan_en`` rises and the first after it
       falls. ``access`` drives both the gate and ``ce_in``, so the macro
       takes an edge exactly where it took an access before the change.
     - none
     - The bench keeps accesses at least 765 cycles before the rise and
       104 cycles after the fall. A copy of the bench with its shift margin
       at 0 put an access one cycle before the rise and asked for 3,700
       accesses during the shift. The gated and the ungated build gave the
       same output, with the same 40 results reported late around the end of
       the shift. An access asked for while ``scan_en`` is high is lost with
       or without the gate, which the bench avoids by its quiet gap.
     - ``test=scrub`` and ``test=scan_reset`` with the checkers; the copy
       of the bench, built in the build folder only
   * - 34
     - The builds at DISP_PER_CYCLE 2 and 8.
     - none
     - 21 and 15 cycles, 265.3 M events/s on each sensor at DPC 8. The
       checkers found no fault, and the digests equal the ungated builds'.
     - ``make dpc-builds``; the same script with the checkers and the
       digest
   * - 35
     - The gate's latch timing. ``enable`` is a register in the bank's
       channel. It changes after the rising edge, while the latch is shut,
       and has settled when the latch opens, so it can't glitch the macro
       clock. The gate's clock pin leads the bank registers by the SRAM lead
       plus the gate's own delay, which helps the enable's hold and costs as
       much setup on a path of one register and one AND gate.
       ``scan_en`` is held by case analysis in both sign-off modes, so its
       path into the gate is not timed, as its path into ``ce_in`` was not.
       The bench changes it at the falling edge.
     - none
     - No edge without an access and never two edges in a cycle in any
       run.
     - reading; the checkers. Layout timing of the gates was not run here.
   * - 36
     - Read data across a gated cycle. ``fill`` and ``hold_fill`` are
       ``enable`` one edge later, so the read and hold registers load
       ``rd_out`` at the edge right after its clocked read, and nothing reads
       the macro output later. The Liberty view gives ``rd_out`` one
       rising-edge arc from ``clk`` and says nothing of the time between
       edges. The kit's own model drives ``rd_out`` unknown at an edge with
       ``ce_in`` low, an edge which the gate now removes.
     - none
     - No read-register load followed a missing read in any run, the copy
       of case 33 included.
     - reading; the checkers
   * - 37
     - Reset. Before the first reset edge ``enable`` is unknown.
     - none
     - In the four-state run each macro took one edge with an unknown
       access before the reset took hold, which the model ignores as it
       ignored the unknown ``ce_in`` before the change. From then on
       ``enable`` is known. The main bench does not run to its end in the
       simulator's four-state mode, before or after the change, so the
       four-state run is the only one.
     - ``make four-state``, and its run with the checkers added
   * - 38
     - ``test_mode`` and the tied test enable. With ``scan_en`` high the
       macro clock stops, whether ``test_mode`` is high or not, and in
       capture the gate follows the functional enable. The function is the
       same, since the macro takes no access with ``scan_en`` high. The
       specification still says that every ``clock_gate`` takes ``scan_en``
       as its test enable and that the clock gates are open with ``scan_en``
       high (Clocks, resets and modes), and the integration notes say the
       same. The section Power grid and clock tree counts 80 clock gates,
       now 100, and neither document describes the SRAM gates. The specification also still names
       the RTL as frozen at 035f88a.
     - minor
     - Fixed: the specification's Clocks, resets and modes (SRAM clocks)
       and the integration notes describe the SRAM gates, their tied test
       enable and the reason, and the RTL change since the freeze.
     - reading
   * - 39
     - Power and drop. The SRAM view draws 1.345 pJ on every clock edge. In
       the workload each macro is now clocked in 9,378 to 10,016 of 18,555
       cycles (50.5 to 54.0%), so sign-off's power and drop, which take the
       workload's activity, see about 1.6 to 1.7 mW per SRAM where the
       specification's drop budget takes 3 mW. At 3b424b8 and 199e5cb the
       sign-off configuration still says that no power is added to the
       SRAMs.
     - moderate
     - Fixed: the drop is judged in a run of its own
       (``signoff/utena_spm_drop.toml``), which adds 1.404 mW to each SRAM,
       3 mW less the lowest SRAM's 1.5965 mW in run R32.
     - the drop runs of R32 and the release run
   * - 40
     - Tests of the gate itself. The bench passes all 12 runs with the gate
       held open (test enable tied high), because the macro model ignores an
       edge with ``ce_in`` low, so no bench run shows that the clock stops.
     - minor
     - The locked bench stays as it is. ``make sram-gates`` binds the
       review's checker into all 12 bench runs on the RTL and first fails a
       copy whose gates are held open. On a layout, ``make sram-power`` and
       the SRAM clock gate check of ``make metrics`` cover it as well.
     - ``make sram-gates`` (SRAM GATES PASS, with the open copy failed)

Review of the release 1.3 STATUS bits
-------------------------------------

Release 1.3 splits ``STATUS`` bit 2 in two (``eco/rtl.patch``). Bit 2
(``ready``) is 1 once the clear after the core reset has ended and the
settings are loaded, and bit 3 (``holding``) is 1 while ready and the merge
holds pops under the 126-cycle rule. ``slot_scheduler`` registers
``engine_ready`` from the terms of ``engine_run`` without ``order_span``, and
``ring_registers`` takes ``{engine_ready & ~engine_run, engine_ready}`` into
the same snapshot as the rest of ``STATUS``. The cases below were worked on
the patched copy of ``make eco-source``.

Besides the copy's own runs, ``make eco-status-check`` binds
``tests/cases/review_status_check.sv`` into all 13 runs of the copy's bench.
It checks in every core cycle that ``engine_run`` implies ``engine_ready``
and that ``engine_ready`` follows its definition, that ``core_snapshot``
holds still while the acknowledge is high, that bit 2 without bit 3 equals
the old bit 2 in every snapshot, and that every ring load equals the core's
snapshot. It also counts the cases below. All 13 runs pass with it.
The status run of this review later became a status sequence at the end of
the latency run (``+status=1``), since sign-off allows a bench twelve runs.
The rows below name it as the status run, and ``make eco-status-check`` now
binds the checker into the 12 runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - case checked
     - severity
     - outcome and fix
     - covered by
   * - 41
     - A snapshot in the cycle a hold starts or ends. ``engine_run`` and
       ``engine_ready`` load at the same edge from the same clear and
       settings terms, and both reset to 0, so ``engine_run`` implies
       ``engine_ready`` in every cycle. A take in the last cycle before
       ``engine_run`` falls captures ready without holding, and one in the
       next cycle captures both.
     - none
     - Bit 3 is never 1 without bit 2, and bit 2 without bit 3 equals
       ``engine_run``, the old bit 2, in every cycle. The time run has 4
       holds and the status run 1, and one take of the time run fell in the
       last cycle before a hold ended.
     - ``make eco-status-check``; the status run
   * - 42
     - A core reset alone. No snapshot is taken while ``rst`` is high, so
       the ring keeps the last one (0x07 when running, 0x0F in a hold, with
       both links up). The acknowledge can't rise in reset, so the waiting
       request is taken in the first cycle after it, while both registers
       still hold their reset 0.
     - none
     - The stale value lasts for the reset and one handshake after it, as
       the interface allows. The first snapshot after every core reset,
       power-on included, read ready and holding as 0 (3 in the status run,
       3 in the core_reset run), and ready returned only after the
       240-cycle clear.
     - ``make eco-status-check``; the status and core_reset runs
   * - 43
     - A ring reset during a snapshot handshake. Bits 27 and 26 load into
       ``core_snapshot`` in one core edge and into ``ring_snapshot`` with the
       other 26 bits in one ring edge. The reset clears ``ring_snapshot`` and
       the request at once. The stale acknowledge finds the request low at
       the first ring edge after the reset, and the core's acknowledge falls
       within about four core cycles.
     - none
     - No torn value. ``core_snapshot`` never changed with the acknowledge
       high, and each ring load equalled it, the first load after a reset
       that cut a handshake included (status, ring_reset and scan_reset
       runs). ``STATUS`` reads 0x00 until that load.
     - ``make eco-status-check``; the status run
   * - 44
     - A ``tick_shift`` clear, a rule 1 clear, a ``lane_ctrl`` copy and a
       ring reset's copy. ``cleared`` and ``cfg_valid`` fall only in a core
       reset, so ready stays 1 through all of them. Words that wait through
       a later clear reach the 126-cycle limit, and holding then reads 1.
     - none
     - Both follow the definition. The time run held for 119 cycles inside
       a later clear, and 15 of its snapshots and 10 of the ring run's fell
       in one.
     - ``make eco-status-check``; the status run (its ``tick_shift``
       clear)
   * - 45
     - The status run never reads ``STATUS`` while a later clear holds pops.
       Its traffic stops before the ``tick_shift`` clear, and its reference
       takes holding as 0 outside the output stall. A copy whose ready falls
       once a hold starts inside a later clear
       (``tests/cases/review_status_gap.patch``) passes the status run.
     - minor
     - The bench stays as it is. The checker of ``make eco-status-check``
       fails the time run of that copy (ready 0, reference 1).
     - ``make eco-status-check`` (STATUS CHECK PASS, with the copy failed)
   * - 46
     - DISP_PER_CYCLE 2 and 8. Neither ``engine_ready`` nor the snapshot has
       a term in DPC. Only how soon a stall reaches the 126-cycle limit
       depends on the slot length.
     - none
     - The status run passes at both sizes, with 21 and 15 cycles of
       latency.
     - ``make eco-dpc-builds``
   * - 47
     - Reset values and unknowns. ``ring_snapshot`` resets to 0, so
       ``STATUS`` reads 0x00, and ``engine_ready`` resets with ``rst``.
       ``core_snapshot`` has no reset, as before, but the ring loads it only
       after an acknowledge, which follows a take.
     - none
     - A four-state run of the copy with ``STATUS`` read after each reset
       read 0x00, then 0x03 during the clear and 0x07 after it, 0x07 during
       a core reset and 0x03 after it, and 0x00 then 0x07 after a ring
       reset, with no unknown output.
     - That run was made in the build folder only. ``make four-state`` runs
       the base RTL and reads no register, so not covered.
   * - 48
     - The crossing. Both new bits ride in ``core_snapshot`` inside the
       qualified scheme, and ``engine_ready`` stays in the core domain. In
       the patched netlist bit 27 is matched by the common qualified entry
       and by the ``set_max_delay`` and hold cut of the functional
       constraints. The change derivation puts the three new registers
       (``engine_ready`` and bit 27 of both snapshots) on spare flops. If
       the ECO layout keeps the spares' own ``spare_`` names, the path from
       ``core_snapshot[27]`` to ``ring_snapshot[27]`` matches neither the
       crossing entry nor the constraint. The functional constraints declare
       no clock groups, so it would be timed as a plain path from ``clk`` to
       ``ring_clk``.
     - moderate
     - Fixed in the ECO stage. The new flops' output nets carry their
       registers' names (``u_registers/core_snapshot_qn_27``,
       ``u_registers/ring_snapshot_qn_27``), which the common qualified
       entry matches, and ``constraints/utena_spm_eco.sdc``, read after each
       mode's constraints in the ECO's sign-off, bounds the path between
       the two spares by the same ``set_max_delay`` and hold cut, found by
       those nets.
     - sign-off's ``crossings``, ``exceptions`` and ``slack`` on the ECO
       layout (R44, R45)
   * - 49
     - The documents. With both links up, a read during an output stall
       returns 0x0F, where the interface (Registers) gives bit 2 as "intakes
       may pop" and no bit 3, so 0x03. The specification's unit boundaries
       (Ring to core) do not list ``stat_ready``, and the release notes'
       known limits still describe the old bit 2.
     - moderate
     - Fixed. The interface's ``STATUS`` row gives bits 2 and 3 from release
       1.3, the specification's unit boundaries list ``stat_ready``, and the
       release notes close the old limit.
     - reading

Review of the release 1.4 derivative
------------------------------------

Release 1.4 places the block in a 2:1 outline (Utena-SPM specification,
Derivative in a 2:1 outline). The plan was read against the released
layouts first, and four faults were found in it. One reviewer outside the
layout work then got the requirements, the specification and the
derivative's floorplan with its first placement, routed layout and reports,
and worked cases through it before the derivative was routed again. Rows
50 to 53 are the plan's faults, rows 54 to 59 the reviewer's.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 50
     - A change to a shared script could rebuild the 4:3 base differently
       and sign it off again. The metal-only change of 1.3 was made for the
       masks of the released base, so a different base no longer matches
       them, and ``[frozen]`` and the layer comparison compare within one
       build only.
     - serious
     - The derivative's values stand in a settings file of its own, read
       after the base's, and every new step is off in the base. The final
       DEF and netlist of the base and of the change are held to the hashes
       of release run R45 (``signoff/released_layouts.sha256``), and ``make
       signoff`` stops on a difference. A layout folder also refuses a call
       with another settings file or netlist than it was laid out with.
     - ``make released-base`` and ``make released-eco`` in ``make
       signoff``, each of which first rejects a changed netlist
   * - 51
     - Cell headroom. The base's census is 68,466 against 68,500, the
       patched sources add 145 cells at synthesis, and a derivative with
       the base's 2,664 hold buffers and more wire has no room left.
     - serious
     - The derivative's ceiling is 68,500 plus the patched synthesis's
       increase, 68,645, and its ``placed_cells`` goal adds its own 462
       spare cells (69,107). It may take flow changes that the base does
       not take.
     - census and sign-off's ``goals`` on the derivative
   * - 52
     - With both PHYs in the corners of a 265.7 um core their pin middles
       are 2.76 bump pitches apart, so each sits about 6 um from the nearest
       bump row of its rail, and ``make bumps`` always writes the base's
       bump file.
     - serious
     - The PHYs are placed as a pair and the bump array with them. The
       derivative's bump file is named by ``WIDE_BUMPS``, and the bump
       script refuses to write over a file made for another die. The drop
       is judged on the floorplan first (``make floorplan-drop``), which
       showed that the strap position matters more than the bump alignment
       (row 54).
     - ``make floorplan-drop``, the derivative's drop run and ``make
       phy-ir``
   * - 53
     - CI would place the derivative without proving its netlist, and
       ``make equiv`` compares with the base RTL in the base's folder.
     - moderate
     - ``make wide-ci`` proves the derivative's placed netlist equal to the
       patched sources, against the patched synthesis, in
       ``build/wide/equiv``.
     - CI
   * - 54
     - The right PHY's supply pin middles (y 74.44 um, PHYs 125.28 um apart)
       lie 1.12 um beyond the nearest VSS M8 strap, where the specification
       expected a strap within 0.7 um. The floorplan drop read 1.89% there
       with the macro loads alone, and the first routed layout's sign-off
       1.976%, over the drop run's 1.91%. The bump rows stand as close to
       the PHYs as in the base, so the pairing alone does not set the drop.
     - serious
     - The M8 mesh of the derivative moves up 0.26 um, which puts the pin
       middles of both PHYs in a gap between a VDD and a VSS strap, 0.14 um
       from one rail's strap. The bump rows go to the rails so that the rail
       without a row over a PHY is the one whose strap passes that near.
       Moving the right PHY instead (PHYs 123.12 um apart) was tried and
       dropped, because its placement gave a tree with 2,112 hold misses
       (run record derivative-1.4).
     - ``make floorplan-drop`` on the derivative (1.53% at worst, from
       1.89%), its drop run and ``make phy-ir``
   * - 55
     - The cell target. The first routed layout had 68,857 cells without
       spares against 68,645: 6,947 setup repair buffers against the base's
       6,389, from paths that the street stretches (group select to row
       costs 202 against 127 um, intake head to bank enable 370 against
       263 um).
     - serious
     - Tried: the cost array and fit fenced into the middle two tiles, which
       made the tree 100 ps later and was dropped. Fixed by the tree step's
       weight on SRAM leads short of their aim, which cut the hold buffers
       from 2,424 to 1,855 (R49, 68,540 cells).
     - census and sign-off's ``placed_cells`` on the derivative
   * - 56
     - Register skew. The first routed layout's registers spread over
       372.1 to 452.4 ps (80.3 ps; 75.1 ps in sign-off, goal 60 ps). The
       late ones are the right bank 1 channel's, behind a branch through a
       BUFx8 that also drives both bank 1 macro clock buffers. The farthest
       register is 476 um from the pin, against 480 um in the base, so the
       reach is not the cause.
     - serious
     - The tree's balance follows the placement. With the mesh offset and
       the PHY lead allowance the placement changed, and the tree came to
       53.1 ps (R48) and 49.2 ps (R49) in the census. Two steps that tried
       to balance a late branch at the tree step made it worse and were
       dropped.
     - census and sign-off's ``clock_skew_ns`` on the derivative
   * - 57
     - The left PHY's port window. Sign-off read 31.2 ps of setup at
       ``u_phy_left/lane_ctrl[1]`` and 8.9 ps of FF hold against 30 and
       8.7 ps. The PHY leads fell from 67.8 and 68.4 ps at the tree step to
       55.5 and 54.1 ps on the routed wires, and the ECO padded that input
       with 134 ps of hold cells.
     - moderate
     - The tree step aims the PHY leads 13 ps higher in the derivative, for
       what the routed wires take back. R48 routed at 73.0 and 70.1 ps.
     - sign-off's PHY port paths and ``make phy-ports`` on the derivative
   * - 58
     - The census printed CENSUS PASS under 68,857 cells against its target
       of 68,645, because only its kinds and hold add-ups count as misses.
     - minor
     - Not changed in release 1.4. From release 1.5 the census fails over
       its cell and area targets on every layout, and must first fail a
       damaged copy with 891 more port buffers. Sign-off's ``placed_cells``
       goal holds each layout to its target as well.
     - sign-off's ``goals``, ``make census`` with
       ``tests/cases/census_targets_damage.tcl``
   * - 59
     - The specification's spare count. A group is 13 spares and a tie cell
       (2 + 2 + 2 + 2 + 1 + 1 + 1 + 1 + 1), so 33 groups are 429 spares and
       33 tie cells, 462 cells, not "14 spares and its tie cell" and "462
       spares and 33 tie cells". The base's PHY pin middles are 198.72 um
       apart, 1.28 um less than four bump pitches, not 0.88 um more.
     - minor
     - The specification's text is corrected.
     - reading

Review of the release 1.5 speed grade
-------------------------------------

Release 1.5 adds the block at 1.125 GHz (Utena-SPM specification, Speed
grade at 1.125 GHz). A reading of the plan against the released layouts
found five faults in it, rows 60 to 64. One reviewer outside the grade's
layout work then got the requirements, the specification, the grade's
constraints, settings and floorplan, and its first placed timing, and worked
cases through them with the grade's first routed layouts of runs R53 to R56
beside them, while the grade's first sign-off run (R56) was under way and
after its first routed runs, not before them. Rows 65 to 73 are the
reviewer's. Row 74 was found while the shift timing of the derivative's
first layouts was traced again.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 60
     - The plan cleared the left PHY by its best pin. Per input pin, setup at
       SS plus hold at FF on the released base is 57.7 to 68.7 ps on the
       left PHY and 50.5 to 62.7 ps on the right, and at 889 ps each loses
       52 ps, so the left PHY's worst pin keeps 5.7 ps, not 16.7 ps, and the
       right PHY's worst pins none.
     - serious
     - Both PHYs are budgeted pin by pin against sign-off's bars plus the
       flow's measured spread (3 ps of setup, 1.1 ps of PHY hold), and
       ``make phy-ports`` lists each input pin's setup, hold and window. The
       ECO keeps 2.5 ps of hold at each PHY input and gives the rest of the
       window to setup.
     - ``make phy-ports`` and sign-off's PHY port paths on the grade
   * - 61
     - ``make sram-power`` compared the workload window with its release 1.1
       baseline in ns at 0.941 ns, so at 889 ps it would have stopped on a
       window 940 ns shorter.
     - moderate
     - Windows are compared in cycles, each at its own period, and the
       baseline's power is scaled by the period. The check must first fail
       the base's 941 ps counts given as a run at 889 ps.
     - ``make sram-power`` with ``tests/cases/sram_power_window_bad``
   * - 62
     - The release run stopped at its first failing sign-off run, so one
       layout's miss left the other layouts unjudged.
     - moderate
     - ``make signoff`` runs the eight sign-off and drop runs past a failed
       one, then every layout's checks and the layer comparison, prints each
       verdict and fails at the end if any failed.
     - the release run R62
   * - 63
     - The tree limits in ``make metrics`` were fixed at 470 and 94 ps, the
       specification's half and tenth of 941 ps, so the grade's insertion
       would have been allowed 26 ps over half of 889 ps.
     - serious
     - The limits follow the clk period of the layout's constraints,
       rounded down to whole ps (444 and 88 ps at 889 ps). The grade's
       metrics must first fail a damaged copy whose insertion of 457 ps
       passes at 941 ps.
     - ``make metrics`` on the grade with
       ``tests/cases/metrics_period_damage.tcl``
   * - 64
     - A rebuild of an earlier release under the new lock fails sign-off's
       ``lock`` check, since no commit before 1.5 carries the grade's limits
       file.
     - minor
     - The README says so where it says that older releases stay
       buildable. ``signoff lock`` on a checkout of 5947445 gives "1 of 33
       locked files are missing or changed".
     - ``signoff lock`` on 5947445
   * - 65
     - The PHY input windows on the grade's routed layouts. On R56 the
       right PHY's ``pop`` kept 4.6 ps of setup and 3.5 ps of FF hold, a
       window of 8.1 ps, against the 4.1 ps that sign-off's bars and the
       measured spreads need, and the spreads come from one run each at
       941 ps. With the macro taps of R58 the same pin came to 11.2 ps of
       hold and -9.9 ps of setup, because the PHY lead overshot its aim and
       a pin that needs no hold cell keeps the surplus.
     - serious
     - The grade aims the PHY leads at 54 ps, and the ECO keeps 2.5 ps of
       hold at each input. In the flow every input kept a window of 19.3 ps
       or more on R59, and of 6.9 ps or more on R60, whose denser M5 straps
       moved the placement.
     - sign-off's PHY port paths and ``make phy-ports`` on the grade
       (R60, R62)
   * - 66
     - The PHY's 612 ps are 69% of 889 ps, and the requirements give them
       as 65% of the period. The PHY views state no minimum period, so
       sign-off cannot show whether the macro holds its figures at
       1.125 GHz.
     - serious
     - The specification and the integration notes say that the grade
       assumes the macro's figures hold at 889 ps, which the PHY's owners
       must confirm. No check in the project can stand in for that.
     - reading
   * - 67
     - The grade dropped release 1.2's hold margins of 8.7 ps in both
       modes, although hold does not follow the period.
     - moderate
     - Kept as sign-off's bar, with the reason written beside the goals.
       The worst FF hold in both modes is a PHY input, whose hold the
       window spends on setup (sign-off times the PHYs in shift too, 2.1 ps
       in R56). Away from the PHYs sign-off read 4.8 ps in functional mode
       and 9.6 ps in shift on R56.
     - sign-off's ``slack`` on the grade
   * - 68
     - Figures that follow from the period. The clock, the crossing bounds
       and the bound on ``scan_en`` and ``test_mode`` follow ``core_period``,
       and the checks take the period from the layout. The AXI4-Stream
       budget of 376 ps is the requirements' and stays, so the block's side
       of each AXI path shrinks from 565 to 513 ps. The power goal, the
       drop adder and the event rate are written by hand.
     - minor
     - The goals carry their arithmetic beside them, and the integration
       notes give the AXI split at 889 ps.
     - reading
   * - 69
     - Useful skew costs hold. A clock moved earlier by a few ps at SS moves
       about half as much at FF, and padding the lost hold back costs about
       as much SS setup on short paths. The late-gate moves of R55 and R56
       cut right bank 1's SRAM lead from 32.2 to 22.6 ps at SS.
     - moderate
     - The late-launch moves stay off in the grade, and the hold buffers
       stand at 1,435 to 2,240 in the grade's runs against the target of
       3,500 (1,561 on R60).
     - ``make metrics`` and ``make census`` on the grade
   * - 70
     - The drop run's SRAM adder was a placeholder scaled from the base, and
       an SRAM's leakage does not scale with the clock.
     - minor
     - The adder comes from the grade's own lowest SRAM in run R56,
       1.6784 mW (1.6785 mW on R60's layout), so 3.18 - 1.6784 = 1.502 mW,
       and each SRAM carries at least 3.18 mW.
     - the grade's drop run (R60)
   * - 71
     - The grade had no open row for its insertion target, 380 ps, which its
       routed trees miss (412.2 to 435.1 ps), so its metrics would fail.
     - minor
     - ``signoff/pending`` has the row ``metrics-fast:clk_insertion``.
     - ``make metrics`` on the grade
   * - 72
     - The locked limits' outline comment gives a 445.0 x 337.0 um die, and
       the base's and the grade's die is 442.8 x 334.8 um.
     - minor
     - None. The comment is the plan's figure in a locked file, and the
       limit of 151,000 um2 holds (148,249 um2).
     - sign-off's ``size``
   * - 73
     - The first placed timing of the grade had -49.0 ps of setup, -19.0 ps
       without the 30 ps tree allowance, on the cost array's group select,
       whose cells are already SLVT.
     - minor
     - None needed. Every routed layout of the grade meets setup in the
       flow, and sign-off read +7.4 ps on R56.
     - the run record of the speed grade
   * - 74
     - Sign-off's timer takes a clock gate's output as 0 whenever its enable
       is 0, leaving the test enable out. In shift the 1,280 intake FIFO
       entries have the enable at 0 and the test enable at 1, so sign-off's
       shift run leaves the chain segments into and out of them untimed,
       about 1,290 on every layout, without a failure. In the derivative's
       first layouts this showed only as an unconstrained ``scan_out[0]``.
     - moderate
     - ``make scan-timing`` times every chain segment at SS and FF in shift
       with the router's timer, which counts the test enable, and a tool row
       in ``signoff/pending`` keeps the item open. The derivative's
       chain-end rule stays, since the derivative is released.
     - ``make scan-timing`` on every layout

Faults of the release 1.5 function
----------------------------------

Simulation through the block's ports, with the PHY ports driven as the
interface allows, found the four faults of rows 75 to 78 in the release 1.5
function. Their mends were then given to one reviewer outside the RTL work
with the requirements, the specification and the RTL, who worked cases
through them cycle by cycle and found rows 79 and 80. Rows 81 and 82 concern
the hand-off and CI, and row 83 the layouts of this release. The faults of
rows 75 to 79 each have a case in
``tests/cases/`` and a run in ``make fault-runs``, which first fails the run
on a copy with the fault put back.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 75
     - A core reset of 1 to 6 cycles, with no ring frame during it, left the
       engine never ready: the ring side started a copy only on a rising
       edge of the synchronized ``core_active``, which a reset shorter than a
       ``ring_clk`` period can hide, and only a copy sets ``cfg_valid``.
     - serious
     - The core holds ``copy_wanted`` high from its reset until it has taken
       a copy, and the ring side starts a copy whenever it sees that level
       with no handshake running.
     - ``core_reset_short`` (case command 0x08)
   * - 76
     - ``scan_en`` high with ``test_mode`` low opened every clock gate, so
       the intake FIFO entries and head registers loaded ``rx_word`` each
       cycle, and the next depth events carried the time-high bits of no word
       that was sent.
     - serious
     - Every ``clock_gate`` takes ``scan_en & test_mode`` as test enable, so
       the gates open for shift alone and otherwise follow their enables.
       The PHY model shows a changing word while ``rx_valid`` is low.
     - ``scan_gap`` at 500 and 3,500 cycles
   * - 77
     - With both links silent for more than 2^31 us, a time-high word read
       as before S in the signed difference, so rule 1 did not fire, old
       entries read young and S stayed behind.
     - moderate
     - A head 112 ticks or more behind S is a rule 1 step too.
     - ``time_gap``
   * - 78
     - A rule 2 wait ended when any pass ended, also one that started before
       the move, so S could move again during the next pass and entries 256
       ticks old read as 0 ticks old.
     - serious
     - A head more than 128 ticks past P_done waits, and S stays, until
       P_done has caught up, so S is never more than 128 ticks ahead of
       P_done.
     - ``rule_wait``
   * - 79
     - A slot paired two heads and judged the second against S from before
       the first one moved it. With the streams 49 ticks or more apart, a
       left event 112 ticks or more behind the new S escaped rule 1, and its
       entry later read in the newer-than-now band (cost 510 where 255 was
       due).
     - moderate
     - No pair when the first head moves S.
     - ``pair_race``
   * - 80
     - The specification said that with ``test_mode`` low every gated
       register holds its state under ``scan_en``. The gates follow their
       enables, so a register whose enable fires still loads, and a read
       asked for under ``scan_en`` loads the macro's previous output.
     - minor
     - The specification says the gates follow their own enables, and the
       Modes table says when ``scan_en`` may rise.
     - documents only
   * - 81
     - The hand-off SDCs of the ECO layout were flattened from the base's
       constraints alone and left out the ECO's own constraint on the
       snapshot bit 27 flops, with which that layout was signed off.
     - moderate
     - The hand-off SDCs are flattened from the modes of the layout's own
       sign-off configuration. The layouts of this release carry the
       release 1.3 change in ``rtl/``, so there is no ECO layout.
     - ``make handoff``
   * - 82
     - ``make fast-ci`` passed when the floorplan check failed on the
       grade's placed DEF with a listed miss whose cause was not known.
     - moderate
     - The check traced scan hops through buffers and inverters only, and
       placement repair had put a clock inverter on one hop. It now passes
       clock inverters and hold buffers as the tree step's restitch does,
       and the listed miss is gone.
     - ``make fast-ci``, ``make wide-ci``; run record
       grade-placed-scan-check
   * - 83
     - The tree step's restitch moved a chain's old tail to the new last
       flop, and on the grade a synthesized inverter on chain 0's tail also
       drove bit 15 of all 16 right intake entries, which then took
       ``port_word[0]`` instead of ``port_word[7]``. Placement's
       equivalence proof could not see it, since the restitch comes after.
     - serious
     - The tail moves only where its cells drive nothing else; otherwise
       the end pin takes the last flop directly. Sign-off's equivalence
       check and its workload on the final netlist found the fault (run
       record release-1.6).
     - sign-off's ``equiv`` and ``gatesim`` on every layout
