Utena-SPM integration notes
===========================

``utena_spm`` is a flat hard block with two sensor-link PHYs inside it. The
chip gives it the core clock, the ring clock, two resets, the AXI4-Stream
sink on the east edge, the register ring on the south edge and the two sensor
links on the west edge. This note lists what the chip must provide and what
it can expect. Ports and registers are in the interface document (Utena-SPM
interface).

Acceptance
----------

The requirements close the block on five exit criteria. In release 1.6
they are shown by run R70, the whole sign-off and drop run of the base
layout of the mended RTL, and by the project's checks on that layout
(Utena-SPM release notes, Release 1.6). Sign-off's checks pass on it except
``goals``, which holds the base to targets of release 1.3 that it misses
(its cell count), so the base is not signed off; the five criteria below
hold. The hand-off views are those of the base layout. No release run of
1.6 was made, so the views come from the build that was signed off, not
from a fresh clone.

.. list-table::
   :header-rows: 1

   * - exit criterion
     - figure
     - shown by
   * - both PHYs in their keep-outs, no cell or signal route in them
     - no cell, spares included, and no foreign wire on M1 to M7 in either
       PHY or its 8 um halo; placement legal and every net routed with no
       open or short
     - ``make check-keepouts``, ``make metrics``; sign-off's ``placement``
       and ``routing``
   * - PHY port paths meet 612 ps both ways at SS and FF, against the PHY
       views of the project
     - worst setup +39.1 ps (SS, right ``lane_ctrl[6]``), worst hold +9.0 ps
       (FF, right ``pop``); the tables below are those of release 1.3
     - sign-off's ``slack``; ``make phy-ports``
   * - static drop at each PHY's supply pins within 2%, with 30 mA each
     - left PHY 1.26% VDD and 1.62% VSS, right PHY 1.53% VDD and 1.02% VSS,
       each at 30.0 mA, with each SRAM at 3 mW or more
     - sign-off's ``ir`` in the drop run; ``make phy-ir``
   * - latency at most 21 cycles, 265 M events/s per sensor sustained
     - 17 cycles at DPC 4, 265.3 M events/s on each sensor
     - sign-off's ``bench`` and ``goals``
   * - GDS, abstract, timing model, PHY views and run records, from one clean
       run
     - ``build/handoff/`` with its manifest, and ``runs/`` with the record
       of run R70
     - ``make handoff``, sign-off's ``rebuilt``

The PHY port paths are timed by sign-off against the PHY views that the
project wrote (Utena-SPM specification, PHY port timing), whose 612 ps arcs
hold the budget of each direction. ``make phy-ports`` takes the worst slack of
each pin group from sign-off's timing tables. The tables below are those of
release run R45 of release 1.3; run R70's are in ``build/phy_ports/`` after
``make phy-ports``, with the figures above:

.. list-table:: ``u_phy_left``, worst slack in ps, mode ``func``
   :header-rows: 1

   * - pin group
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - ``rx_word`` into the intake
     - +181.5
     - +202.4
     - +28.1
     - +44.7
   * - ``rx_valid`` into the intake
     - +229.5
     - +235.2
     - +29.4
     - +45.4
   * - ``link_up`` into the intake
     - +228.9
     - +233.9
     - +30.3
     - +46.9
   * - ``pop`` out of the intake
     - +44.8
     - +158.2
     - +96.9
     - +17.3
   * - ``lane_ctrl`` out of the intake
     - +36.1
     - +154.2
     - +88.2
     - +9.9

.. list-table:: ``u_phy_right``, worst slack in ps, mode ``func``
   :header-rows: 1

   * - pin group
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - ``rx_word`` into the intake
     - +177.2
     - +211.2
     - +27.3
     - +44.9
   * - ``rx_valid`` into the intake
     - +224.9
     - +230.3
     - +31.5
     - +48.9
   * - ``link_up`` into the intake
     - +220.9
     - +227.4
     - +34.2
     - +51.7
   * - ``pop`` out of the intake
     - +37.2
     - +156.8
     - +94.8
     - +13.3
   * - ``lane_ctrl`` out of the intake
     - +36.7
     - +154.6
     - +90.0
     - +10.9

