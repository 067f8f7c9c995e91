Release 1.3: spare cells and a metal-only STATUS change
=======================================================

Release 1.2 (R36) had no spare cells, so any change to the function would
have needed new base layers. Release 1.3 lays out the release 1.2 RTL again
with 33 groups of spare cells, signs that base off against the release 1.2
targets, and then makes the STATUS change of the interface (bit 2 ready,
bit 3 holding) as a metal-only ECO on the base's routed database.

Spare cells in the base
-----------------------

The spare step runs after the scan stitch. A greedy cover of the 12,497
registers from 3,839 free sites gave 33 groups at 43.9 um, each of two scan
flops, two NAND2, NOR2 and INV, one AND2, OR2, AO22, BUFx2 and HB4 and a tie
cell. The first full layouts with the spares (R37, R38) came out well over
the 68,500-cell target, although placement itself was no bigger:

.. code-block:: text

   tree step repair, R36:  Removed 1967 buffers, Inserted 1564 buffers, last gasp +0.00% area
   tree step repair, R37:  no buffer removed, last gasp "+1.74 % of area"
   [WARNING RSZ-9918] 33 constant output(s), such as spare_g00_tie/L, hold too many pins ...

With every input of a group on one tie net, the tree step's repair kept its
buffer removal off and its last gasp spent about 1,900 buffers on
placement-estimated wires. A tie cell beside every spare (R38) did not help,
and without the dont_touch on the tie nets repair split them into 627 tie
cells named after their loads. The tree step's repair now skips its last
gasp. Repair after global routing and the routed ECO close the rest, as they
did before, and the base came to 68,456 cells without spares (R39).

R39's whole sign-off failed two goals. Sign-off counts the spares among the
placed cells (68,918), so the goal now allows 68,500 + 462, and
``make census`` counts the cells without spares against 68,500. The register
skew was 63.7 ps in sign-off and 67.5 ps in ``make metrics``, set by one
intake entry clock gate that the tree builder hung on a buffer 46 um away.
Its 40 registers arrived 35 ps after the mean register:

.. code-block:: text

   435.4 u_intake_left/g_entry[7].stored[0]$_DFF_P_/CLK  clknet_leaf_0__017755_
   u_intake_left/g_entry[7].u_entry_gate/u_icg  in 336.7 out 383.0  net clknet_leaf_19_clk
   u_intake_left/g_entry[6].u_entry_gate/u_icg  in 290.3 out 334.0  net clknet_leaf_4_clk

Three tries before the fix did not hold: spare groups kept out of the fences
left 11 intake registers out of reach, and moving every far clock gate to the
nearest leaf at the tree step took the skew to 407 and 474 ps, because most
gates hang far from their buffer on purpose. Gates checked at the tree step
were not late yet (R41). The routed-database ECO now moves a gate whose
registers arrive 25 ps or more after the mean register, on the extracted
wires, to the earliest ungated leaf within 30 um. It moved that one gate,
56.8 ps earlier, and the skew came to 58.2 ps in ``make metrics`` and
55.8 ps in sign-off (R42).

The base (R42)
--------------

R42 is the layout of commit 1a981c6, signed off with ``--record``:
``SIGNOFF PASS utena_spm: 29 passed``. Its goals:

.. code-block:: text

   placed_cells 68928 (at most 68962)      cell_area_um2 10815 (at most 11200)
   setup_slack_func_SS_ns 0.033262          hold_slack_func_FF_ns 0.009925
   hold_slack_shift_FF_ns 0.009925          clock_skew_ns 0.055766
   power_mw 95.978 (at most 100)

.. list-table:: R36 against R42
   :header-rows: 1

   * - figure
     - R36 (release 1.2)
     - R42 (release 1.3 base)
   * - power on the workload at TT
     - 95.8 mW
     - 95.98 mW
   * - setup at SS / hold at FF, both modes
     - +32.5 / +10.4 ps
     - +33.3 / +9.9 ps
   * - standard cells without taps, fill and spares
     - 67,480
     - 68,466 (census)
   * - cell area, spares included
     - 10,618 um2
     - 10,815 um2 (55.8 of it spares)
   * - hold buffers, SLVT share
     - 2,210, 6.4%
     - 2,664, 6.6%
   * - ``clk`` insertion, register skew
     - 376.4 to 424.8 ps, 48.3 ps
     - 368.9 to 427.1 ps, 58.2 ps (sign-off 55.8)
   * - setup into the PHYs at SS, FF hold
     - +32.5 ps (right), +42.8 ps (left), +10.4 ps
     - +36.7 ps (right), +36.1 ps (left), +9.9 ps
   * - spare cells
     - none
     - 462 in 33 groups, worst reach 46.0 um

The change (R43, R44)
---------------------

``make eco-diff`` matched the synthesized patched copy to R42's routed
netlist by simulation signatures and found five changed sinks:
``core_snapshot[26]`` and ``ring_out_data[3]``, whose D pins move to new
nets, and three new registers, ``engine_ready`` and bit 27 of both
snapshots. It mapped them onto 3 spare flops and 17 gates (3 NAND2, 4 NOR2,
5 OR2, 2 AND2, 2 INV, 1 AO22) and proved the rebuilt base equal to the copy
at every sink that the change reaches.

