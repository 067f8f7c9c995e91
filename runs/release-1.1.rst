Release 1.1: area recovery and the clock tree
=============================================

Release 1.0 (run R24) signed off, but it carried 12,145 hold buffers, one for
about every register, and 20.9% SLVT cells. This record opens release 1.1
with R24's cells by cause, then follows the clock step and the repair through
the trial trees and the runs R25 and R26. The RTL is unchanged (frozen at
035f88a), as are the outline, the locked limits and the tests.

Baseline by cause (R24)
-----------------------

``make census`` on R24's databases. Macros, taps and fill are left out.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area um2
     - SLVT
   * - logic from synthesis
     - 42,421
     - 4,890.7
     - 24.9%
   * - logic rebuilt by setup repair
     - 6,227
     - 719.2
     - 57.9%
   * - scan flops
     - 12,479
     - 4,550.2
     - 0.1%
   * - clock tree buffers and gates
     - 870
     - 204.2
     - 0
   * - port buffers, scan gates, ties
     - 145
     - 10.1
     -
   * - setup and electrical repair buffers
     - 5,937
     - 481.2
     - 42.8%
   * - hold buffers
     - 12,317
     - 1,003.8
     - 0.5%
   * - total
     - 80,414
     - 11,865.0
     - 20.9%

Of the hold buffers, 9,798 pad scan-in hops, 2,056 functional paths, 382
SRAM inputs, 46 PHY pins and 35 output ports; 7,495 came at the tree step,
3,498 at global route and 1,322 in the ECO. ``clk`` reached the registers in
406.6 to 464.1 ps (skew 57.5 ps), the SRAM leads were 20.1 to 72.1 ps against
40 and the PHY leads 45.0 and 74.6 ps against 68. Sign-off's power on the
workload at TT was 125.1 mW: internal 70.1, switching 10.1, leakage 44.8;
clock 4.6, sequential 7.7, combinational 10.5 and macros 102.3.

So the hold buffers sat on scan hops whose two flops hang on different
leaves, and the setup repair after the tree, which had 86 ps to recover,
rebuilt 3,736 cones of logic mostly in SLVT.

The tree's cost
---------------

We built trial trees on R24's placement, with the macros off the tree, and
timed them before any repair (placement parasitics, SS setup, FF hold).

.. list-table::
   :header-rows: 1

   * - tree
     - insertion ps
     - skew ps
     - setup ps
     - hold ps
   * - stock, BUFx12 throughout
     - 425.8 to 471.6
     - 45.8
     - -49.4
     - -50.1
   * - BUFx24 root, BUFx16f to BUFx6f, leaves of 24 in 30 um, skew limit 60
     - 404.0 to 441.9
     - 37.9
     - -31.1
     - -52.5
   * - the same with leaves of 48 or 64
     - 436.7 to 513.8
     - 37 to 45
     - -50 to -421
     - -58 to -61
   * - the same with clock gates copied and placed by their sinks
     - 419.7 to 471.9
     - 37.1
     - -382 to -589
     - -52 to -54
   * - our own trunk with region drivers, leaves by the builder
     - 300.0 to 487.9
     - 187.9
     - -529.0
     - -108.3
   * - the same, balanced by sizing the region drivers
     - 349.5 to 535.9
     - 186.4
     - -486.4
     - -142.4

``report_failing_paths`` put the worst setup paths (intake head registers to
the bank address registers) at -46.9 ps of skew with derates. The builder
makes 9 to 12 levels of 40 to 55 ps each, because it joins distant branches
in twos to fours to keep the common path long (its CTS-0995). Our own trunk,
a root at the pin, a spine down the second tile column, a tap in each row
and chains of column taps, reached the nearest regions at 300 ps, but a
gated register needs its gate and two buffer levels below it (the builder
always puts a buffer after an ICGx1), so the farthest gated registers came
at 490 ps, and sizing the region drivers to balance them widened the spread.
The lane gate (1,043 registers over the whole middle row) and the cost-array
gates are the deepest branches; copying them did not shorten the tree, and
their copies' long enable nets cost setup. We kept the builder with the
sizes and leaves of the second row.

Fixes
-----

- Tree: BUFx24 at the root, BUFx16f, BUFx12, BUFx8 and BUFx6f below, leaves
  of at most 24 registers within 30 um, skew limit 60 ps.
