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
M8 and M9 carry the block's power mesh, 2 um straps with one of each rail
every 6 um. The block's drop was judged with a bump array of 50 um pitch per
rail, VDD and VSS staggered by half a pitch, aligned so that a VSS bump stands
at the height of the PHYs' supply pin middles, 35 um east of the PHYs' west
edge, and two VDD and three VSS bumps lie over each PHY: in the block's own
coordinates, VSS bumps at (47.4 + 50i, 17.3 + 50j) um and VDD bumps at
(22.4 + 50i, 42.3 + 50j) um. A chip bump plan that leaves the PHYs fewer
bumps, or farther from their pin middles, needs the drop judged again. Each
PHY draws 30 mA from the core rail.

Hand-off views are the GDS, the block's LEF abstract and its Liberty timing
model at SS, TT and FF, the PHY views, the netlist, the SPEF and the
constraints of both modes. Figures that depend on the SRAM view are estimates,
because that view is typical-only and is derated by 10% at every corner.

Hand-off views
--------------

``make handoff`` writes the views of the block into ``build/handoff/``. It
takes them from the final layout as ``make finish gds`` left it and does not
rebuild that layout, so the views describe the run that made them. The first
line of ``manifest.txt`` names the commit of that run, and the other lines give
the SHA-256 of each file. If the layout changes while the views are written,
the target fails and must be run again.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``utena_spm.lef``
     - abstract with the signal pins on the block's edges (M4 on the east and
       west, M5 on the north and south), VDD and VSS on their M8 and M9
       straps, and obstructions covering M1 to M7
   * - ``utena_spm_ss.lib``, ``utena_spm_tt.lib``, ``utena_spm_ff.lib``
     - timing model of the cell ``utena_spm`` at each corner
   * - ``utena_spm.v``
     - final netlist without tap, fill and decap cells
   * - ``utena_spm.spef``
     - parasitics of the routed block, for every corner
   * - ``utena_spm.sdc``, ``utena_spm_shift.sdc``
     - constraints of the functional and scan shift modes, which source the
       sign-off helper for the port budgets
   * - ``slink_phy.lef``, ``slink_phy_ss.lib``, ``slink_phy_tt.lib``,
       ``slink_phy_ff.lib``
     - the PHY's abstract and timing views, as the block was timed with them
   * - ``utena_spm.gds``
     - layout, with the SRAMs and PHYs as empty cells
   * - ``manifest.txt``
     - commit and SHA-256 of the files above

The abstract is the router's own, from which we remove the cover of the
implant layers, M8 and M9, and to which we add the M8 straps as shapes of the
supply pins. The chip then sees the mesh as VDD and VSS metal it can connect
to, instead of a blocked area.

Each timing model is written in a session that loads one corner only,
because with several corners loaded the FF model would carry the SS
clock-to-output and hide hold misses at the chip. The SS model reads the SS
cell libraries and ``views/slink_phy_ss.lib``, the TT and FF models the
matching ones, and all three read the SRAM's single view and the same SPEF,
since the platform has one set of extraction rules. They are timed with
``constraints/utena_spm_views.sdc``. It holds the functional clocks, derates,
case analysis and port budgets, but no uncertainty, driving cell or load,
which the chip adds itself. The models drop every exception with ``-to``, so
that file cuts the reset pins with ``-from`` alone and declares ``clk`` and
``ring_clk`` asynchronous. Each model has clock-to-output arcs on the 74
AXI4-Stream and ring outputs, setup and hold on the 10 AXI4-Stream and ring
inputs, and the clock tree and period of both clocks. The resets, test
controls and scan ports have no arcs, and the lane pins only their
capacitance.

Note that the models' setup, hold, pulse width and period checks include the
block's derates, while their clock-to-output and clock tree arcs do not. The
chip's own derates and uncertainty apply to the models as to any cell.

``make handoff`` then reads every view back in a fresh session. The abstract
is read with the technology LEF, and each model alone. Both must carry exactly
the 128 ports of the netlist, every signal pin must have a shape on the edge
on M1 to M7, and the obstructions must be on M1 to M7 only. The FF
clock-to-output of ``m_axis_tvalid`` must be smaller than the SS one. Before
its verdict counts, the same check must reject the SS model given as the FF
model.
