Utena-SPM verification plan
===========================

The block is verified by one self-checking testbench (``utena_spm_tb``) run in
the simulator, against depth events computed by the reference model (the
Python package in ``model/``). The model and the testbench are written from
the specification, not from the RTL.

Reference model
---------------

The model processes the words of both sensors in merged arrival order, one at
a time. A right event writes its coarse stamp into the right surface. A left
event gathers its window from both surfaces as they stand, with its own
centre pixel at age 0, scores the 16 disparities, picks the minimum, fits the
fraction and emits the depth event, and then writes its stamp into the left
surface. This sequential order is exactly what the slots, forwarding and the
left-during-right overlap implement. The scrubber and time rule 2 are absent
from the model, because the specification shows that they never change a
result while the two streams stay within F = 16 ticks of each other in merged
order. The cases keep to that bound, apart from a few events planned beyond it
on purpose. In ``pair_race`` the left event of each pair becomes a rule 1 step
once the right one has moved S, and the model clears as the design does. In
place of the scrubber and rule 2 each stored entry keeps its full tick count,
and an entry 112 or more ticks older than the event that gathers it reads as
empty, which is what the scrubber guarantees. For a head more than 128 ticks
past the last finished pass, rule 2 keeps this true (Utena-SPM specification,
Scrub passes and the time rules), and the ``time`` and ``rule_wait`` runs
check that case. Time rule 1 is modelled, because an entry written at coarse
stamp 0 is stored as 1, and after a step of 112 ticks it could otherwise still
read a small value. Ticks are compared as the design compares them, by the
signed 32-bit difference of their timestamps, so a step of more than 2^31 us
reads as a step back. A head 112 ticks or more behind S is a rule 1 step as
well, which only such a step can give within the skew bound.

The model also follows ``tick_shift`` commands (which clear both surfaces),
core resets (which clear everything, including the time-high state of both
intakes), link losses (which clear the time-high state of one intake) and the
discarding of event words outside the image or before a time-high word.

Case files
----------

``model/make_cases.py`` writes every case into ``tests/cases/`` (generated
files, committed with their generator). A case ``NAME`` has two files.

``NAME.stim``
   One line per item, three hexadecimal fields separated by a space:
   ``CYCLE SIDE VALUE``. ``CYCLE`` is the planned cycle, counted from the
   case's start, in which the PHY first presents the word (or the command
   takes effect). ``SIDE`` is 0 for a left word, 1 for a right word and 2 for a
   command. Lines are sorted by cycle, and within a cycle right words come
   before left words. For a command, ``VALUE`` holds the command code in bits
   31:24 and its argument in bits 23:0:

   .. list-table::
      :header-rows: 1

      * - code
        - command
        - argument
      * - 0x01
        - set ``tick_shift`` by a ring write
        - the written value
      * - 0x02
        - left link down
        - cycles
      * - 0x03
        - right link down
        - cycles
      * - 0x04
        - core reset
        - cycles
      * - 0x05
        - ring reset
        - cycles
      * - 0x06
        - hold ``m_axis_tready`` low
        - cycles
      * - 0x07
        - segment mark: outputs up to here are checked as a prefix only
        - 0
      * - 0x08
        - core reset with no ring frame during it
        - cycles

``NAME.expect``
   One line per depth event, 16 hexadecimal digits, in output order. A line
   ``SEGMENT`` separates segments: the depth events of a segment that ends in
   a core reset are checked as a prefix (the reset may drop the last ones),
   and the next segment is checked exactly from the first output after the
   reset.

