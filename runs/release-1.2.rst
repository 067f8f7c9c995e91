Release 1.2: gated SRAM clocks
==============================

Release 1.1 (run R31) drew 123.5 mW on the workload at TT, and its 20 SRAMs
drew 3.0 mW each of it. The SRAM's Liberty view charges 1.345 pJ on every
clock edge whatever ``ce_in`` is, and the macro clocks ran free, while on the
workload a macro is accessed in about half of the cycles. Release 1.2 gates
each macro's clock by its access, which changes the RTL after its freeze at
035f88a. The reason is R31's power report. The function, the outline, the
locked limits and the tests are unchanged.

Estimate before the measuring run
---------------------------------

``make sram-estimate`` runs the bench's workload on the RTL with a counter
bound into each SRAM wrapper, over sign-off's power window of R31 (0 to
17,460 ns, 18,555 rising edges of ``clk``). Each macro's internal power of
R31 is scaled by its accessed share, its switching and leakage are kept, and
the 20 gates (ICGx5 at TT) are added. The right banks are accessed a little
more, because the right surface is read for every left event's window too.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - accessed cycles
     - share
     - expected mW each
   * - left banks 0 to 4, even and odd
     - 9,378 to 9,537
     - 50.5 to 51.4%
     - 1.590 to 1.614
   * - right banks 0 to 4, even and odd
     - 9,625 to 10,016
     - 51.9 to 54.0%
     - 1.638 to 1.709

The SRAMs' internal power falls from 57.4 mW to 29.8 mW, so the block is
expected at 123.5 - 27.7 + 0.05 = 95.9 mW. The clock nets' own switching,
which moves from the macro pins to the gate inputs, is not counted.
``make sram-power`` holds each SRAM of a sign-off run's power table within
10% of this estimate.
