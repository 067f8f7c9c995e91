The first whole sign-off run
============================

Run R11 is ``signoff run signoff/utena_spm.toml -j 12 --record`` on the
routed layout of run R10 (commit a235329), with the configuration of commit
ab2daa8: every check, both modes (``func`` and ``shift``), at SS, TT and FF.
It took 46 minutes, most of it in the DRC deck over 306 windows of 10 um.
The block is one flat level, so there is no hierarchy and no flat timing
across levels.

.. code-block:: text

   PASS  lock, size, design, structure, placement, bench, grid, coverage,
         crossings, equiv, macros, parasitics, electrical, slack, corners,
         lvs, constrained, clocks, exceptions, sdc, rtl, power, mutants,
         routing, drc, goals
   FAIL  gatesim      21 of 22 items passed
         fail final/test=scrub,shift_cycles=3000: fails from seed1, seed2,
              seed3, ones: BENCH FAIL: 3525 errors, after: ERROR scrub,
              case cycle 48401: depth event 3271: got 636ba3f79dcdeafd ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.5373 % (at most 2), 31.8 mV at u_phy_right (32.366, 67.96)
         fail drop/VSS: 5.5106 % (at most 2), 38.6 mV at u_phy_left (37.358, 268.84)
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL utena_spm (not signed off): 26 passed; failed: gatesim, ir

Timing
------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup slack
     - hold slack
   * - func, SS
     - +23.3 ps, ``u_intake_right/pop`` to ``u_phy_right/pop``
     - +16.7 ps, ``u_store/win_time[17]`` to ``u_lanes/lane_time[15]/SI``
   * - func, TT
     - +104.8 ps
     - +10.1 ps
   * - func, FF
     - +148.6 ps
     - +4.1 ps, ``u_store/u_right_bank_3/base[7]`` to ``u_fit/step_spread[0]/SI``
   * - shift, SS
     - +721.1 ps
     - +16.7 ps
   * - shift, FF
     - +828.0 ps
     - +4.1 ps

Clocks at SS: mean ``clk`` arrival 375 ps at the port registers, 39.7 ps of
skew, 17.2 ps of port skew, 25.3 ps of clock-pin slew. 58,250 endpoints are
timed and 216 are under an exception.

Other figures: 75,023 placed cells, 54.2% utilization of a 436.3 x 328.3 um
core, 0 router violations, 0 DRC violations beyond the 110,547 markers in
rules that stock blocks also break, 184.8 mW on the workload (162.3 mW of it
in the macros), coverage 99.7% of lines and 98.7% of branches, mutants 93.3%
(90.0% in control logic).

Gate-level simulation
---------------------

Every run passes on the synthesized netlist, and all but one on the routed
netlist. The scrub run raises ``scan_en`` for 3,000 cycles in a quiet gap and
expects every later result unchanged. That holds for the RTL, which has no
scan, but in the routed netlist ``scan_en`` selects the scan input of every
flop, so the state shifts along the chains and the first wrong output comes
one cycle after ``scan_en`` rises. The design does what the specification
says, and the run's expectation holds for the RTL only. The run stays in the
bench and the miss is listed in ``signoff/pending``; a netlist needs a reset
of both domains after shift, which the bench does not do yet.

Correction, from runs R12 and R13: the design did not do what the
specification says. In the routed netlist ``pop`` and ``lane_ctrl`` toggled
at both PHYs during the shift, because their registers were scan flops; see
``mesh-bumps-and-scan-chains``.

IR drop
-------

The worst drops are at the PHYs. Sign-off draws each PHY's 30 mA at the
middle of its four M7 supply pins (the current file shows 3.5 to 4.8 mA in
each pin segment next to that point), which lies 5 to 8 um from the nearest
M8 strap of its net on the 15 um mesh, and 15 um from the bump over the PHY.
The 0.54 um pins, their V7 cuts and the 2 um M9 straps between the bump and
the pin middles carry the whole draw. Away from the PHYs the worst drops are
2.27% (VDD, a clock buffer) and 2.66% (VSS, an SRAM of left bank 3): each
bump's 16 um pad has one strap of its net under it, so each bump feeds the
mesh at a single point.

The configuration also added 3 mW to each SRAM on top of its view, which
already draws 1.345 pJ on each clock edge (2.9 mW at 1.0625 GHz), so each
SRAM was counted at 6 mW against the specification's 3 mW. The addition is
removed after this run.

``make phy-ir`` on this run's files reads 2.08% and 5.51% at the left PHY's
VDD and VSS pins and 4.54% and 2.96% at the right PHY's, each PHY drawing
30.0 mA.

Own checks on R10
-----------------

``make metrics`` (54.2% utilization, SLVT 22.9% of cells, ``clk`` insertion
368 to 414 ps with 46.0 ps of skew at the registers), ``make scan-shift``
(chains 0 to 7 of 1,550 flops and chain 8 of 100, flush and pattern pass),
``make check-keepouts`` (0 misses) and ``make handoff`` passed. ``make phy-ir``
failed as above.
