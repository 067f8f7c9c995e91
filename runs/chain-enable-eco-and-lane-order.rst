Chain enable, ECO stage and lanes in bank order
===============================================

Runs R15 to R23 close the block. R14 left one open item, the scrub run on
the routed netlist. Its cause was a difference between netlist and RTL, not
the bench. Then came an ECO stage on the routed database, and an RTL change
that puts the lanes in bank order. Runs R21 and R23 are ``make signoff`` from
a clean checkout: ``SIGNOFF PASS``, with every project script passing.

The scrub run and the chain enable (R15)
----------------------------------------

The scrub run raises ``scan_en`` for 3,000 cycles in a quiet gap while
``test_mode`` stays low, which is not the shift mode. In that state the RTL
gives ``scan_en`` a defined function: the intakes take no word, ``pop``,
``lane_ctrl`` and the SRAM chip enables are inactive, the clock gates are
open and every flop takes its D input. The netlist's scan flops selected
their scan input on ``scan_en`` alone, so every chain shifted and the state
was scrambled, which the 1,307 errors of R14 show. The equivalence proof held
``scan_en`` at 0 and could not see the difference.

Commit 610a0b5 drives every scan enable from one AND gate of ``scan_en`` and
``test_mode``. The scan swap creates the gate at the ``scan_en`` pin, and the
electrical repair after placement builds its buffer tree (11 buffers and
inverters deep on the path we traced, which the floorplan check follows with
its parity).
With ``test_mode`` low every flop takes D whatever ``scan_en`` does. The
equivalence job now holds ``test_mode`` at 0 and leaves ``scan_en`` free
(commit 0db5a41):

.. list-table::
   :header-rows: 1

   * - netlist
     - proof with ``scan_en`` free
     - scrub run on the routed netlist
   * - R13 (chains on ``scan_en`` alone)
     - NOT-EQUIVALENT, ``ring_out_data[3]`` differs
     - 1,307 errors (R14)
   * - R15 (chains on ``scan_en`` AND ``test_mode``)
     - EQUIVALENT in 22 s (placed netlist)
     - passes from seed1, seed2, seed3, ones

``signoff run --only gatesim`` on layout R15 (commit c59092a) passed all 24
runs on both netlists and failed only on the pending row, which it asked to
remove. The row is gone. ``scan_reset``, ``make scan-shift`` and the
floorplan check pass, and the check's bad case has a flop whose enable comes
from ``scan_en`` directly, which it names.

ECO stage (R15, R16)
--------------------

``flow/eco.tcl`` runs after detailed routing in every build. It extracts the
routed wires and times both corners. Where setup, hold, slew, capacitance or
fanout misses the constraints or the ECO's margins, it repairs on the
extracted wires, legalizes only the new and resized cells (the others are
locked), strips the wires of every net whose pins changed, reroutes them
incrementally and fails on any router violation. ``reports/eco.rpt`` gives
the figures before and after.

On R15 the margins were 0 ps for setup and 5 ps for hold, and the routed
database already met both (hold 5.0 ps), so the ECO changed nothing. The
earlier routed database of R13, given to the same script as a trial, had
3.2 ps of hold: the ECO added 355 buffers, rerouted 780 nets in 19 s and left
8.7 ps, with no router violation. R16 (commit bacb973) raised the hold
margin to 10 ps, because sign-off's extraction and a chip's flat timing both
read short paths a few ps apart from the flow's:

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted)
     - R15, before and after the ECO
     - R16, before and after the ECO
   * - setup WNS at SS
     - +27.1 / +27.1 ps
     - +27.1 / +24.1 ps
   * - hold, both corners
     - +5.0 / +5.0 ps
     - +5.0 / +9.9 ps
   * - cells added, nets rerouted
     - 0, 0
     - 2,805, 7,181
   * - router violations after
     - 0
     - 0

Lanes in bank order (R17)
-------------------------

