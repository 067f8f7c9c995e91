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
     - The scrubber keeps a 24-bit time. A step of 112 ticks or more clears
       both surfaces, and more than 128 ticks since the last finished pass
       holds the slots for a pass at the new time.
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