The tightest path of release 1.2, hold into the right PHY at FF, as
sign-off's report of run R34 on that release's layout gave it (times in ns):

.. code-block:: text

     1    0.3865    0.0112    0.0275    0.2784 ^ phy_pad_131823451/Y (HB4xp67_ASAP7_75t_SL)
     1    1.1810    0.0114    0.0119    0.2903 ^ phy_pad_131723450/Y (HB1xp67_ASAP7_75t_SL)
     1    8.7168    0.0243    0.0105    0.3008 v _074479_/Y (INVx2_ASAP7_75t_L)
                    0.0273    0.0043    0.3050 v u_phy_right/lane_ctrl[7] (slink_phy)
    ...
                    0.0251    0.0054    0.2193 ^ u_phy_right/clk (slink_phy)
                              0.0900    0.2946   library hold time
                                        0.0104   slack (MET)

Setup out of the intake is the tight direction at SS (36 to 45 ps), and hold
into the PHY at FF (10 to 17 ps), because the hold padding that the PHY's
90 ps hold needs comes out of the same path's setup. The lead of the PHY over
its port registers is made of tree delays, which shrink at FF, so each pin's
window of the two is 35 to 60 ps wide. The ECO pads each PHY input with SLVT
hold cells at its last inverter and sizes its launching register, for
10.5 ps of hold with the most setup. The worst hold into the intake is at SS,
not FF, because the PHY's 90 ps arc is the same at every corner while the
lead grows at SS.

Ports
-----

The ports and their budgets are in the interface document (Utena-SPM
interface). The chip sees them as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - budget outside the block
     - driver and load assumed
   * - north
     - ``clk``
     - see Clocks
     - ``BUFx4_ASAP7_75t_L``
   * - east
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``
     - 376 ps each way on ``clk``
     - ``BUFx4_ASAP7_75t_L``, 4 fF
   * - south
     - ``ring_in_*``, ``ring_out_*``
     - 5 ns each way on ``ring_clk``
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - south
     - ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - resets 5 ns to their synchronizers
     - ``BUFx4_ASAP7_75t_L``
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - static in ``func``; 5 ns each way in ``shift``
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - west
     - ``lane_left_*``, ``lane_right_*``
     - differential lanes straight to the PHY lane pins, no digital timing
     - none

Every switching port has a buffer of its own at its pin inside the block.

Clocks
------

``clk`` enters on the north edge at 1.0625 GHz (941 ps) and clocks the
engine, all 20 SRAMs and both PHYs. ``ring_clk`` enters on the south edge at
100 MHz and is asynchronous to ``clk``. It is distributed by the chip and not
forwarded. In scan shift both clocks run at 100 MHz.

Port budgets count from the mean clock arrival at the block's port registers,
so the chip's own clock tree must balance to that point. The AXI4-Stream ports
have 376 ps outside the block in each direction, and the ring ports 5 ns.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival at the port registers (SS)
     - insertion at the registers (SS)
     - skew at the registers
   * - ``clk``
     - 375.8 ps over the port registers, 12.9 ps apart
     - 376.4 to 424.8 ps, mean 396.3 ps
     - 48.3 ps
   * - ``ring_clk``
     - 108.1 ps over the port registers
     - 113.0 to 115.0 ps
     - 2.0 ps