The crossbar turned the five bank rows of a window into row lanes by the
event's row phase, y mod 5. No result depends on it, because each left row
meets the right row of its own bank and the cost sums all five rows. Commit
035f88a keeps the lanes in bank order and removes ``win_row_phase``. The
model, every case and every bench run pass unchanged, with the same latency
(17 cycles at DPC 4, 21 at DPC 2, 15 at DPC 8). A review with cases at the
image borders on both surfaces found no result that changes, and found that
no test covered a bank's border mask. The SRAM model now starts with every
byte value present, and the ``borders`` run fails a forced mask with 2,014
errors.

.. list-table::
   :header-rows: 1

   * - figure
     - R16 (rotation)
     - R17 (bank order)
   * - synthesized cells (logic)
     - 63,778 (63,404)
     - 59,155 (58,943)
   * - die
     - 444.96 x 336.96 um
     - 442.8 x 334.8 um (148,250 um2)
   * - placed WNS, ideal clocks
     - +15.4 ps
     - -3.5 ps
   * - setup WNS at SS after the tree, before its repair
     - -41.0 ps
     - -85.9 ps
   * - setup WNS at SS before and after the ECO
     - +27.1 / +24.1 ps
     - +39.7 / +39.7 ps
   * - hold before and after the ECO
     - +5.0 / +9.9 ps
     - +6.2 / +10.0 ps
   * - hold buffers after the tree, after global route, in the ECO
     - 2,579, 2,391, 2,805
     - 7,352, 3,471, 1,322
   * - cells without taps and fill, SLVT share
     - 76,226, 9.8%
     - 80,414, 20.9%
   * - ``clk`` insertion at the registers at SS, skew
     - 402.4 to 455.1 ps, 52.7 ps
     - 406.6 to 464.1 ps, 57.5 ps

The smaller netlist ends with more setup slack, but its placement came out
19 ps worse before the tree, and after the tree the setup repair had 86 ps to
make up, mostly on the scrubber's time registers. It swapped 25,129 cells to
another threshold, mostly to SLVT, and that left 1,567 hold misses, so the
tree step added 7,352 hold buffers against 2,579. Most hold buffers sit on
the scan inputs of the right banks' chain hops, as before. The tree itself
is no later than R16's (405 to 449 ps at the tree step, against 432 to
467 ps). Against R13 (371 to 407 ps) both are later, so the rise came with
the placement that followed the chain enable gate, not with the lanes.

The lane registers now follow their own bank's window and spread over 137 to
374 um in x (10% to 90%), against 268 to 320 um on R13. R18 tried fencing the
lane and cost-array registers into the middle row's free slots. Placed WNS
fell to -140.9 ps and the tree grew to 463 to 533 ps, because the decay logic
between the banks and the fenced registers then spans the whole row. The
fence was not kept, and R17 stands. Its insertion of 464.1 ps is 5.9 ps
inside the specification's 470 ps.

The whole sign-off (R19, R20)
-----------------------------

R19 is ``make signoff`` on R17 at commit 18563b5. Every check passed except
``record``, whose figures still came from R14 (synthesized cells 63,778,
wire length and cell area). R20 is the same run with ``--record`` at commit
f44a996, after the SRAM model change, and it writes
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, size, placement, structure, design, bench, equiv, grid,
         coverage, crossings, parasitics, electrical, slack, corners, macros,
         lvs, exceptions, clocks, constrained, sdc, gatesim, power, rtl,
         mutants, ir, routing, drc, goals
   N/A   frozen, antenna, rebuilt, levels, faults
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS utena_spm: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R14 (layout R13)
     - R20 (layout R17)
   * - setup, func SS
     - +27.3 ps
     - +38.9 ps, ``u_intake_right/lane_ctrl[6]`` to ``u_phy_right/lane_ctrl[6]``
   * - hold, func SS / FF
     - +21.7 / +8.1 ps
     - +21.3 / +8.7 ps, at FF ``u_intake_left/lane_ctrl[5]`` to ``u_phy_left/lane_ctrl[5]``
   * - hold, shift SS / FF
     - +10.3 / +3.2 ps
     - +21.3 / +8.7 ps
   * - gate-level runs on both netlists
     - 23 of 24 (scrub open)
     - 24 of 24, each from four start states
   * - static drop VDD / VSS
     - 1.77% / 1.58%, both at PHYs
     - 1.91% at ``clkbuf_leaf_7_clk`` / 1.62% at ``u_phy_left``
   * - power on the workload at TT
     - 123.8 mW
     - 125.1 mW
   * - mutants, all / control
     - 93.3% / 90.0%
     - 96.7% / 90.0%
   * - coverage, lines / branches
     - 99.7% / 98.7%
     - 99.7% / 98.7%
   * - synthesized cells, wire length
     - 63,778, 854,284 um
     - 59,155, 804,794 um
   * - DRC markers in rules that stock blocks break
     - 157,750
     - 158,177, 83,768 of them V7.M8.AUX.2

