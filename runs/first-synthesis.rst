First synthesis
===============

Run R1 synthesized the whole design at DPC 4, at SS with the LVT cells first
and SLVT allowed, register names kept, under the functional-mode constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - R5 (c806aba)
   * - logic cells (buffers, ties and macros aside)
     - 64,091
     - 63,404
   * - all standard cells
     - 64,389
     - 63,778
   * - registers
     - 12,470
     - 12,500
   * - standard-cell area
     - 9,442.8 um2
     - 9,400.7 um2
   * - macro area (library)
     - 64,937.7 um2
     - 64,937.7 um2
   * - SLVT share
     - 7.8%
     - 9.9%

The plan expected about 50,000 cells. The store alone is about 38,500 cells,
8,700 of them flops: every bank holds 512 bits of read register, the right
banks a 256-bit scrub hold register, and each of the 20 write paths clears
stale entries of a whole word. The crossbar and decay add about 11,900 cells
(125 decay units of about 65 cells), and the cost array 8,200.

Choice of DISP_PER_CYCLE
------------------------

The size parameter was to be set within 2 to 8 to come nearest 50,000 cells
while keeping 265 M events/s and 21 cycles. A slot with a left event lasts
``max(4, ceil(16 / DPC))`` cycles, so DPC 2 and 3 hold the left rate to one
event every 8 or 6 cycles (133 or 177 M events/s), below the 265 M events/s
target. From 4 to 8 the rate is the same and the cost array only grows (8,200
cells at DPC 4, 14,300 at DPC 8 when synthesized alone). DPC 4 is therefore
both the smallest size that keeps the rate and the one nearest 50,000 cells,
and it stays the default.

What was not run
----------------

Synthesis at DPC 2 and 8 of the whole design was not run; the DPC 8 figure
above is the cost array alone.
