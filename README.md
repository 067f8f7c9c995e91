# Utena-SPM

Utena-SPM is the stereo event-matching engine of an event-camera vision
processor. Two 320x240 event sensors feed it through two sensor-link PHYs on
the west edge. Every event updates its sensor's time surface, held in 20
SRAMs, and every left event gathers a 5x5 window from both surfaces, scores 16
disparities by the sum of absolute differences, takes the minimum and refines
it by a parabolic fit. Results leave on the east edge as 64-bit depth events
on AXI4-Stream. The block is one flat level, `utena_spm`, in ASAP7 at
1.0625 GHz (941 ps), with about 64,000 cells, 20 `fakeram7_256x256` macros
and two `slink_phy` macros.

![Routed layout, run R13](doc/images/routed.png)

Routed layout of run R13 (commit 2e3d70b): the PHYs against the west edge with
their halos, left banks in the north row, right banks in the south row, left
bank 4 and right bank 4 in the middle row beside the cost array. The placed
layout and the placement's congestion estimate of an earlier run are in
`doc/images/placed.png` and `doc/images/congestion.png`.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV, 28 ps setup and 8 ps hold
uncertainty; hold also at FF. Run R14 is the whole sign-off run on the routed
layout of R13: `SIGNOFF OPEN`, with 27 checks passed and `gatesim` open, for
the scrub run on the routed netlist, which is listed in `signoff/pending`. The
design is not signed off.

| target | specification's limit | measured | run |
|---|---|---|---|
| core clock setup | 941 ps at SS | +27.3 ps (`u_intake_right/pop` to `u_phy_right/pop`) | R14 |
| hold | no violation at SS and FF, both modes | func +21.7 ps at SS, +8.1 ps at FF; shift +10.3 ps at SS, +3.2 ps at FF | R14 |
| PHY port paths | 612 ps each way at SS and FF | met within the figures above | R14 |
| port skew, clock slew | sign-off's clock limits | 24.4 ps at SS (limit 47.1), 32.1 ps at TT (limit 60); clocks check passes | R14 |
| clock insertion and skew at the registers | at most 470 ps and 94 ps at SS | 351.6 to 418.0 ps, 66.4 ps (`make metrics`) | R13 |
| port buffers | a buffer at each switching port | every port | R14 |
| sustained rate per sensor | at least 265 M events/s | 265.3 left, 265.3 right | R14 (bench) |
| latency, PHY word to depth event | at most 21 cycles | 17 cycles (DPC 4); 21 at DPC 2, 15 at DPC 8 | R14 (bench), `make dpc-builds` |
| cells | about 50,000 planned, 100,000 ceiling | 63,778 synthesized (63,404 logic); 75,425 placed without taps and fill | R14, R13 |
| starting utilization | 53% at 4:3 | core 436.3 x 328.3 um, die 445.0 x 337.0 um; 54.2% routed | R13 |
| SLVT share | at most 32% of cells | 10.8% | R13 (`make metrics`) |
| router violations, DRC, LVS | clean | 0; 0 beyond the rules stock blocks break; LVS passes | R14 |
| PHY keep-outs | no cell or foreign wire in a PHY or its halo | none | `make check-keepouts` on R13 |
| static IR drop | at most 2% per rail, PHY pins included | 1.77% VDD (left PHY), 1.58% VSS (right PHY), each PHY at 30.0 mA | R14, `make phy-ir` |
| gate-level simulation | the bench passes on both netlists | all but the scrub run on the routed netlist | R14 |
| coverage | 90% of lines and branches | 99.7% of lines, 98.7% of branches, no exclusion | R14 |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% | R14 |
| scan shift through every chain | flush and pattern pass | 8 chains of 1,547 or 1,548 and one of 100 pass | `make scan-shift` on R13 |
| control outputs after each reset, four-state | none unknown | none unknown | `make four-state` |

The RTL is frozen at commit ddbd628 (see the specification). Closed: the RTL,
the testbench and reference model with coverage and mutants, the constraints
of both modes, the flow from synthesis to GDS with timing met in both modes
and no DRC violation, the static drop, the project's own checks and the
hand-off views. Open: the scrub run on the routed netlist, whose `scan_en`
window scrambles the state with no reset after it; the `scan_reset` run shows
the netlist after a shift that ends inside resets of both domains (see
`runs/mesh-bumps-and-scan-chains.rst`). The registers that drive the PHYs'
`pop` and `lane_ctrl` pins are plain flops outside the scan chains, so that
`scan_en` holds those pins at 0 in the netlist too.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's self-check, synthesis, the testbench,
mutants and coverage under sign-off (`signoff run signoff/utena_spm.toml
--only lock,design,bench,mutants,coverage`), the flow through placement, the floorplan and
scan check, the equivalence proof of the placed netlist against the RTL, and
the early sign-off on the placed DEF, the builds at DPC 2 and 8 and the
four-state run. It took 10 minutes on 15 cores for commit a39232d.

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
| `make cts`, `make route`, `make finish`, `make gds` | clock tree, routing, fill and the GDS |
| `make check-keepouts` | PHY keep-outs of the routed layout |
| `make metrics` | utilization, SLVT share, clock insertion and skew of the routed layout |
| `make scan-shift` | flush and pattern through every scan chain of the routed netlist |
| `make phy-ir` | static drop at the PHY supply pins, from the whole sign-off run's files |
| `make handoff` | the block's LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS and the PHY views in `build/handoff/` |
| `make signoff` | the whole sign-off on a rebuilt GDS, then the project's own checks |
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
