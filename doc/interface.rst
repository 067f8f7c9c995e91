Utena-SPM interface
===================

This document gives what is seen at the ports and registers of ``utena_spm``,
fully enough to verify from. Operation and formats are in the specification
(Utena-SPM specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - clock
     - budget and notes
   * - north
     - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps in ``func``, 10 ns in ``shift``
   * - east
     - ``m_axis_tdata``
     - out
     - 64
     - clk
     - depth event; output delay 376 ps
   * - east
     - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - output delay 376 ps
   * - east
     - ``m_axis_tready``
     - in
     - 1
     - clk
     - input delay 376 ps
   * - south
     - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - south
     - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring_clk
     - input delay 5 ns
   * - south
     - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring_clk
     - output delay 5 ns
   * - south
     - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - async
     - active low; max delay 5 ns to the synchronizers
   * - south
     - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static in ``func``
     - 1 in ``shift``; 5 ns there
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - shift clocks
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``; 5 ns in ``shift``
   * - west
     - ``lane_left_p``, ``lane_left_n``
     - in
     - 4 each
     - analog
     - to the left PHY's lane pins; no timing
   * - west
     - ``lane_left_clk_p``, ``lane_left_clk_n``
     - in
     - 1 each
     - analog
     - to the left PHY's clock lane
   * - west
     - ``lane_right_p``, ``lane_right_n``, ``lane_right_clk_p``,
       ``lane_right_clk_n``
     - in
     - as left
     - analog
     - to the right PHY

Every input is driven by ``BUFx4_ASAP7_75t_L``. Outputs see 4 fF on the east
edge and 10 fF elsewhere. Port delays count from the mean clock arrival at the
port registers.

AXI4-Stream output
------------------

``m_axis_tdata`` and ``m_axis_tvalid`` come from registers. A depth event is
transferred in a cycle where both ``m_axis_tvalid`` and ``m_axis_tready`` are
1. Once ``m_axis_tvalid`` is 1 it stays 1, with ``m_axis_tdata`` unchanged,
until the transfer. ``m_axis_tready`` may be low for any time; the engine then
stops starting left slots once its eight-entry output FIFO would overflow, and
its PHYs wait. Depth events leave in merged arrival order, and their content
does not depend on ``m_axis_tready`` as long as the PHYs present each word
within the cycle they would have without back-pressure. A core reset takes
effect at the third ``clk`` edge after ``core_rst_n`` falls, which clears
``m_axis_tvalid``, and ends at the third after it rises. ``m_axis_tvalid``
then stays 0 until the first result.

The depth event format is in the specification (Depth event).

PHY port
--------

Each ``slink_phy`` shows its head word on ``rx_word`` with ``rx_valid`` high.
A ``pop`` high at a rising edge of ``clk`` takes the word; the next word, if
any, appears after that edge. The intake raises ``pop`` for one cycle per word,
at most once every three cycles, only while ``link_up`` is 1, never during a
core reset, during the clear that follows it or in ``shift``, and never
combinationally from ``rx_valid``. ``lane_ctrl`` carries the ring register of
its side, and is 0 during a core reset and in ``shift``.

When ``link_up`` falls, the intake stops popping and discards the partial
state of that link: event words are dropped until the first time-high word
after ``link_up`` rises again.

Registers
---------

The node answers to node 1 (header byte ``{write, 7'd1}``). Addresses not
listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``IDENT``
     - read
     - 0x5A
     - fixed identity of the node
   * - 0x01
     - ``TICK_SHIFT``
     - read, write
     - 0x0A
     - 3:0 ``tick_shift``; a written byte below 7 is stored as 7 and one
       above 12 as 12; bits 7:4 read 0
   * - 0x02
     - ``LANE_CTRL_LEFT``
     - read, write
     - 0x00
     - 7:0 to the left PHY's ``lane_ctrl``
   * - 0x03
     - ``LANE_CTRL_RIGHT``
     - read, write
     - 0x00
     - 7:0 to the right PHY's ``lane_ctrl``
   * - 0x04
     - ``STATUS``
     - read
     - 0x00
     - 0 left ``link_up``, 1 right ``link_up``, 2 ``ready`` (the clear
       after the core reset is done and the settings are loaded), 3
       ``holding`` (ready, and the merge holds pops under the 126-cycle
       rule); bits 7:4 read 0; snapshot
   * - 0x05
     - ``EVENT_COUNT_LO``
     - read
     - 0x00
     - depth events transferred since the core reset, bits 7:0; snapshot
   * - 0x06
     - ``EVENT_COUNT_HI``
     - read
     - 0x00
     - bits 15:8 of the same count, from the same snapshot as the low byte
   * - 0x07
     - ``DROP_COUNT``
     - read
     - 0x00
     - event words discarded by both intakes since the core reset, saturating
       at 255; snapshot
   * - 0x08
     - ``PARAMS``
     - read
     - DPC
     - 3:0 ``DISP_PER_CYCLE``

After a core reset, software should poll ``STATUS`` bit 2. It rises once
the 240-cycle clear has ended and the settings have reached the core, and
stays 1 until the next core reset. A read during the reset, or up to about
1 us after it, may still return the snapshot taken before the reset (see
below), so a 1 counts only from then on. Bit 3 reads 1 while the intakes are held
because the oldest waiting word was stamped 126 or more cycles ago, which
happens in long output stalls, clears and rule 2 waits (Utena-SPM
specification, Time-surface store). It clears by itself once that word
has moved on, and it is never 1 without bit 2. Both bits come from the same
snapshot as bits 1:0 and the counters.

Release 1.2 and earlier have no bit 3, and their bit 2 reads 1 only when the
block is ready and not holding, which is bit 2 and not bit 3 of release 1.3.

Snapshots are refreshed continuously while both domains are out of reset,
and a read then returns a snapshot at most 1 us old. During and after a core
reset alone the snapshot registers keep their last values until the core
delivers a new snapshot, whose counters then start again from 0. After a ring
reset the snapshot registers read 0 until the core delivers a snapshot, also
while the core is in reset.

Frames
------

``ring_in_frame`` is high on the first byte of a frame. Every byte appears on
``ring_out_data`` one ``ring_clk`` cycle after it was on ``ring_in_data``, with
``ring_out_frame`` likewise delayed.

.. list-table::
   :header-rows: 1

   * - byte
     - in
     - out, frame for this node
     - out, other frames
   * - 0
     - ``{write, node[6:0]}``
     - unchanged
     - unchanged
   * - 1
     - register address
     - unchanged
     - unchanged
   * - 2
     - write data, or any value for a read
     - write: unchanged; read: the register's value
     - unchanged

A write takes effect when byte 2 is taken; a read of the same register in the
next frame returns the new value. A frame strobe on byte 1 or 2 abandons the
frame in progress and starts a new one. Bytes after byte 2 pass unchanged.
A ring reset takes effect at the third ``ring_clk`` edge after ``ring_rst_n``
falls and ends at the third after it rises, the first edge that passes a byte
again. While it lasts, ``ring_out_data`` and ``ring_out_frame`` are 0 and
incoming bytes are ignored. The two edges after the fall still pass bytes and
act on them, writes included.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - left and right words reach their port registers in the same cycle
     - the right one comes first in merged order
   * - a right event, then a left event, in one slot
     - the left window sees the right event's new stamp (forwarded)
   * - a left event, then a right event, in one slot
     - the left window sees the old value of the right pixel
   * - a left event ready during a right-only slot
     - the left slot starts at once; the right update comes first and is
       forwarded into the left window
   * - update and scrub of one word
     - either order gives the same word; a scrub write after an update of its
       word is dropped
   * - gather and scrub of one word
     - the scrub never changes a gathered value
   * - a left event whose window holds its own earlier events
     - earlier stamps are seen; its own centre pixel reads age 0
   * - ``m_axis_tready`` low
     - left slots stop when the output FIFO would overflow; later events wait
       behind the first waiting left event, and right traffic back-pressures its
       PHY; once the oldest waiting word is 126 cycles old the intakes stop
       popping and ``STATUS`` reads bit 3 as 1
   * - a settings write while events flow
     - ``lane_ctrl`` changes on the next copy; a ``tick_shift`` change drains
       the slots, clears both surfaces and applies from the next event
   * - a ring frame during a ring reset
     - ignored and not passed on
   * - a ring frame during a core reset
     - handled normally; written settings reach the core after its reset
   * - a PHY word during a core reset or the clear after it
     - not popped; taken once the clear and the settings copy are done
   * - a step of 112 ticks or more either way between the head and the
       scrubber time
     - the slots drain and both surfaces are cleared before the word proceeds
   * - a head more than 128 ticks past the last finished scrub pass
     - the head waits, and the scrubber time with it, until that pass is
       within 128 ticks of it
   * - an event word before the first time-high word, or outside 320x240
     - discarded and counted in ``DROP_COUNT``
   * - ``link_up`` low
     - no pop on that side; event words after it rises are discarded until a
       time-high word
