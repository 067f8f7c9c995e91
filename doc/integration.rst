Utena-SPM integration notes
===========================

``utena_spm`` is a flat hard block with two sensor-link PHYs inside it. The
chip gives it the core clock, the ring clock, two resets, the AXI4-Stream
sink on the east edge, the register ring on the south edge and the two sensor
links on the west edge. This note lists what the chip must provide and what
it can expect. Ports and registers are in the interface document (Utena-SPM
interface).

Clocks
------

``clk`` enters on the north edge at 1.0625 GHz (941 ps) and clocks the
engine, all 20 SRAMs and both PHYs. ``ring_clk`` enters on the south edge at
100 MHz and is asynchronous to ``clk``. It is distributed by the chip and not
forwarded. In scan shift both clocks run at 100 MHz.

Port budgets count from the mean clock arrival at the block's port registers,
so the chip's own clock tree must balance to that point. The AXI4-Stream ports
have 376 ps outside the block in each direction, and the ring ports 5 ns.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and
released at any time, each alone. Each passes a two-stage synchronizer inside
the block. After ``core_rst_n`` rises the engine clears its SRAMs for 240
cycles and loads its settings from the ring before it takes the first word
from the PHYs, so the links must tolerate about 0.3 us of back-pressure after
every core reset. Settings written during a core reset are applied after it.

Register ring
-------------

The block is node 1 of the daisy-chained ring and delays every byte by one
``ring_clk`` cycle. A read returns its data in byte 2 of the same frame.
``tick_shift`` sets the coarse-stamp unit. Choosing it, the chip sets the
longest age that a time surface remembers: 96 ticks of ``2^tick_shift`` us,
from 86 ms at 7 to 2.9 s at 12. A change clears both surfaces.

Sensor links
------------

Both sensors must share one time base and send a time-high word at least
every 8,192 us. The matching stays exact while the two streams, in the order
their words reach the block, are within 16 ticks of each other. A larger skew
gives wrong costs for the affected events but never corrupts the stored
surfaces.

Physical
--------

The PHYs sit against the west edge with an 8 um keep-out each, and nothing of
the chip may route over them below M8. All signal routing is on M1 to M7, and
M8 and M9 carry the block's power mesh, which the chip feeds from a bump array
of 50 um pitch per rail, with one VDD and one VSS bump over each PHY. Each PHY
draws 30 mA from the core rail.

Hand-off views are the GDS, the block's LEF abstract and its Liberty timing
model at SS, TT and FF, the PHY views, the netlist, the SPEF and the
constraints of both modes. Figures that depend on the SRAM view are estimates,
because that view is typical-only and is derated by 10% at every corner.
