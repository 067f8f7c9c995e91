Utena-SPM specification
=======================

Utena-SPM is the stereo event-matching engine of the vision processor. Two
320x240 event sensors feed it through two sensor-link PHYs on the west edge.
Every event updates the time surface of its own sensor. The left sensor is the
reference, so each left event also gathers a 5x5 window around its pixel from
both surfaces, scores 16 disparities by the sum of absolute differences, picks
the minimum and refines it by a parabolic fit. The result leaves on the east
edge as a 64-bit depth event on AXI4-Stream. Right events only update their
surface.

The block is one flat level, ``utena_spm``, in ASAP7 at 1.0625 GHz (941 ps),
with 20 SRAM macros (``fakeram7_256x256``) and two PHY macros (``slink_phy``).
Ports and registers are listed in the interface document (Utena-SPM interface).
This document gives the operation, the sizes and margins, and the physical
plan.

The RTL was frozen at commit 035f88a, which put the lanes in bank order (see
Units and pipeline). From then on a change to it needs a reason from a
report, a review or a failing test, and its commit message names that
reason. The first change since then is the SRAM clock gate of commit 3b424b8
(see SRAM clocks), whose reason is the power report of release run R31.
Release 1.3 splits ``STATUS`` bit 2 into ``ready`` and ``holding``, for the
known limit of release 1.0 on that bit (Utena-SPM release notes, Release
1.0). It is made in metal alone on the base of release 1.3, which is the
release 1.2 RTL laid out again with spare cells (see Spare cells), so
``rtl/`` keeps the base and the change is kept as a patch (see Metal-only
changes).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - drives
   * - ``clk``
     - ``clk``
     - 941 ps
     - 10 ns
     - engine, SRAMs, both PHYs
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - register-ring node

The two clocks are asynchronous. Each domain has its own active-low reset pin
(``core_rst_n``, ``ring_rst_n``). The pin is asynchronous and passes a
two-stage synchronizer (``sync_2ff``) in its own domain. Every flop of the
domain then resets synchronously from the synchronizer's output, so a reset
takes effect at the third edge of its clock after the pin falls and ends at
the third after it rises, the first edge that works normally again. The two
edges after the fall still work as before.

Core reset alone
   The intakes, FIFOs, scheduler, store pipeline, cost array and output packer
   return to their reset state. The third ``clk`` edge after ``core_rst_n``
   falls sets ``pop`` and ``m_axis_tvalid`` low and ``lane_ctrl`` of both PHYs
   to 0, and they stay so while the reset lasts. The ring node keeps working,
   and reads of core counters return the last snapshot taken before the reset.
   When the reset ends, the store writes 0 to addresses 0 to 239 of all 20
   macros, one address per cycle (240 cycles), and the core asks the ring node
   for a fresh copy of the settings. The intakes pop their PHYs only when both
   the clear and the copy are done. Words presented by a PHY in the meantime
   wait in the PHY.

Ring reset alone
   The ring node returns to its reset state. ``ring_out_frame`` and
   ``ring_out_data`` are 0 while the reset lasts, so no frame passes, and
   ``ring_in_*`` is ignored. Every register returns to its reset value. When
   the reset ends, the whole register set is copied to the core again. The
   engine keeps running on its current copy until the new copy lands, and a
   changed ``tick_shift`` then clears the surfaces (see Time below).

Modes
   In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both clocks
   run at 100 MHz and ``scan_en`` and ``test_mode`` are 1. Scan chains 0 to 7
   hold the core domain's flops and chain 8 the ring domain's, except the 18
   registers that drive the PHYs' ``pop`` and ``lane_ctrl`` pins. Those stay
   plain flops, whose D logic holds the pins at 0 while ``scan_en`` is high,
   where a scan flop would show the chain's data to the PHY. The chains shift
   only while both controls are high, because their scan enable is one AND
   gate of ``scan_en`` and ``test_mode``. The RTL declares the scan ports and
   ties ``scan_out`` to 0; the chains, the enable gate and the ``scan_out``
   gates are added in the layout. The four states of the two controls are:

   .. list-table::
      :header-rows: 1

      * - ``scan_en``
        - ``test_mode``
        - what the block does
      * - 0
        - 0
        - normal operation (``func``); ``scan_out`` is 0
      * - 1
        - 0
        - intakes take no word, ``pop``, ``lane_ctrl`` and every SRAM chip
          enable are inactive, the engine's clock gates follow their enables
          and the SRAM clocks are stopped. Every flop takes
          its D input, as in the RTL, so the block goes on from its state
          once ``scan_en`` falls, with no reset. ``scan_out`` is 0. An SRAM
          access asked for while ``scan_en`` is high, a clear's included, is
          lost, and a read returns the macro's previous output. ``scan_en``
          must therefore rise only while the engine is idle and ready
          (``STATUS`` bit 2 set, no word in the intakes and no slot, scrub
          pass or clear running), and fall before a core reset ends or a
          changed ``tick_shift`` reaches the core.
      * - 0
        - 1
        - normal operation, and each ``scan_out`` shows its chain's last
          flop (capture)
      * - 1
        - 1
        - shift (``shift``); ``pop``, ``lane_ctrl`` and every SRAM chip
          enable are inactive, the SRAM clocks are stopped, and each
          ``scan_out`` shows its chain's last
          flop. A shift leaves every other flop scrambled, and only resets
          of both domains that outlast it make the block usable again.

Clock gates sit at each bank channel, at the cost array and at the intakes,
behind the ``clock_gate`` wrapper. Their test enable is ``scan_en & test_mode``,
so they open for shift alone, and with ``test_mode`` low they follow their own
enables while ``scan_en`` is high, as in ``func``. Each SRAM
has a gate of its own in its wrapper, whose test enable is tied low (see SRAM
clocks).

SRAM clocks
   The SRAM's Liberty view charges 1.345 pJ on every rising and every falling
   clock edge, whether ``ce_in`` is high or not, so a macro on a free clock
   draws about 2.9 mW. On the workload a macro is accessed in about half of
   the cycles. Each ``surface_sram`` therefore clocks its macro through a
   latch-based gate enabled by ``enable & ~scan_en``, the same signal as the
   macro's ``ce_in``, so the macro takes an edge in exactly the cycles that
   access it: the slot's accesses at p0 to p3, the scrub steps, and the
   clears after reset, on a ``tick_shift`` change and under time rule 1. The
   bank's ``enable`` register is loaded one edge before its access, together
   with the address and write registers, so the gate's latch sees it settled
   while ``clk`` is low. The read and hold registers load ``rd_out`` at the
   edge right after its clocked read, and nothing reads the macro output
   later, so no result depends on ``rd_out`` holding across a gated cycle.

   In shift and with ``scan_en`` high the gate stays closed whatever
   ``test_mode`` is. The macros hold no scan state and take no access while
   ``scan_en`` is high, as before the gate, so an edge there would only cost
   power. A test enable of ``scan_en`` would open the gate in shift and clock
   the macros with ``ce_in`` low, which the kit's own macro model answers with
   an unknown ``rd_out``. In capture (``scan_en`` 0, ``test_mode`` 1) the gate
   follows the access as in ``func``. The latch of the gate is no scan flop,
   and the scan chains and ``make scan-shift`` are unchanged by it.

Event words and time
--------------------

A PHY delivers 32-bit words. Both sensors share one time base, counted in
units of 1 us at the sensors.

.. list-table:: Event word (bit 31 = 0)
   :header-rows: 1

   * - bits
     - field
   * - 30:22
     - column x, 0 to 319
   * - 21:14
     - row y, 0 to 239
   * - 13
     - polarity (not used by the matching)
   * - 12:0
     - low timestamp, timestamp bits 12:0

