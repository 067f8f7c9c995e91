# Utena-SPM

Utena-SPM is the stereo event-matching engine of an event-camera vision
processor. Two 320x240 event sensors feed it through two sensor-link PHYs on
the west edge. Every event updates its sensor's time surface, held in 20
SRAMs, and every left event gathers a 5x5 window from both surfaces, scores 16
disparities by the sum of absolute differences, takes the minimum and refines
it by a parabolic fit. Results leave on the east edge as 64-bit depth events
on AXI4-Stream. The block is one flat level, `utena_spm`, in ASAP7 at
1.0625 GHz (941 ps), with about 59,000 cells by synthesis, 20
`fakeram7_256x256` macros and two `slink_phy` macros.

`rtl/` holds the base's RTL, which is the RTL of release 1.2, and `eco/`
holds the change of release 1.3 to it, as patches to the RTL and to the
bench that make applies to a copy under `build/eco/src`. The change is made
in metal alone on the base's routed layout, from the spare cells that the
base carries.

![Routed base layout, run R45](doc/images/routed.png)

Routed base layout of release run R45 (commit b4cdba2): the PHYs against the
west edge with their halos, left banks in the north row, right banks in the
south row, left bank 4 and right bank 4 in the middle row beside the cost
array. The placed layout and the placement's congestion estimate are in
`doc/images/placed.png` and `doc/images/congestion.png`, and the wires that
the metal-only change rerouted, 47 nets in the channels near the ring
registers and the scheduler, in `doc/images/eco.png`.

## Acceptance

Release 1.3 is commit b4cdba2. Its base is the release 1.2 RTL laid out
with 462 spare cells in 33 groups, and its change splits `STATUS` bit 2 into
`ready` (bit 2) and `holding` (bit 3), made as a metal-only ECO on the
base's routed database: 3 spare flops and 17 spare gates, no cell added,
removed, moved or resized, the fill and the power grid unchanged. Run R45 is
its release run, `make release` in a fresh clone of b4cdba2 placed where the
lock is compared. The base gave `SIGNOFF PASS utena_spm: 30 passed` and the
ECO layout `SIGNOFF PASS utena_spm_eco: 31 passed`, each with the lock and
the record passed. Both drop runs at the specification's condition passed
their `ir` check and goals. A drop run is a run of chosen checks, so its
verdict is `SIGNOFF PARTIAL`, not a sign-off: it judges the drop alone, and
the main runs sign the layouts off. Every project script passed on each layout, the hand-off read-back of the
ECO layout included, and the two GDS differ only in signal shapes on M1 to
M7 and V1 to V6. The commits after b4cdba2 change documents and run
records, and gather the steps that the metal-only change and its repair
share into one file; rebuilt from them, the ECO layout's DEF and netlist
equal R45's byte for byte. Release 1.2 stays buildable from 5754180, and
release 1.1 from eeb5d3a. Since release 1.5 the locked limits also hold the
speed grade's file, `signoff/utena_spm_fast.limits.toml`, which no commit
before 1.5 carries, so a release before 1.5 checked against the present lock
fails sign-off's `lock` check on that file alone (`signoff lock` on a
checkout of 5947445: 1 of 33 locked files missing).

| exit criterion | figure | shown by |
|---|---|---|
| both PHYs in their keep-outs, no cell or signal route in them | none in either PHY or its 8 um halo, spares included | R45: `make check-keepouts`, `make metrics`, sign-off's `placement` and `routing` |
| PHY port paths meet 612 ps both ways at SS and FF, against the project's PHY views | worst setup into the PHYs +36.1 ps (SS), worst hold +9.9 ps (FF), on each layout | R45: sign-off's `slack`, `make phy-ports` |
| static drop at each PHY's supply pins within 2%, at 30 mA, each SRAM at 3 mW or more | at most 1.76% VDD and 1.62% VSS on the block, 1.53% and 1.62% at the PHY pins, on each layout | R45 drop runs: sign-off's `ir`, `make phy-ir` |
| latency at most 21 cycles, 265 M events/s per sensor | 17 cycles, 265.3 M events/s on each sensor | R45: sign-off's `bench` and `goals` |
| GDS, abstract, timing model, PHY views and run records from one clean run | `build/eco/handoff/` with its manifest; every read-back passed | R45: `make handoff`, sign-off's `rebuilt` |