A word is on time when the PHY model presents it in its planned cycle. Each
side's words are planned at least three cycles apart, and the cases keep the
average rate within one word per four cycles per side and leave gaps after
resets, clears, ``tick_shift`` changes and the planned rule 2 waits, so
that in a correct design every word is on time and the merged order is the
planned order. A case may also plan one word a side late in an output stall,
which the PHY shows on time and the intake takes after the stall, and words
less than 100 cycles after a head that starts a rule 1 clear, which the intake
takes before it holds its pops. The testbench fails a run in which a word that
the model's order depends on is presented late.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``test=workload``
     - both sensors at one event every four cycles for 4,000 events each;
       prints ``FIGURE left_meps`` and ``FIGURE right_meps`` from the cycles
       between the first and last word taken and ``+period_ns``
   * - ``test=latency``
     - isolated left events, alone and with a right event one and two cycles
       ahead; prints ``FIGURE latency_cycles``, the worst over them
   * - ``test=stalls``
     - random ``m_axis_tready`` at a lower word rate gives the same depth
       events as without back-pressure
   * - ``test=core_reset``
     - a core reset alone in mid-traffic, a ring write during it, a word in
       the first cycle after it, read-back of the written register; the first
       window after the reset sees cleared surfaces
   * - ``test=ring_reset``
     - a ring reset alone in mid-traffic, with a ring frame in the first cycle
       after it; a ``tick_shift`` that returns to its reset value clears both
       surfaces
   * - ``test=ring``
     - register reads and writes, frames for other nodes, abandoned frames,
       the ``tick_shift`` limits, a ``tick_shift`` change while events flow
   * - ``test=borders``
     - image borders, word boundaries, same-cycle arrivals, right-then-left
       and left-then-right in one slot, a left event during a right-only slot,
       an event's own pixels in its window
   * - ``test=time``
     - long idle with time-high words only, time wrap, a step of 112 ticks or
       more, one quiet time-high period at ``tick_shift`` 7, a long output
       stall, a right event far ahead of a queued left event, and a left event
       152 ticks past the last finished pass at ``tick_shift`` 7, which must
       wait for the running pass because its window holds a left and a right
       entry 242 ticks older that only that pass clears
   * - ``test=links``
     - event words before the first time-high word, words outside the image,
       link loss and recovery on each side
   * - ``test=random +seed=1``
     - mixed random traffic on both sensors within the skew bound
   * - ``test=scrub +shift_cycles=3000``
     - entries in every macro of both surfaces at addresses 85 and 170 left
       untouched through more than 256 ticks, a core reset over young
       entries, a quiet right stream while the left moves the scrubber time,
       3,000 cycles of ``scan_en`` with ``test_mode`` low in a quiet gap (no
       pop, ``lane_ctrl`` at 0, results unchanged after it, since the chains
       do not shift), and 300 ticks of time-high words at
       ``tick_shift`` 12, which stay on time only if scrub passes end
   * - ``test=scan_reset +shift_cycles=3000``
     - 3,000 cycles of ``scan_en`` and ``test_mode`` in a quiet gap, as in
       the shift mode, ended inside a ring reset and a longer core reset that
       start 98 cycles before ``scan_en`` falls; no pop and ``lane_ctrl`` at
       0 throughout the shift, then traffic with the results of a block fresh
       from reset. The other port rules are not judged from the shift's start
       until 48 cycles after it ends, the time both resets take to reach a
       netlist's scrambled flops.

Every run fails when a word is presented later than planned, except the first
time-high word of each side after a core reset.

While ``rx_valid`` is low, the PHY model shows a new pseudo-random word on
``rx_word`` in every cycle, with bit 31 set about half the time, as the PHY
port allows. A register that takes ``rx_word`` without a pop then loads junk
instead of the last word shown.

Fault runs
----------