.. list-table:: Time-high word (bit 31 = 1)
   :header-rows: 1

   * - bits
     - field
   * - 30:19
     - reserved, ignored
   * - 18:0
     - timestamp bits 31:13

A sensor sends a time-high word at least every 8,192 us, whenever bit 13 of
its timestamp moves. The full 32-bit timestamp of an event word is the last
time-high value of its own stream joined to its low timestamp. An intake
discards event words until it has seen a time-high word since the end of a
core reset or since ``link_up`` last rose. It also discards event words with x
of 320 or more or y of 240 or more. Both kinds are counted in ``DROP_COUNT``.

Coarse stamp
   The coarse stamp of a timestamp is the tick count ``t >> tick_shift``
   modulo 256, where ``tick_shift`` is a register from 7 to 12 (reset value
   10). The stored value 0 means empty, so a coarse stamp of 0 is stored as 1.
   An entry written at coarse stamp 0 therefore reads one tick younger than it
   is, and a gather at coarse stamp 0 reads it at age 255, which falls in the
   newer-than-now band below and counts as age 0.

Age and the newer-than-now band
   The age of an entry is ``(now - stored) mod 256``, where ``now`` is the
   coarse stamp of the left event that gathers it. The top F = 16 ticks (ages
   240 to 255) mean that the entry is newer than the left event, because the
   two links can skew, and read as age 0. Ages 96 to 239, and empty entries,
   give the surface value 0. The design allows the two sensors' streams, in
   merged order, to differ by at most F = 16 ticks; a larger skew can change
   results but never breaks the store.

Decay table
   The surface value of an entry of age a (after the band above) is
   ``255 - floor(85 * a / 32)`` for a from 0 to 95, and 0 from 96 on. Age 0
   gives 255 and age 95 gives 3.

Scrubber time and the stale rule
   The scrubber keeps the scrubber time S, a tick count that is not reduced
   modulo 256. It is held as the 32-bit timestamp of the tick's start, and
   every comparison is a signed 32-bit difference, which stays right across
   the timestamp's wrap. S moves only when an event or a time-high word
   reaches the head of the merged arrival order, and then to the larger of S
   and that word's tick N. An entry is stale when ``(S - stored) mod 256`` is
   112 or more, where a stored 1 counts as coarse stamp 0. Every write to a
   surface word, scrub or update, writes 0 over the stale entries of that
   word.

   A stale entry is at least 112 ticks older than S, and a later left event is
   at most F = 16 ticks older than S, so the entry's age at any later gather is
   96 or more and its value is 0 already. Clearing it therefore never changes a
   result, and an update and a scrub of the same word leave it the same in
   either order.

Scrub passes and the time rules
   A scrub pass visits addresses 0 to 239 of all ten macros of a surface. The
   scrubber records S when a pass of both surfaces starts (P_start) and, when
   both have finished, sets P_done to P_start. An entry that survives a pass
   started at P_start is younger than P_start - 112. The head of the merged
   order, with tick count N, obeys two rules before it may start a slot or, for
   a time-high word, leave the queue:

   1. If ``N - S`` or ``S - N`` is 112 or more (a single step of 112 ticks or
      more either way, after an idle link, a link loss or lost words), the
      slots drain and both surfaces are cleared to 0 as after a reset. S and
      P_done are then set to N. Allowed traffic is never more than F = 16
      ticks behind S, and a head more than 2^31 us after S reads as behind
      it in the signed difference, so a silence that long is a step too.
   2. Otherwise, if ``N - P_done`` is more than 128, the head waits, and S
      stays, while the scrubber runs alone, until P_done is within 128 ticks
      of N. That happens at the latest when a pass that started at the
      present S has finished. Else S moves to the larger of S and N.

   S is therefore never more than 128 ticks ahead of P_done, so every entry
   is less than 128 + 112 = 240 ticks older than S at any gather and at any
   scrub read, however S moves and however the words are spaced, and no
   entry wraps into the newer-than-now band. With
   ``tick_shift`` 7 or more, one time-high period is at most 64 ticks, so rule 1
   fires only after lost words, link loss or more than 112 ticks of silence on
   both links, when every entry reads 0 anyway. A scrub pass takes about 1,200
   cycles (1.1 us) when the scrubber runs alone and at most about 1,900 cycles
   under full traffic, a small fraction of one tick (128 us at ``tick_shift`` 7), so
   rule 2 never holds the slots in steady traffic.

Changing ``tick_shift``
   When a settings copy brings a ``tick_shift`` that differs from the one in
   use, the slots drain, both surfaces are cleared as after a reset, and the
   new value is used from the next head on. S and P_done are set from that
   head. This also covers a ring reset alone that returns ``tick_shift`` to its
   reset value.

After a reset or a clear, S is undefined until the next head arrives, which
sets S and P_done to its own tick count.

Time-surface store
------------------

Each sensor has five banks of two macros. Row y lives in bank ``y mod 5``, so
the five rows of any window lie in five different banks. Within a bank, even
32-pixel word columns sit in macro 0 and odd ones in macro 1, at address
``(y div 5) * 5 + (word div 2)``. A row has ten words, so addresses 0 to 239
are used. Pixel x of a word sits in bits ``8*(x mod 32) + 7 : 8*(x mod 32)``.

Window
   The left window is columns x-2 to x+2 and the right window x-2 to x+17 of
   rows y-2 to y+2. Both lie in the word columns ``wb`` and ``wb + 1`` with
   ``wb = 0`` for x below 2 and ``wb = (x - 2) div 32`` otherwise. One gather
   read cycle reads both macros of all ten banks of both surfaces. Pixels
   outside the image (columns below 0 or from 320 on, rows below 0 or from 240
   on) read as empty. Word column 10 does not exist, so a window that reaches
   it reads empty there and the macro is not read from that row group.

Slots
   The store runs in slots. A slot carries a left event, a right event or one
   of each. Its accesses take place at its cycles p0 to p3, counted from the
   first SRAM clock edge after the slot starts. Each macro is accessed at most
   once a cycle.

   .. list-table::
      :header-rows: 1

      * - slot cycle
        - left banks
        - right banks
      * - p0
        - scrub read (all 10 macros, one address)
        - right update read (one macro)
      * - p1
        - gather read (both macros, all banks)
        - gather read (both macros, all banks)
      * - p2
        - scrub write (the words read at p0)
        - right update write (one macro)
      * - p3
        - left update write (one macro)
        - scrub read in even slots, scrub write in odd slots

   The right update writes the event's coarse stamp into its pixel. The left
   update writes the left event's stamp into its pixel, using the word read by
   the gather. Every write also clears stale entries.

Merged arrival order
   Each event and time-high word is stamped with the cycle in which its intake
   takes it from its port register. Without back-pressure that is the cycle
   after the word reached the port register, the same for both intakes. The
   two streams are merged in that order, with right before left when both
   are taken in the same cycle. Time-high words take part in the order but
   need no slot: at the head they obey the time rules and leave the queue in
   one cycle.

   Stamps are 8 bits, counted from a base that no waiting word precedes. To
   keep the comparison exact, the intakes stop popping while the oldest
   waiting word was stamped 126 or more cycles ago, which happens only during
   long output stalls, clears and rule 2 waits.

