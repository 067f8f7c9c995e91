Floorplan drop with the macro loads alone
=========================================

The drop budget (2% of each rail at every pin, each SRAM at 3 mW, each PHY
at 30 mA) is to be judged first on the floorplan, with the macro loads alone.
For the derivative in the 2:1 outline the PHYs and the bump array were placed
together for the drop at the PHY pins, so that judgement had to come before
the layout is routed. The project had no such estimate, only sign-off's drop
run on a routed layout.

Method
------

``make floorplan-drop`` (``flow/floorplan_drop.mk``, ``flow/floorplan_drop.tcl``)
opens ``$(LAYOUT_DIR)/2_pdn.odb``, where the grid and the macros are in place
and no cell is placed, and solves each rail fed only at the points of
``$(BUMPS_FILE)``. Each point feeds a 2 um square on its M9 strap, and a point
that lies on no strap of its rail stops the run, as does a bump file made for
another die. It writes ``$(LAYOUT_DIR)/reports/floorplan_drop.rpt`` and fails
when the block or a PHY's pins drop more than 2% of 0.7 V.

Three things in the analysis needed care.

* M8 and M9 have no resistance in the platform, which stops the analysis.
  The extraction rules give 8.44656e-3 and 8.89465e-3 for them, which are
  kohm per um at the 0.04 um minimum width, not ohm per square. The analysis
  multiplies them by that width, so they come out as 0.338 and 0.356 ohm per
  square. The script reads them from the rules file and checks the width.
* No Liberty is read, so that no cell power joins the macro loads. Without
  Liberty the session's units are ohm and m, and the platform's values would
  be read as ohm per m. The script sets kohm and um first.
* The router's analysis spreads an instance's current evenly along its
  supply pins. Sign-off draws a PHY's current at the middles of its M7 pins,
  where the specification's budget is met or missed. Each PHY pin therefore gets a
  small load cell at its middle (a pin-wide square on M7) that draws 7.5 mA,
  and the PHY itself draws nothing. The SRAMs keep their 3 mW on their own
  pins.

We checked the load cells on the base against OpenROAD's own analysis, the
engine that sign-off runs, reading a DEF of the same grid with the same
loads and feed points (6 minutes against 5 seconds, not part of the target):

.. list-table:: Base, drop at the PHY pins in % of 0.7 V, macro loads alone
   :header-rows: 1

   * - model
     - left VDD
     - left VSS
     - right VDD
     - right VSS
   * - router, current spread along the pins
     - 0.36
     - 0.47
     - 0.37
     - 0.46
   * - OpenROAD, current at the pin middles
     - 1.14
     - 1.54
     - 1.40
     - 0.99
   * - ``make floorplan-drop``, worst pin middle
     - 1.22
     - 1.67
     - 1.48
     - 1.43
   * - sign-off drop run with all loads (``make phy-ir`` of the main build)
     - 1.26
     - 1.62
     - 1.53
     - 1.02

OpenROAD joins a PHY's pin middles of one rail in one node, so the pins
near a strap carry more of the 30 mA. The load cells give each pin a
quarter, which reads 0.08 to 0.44 points higher. Spreading the current
along the pins reads about a third of the drop and would hide a miss at
these pins.

Results
-------

The base floorplan is a copy of the main build's ``2_pdn.odb``. The
derivative is the main build's ``2_pdn.odb`` with the PHYs paired (its bump
file written by ``scripts/bump_sources.py`` from its ``4_place.def``). The
corner placement was built with ``make`` of ``2_pdn.odb`` on a copy of
``flow/settings_wide.tcl`` with ``set phy_placement corners``, outside the
repository, and its bump file came from that floorplan's DEF in the same way.

.. list-table:: Drop in % of 0.7 V, macro loads alone
   :header-rows: 1

   * - pins
     - base
     - derivative, paired
     - derivative, corners
   * - ``u_phy_left`` VDD
     - 1.22
     - 1.58
     - 1.34
   * - ``u_phy_left`` VSS
     - 1.67
     - 1.34
     - 1.60
   * - ``u_phy_right`` VDD
     - 1.48
     - 0.87
     - 1.45
   * - ``u_phy_right`` VSS
     - 1.43
     - 1.89
     - 1.52
   * - SRAMs, VDD and VSS
     - 0.60, 0.54
     - 0.67, 0.70
     - 0.70, 0.62
   * - block, VDD and VSS
     - 1.48, 1.67
     - 1.58, 1.89
     - 1.45, 1.60

.. code-block:: text

   VSS block: 1.89% (13.20 mV), worst at floorplan_drop_u_phy_right_VSS_1
   u_phy_right VSS: 1.89% (13.20 mV) at the pin middle of floorplan_drop_u_phy_right_VSS_1
   FLOORPLAN DROP PASS

On the base the macro-only figure stands within 0.05 points of sign-off's
at three of the four pin groups and 0.41 points above it at the right PHY's
VSS pins, because of the even split. The worst pin reads 1.67% against
sign-off's 1.62%. The PHY pins are thus set by the PHYs' own current, and
the cells add little there.

The paired placement does not gain at the PHY pins. Its worst, the right
PHY's VSS pins at 1.89%, is 0.29 points above the corner placement's worst,
although the corner array stands 5.88 um off the pin middles of both PHYs.
The figure follows the length of M7 pin between a pin middle and the nearest
M8 strap of its rail, that is the PHY's height against the 6 um mesh:

.. list-table:: Pin middle to the edge of the nearest M8 strap of the rail, um
   :header-rows: 1

   * - layout
     - left VDD
     - left VSS
     - right VDD
     - right VSS
   * - base
     - 0 (under it)
     - 1.36
     - 0.36
     - 0.64
   * - derivative, paired
     - 0.60
     - 0.40
     - 0 (under it)
     - 1.12
   * - derivative, corners
     - 0.12
     - 0.88
     - 0.36
     - 0.64

Each layout's worst pins are those with the longest stretch of pin. The
bumps over the PHYs count too: without them (points over each PHY's body
taken out) the base reads 2.38% and 2.88% and the paired derivative 2.68%
and 3.15%. Their exact alignment counts much less than the strap's.

At sign-off's resistance for M8 and M9 (0.401 ohm per square, as its drop run
sets them) the figures rise by 0.11 to 0.13 points: base 1.60% and 1.78%,
paired 1.70% and 2.02% (right PHY VSS, over the budget), corners 1.56% and
1.71%.

The check rejects its bad case: the same layout with one bump of each rail
(``tests/cases/floorplan_drop_damage.tcl``) reads 27.64% of VDD and 25.61%
of VSS on the base and 33.23% and 23.17% on the derivative, with every line
of ``tests/cases/floorplan_drop_bad.misses``.

Not checked
-----------

* No sign-off drop run exists for the derivative, which is not routed, so its
  figures have no sign-off counterpart yet.
* The cross-check with OpenROAD's analysis was made on the base only.
* The equal split over a PHY's pins is an assumption, pessimistic against
  sign-off's model by up to 0.44 points. The SRAM current stays spread along
  the SRAM pins, where sign-off draws it at each pin's centre. The SRAM pins
  are below 0.7% in every case.
* The derivative floorplans are the main build's and a throwaway corner
  build, not a ``make wide-place`` of this tree. The paired one's PHYs stand
  125.28 um apart, as the derivative's settings give.
* ``make floorplan-drop`` is not yet run by CI or by the release target.
