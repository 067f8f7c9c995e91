# Utena-SPM

Utena-SPM is the stereo event-matching engine of an event-camera vision
processor. Two 320x240 event sensors feed it through two sensor-link PHYs on
the west edge. Every event updates its sensor's time surface, held in 20
SRAMs, and every left event gathers a 5x5 window from both surfaces, scores 16
disparities by the sum of absolute differences, takes the minimum and refines
it by a parabolic fit. Results leave on the east edge as 64-bit depth events
on AXI4-Stream. The block is one flat level, `utena_spm`, in ASAP7 at
1.0625 GHz (941 ps), with about 59,500 cells by synthesis, 20
`fakeram7_256x256` macros and two `slink_phy` macros.

`rtl/` holds the RTL of release 1.6: release 1.2's, with the `STATUS` change
of release 1.3 and the mends of release 1.6. `tb/` holds the testbench, and
`eco/tb.patch` the release 1.3 change to it, which make applies to a copy of
`rtl/` and `tb/` under `build/eco/src` whose design file every level's bench
and checks take. The base, the 2:1 derivative and the 1.125 GHz speed grade
are each laid out from `rtl/`.

![Routed base layout, run R70](doc/images/routed.png)

Routed base layout of run R70: the PHYs against the west edge with their
halos, left banks in the north row, right banks in the south row, left bank
4 and right bank 4 in the middle row beside the cost array. The placed layout
and the placement's congestion estimate are in `doc/images/placed.png` and
`doc/images/congestion.png`.

## Release 1.6

Release 1.6 mends five faults of the release 1.5 function, each with a case
in `tests/cases/` and a run in `make fault-runs` that first fails on a copy
with its fault put back (Utena-SPM design review, Faults of the release 1.5
function):

- a core reset shorter than a `ring_clk` period left the engine never ready;
- `scan_en` high with `test_mode` low opened the clock gates and corrupted
  the intakes' time base;
- a time-high word more than 2^31 us after the scrubber time did not clear
  the surfaces;
- a rule 2 wait could end before a pass that started after the move;
- a paired slot judged its second event against the scrubber time before
  the first event moved it.

The release 1.3 `STATUS` change is now part of `rtl/`, so every level is laid
out again and the metal-only change is no longer built. Its scripts stay in
the tree (`flow/metal_eco*.tcl`, `flow/metal_eco.mk`, `scripts/eco_diff.py`,
`scripts/eco_change_tcl.py`, `scripts/layer_compare.mk`,
`constraints/utena_spm_eco.sdc`, `signoff/utena_spm_eco*.toml` and
`eco/rtl.patch`), outside the build and CI, and run with the Makefile of
commit 48693ae. The hand-off views are the base's, and their SDCs are
flattened from the modes of the layout's own sign-off configuration.

Run R70 is the whole sign-off of each layout of commit 8871150's flow
(`--record`, which writes `runs/signoff.csv`), with its drop run at the
specification's condition. Every sign-off check but `goals` passes on all
three, `goals` fails on the base and the derivative on the rows below, and
every project script passes on each layout, with the rows of
`signoff/pending` reported as open:

| level | sign-off verdict | open goals of earlier releases |
|---|---|---|
| base `utena_spm` | `SIGNOFF FAIL utena_spm: 28 passed; failed: goals` | placed cells 69,896 against 68,962 |
| derivative `utena_spm_wide` | `SIGNOFF FAIL utena_spm_wide: 28 passed; failed: goals` | placed cells 70,978 against 69,107; setup +24.5 ps and FF hold +5.4 ps against +30 and +8.7 ps (left PHY `lane_ctrl`) |
| speed grade `utena_spm_fast` | `SIGNOFF PASS utena_spm_fast: 29 passed` | none |

So the speed grade is signed off, and the base and the derivative are not:
they meet the specification's locked limits and every sign-off bar, but miss
targets that releases 1.3 and 1.4 set on their cell count, hold buffers and,
for the derivative, its setup and hold margins. The mended RTL has 237 more
cells than release 1.2's at synthesis, where release 1.3 left 34 cells of
headroom, and the tree that holds the base's +30 ps of setup costs hold
cells at two SRAM banks (run record release-1.6, with the tries). The drop
runs passed `ir` and their goals: 1.75% (base), 1.63% (derivative)
and 1.62% (grade). No `make release` run was made of this release, so the
release bars were not run either. The failed goals were written into
`signoff/pending` after the runs, and no run has been made with those rows
in the list.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV, 28 ps setup and 8 ps hold
uncertainty; hold also at FF. The figures are those of run R70 on the base,
from sign-off unless a project script is named.

