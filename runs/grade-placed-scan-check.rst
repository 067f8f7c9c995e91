Scan hops through clock inverters at placement
==============================================

The floorplan check on the speed grade's placed DEF failed with three scan
misses from commit 6839223 on, and CI held them as a listed miss. The chains
were whole. The check's trace stopped at a cell that placement repair had
put on one scan hop.

Cause
-----

We placed the grade again from commit 48693ae (the RTL before 4195081) and
got the same report::

   scan: chain lengths 1547 1548 1547 1548 1268 1547 1548 1548 101
   FAIL scan: scan_out[4] is not the AND of the chain end and test_mode
   FAIL scan: 280 scan flops are on no chain, such as u_cost/row_cost[0][1][10]$_DFF_P_, ...
   FAIL scan: core chains range from 1268 to 1548 flops

The stitch after global placement put ``u_store/win_now[0]`` right after
``u_store/win_now[3]``. In ``3_stitch.odb`` the QN net of ``win_now[3]``
(``_002146_``) holds the SI of ``win_now[0]`` directly. That net also feeds
a wide fan of adders, and setup repair rebuffered it into a tree of 113
buffers and inverters. In the placed DEF the SI of ``win_now[0]`` hangs on
``net10954``, five cells down the tree:

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - output net
   * - ``rebuffer9472``
     - ``INVx8_ASAP7_75t_L``
     - ``net9472``
   * - ``rebuffer9457``
     - ``CKINVDCx5p33_ASAP7_75t_L``
     - ``net9457``
   * - ``rebuffer9499``
     - ``BUFx6f_ASAP7_75t_L``
     - ``net9499``
   * - ``rebuffer9468``
     - ``INVx8_ASAP7_75t_L``
     - ``net9468``
   * - ``rebuffer10954``
     - ``INVx8_ASAP7_75t_L``
     - ``net10954``

The hop has four inversions, so it shifts correctly. The check traced a scan
input back through cells whose master starts with ``BUF`` or ``INV`` only.
It stopped at ``rebuffer9457``, took that cell as the scan source of
``win_now[0]``, and so chain 4 ended at ``win_now[3]`` and its last 280
flops hung from no scan input. The tree step's restitch and the scan shift
trace (``scripts/scan_chains.py``) both pass ``CKINVDC`` cells, which is why
scan shift and scan timing passed on the routed grade.

The grade's placement of commit 4195081 has no such hop, but the
derivative's has one, ``u_store/u_right_bank_0/from_even`` to
``u_store/u_right_bank_0/hold[11]`` through ``BUFx12f``, ``CKINVDCx8`` and
``INVx4``. There the old check read chain 1 as 1,282 flops with 270 on no
chain, so ``make wide-ci`` failed at 4195081.

Fix
---

The check's data trace now passes ``CKINV`` and ``HB`` cells beside ``BUF``
and ``INV``, the set that the restitch and the scan shift trace follow. The
bad case's hop from ``spare_g01_flop_0`` to ``u_core_reset_sync/stage1_reg``
now runs through a ``CKINVDCx5p33``, an ``HB1xp67`` and an ``INVx1``. A
check that stops at either of the first two reads chain 0 as two flops and
misses three of the case's listed lines, so ``make check-floorplan`` fails
on the bad case before it looks at the layout. The report of the bad case
with the new check is the same as before. The grade's ``fast-ci`` runs the
check plainly again, without the listed miss.

.. list-table:: Floorplan check on placed DEFs
   :header-rows: 1

   * - placement
     - old check
     - new check
   * - grade, 48693ae
     - 3 misses, chain 4 of 1,268
     - 0 misses, chain 4 of 1,548
   * - derivative, 4195081
     - 3 misses, chain 1 of 1,282
     - 0 misses, chain 1 of 1,552
   * - grade, 4195081
     - 0 misses
     - 0 misses
   * - base, 4195081
     - 0 misses
     - 0 misses
   * - base and derivative, 48693ae
     - 0 misses
     - 0 misses

No flow script changed. The base, the grade and the derivative placed from
the fixed branch gave DEFs and netlists byte for byte equal to those of
commit 4195081. ``make fast-ci`` and ``make wide-ci`` passed on them:
floorplan check, equivalence of the placed netlist and the early sign-off.

Not checked
-----------

The check still does not judge the parity of a hop. None of the 3,712
buffered hops in the six placements above inverts, and the tree step's
restitch fails on a chain whose hop does. The scan swap's walk from the PHY
inputs to their registers still follows buffers and inverters alone, so a
clock inverter between such a register and its PHY pin would make it a scan
flop, which the check would now report. No routed stage was run again.
