Release 1.0
===========

Run R24 is the release run of ``utena_spm``: ``make release`` in a fresh
clone of commit 3c6c09e, with an empty build folder and HOME. ``make
release`` is ``make signoff`` with the release bars (``signoff run
--release``), under which nothing may be open. It synthesized the RTL, built
the layout from the floorplan to the GDS, wrote the PHY views again, ran the
whole sign-off and then every project script, in 22 minutes (21 min 52 s) on 15 cores.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, placement, design, bench,
         crossings, grid, equiv, coverage, parasitics, electrical, slack,
         corners, macros, lvs, constrained, sdc, clocks, exceptions, power,
         gatesim, routing, ir, rtl, mutants, drc, goals, record
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS utena_spm: 30 passed; not applicable: frozen, antenna,
         levels, faults

The layout is R17's, cell for cell: the final DEF is the same file as in
R17, R20 and R23, so every figure equals theirs.

.. list-table::
   :header-rows: 1

   * - exit criterion
     - figure in R24
   * - PHYs in their keep-outs
     - ``make check-keepouts``: 0 misses over 89,610 nets and both PHYs;
       sign-off's ``placement`` and ``routing`` pass
   * - PHY port paths, 612 ps both ways at SS and FF
     - worst setup +38.9 ps (SS, ``u_phy_right/lane_ctrl[6]``), worst hold
       +8.7 ps (FF, ``u_phy_left/lane_ctrl[5]``), from ``make phy-ports``
   * - drop at the PHY supply pins, 30 mA each
     - left 1.26% VDD and 1.62% VSS, right 1.53% VDD and 1.02% VSS
       (``make phy-ir``)
   * - latency and rate
     - 17 cycles; 265.3 M events/s on each sensor (sign-off's ``goals``)
   * - hand-off from one clean run
     - ``make handoff`` wrote and read back every view; sign-off's
       ``rebuilt`` found the committed PHY views equal to fresh ones

The project's own checks after sign-off, each of which first rejected its
bad input:

.. code-block:: text

   build/layout/6_final.def: 89610 nets, 2 PHYs, 0 misses
   METRICS PASS
   SCAN SHIFT PASS
   PHY IR PASS
   phy_ports rejects the bad case with its 2 misses
   PHY PORTS PASS
   FOUR-STATE PASS
   DPC 2: latency 21 cycles, expected at most 21
   DPC 8: latency 15 cycles, expected at most 15
   check_handoff rejects the SS model as FF
   check_handoff rejects an abstract unlike the DEF
   check_handoff rejects m_axis outputs 20 ps off sign-off
   check_handoff: passed
   # utena_spm hand-off views from commit 3c6c09e

Against R23, ``rebuilt`` now runs (the committed PHY abstract and its three
Liberty corners equal the ones written again), and ``make handoff`` also
times the block's ports from its own views, within 4.4 ps of sign-off at SS
and 2.2 ps at FF once the clock arrival at the port registers is taken out,
and holds the abstract to the routed DEF (130 pins, 273 shapes).

Not run in R24: the checks listed under "What was not run" in the
integration notes (Utena-SPM integration notes).
