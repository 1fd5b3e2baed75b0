# Okra-BEVP

Okra-BEVP is the depth-weighted bird's-eye-view (BEV) pooling engine of a surround-view ADAS SoC. It takes a tile of 256 camera pixels into eight SRAM banks, streams a list of (pixel, depth bin) pairs sorted by BEV cell through four gather lanes, multiplies each unsigned 8-bit depth weight by 16 signed INT8 features, sums every channel exactly in 32 bits and returns each cell's sums requantized to INT8. It is hardened as one flat ASAP7 block with nine SRAM macros, in one outline and with one pin plan for every release.

<img src="runs/overview-small.png" alt="bevp overview: eight SRAM banks along the north edge, the list FIFO at the west end of the logic band, fill and list pins on the west edge, result pins on the east edge, AXI4-Lite, clock, reset and scan pins on the south edge" width="480">

The picture is drawn from the final database of run `release-1` by `make picture-overview`: the macros, the standard-cell density in 5 um bins, and the signal pins by interface. Release 1.2 keeps that floorplan; its own picture is `runs/sg1200-overview-small.png`.

## Releases

A fresh clone holds no tags. If you tag a release, put its tag on the commit named here.

| Version | Commit | Run | clk | What a chip team takes |
|---|---|---|---|---|
| 1.0 (`v1.0`) | 1b9191e | `release-1` | 938 ps (1,066 MHz) | `views/bevp.lef`, `views/bevp_{ss,tt,ff}.lib`, `views/bevp_func.sdc`, `views/bevp_shift.sdc`, and the GDS, netlist and SPEF that `make views` writes |
| 1.1 (`v1.1`) | 6d8c16c | `release-1.1` | 938 ps | interface revision 2 (CONTROL.RELU) as an ECO on 1.0: the 1.0 LEF, `views/eco1/*.lib` and `*.sdc`, and the GDS, netlist and SPEF that `make eco1-views` writes |
| 1.1.1 (`v1.1.1`) | b40a813 | `release-1.1.1` | 938 ps | 1.1 with `views/eco1/bevp_shift.sdc` corrected; everything else byte for byte that of 1.1 |
| 1.2 (`v1.2`) | 969fb81 | `release-1.2` | 833 ps (1,200 MHz) | interface revision 2 built afresh at the faster clock: the 1.0 LEF unchanged, `views/sg1200/*.lib` (a timing model and an early model a corner) and `*.sdc`, and the GDS, netlist and SPEF that `make sg1200-views` writes |

The records of releases 1.0, 1.1 and 1.1.1, with their targets against measured figures, are in `runs/releases.rst`. `make signoff` builds 1.0 and its views, and `make eco1-signoff` builds 1.1.1. The scripts that they share with 1.2 (the constraints, the clock tree setup, the ECO, the views generators and checks) were changed only where their builds take the old path. The release run of 1.2 (`release-1.2`) rebuilt both from an empty build folder in a fresh clone: their final databases equal those of release 1.1.1 byte for byte, `make signoff` gave SIGNOFF PASS with its six views byte for byte, `signoff run signoff/bevp_eco1.toml --release` gave SIGNOFF PASS (31 passed), their own checks passed, and the views generator of commit 969fb81 wrote the 1.0 and 1.1 timing models again byte for byte.

## Release 1.2 against its targets

Release 1.2 is the function of release 1.1.1 (interface revision 2) implemented afresh from synthesis at `clk` 833 ps (1,200 MHz) and `aclk` 1,666 ps, in the same outline and with the same pins. Its flow is `sg1200/` (`make sg1200-*`, build folder `build/sg1200`), on a copy of the sources with `eco/bevp-1.1.patch` applied, and its sign-off configuration is `signoff/bevp_sg1200.toml` with the locked limits of the grade. No RTL change was needed, so there is no 1.2 RTL patch.

