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

![Routed layout, run R7](doc/images/routed.png)

Routed layout of run R7 (commit b5d585c): the PHYs against the west edge with
their halos, left banks in the north row, right banks in the south row, left
bank 4 and right bank 4 in the middle row beside the cost array. The placed
layout and the placement's congestion estimate of the same run are in
`doc/images/placed.png` and `doc/images/congestion.png`.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV, 28 ps setup and 8 ps hold
uncertainty; hold also at FF. Run R8 is sign-off's timing group alone on the
routed layout of R7; the whole sign-off run has not been made yet.

| target | specification's limit | measured | run |
|---|---|---|---|
| core clock setup | 941 ps at SS | sign-off +26.7 ps in func; +12.8 ps placed before the tree | R8, R7 |
| hold | no violation at SS and FF, both modes | sign-off func +18.4 ps at SS, +1.7 ps at FF; shift -65.2 ps at 9 `scan_in` endpoints | R8 |
| PHY port paths | 612 ps each way at SS and FF | met within the func figures above | R8 |
| clock skew, port skew, clock slew | sign-off's clock limits | 70.5 ps, 32.5 ps, 27 ps at SS; clocks check passes | R8 |
| port buffers | a buffer at each switching port | 22 ports without one | R8 |
| sustained rate per sensor | at least 265 M events/s | 265.3 left, 265.3 right | bench `test=workload`, CI on commit 2477f26 |
| latency, PHY word to depth event | at most 21 cycles | 17 cycles (DPC 4); 21 at DPC 2, 15 at DPC 8 | bench `test=latency` and `make dpc-builds`, CI on commit 2477f26 |
| cells | about 50,000 planned, 100,000 ceiling | 63,778 synthesized (63,404 logic); 75,776 routed without taps and fill | R5, R7 |
| starting utilization | 53% at 4:3 | core 436.3 x 328.3 um; 53.7% placed, 54% routed | R7 |
| SLVT share | at most 32% of cells | 15.6% routed | R7 |
| channel density | at most 60% | 27 to 45% | R5 |
| router violations | none | 0 | R7 |
| PHY keep-outs | no cell or foreign wire in a PHY or its halo | none | `make check-keepouts` on R7 |
| coverage | 90% of lines and branches | 99.7% of lines, 98.7% of branches, no exclusion | `signoff --only coverage`, commit 1b64ca2 |
| mutants | 26 of 30, 14 of 20 in control | pass, 4 survivors, each listed with its reason in the verification plan | CI on commit 2477f26 |
| control outputs after each reset, four-state | none unknown | none unknown | `make four-state` |
| static IR drop | at most 2% per rail, PHY pins included | not run | |
| DRC and LVS of the GDS | clean | not run on R7 | |

Closed: the RTL, the testbench and reference model with coverage and
mutants, the constraints of both modes, the flow through placement on the
designed floorplan, and a first pass through the clock tree and routing to a
GDS with timing met and no router violation. Open: hold in scan shift at the
`scan_in` ports and the port buffers (both in `signoff/pending`), the whole
sign-off run (IR drop, DRC, LVS, gate-level simulation, equivalence of the
routed netlist and the rest), the scan shift simulation of the routed netlist
and the hand-off views. The RTL is not frozen
yet, and the design is not signed off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's self-check, synthesis, the testbench and
mutants under sign-off (`signoff run signoff/utena_spm.toml --only
lock,design,bench,mutants`), the flow through placement, the floorplan and
scan check, the equivalence proof of the placed netlist against the RTL, and
the early sign-off on the placed DEF, the builds at DPC 2 and 8 and the
four-state run. It takes about 20 minutes on 8 cores.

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
| `constraints/` | one SDC per mode |
| `flow/` | one layout script per stage, settings and the make rules |
| `scripts/` | the floorplan check and the PHY view generator |
| `tools/` | tool settings, the synthesis script and the equivalence job |
| `signoff/` | sign-off configuration, locked limits and open items |