Slot start
   A slot starts in the cycle after its first event is ready at the scheduler,
   never on a free-running boundary. It takes the first event in merged order
   and also the next one if that comes from the other sensor, is ready, and no
   word of the first event's sensor can still arrive between the two: a right
   event stamped at most three cycles after a left one, or a left event at
   most two cycles after a right one, since pops on one side are three cycles
   apart. Neither event may move the scrubber time, since the second is
   judged against S as it stands before the slot.
   A slot that carries a left event starts only when the output packer has room
   for its result, counting results still in the pipeline. Nothing behind a
   waiting left event overtakes it, so right traffic then waits and
   back-pressures its PHY. A slot with a left event occupies the cost array for
   ``ceil(16 / DPC)`` cycles, so the next slot with a left event starts at least
   ``max(4, ceil(16 / DPC))`` cycles later. A right-only slot lasts 4 cycles.

Left slot during a right-only slot
   A left event that becomes ready during a right-only slot starts its own
   slot at once, left-only, without waiting for the right-only slot to end.
   A left event that was already waiting when the right-only slot started
   pairs with the next right event instead, which keeps the full rate.
   If its p1 falls on the right-only slot's p2, the right update write moves to
   the left slot's p2, and the right event's stamp is forwarded into the
   gathered right window. A scrub access of the right-only slot that meets the
   left slot's accesses is dropped. No other slots overlap.

Forwarding
   A right event's update reaches a gather of the same slot, or of an
   overlapping left slot, only when the right event comes first in merged
   order. It is then forwarded: if the right pixel lies in the right window,
   the gathered value is its coarse stamp. The left event's own pixel is in its
   left window at age 0, whatever the surface held.

Scrubbing
   A scrub step reads one address of one macro in all five banks of a surface
   and writes the words back, cleared of stale entries, at the next scrub
   write of that surface. A left step writes back two cycles after its read,
   from the read registers. A right step holds its words in a 256-bit register
   per bank until the p3 of the next slot. A pass starts only when S has moved
   since the last pass started. A pass takes about 1,200 cycles when the
   scrubber runs alone and at most about 1,900 under full traffic. A scrub write is dropped for a macro whose word an
   update wrote since the scrub read it; that update has cleared the word
   already. When no slot is running, the scrubber works alone and uses any
   free cycle. A scrub access that would collide with a starting slot is
   dropped and retried. The right scrubber also keeps off the macro that a
   waiting right event could read at the next edge, except while rule 2 holds
   the slots. The scrubber never affects a result (see the stale rule).

Clear
   After a core reset, on a ``tick_shift`` change and under time rule 1, the
   store writes 0 to addresses 0 to 239 of all 20 macros, one address per
   cycle. Slots wait until the clear is done.

Same word, same cycle
   Updates of one word by successive slots are ordered by the slots: each
   slot's write lands before the next slot's read of that word. Two events of
   one slot come from different sensors, so they never share a surface word.
   A left event whose window holds its own earlier pixel sees the earlier
   stamp, except for its own centre pixel, which reads age 0.

Window cost, minimum and fit
----------------------------

The window cost follows equation 1 of "An FPGA stereo matching unit based on
fuzzy logic" (section 3.1, Correlation computation), applied to surface values
V: for disparity z from 0 to 15,

``C(z) = sum over u, v from -2 to 2 of | VL(x+u, y+v) - VR(x+u+z, y+v) |``

The sum runs over the whole 5x5 window, as the reference describes in section
4.3.1 (The similarity parameter module). Its equation 1 prints ``y + u`` in both
image terms, which is a misprint for ``y + v``.

C fits in 13 bits (at most 25 x 255 = 6,375). The minimum cost wins, and equal
costs go to the smaller disparity. Let d be the winner. For d from 1 to 14,
with ``a = C(d-1) - C(d)`` (at least 1) and ``b = C(d+1) - C(d)`` (at least 0),
the fraction is ``q = trunc(8 * (a - b) / (a + b))``, from -7 to 8, truncated
toward zero. For d = 0 and d = 15 the fraction is 0. A flat cost gives d = 0
and fraction 0. The disparity is reported in 4.4 format as ``16 * d + q``
(0 to 240).

Depth event
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:55
     - column x of the left event
   * - 54:47
     - row y of the left event
   * - 46:39
     - disparity, 4.4 format
   * - 38:26
     - minimum cost C(d)
   * - 25:0
     - timestamp bits 25:0 of the left event

Every left event inside the image that reaches the head of the merged order
gives exactly one depth event, in merged order.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - Event intake (x2)
     - ``event_intake``
     - PHY port registers, pop, decode, time-high, FIFO, arrival stamp
   * - Time-surface store
     - ``surface_store``, ``surface_bank`` (x10), ``slot_scheduler``,
       ``surface_scrubber``, ``surface_sram``
     - merge, slots, time rules, addresses, read registers,
       read-modify-write, scrub, clear
   * - Patch-gather crossbar
     - ``window_extract`` (in each bank)
     - cut the window from the two words at the bank, rows and columns outside
       the image empty
   * - Decay units
     - ``lane_decay``, ``decay_unit``
     - age to an 8-bit surface value, lane registers in bank order
   * - Cost array
     - ``cost_array``, ``subpixel_fit``
     - SAD of DPC disparities a cycle, minimum, parabola
   * - Output packer
     - ``output_packer``
     - depth event, output FIFO, AXI4-Stream
   * - Register ring
     - ``ring_node``, ``ring_registers``
     - frames, registers, crossings to and from the core domain

The window is cut at the bank, so only 160 bits of right window and 40 bits of
left window leave each bank tile.

The lanes stay in bank order: lane b carries the window row that lies in bank
b, on both surfaces, whichever of rows y-2 to y+2 that is for y mod 5. The cost
sums over all five rows, and each left row meets the right row of its own bank,
so the order of the lanes changes no result. A bank masks its row itself when
it lies outside the image, so the borders need no row order either. Turning
the banks into rows by y mod 5 fed every window bit to the multiplexers of all
five lanes and took about 4,600 cells, for no function.

The sizing parameter ``DISP_PER_CYCLE`` (DPC) is 4, within 2 to 8. The cost
array evaluates DPC disparities a cycle in G = ``ceil(16 / DPC)`` groups, each
in two pipeline stages, the second keeping a running minimum. Latency counts
from the cycle a word is valid at the PHY to the cycle ``m_axis_tvalid`` shows
its result. With no contention, and with a right event one or two cycles ahead
(which at most starts a right-only slot that the left slot overlaps), the
latency is 13 + G cycles: 17 at DPC 4, as it was with the lanes in row order,
since the decay and the lane registers still take edge 9.

.. list-table:: Pipeline edges, with no contention
   :header-rows: 1

   * - edge
     - DPC 2
     - DPC 4
     - DPC 8
   * - intake port register
     - 1
     - 1
     - 1
   * - decode, FIFO (bypassed when empty)
     - 2
     - 2
     - 2
   * - transport to the scheduler
     - 3
     - 3
     - 3
   * - slot start, addresses to the banks
     - 4
     - 4
     - 4
   * - SRAM p0 (right update read), p1 (gather read)
     - 5, 6
     - 5, 6
     - 5, 6
   * - read register
     - 7
     - 7
     - 7
   * - window cut at the bank
     - 8
     - 8
     - 8
   * - decay, lane registers
     - 9
     - 9
     - 9
   * - disparity groups, two stages each
     - 10 to 18
     - 10 to 14
     - 10 to 12
   * - parabolic fit
     - 19, 20
     - 15, 16
     - 13, 14
   * - output register (latency)
     - 21
     - 17
     - 15

A slot with a left event lasts ``max(4, ceil(16 / DPC))`` cycles, so the store
sustains one left and one right event every four cycles (265 M events/s per
sensor) at DPC 4 to 8, and the cost array sets the rate below 4.

