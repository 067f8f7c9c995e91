First routed pass
=================

Run R6 took the placed design of commit 41b534d through the clock tree,
global and detailed routing and the finish stage (fill and decap), and
extracted parasitics for the flow's own timing at SS and FF. No sign-off
run was made on it.

Clock tree
----------

The 20 SRAM and 2 PHY clock pins were taken off ``clk`` before the tree was
built. Each bank's pair of SRAMs, and each PHY, then got a clock buffer of its
own, hung on the register tree at the node that gives the aimed lead over the
registers that drive it. An SRAM clock pin loads 25 fF, and joining one
straight to a tree net slowed that net by 50 to 90 ps, hence the buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (estimate)
     - routed, extracted at SS
   * - ``clk`` insertion at the registers
     - 446 to 486 ps, 40 ps skew
     - 413 to 457 ps, mean 438 ps
   * - ``ring_clk`` insertion
     - 161 to 162 ps
     - 151 to 153 ps
   * - SRAM lead over their bank registers (aim 40 ps)
     - 36 to 46 ps
     - 35 to 52 ps, and 76 and 70 ps at left banks 2 and 3
   * - PHY lead over their port registers (aim 68 ps)
     - 67 and 68 ps
     - 68 and 73 ps

Left banks 2 and 3 hang on a high tree net with a long wire that the
placement estimate prices low. Limiting how high a bank's buffer may hang
made timing worse, so it was left.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold at SS
     - hold at FF
   * - after the tree, before repair
     - -40.2 ps (TNS -3,932)
     - -46.5 ps (TNS -7,794)
     -
   * - after the tree and repair
     - +7.1 ps
     - +6.4 ps
     - +1.6 ps
   * - global route
     - +6.5 ps
     - +23.7 ps
     - +7.2 ps
   * - routed, extracted
     - +14.5 ps (``u_phy_right/pop``)
     - +14.4 ps
     - +4.1 ps

Hold repair added 2,656 cells after the tree, most on scan paths into the SI
pins, and 2,836 more at global route, where the repair pads near misses by
default. The design has 74,916 cells without taps and fill, 20.2% of them
SLVT.

Routing
-------

Global routing had no overflow and used 7.1% of the tracks. The platform's
flat layer adjustment of 0.25 left 298 edges over capacity at the PHY pins
and was dropped. Detailed routing left 742 violations at first: the floorplan
opens one-track channels through each PHY halo for its pins, and the router
took the halo's obstructions for wide metal, which needs 72 nm of spacing
where the channels leave 48. Priced at the layer's minimum width they are
kept out as before and the count fell to 223.

.. code-block:: text

   216  M4 spacing, PHY pins against the PHY's own obstructions (48 nm apart in the view)
     7  M4 spacing, one pin each of seven SRAMs
     2  M2 end of line, after fill

What was not run
----------------

No GDS, no sign-off run, no equivalence proof of the routed netlist and no
pictures. ASAP7's technology LEF has no antenna rules, so no antenna repair
was run.