**Released as 1.2 at commit 969fb81, run `release-1.2`.** In a fresh clone with an empty build folder, at 8 threads, the 1.2 flow ran from synthesis to the final database and views at commit 038bfef, and its final database is byte for byte that of development run `sg-a2`. Commit f3e38f8 then added the early timing models, which changes no flow input; at 969fb81 make rebuilt only the timing models in the same build folder, and there `signoff run signoff/bevp_sg1200.toml --release` gave SIGNOFF PASS with nothing open (30 passed; not applicable: frozen, antenna, levels, faults), with the LEF, the six timing models and both hand-off SDC files rebuilt byte for byte. Every own check of `make sg1200-final-checks` passed, and a `--seed 13` DRC draw on the GDS passed. `runs/sg1200.rst` records the run. Every figure below is from that final database, as measured in run `sg-a2` and again by the release run, at the corners and margins of the specification; figures through the SRAMs rest on their typical-only views, so they are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release`, 30 passed, nothing open (run `release-1.2`, commit 969fb81) | `signoff run signoff/bevp_sg1200.toml --release` |
| Clock | `clk` 833 ps, `aclk` 1,666 ps in `func`, 10 ns in `shift` | timed at those periods | sign-off |
| Setup slack at SS | >= 0 | +0.03 ps (`u_depth1` read data to the gather weight registers) | sign-off |
| Hold slack at FF | >= 0, 10 ps aimed | +14.2 ps (+17.2 at SS, +21.1 at TT) | sign-off |
| `stall_enable` group slack | reported at SS and FF | setup +318.3 ps (SS), +528.2 ps (FF); hold +119.7 ps (SS), +55.6 ps (FF) | `make sg1200-clock-handoff` |
| Insertion delay at SS | `clk` <= 350 ps, `aclk` <= 420 ps | `clk` 264.5 ps to flops, 243.8 ps to SRAM clock pins (estimate); `aclk` 232.6 ps | `make sg1200-clock-handoff` |
| Skew at port registers | within 5% of the period (41.7 ps) | 36.9 ps at SS | sign-off `port_skew_ns` |
| Clock pin slew | <= 60 ps at TT | 53.7 ps | sign-off |
| Issue loop | one decision every cycle, slack reported on its own | +29.7 ps on the 1.0 database at 833 ps, +76.1 ps placed, +68.3 ps routed before the ECO | `make sg1200-stage-report` |
| Sustained rate on 64-pair far-field cells | >= 0.8 pairs per lane per cycle | 0.932 on the RTL; the bench also passes on the synthesized and routed netlists | bench `workload`, sign-off `gatesim` |
| Issue to accumulator | <= 9 cycles | 5 cycles | `make sg1200-issue-latency` |
| SLVT share | <= 35% | 9.5% (5,621 of 58,886) | own cells check |
| Placed cells | at most 100,000 | 58,886 (53,268 after synthesis) | sign-off |
| Outline and pins | die 36,115 to 36,121 um², `views/bevp.lef` unchanged | 36,118 um²; the 1.2 LEF equals `views/bevp.lef` byte for byte | sign-off goal and `rebuilt` |
| Signal layers | M1 to M7 | M2 to M7 (385 mm) | sign-off |
| Static IR drop | <= 3%, SRAMs at 2.25 mW | 0.91% (estimate) | sign-off |
| Power on the workload at SS | reported | 44.3 mW, 29.0 mW of it the SRAMs (estimate) | sign-off |
| AXI4-Lite input hold in the FF Liberty view | >= 10 ps | 22.12 ps (39.49 ps in flat timing) | `make sg1200-check-views` |
| Scan | eight chains, every chain shifts | eight chains of 536 and 537 flops shift through the final netlist | `make sg1200-scan-shift` |
| Control outputs after reset | none unknown (four-state) | none unknown, at 833 ps | `make sg1200-reset-x` |
| DRC and LVS | clean | default draw and `--seed 13`: no marker outside the rules that stock blocks break; LVS clean | sign-off |
| Bench coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 100% of lines and branches; 30 of 30 and 20 of 20 | sign-off |

The views check of run sg-a2 first failed one comparison: the single SS timing model gave `fill_ready` 316.21 ps of output hold margin where flat timing gives 298.87 ps, optimistic by 17.34 ps against the check's 15 ps tolerance, because a Liberty clock-to-output table comes from the late analysis. Release 1.2 therefore adds an early model a corner (`views/sg1200/bevp_{ss,tt,ff}_early.lib`) for the top's early analysis, and the check with both models passed on the sg-a2 database, every output's hold within 1.5 to 8.8 ps of flat timing on the safe side (run `sg-a2-views` in `runs/sg1200.rst`). Still listed: the models' output setup reads up to 13.8 ps optimistic at SS, within the tolerance, because they assume an ideal clock edge at the `clk` pin. The setup slack at SS is +0.03 ps, so the block has no setup margin beyond the specification's uncertainty and OCV.

`runs/sg1200.rst` records the stage report, each run that decided something and the ECO passes, with the layout in `runs/sg1200-routed.png`.



## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tests/bench/` | Self-checking top-level testbench, twelve runs (the run `cases` plays three cases back to back) |
| `tests/cases/` | Lists, tiles and expected results written by the model, with their generator |
| `tests/latency/` | Probe that times each pair from the issue register to the accumulator |
| `tests/models/` | Simulation model of the clock gate cell |
| `model/` | Bit-exact reference model and offline list sort |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings, the project's hook scripts (floorplan, scan, clock tree, repair) and the electrical ECO |
| `scripts/` | Floorplan, cells and scan check, clock report, pipeline stage report, scan shift, four-state reset and issue latency simulations, simulation at other lane counts |
| `signoff/` | Sign-off configurations of release 1.0, change 1.1 and release 1.2, the locked limits of both clocks, and the frozen check of change 1.1 (written by `make eco1-frozen-update`) |
| `sg1200/` | Release 1.2: flow settings of the 1,200 MHz grade, its make targets and views targets, and the script that derives its design description with `clk` at 833 ps |
| `eco/` | Change 1.1: the patch of RTL, model, cases and bench, the list of registers whose logic it changes, the cone extraction, the ECO stage on the 1.0 final database, and the list and picture of the cells it adds |
| `doc/` | Specification, interface, design review and the integration notes |
| `views/` | Hand-off views: LEF abstract, Liberty timing models at SS, TT and FF, hand-off SDC of each mode, each with its generator named in its first line. `views/eco1/` holds the timing models and hand-off SDC of change 1.1 and `views/sg1200/` those of release 1.2, whose abstract is the 1.0 LEF in both |
| `runs/` | Runs table and run records |

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3 with pytest, and Xvfb for the layout pictures only.

