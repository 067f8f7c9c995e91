Release 1.6: the mended function laid out again
===============================================

Release 1.6 mends five faults of the release 1.5 function (Utena-SPM design
review, Faults of the release 1.5 function) and folds the release 1.3
``STATUS`` change into ``rtl/``, so the base, the derivative and the speed
grade are each laid out again from ``rtl/`` and the metal-only change is no
longer built. This record covers the layouts from the first mended RTL
(R63) to the signed-off ones, and the tree settings that the new netlist
needed.

Synthesis
---------

The mends add 32 threshold flops, the comparisons of rule 1 in both
directions, the copy request level and one AND gate for the gates' test
enable. The base's synthesis went from 59,247 to 59,484 standard cells.

.. list-table::
   :header-rows: 1

   * - synthesis
     - standard cells
     - cell area um2
     - SLVT
     - estimated setup
   * - release 1.3 base (R45)
     - 59,247
     - 8,943.8
     - 7.8%
     - +1.2 ps at 941 ps
   * - release 1.6 base (commit d20460a on)
     - 59,484
     - 8,979.0
     - 9.4%
     - +8.0 ps at 941 ps

First layouts (R63, R64)
------------------------

R63 laid out commit 4195081 with the settings of release 1.5. The base's
ECO ended at +30.0 ps of setup in the flow, and a sign-off run read +29.5 ps
at SS and +10.4 ps of FF hold before it was stopped for the next RTL; the
grade read +4.6 ps and +1.4 ps. The derivative's run was killed by the
kernel for memory, with three sign-off runs and the bench builds side by
side, so sign-off runs two at a time since.

R64 laid out commit d20460a, whose only logic change against R63 is the
pair condition of design review row 79. The base's worst setup after the ECO
fell to +19.0 ps, on the cost array's group select into the row sums::

   Startpoint: u_cost/sum_group[1]$_DFFE_PP_
   Endpoint: u_cost/row_cost[0][1][9]$_DFF_P_
                         429.2  429.2   clock network delay (propagated)
                         363.4 1304.4   clock network delay (propagated)
                                 19.0   slack (MET)

The group select is an ungated register and the row sums sit behind the
cost array's sum gate, which hangs high in the tree. The two share little of
the clock path, so the 5% OCV derates take about 40 ps from the path on top
of the tree's own skew, and every cell of the path was SLVT already. The
base's register skew came to 82.4 ps against the target of 60 and its
insertion to 480.1 ps against the limit of 470, with 15.2% SLVT. The same
flow rebuilt from commit 48693ae gave release 1.3's 427.1 ps and 58.2 ps
again, so the tools and the machine repeat, and the new netlist alone moved
the tree. The derivative's worst path ran the other way, from the row sums
into ``u_cost/cost_before``, at -8.4 ps, with 64.0 ps of register skew and
3,189 hold buffers. The grade met its bars (+6.1 ps at a PHY input) but two
scrubber registers ended 53.4 um from a spare of each kind.

Tree and ECO trials (R65 to R69)
--------------------------------

