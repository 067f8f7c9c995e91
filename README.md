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

![Routed layout, run R31](doc/images/routed.png)

Routed layout of run R31 (commit eeb5d3a): the PHYs against the west edge with
their halos, left banks in the north row, right banks in the south row, left
bank 4 and right bank 4 in the middle row beside the cost array. The placed
layout and the placement's congestion estimate of the same run are in
`doc/images/placed.png` and `doc/images/congestion.png`.

## Acceptance

Release 1.1 is commit eeb5d3a, the same design as release 1.0 (commit
3c6c09e) laid out again for area and clock quality. Run R31 is its release
run, `make release` (`make signoff` with the release bars, under which
nothing may be open) in a fresh clone of eeb5d3a: `SIGNOFF PASS utena_spm: 29
passed; not applicable: lock, frozen, antenna, levels, faults` in 21 minutes.
Every project script passed except the read-back of `make handoff`, which
missed one of its agreement bounds by 0.2 ps (see `doc/release_notes.rst`).
Each release is named by its commit, because only the main branch is kept.
The commits after eeb5d3a add records and documents and share code between
the layout scripts; rebuilt, they give the same placed and final DEF, final
netlist and SPEF, byte for byte.

| exit criterion | figure | shown by |
|---|---|---|
| both PHYs in their keep-outs, no cell or signal route in them | none in either PHY or its 8 um halo; placement and routing clean | R31: `make check-keepouts`, sign-off's `placement` and `routing` |
| PHY port paths meet 612 ps both ways at SS and FF, against the project's PHY views | worst setup +33.6 ps (SS), worst hold +10.0 ps (FF), both on `lane_ctrl` | R31: sign-off's `slack`, `make phy-ports` |
| static drop at each PHY's supply pins within 2%, at 30 mA | at most 1.53% VDD and 1.62% VSS | R31: sign-off's `ir`, `make phy-ir` |
| latency at most 21 cycles, 265 M events/s per sensor | 17 cycles, 265.3 M events/s on each sensor | R31: sign-off's `bench` and `goals` |
| GDS, abstract, timing model, PHY views and run records from one clean run | `build/handoff/` with its manifest; the read-back passed except the `m_axis` inputs' agreement at SS (6.2 ps against 6) | R31: `make handoff`, sign-off's `rebuilt` |

The tables of each PHY's pin groups, the clocks, the scan protocol and the
bump plan are in `doc/integration.rst`, and the known limits of the release in
`doc/release_notes.rst`.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV, 28 ps setup and 8 ps hold
uncertainty; hold also at FF. The figures are those of the release run R31
(commit eeb5d3a); `runs/signoff.csv` holds those of R30, recorded with
`--record` on the layout before the last change to the ECO.