The tables of each PHY's pin groups, the clocks, the power by group, the scan
protocol, the bump plan and how to ask for a metal-only change are in
`doc/integration.rst`, and the known limits of the release in
`doc/release_notes.rst`.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV, 28 ps setup and 8 ps hold
uncertainty; hold also at FF. The figures are those of the release run R45
(commit b4cdba2), the same on the base and the ECO layout unless both are
given. The release 1.4 run R52 (commit 5947445) rebuilt both layouts with
R45's DEF and netlist hashes and repeated these figures exactly. `runs/signoff.csv` holds those of R42 (base) and R44 (ECO), recorded
with `--record` on the same layouts.

| target | specification's limit | measured | run |
|---|---|---|---|
| core clock setup | 941 ps at SS | +33.3 ps (`u_store/win_now[0]` to `u_lanes/lane_left_value[79]`) | R45 |
| hold | no violation at SS and FF, both modes | +27.3 ps at SS, +9.9 ps at FF, both modes | R45 |
| PHY port paths | 612 ps each way at SS and FF | met within the figures above | R45 |
| port skew, clock slew | sign-off's clock limits | 7.7 ps of port skew, 32.3 ps of clock slew; clocks check passes | R45 |
| clock insertion and skew at the registers | at most 470 ps and 94 ps at SS | 368.9 to 427.1 ps, 58.2 ps | R45 (`make metrics`) |
| port buffers | a buffer at each switching port | every port | R45 |
| sustained rate per sensor | at least 265 M events/s | 265.3 left, 265.3 right | R45 (bench) |
| latency, PHY word to depth event | at most 21 cycles | 17 cycles (DPC 4); 21 at DPC 2, 15 at DPC 8 | R45 (bench), `make dpc-builds` |
| cells | 100,000 ceiling; about 59,000 at DPC 4 by synthesis | 59,247 synthesized for the base, 59,392 for the change; 68,466 routed without taps, fill and spares | R45 (sign-off, `make census`) |
| outline | 53% starting utilization at 4:3, die at most 151,000 um2 | core 434.2 x 326.2 um, die 442.8 x 334.8 um (148,250 um2); 54.3% routed | R45 (sign-off, `make metrics`) |
| SLVT share | at most 32% of cells | 6.6% | R45 (`make metrics`) |
| router violations, DRC, LVS | clean | 0; 0 beyond the rules stock blocks break; LVS passes | R45 |
| PHY keep-outs | no cell or foreign wire in a PHY or its halo | none | R45 (`make check-keepouts`) |
| static IR drop | at most 2% per rail, PHY pins included, each SRAM at 3 mW | 1.76% VDD, 1.62% VSS; at the PHY pins at most 1.53% VDD and 1.62% VSS, each PHY at 30.0 mA | R45 drop runs, `make phy-ir` |
| gate-level simulation | the bench passes on both netlists | all runs on both, from four start states | R45 |
| coverage | 90% of lines and branches | base 99.7% and 98.7%, change 100% and 99.4%, no exclusion | R45 |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0% on each | R45 |
| scan shift through every chain | flush and pattern pass | base: 8 chains of 1,547 or 1,548 and one of 100; ECO: chain 2 of 1,550 and the ring chain of 101 with the new flops | R45 (`make scan-shift`) |
| control outputs after each reset, four-state | none unknown | none unknown | R45 (`make four-state`) |

The targets of release 1.3, those of release 1.2 held on the base and on the
change, against release 1.2:

