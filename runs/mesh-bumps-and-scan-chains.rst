Dense mesh, aligned bumps, PHY registers out of the chains
==========================================================

Runs R12 to R14 close the two misses of the first whole sign-off run (R11):
the static drop at the PHY supply pins, and the scrub run on the routed
netlist. The second turned out to hide a fault of the scan netlist. Run R14
is the whole sign-off on the result: ``SIGNOFF OPEN``, with 27 checks passed
and only the scrub run open.

Static drop at the PHY pins (R12)
---------------------------------

In R11 the PHY pins dropped 4.54% (VDD, right PHY) and 5.51% (VSS, left PHY)
against 2%. Sign-off draws each PHY's 30 mA at the middles of its M7 supply
pins, four of each rail, 0.54 um wide and as tall as the PHY. With the M8 and
M9 mesh at 15 um pitch per rail, the nearest M8 strap of a rail lay 5 to 8 um
along those pins. At the platform's M7 resistance a 0.54 um pin has about
0.74 ohm per um, and each pin carries 7.5 mA, so that length of pin is most of
the drop.

Layout R12 (commit 9d7e8b5) has the mesh at 6 um per rail, the densest that
2 um straps allow with their 1 um spacing. A strap of each rail then passes
within 0.7 um of the pin middles of both PHYs (right PHY: VDD 0.36 um, VSS
0.64 um; left PHY: VDD 0.52 um, VSS 0.48 um). Signal layers are M1 to M7 and
unchanged, so placement and routing came out as before: setup +21.2 ps and
hold +18.1 ps at SS in the flow, 0 router violations.

``signoff run signoff/utena_spm.toml --only power,ir`` on R12:

.. list-table::
   :header-rows: 1

   * - bumps
     - VDD
     - VSS
   * - array and one extra VDD and VSS bump over each PHY (as in R11)
     - 1.42% at a clock buffer
     - 1.55% at ``u_phy_right``
   * - array aligned to the PHYs, no extra bumps (commit cc66c5a)
     - 1.77% at ``u_phy_left``
     - 1.58% at ``u_phy_right``

The extra PHY bumps of R11 stood 5 and 16 um from bumps of the array, so
their 16 um pads overlapped, one of them a pad of the other rail. They were
removed. The array alone is now aligned so that a VSS bump stands at the
height of the PHY pin middles over the VSS pins at 30 and 40 um, and VDD bumps
25 um above and below it over the VDD pins at 5 and 15 um; two VDD and three
VSS bumps lie over each PHY. The worst VDD drop rises from 1.42% to 1.77%,
now at the left PHY, which leaves 0.23 points of margin.

The scrub run and the scan netlist (R13)
----------------------------------------

R11 read the scrub run's failure on the routed netlist as a bench expectation
that holds for the RTL only: the run raises ``scan_en`` in a quiet gap and
expects every later result unchanged. To show the netlist after a shift, the
bench gained the run ``scan_reset`` (commit 520e53d): ``scan_en`` and
``test_mode`` high for 3,000 cycles, lowered inside a ring reset and a longer
core reset, then traffic checked against the model.

On the routed netlist of R12 it failed from the second cycle of the shift:
``pop`` and ``lane_ctrl`` toggled at both PHYs (3,297 errors). The scrub
run's log shows the same errors among its 3,528. The specification has
``scan_en`` hold those pins at 0; their registers do that through their D
logic, which a scan flop bypasses in shift. R11's record says the design does
what the specification says: that was wrong for the routed netlist.

Layout R13 (commit 2e3d70b) keeps the 18 registers that drive PHY inputs as
plain flops outside the chains. The scan swap finds them by query, through
inverters and buffers back from the PHYs' input pins, and the floorplan check
allows exactly those outside the chains. The chains are 1,547 and 1,548 flops
long, and chain 8 has 100. The new placement came out with setup +26.8 ps,
hold +22.3 ps at SS and +8.6 ps at FF in the flow, 0 global-route overflow
and 0 router violations, 75,425 cells, 10.8% SLVT.

On R13, ``scan_reset`` passes on both netlists, and the scrub run fails with
1,307 errors, the first a depth event one cycle after ``scan_en`` rises, with
no pin error during the shift. The scrub run stays in the bench as written
and in ``signoff/pending``.

The whole sign-off on R13 (R14)
-------------------------------

Run R14 is ``signoff run signoff/utena_spm.toml -j 12 --record`` on layout
R13 with the configuration of commit b3760c6, every check in both modes at SS, TT and
FF. It took 32 minutes.

.. code-block:: text

   PASS  lock, size, structure, design, placement, bench, crossings, equiv,
         coverage, grid, parasitics, electrical, corners, slack, macros, lvs,
         constrained, clocks, exceptions, sdc, power, rtl, routing, mutants,
         ir, drc, goals
   OPEN  gatesim      23 of 24 items passed
         fail final/test=scrub,shift_cycles=3000: fails from seed1, seed2,
              seed3, ones: BENCH FAIL: 1307 errors, after: ERROR scrub,
              case cycle 48401: depth event 3271: got 434beebf94af95aa ...
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN utena_spm (not signed off): 27 passed; open: gatesim

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup slack
     - hold slack
   * - func, SS
     - +27.3 ps, ``u_intake_right/pop`` to ``u_phy_right/pop``
     - +21.7 ps, ``u_phy_right/rx_word[14]`` to ``u_intake_right/port_word[14]``
   * - func, TT
     - +107.2 ps
     - +15.6 ps
   * - func, FF
     - +151.8 ps
     - +8.1 ps, ``u_packer/g_entry[4].entry_data[57]`` to ``u_packer/m_axis_tdata[17]/SI``
   * - shift, SS
     - +686.5 ps
     - +10.3 ps
   * - shift, FF
     - +811.8 ps
     - +3.2 ps, ``scan_in[8]`` to ``u_ring/ring_out_data[5]/SI``

IR drop: 1.77% VDD at ``u_phy_left`` and 1.58% VSS at ``u_phy_right``, within
2%. Power 123.8 mW on the workload at TT. Port skew 24.4 ps at SS (limit
47.1 ps), clock-pin slew 32.1 ps at TT. Coverage 99.7% of lines and 98.7% of
branches; mutants 93.3% (90.0% in control logic), with the same four
survivors as before. DRC: 0 violations beyond the 157,750 markers in 15 rules
that stock blocks also break; 80,614 of them are V7.M8.AUX.2 at the cuts
between the M7 straps and the denser M8 mesh (110,547 markers in R11).

The project's own checks on R13, after R14: ``make check-keepouts``,
``metrics`` (54.2% utilization, 10.8% SLVT, ``clk`` insertion 351.6 to
418.0 ps with 66.4 ps of skew), ``scan-shift`` (every chain flushed and
patterned), ``phy-ir`` (1.77% and 1.08% at the left PHY, 1.49% and 1.58% at
the right PHY, each at 30.0 mA), ``four-state``, ``dpc-builds`` (21 and 15
cycles) and ``handoff`` all pass.

What was left
-------------

- The scrub run stays open: its expectation holds for the RTL only.
- Hold in shift at FF is +3.2 ps, on the path from ``scan_in[8]`` to the
  first flop of chain 8.
- Skew among the ``clk`` registers rose from 41 to 66 ps with the new
  placement; the limit is 94 ps.