The first mapping put each gate at the plain mean of the pins it joins. It
hung new loads on ``net1648`` and on the OR3 that forms the snapshot take,
both on the path into ``core_snapshot[26]``, and the INVx1 there slowed from
about 40 to 126 ps:

.. code-block:: text

   1   16.7  221.3  126.5 1026.4 ^ rebuffer1648/Y (INVx1_ASAP7_75t_L)
   ...
                               9.7   slack (MET)   u_registers/core_snapshot[26]$_DFFE_PP_/D

A base driver with less than 400 ps of setup slack now counts eight times in
the mean, so the new load on it stays short, and the worst setup of the ECO
layout came back to the base's own path. Two more faults showed on the
first layouts. The path from the spare that holds ``core_snapshot[27]`` to
the one that holds ``ring_snapshot[27]`` matched none of the crossing
constraints, which name the snapshot registers, and was timed as a plain
path from ``clk`` to ``ring_clk`` (-503 ps). The new flops' output nets now
carry the registers' names, which the common crossing entry matches, and
``constraints/utena_spm_eco.sdc`` bounds that path by the same
``set_max_delay`` and hold cut, found by those nets. A net name that ended
in brackets was written to the netlist as a bus bit that the scan trace
could not read, so the bit index is now a suffix (``_qn_27``).

Sign-off's timing run of the first routed layout (R43) read 33.3 ps of
setup and 9.9 ps of FF hold, and the repair stage on its parasitics needed
no hold pad:

.. code-block:: text

   setup 32.9 ps, hold 9.9 ps on sign-off's parasitics; 0 hold pads

The whole ECO sign-off (R44) passed 30 checks. ``frozen`` against R42's
final DEF:

.. code-block:: text

   ports 0 changes, base_layers 0 changes, pins 0 changes, outline 0 changes
   layer/M8 0 changes, layer/M9 0 changes, layer/V7 0 changes, layer/V8 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 47

``make layer-compare`` found no supply shape changed on any layer and
nothing on V7 to V9, M8 and M9; the signal shapes added and removed lie on
M1 to M7 and V1 to V6 (M2: 555 added, 443 removed; M7: 40 and 6). The new
flops shift on chain 2 (two flops, now 1,550 long) and the ring chain
(101), and ``make scan-shift`` passed on the ECO netlist.

.. list-table:: R42 (base) against R44 (ECO)
   :header-rows: 1

   * - figure
     - R42
     - R44
   * - setup at SS / hold at FF, both modes
     - +33.3 / +9.9 ps
     - +33.3 / +9.9 ps
   * - power on the workload at TT
     - 95.98 mW
     - 95.99 mW
   * - timed endpoints
     - 47,820
     - 47,832
   * - crossings
     - 54
     - 55
   * - spares used
     - 0
     - 20 (3 flops, 17 gates, in six groups)
   * - drop, each SRAM at 3 mW or more
     - 1.76% VDD / 1.62% VSS
     - 1.76% VDD / 1.62% VSS

Release run (R45)
-----------------

R45 is ``make release`` in a fresh clone of b4cdba2, placed where the lock
is compared.
It took 84 minutes on 15 cores and gave the same layouts as R42 and R44
(the base DEF's hash equal to R42's) and the same figures:

.. code-block:: text

   SIGNOFF PASS utena_spm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PARTIAL utena_spm_drop: 6 passed    (ir 1.7563% VDD, 1.6204% VSS)
   SIGNOFF PASS utena_spm_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PARTIAL utena_spm_eco_drop: 6 passed    (ir 1.7563% VDD, 1.6204% VSS)
   METRICS PASS, CENSUS PASS, SRAM POWER PASS, SRAM GATES PASS, SCAN SHIFT PASS,
   PHY IR PASS, PHY PORTS PASS, FOUR-STATE PASS, check_handoff: passed (each layout)
   LAYERS PASS

Lock and record passed in both main runs, and the release bars were on. The
drop runs are runs of chosen checks, so their verdict is SIGNOFF PARTIAL, as
sign-off gives every run of chosen checks; the bars of the drop (``ir`` and
the goal of 1.91%) passed in each.

What was not run: the change's four-state run with ``STATUS`` read after
each reset stays outside the targets (``make four-state`` runs the base
RTL), and no capture patterns were simulated on either netlist, only the
scan shift.

Later finding
-------------

The study of release 1.4 (run record hold-buffers-1.4) found that the rise
of the hold buffers from 2,210 to 2,664 does not come from the tie nets'
dont_touch, which only keeps the tie nets whole: the tree step's buffer
removal comes out the same with and without it. The 454 extra buffers are
the ECO's padding of SRAM inputs behind banks whose clock lead the tree step
tuned short of 40 ps, on the tree that the placement with spares gave. The
base keeps its released layout.