Five faults of the release 1.5 RTL are mended in ``rtl/``, each with a case
of its own. Sign-off's twelve runs are all in use, so ``make fault-runs``
(also in ``make ci``) makes these runs on the source copy of ``make
eco-source``. Each new run must first fail on a copy of the sources with its
fault put back by ``tests/cases/unmended_NAME.patch``, applied exactly. The
release 1.5 RTL itself fails the same six runs.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
     - with the fault put back
   * - ``test=core_reset +case=core_reset_short``
     - 18 core resets alone (command 0x08) of 1 to 6 cycles, 3,607 cycles
       (339.4 ``ring_clk`` periods) apart, so that they fall at spread
       ``ring_clk`` phases, each followed by traffic
     - the first reset, of one cycle, falls between two ``ring_clk``
       samples, so no settings copy is asked for and the engine stays not
       ready until the next reset; its words are taken late and depth
       event 145 differs
   * - ``test=scrub +case=scan_gap +shift_cycles=500``
     - ``scan_en`` with ``test_mode`` low for 500 cycles over an idle gap,
       with one event a side of the same time-high period shown in its last
       100 cycles
     - the intakes take junk under ``scan_en``; depth event 190 carries
       time ``2d89091`` instead of ``01f9091`` and reads an empty window
   * - ``test=scrub +case=scan_gap +shift_cycles=3500``
     - 3,500 cycles over an output stall, with depth events in the output
       FIFO and words in both intake FIFOs
     - ``m_axis_tdata`` changes while ``m_axis_tready`` is low
   * - ``test=time +case=time_gap``
     - both links down for 300 cycles, then each side's time-high word
       2,159,251,298 us after its last one, at ``tick_shift`` 7 and 12, and
       2^30 us after it at 9; every old entry reads 0 after the outage
     - old entries read young after the first outage, and depth event 100
       costs 1,127 instead of 2
   * - ``test=time +case=rule_wait``
     - entries at tick T0 in all 48 row groups, time-high words for T0 + 64
       to T0 + 256 400 cycles apart, so that the last two wait under rule 2,
       then events at T0 + 313 beside the old entries, which read 0
     - depth event 49 costs 208 instead of 0, from entries 313 ticks old
   * - ``test=time +case=pair_race``
     - a right event 40 ticks past S = P_done and a left event 80 ticks
       before it in one cycle, then a left event 128 ticks past the right
       one over the first left pixel, at address 0 of macro 0, and the same
       at 60 and 90 ticks
     - the two share a slot, so the left one escapes rule 1 and its entry
       survives the pass that the right one starts. Depth events 1 and 3
       cost 510 and 452 instead of 255
   * - ``test=scrub +shift_cycles=3000``
     - the ``scrub`` run with the PHY model's changing word
     - none; the run passes with the ``scan_gap`` fault put back, because
       its gap ends with time-high words shown on ``rx_word``, which leave
       the intakes' time-high registers right

The bench cannot see the SRAM clock gates, because the macro model ignores an
edge with ``ce_in`` low. ``make sram-gates`` therefore runs all 12 runs again
on the RTL with a checker bound into every ``surface_sram``
(``tests/cases/review_sram_gate.sv``). It fails a run on a macro clock edge
without an access, and on a core edge with an access that gives its macro
no edge or two. It must first fail a copy whose gates are held open by their
test enable. ``make sram-power`` holds each SRAM's power in a sign-off run
within 10% of ``make sram-estimate``, which counts each macro's accessed
cycles in the RTL's workload run.

Mutants
-------

The sign-off run of bench, mutants and coverage on commit 35afce0 (and again
in run R32 of release 1.2, on the RTL with the SRAM clock gates) catches 29
of the 30 mutants drawn over all modules and 18 of the 20 in control logic,
and its runs reach 99.7% of the RTL's lines and 98.7% of its branches. On
the release 1.6 RTL (run R70) it again catches 29 of 30 and 18 of 20, the
same three survivors, and the runs reach 100% of the lines (669 of 669) and
99.4% of the branches (312 of 314). The
rule 2 threshold update in ``surface_scrubber.sv``, which survived before, is
now caught by the ``time`` run. Without it, the event 152 ticks past the last
pass gathers at once and reads the two old entries at age 0. Sign-off sets
aside the mutant in ``surface_sram.sv``, which changes scan mode alone. The
three below survive, each in logic whose effect the specification keeps away
from every result.

.. list-table::
   :header-rows: 1

   * - place
     - why no output differs
   * - ``surface_scrubber.sv``, the left scrubber's free-cycle choice
     - In a free cycle the left scrubber reads the macro it has just read a
       second time and writes the same word back once more. That write is
       dropped where an update wrote the word in between, as the first one
       is. The left pass then takes five cycles an address, as the right pass
       does, so a pass can end a few cycles later. Only the length of a rule 2
       wait could show this, and the specification gives a pass only as about
       1,200 cycles.
   * - ``surface_scrubber.sv``, the right pass's last address
     - The address idles at 240 instead of 239 between passes, while the pass
       still ends on time. No scrub access uses the address then, and the next
       pass starts from 0.
   * - ``slot_scheduler.sv``, a time-high word taken while the slots may not
       run
     - The word leaves without moving S. During a clear, or while S is
       undefined, this changes nothing, because the next head after the clear
       sets S. In the one cycle in which a settings copy lands, S stays in the
       period before until the other stream's time-high word of the same
       period, or an event at most 16 ticks into it, moves S. That step is at
       most 80 ticks, so it starts no clear. What remains is timing (fewer pop
       holds during a clear, a rule 2 wait counted from another pass start),
       and a case could show that only with a time-high word at the head in
       the very cycle a settings copy lands, which the asynchronous crossing
       leaves open.