Each trial started from the placement of R64 and changed one thing at the
tree or the ECO. Figures are the flow's after the ECO.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup
     - register skew
     - hold buffers
     - cells without spares
   * - R65
     - base: macro buffers on taps, late gates moved or resized toward the
       mean (the grade's tree settings)
     - +17.1 ps
     - 46.5 ps
     - 1,994
     - 68,189
   * - R66
     - base: the router's own repair options for area against delay and
       for effort, on R64's and R65's routed layouts
     - +19.5, +17.1 ps
     - 
     - 
     - 
   * - R67
     - base: tree built to 30 ps of skew, with the taps
     - +33.2 ps
     - 38.0 ps
     - 3,053
     - 69,434
   * - R67
     - base: 30 ps without the taps; 40 ps with them; 30 ps with BUFx12
       taps; 30 ps with 11.5 ps of ECO hold margin
     - +28.6, +28.6, +23.1, +33.2 ps
     - 
     - 2,938 (last)
     - 69,319 (last)
   * - R68
     - derivative: 30 ps with taps; without taps; with BUFx12 taps; 30 ps
       with taps and no late-launch moves; 60 ps with taps
     - +15.2, +2.6, +17.2, +10.8, +17.0 ps
     - 122.4, -, -, 46.7, 34.5 ps
     - 3,341, -, -, 3,373, 3,129
     - 69,512, -, -, 69,447, 70,530
   * - R69
     - base and derivative: clock gates whose registers all arrive early
       moved to a later leaf; the group select moved onto the sum gate's
       clock net; early register leaves hung on a later leaf
     - no gate moved; +15.7 ps; +15.1 ps
     - 
     - 
     - 

The 30 ps tree closed the base's setup, because it keeps the gated row
sums and their ungated neighbours close. It costs hold cells: two SRAM banks
missed their 40 ps clock lead by 13 and 41 ps, and the SRAM inputs took
771 hold cells against 226 on R65's tree. Moving the group select alone helped
one stage of the cost array and gave the next one away. In the derivative
the 30 ps tree let its late-launch moves hang one bank register on a tree
net 100 ps before the mean, and 60 ps with the taps kept the skew at
34.5 ps, so the derivative keeps its 60 ps tree and the grade its own.

A tail that moved functional loads
----------------------------------

The first whole sign-off of the grade on these settings failed ``equiv``:
bit 15 of all 16 right intake FIFO entries had a next state unlike the
synthesized netlist's, and the workload on the final netlist failed at
depth event 753. In the synthesized netlist those 16 flops take
``port_word[7]`` through an inverter; in the final one the inverter hung on
``port_word[0]``. The inverter also lay on chain 0's tail to its
``scan_out`` gate, and the tree step's restitch had moved the tail's first
cell onto the new last flop of the chain. Placement's equivalence proof could
not see this, since the restitch comes after it. The tail now moves only
where its cells drive nothing but the tail, else the end pin takes the last
flop directly; the grade's final netlist was then proved equal to its
sources by the equivalence checker before sign-off ran again. The base's
layout came out the same with the mend.

Sign-off (R70)
--------------

Each layout had its whole sign-off with ``--record`` and its drop run. Two
whole runs at a time fit in memory; with three, the kernel killed the
derivative's run twice, at 9 and 16 GB.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - derivative
     - grade
   * - verdict
     - FAIL, ``goals`` alone (28 passed)
     - FAIL, ``goals`` alone (28 passed)
     - PASS (29 passed)
   * - setup at SS, hold at FF
     - +35.6, +9.0 ps
     - +24.5, +5.4 ps (left PHY ``lane_ctrl``)
     - +10.0, +0.8 ps
   * - placed cells (goal)
     - 69,896 (68,962)
     - 70,978 (69,107)
     - 71,080 (72,630)
   * - register skew, sign-off and metrics
     - 42.0, 38.0 ps
     - 28.4, 34.5 ps
     - 32.1, 33.1 ps
   * - power on the workload
     - 96.75 mW
     - 96.95 mW
     - 99.77 mW
   * - static drop (drop run)
     - 1.75% VDD, 1.62% VSS
     - 1.49% VDD, 1.63% VSS
     - 1.53% VDD, 1.62% VSS
   * - hold buffers, SLVT
     - 3,053, 8.4%
     - 3,129, 6.7%
     - 2,353, 6.2%

The goals that fail are targets of releases 1.3 and 1.4, each in
``signoff/pending`` with its tries. The derivative's setup and hold misses
are at the left PHY's ``lane_ctrl`` inputs, whose window the taps' PHY lead
left narrower. The project's checks passed on the base and the grade, with
the pending rows reported open; the derivative's are in its checks log of
R70. Not run: ``make release`` in a fresh clone, and the release bars.

Later runs on the R70 layouts (R71, R72)
----------------------------------------

R71 ran sign-off's timing groups alone (``--only timing``, signoff 1.6d) on
the R70 base, to try the ``tool:`` row of ``signoff/pending`` again. The
shift run at SS again holds no slack for any of the 1,280 intake FIFO entry
flops, against 5,120 slacks (setup and hold at D and SI) in func, so the row
stays. The timing groups passed, with +35.6 ps of setup at SS and +9.0 ps
of hold at FF.

R72 asked whether global placement's own buffers put the base over its cell
target: its timing-driven steps keep 5,358 of the base's 6,445 setup repair
buffers. With ``-keep_resize_below_overflow 0`` they keep none. At global
route the base then had 68,352 standard cells (spares included, taps left
out) against R70's 68,862, but the flow's worst setup was -61.2 ps, into
``u_cost/cost_before``, against R70's +11.2 ps at that stage. The setting
was not kept, and no later stage was run.