Each SRAM is clocked through a clock gate of its own, which passes an edge
only in the cycles that access the macro (see the specification's SRAM
clocks). The SRAMs are clocked ahead of their bank registers, 35.3 to 82.5 ps
at SS and 14.2 to 37.4 ps at FF (aim 40 ps at SS), and the PHYs 64.7 ps
(left) and 58.8 ps (right) at SS, 33.3 and 28.8 ps at FF, ahead of the
registers that launch ``pop`` and ``lane_ctrl`` (aim 68 ps at SS), on purpose
(see the specification's PHY port timing). These leads, measured by ``make
metrics`` on the routed layout, are inside the block and need nothing from
the chip.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and
released at any time, each alone. Each passes a two-stage synchronizer inside
the block. A pulse that no rising edge of its clock samples may be missed, and
any other resets the whole domain. After ``core_rst_n`` rises the engine
clears its SRAMs for 240 cycles and loads its settings from the ring before it
takes the first word from the PHYs, so the links must tolerate about 0.3 us of
back-pressure after every core reset. Settings written during a core reset
are applied after it.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - ``scan_en``
     - ``test_mode``
     - mode
   * - 0
     - 0
     - ``func``, normal operation
   * - 1
     - 0
     - intakes and SRAMs held, the engine's clock gates following their
       enables and the SRAM clocks stopped, no chain shifts; the block goes
       on without a reset once ``scan_en`` falls. ``scan_en`` may rise only
       while the engine is idle and ready, because SRAM accesses asked for
       meanwhile are lost (see the specification's Clocks, resets and modes)
   * - 0
     - 1
     - capture: normal operation, each ``scan_out`` shows its chain's end
   * - 1
     - 1
     - ``shift``, both clocks at 100 MHz

The chains shift only while both controls are high, because their scan
enable is one AND gate of the two. Chains 0 to 7 (``scan_in[0:7]`` to
``scan_out[0:7]``) hold 1,547 or 1,548 flops of ``clk`` each and chain 8
holds the 100 flops of ``ring_clk``. The scan flops have an inverting output,
so a chain passes its data inverted when its length is odd. ``scan_out`` is 0
while ``test_mode`` is low. The 18 registers that drive the PHYs' ``pop`` and
``lane_ctrl`` pins are plain flops outside the chains, so that those pins stay
at 0 during a shift. A shift scrambles every other flop, and only resets of
both domains that outlast it make the block usable again. ``make scan-shift``
flushes every chain of the routed netlist; capture and test coverage were
not run.

What shift does not time
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs take no part in a shift. Each SRAM is clocked through a
latch-based clock gate of its own, enabled by ``enable & ~scan_en``, so while
``scan_en`` is high the gate stays shut and the macro sees no clock edge. No
SRAM launches or captures while the chains shift. In ``shift`` sign-off
therefore times none of the SRAM inputs, and none of the D pins of the read
registers (``half_even`` and ``half_odd`` in every bank), which are fed from
the SRAM outputs alone. This is correct, because no functional data moves in
a shift, and the shift paths run from register to register through the scan
chains. The SRAM inputs and the read registers' D pins are timed in ``func``,
and the read registers' SI pins, which belong to the chains, in ``shift`` as
well.

A few other endpoints are timed in one mode only. In ``shift`` the D pins of
the registers that drive the PHYs' ``pop`` and ``lane_ctrl`` pins, and of the
two drop pulses, are held at 0. The timer also takes the intake entry gates
as shut in ``shift``, since their functional enable is held at 0, and it does
not count the gate's test enable, which is high there. The chains do shift
through the intake entry registers (``make scan-shift``), and every scan hop
into and out of them is timed in ``func`` on the same clock tree at 941 ps
instead of 10 ns, which bounds the shift paths as well. The other way round,
``scan_in`` is held at 0 and ``scan_out`` is 0 in ``func``, so the first flop
of each chain and the ``scan_out`` ports are timed in ``shift`` only.

The counts below come from sign-off's timing audit in a sign-off timing run
of the release 1.2 layout, the layout of R36. Sign-off's ``timed_endpoints``
counts each endpoint once in every mode in which it is timed at SS, so it is
the sum of the two modes, 30,444 + 17,378 = 47,822. Why it fell from release
1.1 is in the run record of the timed endpoints in release 1.2.

.. list-table:: Endpoints timed in each mode, release 1.2 layout at SS
   :header-rows: 1

   * - endpoints
     - ``func``
     - ``shift``
     - difference
   * - SRAM inputs (``wd_in``, ``addr_in``, ``we_in``, ``ce_in`` of 20 SRAMs)
     - 5,320
     - 0
     - 5,320
   * - SRAM clock gate enables
     - 20
     - 0
     - 20
   * - read registers' D pins (``half_even``, ``half_odd``)
     - 5,120
     - 0
     - 5,120
   * - intake entry registers' D and SI pins
     - 2,560
     - 0
     - 2,560
   * - intake entry gate enables
     - 32
     - 0
     - 32
   * - D pins of the ``pop``, ``lane_ctrl`` and drop pulse registers
     - 20
     - 0
     - 20
   * - SI pins fed by an intake entry register
     - 12
     - 0
     - 12
   * - SI pins of the first flop of each chain
     - 0
     - 9
     - -9
   * - ``scan_out`` ports
     - 0
     - 9
     - -9
   * - all other endpoints, timed in both modes
     - 17,360
     - 17,360
     - 0
   * - total
     - 30,444
     - 17,378
     - 13,066

Register ring
-------------

The block is node 1 of the daisy-chained ring and delays every byte by one
``ring_clk`` cycle. A read returns its data in byte 2 of the same frame.
``tick_shift`` sets the coarse-stamp unit. Choosing it, the chip sets the
longest age that a time surface remembers: 96 ticks of ``2^tick_shift`` us,
from 12.3 ms at 7 to 393 ms at 12. A change clears both surfaces.

From release 1.3, ``STATUS`` bit 2 reads ``ready`` and bit 3 ``holding``
(Utena-SPM interface, Registers). After a core reset, software waits for
bit 2, which no longer falls while the merge holds pops in an output stall.
Software written for release 1.2 that waits for bit 2 works unchanged, but
software that compares the whole byte must mask bit 3, since a stall with
both links up now reads 0x0F.

Sensor links
------------

Both sensors must share one time base and send a time-high word at least
every 8,192 us. The matching stays exact while the two streams, in the order
their words reach the block, are within 16 ticks of each other. A larger skew
gives wrong costs for the affected events but never corrupts the stored
surfaces.

Physical
--------

The PHYs sit against the west edge with an 8 um keep-out each, and nothing of
the chip may route over them below M8. All signal routing is on M1 to M7, and
M8 and M9 carry the block's power mesh, 2 um straps with one of each rail
every 6 um. The block's drop was judged with a bump array of 50 um pitch per
rail, VDD and VSS staggered by half a pitch, aligned so that a VSS bump stands
at the height of the PHYs' supply pin middles, 35 um east of the PHYs' west
edge, and two VDD and three VSS bumps lie over each PHY: in the block's own
coordinates, VSS bumps at (47.4 + 50i, 17.3 + 50j) um and VDD bumps at
(22.4 + 50i, 42.3 + 50j) um. A chip bump plan that leaves the PHYs fewer
bumps, or farther from their pin middles, needs the drop judged again. Each
PHY draws 30 mA from the core rail.

.. list-table::
   :header-rows: 1

   * - PHY
     - VDD bumps over it (um)
     - VSS bumps over it (um)
   * - ``u_phy_left``
     - (22.4, 242.3), (22.4, 292.3)
     - (47.4, 217.3), (47.4, 267.3), (47.4, 317.3)
   * - ``u_phy_right``
     - (22.4, 42.3), (22.4, 92.3)
     - (47.4, 17.3), (47.4, 67.3), (47.4, 117.3)

The block draws 95.8 mW on the testbench's workload at TT, the PHYs' 60 mA
and the SRAMs' own energy included (release 1.2, run R36):

.. list-table::
   :header-rows: 1

   * - group
     - mW
   * - SRAMs (20, gated clocks, 1.60 to 1.72 mW each)
     - 32.8
   * - PHYs (2)
     - 42.0
   * - clock network
     - 4.6
   * - registers
     - 7.6
   * - combinational logic
     - 8.7
   * - total (internal 41.5, switching 9.6, leakage 44.7)
     - 95.8

Release 1.1 drew 123.5 mW with free SRAM clocks. An SRAM draws its clock
energy on every edge it gets, so a chip workload that accesses the macros
more often draws more, up to about 3 mW for each SRAM accessed every cycle.
The drop is judged at the specification's condition, each SRAM at 3 mW or
more, in a run of its own that adds 1.404 mW to each SRAM's workload power.
With the bumps above it is at most 1.53% of VDD and 1.62% of VSS, at the left
PHY.

Hand-off views are the GDS, the block's LEF abstract and its Liberty timing
model at SS, TT and FF, the PHY views, the netlist, the SPEF and the
constraints of both modes. The SPEF and the models' parasitics are
sign-off's own extraction of the final layout. Figures that depend on the SRAM or PHY views are
estimates. The SRAM view is typical-only, and the PHY's three views carry the
same figures, so sign-off takes both as typical and derates them by 10% at
every corner. The power and drop figures rest on Liberty's figures for both
macros and on the PHY's stated 30 mA.

The 2:1 derivative
------------------

A chip whose slot along the sensor edge is at most 280 um high takes
``utena_spm_wide`` instead of the 4:3 block. It has the release 1.3
function, ``STATUS`` bits 2 and 3 included, in base layers of its own, so
the interface, the ports, their budgets, the clocks, the resets, the modes
and the register ring are those of the 4:3 block and its metal-only change.
Its die is 540.0 x 274.3 um. The pin sides are the same: the lanes on the
west edge at the PHY lane pins, ``clk`` at the middle of the north edge, the
AXI pins on the east edge between y 88 and 186 um, and the ring, reset and
test pins on the south edge. Its LEF abstract and timing models are its own,
written by ``make handoff-views`` with the derivative's variables.

The left PHY's origin stands at (12.4, 144.7) um and the right PHY's at
(12.4, 19.4) um, both R0, with the same 8 um keep-outs. The bump array has
the same pitch and stagger as the 4:3 block's, but its rows are placed for
the derivative's PHYs and mesh: VSS bumps at (47.4 + 50i, 24.6 + 50j) um and
VDD bumps at (22.4 + 50i, 49.6 + 50j) um in the block's coordinates. A VDD
row crosses the left PHY's supply pin middles and a VSS row the right PHY's.
With these bumps the derivative's drop at the specification's condition is
at most 1.34% of VDD and 1.63% of VSS, and 1.20 to 1.63% at the PHY pins,
each PHY at 30 mA (run R50, its drop run and ``make phy-ir``).

.. list-table::
   :header-rows: 1

   * - PHY
     - VDD bumps over it (um)
     - VSS bumps over it (um)
   * - ``u_phy_left``
     - (22.4, 149.6), (22.4, 199.6), (22.4, 249.6)
     - (47.4, 174.6), (47.4, 224.6)
   * - ``u_phy_right``
     - (22.4, 49.6), (22.4, 99.6)
     - (47.4, 24.6), (47.4, 74.6), (47.4, 124.6)

Its M8 straps stand 0.26 um higher than the 4:3 block's, so a chip grid
that joins the block's M9 straps sees the same M9 pattern, and one that
reaches down to M8 must follow the derivative's DEF. The derivative carries
the same kinds of spare cells, in 33 groups (462 cells) within 50 um of
every register, for a metal-only change of its own.

The 1.125 GHz speed grade
-------------------------

A chip that runs the core clock at 1.125 GHz (889 ps) takes
``utena_spm_fast`` instead of the 4:3 block. It has the release 1.3
function, ``STATUS`` bits 2 and 3 included, in base layers of its own, with
the 4:3 block's die (442.8 x 334.8 um), pin places, PHY places and keep-outs,
bump array and M8 and M9 mesh, so the chip's floorplan and grid are those of
the 4:3 block. Only ``clk`` differs: 1.125 GHz at the north edge. The port
budgets are the same, 376 ps outside the block on the AXI4-Stream ports each
way and 5 ns on the register ring, so the block's side of an AXI4-Stream
path is 513 ps. Its LEF abstract, timing models and constraints are its own,
written by ``make handoff-views`` with the grade's variables, and its SDCs
in the hand-off set ``core_period`` to 889 ps.

The grade uses the same PHY macro and views, 612 ps of setup and of
clock-to-output each way and 90 ps of hold. The views state no minimum
period, and at 889 ps the 612 ps are 69% of the period instead of the 65%
that the requirements give, so the grade assumes that the macro keeps these
figures at 1.125 GHz. The PHY's owners must confirm that before a chip takes
the grade. The window between setup at SS and hold at FF on each PHY input
is 52 ps narrower than at 941 ps, and the grade spends it all on sign-off's
bars, so a chip that times the block's PHY ports again at its own corners
will find little room on them.

Hand-off views
--------------

``make handoff-views`` (and ``make handoff``) writes the views of the
base layout into ``build/handoff/``. Its two SDCs are those of the layout's
own sign-off configuration, one for each mode, with every constraint file
that a mode lists and every file that they source inlined. The target takes
them from the final layout as ``make finish gds`` left it and does not
rebuild that layout, so the views describe the run that made them. The first
line of ``manifest.txt`` names the commit of that run, and the other lines give
the SHA-256 of each file. If the layout changes while the views are written,
the target fails and must be run again.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``utena_spm.lef``
     - abstract with the signal pins on the block's edges (M4 on the east and
       west, M5 on the north and south), VDD and VSS on their M8 and M9
       straps, and obstructions covering M1 to M7
   * - ``utena_spm_ss.lib``, ``utena_spm_tt.lib``, ``utena_spm_ff.lib``
     - timing model of the cell ``utena_spm`` at each corner
   * - ``utena_spm.v``
     - final netlist without tap, fill and decap cells
   * - ``utena_spm.spef``
     - parasitics of the routed block, for every corner
   * - ``utena_spm.sdc``, ``utena_spm_shift.sdc``
     - constraints of the functional and scan shift modes, which source the
       sign-off helper for the port budgets
   * - ``slink_phy.lef``, ``slink_phy_ss.lib``, ``slink_phy_tt.lib``,
       ``slink_phy_ff.lib``
     - the PHY's abstract and timing views, as the block was timed with them
   * - ``utena_spm.gds``
     - layout, with the SRAMs and PHYs as empty cells
   * - ``manifest.txt``
     - commit and SHA-256 of the files above

The abstract is the router's own, from which we remove the cover of the
implant layers, M8 and M9, and to which we add the M8 straps as shapes of the
supply pins. The chip then sees the mesh as VDD and VSS metal it can connect
to, instead of a blocked area.

Each timing model is written in a session that loads one corner only,
because with several corners loaded the FF model would carry the SS
clock-to-output and hide hold misses at the chip. The SS model reads the SS
cell libraries and ``views/slink_phy_ss.lib``, the TT and FF models the
matching ones, and all three read the SRAM's single view and sign-off's
extraction of the layout, which is the same at every corner because the
platform has one set of extraction rules. The session stops unless
sign-off's report names the hash of the DEF being handed off, so ``make
handoff`` needs the sign-off run of the same layout. The router times a
gate's inputs that carry one signal as switching together, and sign-off's
timer one by one, so the model sessions take them one by one too. They are timed with
``constraints/utena_spm_views.sdc``. It holds the functional clocks, derates,
case analysis and port budgets, but no uncertainty, driving cell or load,
which the chip adds itself. The models drop every exception with ``-to``, so
that file cuts the reset pins with ``-from`` alone and declares ``clk`` and
``ring_clk`` asynchronous. Each model has clock-to-output arcs on the 74
AXI4-Stream and ring outputs, setup and hold on the 10 AXI4-Stream and ring
inputs, and the clock tree and period of both clocks. The resets, test
controls and scan ports have no arcs, and the lane pins only their
capacitance.

Note that the models' setup, hold, pulse width and period checks include the
block's derates, while their clock-to-output and clock tree arcs do not. The
chip's own derates and uncertainty apply to the models as to any cell.

``make handoff`` then reads every view back in a fresh session. The abstract
is read with the technology LEF, and each model alone. Both must carry exactly
the 128 ports of the netlist, every signal pin must have a shape on the edge
on M1 to M7, and the obstructions must be on M1 to M7 only. The abstract's
size must equal the routed DEF's die, and every pin shape of the DEF must
appear in it at the same place (130 pins and 273 shapes). The FF
clock-to-output of ``m_axis_tvalid`` must be smaller than the SS one.

The ports are then timed as a chip would time them: the block's abstract and
the model of one corner in a small wrapper, with the budgets, drivers, loads
and derates of the functional constraints, at SS and again at FF. A chip can
count the budgets only from the clock at the block's pin, while the block
counts them from the clock at its port registers, so the two sets of slacks
lie one clock arrival apart (375.8 ps on ``clk`` at SS, 108.1 ps on
``ring_clk``). Taken out, the model's worst slacks of each port group agree
with sign-off's within 2.3 ps at SS and at FF, and the check allows 6 ps.

.. list-table:: Port groups at SS, worst slack in ps
   :header-rows: 1

   * - group
     - model setup
     - sign-off setup
     - model hold
     - sign-off hold
   * - ``m_axis`` inputs
     - +458.6
     - +56.1
     - -273.7
     - +79.0
   * - ``m_axis`` outputs
     - -46.8
     - +356.6
     - +454.4
     - +101.7
   * - ring inputs
     - +4734.4
     - +4617.6
     - -46.3
     - +53.5
   * - ring outputs
     - +4590.9
     - +4708.3
     - +253.8
     - +154.0

Read plainly, the model's negative figures are the clock arrival that the
chip's tree must provide: with ``clk`` reaching the block's pin about 376 ps
before the chip's own registers, as a balanced chip tree does, every port
group meets its budget. Before its verdict counts, each check must reject its
bad input for its own reason: the SS model given as the FF model, an abstract
1 um smaller than the die with ``clk`` 1 um off its place, and ``m_axis``
output budgets 20 ps late.

Metal-only changes
------------------

From release 1.3 the block carries spare cells in its base layers
(Utena-SPM specification, Spare cells), so a small functional fix can be
made in metal alone. The chip then keeps the block's cell layers and takes
new metal and via layers for it. The flow is described in the
specification (Utena-SPM specification, Metal-only changes).

A change is asked for in one of two ways. The chip team can give an RTL
patch and a bench patch against the release's sources, which go into
``eco/`` as ``rtl.patch`` and ``tb.patch``, with any new bench runs listed
in ``eco/bench_tests.txt``. Each patch must apply exactly, with no offset or
fuzz, and the bench patch should carry a run that shows the new behaviour.
Or the chip team can describe the change in terms of the block's ports and
registers, and both patches are written from that.

These steps are those of commit 48693ae, which ran them on the release 1.3
base. From release 1.6 the layouts carry the release 1.3 change in ``rtl/``
and the Makefile leaves these steps out, so a change to a release 1.6 layout
takes them back into the build first. The change is then run as follows:

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - ``make eco-source``
     - copies the sources to ``build/eco/src`` and applies the patches
   * - ``make eco-bench``, ``make eco-signoff-bench``
     - every bench run of the patched copy, directly and under sign-off
   * - ``make eco-synth``
     - synthesis of the patched copy
   * - ``make eco-diff``
     - the new flops and gates and the base pins they move, derived from the
       routed base and the patched netlist, with the derivation's own check
   * - ``make eco-layout``
     - the change mapped onto spares and routed on the base, timed by
       sign-off and repaired with spare hold cells, to GDS
   * - ``signoff run signoff/utena_spm_eco.toml`` and the ECO's drop run
     - sign-off of the ECO layout against the base's final layout, and its
       static drop with each SRAM at 3 mW or more

After the base's own sign-off, ``make signoff`` runs the source,
synthesis, derivation and layout steps and the ECO's two runs, whose bench
check runs the patched copy's bench. The project's checks on both layouts
and ``make layer-compare`` follow.

What comes back to the chip:

- the ECO layout's GDS and views from ``make handoff``, in
  ``build/eco/handoff/``, the same set of files as for the base (see
  Hand-off views);
- the spare that stands for each new cell, the register whose clock leaf
  and scan chain each new flop joined, and the nets rerouted, in
  ``build/eco/layout/reports/metal_eco.rpt``;
- the layer comparison of the base and ECO GDS from ``make layer-compare``,
  which lists the shapes added and removed on each metal and via layer and
  fails on any change to M8, M9, V7, V8 or a supply shape.

A change must fit the spares near the logic that it touches, and its
paths must meet setup as routed, since spares can pad a hold miss but
cannot mend setup. A
change to an output port's logic is not handled by the derivation. A change
that does not fit needs a new base, with all its masks.

The change of release 1.3 (the ``STATUS`` bits) took 3 flops and 17 gates
from six groups and rerouted 47 nets in the metal ECO stage of the flow.
The repair stage, on sign-off's parasitics of the first routed layout,
found 32.9 ps of setup and 9.9 ps of hold and took no spare hold cell, so
the spares left in release 1.3 are these (release run R45, ``make census``
and ``build/eco/layout/reports/metal_eco.rpt``):

.. list-table:: Spares left after the change of release 1.3
   :header-rows: 1

   * - kind
     - in the base
     - used
     - left
     - worst reach to a spare left
   * - ``flop`` (SDFHx1)
     - 66
     - 3
     - 63
     - 45.0 um
   * - ``nand2``
     - 66
     - 3
     - 63
     - 44.2 um
   * - ``nor2``
     - 66
     - 4
     - 62
     - 46.0 um
   * - ``inv``
     - 66
     - 2
     - 64
     - 45.5 um
   * - ``and2``
     - 33
     - 2
     - 31
     - 52.7 um
   * - ``or2``
     - 33
     - 5
     - 28
     - 114.3 um
   * - ``ao22``
     - 33
     - 1
     - 32
     - 44.6 um
   * - ``buf``
     - 33
     - 0
     - 33
     - 44.7 um
   * - ``delay`` (HB4xp67)
     - 33
     - 0
     - 33
     - 45.0 um
   * - total, without the 33 tie cells
     - 429
     - 20
     - 409
     -

The worst reach is the longest Manhattan distance, between cell centres,
from a register to the nearest unused spare of the kind, from ``make
metrics`` on the release 1.3 layouts. On the base, where no spare is used,
every kind is within 46.0 um of every register (the worst is ``nor2``),
inside the specification's reach of 50 um.

The reach is a rule of the base layers, which the change keeps. The change
took its five OR2 spares from neighbouring groups near the middle of the
block (``g04``, ``g10``, ``g11``, ``g12`` and ``g18``) and its two AND2
spares from two of them. After it, 1,690 registers have no unused OR2
within 50 um (114.3 um at worst, at a register of right bank 1) and 6 have
no unused AND2 (52.7 um at worst, in left bank 4). No metal-only change can
bring those spares back, so ``make metrics`` lists a kind that is out of
reach after a change on a line of its own and fails only when the base
layers miss the reach. A next change that needs an OR2 or AND2 in those
parts of the block will have a longer wire to its spare.

What was not run
----------------

- The views in a chip: the abstract's M8 and M9 pins against a chip grid, and
  the timing models in a chip's own timing with its clock tree. The read-back
  above is the block alone in a wrapper.
- Capture patterns and test coverage of the scan chains. Only the shift is
  simulated.
- Builds at DPC 3, 5, 6 and 7.
- Timing at corners other than SS, TT and FF, and with SRAM and PHY views
  other than the typical ones derated by 10%.
- Dynamic drop, electromigration and signal integrity. Sign-off judges the
  static drop only.
- Power at access rates other than the bench's workload. The drop is judged
  with every SRAM at 3 mW or more, which covers an access in every cycle.
- Capture through the SRAMs in test. The SRAM clocks stop while ``scan_en``
  is high, and no memory test is part of the block.
- The DRC rules that stock blocks of the platform break as well (158,177
  markers), which sign-off does not judge.