Builds at other sizes
---------------------

``make dpc-builds`` builds the design at DPC 2 and 8 with the same testbench,
told the size by ``+dpc``. It runs the latency run on ``latency_slow``, whose
warm-up traffic is one event per 8 cycles per side, and at DPC 8 also the
workload. Below DPC 4 the workload is not run, because a slot with a left
event then lasts ``ceil(16 / DPC)`` cycles and the design cannot take one left
event every four cycles by construction (133 M events/s at DPC 2).

STATUS of release 1.3
---------------------

From release 1.3, ``STATUS`` bit 2 reads ``ready`` and bit 3 ``holding``. The
change is checked with the patched bench that ``make eco-source`` builds
under ``build/eco/src``. Sign-off takes twelve runs at most and the base
already has twelve, so the patched bench adds no run. With ``+status=1`` the
latency run goes on after its own checks, its figure and its final register
reads with a sequence that the bench builds itself, and the copy's design
file runs it as ``+test=latency +status=1``. Every check of the latency run
is made as on the base.

We put the sequence into the latency run because it is the one run that the
DPC 2 and 8 builds also make, so ``make eco-dpc-builds`` checks the same
sequence at both sizes. It adds 18 us of simulated time, so the run takes
28 us and all twelve take 252 us, about 4 s of wall time in the simulator.

The sequence starts with a core reset, so that it does not depend on the
time the latency case left in the intakes. Both sensors then send an event
every 12 cycles, all with one time within a tick, so that no time rule acts.
``STATUS`` is read back to back through these events (cycles from the start
of the sequence):

.. list-table::
   :header-rows: 1

   * - cycle
     - event
     - ``STATUS`` bits 3:2
   * - 0
     - core reset, 40 cycles
     - 00 until the clear ends, then 01
   * - 1,900
     - ``m_axis_tready`` low for 3,000 cycles
     - 11 from 400 cycles into the stall until it ends
   * - 3,000
     - core reset, 40 cycles, inside the stall
     - 00 until the clear ends, then 11 again from 400 cycles later
   * - 7,000
     - core reset, 100 cycles
     - 00 until the clear ends
   * - 9,000 and 9,100
     - left link down for 700 cycles, right for 400
     - 01, with bits 0 and 1 following the links
   * - 10,900
     - ring reset, 60 cycles
     - reads 00 until the first snapshot after it
   * - 12,100
     - ``tick_shift`` written to 7
     - 01
   * - 13,600
     - core reset, 40 cycles
     - 00 until the clear ends
   * - 14,400
     - ring reset, 900 cycles
     - reads 00 until the first snapshot after it
   * - 14,500
     - core reset, 40 cycles, inside the ring reset
     - 00 until the settings copy lands after the ring reset, so also in
       the first snapshot, then 01
   * - 15,700
     - events for 400 cycles
     - 01

A reply may show any value that the core had in the 160 core cycles before
it, which is the age a snapshot can reach. The bench also allows 16 cycles at
the end of a clear, 4 at a link edge and 500 after a stall while the words
stamped before it leave. The run fails when too few reads fall inside a
hold (10), before a clear ends (4), after a ring reset (2), in the clear
inside the stall (1), in the hold after it (2) and on the first snapshot
after the ring reset at 14,400 (1). Only one or two reads fit into that
clear, because a read counts there only when its whole 160-cycle window lies
after the reset.