| figure | 1.2 (R36) | 1.3 target | 1.3 base (R45) | 1.3 ECO (R45) |
|---|---|---|---|---|
| power on the workload at TT | 95.8 mW | at most 100 mW | 95.98 mW | 95.99 mW |
| static drop, each SRAM at 3 mW or more, PHY pins included | 1.53% VDD / 1.62% VSS | at most 1.91% on either rail | 1.76% / 1.62% | 1.76% / 1.62% |
| setup at SS / hold at FF, both modes | +32.5 / +10.4 ps | at least +30 / +8.7 ps | +33.3 / +9.9 ps | +33.3 / +9.9 ps |
| standard cells without taps, fill and spares; cell area with spares | 67,480, 10,618 um2 | at most 68,500, 11,200 um2 | 68,466, 10,815 um2 | 68,466, 10,815 um2 |
| hold buffers, SLVT share | 2,210, 6.4% | at most 3,000, 12% | 2,664, 6.6% | 2,664, 6.6% |
| `clk` register skew | 48.3 ps | at most 60 ps | 58.2 ps (sign-off 55.8) | 58.2 ps (sign-off 55.8) |
| latency, rate, die | 17 cycles, 265.3 M events/s, 148,250 um2 | unchanged | unchanged | unchanged |
| cells added, removed, moved, resized by the change | none | 0 each | | 0, 0, 0, 0 (sign-off's `frozen`) |
| spare cells | none | every register within 50 um of each kind | 462 in 33 groups, worst 46.0 um | 20 used, 409 unused |
| `clk` insertion at the registers, SS | 376.4 to 424.8 ps | at most 380 ps (1.1) | 368.9 to 427.1 ps (open) | the same (open) |
| tightest PHY pin, setup at SS with FF hold of at least 8.7 ps | +32.5 ps, +10.4 ps | at least +60 ps (1.1) | +36.1 ps, +9.9 ps (open) | the same (open) |

The two open targets of release 1.1 stand in `signoff/pending` with their 1.3
figures and causes; sign-off's own rows there are empty, so the release bars
pass. See `runs/release-1.3.rst`.

## Release 1.4: the 2:1 derivative

Release 1.4 adds `utena_spm_wide`, the release 1.3 function in base layers
of its own in a 540.0 x 274.3 um die, for a slot at most 280 um high
(`make wide-layout`, `signoff/utena_spm_wide.toml`; Utena-SPM specification,
Derivative in a 2:1 outline). Run R52 is its release run, `make release` in
a fresh clone of commit 5947445 placed where the lock is compared (88
minutes, from the creation of its log at 04:01:47 to its last line at
05:29:38). It gave `SIGNOFF PASS utena_spm: 30 passed`, `SIGNOFF PASS
utena_spm_eco: 31 passed` and `SIGNOFF PASS utena_spm_wide: 30 passed`, each
with the lock and the record passed and the release bars. The three drop
runs passed their `ir` check and goals (1.76%, 1.76% and 1.63%), every
project script passed on each layout, the hand-off read-backs included, and
the base's and the ECO's GDS differ only in signal shapes. The base and its
metal-only change rebuilt with the final DEF and netlist hashes of release
run R45 (`signoff/released_layouts.sha256`), so the released 4:3 layouts
are unchanged. The derivative's own two open rows stand in `signoff/pending`.

![Routed derivative, run R50](doc/images/routed_wide.png)

| target | limit | derivative R52 (as R50) |
|---|---|---|
| setup at SS / hold at FF, both modes | at least +30 / +8.7 ps | +32.9 / +10.3 ps |
| placed cells in sign-off (without spares) | at most 69,107 (68,645) | 69,007 (68,545) |
| cell area with spares | at most 11,200 um2 | 10,849 um2 |
| `clk` register skew | at most 60 ps | 49.8 ps (sign-off), 50.5 ps (`make metrics`) |
| power on the workload at TT | at most 100 mW | 96.48 mW |
| static drop, each SRAM at 3 mW or more, PHY pins included | at most 1.91% | 1.63% (VSS, right PHY pins) |
| hold buffers, SLVT share | at most 3,000, 12% | 2,019, 7.9% |
| latency, rate | 21 cycles, 265 M events/s | 17 cycles, 265.3 M events/s |
| `clk` insertion | 380 ps | 382.4 to 432.9 ps (open) |
| setup into the PHYs at SS | 60 ps | 37.1 ps (open) |

The global route congestion estimate of R50 is in
`doc/images/global_route_congestion_wide.png`, and the runs that decided
the derivative in `runs/derivative-1.4.rst`.

The RTL was frozen at commit 035f88a; commit 3b424b8 added the SRAM clock
gates for release 1.2, and the change of release 1.3 lives in `eco/` and
leaves `rtl/` as it was. The scan flops shift only while `scan_en` and
`test_mode` are both high, through one AND gate that the layout adds, so
with `test_mode` low the netlist does what the RTL does for either value of
`scan_en`; the equivalence proof covers that. The SRAM gates stay closed
while `scan_en` is high. A scripted ECO stage repairs the routed database
before fill in every build, pads each PHY input for its hold, moves a late
register clock gate to an earlier leaf, and moves SLVT cells back to LVT
where setup allows; the metal-only change is a second scripted stage on the
finished base. Three mutants survive (6, 91 and 107 of the sign-off draw),
each with its argument in `doc/verification.rst`. What the release leaves to
the chip or to a later release is listed in `doc/release_notes.rst`.

## Release 1.5: the 1.125 GHz speed grade

Release 1.5 adds `utena_spm_fast`, the release 1.3 function in base layers
of its own in the base's 4:3 die, at an 889 ps core clock for a chip that
runs at 1.125 GHz (`make fast-layout`, `signoff/utena_spm_fast.toml`;
Utena-SPM specification, Speed grade at 1.125 GHz). The base, the ECO and the
derivative are held to their released DEF and netlist hashes
(`signoff/released_layouts.sha256`), so the released layouts are unchanged.
The grade takes the PHY macro's figures at 889 ps as given, which its views
do not state (Utena-SPM integration notes, The 1.125 GHz speed grade).

Run R60 is the grade's whole sign-off with `--record` on the layout of
commit 1603513: `SIGNOFF PASS utena_spm_fast: 29 passed`, with the lock
passed, and the drop run of the same DEF passed `ir` at 1.53% of VDD and
1.62% of VSS. These project scripts passed on it: keep-outs, metrics (its
insertion target open under `metrics-fast`), census, SRAM power and gates,
scan shift and timing, PHY drop and ports, four-state and the floorplan
check. The release run R62 is `make release` in a fresh clone of commit
70141d1 placed where the lock is compared (104 minutes, from its log's
creation at 11:42:29 to its last line at 13:26:47). It gave `SIGNOFF PASS`
for the base (30 passed), the ECO (31), the derivative (30) and the grade
(30 passed), each with the lock and the record passed and the release bars.
The four drop runs passed `ir` and their goals (1.76%, 1.76%, 1.63% and
1.62% at worst), every project script passed on each layout, and the layer
comparison passed. The base, the ECO and the derivative rebuilt with their
released hashes, and the grade with R60's DEF (91e28725...), so the figures
below are R62's as well.

![Routed speed grade, run R60](doc/images/routed_fast.png)

| target | limit | grade R60 | base R45 |
|---|---|---|---|
| core clock setup at SS | 889 ps | +4.4 ps (right PHY `pop`) | +33.3 ps at 941 ps |
| hold at SS and FF, both modes | no violation | +20.4 ps SS, +2.4 ps FF (right PHY `lane_ctrl[1]`) | +27.3, +9.9 ps |
| PHY input windows, setup at SS plus hold at FF | both bars met on each pin | left 20.1 to 27.3 ps, right 7.1 to 16.8 ps | left 57.2 to 69.3, right 50.5 to 62.7 ps |
| rate per sensor, latency | at least 280 M events/s, at most 21 cycles | 280.9 left and right, 17 cycles | 265.3, 17 |
| power on the workload at TT | at most 104 mW | 99.19 mW | 95.98 mW |
| static drop, PHY pins included | at most 2%, each SRAM at 3.18 mW | 1.53% VDD, 1.62% VSS | 1.76%, 1.62% at 3 mW |
| cells without taps, fill and spares; area with spares | at most 72,000; 11,800 um2 | 70,208; 11,001 um2 | 68,466; 10,815 um2 |
| `clk` register skew | at most 60 ps | 35.7 ps (sign-off 32.9) | 58.2 ps (55.8) |
| `clk` insertion at SS | at most 444.5 ps (target 380) | 376.5 to 412.2 ps (target open) | 368.9 to 427.1 ps |
| hold buffers, SLVT | at most 3,500, 32% | 1,561, 4.9% | 2,664, 6.6% |
| DRC, LVS | clean | clean | clean |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's self-check, synthesis, the testbench,
mutants and coverage under sign-off (`signoff run signoff/utena_spm.toml
--only lock,design,bench,mutants,coverage`), the flow through placement, the floorplan and
scan check, the equivalence proof of the placed netlist against the RTL, and
the early sign-off on the placed DEF, the builds at DPC 2 and 8, the
four-state run of the base and of the ECO's patched copy, and the SRAM gate
checker on every bench run. The ECO's
patched copy of the sources is synthesized too, and its testbench is run
under sign-off with `signoff/utena_spm_eco.toml`. The derivative and the
speed grade are placed side by side, and each has its floorplan checked, its
placed netlist proved equal to the patched sources in a folder of its own and
its early sign-off run (`make wide-ci`, `make fast-ci`).

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/synth/utena_spm.v` |
| `make floorplan`, `make place` | floorplan, power grid, scan swap, placement and scan stitch into `build/layout/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves the last netlist equal to the RTL |
| `make bench` | the testbench and mutants under sign-off |
| `make eco-signoff-bench` | the patched copy's testbench under sign-off, after `make eco-source eco-synth` |
| `make eco-bench` | every bench run of the patched copy in the simulator |
| `make early` | early sign-off on the placed DEF |
| `make dpc-builds` | latency and rate of builds at DPC 2 and 8 |
| `make four-state` | four-state run of the resets; with the ECO's sources it also reads `STATUS` after each reset, after failing the bad copies `tests/cases/four_state_bad_*.patch` |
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
| `make handoff` | the hand-off views of the ECO layout, in `build/eco/handoff/` |
| `make layout-checks`, `make eco-layout-checks` | the project's checks of one layout: keep-outs, metrics, census, SRAM power and gates, scan shift and timing, PHY drop and ports, four-state, DPC builds and the hand-off views |
| `make layer-compare` | the base and ECO GDS compared layer by layer, with M8, M9, V7, V8 and every supply shape held unchanged |
| `make equiv-synth` | proves the synthesized netlists of the base, the patched copy and the speed grade equal to their sources |
| `make released-base`, `make released-eco`, `make released-wide` | hold the base's, the ECO's and the derivative's final DEF and netlist to their released hashes, after rejecting a changed netlist |
| `make floorplan-drop` | static drop of a floorplan's grid with the macro loads alone, fed at the bump file's points |
| `make wide-place`, `make wide-ci` | the derivative through placement, and its floorplan check, equivalence proof and early sign-off |
| `make wide-layout`, `make wide-signoff`, `make wide-layout-checks` | the derivative to GDS with its bump file, its sign-off and drop run, and the project's checks on it |
| `make wide-pictures`, `make global-route-picture` | the routed layout and the global route stage's congestion estimate as pictures |
| `make fast-synth`, `make fast-place`, `make fast-ci` | the speed grade's synthesis at 889 ps, its placement, and its floorplan check, equivalence proof and early sign-off |
| `make fast-layout`, `make fast-signoff`, `make fast-layout-checks`, `make fast-pictures` | the speed grade to GDS, its sign-off and drop run, the project's checks on it and its pictures |
| `make signoff` | the base, the ECO and the derivative to GDS, each held to its release hashes, and the speed grade; the whole sign-off and the drop run of each, three runs at a time and past a failed one; then the four layouts' checks side by side and `make layer-compare`, and a table of every verdict; it fails at the end if any failed |
| `make release` | `make signoff` with the release bars, under which nothing may be open |
| `make doc-pictures`, `make routed-picture` | the pictures in `doc/images/` |

Stages are redone when the content of their inputs changes, not their dates.

The layout checks read the layout in `LAYOUT_DIR`, the sign-off runs in
`SIGNOFF_OUT` and `DROP_OUT` and the sources named by `DESIGN_FILE`, `RTL_DIR`
and `TB_DIR`, and write their reports under `CHECK_DIR`. The defaults are the
base's. For its second pass, `make signoff` gives them the ECO layout in
`build/eco/layout/`, its runs in `build/signoff/eco/` and
`build/signoff/eco_drop/`, and the patched sources in `build/eco/src/`. The
checks never rebuild a layout, and a missing file fails them. The derivative's
variables are gathered in `flow/wide.mk`: its settings file
`flow/settings_wide.tcl`, its layout in `build/wide/layout/`, its runs in
`build/signoff/wide/` and `build/signoff/wide_drop/`, its bump file
`signoff/bumps_wide.toml` and its pending rows under `metrics-wide` and
`phy-ports-wide`. The speed grade's are in `flow/fast.mk`: its settings file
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
| `rtl/` | SystemVerilog of the base, one module per file |
| `eco/` | the change of release 1.3: patches to the RTL and the bench, and the bench runs it changes |
| `tb/` | the testbench and the package that feeds the PHY models |
| `views/` | PHY abstract, timing views and simulation model, SRAM model |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC per mode, the flow's constraints and those of the timing views |
| `flow/` | one layout script per stage, settings and the make rules |
| `scripts/` | the floorplan, keep-out, scan chain, hand-off and PHY drop checks, the bump and PHY view generators |
| `tools/` | tool settings, the synthesis script and the equivalence job |
| `signoff/` | sign-off configuration, locked limits and open items |