## Commands

The test command, which CI runs:

```sh
make ci
```

It runs the model's tests, `signoff run signoff/bevp.toml --only lock,design,bench,coverage,mutants`, the same checks of change 1.1 on its patched copy and `--only lock,design,bench` of release 1.2 on its copy at 833 ps (side by side), the patched model's tests, the bench at LANES = 2 and 3 through `scripts/sim_lanes.sh`, the four-state reset and issue latency checks with their `-bad` twins, and the flows of release 1.0 and release 1.2 through global placement (side by side), each followed by the floorplan and scan check, its `-bad` twins and `signoff run --early` on the placed database. The 1.2 RTL equals that of change 1.1, so the 1.1 function checks cover its coverage and mutants. In a fresh clone with an empty HOME, CI took 12 min 29 s at 4 threads at commit 131548b, and 10 min 2 s at the default 8 threads at commit b38a260.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | Run the flow to that stage in `build/flow` |
| `make check-floorplan` | Hold the placed block to its floorplan and scan targets |
| `make check-floorplan-bad` | Show that check failing on a floorplan whose die is 2 um wider |
| `make canon-db-bad` | Show the placed database's free-list step (`flow/canon_db.tcl`, run by `make place`) failing when told to use too few dummies |
| `make early` | `signoff run --early` on the placed database |
| `make function` | The sign-off function checks on the RTL |
| `make sim-lanes` | The bench at LANES = 2 and 3 |
| `make cases`, `make bound` | Regenerate the bench's cases, print each list's rate bound |
| `make picture` | Draw the placed layout into `runs/` |
| `make cts`, `make route`, `make finish` | Build the clock tree, route, and write the GDS and final reports |
| `make clock-report` | Insertion, skew at port registers, SRAM clock slew and `stall_enable` slack, one corner a session |
| `make clock-handoff` | The same at SS, TT and FF on the final database with its extracted parasitics, with insertion to flops and to SRAM clock pins apart and skew by interface |
| `make eco` | The electrical ECO on the routed block (flow variant `eco`), then its final report and GDS |
| `make signoff` | Rebuild the block to GDS and the views, run `signoff run signoff/bevp.toml --record` and then `make final-checks` |
| `make final-checks` | The project's own checks on the final database: floorplan, cells and scan, hand-off clock figures, scan shift, four-state reset, issue latency, the views |
| `make views` | Write the hand-off views from the ECO database into `build/flow/views`; `make views-update` copies the committed ones into `views/` |
| `make check-views`, `make check-views-bad` | Hold the abstract to the outline and pin plan, compare the timing models with flat timing at each corner, and time the `func` hand-off SDC alone port by port against flat timing; the `-bad` twin shows them failing. The frozen 1.0 shift SDC is not compared port by port (see the integration notes) |
| `make scan-shift`, `make reset-x`, `make issue-latency` | Each own check alone; each has a `-bad` twin that shows it failing on a bad input |
| `make picture-routed` | Draw the routed layout and the global router's congestion into `runs/`, then the overview |
| `make picture-overview` | Draw the README's overview of the final database (macros, cell density, pins by interface) into `runs/overview-small.png` |