PHY port timing
---------------

A pop launched at edge n is taken by the PHY at edge n+1, and the next word is
registered at edge n+2, so one intake moves one word every three cycles at
most (354 M words/s, above the PHY's 250 M words/s). The pop decision comes
from a register fed from the port registers, never from ``rx_valid``
combinationally. The intake pops only while ``link_up`` is 1 and its FIFO has
room. It writes the word into its FIFO at the edge that launches the pop, so
no word is ever on its way.

The PHY's Liberty view carries, at SS, TT and FF alike:

* ``rx_word``, ``rx_valid``, ``link_up``: two rising-edge arcs from ``clk``, one
  of 612 ps (the latest change, used for setup) and one of 90 ps (the earliest
  change, the PHY's internal insertion, used for hold);
* ``pop``, ``lane_ctrl``: setup 612 ps and hold 90 ps to ``clk``.

The fast-corner run (FF, minimum RC) times hold at the PHY outputs, on the
90 ps arc. The slow-corner run (SS, maximum RC) times setup on the 612 ps arcs.

Clock offset
   Let the PHY ``clk`` pin be clocked o ps ahead of its port registers, and
   let ``d`` be the wire and buffer delay between them. The PHY's three views
   carry the same figures, so sign-off takes them as typical-only and derates
   the PHY's own arcs by 10% (612 ps reads 673 ps late, 90 ps reads 81 ps
   early). With 28 ps of setup and 8 ps of hold uncertainty, about 52 ps of
   flop clock-to-output at SS and 24 ps at FF after the 5% derates, and 20 ps
   of flop setup and 10 ps of hold:

   * setup into the PHY (SS): 941 - 28 - 52 - d - 612 - o, so 249 - o - d;
   * setup from the PHY (SS): 941 - 28 - 20 - 673 + o - d, so 220 + o - d;
   * hold into the PHY (FF): 24 + d + o - 90 - 8, so o + d - 74;
   * hold from the PHY (FF): 81 - o + d - 10 - 8, so 63 - o + d.

   Both holds are met for o from 74 - d to 63 + d, which needs d of at least
   6 ps. We choose o = 68 ps. That leaves about 180 ps of setup into the PHY
   and 290 ps out of it for the port wiring, and at most a few picoseconds of
   hold padding on either side, against about 70 ps of padding (about 140 ps
   of SS delay) that a balanced pin would need on ``pop`` and ``lane_ctrl``.

Register ring
-------------

The ring carries frames of bytes on ``ring_in_data`` with ``ring_in_frame``
high on the first byte. The node passes every byte on to ``ring_out_*`` one
``ring_clk`` cycle later. A frame is three bytes: a header
``{write, node[6:0]}``, a register address and a data byte. A frame for this
node (node 1, the parameter ``NODE_ID``) is acted on: a write stores the data
byte and passes the frame unchanged, and a read passes the frame with the data
byte replaced by the register's value. Frames for other nodes, bytes after the
third and bytes outside a frame pass unchanged. A frame strobe before the third
byte starts a new frame. The registers are listed in the interface document.

Settings crossing
   The settings (``tick_shift`` and both ``lane_ctrl`` bytes) live in the ring
   domain and reach the core by a four-phase request and acknowledge: the ring
   side holds the 20 bits stable, raises a request, and the core loads them
   when its synchronized request is high and its acknowledge low. The ring side
   copies again after every settings write, after a ring reset, and whenever
   it sees the core's ``copy_wanted`` flag high with no handshake running. The
   core holds that flag high from its reset until it has taken a copy. It is
   a level, so the ring side cannot miss a core reset shorter than a
   ``ring_clk`` period.

Counter snapshots
   The core's status and counters reach the ring the same way, as a snapshot
   that the ring side requests continuously. A read returns the last complete
   snapshot, so the two counter bytes of one snapshot always belong together.
   From release 1.3 the snapshot also carries ``ready`` and ``holding``,
   taken in the same core cycle as the links and the counters, so a read of
   ``STATUS`` never mixes two moments.

Every crossing and asynchronous input is bounded by ``set_max_delay`` with
hold cut: one core period for crossing data and 5 ns for the reset pins.

Floorplan
---------

The outline is derived from synthesis: core area = (macro area +
standard-cell area) / 0.53, width to height 4:3. At DPC 4 synthesis gives
about 59,000 cells (8,943 um2) beside 65,760 um2 of macros, so the core is
434.2 x 326.2 um and the die 442.8 x 334.8 um (148,250 um2). DPC 4 is the
smallest size that sustains 265 M events/s per sensor. The lanes' row
rotation took the first synthesis to about 64,000 cells. A bank tile is the bank's two
macros facing each other across a channel: the west macro mirrored (MY, pins
east) and the east macro unmirrored (R0, pins west). The channel holds the
bank's address, read and write-merge registers, its window cut and the hold
buffers of its SRAM inputs, at no more than 60% placement density. Tiles stand
back to back in three rows of four slots.

.. list-table::
   :header-rows: 1

   * - row
     - slots, west to east
   * - north
     - left banks 0, 1, 2, 3
   * - middle
     - left bank 4, right bank 4, then the cost array with the decay units
       and lane registers, and the packer (two slots)
   * - south
     - right banks 0, 1, 2, 3

The PHYs sit against the west edge, the left PHY in the north-west and the
right PHY in the south-west, each with its 8 um halo and its intake just east
of the halo. The scheduler sits between the two intakes, west of the middle
row, the packer against the east edge beside the AXI pins, and the ring node
at the middle of the south edge. Macros keep R0 or MY. No cell goes into a PHY
halo, and no foreign signal wire crosses a PHY or its halo on M1 to M7.

Power grid and clock tree
-------------------------

Signals use M1 to M7. The mesh runs on M8 (horizontal) and M9 (vertical).
Cell rails on M1 and M2 rise through M5 straps, which also reach the SRAMs' M4
supply pins. M8 straps cross each PHY's M7 supply pins. The drop budget is 2%
of each rail at every pin, with each SRAM at 3 mW and each PHY at 30 mA.

Sign-off's power comes from the bench's workload on the final netlist at TT,
and with gated clocks each SRAM draws only what its accesses cost, 1.60 to
1.72 mW on the workload. The drop is therefore judged in a run of its own
(``signoff/utena_spm_drop.toml``), which adds 1.404 mW to each SRAM, 3 mW less
the lowest SRAM on the workload. In the release run R36 (commit 5754180) the
block drew 95.8 mW on the workload (internal 41.5, switching 9.6, leakage 44.7; the
SRAMs 32.8 mW and the PHYs 42.0 mW of it), against 123.5 mW with free SRAM
clocks in release 1.1, and the drop run gave 1.53% of VDD and 1.62% of VSS.

Sign-off draws each PHY's 30 mA at the middles of its M7 supply pins, four of
each rail, 0.54 um wide and as tall as the PHY, so the drop there is set by
the length of pin between that point and the nearest M8 strap of its rail, and
by the path from there to a bump. M8 and M9 therefore run 2 um wide with a
strap of each rail every 6 um over the whole block, the densest mesh at that
width, since wide straps on M8 and M9 need 1 um of spacing. A strap of each
rail then passes within 0.7 um of the pin middles of both PHYs. With straps
every 15 um, the nearest one lay 5 to 8 um along the pins, and the PHY pins
dropped 4.5 to 5.5% (run R11).

The block is fed from a bump array of 50 um pitch per rail, VDD and VSS
staggered by half a pitch both ways, so that bumps of the two rails stand
35 um apart. The array is aligned to the PHYs: a VSS bump stands at the height
of each PHY's pin middles, over its VSS pins 30 and 40 um from its west edge,
and VDD bumps stand 25 um above and below it, over its VDD pins at 5 and
15 um, so that two VDD and three VSS bumps lie over each PHY. Both PHYs share
one column, and their pin middles differ in height by 1.28 um less than four
pitches (198.72 um), so the array stands midway between the two alignments. Each bump is
given to sign-off as the points on the straps of its rail under its 16 um pad,
at the pad's centre line. The PHY pins then drop at most 1.77% (run R12).

One tree serves ``clk``. It is built by the tree builder from sizes that we
set by level: a BUFx24 at the root, BUFx16f, BUFx12, BUFx8 and BUFx6f below
it, and leaves of at most 24 registers within 30 um. In the bank channels,
the densest tiles at about one register per 2 um2, the count binds (24
registers lie within a few um), and in the sparser middle row the diameter
does. Run R25 has 859 leaves for 12,397 registers. The 80 clock
gates of the engine keep their places from placement, next to their sinks
(the gates of a bank sit in its channel, and the lane and cost-array gates
in the middle row). The 20 SRAM gates are placed by their macros' clock pins,
1.5 to 3.2 um from them.

Each level of the tree costs 40 to 55 ps at SS on M5, whose wires carry 19
ohm/um, and the builder puts 9 to 12 levels between the pin and a register,
because it joins distant branches in twos to fours to keep their common
path long. From the clock pin at the middle of the north edge, a register
in the far corners lies about 543 um away. Release run R36 (commit 5754180)
reaches the registers in 376.4 to 424.8 ps at SS, within the 470 ps below,
and keeps them within 48.3 ps of each other; these figures are observed, not
derived. A
trunk of our own (root at the pin, a spine down the channel of the second
tile column, a tap in each row and a chain of column taps) reached the
nearest regions in 300 ps but the farthest gated registers only after 490
ps, since each gate adds its own delay and two buffer levels below it, and
balancing the regions by sizing their drivers widened the spread instead of
closing it (run records of release 1.1).

The SRAMs are clocked about 40 ps ahead of their bank registers, because
reads have some 500 ps to spare and the 50 ps hold at the SRAM inputs would
otherwise take several buffers on each of 5,320 inputs. The tree builder
would balance the SRAM gates like registers and clock the SRAMs about 190 ps
late, so the gates' clock pins come off ``clk`` before the tree is built.
Afterwards each bank's two gates hang on a clock buffer of their own, placed
between them and fed from the tree net whose arrival gives the lead, and the
buffer is sized until the lead, measured at ``u_ram/clk`` through the gate,
is closest to 40 ps at SS. A gate is an ICGx5, because an ICGx1 drives the
25 fF clock pin and its wire with about 325 ps of slew at SS, while sign-off
allows clock pins 60 ps at TT, where an ICGx5 gives about 45 ps. After the tree and again after the ECO, the flow stops unless every
``u_ram/clk`` is alone on the output of its own gate, and ``make metrics``
checks the same on the final layout. The nine registers that launch ``pop`` and
``lane_ctrl`` into each PHY hang on one leaf of their own, and the PHY
``clk`` pin is clocked 68 ps ahead of that leaf (see Clock offset), so that
every PHY input sees the same lead. Note that the lead is made of tree
delays, which shrink at FF: 68 ps at SS was about 22 ps at FF after derates
in run R25, so hold into the PHY takes hold cells at FF that the Clock offset
arithmetic does not foresee, and each costs about twice its FF delay in SS
setup into the PHY. The SRAM leads likewise shrink at FF, so they reduce the
padding of the SRAM inputs but do not remove it.

The lead is set on placement estimates and lands a few ps off where the
PHY's hold is met once the wires are extracted, and the PHY's window of setup
at SS and hold at FF is only 35 to 60 ps wide on each ``pop`` and
``lane_ctrl`` pin. Hold repair's own chains of LVT hold cells take about
twice their FF delay from SS setup, so the flow leaves these paths to the
ECO. On the extracted wires, the ECO takes each pin's path as it is, with
the hold cells of earlier steps removed, and chooses the size of the
launching register (DFFHQNx1 to x3) and the padding at the last inverter
(none, one to two SLVT HB4 cells and a last smaller one), for at least
10.5 ps of hold at FF with the most setup at SS. SLVT hold cells are used
because their SS delay is a smaller multiple of their FF delay (HB4: 64 ps
at SS for 35 ps at FF, against 79 and 40 ps in LVT). Rerouting moves these
holds by up to 10 ps, so after the route the ECO chooses the threshold of
the inverter, the pads and the register once more, and adds one small SLVT
pad where hold still falls short.

The scan chains are stitched once after global placement, to set each
chain's flops, and again after the tree, leaf by leaf: the leaves of a
chain's slice in a serpentine, and the flops of one leaf one after another.
A shift hop under one leaf sees no skew and needs no hold padding, so only
the hops between leaves are padded, with the platform's hold cells.

At SS the tree reaches the registers of ``clk`` within 470 ps, half the
period, so that the chip's tree can balance the block against its neighbours
with buffers alone, and keeps them within 94 ps of each other, a tenth of
the period, because a wider spread costs hold buffers between distant
registers and moves the port registers away from the mean arrival that the
port budgets count from. The SRAM and PHY clock pins are left out of both
figures, because they are offset on purpose. Vt mix: LVT for the base, SLVT
only where repair needs it, at most 32% of cells. After the ECO, every SLVT
cell whose paths all keep 32 ps of setup goes back to LVT. ``make metrics`` measures
these figures and the utilization on the routed block.

Spare cells
-----------

From release 1.3 the base layers carry spare cells, so that a late fix can
be made in metal alone. A fix in this block is small. It takes a few gates
of a control term, a register bit or two with its clock, or a delay for a
hold repair. The spares therefore come in groups that each hold one set of
such parts, and the groups are spread so that every register has a spare of
every kind nearby.

.. list-table:: One spare group
   :header-rows: 1

   * - kind
     - master
     - count
     - used for
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - a new register bit, with its clock and scan
   * - ``nand2``, ``nor2``, ``inv``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``, ``INVx1_ASAP7_75t_L``
     - 2 each
     - the logic of a term
   * - ``and2``, ``or2``, ``ao22``
     - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``, ``AO22x1_ASAP7_75t_L``
     - 1 each
     - a term in one level less, a two-way select
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - a long new wire or a split load
   * - ``delay``
     - ``HB4xp67_ASAP7_75t_L``
     - 1
     - hold padding
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - holds every input of the group at 0

A group is 13 spares and its tie cell, two rows high (0.54 um) and about
3.6 um wide. Its cells are named ``spare_gNN_KIND_I`` (``spare_g11_nand2_0``),
its tie cell ``spare_gNN_tie`` and its tie net ``spare_gNN_low``. The base of
release 1.3 has 33 groups, 429 spares and 33 tie cells (462 cells), about
0.7% of the standard cells.

The flops are scan flops of the master that the scan swap gives the
block's registers, so a new register can join a scan chain by metal and
the chains still take in every flop. A group holds two, because a bit that
crosses between the clocks needs a register on each side, as a snapshot bit
does. The inverting gates and the inverter come in twos, since small terms
map onto them at the lowest cost, and one AND2, OR2 and AO22 each save a
level where a term needs it. The hold cell is an HB4, the cell that pads
the PHY inputs, here in LVT.

Every input of an unused spare must sit at a fixed level, so that it
neither floats nor switches. Each group has a tie cell of its own, which
keeps its tie net inside the group. Taking a spare then rewires only its own
group, and no tie wire crosses the block to be rerouted by every change.
With ``CLK``, ``SE``, ``D`` and ``SI`` at 0 an unused flop never switches,
and no clock step sees it.

The groups are placed after global placement and the first scan stitch,
when the registers have their places, in rows clear of the macros, their
halos and every blockage. Candidate sites lie every 4 um. A greedy cover
takes the site that reaches the most registers not yet reached, and repeats
until every register has a group within reach. The reach is 50 um
(Manhattan) from a register to a spare of each kind. The cover counts
43.9 um from the middle of a group, which leaves the group's width and
height and 2 um in hand for its farthest cell. The number of groups is what the
cover needs, not a chosen share. In the spare step of the release 1.3 base it
was 33 groups for 12,497 registers, from 3,839 free sites.

The reach is a compromise between wire and count. At the platform's average
signal wire (about 32 ohm and 0.17 fF per um), 50 um is about 1.6 kohm and
9 fF, which delays its own signal by about 7 ps, a small part of a release's
30 ps setup goal on a path that was not already critical. The mapping keeps
the new load on critical drivers short (see Metal-only changes). The area
that one group covers grows with the square of the reach, so half the reach
would take about four times the groups.

Every spare is locked, so no placement or legalization moves it. The gates,
the tie cells and the tie nets are also kept from repair, which would
otherwise size the gates and buffer or split the tie nets. The flops are
only locked, because the tree builder stops on a flop that it may not
touch. Their tied clock keeps them out of the tree all the same. ``make
metrics`` reports the groups, the spares used, and for each kind the spares
left and the worst distance from a register to an unused one. It fails on a
group short of a kind, a spare of another master, a spare in a PHY keep-out,
an unused spare off its tie net, an unlocked spare or a register beyond the
reach of every spare of a kind in the base layers. The census counts the
spares apart, so the cell count leaves them out and the cell area takes them
in.

Metal-only changes
------------------

A metal-only change, or metal ECO, leaves every cell of the base where it
is and changes only the wiring on M1 to M7. The chip can then keep the
base's masks for the cell layers and change only the metal masks. It is
apart from the ECO step of every base build (see Power grid and clock
tree). In this project
the base is the routed layout of ``rtl/``, and a change is a pair of
patches in ``eco/``, one to the RTL (``rtl.patch``) and one to the
testbench (``tb.patch``), with the bench runs that the change adds or
extends listed in ``bench_tests.txt`` (for release 1.3, the latency run
with ``+status=1``, since sign-off allows a bench twelve runs). Each step
below is a make target of commit 48693ae, whose ``make signoff`` runs them in
order on the release 1.3 base. From release 1.6 ``rtl/`` holds the release
1.3 change and every layout is made from it, so these steps are out of the
build and their scripts stay in the tree for a later change. The bench patch
stays in the build, since the testbench is locked.

1. ``make eco-source`` copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and
   applies the patches there. A patch must apply exactly, with no offset or
   fuzz, so that a later change to the base sources cannot move a hunk
   silently. The copy gets a design file of its own, from which its bench,
   DPC builds, mutants and checkers can be run (``make eco-bench``, ``make
   eco-signoff-bench``, ``make eco-dpc-builds``, ``make eco-status-mutants``,
   ``make eco-status-check``).

2. ``make eco-synth`` synthesizes the copy with the functional constraints,
   as the base was.

3. ``make eco-diff`` derives the change from the routed base netlist and the
   synthesized copy. Both are cut at their registers, macros and ports and
   simulated on 8,192 random patterns, with ``scan_en`` and ``test_mode``
   at 0. Every register or macro input whose signature differs, and every
   new register, is a sink of the change (a changed output port is not
   handled). Nets in the cone of each sink in the copy are matched to base
   nets with the same signature, or its complement, on two sets of
   patterns. For each sink the smallest set of such nets that it is a
   function of (at most six) is found, and its truth table is mapped onto
   the smallest tree of spare gate kinds. A new
   register becomes a spare flop on a clock of its own domain. The change is
   then applied to the base netlist and checked against the copy on fresh
   patterns at every sink, and proved equal by an SMT solver at every sink
   that the change reaches. A counterexample becomes a pattern of its own
   and the derivation runs again, up to six rounds. For the change of
   release 1.3 the derivation gives 3 flops and 17 gates for 5 changed
   registers, and ``make eco-diff-bad`` shows the check failing on two
   damaged copies of that change.

4. ``make eco-layout`` starts from the base's routed database. Each new cell
   takes an unused spare of its kind (every input on its tie net, the output
   open), the one nearest the mean place of the pins that it joins. A base
   driver with less than 400 ps of setup slack counts eight times in that
   mean, so that the new load on it stays short and the spare drives the
   long wire. Two passes let the first cells see where the later ones went.
   In the release 1.3 change an unweighted mean left the path into snapshot
   bit 26 with 9.7 ps of setup in the metal ECO stage of the flow. With the
   weights the worst setup there went back to the base's 30.9 ps. No cell
   is added, removed, moved or resized, and the fill stays as it was.

5. A new flop takes the clock leaf and scan enable of the nearest register
   on the clock of the register that it stands beside in the RTL, and goes
   just ahead of that register on its scan chain. The chain is cut at that
   register's ``SI``, since hold buffers may stand between it and the flop
   before. The flop's output net carries its register's name
   (``u_registers/core_snapshot_qn_27``), so that the crossing constraints
   that the change adds and sign-off's crossing schemes find it.

6. Every net whose pins changed loses its wires and is routed again,
   incrementally, on M1 to M7. The stage stops on any router violation and
   writes the first routed layout, and ``metal_eco.rpt`` lists the spare
   that stands for each new cell, the register each new flop shares a leaf
   with, and the nets rerouted.

7. The router's extraction reads the base 8 to 10% off sign-off's, and the
   base's parasitics hold none of the rewired nets. Sign-off therefore times
   the first routed layout in a run of its own, and the repair stage reads
   that run's SS and FF parasitics. A setup slack under 30 ps stops the
   stage, because spares cannot mend it. A hold slack under 9.7 ps is padded
   with the nearest unused spare hold cell within the reach, and the pads
   are routed as in step 6.

8. The ECO layout, the base with the change, is signed off with its own
   configuration, on the same locked limits. Its ``[frozen]`` table compares it with the base's final
   layout and holds the ports, pins, outline and base layers, and M8, M9, V7
   and V8, where the power grid alone lies. Its goals allow no cell added,
   removed, moved or resized, and keep the release's setup and hold goals in
   both modes, the cell count and area, and the power. The drop is judged
   in a drop run like the base's, with the same power added to each SRAM.
   The project's checks then run on the ECO layout with the patched
   sources, and ``make layer-compare`` compares the two GDS layer by layer,
   failing on any change to M8, M9, V7, V8 or a supply shape.

Note that the base is never rebuilt for a change. A change to ``rtl/``
itself would give a new base, with new masks.

Derivative in a 2:1 outline
---------------------------

Release 1.4 adds ``utena_spm_wide``, the same block for a chip that places it
in a slot at most 280 um high along its sensor edge, in base layers of its
own. From release 1.6 it takes the base's synthesis of ``rtl/`` and the
source copy (``make synth eco-source``). The neighbours are those of the
base. The PHY lanes arrive from the west, the fabric bridge sits on the east,
and the register ring, reset and test come from the south, so the pin sides
are the base's. The released 4:3 layouts stay as they are. The derivative's
values stand in ``flow/settings_wide.tcl``, which the flow reads after
``flow/settings.tcl`` when ``LAYOUT_SETTINGS`` names it, and every step that
it adds is off in the base.

The outline is derived as the base's is, at width to height 2:1. The patched
synthesis gives 59,392 cells (8,954 um2 with the SRAM gates at full drive)
beside 65,760 um2 of macros, so the core area is 74,714 / 0.53 = 140,970 um2
and the core 531.4 x 265.7 um, rounded up to the 2.16 um step. The die is
540.0 x 274.3 um (148,133 um2), under the 280 um of the slot and the
specification's 151,000 um2.

.. list-table:: Derivative floorplan
   :header-rows: 1

   * - part
     - place
   * - north row
     - left banks 0 to 4, west to east, tops 0.24 um under the core's edge
   * - south row
     - right banks 0 to 4, west to east, on the core's edge
   * - street
     - 97.4 um high between the rows (y 88.3 to 185.8 um): lanes, decay
       units, cost array, fit, scheduler, scrubber and register ring
   * - PHYs
     - west column, the left PHY above the right one, origins 125.28 um
       apart (y 144.72 and 19.44 um), 15.3 um between their bodies inside
       their halos
   * - intakes
     - fenced just east of their PHY halos up to the tiles (26.7 um wide),
       the two strips meeting halfway between the PHYs
   * - packer
     - fenced at the east end of the street, beside the AXI pins

The rows are the base's tiles: a bank's two macros facing each other across
a 22 um channel, five tiles back to back, 442.5 um in all, flush with the
east edge. Each row stands against its edge, so the street between them is
one band that runs from the intakes to the packer. The window data of each
bank leaves its channel into the street, where the lanes gather it, so the
engine follows the data along the street rather than collecting in one
slot. The scheduler and scrubber are left to the placer, which puts them in
the west half of the street between the intakes and the middle banks.
Fencing the cost array into the middle two tiles was tried and made the
clock tree 100 ps later (run record derivative-1.4). The pins stand as in
the base: the lanes at the PHY lane pins, ``clk`` at the middle of the north
edge, the AXI pins on the east edge in the street's band, and the ring, reset
and test pins on the south edge. South pins reach the street on M5 and
above, over the right banks, since the SRAMs block only M1 to M4.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is the base's, with one change. With both PHYs in the corners of a
265.7 um core their pin middles would be 138.2 um apart, 2.76 bump pitches,
so each would sit about 6 um from the nearest bump row of its rail. Placed
125.28 um apart, two and a half pitches, a row of one rail crosses the pin
middles of one PHY and a row of the other rail those of the second, each
within 0.14 um. The drop at a PHY pin is set more by the length of pin
between its middle and the nearest M8 strap of its rail than by the bump
rows, however (``make floorplan-drop``). The mesh has a VDD and a VSS strap
every 6 um with 1 um gaps between them, and the pin middles of the two PHYs
stand 0.72 um short of a whole number of 3 um gap steps. The derivative's
M8 straps therefore stand 0.26 um higher than the base's
(``mesh_m8_offset``), which puts the pin middles of both PHYs in a gap,
each 0.14 um from one rail's strap and 0.86 um from the other's. The bump
rows then go to the rails so that the rail without a row over a PHY is the
one whose strap passes 0.14 um from its pin middles: a VDD row over the left
PHY and a VSS row over the right one. The left PHY has three VDD and two VSS
bumps over its body and the right PHY two VDD and three VSS.

With the macro loads alone (each SRAM at 3 mW, each PHY at 30 mA), the
floorplan drop is 1.37% of VDD and 1.53% of VSS at worst, both at PHY pins,
against 1.58% and 1.89% for the first placement with the base's mesh and
rows. The derivative's bump file is ``signoff/bumps_wide.toml``, named by
the make variable ``WIDE_BUMPS``, and the bump script records the die that
a file was made for and refuses to write over a file of another die.

Clock tree
~~~~~~~~~~

The tree is built as in the base, from the clock pin at the middle of the
north edge, and the farthest register is 476 um from the pin (480 um in the
base). Its balance follows the placement more than the outline. The first
placement gave a branch to the right bank 1 channel 43 ps late and 75.1 ps
of register skew in sign-off, a placement with the PHYs 2 um apart from
these gave whole bank branches 50 to 80 ps late, and the placement kept here
gives 50.5 ps in the census. The derivative adds four steps, each of which
mends a fault seen on its layouts:

- The PHY leads are aimed 13 ps higher at the tree step, because they fell
  by 12 to 16 ps from the tree step to the routed wires on every layout,
  and the derivative's first one routed at 55 ps against the 68 ps aim.
- The SRAM leads are tuned with a shortfall counted three times over,
  because a lead short of 40 ps costs about one hold cell for each SRAM
  input left under 30 ps of FF hold.
- A register that starts many failing paths from a leaf later than its
  captures moves to the leaf nearest their mean arrival, at most four of
  them. In the first placement this moved the cost array's group select
  (1,044 loads) 73 ps earlier and took global route from -76.9 ps to no
  failing path.
- The ECO moves a late clock gate to the leaf that brings its registers
  nearest the mean, instead of to the earliest leaf, which once took a gate
  195 ps early.

Scan chains are ordered by the tree's leaves as in the base, and no chain of
the derivative ends on an intake or packer FIFO entry. The entries are
clocked through gates whose enable shift holds at 0 and whose test enable
(``scan_en & test_mode``) it holds at 1, so the clock passes in shift. Sign-off's timer
leaves the test enable out and takes those gates' outputs as stopped, so it
times no path launched from an intake entry, and a chain ending there left
its ``scan_out`` unconstrained in shift. The hops into and out of the
entries are not timed by sign-off on any layout; ``make scan-timing`` times
every chain segment in shift instead.

Spare cells and cells
~~~~~~~~~~~~~~~~~~~~~

The spare cells follow the base's kinds and rules. The cover placed 33
groups (462 cells) for 12,500 registers within the 50 um reach.

The derivative's cell target is the base's 68,500 plus what the patched
sources add at synthesis, counted alike: 59,392 standard cells against
59,247, so 68,645 cells without taps, fill and spares, and 69,107 placed
cells in sign-off with the spares.

Speed grade at 1.125 GHz
------------------------

Release 1.5 adds ``utena_spm_fast``, the block for a chip that runs the core
clock at 1.125 GHz (889 ps), with the same sensors, neighbours, PHY macro and
PHY views. It has the release 1.3 function, the patched sources of the
metal-only change, in base layers of its own, and the base's 4:3 outline,
die, floorplan, M8 and M9 mesh, bump file and pin places. The released 4:3 layouts and the
derivative stay as they are. The grade's values stand in
``flow/settings_fast.tcl``, read after ``flow/settings.tcl``, and every step
that it adds is off in the base.

Clock and constraints
~~~~~~~~~~~~~~~~~~~~~

The constraints derive every figure that follows from the core period from
one value, ``core_period`` (``constraints/utena_spm_period.sdc``, 941 ps
unless a grade's constraints set it first). The grade's functional, shift,
flow and view constraints set 889 ps and then read the base's, so ``clk``,
the one-period bounds on the clock crossings and the bound on ``scan_en`` and
``test_mode`` all follow it. The port budgets stay: 376 ps outside the block
on the AXI4-Stream ports each way, 5 ns on the register ring and in scan
shift, and scan shift at 10 ns. The block's side of an AXI4-Stream path is
therefore 513 ps at 889 ps. The grade's design file is the patched copy's
with ``clk`` at 0.889 ns, so the bench runs at the grade's clock: 17 cycles
of latency and 280.9 M events/s on each sensor, one event every four
cycles as at 941 ps.

Synthesis
~~~~~~~~~

The patched sources are synthesized again at 889 ps (``make fast-synth``).
That gives 61,502 standard cells and 9,188 um2, 2,110 cells and 235 um2 more
than at 941 ps, with an estimated setup slack of +2.2 ps. The grade's
targets allow it: at most 72,000 standard cells without taps, fill and
spares, and 11,800 um2 of cell area with spares.

PHY window
~~~~~~~~~~

The PHY's views are used as they stand: 612 ps of setup and of
clock-to-output each way and 90 ps of hold. At 889 ps the 612 ps are 69% of
the period instead of 65%, and the views state no minimum period, so the
grade assumes that the macro keeps these figures at 889 ps. With the terms of
PHY port timing above:

* setup into the PHY (SS): 889 - 28 - 52 - d - 612 - o, so 197 - o - d;
* setup from the PHY (SS): 889 - 28 - 20 - 673 + o - d, so 168 + o - d;
* hold into the PHY (FF): o + d - 74, as at 941 ps;
* hold from the PHY (FF): 63 - o + d, as at 941 ps.

The lead and the path delays are not the same at both corners, though. A
PHY lead made of tree buffers reads about twice as long at SS as at FF, and
so does a hold cell, so each picosecond of FF hold that a PHY input keeps
costs about two of SS setup. What counts is the window of each input pin,
its setup at SS plus its hold at FF, which is 52 ps narrower than at 941 ps.
On the released base the window was 50.5 to 68.7 ps per pin, so 1.5 ps
short to 16.7 ps to spare at 889 ps. The grade therefore keeps no release
margin on the PHY inputs. Each pin is budgeted against sign-off's bars, 0 ps
of setup and of hold, plus the flow's measured spread to sign-off (3 ps of
setup, 1.1 ps of PHY hold), and the ECO keeps 2.5 ps of FF hold at each input
and gives the rest of the window to setup. The leads are aimed at 54 ps
instead of 68, so that a pin that needs no hold cell does not keep surplus
hold. In the flow every PHY input of the grade keeps a window of 19.3 ps or
more. Setup and hold at sign-off are held to the bars alone, in both modes,
because the worst FF hold in each mode is a PHY input, whose hold the window
spends on setup.

Clock tree
~~~~~~~~~~

The specification's limits at 889 ps are 444.5 ps of insertion at SS and
88.9 ps of skew, half and a tenth of the period (``make metrics`` takes 444
and 88 ps, rounded down from the layout's period). The register skew target
is 60 ps. The tree is the base's, with two changes that hold the skew:

- Each macro buffer (the SRAM gates' and the PHYs' clock buffers) hangs on
  the tree through a tap buffer beside the tree net's driver. Hung directly,
  a macro buffer can take a long wire onto a tree net well above the
  leaves, and every register below that net arrives late. On the grade's
  first placements this gave 56.0 ps of register skew, and 81.0 ps on a
  placement at a density of 0.61 instead of 0.60. With the taps it was 34.5
  and 39.3 ps.
- The ECO moves a clock gate whose registers arrive 15 ps after the mean to
  the leaf that brings them nearest the mean, and a gate high in the tree,
  with no earlier leaf within reach, takes the stronger size that does.

The kept layout (run R60) has 35.7 ps of register skew and 376.5 to
412.2 ps of insertion in the flow. The same settings on a placement at a
density of 0.61 are recorded in the run record of the speed grade.

Spare cells, drop and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The M5 straps stand every 5.4 um instead of 10.8 um. With the base's grid
the bank channel of left bank 4, whose short rows between its two SRAMs are
fed from M5, dropped 2.18% of VDD in the drop run, and 1.53% with twice the
straps. The M8 and M9 mesh is the base's, so the bumps are the base's too.
The spare cells follow the base's kinds and rules, and the cover places 31
groups (434 cells) for the grade's placement. Sign-off's placed-cell goal is
72,000 + 434 = 72,434. The drop is judged with each SRAM at
3 x 941 / 889 = 3.18 mW, the specification's condition scaled to the clock,
in a run of its own (``signoff/utena_spm_fast_drop.toml``), within 2% on
each rail. The power target on the workload is 104 mW, the PHYs' fixed 42 mW
plus the rest of release 1.2's 100 mW scaled by 941/889.

Unit boundaries
---------------

All core units run on ``clk`` with the synchronous active-high reset ``rst``
from the core synchronizer. Flat vectors are packed with index 0 in the low
bits. ``bank`` runs 0 to 4, ``lane`` 0 to 4 carries the window row of the bank
of the same number, and the pixel index 0 for the leftmost column of a window.

Intake to store (one set per sensor)
   ``head_valid``, ``head_marker`` (1 for a time-high word), ``head_x[8:0]``,
   ``head_y[7:0]``, ``head_time[31:0]`` (full timestamp), ``head_arrival[7:0]``
   (the shared arrival counter ``arrival_count`` when the word reached the
   port register) from a register, and ``head_take`` back, which removes the
   head in that cycle. A word valid at the PHY in cycle 0 is at the head after
   edge 3 when the FIFO is empty. ``engine_run`` from the store allows popping.
   From release 1.3 the store also gives ``engine_ready``, a register loaded
   from the terms of ``engine_run`` without the 126-cycle hold, for
   ``STATUS`` alone.
   ``drop_pulse`` marks a discarded event word.

Store to decay (after edge 8)
   ``win_valid``; ``win_left[5*5*8-1:0]`` (bank-major, five pixels per bank,
   stored stamps) and ``win_right[5*20*8-1:0]`` (twenty pixels per bank), with
   borders masked to 0, forwarding applied and the left centre pixel replaced
   by the event's stored stamp; ``win_now[7:0]`` (the left event's coarse
   stamp); ``win_x[8:0]``, ``win_y[7:0]``, ``win_time[25:0]``.

Decay to cost array (after edge 9)
   ``lane_valid``, ``lane_left_value[5*5*8-1:0]`` and
   ``lane_right_value[5*20*8-1:0]`` (lane-major surface values, lane b from
   bank b), ``lane_x``, ``lane_y``, ``lane_time``.

Cost array to fit to packer
   ``cost_valid`` with the winner, its two neighbour costs, x, y and time;
   then ``fit_valid`` with ``fit_event[63:0]``, the packed depth event, into
   the output packer.

Output room
   The packer gives ``out_room``, a register that is 1 when one more left
   slot's result has a guaranteed place in its eight-entry FIFO, counting
   results in flight. The store pulses ``left_slot_start`` when a slot with a
   left event starts.

Ring to core
   ``cfg_tick_shift[3:0]``, ``cfg_lane_ctrl_left[7:0]``,
   ``cfg_lane_ctrl_right[7:0]``, ``cfg_valid`` (a copy has landed since the
   core reset) and ``cfg_load`` (one-cycle pulse when a copy lands), all in the
   core domain. Core to ring: ``stat_link_up[1:0]``, ``stat_ready``
   (``engine_ready``, from release 1.3), ``stat_running`` (``engine_run``),
   ``stat_event_count[15:0]``, ``stat_drop_count[7:0]``, sampled by the
   snapshot crossing. The snapshot is 28 bits wide from release 1.3: bit 26
   holds ``stat_ready`` and bit 27 the holding term ``stat_ready &
   ~stat_running``, formed in the core domain before the take. Release 1.2
   carried ``stat_running`` in bit 26 of a 27-bit snapshot.