| target | specification's limit | measured | run |
|---|---|---|---|
| core clock setup | 941 ps at SS | +30.9 ps (`u_store/win_now[0]` to `u_lanes/lane_left_value[95]`) | R31 |
| hold | no violation at SS and FF, both modes | +16.5 ps at SS, +10.0 ps at FF, both modes | R31 |
| PHY port paths | 612 ps each way at SS and FF | met within the figures above | R31 |
| port skew, clock slew | sign-off's clock limits | 18.5 ps of port skew, 28.2 ps of clock slew; clocks check passes | R31 |
| clock insertion and skew at the registers | at most 470 ps and 94 ps at SS | 384.2 to 439.9 ps, 55.7 ps | R31 (`make metrics`) |
| port buffers | a buffer at each switching port | every port | R31 |
| sustained rate per sensor | at least 265 M events/s | 265.3 left, 265.3 right | R31 (bench) |
| latency, PHY word to depth event | at most 21 cycles | 17 cycles (DPC 4); 21 at DPC 2, 15 at DPC 8 | R31 (bench), `make dpc-builds` |
| cells | 100,000 ceiling; about 59,000 at DPC 4 by synthesis | 59,155 synthesized (58,943 logic); 67,938 routed without taps and fill | R31 (sign-off, `make census`) |
| outline | 53% starting utilization at 4:3, die at most 151,000 um2 | core 434.2 x 326.2 um, die 442.8 x 334.8 um (148,250 um2); 54.2% routed | R31 (sign-off, `make metrics`) |
| SLVT share | at most 32% of cells | 7.2% | R31 (`make metrics`) |
| router violations, DRC, LVS | clean | 0; 0 beyond the rules stock blocks break; LVS passes | R31 |
| PHY keep-outs | no cell or foreign wire in a PHY or its halo | none | R31 (`make check-keepouts`) |
| static IR drop | at most 2% per rail, PHY pins included | 1.68% VDD (a clock buffer in right bank 0's channel), 1.62% VSS (left PHY); at the PHY pins at most 1.53% VDD and 1.62% VSS, each PHY at 30.0 mA | R31, `make phy-ir` |
| gate-level simulation | the bench passes on both netlists | all runs on both, from four start states | R31 |
| coverage | 90% of lines and branches | 99.7% of lines, 98.7% of branches, no exclusion | R31 |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0% | R31 |
| scan shift through every chain | flush and pattern pass | 8 chains of 1,547 or 1,548 and one of 100 pass | R31 (`make scan-shift`) |
| control outputs after each reset, four-state | none unknown | none unknown | R31 (`make four-state`) |

The targets of release 1.1 against release 1.0:

| figure | 1.0 (R24) | 1.1 target | 1.1 (R31) |
|---|---|---|---|
| hold buffers | 12,145 | at most 3,000 | 2,204 |
| standard cells without taps and fill | 80,414 | at most 68,000 | 67,938 |
| cell area | 11,865 um2 | at most 11,200 um2 | 10,655 um2 |
| SLVT share of cells | 20.9% | at most 12% | 7.2% |
| `clk` insertion at the registers, SS | 406.6 to 464.1 ps | at most 380 ps, skew at most 60 ps | 384.2 to 439.9 ps, skew 55.7 ps (open) |
| setup at SS | +38.9 ps | at least +30 ps | +30.9 ps |
| hold at FF, both modes | +8.7 ps | at least +8.7 ps | +10.0 ps |
| tightest PHY pin, setup at SS with FF hold of at least 8.7 ps | +38.9 ps | at least +60 ps | +33.6 ps, FF hold +10.0 ps (open) |
| static drop VDD / VSS | 1.91% / 1.62% | no higher | 1.68% / 1.62% |
| die, power | 148,250 um2, 125.1 mW | die unchanged, power recorded | 148,250 um2, 123.5 mW |

The two open targets stand in `signoff/pending` with their best figures and
causes; sign-off's own rows there are empty, so the release bars pass. See
`runs/release-1.1.rst`.

The RTL is frozen at commit 035f88a, which put the crossbar's lanes in bank
order (see the specification). The scan flops shift only while `scan_en` and
`test_mode` are both high, through one AND gate that the layout adds, so with
`test_mode` low the netlist does what the RTL does for either value of
`scan_en`; the equivalence proof covers that. The chains are stitched again
after the clock tree, leaf by leaf. A scripted ECO stage repairs the routed
database before fill in every build, sizes each PHY's clock buffer for its
hold, and moves SLVT cells back to LVT where setup allows. Thin margins:
setup (0.9 ps over the 1.1 target) and the cell count (62 under it). Three
mutants survive (6, 91 and 107 of the sign-off draw), each with its argument
in `doc/verification.rst`. What the release leaves to the chip or to a later
release is listed in `doc/release_notes.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's self-check, synthesis, the testbench,
mutants and coverage under sign-off (`signoff run signoff/utena_spm.toml
--only lock,design,bench,mutants,coverage`), the flow through placement, the floorplan and
scan check, the equivalence proof of the placed netlist against the RTL, and
the early sign-off on the placed DEF, the builds at DPC 2 and 8 and the
four-state run. It took 7 minutes on 15 cores for commit 7f24884.

| target | what it does |
|---|---|
| `make synth` | synthesis into `build/synth/utena_spm.v` |
| `make floorplan`, `make place` | floorplan, power grid, scan swap, placement and scan stitch into `build/layout/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves the last netlist equal to the RTL |
| `make bench` | the testbench and mutants under sign-off |
| `make early` | early sign-off on the placed DEF |
| `make dpc-builds` | latency and rate of builds at DPC 2 and 8 |
| `make four-state` | four-state run of the resets |
| `make model-check` | the reference model's self-check against every case |
| `make cts`, `make route`, `make eco`, `make finish`, `make gds` | clock tree, routing, the ECO on the routed database, fill and the GDS |
| `make check-keepouts` | PHY keep-outs of the routed layout |
| `make metrics` | utilization, SLVT share, clock insertion and skew of the routed layout |
| `make scan-shift` | flush and pattern through every scan chain of the routed netlist |
| `make phy-ir` | static drop at the PHY supply pins, from the whole sign-off run's files |
| `make phy-ports` | worst setup and hold of each PHY pin group at SS and FF, from the whole sign-off run's files |
| `make phy-views` | the PHY views written again, which sign-off compares with the committed ones |
| `make handoff` | the block's LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS and the PHY views in `build/handoff/` |
| `make signoff` | the whole sign-off on a rebuilt GDS, then the project's own checks |
| `make release` | `make signoff` with the release bars, under which nothing may be open |
| `make doc-pictures`, `make routed-picture` | the pictures in `doc/images/` |

Stages are redone when the content of their inputs changes, not their dates.

The installed `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts as signed off. Open items stand in `signoff/pending`. The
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
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbench and the package that feeds the PHY models |
| `views/` | PHY abstract, timing views and simulation model, SRAM model |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC per mode, the flow's constraints and those of the timing views |
| `flow/` | one layout script per stage, settings and the make rules |
| `scripts/` | the floorplan, keep-out, scan chain, hand-off and PHY drop checks, the bump and PHY view generators |
| `tools/` | tool settings, the synthesis script and the equivalence job |
| `signoff/` | sign-off configuration, locked limits and open items |