Change 1.1:

| Command | What it does |
|---|---|
| `make eco1-copy` | Apply `eco/bevp-1.1.patch` to a copy of the RTL, model, tests and design description in `build/eco1` |
| `make eco1-function`, `make eco1-test-model` | The sign-off function checks (bench, coverage, mutants) and the model's tests on the patched copy |
| `make eco1-synth`, `make eco1-patch` | Synthesize the patched RTL with the 1.0 settings, and write the fan-in cones of the registers in `eco/eco1_registers.txt` |
| `make eco1` | The ECO on the 1.0 final database (flow variant `eco1`): copy the cones in, remove the dead gates, add AXI4-Lite hold delay, stitch the new scan flops, route incrementally, then the 1.0 electrical ECO's repair rounds, the final report and the GDS |
| `make eco1-views`, `make eco1-views-update` | Write the ECO's views into `build/flow/views-eco1`, and copy its timing models and hand-off SDC into `views/eco1/` |
| `make eco1-final-checks` | The own checks on the ECO: floorplan, cells and scan, hand-off clock figures, scan shift with chain lengths from the netlist, four-state reset and issue latency on the patched RTL, the views with the AXI4-Lite input hold held to 10 ps at FF and both hand-off SDC files timed alone port by port in both modes at SS, TT and FF |
| `make eco1-check-views-bad` | Show the views check failing on a 100 ps AXI4-Lite hold floor |
| `make eco1-check-views-shift-bad` | Show the port-by-port views check failing on the shift-mode hand-off SDC of release 1.1 (commit 6d8c16c), which holds `scan_en` at the port |
| `make eco1-signoff` | `make eco1-views`, then `signoff run signoff/bevp_eco1.toml --record` and `make eco1-final-checks` |
| `make eco1-frozen-update` | Write the frozen check's exceptions (removed cells, new clock sinks) from the ECO stage's lists |
| `make eco1-change-log` | Copy the lines that the ECO's two stages print into `runs/eco1-changes.txt` |
| `make eco1-picture` | Draw the ECO's final layout with the cells it added highlighted, as `runs/eco1-routed.png` (needs Xvfb) |

`build/` holds every result and can be a link to a folder elsewhere.

Release 1.2:

| Command | What it does |
|---|---|
| `make sg1200-copy` | Apply `eco/bevp-1.1.patch` to a copy of the sources in `build/sg1200/src` and write its design description with `clk` at 833 ps |
| `make sg1200-synth`, `sg1200-floorplan`, `sg1200-place`, `sg1200-cts`, `sg1200-grt`, `sg1200-route`, `sg1200-finish` | Run the 1.2 flow to that stage in `build/sg1200/flow` |
| `make sg1200-eco` | The closing ECO in three passes of one round each (flow variants `eco_pass1`, `eco_pass2` and `eco`) |
| `make sg1200-stage-report` | Time every pipeline stage and the issue loop at SS on the 1.0 final database at 833 ps, on the placed 1.2 block and on its final database |
| `make sg1200-views`, `make sg1200-views-update` | Write the 1.2 views into `build/sg1200/flow/views`, and copy its timing models, early models and hand-off SDC into `views/sg1200/` |
| `make sg1200-final-checks` | The own checks on the 1.2 final database and RTL: floorplan, cells and scan, hand-off clock figures, scan shift, four-state reset, issue latency, the views against the 1.2 limits |
| `make sg1200-check-views-bad` and the other `sg1200-*-bad` targets | Show each 1.2 check failing on a bad input, the views check on a func SDC at 938 ps and (`sg1200-check-views-early-bad`) on an early model 30 ps late |
| `make sg1200-signoff` | `make sg1200-views`, then `signoff run signoff/bevp_sg1200.toml --record` and `make sg1200-final-checks` |
| `make sg1200-picture` | Draw the 1.2 layout, its congestion and its overview into `runs/` (needs Xvfb) |
