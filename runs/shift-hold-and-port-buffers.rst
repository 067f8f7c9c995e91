Shift hold, port buffers and the SRAM clock slew
================================================

Runs R9 (commit 9f62e6d) and R10 (commit a235329) rebuilt the layout from
the floorplan to GDS after sign-off's timing run R8 had found hold misses in
scan shift and ports without buffers.

Shift hold and port buffers
---------------------------

The flow read the functional constraints, in which case analysis holds
``scan_en``, ``test_mode`` and ``scan_in`` at 0. No stage ever saw the paths
from ``scan_in`` to the first flop of each chain, or from flop to flop along
the chains, so hold was never repaired on them. The flow now reads its own
constraints, which source the functional ones, free the test controls, give
the scan ports the shift budgets and bound the controls' trees to one core
period. Hold repair after the tree then found 654 endpoints, the worst of
them scan inputs (-48 ps at ``u_cost/cost_x[6]``), and added 2,556 buffers
(R9).

The first try also bounded ``test_mode`` to ``scan_out[8]`` at 941 ps, against
the 5 ns output budget of the ring domain, which set a required time of
-4,087 ps and sent setup repair after a path that could never be met. Its
rebuilt cones raised the SLVT share to 27.9%. The outputs are now cut from
``test_mode``, whose gates keep their chains' budgets.

``buffer_ports`` now runs before electrical repair, with the sensor lanes held
out, since they end at the PHYs' analog pins. It added 15 input and 83 output
buffers.

A whole sign-off run on R9 was stopped after 25 minutes, with the decks
still running, once it had shown these results:

.. code-block:: text

   PASS  size, structure, design, placement, coverage, equiv, grid, bench,
         parasitics, corners, lvs, macros, power
   FAIL  crossings    other/core_rst_n: matches no crossing (the shift entry;
                      sign-off searches no crossings in shift)
   FAIL  electrical   slew/func/SS: left_bank_0_clock9245/Y 0.325 ns (at most 0.32)
                      pending/port_buffers: nothing fails under the pending row
   FAIL  slack        pending/hold/shift/*: nothing fails under the pending row

The 22 of 306 DRC windows that had finished held no marker beyond the rules
that stock blocks break.

SRAM clock slew
---------------

The lead of each bank's SRAM clock is tuned by trying buffer sizes on tree
nets. For left bank 0 the best lead came from a BUFx2 on a net high in the
tree, whose edge into two SRAM clock pins was 325 ps at SS. R10 allows x4 and
larger only. Left bank 0 then moved to a leaf net with a BUFx12 (39.2 ps of
lead for an aim of 40). Left bank 4 is now the farthest from its aim, at
10.4 ps of lead.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted)
     - R7
     - R9
     - R10
   * - setup WNS at SS
     - +18.1 ps
     - +18.1 ps
     - +24.0 ps
   * - hold at SS / FF, with shift paths from R9
     - +15.0 / +5.3 ps
     - +17.7 / +4.6 ps
     - +18.4 / +4.6 ps
   * - hold buffers after the tree
     - 3,658
     - 2,556
     - 2,500
   * - cells without taps and fill, SLVT share
     - 75,776, 15.6%
     - 75,000, 25.0%
     - 75,023, 22.9%
   * - router violations
     - 0
     - 0
     - 0
   * - clk insertion, skew at the registers (``make metrics``)
     - not measured
     - 381 to 431 ps, 49.8 ps
     - 368 to 414 ps, 46.0 ps

The SLVT share rose because setup repair after the tree now also sees the
scan paths. It stays under the specification's 32%. The whole sign-off run
on R10 is recorded in its own run record.
