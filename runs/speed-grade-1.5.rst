Release 1.5: the 1.125 GHz speed grade
======================================

The speed grade ``utena_spm_fast`` lays out the patched sources of release
1.3 in the base's 4:3 die at an 889 ps core clock (Utena-SPM specification,
Speed grade at 1.125 GHz). Its runs use ``make fast-layout`` and sign-off
with ``signoff/utena_spm_fast.toml``. Every change to a shared script was
followed by a rebuild of the base, the ECO and the derivative, which kept
their released DEF and netlist hashes each time.

Synthesis
---------

The patched synthesis of release 1.3 was made for 941 ps. Synthesized again
with the grade's constraints it meets 889 ps by its own estimate, for 2,110
more cells, and the grade's target of 72,000 cells leaves room for that, so
the grade has a synthesis of its own in ``build/fast/synth``. The
equivalence checker proves it equal to the patched sources (EQUIVALENT).

.. list-table::
   :header-rows: 1

   * - synthesis
     - standard cells
     - cell area um2
     - SLVT
     - estimated setup
   * - patched copy at 941 ps
     - 59,392
     - 8,952.5
     - 7.6%
     - +2.7 ps at 941 ps
   * - grade at 889 ps
     - 61,502
     - 9,187.5
     - 6.5%
     - +2.2 ps at 889 ps

First routed layouts (R53 to R56)
---------------------------------

R53 took the base's settings unchanged. Its die came out 444.96 x 336.96 um,
one 2.16 um step wider and taller than the base's, because the floorplan
sizes the core from the synthesized area. The flow's worst setup was a PHY
input, -16.4 ps at the right PHY's ``lane_ctrl[7]``, and every other path
had 17.9 ps or more. Each PHY input held 10 to 18.5 ps of FF hold, the
base's aim for release 1.2's 8.7 ps, which left windows (setup at SS plus
hold at FF) of 1.9 to 26.3 ps.

From R54 on the grade names the base's core size, so the die is the base's
442.8 x 334.8 um, and the ECO keeps 2.5 ps of hold at each PHY input, which
is sign-off's bar plus the 1.1 ps by which sign-off has read PHY hold worse
than the flow. The PHY windows widened to 8.3 to 30.5 ps, with 4.9 ps of
setup or more at every PHY input. But the cells without spares rose to
72,170, over the target, and the register skew to 64.2 ps. A tree built
with ``-max_skew`` at 40 ps instead of 60 gave the same DEF byte for byte:
the builder's own tree had 26.6 ps of skew, and the rest came after it.

R55 aimed the ECO at sign-off's bars instead of release 1.2's margins (12 ps
of setup, 4.5 ps of hold, 8 ps kept by hold padding, 14 ps kept by
threshold recovery), which took the cells to 71,740 and the hold buffers to
1,435. The late clock gate step moved gates from 15 ps after the mean, but
the latest registers still sat behind the cut gate of right bank 4:

.. code-block:: text

   u_store/u_right_bank_4/u_cut_gate/u_icg  160 registers up to 443.5 ps, mean 405.0
     gate clock 341.6 ps, leaves within 30 um at 340.2 and 421.5 ps and later

That gate hangs high in the tree, 100 ps before its registers, so no leaf
in reach is earlier than it. From R56 a late gate without an earlier leaf
takes the stronger size that brings its registers nearest the mean. Nineteen
gates moved or were resized, the skew fell to 56.0 ps and the insertion to
435.1 ps. R56's whole sign-off passed every check but ``record``, for which
the grade had no row yet:

.. code-block:: text

   SIGNOFF FAIL utena_spm_fast (not signed off): 29 passed; failed: record
   setup +7.4 ps (SS), hold +2.1 ps (FF, both modes, right PHY lane_ctrl[3])
   clock_skew_ns 0.0531, power 99.36 mW, placed cells 71,614, area 11,138 um2
   bench 17 cycles, 280.9 M events/s per sensor

Skew and placement (R57, R58)
-----------------------------

R57 is R56's settings on a placement at a density of 0.61 instead of 0.60.
Its register skew was 81.0 ps and its insertion 459.9 ps, over the limit of
444 ps. The whole branch of the left intake arrived 47 ps late: the left
PHY's macro buffer hung on a tree net two levels above the intake's leaves,
with a long wire to the PHY's clock pin, and that wire slowed every register
below the net. The macro buffers of the SRAMs hang on the tree the same way.

From R58 each macro buffer hangs on the tree through a tap buffer (BUFx6f)
beside the tree net's driver, which the lead tuning moves with each net it
tries. A tree net then carries one small input instead of the wire to the
macros. On both placements the skew stayed well under the target:

.. list-table::
   :header-rows: 1

   * - run
     - placement density
     - macro taps
     - register skew ps
     - insertion ps
   * - R56
     - 0.60
     - no
     - 56.0
     - 379.2 to 435.1
   * - R57
     - 0.61
     - no
     - 81.0
     - 378.9 to 459.9
   * - R58
     - 0.60
     - yes
     - 34.5
     - 378.2 to 412.7
   * - R58
     - 0.61
     - yes
     - 39.3
     - 377.1 to 416.4

PHY leads (R59)
---------------

With the taps the PHY lead tuning overshot its 68 ps aim, to 70.2 to
76.7 ps. A PHY input that needs no hold cell then keeps the surplus as hold
and loses the setup: R58's right ``pop`` came to 11.2 ps of FF hold and
-9.9 ps of setup. R59 aimed the leads at 60 and at 54 ps:

