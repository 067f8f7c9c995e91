Timed endpoints in release 1.2
==============================

Sign-off's ``timed_endpoints`` stood at 58,220 in ``runs/signoff.csv``
through release 1.1 and is 47,822 in release 1.2, 10,398 fewer. The cause is
the SRAM clock gates of release 1.2. While ``scan_en`` is high each gate
stays shut (its enable is ``enable & ~scan_en``), so in ``shift`` no SRAM
launches or captures. The SRAM inputs and the read registers' D pins, which
release 1.1 timed in both modes because its SRAM clocks ran free, are now
timed in ``func`` only.

Run and count
-------------

The count comes from ``signoff run signoff/utena_spm.toml --only timing -j 4``
on the release 1.2 layout, whose final DEF equals R36's byte for byte. The
timing group passed (8 checks) and gave the recorded figure again:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 567 s
   figures: period_ns=0.941 setup_slack_ns=0.032464 hold_slack_ns=0.01044 timed_endpoints=47822 ...

Sign-off writes one audit for each mode, at SS only, with a ``timed`` row for
every endpoint the timer reports after the exceptions. The figure is the
number of distinct pairs of mode and endpoint, that is the sum of the two
modes, not their union (30,462) and not a count per corner. Each audit has 47
repeated rows (``core_settings`` and ``ring_snapshot`` D pins, listed once
for each clock), which the figure counts once.

.. code-block:: text

   func   timed rows 30,491, distinct endpoints 30,444
   shift  timed rows 17,425, distinct endpoints 17,378
   sum 47,822, union 30,462, in both modes 17,360

   func   timed                  u_store/u_left_bank_0/u_sram_even/u_ram/wd_in[0]
   func   timed                  u_store/u_left_bank_0/u_sram_even/u_gate/u_icg/ENA
   func   timed                  u_store/u_left_bank_0/half_even[0]$_DFF_P_/D
   shift  unconstrained endpoints u_store/u_left_bank_0/half_even[0]$_DFF_P_/D
   shift  timed                  u_store/u_left_bank_0/half_even[0]$_DFF_P_/SI

In ``shift`` the audit lists all 5,120 read register D pins as unconstrained
endpoints, since nothing launches into them. The ``constrained`` check
accepts them because ``func`` times them. The SRAM inputs are not listed at
all, because the timer reads their only clock as stopped. A query of the
timer's constant values on the same layout, with ``scan_en`` and
``test_mode`` at 1, gave 0 at every SRAM gate's output and at ``ce_in``, and
no constant at ``wd_in``, ``addr_in`` and ``we_in``.

.. list-table:: Endpoints by mode, release 1.2 layout at SS
   :header-rows: 1

   * - endpoints
     - ``func``
     - ``shift``
     - difference
   * - SRAM ``wd_in``
     - 5,120
     - 0
     - 5,120
   * - SRAM ``addr_in``
     - 160
     - 0
     - 160
   * - SRAM ``we_in``
     - 20
     - 0
     - 20
   * - SRAM ``ce_in`` (0 in ``shift``)
     - 20
     - 0
     - 20
   * - SRAM clock gate enables (new in 1.2)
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
   * - D pins of ``pop``, ``lane_ctrl`` and the drop pulses (0 in ``shift``)
     - 20
     - 0
     - 20
   * - SI pins fed by an intake entry register
     - 12
     - 0
     - 12
   * - SI pins of the first flop of each chain (``scan_in`` at 0 in ``func``)
     - 0
     - 9
     - -9
   * - ``scan_out`` ports (0 in ``func``)
     - 0
     - 9
     - -9
   * - timed in both modes
     - 17,360
     - 17,360
     - 0
   * - total
     - 30,444
     - 17,378
     - 13,066

The intake rows are not part of the change. The timer reads the intake entry
gates as shut in ``shift`` (output 0 in the same query), because their
functional enable is held at 0 and the gate's test enable, high in shift, is
not counted. The chains do shift through these registers, and every scan hop
into and out of them is timed in ``func`` on the same clock tree. The
intake RTL is the same in both releases.

Release 1.1 against release 1.2
-------------------------------

The 58,220 is R30's figure, which ``runs/signoff.csv`` has held since
eeb5d3a. R31 passed the ``record`` check, which holds the figure within 2%
of that, and its own count was not kept. No sign-off folder of R30 or R31
is left, so release 1.1 is reckoned from what changed in the RTL. In release
1.1 the SRAMs had no gate and ``ce_in`` was already ``enable & ~scan_en``.

.. list-table::
   :header-rows: 1

   * - term
     - endpoints
   * - ``shift`` no longer times ``wd_in``, ``addr_in`` and ``we_in``
     - -5,300
   * - ``shift`` no longer times the read registers' D pins
     - -5,120
   * - ``func`` times the 20 new gate enables
     - +20
   * - ``ce_in``, held at 0 in ``shift`` in both releases
     - 0
   * - expected change
     - -10,400
   * - recorded change, R30 to release 1.2
     - -10,398

Against the 10,440 that the SRAM inputs and read registers give on their
own, 20 of the 42 are the ``ce_in`` pins, which no release timed in
``shift``, and 20 are the new gate enables that ``func`` gains. That leaves
2, which were not traced. The layouts of releases 1.0 and 1.1 gave 58,250
(R11), 58,207 (R14), 58,198 (R20) and 58,220 (R30), so the figure moves by
tens between layouts of the same RTL. The chain order is a likely source,
because the scan hops that leave an intake entry register (12 here) and the
first flops of the chains depend on how each layout is stitched.

Not checked
-----------

- The per-mode and per-category counts of R30 and R31, whose audits are
  gone. The release 1.1 column above is reckoned, not counted.
- The last 2 endpoints of the fall.
- The TT and FF corners, which sign-off does not audit.