The core reset at 14,500 is the one place where the clear ends before the
settings have landed. Its clear ends about 500 cycles before the ring
reset does, and the copy is only asked for once the ring node is out of
reset, so the core spends about 550 cycles with the clear done and
``cfg_valid`` low. No snapshot is taken in that time either. The ring node
asks for the settings copy and for a snapshot in the same ring cycle after
its reset, and both requests pass two synchronizer stages in the core, so
the first snapshot is taken in the core cycle in which the copy lands.
``ready`` follows the copy two core cycles later, through ``cfg_valid`` and
then ``engine_ready``. The first reply after this ring reset that is not 00
must therefore read 00 in bits 3:2, and the bench fails the run otherwise.
A snapshot stays on the ring side for six ring cycles. The first status read
after the ring reset comes behind the two register reads that the bench
makes at the end of every ring reset, and falls on that snapshot two ring
cycles after it arrives. A read that came too late would find ``ready`` at
1 and fail the run, so a shift in this timing cannot hide the check.
Beyond this one snapshot the bench gives ``ready`` 200 cycles after the ring
reset ends to reach 1.

``make eco-status-mutants`` runs the same latency run on the copy, on the
base RTL and on each ``tests/cases/status_mutant_*.patch``. The copy passes,
and the base RTL and all nine mutants fail. The base RTL fails 2,216 cycles
into the sequence, where ``STATUS`` reads 03 in the stall and 07 or 0F is
due. The mutant whose ``ready`` leaves out ``cfg_valid``
(``status_mutant_ready_without_settings.patch``) fails at cycle 15,404,
where the first snapshot after the ring reset reads 0F. Its ``ready`` is
already 1 there, and since the engine is not running it also reads as
holding.

The sequence does not check holds other than an output stall. The merge
also holds for the 126-cycle rule during a rule 2 wait, with ``ready``
high, but the sequence keeps one time per tick, so no rule 2 wait occurs,
and ``holding`` is only seen during output stalls.

The patch also changes the copy's four-state bench. After the power-on
reset, the core reset alone and the ring reset alone, it reads ``STATUS``
back to back through the ring while it watches the control outputs, and
fails a reply whose bits 3:2 are unknown and a window in which no reply
shows ``ready``. In every watched cycle it also checks the ring node's copy
of bits 3:2, the register that a read returns. ``make four-state`` with the
ECO's sources (as ``make eco-layout-checks`` and ``make ci`` run it) gives:

.. list-table::
   :header-rows: 1

   * - window
     - reads
     - ``STATUS`` in order
   * - after the power-on reset, 2,000 cycles
     - 47
     - 03, then 07 once the clear ends
   * - after the core reset alone, 1,000 cycles
     - 24
     - 03, then 07 once the clear ends
   * - after the ring reset alone, 1,000 cycles
     - 24
     - 00, then 07 from the first snapshot

Before that run counts, the target applies each
``tests/cases/four_state_bad_*.patch`` to its own copy of the patched
sources, and the run must fail with every error listed in the ``.misses``
file beside it:

.. list-table::
   :header-rows: 1

   * - bad copy
     - where it fails
   * - ``four_state_bad_ready_open``, ``ready`` not connected to the
       snapshot
     - bits 3:2 unknown in every reply after all three resets, the core
       reset alone and the ring reset alone included (FOUR-STATE FAIL, 4,975
       errors)
   * - ``four_state_bad_holding_no_reset``, the ring node's bit 3 without
       a reset
     - the ring node's bit 3 unknown at the end of the power-on reset and
       for 53 cycles after it (54 errors)

A register that has lost its reset is unknown only until its first load.
The ring node loads its first snapshot about six ring cycles after the
power-on reset, before a read through the ring can return it, and after a
reset alone such a register still holds a known value from before. The
second copy is therefore caught only by the check of the register itself,
and only at power-on, while every reply it gives is known.

Checks of the netlist and the layout
------------------------------------

Sign-off checks the testbench on the synthesized and the final netlist, the
equivalence, timing, power, IR drop and the decks. The project's own scripts
cover what it does not measure. Each must first fail on a bad input that is
built or committed for it, before its verdict on the real design counts.

