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

Clock step
----------

Kept as in release 1.1, the clock step would have taken the SRAM clock pins
off ``clk`` after the tree and joined them to a free tree net, bypassing the
gates, and left to the tree builder the gates would have been balanced like
registers, clocking the SRAMs about 190 ps late. The gates' clock pins now
come off ``clk`` before the tree, and each bank's two gates hang on the
bank's macro clock buffer, whose tree net and size are chosen for the lead
measured at ``u_ram/clk`` through the gate. The placement preview gives the
gate pins a latency of the lead plus the gate's 45 ps. Each gate is an ICGx5,
for the 60 ps clock pin slew that sign-off allows at TT. After the tree and
after the ECO the flow stops unless every ``u_ram/clk`` is alone on its own
gate; ``make metrics`` runs the same check on the final layout and fails its
damaged copy, in which one SRAM is clocked around its gate.

Two faults of the flow showed on the gated netlist. Legalization after the
tree moved a setup repair buffer 330 um (the packer's ``out_room`` net, -761
ps) and the repair that followed cost about 2,000 cells, so a second setup
repair and legalization now follow the first. A clock inverter in a scan hop
broke the chain restitching, which now accepts CKINV cells.

PHY inputs
----------

The PHY's window of setup at SS and hold at FF is 35 to 60 ps wide on each
``pop`` and ``lane_ctrl`` pin. Trial layouts with the PHY lead at 0 or with
the PHY clock pin on its port registers' leaf were worse than the 68 ps lead.
Hold repair's LVT hold cells take about twice their FF delay from SS setup,
and SLVT hold cells less (HB4: 64 ps at SS for 35 ps at FF, against 79 and
40 ps in LVT). Hold repair now leaves the PHY input paths to the ECO, which
on the extracted wires strips earlier padding, splits other loads off the pin
net, and chooses for each pin the size of the launching register and an SLVT
padding at the last inverter, for 10.5 ps of hold at FF with the most setup.
Rerouting moved these holds by up to 10 ps, so after the route the ECO
chooses the thresholds of the inverter, the pads and the register again,
with one small SLVT pad where hold still falls short. This replaces the
release 1.1 trim of each PHY's clock buffer. The ECO's setup aim is 33 ps,
the 30 ps goal plus the 3 ps by which sign-off read setup worse than the flow
on R31.

Run R32
-------

R32 is the flow of commit 199e5cb (the RTL of 3b424b8) in the working build,
signed off with the configuration of release 1.1: 29 checks passed and
``record`` failed, since the power is no longer R30's. The drop run of
``signoff/utena_spm_drop.toml`` on the same layout, with 1.404 mW added to
each SRAM, gave 1.53% of VDD and 1.62% of VSS and passed ``ir``. The workload power came within 0.2%
of the estimate, and each SRAM within 1%:

.. code-block:: text

   power_mw 95.776  (estimate 95.9)
   u_store/u_left_bank_2/u_sram_even/u_ram   1.5965 mW (estimate 1.5903)
   u_store/u_right_bank_2/u_sram_odd/u_ram   1.7166 mW (estimate 1.7094)

.. list-table:: R31 against R32
   :header-rows: 1

   * - figure
     - R31
     - R32
   * - power at TT mW (internal, switching, leakage)
     - 123.5 (69.2, 9.6, 44.7)
     - 95.8 (41.5, 9.6, 44.7)
   * - power by group mW (clock, sequential, combinational, macros)
     - 4.6, 7.6, 8.9, 102.3
     - 4.6, 7.6, 8.7, 74.8
   * - each SRAM mW
     - about 3.0
     - 1.597 to 1.717
   * - drop with each SRAM at 3 mW or more
     - 1.68% VDD / 1.62% VSS
     - 1.53% VDD / 1.62% VSS (drop run)
   * - setup at SS / hold at FF ps
     - +30.9 / +10.0
     - +32.5 / +10.4
   * - standard cells, cell area um2
     - 67,938, 10,655
     - 67,480, 10,618
   * - hold buffers (census), SLVT
     - 2,204, 7.2%
     - 2,210, 6.4%
   * - ``clk`` insertion ps, register skew ps
     - 384.2 to 439.9, 55.7
     - 376.4 to 424.8, 48.3 (sign-off 45.7)
   * - setup into the PHYs at SS ps, FF hold ps
     - +33.6, +10.0
     - +32.5 (right), +42.8 (left), +10.4

The SRAM leads after routing were 35.3 to 82.5 ps at SS and 14.2 to 37.4 ps
at FF (``make metrics``). Left bank 4 hangs on a high tree net, since the
lower nets near it gave less lead, and its 82.5 ps costs setup that its reads
have to spare. Every project script passed on R32 except ``make handoff``,
whose read-back missed its bound on the ``m_axis`` inputs (11.7 ps at SS) and
the ring inputs (7.7 ps).

SRAM clock arrival at FF
------------------------