| target | specification's limit or release target | measured (R70) |
|---|---|---|
| core clock setup at SS | 941 ps; +30 ps (release 1.3) | +35.6 ps (`u_store/win_now[1]` to `u_lanes/lane_left_value[118]`) |
| hold, both modes | no violation; +8.7 ps at FF (release 1.3) | +24.4 ps at SS, +9.0 ps at FF |
| PHY port paths | 612 ps each way at SS and FF | met; setup into the PHYs 39.1 ps (right `lane_ctrl[6]`) and 49.2 ps (left), FF hold 9.0 ps; target 60 ps open (`make phy-ports`) |
| port skew, clock slew | sign-off's clock limits | 15.8 ps, 31.9 ps; clocks check passes |
| `clk` register skew | at most 60 ps | 42.0 ps (sign-off), 38.0 ps (`make metrics`) |
| `clk` insertion at SS | at most 470 ps; target 380 ps | 394.1 to 432.1 ps; target open (`make metrics`) |
| sustained rate per sensor, latency | at least 265 M events/s, at most 21 cycles | 265.3 M events/s each, 17 cycles (DPC 4); 21 at DPC 2, 15 at DPC 8 (`make dpc-builds`) |
| power on the workload at TT | at most 100 mW (release 1.3) | 96.75 mW |
| static drop, each SRAM at 3 mW or more, PHY pins included | at most 2%; 1.91% (release 1.3) | 1.75% VDD, 1.62% VSS; at the PHY pins at most 1.53% VDD and 1.62% VSS (`make phy-ir`) |
| standard cells without taps, fill and spares; area with spares | 68,500, 11,200 um2 (release 1.3) | 69,434 (open, `census:cells_target`), 10,873 um2; 59,484 by synthesis |
| placed cells in sign-off, spares included | at most 68,962 (release 1.3) | 69,896 (open, `utena_spm:goals:placed_cells`) |
| hold buffers, SLVT share | at most 3,000, 12% (release 1.3); SLVT at most 32% | 3,053 (open, `metrics:hold_buffers`), 8.4% |
| outline | about 4:3 at 53% starting utilization, die at most 151,000 um2 | die 442.8 x 334.8 um (148,249 um2), 54.4% placed |
| spare cells | every register within 50 um of each kind | 462 in 33 groups, worst 45.1 um |
| router violations, DRC, LVS | clean | 0; 0 beyond the rules stock blocks break; LVS passes |
| PHY keep-outs | no cell or foreign wire in a PHY or its halo | none (`make check-keepouts`) |
| gate-level simulation, coverage, mutants | every run on both netlists; 90%; 85% of 30, 70% of 20 | passed; passed; 29 of 30, 18 of 20 |
| scan shift, four-state | every chain; no control output unknown | 8 chains of 1,551 or 1,552 and one of 100; passed (`make scan-shift`, `make four-state`) |

## The 2:1 derivative

`utena_spm_wide` (release 1.4) is the same function in base layers of its
own in a 540.0 x 274.3 um die, for a slot at most 280 um high (`make
wide-layout`, `signoff/utena_spm_wide.toml`; Utena-SPM specification,
Derivative in a 2:1 outline).

![Routed derivative, run R70](doc/images/routed_wide.png)

| target | limit or release target | derivative (R70) |
|---|---|---|
| setup at SS / hold at FF, both modes | met; +30 / +8.7 ps (release 1.4) | +24.5 / +5.4 ps at the left PHY's `lane_ctrl` (open) |
| placed cells in sign-off (without spares) | at most 69,107 (68,645) (release 1.4) | 70,978 (70,530) (open) |
| cell area with spares | at most 11,200 um2 | 10,978 um2 |
| `clk` register skew | at most 60 ps | 28.4 ps (sign-off), 34.5 ps (`make metrics`) |
| power on the workload at TT | at most 100 mW | 96.95 mW |
| static drop, each SRAM at 3 mW or more, PHY pins included | at most 1.91% | 1.49% VDD, 1.63% VSS (at the right PHY) |
| hold buffers, SLVT share | at most 3,000, 12% | 3,129 (open), 6.7% |
| latency, rate | 21 cycles, 265 M events/s | 17 cycles, 265.3 M events/s |
| `clk` insertion | 380 ps | 387.9 to 422.4 ps (open) |
| DRC, LVS | clean | clean |

## The 1.125 GHz speed grade

`utena_spm_fast` (release 1.5) is the same function in base layers of its
own in the base's 4:3 die, at an 889 ps core clock for a chip that runs at
1.125 GHz (`make fast-layout`, `signoff/utena_spm_fast.toml`; Utena-SPM
specification, Speed grade at 1.125 GHz). It takes the PHY macro's figures at
889 ps as given, which its views do not state (Utena-SPM integration notes,
The 1.125 GHz speed grade).