- PHY port leaf: the nine registers that launch ``pop`` and ``lane_ctrl`` into
  each PHY hang on a leaf of their own, and the PHY lead counts from them.
  With the lead counted over all port registers, ``lane_ctrl[0]`` saw a lead
  of 115 ps against a mean of 69 and setup into the PHY was 18.6 ps.
- Scan chains stitched again after the tree, leaf by leaf: 11,365 of 12,479
  hops now stay under one leaf.
- Hold repair may use the platform's hold cells HB1xp67 to HB4xp67, which the
  stock list bars with every ``*xp*`` cell.
- Placement repair sees the tree ahead: the SRAM and PHY leads as clock
  latencies and 30 ps of setup allowance. The worst setup after the tree went
  from -85.9 to -34.6 ps and the worst hold from -74.4 to -49.4 ps.
- Repair after the tree and at global route sizes and buffers without
  threshold swaps or rebuilt logic. The ECO repairs setup toward 32 ps on the
  extracted wires and then recovers thresholds where setup keeps 32 ps.
- The ECO's 10 ps hold margin stays: on R24 the flow read 10.0 ps where
  sign-off read 8.7 ps at FF, so 10 ps is what the 8.7 ps target needs.

Runs
----

R25 is the flow of commit 4c29516 in the working build, tried three ways in
the repair after the tree; the last was kept. Setup and hold are the flow's,
after the ECO.

.. list-table::
   :header-rows: 1

   * - repair after the tree
     - ECO setup margin
     - setup ps
     - FF hold ps
     - cells
     - SLVT
   * - threshold swaps and rebuilt logic allowed
     - 0
     - 20.8
     - 8.7
     - 70,890
     - 18.2%
   * - sizes and buffers only
     - 0
     - 12.5
     - 8.5
     - 67,441
     - 14.5%
   * - threshold swaps, no rebuilt logic
     - 32
     - 27.0
     - 6.7
     - 66,964
     - 22.4%
   * - sizes and buffers only (kept)
     - 32
     - 29.1
     - 9.8
     - 69,042
     - 22.4%