.. list-table::
   :header-rows: 1

   * - PHY lead aim
     - leads reached ps (left, right)
     - narrowest PHY window ps
     - register skew ps
     - SLVT
   * - 68 (R58)
     - 72.8, 70.2
     - 1.3
     - 34.5
     - 5.8%
   * - 60
     - 65.2, 64.6
     - 20.3
     - 51.3
     - 16.6%
   * - 54
     - 67.2, 54.4
     - 19.3
     - 47.0
     - 5.4%

The grade takes 54 ps, which left every PHY input a window of 19 ps or
more with the fewest cells in SLVT. The skew moved with the lead aim,
because each aim hangs the PHY taps on other tree nets, but stayed under
the 60 ps target each time.

Drop at the scaled SRAM power (R59, R60)
----------------------------------------

The layout of R59's 54 ps aim passed every check of its whole sign-off but
``ir``: 2.12% of VDD at ``u_store/u_left_bank_4/half_even[81]`` (119.6,
147.2 um), with the workload's power, and its drop run, each SRAM at
3.18 mW, gave 2.18% at the same place. The base's worst VDD point is in the
same channel (1.76% in its drop run), but the grade draws 6% more at the
same activity and carries the macro taps' clock buffers in that channel.
The channel's rows are 22 um long between the bank's two SRAMs, which block
M1 to M4, so they are fed from the M5 straps alone, one of each rail every
10.8 um. A second layout with the M6 straps every 5.4 um left 44 nets open
at extraction and was dropped. With the M5 straps every 5.4 um it routed
with no router violation, and its drop run passed:

.. code-block:: text

   R59  drop/VDD 2.1764 % (at most 2), 15.2 mV at u_store/u_left_bank_4/half_even[81] (119.637, 147.15)
   R60  drop/VDD 1.5304 % (at most 2), 10.7 mV at u_phy_right (32.366, 67.96)
        drop/VSS 1.6214 % (at most 2), 11.4 mV at u_phy_left (37.358, 266.68)

The M8 and M9 mesh is unchanged, so the bumps of the grade's final layout
are those of the base's file, as ``make fast-layout`` checks. The grade's
layout of R60 is that of the drop run, the same DEF
(``91e28725...``).

.. list-table:: R60 against the released base (R45), in the flow
   :header-rows: 1

   * - figure
     - base R45
     - grade R60
   * - clock period
     - 941 ps
     - 889 ps
   * - standard cells without taps, fill and spares
     - 68,466
     - 70,208
   * - spares
     - 462 in 33 groups
     - 434 in 31 groups
   * - hold buffers
     - 2,664
     - 1,561
   * - SLVT share
     - 6.6%
     - 4.9%
   * - ``clk`` insertion at SS
     - 368.9 to 427.1 ps
     - 376.5 to 412.2 ps
   * - register skew
     - 58.2 ps
     - 35.7 ps
   * - PHY leads at SS (left, right)
     - 66.0, 60.0 ps
     - 50.7, 59.9 ps
   * - narrowest PHY input window
     - 50.5 ps
     - 6.9 ps (right ``pop``)

The tree a second time (R61)
----------------------------

R61 is R60's settings on a placement at a density of 0.61 instead of 0.60,
to see whether the skew follows the placement, as the derivative's did (47
to 80 ps between placements a few microns apart). It does not:

.. list-table::
   :header-rows: 1

   * - run
     - placement density
     - register skew ps
     - ``clk`` insertion at SS ps
     - hold buffers
   * - R60
     - 0.60
     - 35.7
     - 376.5 to 412.2
     - 1,561
   * - R61
     - 0.61
     - 31.7
     - 374.0 to 405.7
     - 1,592

What holds it is the macro taps: the macro buffers no longer load the tree
nets they hang on, so the builder's balance (26.6 to 31.8 ps at the tree
step on each placement) reaches the routed wires, and the late clock gates
are moved or resized by the ECO. The PHY inputs did follow the placement,
though. On R61 the PHY leads came to 41.6 and 34.2 ps against the 54 ps
aim, and the left PHY's ``lane_ctrl[4]`` kept 11.0 ps of FF hold and
-5.5 ps of setup in the flow. The grade's PHY windows are therefore signed
off for the layout of R60 alone, and any change to its placement needs its
PHY ports timed again. R61 was not taken through sign-off.

Sign-off of the grade (R60)
---------------------------

R60's whole sign-off, with ``--record``, passed every check:

.. code-block:: text

   SIGNOFF PASS utena_spm_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
   setup +4.4 ps (SS, u_intake_right/pop to u_phy_right), hold +2.4 ps (FF, both modes, right PHY lane_ctrl[1])
   clock_skew_ns 0.0329, power 99.19 mW, placed cells 70,642, area 11,001 um2
   bench 17 cycles, 280.9 M events/s per sensor

Per PHY input pin, as ``make phy-ports`` reads sign-off's tables:

.. list-table::
   :header-rows: 1

   * - PHY
     - setup at SS ps
     - hold at FF ps
     - window ps
   * - ``u_phy_left``
     - 12.5 to 22.0
     - 3.3 to 8.1
     - 20.1 to 27.3
   * - ``u_phy_right``
     - 4.4 to 14.0
     - 2.4 to 5.0
     - 7.1 to 16.8

The right ``pop`` read 4.4 ps of setup and 2.7 ps of hold at sign-off
against 2.6 and 4.3 ps in the flow, and ``lane_ctrl[1]`` 2.4 ps of hold
against the flow's 2.5 ps aim, within the spreads that the budget allows.