![Routed speed grade, run R70](doc/images/routed_fast.png)

| target | limit | grade (R70) |
|---|---|---|
| core clock setup at SS | 889 ps | +10.0 ps (right PHY `pop`) |
| hold, both modes | no violation | +21.3 ps SS, +0.8 ps FF |
| rate per sensor, latency | at least 280 M events/s, at most 21 cycles | 280.9 M events/s each, 17 cycles |
| power on the workload at TT | at most 104 mW | 99.77 mW |
| static drop, PHY pins included | at most 2%, each SRAM at 3.18 mW | 1.53% VDD, 1.62% VSS |
| cells without taps, fill and spares; area with spares | at most 72,000; 11,800 um2 | 70,450; 11,054 um2 |
| `clk` register skew | at most 60 ps | 32.1 ps (sign-off), 33.1 ps (`make metrics`) |
| `clk` insertion at SS | at most 444.5 ps (target 380) | 397.4 to 430.5 ps (target open) |
| hold buffers, SLVT | at most 3,500, 32% | 2,353, 6.2% |
| spare cells | every register within 50 um of each kind | 630 in 45 groups |
| DRC, LVS | clean | clean |

The scan flops shift only while `scan_en` and `test_mode` are both high,
through one AND gate that the layout adds, and the clock gates' test enable
is the same AND of the two in the RTL, so with `test_mode` low the netlist
does what the RTL does for either value of `scan_en`; the equivalence proof
covers that. The SRAM gates stay closed while `scan_en` is high. A scripted
ECO stage repairs the routed database before fill in every build, pads each
PHY input for its hold, moves or resizes late register clock gates, and moves
SLVT cells back to LVT where setup allows. What the release leaves to the
chip or to a later release is listed in `doc/release_notes.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's self-check, synthesis and the source
copy (`make eco-source`), the testbench, mutants and coverage under sign-off
(`signoff run signoff/utena_spm.toml --only
lock,design,bench,mutants,coverage`), the fault runs (`make fault-runs`), the
builds at DPC 2 and 8, the four-state run, and the SRAM gate checker on every
bench run. It then takes the base through placement, checks the floorplan
and the scan chains, proves the placed netlist equal to the RTL and runs the
early sign-off on the placed DEF. The derivative and the speed grade are
placed side by side, and each has its floorplan checked, its placed netlist
proved equal to the sources in a folder of its own and its early sign-off
run (`make wide-ci`, `make fast-ci`).

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/synth/utena_spm.v` |
| `make floorplan`, `make place` | floorplan, power grid, scan swap, placement and scan stitch into `build/layout/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves the last netlist equal to the RTL |
| `make bench` | the testbench and mutants under sign-off |
| `make fault-runs` | the runs of the faults mended in release 1.6, each first failed on a copy with its fault put back |
| `make eco-source`, `make eco-bench` | the source copy with the bench change of release 1.3, and every bench run of its design file in the simulator |
| `make early` | early sign-off on the placed DEF |
| `make dpc-builds` | latency and rate of builds at DPC 2 and 8 |
| `make four-state` | four-state run of the resets, which also reads `STATUS` after each reset, after failing the bad copies `tests/cases/four_state_bad_*.patch` |
| `make model-check` | the reference model's self-check against every case |
| `make cts`, `make route`, `make eco`, `make finish`, `make gds` | clock tree, routing, the ECO on the routed database, fill and the GDS |
| `make check-keepouts` | PHY keep-outs of the routed layout |
| `make metrics` | utilization, SLVT share, clock insertion and skew of the routed layout |
| `make scan-shift` | flush and pattern through every scan chain of the routed netlist |
| `make scan-timing` | setup and hold of every scan chain segment at SS and FF in shift, on the routed layout |
| `make phy-ir` | static drop at the PHY supply pins, from the drop run's files |
| `make sram-estimate`, `make sram-power` | each SRAM's expected power from the RTL's workload run, and a sign-off power table held within 10% of it |
| `make sram-gates` | all 12 bench runs with a checker of the SRAM clock gates bound in |
| `make census` | the routed cells by cause, and the hold buffers by stage and pin |
| `make phy-ports` | worst setup and hold of each PHY pin group at SS and FF, and each PHY input pin's window, from the whole sign-off run's files |
| `make phy-views` | the PHY views written again, which sign-off compares with the committed ones |
| `make handoff-views` | the block's LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS and the PHY views in `build/handoff/`, read back |
| `make handoff` | the hand-off views of the base layout, in `build/handoff/`, with SDCs flattened from the modes of its sign-off configuration |
| `make layout-checks` | the project's checks of one layout: keep-outs, metrics, census, SRAM power and gates, scan shift and timing, PHY drop and ports, four-state, DPC builds and the hand-off views |
| `make equiv-synth` | proves the synthesized netlists of the base and the speed grade equal to their sources |
| `make released-base`, `make released-wide`, `make released-fast` | hold the base's, the derivative's and the speed grade's final DEF and netlist to their released hashes, after rejecting a changed netlist |
| `make floorplan-drop` | static drop of a floorplan's grid with the macro loads alone, fed at the bump file's points |
| `make wide-place`, `make wide-ci` | the derivative through placement, and its floorplan check, equivalence proof and early sign-off |
| `make wide-layout`, `make wide-signoff`, `make wide-layout-checks` | the derivative to GDS with its bump file, its sign-off and drop run, and the project's checks on it |
| `make wide-pictures`, `make global-route-picture` | the routed layout and the global route stage's congestion estimate as pictures |
| `make fast-synth`, `make fast-place`, `make fast-ci` | the speed grade's synthesis at 889 ps, its placement, and its floorplan check, equivalence proof and early sign-off |
| `make fast-layout`, `make fast-signoff`, `make fast-layout-checks`, `make fast-pictures` | the speed grade to GDS, its sign-off and drop run, the project's checks on it and its pictures |
| `make signoff` | the base, the derivative and the speed grade to GDS, each held to its released hashes; the whole sign-off and the drop run of each, two runs at a time (a whole run of the derivative takes up to 16 GB) and past a failed one; then the three layouts' checks side by side, and a table of every verdict; it fails at the end if any failed |
| `make release` | `make signoff` with the release bars, under which nothing may be open |
| `make doc-pictures`, `make routed-picture` | the pictures in `doc/images/` |

Stages are redone when the content of their inputs changes, not their dates.

The layout checks read the layout in `LAYOUT_DIR`, the sign-off runs in
`SIGNOFF_OUT` and `DROP_OUT` and the sources named by `DESIGN_FILE`, `RTL_DIR`
and `TB_DIR`, and write their reports under `CHECK_DIR`. The defaults are the
base's, with the source copy in `build/eco/src/` and its design file
`build/eco/design.json`. The checks never rebuild a layout, and a missing
file fails them. The derivative's variables are gathered in `flow/wide.mk`:
its settings file `flow/settings_wide.tcl`, its layout in
`build/wide/layout/`, its runs in `build/signoff/wide/` and
`build/signoff/wide_drop/`, its bump file `signoff/bumps_wide.toml` and its
pending rows under `metrics-wide`, `census-wide` and `phy-ports-wide`. The speed grade's are in `flow/fast.mk`: its settings file
`flow/settings_fast.tcl`, its constraints `constraints/utena_spm_fast_*.sdc`,
its design file `build/fast/design.json`, its synthesis in
`build/fast/synth/`, its layout in `build/fast/layout/`, its runs in
`build/signoff/fast/` and `build/signoff/fast_drop/`, the base's bump file
and its pending rows under `metrics-fast`. A layout folder refuses a stage
called with another settings file or netlist than it was laid out with.

The installed `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts as signed off. Open items stand in `signoff/pending`.
One row there, `scan-timing:signoff_gated_entries`, is a fault of the
sign-off command itself: its timer takes a clock gate's output as stopped
whenever the gate's enable is 0, leaving the test enable out, so its shift
run leaves the chain segments into and out of the intake FIFO entries
untimed (about 1,290 on each layout) without a failure. `make scan-timing`
stands in for it and times every chain segment. The
block is a single flat level, so there is no hierarchy and no flat timing
across levels to add.

The team's tools, their versions and which one runs each step are in
`tools/README.rst`. The ASAP7 platform is read from `$FLOW_HOME`
(`/opt/orfs/flow` by default).

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review table and the test or run for each finding
- `doc/verification.rst`: the reference model, the case files and the bench runs
- `doc/release_notes.rst`: the releases and their known limits
- `runs/`: the table of runs and a record of each run that decided something

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `eco/` | the change of release 1.3: the bench patch that the build applies and the bench runs it changes, and the RTL patch, now part of `rtl/` |
| `tb/` | the testbench and the package that feeds the PHY models |
| `views/` | PHY abstract, timing views and simulation model, SRAM model |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC per mode, the flow's constraints and those of the timing views |
| `flow/` | one layout script per stage, settings and the make rules |
| `scripts/` | the floorplan, keep-out, scan chain, hand-off and PHY drop checks, the bump and PHY view generators |
| `tools/` | tool settings, the synthesis script and the equivalence job |
| `signoff/` | sign-off configuration, locked limits and open items |