Port skew is 22.0 ps at SS (limit 47.1 ps) and the worst clock-pin slew
30.7 ps at TT (limit 60 ps). The run took 19 minutes at ``-j 12``.

R21 is ``make signoff`` in a fresh clone of commit a92467a, with an empty
build folder and HOME. It rebuilt synthesis, the layout (the same R17, cell
for cell) and the GDS, then ran the whole sign-off and the project's own
checks, in 22 minutes:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS utena_spm: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

Its figures equal R20's. The project's own checks on R17 all pass, in R19
and again in R21: ``make check-keepouts``,
``metrics`` (55.1% utilization, 20.9% SLVT, ``clk`` insertion 406.6 to
464.1 ps with 57.5 ps of skew), ``scan-shift`` (chains of 1,547 and 1,548
flops and one of 100, flush and pattern), ``phy-ir`` (VDD 1.26% and VSS 1.62%
at the left PHY, 1.53% and 1.02% at the right PHY), ``four-state``,
``dpc-builds`` (21 and 15 cycles) and ``handoff``.

Denser M5 straps (R22, not kept)
--------------------------------

The VDD drop of R20 peaks at ``clkbuf_leaf_7_clk``, a clock leaf buffer at
the east end of a row that stops at left bank 4's west macro. Only 6 nodes
lie above 1.9% and 29 above 1.5%, and the next one is again a clock buffer
at a row end beside a macro. There the M1 and M2 rails can run up to one
strap pitch (10.8 um) to a via of their rail, and the drop along the last
0.9 um of rail beside the buffer is 1.3 mV. R22 halved the M5 strap pitch to
5.4 um. ``signoff run --only power,ir`` gave 1.53% VDD (now at the right PHY)
and 1.62% VSS, so the change cures the hot spot. But the new grid moved the
placement, and ``--only slack`` gave setup +29.1 ps and hold at FF +4.2 ps,
both on ``u_phy_left/pop``, against +38.9 and +8.7 ps on R17. R17 stays, with
its thinner drop and its wider timing margins.

R22 also showed a fault of the ECO stage. Its hold padding took the worst
setup from +27.1 to +4.4 ps for 4.9 ps of hold. Since commit 9bcfac1 the
padding may not take any path's setup below 20 ps. On R22 it then adds 1,682
buffers and leaves setup at +27.1 ps and the worst hold at +4.9 ps, on the
PHY ``pop`` pin, whose setup at SS has no room for more delay. On R17 the
bound changes nothing: the ECO adds the same 1,322 buffers, and the final DEF
is the same file.

R23 is ``make signoff`` in a fresh clone of commit 694951d, after the ECO's
setup bound, with an empty build folder and HOME. It rebuilt the same final
DEF as R17 and gave ``SIGNOFF PASS utena_spm: 29 passed``, with every project
script passing, in 21 minutes.

What was left
-------------

- The VDD drop is 1.91% at a clock leaf buffer near the west edge of left
  bank 4's tile, 0.09 points inside the limit. It was 1.77% at the left PHY
  in R14. Power rose from 123.8 to 125.0 mW with the extra hold buffers.
- Hold at FF is 8.7 ps in both modes, on the PHY's ``lane_ctrl[5]`` pin.
  Shift hold at FF rose from 3.2 ps (R14) to 8.7 ps.
- Mutant 107 (a time-high word taken while the slots may not run) survives.
  No planned case shows it within the port rules, and the verification plan
  gives the argument.
- The right banks' chain hops take most of the 12,145 hold buffers. A chain
  order that follows the clock tree's leaves was not tried.