R26 is ``make signoff`` in a clean checkout of ba00b86 (R25's flow). It
failed on three counts: the static drop of VDD was 2.02%, over the limit of
2%, at two clock buffers at the west end of a row in right bank 0's channel
(clkbuf_6_6__f_clk and clkbuf_leaf_7_clk at 119.6, 75.3 um), where the rail
is fed from one side only; pending rows stood under goals that passed; and
the recorded figures were R24's. Setup was 30.1 ps and FF hold 9.3 ps.

R27 moves tree buffers that start within 3 um of a macro's edge in by 3 um
before legalization (102 buffers). Sign-off, ``make signoff`` in the working
build at d50b1fa: the drop fell to 1.69%, cells to 67,479 and setup rose to
34.3 ps, but FF hold was 6.2 ps on the left PHY's ``lane_ctrl[4]``.

.. code-block:: text

   ir drop/VDD pass 1.689 % (at most 2), 11.8 mV at clkbuf_6_6__f_clk (121.338, 75.33)
   goals hold_slack_func_FF_ns fail 0.006202 (at least 0.0087)
   lane_ctrl  intake to PHY     37.0  lane_ctrl[3] ...  6.2  lane_ctrl[4]

The PHY window (setup at SS plus hold at FF on ``pop`` and ``lane_ctrl``) was
43 to 44 ps. We tried to move it toward hold:

- a lead aim of 72 ps (both PHY buffers BUFx12) gave 24.0 ps of setup and
  11.9 ps of hold in the flow, with every stage after the tree changed;
- the ECO's hold margin at 11.5 and 12 ps with setup kept at 20 to 25 ps left
  the pin at 7.6 ps, and setup kept at 10 ps gave 9.9 ps of hold for 18.2 ps
  of setup;
- an x4 last stage at each PHY pin, in the ECO, gave 3.2 ps of hold and
  25.0 ps of setup, because the faster pin needed more padding than repair
  would give.

What worked was to choose each PHY's clock buffer in the ECO, on the
extracted wires, as the size that leaves 10.5 ps of hold at its inputs with
the most setup (BUFx3 for both), and let the ECO's setup repair win the
setup back: 32.0 ps of setup and 11.1 ps of hold in the flow.

The repair's own power recovery moved no cell back to LVT, so the ECO now
swaps SLVT cells to their LVT twins where every path through them keeps the
margin plus a step (60, 40, 25, 15 and 8 ps), and gives a round back where an
endpoint falls under the margin. Recovery to 28 ps gave 6.9% SLVT and to
32 ps 6.8%; we kept 32 ps, because it fills thousands of paths up to the
margin.

R28 is the flow of 13b133f, signed off with ``--record`` in the working
build. The PHY inputs now kept 10.0 ps of hold (left) and 10.9 ps (right)
with 34.4 and 33.6 ps of setup, the drop was 1.68% and SLVT 6.8% of cells,
but sign-off read setup 28.8 ps on ``u_store/win_now[0]`` to the lanes, a path
that recovery had filled up to its floor, and FF hold 7.9 ps at a left bank 1
SRAM input that the flow read at 17.9 ps.

R29 (782bfdb) raised the ECO's hold margin to 12.5 ps and let recovery leave
every path under 35 ps as the ECO made it: setup 30.9 ps, but the same SRAM
input still read 7.9 ps. Sign-off clocks that SRAM 25 ps after its data
registers at FF, 10 ps later than the flow does.

.. code-block:: text

   left_bank_1_clock11098/Y (BUFx12)   sign-off 0.2393   flow 226.7 ps
   u_sram_odd/u_ram/clk                sign-off 0.2469   flow 234.2 ps
   slack (MET)                         sign-off 0.0079   flow 17.9 ps

R30 adds a round of hold repair in the ECO with 10 ps more hold uncertainty
at the SRAM clock pins, which may not take setup under 32 ps.
R30 (723d310, ``--record``) gave setup 30.9 ps and FF hold 10.1 ps in both
modes, with every other goal met, but 68,054 cells: the extra round had
added 420 hold buffers. With 7.5 ps of extra uncertainty (commit eeb5d3a) it
adds 304, and the block has 67,938 cells.

Release run R31
---------------

R31 is ``make release`` in a fresh clone of eeb5d3a with an empty build
folder and HOME, in 21 minutes:

.. code-block:: text

   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS utena_spm: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Of the project's scripts, check-keepouts, metrics (with the insertion
target open), scan-shift, phy-ir, phy-ports (with the PHY target open),
four-state and dpc-builds passed. The read-back of ``make handoff`` failed:

.. code-block:: text

   m_axis inputs      497.5     90.4   -294.2     62.0   387.9    6.2   25.5    13.4   44.8
   check_handoff: ports SS m_axis inputs: the chip's slacks are centred 6.2 ps from
   sign-off's once the 387.9 ps reference arrival is taken out, over 6 ps

The bound came from release 1.0, where the same figure was 4.4 ps. The block's
views were written and every other read-back passed; the check was left as
it is.

.. list-table:: R24 against R31
   :header-rows: 1

   * - figure
     - R24
     - R31
   * - hold buffers (census)
     - 12,317
     - 2,204
   * - of them on scan-in hops
     - 9,798
     - 1,065
   * - standard cells
     - 80,414
     - 67,938
   * - cell area um2
     - 11,865.0
     - 10,655.3
   * - SLVT
     - 20.9%
     - 7.2%
   * - ``clk`` insertion ps, skew ps
     - 406.6 to 464.1, 57.5
     - 384.2 to 439.9, 55.7
   * - setup at SS ps
     - +38.9
     - +30.9
   * - hold at FF ps, both modes
     - +8.7
     - +10.0
   * - setup into the PHYs at SS ps
     - +38.9
     - +33.6
   * - drop VDD / VSS
     - 1.91% / 1.62%
     - 1.68% / 1.62%
   * - power at TT mW (internal, switching, leakage)
     - 125.1 (70.1, 10.1, 44.8)
     - 123.5 (69.2, 9.6, 44.7)
   * - power by group mW (clock, sequential, combinational, macros)
     - 4.6, 7.7, 10.5, 102.3
     - 4.6, 7.6, 8.9, 102.3

Not run or left open: the insertion and PHY targets (pending list), a tree
built from a trunk of our own, tuning the SRAM leads on routed wires, and
chip-level use of the views. The release figures rest on margins of 0.9 ps of
setup and 62 cells.
