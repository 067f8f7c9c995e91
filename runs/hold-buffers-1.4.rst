Hold buffers of the base with spares
====================================

The release 1.3 base has 2,664 hold buffers where release 1.2 (R36) had
2,210. The release record put the rise down to the dont_touch on the spare
tie nets, which was thought to turn off buffer removal in the tree step's
repair. That is not so. The extra buffers are padding at the SRAM inputs,
added by the routed ECO, and they follow the SRAM clock leads of the tree
that was built on the placement with spares.

What the dont_touch does
------------------------

The dont_touch on the tie nets and spare gates only keeps the repairs from
splitting the 33 tie nets. That is all the router's warning about the 33 tie
outputs reports. In the tree step the repair tries its buffer row and takes
it back, and we get exactly the same rows, to the last digit, when the tie
nets lose their dont_touch, when every spare net and cell loses it, and
when all 462 spares are deleted just before the repair. With the tie nets
alone freed, the tree step's database is byte for byte the base's. With
every spare freed, the only change is that repair splits the tie nets into
594 new tie cells. The same dont_touch does not stop buffer removal in the
placement repair (3,168 removed) or in the repair after global route (669).
So the repairer does not refuse buffer removal when a dont_touch exists.
The buffer row simply did not pay on this tree. The log lines are in the
tools' excerpt, Router log of the hold buffer study.

Where the 454 come from
-----------------------

``make census`` on R36's layout and on the rebuilt base counts the hold
buffers by stage as 568, 915 and 727 against 414, 1,069 and 1,181. The tree
step and global route together add the same number of buffers, and the ECO
adds all 454. We traced the fanout of every buffer that the ECO added. The
buffers whose paths end at SRAM inputs rose from 282 to 711, those on
register paths from 70 to 118 and those at the PHY pins from 28 to 33, while
the scan hops took 28 fewer (347 to 319). Most of the rise (360) is in the
ECO's last round, which pads the SRAM inputs against 7.5 ps more hold
uncertainty. In the census, 375 of that round's buffers show as "functional
path", because they sit before logic gates on paths that end at an SRAM.

The padding follows the SRAM inputs that reach the ECO with little FF hold.
On the routed wires before the ECO, 617 SRAM inputs of the base have under
30 ps of FF hold, against 232 in R36. Bank by bank, the ECO adds about 1.2
buffers for each such input (left bank 2: 181 inputs and 212 buffers; R36's
left bank 0: 98 and 126). The worst banks are the three whose SRAM clocks
the tree step tuned short of the 40 ps aim: left bank 2 at 27.4 ps, left
bank 4 at 28.6 ps and right bank 1 at 23.8 ps. The tuning takes the lead
nearest the aim, and on this tree the next choice up was further off on
the far side. The lead shrinks at FF, so a bank short of the aim at SS can
clock its SRAMs after their data registers at FF, and the SRAM's 50 ps hold
then takes padding. The spares only come into this by moving the
placement, and so the tree. The late clock gate move in the ECO costs 10
buffers. Skipping the tree step's last gasp costs 151 hold buffers on R36's
placement and 320 on the base's, but the last gasp itself added 774 cells
to the base. Removing the spares before the tree, on the same
placement, gave a tree with 101.8 ps of register skew and 3,823 hold
buffers. The count is set by the tree, not by a repair switch.

Variants
--------

Every layout below was made in the study's own build folder on the base's
netlist, at four threads, from the placement named, with one change at the
step named. R36's row is the census of its own layout. The rebuilt base gave
the release's final DEF hash. The variant with free tie nets was not run
past the tree step, since its database there equals the base's.

.. list-table:: Hold buffers by the stage that added them
   :header-rows: 1

   * - layout
     - tree step
     - global route
     - ECO
     - hold buffers
     - cells without spares
     - register skew (ps)
   * - R36 (release 1.2)
     - 568
     - 915
     - 727
     - 2,210
     - 67,480
     - 48.3
   * - base, as released
     - 414
     - 1,069
     - 1,181
     - 2,664
     - 68,466
     - 58.2
   * - base, tie nets free of dont_touch in the tree step
     - same database as the base after the tree step
     -
     -
     - 2,664
     - 68,466
     - 58.2
   * - base, no late clock gate move
     - 414
     - 1,069
     - 1,171
     - 2,654
     - 68,456
     - 67.5
   * - base, tree step with its last gasp
     - 520
     - 895
     - 929
     - 2,344
     - 69,240
     - 58.9
   * - R36's placement, released flow
     - 568
     - 934
     - 859
     - 2,361
     - 69,084
     - 49.2
   * - base placement, spares deleted before the tree
     - 422
     - 2,143
     - 1,258
     - 3,823
     - 70,620
     - 101.8
   * - base, SRAM shortfall weight 3
     - 579
     - 789
     - 755
     - 2,123
     - 67,429
     - 55.0
   * - R36's placement, weight 3
     - 568
     - 934
     - 859
     - 2,361
     - 69,084
     - 49.2
   * - base placement without spares, weight 3
     - 423
     - 1,348
     - 676
     - 2,447
     - 69,869
     - 95.0

The fix
-------

The setting ``sram_lead_short_weight`` (clock tree settings) has the tree
step count an SRAM lead short of its aim that many times over when it
chooses the bank's clock buffer and tree net. At 1, the default, the choice
is the nearest lead on either side, as before. With 1 the base was rebuilt
from the floorplan on, and its final DEF hash equals the release's
(``7a71c019``), so the released base does not change. The derivative's
settings are to set 3. On the base's netlist, weight 3 took left bank 2 to
39.3 ps and right bank 1 to 63.4 ps at the tree step, and the ECO then added
170 buffers at SRAM inputs instead of 334. The layout came to 2,123 hold
buffers and 67,429 cells. On the placement without spares it took two
banks from 16.7 and 23.7 ps to 82.1 and 70.5 ps and the hold buffers from
3,823 to 2,447. On R36's placement no choice changed and the layout was the
same. Left bank 4 stayed at 28.8 ps, which was still the nearest choice at
weight 3.

For the base this is listed, not applied: the base must stay as released.

What was not checked
--------------------

The fix was tried on the base's netlist and placements only, not on the
derivative's outline, and none of its layouts was signed off. On the flow's
own timing the weight-3 base met hold at FF (10.7 ps at a PHY input) but its
worst setup at SS was 26.8 ps, at ``u_phy_right/pop``, against 30.9 ps for
the base. Whether sign-off reads that pin under its 30 ps goal is open. The
weight of 3 was the one value tried. The three runs show that the count of
hold buffers swings by hundreds with the tree, so one layout of the
derivative will not prove the setting.
