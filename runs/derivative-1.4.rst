Release 1.4: the 2:1 derivative
===============================

The derivative ``utena_spm_wide`` lays out the patched sources of release
1.3 in a 540.0 x 274.3 um die, with two rows of five bank tiles against the
north and south edges and the engine in a 97.4 um street between them
(Utena-SPM specification, Derivative in a 2:1 outline). Its runs use
``make wide-layout`` and sign-off with ``signoff/utena_spm_wide.toml``. The
base's layout was rebuilt after each change to a shared script and kept the
final DEF and netlist hashes of release run R45.

First routed layout (R46)
-------------------------

The first placement (PHYs 125 um apart, the base's flow) closed global route
only after one extra step. The tree builder hung the cost array's group
select, one register with 1,044 loads, on a leaf 70 ps later than the
registers it launches to:

.. code-block:: text

   u_cost/sum_group[1]  launch clock 491.6 ps, row_cost captures 366.7 ps
   global route: WNS -76.9 ps, TNS -9,136 ps, 159 of the failing paths start there

After the tree, the derivative moves such a register to a leaf nearer its
captures. Global route then had no failing path, and the layout routed with
no router violation. Its whole sign-off gave ``SIGNOFF FAIL utena_spm_wide``
with 27 checks passed:

.. code-block:: text

   FAIL  constrained  fail endpoints/shift: 1 endpoints are unconstrained: scan_out[0]
   FAIL  goals        fail placed_cells: 69319 (at most 69107)
                      fail clock_skew_ns: 0.075068 (at most 0.06)
   PASS  ir           drop/VSS 1.9764 % (at most 2), 13.8 mV at u_phy_right (37.358, 74.44)
   setup 31.2 ps (u_intake_left/lane_ctrl[1] to u_phy_left), FF hold 8.9 ps, 96.2 mW

Four causes were found:

- Chain 0 ended on an intake FIFO entry, ``u_intake_right/g_entry[8].stored[27]``.
  In shift the entry's clock gate has its enable at 0 (``take`` carries
  ``~scan_en``) and its test enable at 1, so the gate passes the clock. The
  timer that sign-off runs (OpenSTA in OpenROAD) takes a gate's output as 0
  whenever its enable is 0 and leaves the test enable out, so in shift it
  holds the clocks of all 1,280 intake entries and times no path from them.
  The only path into ``scan_out[0]`` started at one. The router's timer
  passes the clock there and times the path. The base has the same 1,280
  entries without a clock in sign-off's shift run, but none of its chains
  ends on one (see Shift timing of the chain segments below).
- The register skew came from one branch: the registers of the right bank 1
  channel arrived 43 ps after the mean (452.4 ps against 409.2 ps), through a
  BUFx8 that also drove both bank 1 macro clock buffers.
- The right PHY's VSS pin middles lay 1.12 um beyond the nearest VSS M8
  strap. ``make floorplan-drop`` read them at 1.89% with the macro loads
  alone (run record floorplan-drop-1.4), and the drop run's bar is 1.91%.
- The PHY leads fell from 67.8 and 68.4 ps at the tree step to 55.5 and
  54.1 ps on the routed wires, and the ECO padded the left PHY's inputs with
  134 ps of hold cells, which left 31.2 ps of setup there.

Trials (R47, R48)
-----------------

Moving the PHYs 123.12 um apart put both pin middles within 0.22 um of a
strap gap, but the new placement gave a tree in which whole bank branches
arrived 50 to 80 ps late, and the tree step's hold repair found 2,112
endpoints and added 4,800 to 5,100 hold buffers (R47). The same happened
with the tree-step changes switched off one by one, and not with the PHYs
125 um apart, so the placement and not the steps set it. Two steps that
tried to balance such a tree at the tree step made it worse: moving late
leaves up to a shared net (skew 88 ps) and sizing up the weakest buffer above
every late leaf (the register mean rose 70 ps). In R47 the ECO's late clock
gate move also took a cut gate 195 ps early, to the earliest leaf within
reach, and hold repair padded its window registers. The ECO now takes the
leaf that brings the gate's registers nearest the mean.

R48 keeps the PHYs 125 um apart and moves the M8 mesh up 0.26 um instead,
which puts both PHYs' pin middles 0.36 um from a gap centre. The PHY lead
aim rises by 13 ps at the tree step. This placement gave a balanced tree and
needed no late-register move:

.. code-block:: text

   make floorplan-drop   u_phy_right VSS 1.81%, u_phy_left VDD 1.67% (R46 1.89%, 1.58%)
   make census           clk registers 379.0 to 432.0 ps, skew 53.1 ps
                         cells without spares 68,909 (target 68,645), hold buffers 2,424
   flow, final           setup 30.5 ps, FF hold 10.5 ps, PHY leads 73.0 and 70.1 ps

Fencing the cost array and fit registers into the middle two tiles of the
street, as the review proposed to shorten the cost paths, gave a tree 100 ps
later with 104.7 ps of skew, 5,830 hold buffers and -183.8 ps of setup, and
was dropped.

Cell count (R49)
----------------

R48 was 264 cells over its target. Its setup repair buffers were 7,005
against the base's 6,389, from the longer wires of the street. The study of
the base's hold buffers (run record hold-buffers-1.4) found that an SRAM
lead tuned short of its 40 ps aim costs about one hold cell for each SRAM
input left under 30 ps of FF hold, and the derivative's tree step now
counts a shortfall three times over when it tunes the bank clock buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - base R42
     - R46
     - R48
     - R49
   * - cells without spares (target)
     - 68,466 (68,500)
     - 68,857 (68,645)
     - 68,909
     - 68,540
   * - hold buffers
     - 2,664
     - 2,573
     - 2,424
     - 1,855
   * - setup repair buffers
     - 6,389
     - 6,947
     - 7,005
     - 7,328
   * - register skew, census
     - 58.2 ps
     - 80.3 ps
     - 53.1 ps
     - 49.2 ps
   * - worst setup, flow
     - +30.9 ps
     - +28.4 ps
     - +30.5 ps
     - +28.5 ps
   * - FF hold, flow
     - +10.4 ps
     - +10.9 ps
     - +10.5 ps
     - +10.6 ps

R49's worst setup in the flow is the group select into the row costs again,
with its launch 61 ps after the capture on the routed wires. Its whole
sign-off passed every goal (69,002 placed cells, register skew 46.9 ps,
setup 33.2 ps, FF hold 9.7 ps, 96.4 mW) but failed ``constrained`` on
``scan_out[0]`` again: the chain-end patterns were written in a Tcl list
whose backslashes the list reading removed, so they matched nothing and
chain 0 still ended on the intake entry. Built again from the current
flow with the chain-end rule taken out, the derivative gave R49's final DEF
byte for byte, and sign-off's ``constrained`` check on it failed as in R49
(``fail endpoints/shift: 1 endpoints are unconstrained: scan_out[0]``,
47,834 timed endpoints).

Bump rows and the signed-off layout (R50)
-----------------------------------------

R50 is the layout of commit 27438c7. The chain-end rule now applies where
the tree's leaves order the chains, so the placement is R49's and only the
end of chain 0 moved, off the intake entry. The bump rows now go to the
rails such that the rail without a row over a PHY is the one whose M8 strap
passes nearer the PHY's pin middles. In the derivative that flips them: a
VDD row over the left PHY, whose VSS strap passes 0.14 um from its pin
middles, and a VSS row over the right PHY, whose VDD strap does. The base's
rows are unchanged. The floorplan drop at the PHY pins fell from 1.81% to
1.53%.

.. code-block:: text

   SIGNOFF PASS utena_spm_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record
   goals: placed_cells 69007 (at most 69107), cell_area_um2 10849, setup 0.032914 ns,
          hold FF 0.010309 ns in both modes, clock_skew_ns 0.049767, power_mw 96.48
   ir: drop/VDD 1.3256 % at u_phy_right (32.366, 74.44), drop/VSS 1.6289 % at u_phy_right (37.358, 74.44)

It ran with ``--record``, and ``runs/signoff.csv`` holds its figures. The
drop run at the specification's condition, with each SRAM raised by 3 mW
less the lowest SRAM of R50 (1.5930 mW, so 1.407 mW), gave 1.63% of VSS
and passed its ``ir`` check and goals. The project's checks on R50:

.. code-block:: text

   make census        68,545 cells without spares (target 68,645), 2,019 hold buffers
   make metrics       clk 382.4 to 432.9 ps, skew 50.5 ps; SLVT 7.9%; open: insertion over 380 ps
   make phy-ports     setup into the PHYs 37.1 and 38.9 ps at SS, FF hold 10.3 ps; open: 60 ps target
   make scan-shift    9 chains, flush and pattern pass
   make check-keepouts, sram-power, sram-gates, four-state: pass

