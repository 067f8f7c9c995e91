Sign-off timing on the first clean route
========================================

Run R8 is ``signoff run signoff/utena_spm.toml --only timing`` on the routed
layout of run R7 (commit b5d585c), with parasitics extracted by sign-off, in
both modes at SS, TT and FF. No other group was run.

.. code-block:: text

   PASS  parasitics   3 of 3
   FAIL  electrical   12 of 13
         fail port_buffers: 22 ports meet logic with no buffer or pad between:
              core_rst_n, m_axis_tready, ring_in_data[0], ring_rst_n, scan_in[0] and 17 more
   FAIL  slack        33 of 36
         fail hold/shift/SS: -0.065234 ns, scan_in[4] to
              u_store/u_right_bank_1/half_even[76]/SI; 9 of 27702 endpoints miss
         fail hold/shift/TT: -0.051658 ns, same path
         fail hold/shift/FF: -0.043197 ns, same path
   PASS  corners      11 of 11
   PASS  constrained  19 of 19
   PASS  clocks       16 of 16
   PASS  exceptions   3 of 3
   PASS  sdc          23 of 23

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup slack
     - hold slack
   * - func, SS
     - +26.7 ps
     - +18.4 ps
   * - func, TT
     - +108.2 ps
     - +11.0 ps
   * - func, FF
     - +151.4 ps
     - +1.7 ps
   * - shift, SS
     - +661.9 ps
     - -65.2 ps
   * - shift, FF
     - +793.9 ps
     - -43.2 ps

Clock figures at SS: mean ``clk`` arrival 371 ps at the registers, 70.5 ps of
skew, 32.5 ps of skew at the port registers, 27 ps of clock-pin slew.

Diagnosis
---------

The functional mode meets setup and hold at every corner, with 1.7 ps of
hold at FF on the thinnest path. The shift misses are the nine paths from the
``scan_in`` ports to the first flop of their chains: the flow reads the
functional constraints, which hold ``scan_in`` at 0, so no stage ever repairs
hold on them, and the port's zero minimum input delay lands about 65 ps
before the flop's hold window closes behind a 370 ps clock tree. The fix is
hold repair under the shift constraints (or with ``scan_en`` and ``scan_in``
left free) before routing. The port-buffer miss is the flow inserting no
buffer at the input and output ports; ``buffer_ports`` after placement, with
``insert_buffer`` for the ports under case analysis, is the fix. Both stand
in ``signoff/pending``.