.. list-table::
   :header-rows: 1

   * - command
     - what it checks
     - bad input it must reject
   * - ``make four-state``
     - four-state RTL run in which no control output is unknown after each
       reset; on the patched copy also ``STATUS`` bits 3:2 after each reset
       (STATUS of release 1.3)
     - a packer that leaves ``tvalid`` unknown; on the patched copy
       ``tests/cases/four_state_bad_*.patch``
   * - ``make scan-shift``
     - the nine chains of the routed netlist traced from ``scan_out`` back to
       ``scan_in``, then a flush and a pseudo-random pattern through each,
       which must reach ``scan_out`` after exactly the traced length and with
       the traced inversion parity (zero delay, no capture)
     - a copy with two chains crossed, one scan enable tied off and one
       extra inverter, which must fail on exactly the broken chains
   * - ``make scan-timing``
     - every scan chain segment (``scan_in`` to the first flop, flop to
       flop, the last flop to ``scan_out``) traced on the routed layout and
       timed in shift at SS and FF, with setup and hold checked on each
     - a damaged copy with four untimed segments and a hold violation on a
       fifth (``tests/cases/scan_timing_damage.tcl``)
   * - ``make metrics``
     - utilization, SLVT share, clock insertion and skew at the registers
       of each clock at SS, and the spare groups and their reach, on the
       final database and its SPEF
     - a damaged copy with four extra PHYs, every cell SLVT, one register
       behind twelve buffers, five broken spare groups, the OR2 spares in
       one corner and the delay spares of the upper half in use
   * - ``make check-keepouts``
     - no cell in a PHY or its 8 um halo, and no foreign signal wire over
       them on M1 to M7
     - ``tests/cases/keepout_bad.def``
   * - ``make phy-ir``
     - the worst static drop on each PHY's VDD and VSS pins, from sign-off's
       voltage files, and the 30 mA that sign-off's power gives each PHY
     - a copy of those files with every VDD node 3% low and one PHY's power
       left out
   * - ``make handoff``
     - the hand-off views read back in fresh sessions, with the ports of the
       netlist, and the FF clock-to-output below the SS one
     - the SS model given as the FF model
   * - ``make dpc-builds``
     - latency and rate at DPC 2 and 8
     - none: the figures are held to the specification's limits

The spare reach in ``make metrics`` is held to the specification's reach
over every spare of the base layers, used or not. A spare counts as unused
only while its output is open and every input is on its group's tie net, and
the worst reach to an unused spare of each kind is reported on both layouts.
After a change, a kind whose unused spares are out of reach is listed on a
line of its own and is not a miss, because the base layers still meet the
rule and no metal-only change can restore it (Utena-SPM integration notes,
Metal-only changes).

Sign-off's ``rtl`` check compares each synthesized netlist with its sources.
It proves all but a few compare points, in the cost array's sums
(``u_cost.cost_after``, ``u_cost.cost_before``), which it rests on 64 random
runs of 20,000 cycles instead: 71 of 42,965 points in the base and 58 of
42,974 in the patched copy, as the notes of its report say. ``make
equiv-synth``, which ``make signoff`` runs, proves both synthesized netlists
equal to their sources in full with the project's equivalence checker, so
those points are covered by a proof (verdict EQUIVALENT on the base's and
the patched synthesis in this release's work). ``make equiv`` in CI proves
each layout's placed netlist the same way, and sign-off's ``equiv`` proves
each final netlist equal to its synthesized one.

Sign-off's timer takes a clock gate's output as stopped whenever the gate's
enable is 0, leaving its test enable out. In shift the gates of the 1,280
intake FIFO entries have the enable at 0 and the test enable at 1, so the
clock passes, but sign-off's shift run times no path from those entries and
reports no failure for it. ``make scan-timing`` times those segments with the
router's timer, which counts the test enable, and the item stays open in
``signoff/pending`` as a fault of the sign-off command.

The scan shift run does not check capture, and runs without timing. The
static checks of scan (no chain ends on a synchronizer's first stage, eight
balanced core chains and one ring chain, every scan enable driven by the AND
of ``scan_en`` and ``test_mode``) are in ``make check-floorplan``. The
equivalence proof holds ``test_mode`` at 0 and leaves ``scan_en`` free, so it
also covers the netlist with ``scan_en`` high outside the shift mode.