In R29 sign-off clocked a left bank 1 SRAM about 10 ps later at FF than the
flow did, and the ECO has since padded the SRAM inputs against 7.5 ps more
hold uncertainty at their clock pins. A comparison of the two timers'
reports of the same SRAM clock path, stage by stage on R32's layout, put the
difference in the parasitics. The router's own extraction reads the upper
clock tree about 10% lighter than OpenROAD's extraction with the same rules,
which sign-off uses, and most other nets about 8% heavier (median 0.924 of
the flow's capacitance in sign-off; ``clknet_0_clk`` 16.88 fF in sign-off
against 15.05 fF), while resistance agrees within 1.3%. Cell delays, pin
loads and derates agree for equal parasitics. With the router's extraction
the flow clocked the SRAMs at FF 3.4 to 7.8 ps earlier than sign-off, and on
left bank 1's odd SRAM it read 24.8 ps of hold at ``wd_in[29]`` where
sign-off read 22.1 ps; with sign-off's extraction the arrivals agreed within
0.75 ps and that hold within 0.03 ps. The same
difference put the hand-off models' port read-back 6 to 8 ps off sign-off:
sign-off's timer, given the flow's SPEF, reproduced the models' data path
stage for stage.

Run R33, a trial flow, extracted the routed layout in OpenROAD, as sign-off
does, and dropped the extra uncertainty. Its ECO kept 32.9 ps of setup and
10.1 ps of FF hold (sign-off's timing: 32.9 ps and 10.1 ps in both modes,
the worst SRAM input hold 16.6 ps in both tools), but its threshold recovery moved no cell back to LVT. In every round
the worst setup fell by about 1 ps (to 31.96 ps at ``u_cost/cost_best[4]``
against 32.93 ps before the first round), so the round was taken back whole,
and the layout kept 9,039 SLVT cells (13.4%, over the 12% target). Reading
the parasitics again after each swap and counting the drivers of a cell's
inputs in its slack did not change that, and the cause was not found. The trial was
not adopted: release 1.2 keeps the router's extraction and the 7.5 ps of
SRAM hold uncertainty in the ECO, and the hand-off models read sign-off's
extraction instead (below). Moving the flow to sign-off's extraction, with a
threshold recovery that works on it, is left open.

Hand-off read-back
------------------

On R32's layout ``make handoff`` missed its 6 ps bound on the ``m_axis``
inputs (11.7 ps at SS) and the ring inputs (7.7 ps). The capture registers
of ``m_axis_tready`` do not spread: the 31 packer flops sit on three leaves
under one branch, within 1.3 ps of each other early and late, so a leaf of
their own would move them by less than 1 ps. Two terms made the miss. The
router's timer, which writes the models, times a gate's inputs that carry one
signal as switching together, and added 10.55 ps on an AO332 with A2 and A3
on one net in the ``m_axis_tready`` setup path; sign-off's timer takes them
one by one. The models now set the router to do the same, which took the
``m_axis`` inputs to 6.1 ps. The rest was the two extractions: the models
were written from the flow's parasitics and sign-off timed its own. The
models now read sign-off's parasitics of the same layout, and the session
stops unless sign-off's report names the hash of the DEF being handed off.
The hand-off SPEF is sign-off's too. The bound stays at 6 ps.

.. code-block:: text

   ports SS: group        error    w     ports FF: error    w
   m_axis inputs           -1.8  24.9              -1.8  16.2
   m_axis outputs           2.3  25.3               2.3  16.9
   ring inputs             -0.2   8.5              -0.2   5.1
   ring outputs             0.5   8.8               0.2   5.4

The check still rejects its three bad inputs, each for its own reason. It
pairs each group's worst setup with its worst hold, which may be different
ports. Taken one port at a time, the output errors range from -4.0 to
+4.6 ps, which the group figures do not show.

Release runs R35 and R36
------------------------

R34 signed R32's layout off again with the goals of release 1.2 and
``--record``, which wrote ``runs/signoff.csv``: ``SIGNOFF PASS utena_spm: 29
passed; not applicable: frozen, antenna, levels, faults, record``, with the
lock compared.

R35 is ``make release`` in a fresh clone of 8917314, placed where the
lock can be compared. The flow rebuilt R32's final DEF byte for byte, and
sign-off gave ``SIGNOFF PASS utena_spm: 30 passed; not applicable: frozen,
antenna, levels, faults``, lock and record passed. The drop run then stopped
at once, since sign-off refuses the release bars on a run of chosen checks::

   SIGNOFF ERROR: a release runs every check: drop --only

The drop run now takes no release bars (5754180), and R36 is ``make release``
in a fresh clone of 5754180.

R36 rebuilt the same final DEF byte for byte and passed every step:

.. code-block:: text

   SIGNOFF PASS utena_spm: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  ir           2 of 2 items passed, 796 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PARTIAL utena_spm_drop (not signed off): 6 passed; ...
   Percentage drop  : 1.53 %        (VDD, drop run)
   Percentage drop  : 1.62 %        (VSS, drop run)
   METRICS PASS, SRAM POWER PASS, SRAM GATES PASS, SCAN SHIFT PASS,
   PHY IR PASS, PHY PORTS PASS, FOUR-STATE PASS, check_handoff: passed

The drop run is a run of chosen checks, so sign-off calls it partial; its
``ir`` check and all five goals passed, with 123.9 mW in the block once each
SRAM carries its 1.404 mW. ``make dpc-builds`` gave 21 cycles at DPC 2 and
15 at DPC 8, with 265.3 M events/s on each sensor at DPC 8, and the
hand-off read-back agreed within 2.3 ps in every group at SS and FF.

Not run or left open: the insertion and PHY targets (pending list), the
flow on sign-off's extraction (R33), chip workloads at other access rates,
and chip-level use of the views.
