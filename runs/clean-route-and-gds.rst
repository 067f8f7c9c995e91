Clean routing and the first GDS
===============================

Run R7 (commit b5d585c) rebuilt the design from synthesis to GDS after three
changes that removed every router violation of run R6.

Causes and fixes
----------------

The 216 violations at the PHY pins were M4 spacing between each pin and the
PHY's own obstruction, 48 nm away. The router prices an obstruction as wide
metal (72 nm). The obstruction in the PHY view is now rated at M4's minimum
width (``DESIGNRULEWIDTH``), so its pins need only the ordinary spacing; the
pins and shapes are unchanged. R6's workaround, which priced the halo's
obstructions at minimum width in the router, passed the router but not the
sign-off routing check, which reads them at full width. Instead the pin
channels through each halo are now widened to the wide-metal spacing, and on
M1 and M2 the halo's top and bottom edges are pulled back to a row's middle,
because an edge 1 nm above a rail put the halo's corner in the end-of-line
keep-out of that rail.

The seven violations between SRAMs came from tiles that stand back to back:
snapping both macros of neighbouring tiles to the site grid left 14 or 68 nm
between their M4 obstructions, against 72 nm. The east macro of each tile now
snaps 72 nm further west.

.. list-table::
   :header-rows: 1

   * - figure
     - R6
     - R7
   * - router violations after detailed route
     - 223
     - 0
   * - after fill and decap
     - 225
     - 0
   * - setup WNS at SS, extracted
     - +14.5 ps
     - +18.1 ps
   * - hold at SS / FF, extracted
     - +14.4 / +4.1 ps
     - +15.0 / +5.3 ps
   * - hold cells added after the tree
     - 2,656
     - 3,658
   * - cells without taps and fill, SLVT share
     - 74,916, 20.2%
     - 75,776, 15.6%
   * - placed WNS before the tree
     - -8.3 ps
     - +12.8 ps

Global routing used 7.1% of the tracks; two gcell edges near the right PHY's
intake were one track short and detailed routing cleared them. The SRAM leads
over their bank registers came out at 36 to 62 ps after routing (aim 40) and
the PHY leads at 72 and 78 ps (aim 68). The PHY keep-out check of the routed
DEF found no cell and no foreign wire in a PHY or its halo.

The GDS is streamed from the final DEF with KLayout, using the platform's
layer map read at run time and the L and SL cell layouts; the SRAM and PHY
are empty cells. Its own read-back check passes (one top cell, every master
with its layout, wires and vias on M1 to M7 and V1 to V6).

What was not run
----------------

The whole sign-off on R7: DRC on the GDS takes over an hour at this size and
was not run; routing and LVS passed under sign-off on an earlier layout of
this session, not on R7. Scan shift simulation of the routed netlist, the IR
drop and the hand-off views are not done.