The ``clk`` insertion (432.9 ps against 380 ps) and the setup into the PHYs
(37.1 ps against 60 ps) are the base's two open targets, and stand in
``signoff/pending`` under the derivative's own keys.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - base R42
     - derivative R50
   * - placed cells, sign-off (cells without spares)
     - 69,107 (68,645)
     - 68,928 (68,466)
     - 69,007 (68,545)
   * - cell area with spares
     - 11,200 um2
     - 10,815 um2
     - 10,849 um2
   * - setup at SS, FF hold, both modes
     - +30 ps, +8.7 ps
     - +33.3 ps, +9.9 ps
     - +32.9 ps, +10.3 ps
   * - register skew, sign-off
     - 60 ps
     - 55.8 ps
     - 49.8 ps
   * - power on the workload
     - 100 mW
     - 95.98 mW
     - 96.48 mW
   * - drop at the specification's condition
     - 1.91%
     - 1.76%
     - 1.63%
   * - hold buffers, SLVT share
     - 3,000, 12%
     - 2,664, 6.6%
     - 2,019, 7.9%
   * - ``clk`` insertion
     - 380 ps (open)
     - 427.1 ps
     - 432.9 ps
   * - setup into the PHYs at SS
     - 60 ps (open)
     - 36.1 ps
     - 37.1 ps

Release run R52 (``make release`` of commit 5947445 in a fresh clone)
repeated every figure above for the derivative with the release bars, and
gave ``SIGNOFF PASS`` for the base and the ECO too, whose DEF and netlist
kept R45's hashes. It took 88 minutes with the six sign-off runs scheduled
three at a time and the three layouts' checks side by side.

Shift timing of the chain segments
----------------------------------

The R49 layout was built again with the chain-end rule taken out of the
derivative's settings, and timed in shift on its routed netlist and
parasitics in two sessions: the open timer with sign-off's libraries and
parasitics, and the router's timer. The entry gate at the end of chain 0
reads differently in the two:

.. code-block:: text

   open timer     u_intake_right/g_entry[8].u_entry_gate/u_icg  ENA 0, SE 1, GCLK 0
                  register clock pins held constant: 1,366 (1,280 intake entries, 66 spares, 20 SRAMs)
                  report_checks -to scan_out[0]: No paths found
   router's timer same gate  ENA 0, SE 1, GCLK clocked by clk
                  register clock pins held constant: 86 (66 spares, 20 SRAMs)
                  scan_out[0] from g_entry[8].stored[27]: setup 4,713.2 ps at SS, hold 64.7 ps at FF

So the chain-end rule only moves the untimed segment from a port, which
sign-off reports, to a scan input, which it does not. Sign-off's shift run
still times no segment that starts or ends at an intake entry, in the base
and the ECO as in the derivative. The rule stays, since the released
derivative is laid out with it, and ``make scan-timing`` now times every
segment: the scan_in port to the first flop, each flop to the next and the
last flop to the scan_out port. It traces the chains on the routed layout,
checks setup and hold at SS and FF with the router's timer on the shift
constraints (the ECO's read after them for the ECO), and fails on a segment
without both checks at both corners or with a negative slack. It fails the
damaged copy first, with four untimed segments and a hold violation on a fifth.

.. list-table::
   :header-rows: 1

   * - layout
     - segments
     - timed by sign-off's shift run
     - launched or captured behind an intake entry gate
     - untimed, ``make scan-timing``
     - worst hold at FF
   * - base (R45)
     - 12,488
     - 11,194
     - 1,294
     - 0
     - +12.3 ps, entry to entry
   * - ECO (R45)
     - 12,491
     - 11,197
     - 1,294
     - 0
     - +12.3 ps, entry to entry
   * - derivative (R50, R52)
     - 12,491
     - 11,199
     - 1,292
     - 0
     - +12.7 ps, packer entries
   * - R49 built again
     - 12,491
     - 11,199, not ``scan_out[0]``
     - 1,292
     - 0
     - +13.0 ps, entry to entry

The sign-off counts are read from the shift results at SS and FF of the
last sign-off runs of the released DEFs and of the rebuilt one, as the
segments that have a setup and a hold slack from their own launch. Holding
the 32 entry gate enables at 1 in the shift constraints clocked the entries
in the open timer and timed ``scan_out[0]``, with one STA-1521 warning for
each gate. That was tried in a session of its own and not through sign-off,
and no constraint was changed. The rebuilt layout ran only the
``constrained`` check of sign-off. R46 was not built again, and its cause
is taken from its own failure, which is the same, and from the end of its
chain 0 as recorded above.
