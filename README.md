# Okra-BEVP

Okra-BEVP is the depth-weighted bird's-eye-view (BEV) pooling engine of a surround-view ADAS SoC. It takes a tile of 256 camera pixels into eight SRAM banks, streams a list of (pixel, depth bin) pairs sorted by BEV cell through four gather lanes, multiplies each unsigned 8-bit depth weight by 16 signed INT8 features, sums every channel exactly in 32 bits and returns each cell's sums requantized to INT8. It is hardened as one flat ASAP7 block at 1,066 MHz (938 ps) with nine SRAM macros.

<img src="runs/overview-small.png" alt="bevp overview: eight SRAM banks along the north edge, the list FIFO at the west end of the logic band, fill and list pins on the west edge, result pins on the east edge, AXI4-Lite, clock, reset and scan pins on the south edge" width="480">

The picture is drawn from the final database of run `release-1` by `make picture-overview`: the macros, the standard-cell density in 5 um bins, and the signal pins by interface.

**Released as 1.0 at commit 1b9191e, run `release-1`.** A fresh clone holds no tags, so if you tag this release, put `v1.0` on that commit. In a fresh clone with an empty build folder at that commit, `make signoff` built the block to GDS and the views in one run without a stop (2 hours 12 minutes at 8 threads) and its sign-off gave SIGNOFF PASS with the outline goal; every own check of `make final-checks` passed; `make views` found the views up to date; and `signoff run signoff/bevp.toml --release` gave SIGNOFF PASS with nothing open. The sign-off check `rebuilt` found the LEF, the three Liberty files and the two hand-off SDC files equal to those committed in `views/`, which run `clean-6` had built from the same files. `runs/closure.rst` records the run, with the tool's own lines.

Routing repeats exactly since commit a169e9c. Up to commit 04b48b1 it did not: timing-driven global placement left the database's free lists in an order that changed from run to run, so the next stages' new cells took other slots and the detailed router drew other wires (runs `clean-4` and `clean-5`, both from the same files). `flow/canon_db.tcl` now puts the free lists in order after global placement. Six global placements then gave one database, each later stage gave byte-identical databases at 8 and at 4 threads, and `release-1` rebuilt `clean-6`'s routed database and views exactly.

What is open: nothing against the targets. The limits the block carries by design and the weaknesses found are listed in `doc/integration.rst` and `runs/closure.rst`: the near-field and random list rates (review row R1), the SRAM figures that rest on a typical-only model, and the AXI4-Lite input hold that the Liberty views show with only 1.0 ps of margin at FF.

**Change 1.1 is an ECO on release 1.0.** It adds the RELU clamp of interface revision 2 (register CONTROL at 0x018, ID revision 2) and hold margin at the AXI4-Lite inputs, on the final database of release 1.0, so the abstract `views/bevp.lef` stays that of 1.0. The 1.0 RTL and flow scripts are unchanged and `make signoff` still rebuilds and signs off 1.0. The RTL, model, cases and bench changes are the patch `eco/bevp-1.1.patch`, which make applies to a copy in `build/eco1/src`, and `make eco1-views` runs the ECO and writes its views. Its sign-off configuration is `signoff/bevp_eco1.toml`, with the same locked limits. **Released as 1.1 at commit 6d8c16c, run `release-1.1`** (its tag, if you make one, is `v1.1` on that commit). In a fresh clone with an empty build folder at that commit, at 8 threads, `make signoff` rebuilt and signed off 1.0 (SIGNOFF PASS, 29 passed, every own check passed), `make eco1-views` ran the ECO and wrote its views, and `signoff run signoff/bevp_eco1.toml --release` gave SIGNOFF PASS with nothing open (31 passed): the 1.0 LEF rebuilt byte for byte from the ECO, the ECO's timing models and hand-off SDC equal to those in `views/eco1/`, and its figures equal to those recorded from run `eco1-dev-6`. `make eco1-final-checks` passed, and a `--seed 11` DRC draw on the ECO's GDS passed. The figures are in the table of change 1.1 below. The run before it, `eco1-rel-1` (commit 494da1c), missed the AXI4-Lite hold aim with 0.62 ps in the FF view, because the new register `u_regs.read_select_q[6]` took its address bits ahead of the delay cells; commit 9e4bb59 adds the delay cells after the cone copy. `runs/eco1.rst` records these runs, with the ECO's change log in `runs/eco1-changes.txt` and the layout with the added cells highlighted in `runs/eco1-routed.png`.

The block is one flat level with no hardened partition, so its own sign-off run is its flat timing. No separate flat run across levels exists or is needed.

## Targets and measured results

Figures from the sign-off run are at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, with extracted parasitics, 5% OCV, and the uncertainties of the specification. Figures that involve the SRAMs rest on their typical-only timing view (derated by 10%) and on the 2.0 mW per SRAM of the specification, so they are estimates. Every figure is from run `release-1` (commit 1b9191e) unless the row names another.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** with `--release`: 30 checks passed, 4 not applicable (frozen, antenna, levels, faults); `rebuilt` found all six committed views equal | `signoff run --release` |
| Clock | 938 ps (1,066 MHz) | timed at 938 ps in `func`, 10 ns in `shift` | sign-off |
| Setup slack at SS | >= 0 | +7.5 ps (`u_issue.prefetch_read_pointer[0]` to `u_issue.address_q[0][2]`) | sign-off |
| Hold slack at FF | >= 0 | +12.4 ps (a scan path from `u_gather.gen_lane[0].feature_q[96]` to `u_gather.gen_lane[1].feature_q[109]`), above the 10 ps aim | sign-off |
| `stall_enable` group slack | reported at SS and FF | setup +445.6 ps (SS), +649.1 ps (FF); hold +135.3 ps (SS), +68.7 ps (FF) | `make clock-handoff` |
| Insertion delay | clk <= 350 ps, aclk <= 420 ps | clk to flops 287.6 ps at SS (mean 233.8), 203.8 ps at FF; to SRAM clock pins 238.7 ps at SS (estimate); aclk 241.8 ps at SS, 157.7 ps at FF | `make clock-handoff` |
| Skew at port registers | within the sign-off bar (46.9 ps) | 31.8 ps at SS, 28.8 ps at TT, 28.3 ps at FF (largest distance from the mean) | sign-off |
| Clock pin slew | 60 ps at TT (sign-off) | 47.5 ps at TT | sign-off |
| Sustained rate on 64-pair far-field cells | >= 0.8 pairs per lane per cycle | 0.932 | bench `workload` |
| Issue to accumulator | <= 9 cycles | 5 cycles over 192 pairs, with an add on every cycle | `make issue-latency` |
| Placed cells | about 50,000 | 56,061 placed (taps and fill left out), 53,157 after synthesis | sign-off |
| Scan | full scan, eight chains | 8 chains of 535 and 536 flops, one lockup latch; every chain shifts through the final netlist | `make scan-shift` |
| Control outputs after reset | none unknown (four-state) | none unknown | `make reset-x` |
| SLVT share | <= 35% of cells | 7.7% (4,320 of 56,061) | `make final-checks` |
| Utilization | 54% at start | 54.6% at floorplan (taps included), 55.8% at sign-off | floorplan check, sign-off |
| Outline | 1.3:1, long side east-west; die 36,115 to 36,121 um² | core 211.788 x 162.810 um (1.301), die 216.108 x 167.130 um (36,118 um²), fixed in the flow settings | sign-off goal, floorplan check |
| Routing layers | signals M1 to M7, power M8 and M9 | signal wire on M2 to M7 only (367 mm), supply straps up to M9 | sign-off |
| Static IR drop | <= 3% per rail, SRAMs at 2.0 mW | 0.77% (VDD), 0.71% (VSS), estimate | sign-off |
| Power on the workload | reported | 38.8 mW at SS, 26.0 mW of it the SRAMs at 2.0 mW each (estimate) | sign-off |
| DRC and LVS | clean | default draw (75 of 374 windows) and `--seed 7` (75 others): no marker outside the 16 rules that stock blocks break; LVS clean | sign-off, `signoff run --only drc --seed 7` |
| Bench coverage | 90% of lines and branches | 100% of lines, 97.7% of branches | sign-off |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | sign-off |

The bench has since grown without any change to the RTL (commit d0b9318, `runs/bench-mutants.rst`): it reaches 100% of branches on 1.0, and at every draw tried (the default, `--seed 2` and `--seed 3`) it catches all 30 mutants drawn over all modules and at least 17 of the 20 in control logic. The four that survive change nothing visible at the ports, and the record gives the reason for each.

The runs, their ECO logs, the release run's own lines and the before-and-after figures against `full-2-eco` are in `runs/closure.rst`.

### Change 1.1

Every figure is from run `release-1.1` (commit 6d8c16c), on the ECO's final database with extracted parasitics, at the corners and margins of the table above; the 1.0 column repeats run `release-1` for comparison.

| Target | Specification or plan | 1.0 | 1.1 | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | **SIGNOFF PASS** with `--release`: 31 checks passed, 3 not applicable (antenna, levels, faults) | `signoff run signoff/bevp_eco1.toml --release` |
| Abstract | unchanged | `views/bevp.lef` | equal byte for byte | sign-off `rebuilt`, `make eco1-check-views` |
| Setup slack at SS | >= 0 | +7.5 ps | +7.5 ps | sign-off |
| Hold slack at FF | >= 0 | +12.4 ps | +12.9 ps | sign-off |
| AXI4-Lite input hold in the FF Liberty view | >= 10 ps | 1.0 ps | 14.28 ps (29.92 ps in flat timing) | `make eco1-check-views` |
| AXI4-Lite input setup in the SS Liberty view | within the 750 ps budget | | 636.27 ps of slack with 750 ps taken outside | `make eco1-check-views` |
| Cells added, removed | at most 1,000 each | | 790, 700 | sign-off `frozen`, goals |
| 1.0 cells moved | 0 | | 0 | sign-off `frozen`, goals |
| Nets rerouted | at most 3,000 | | 1,990 | sign-off `frozen`, goals |
| Insertion delay at SS | clk <= 350 ps, aclk <= 420 ps | clk 287.6 ps, aclk 241.8 ps | clk 287.7 ps, aclk 241.9 ps | `make eco1-clock-handoff` |
| Skew at port registers | within the sign-off bar (46.9 ps) | 31.8 ps | 25.1 ps | sign-off `port_skew_ns` |
| Clock pin slew | 60 ps at TT | 47.5 ps | 47.5 ps | sign-off |
| Scan | eight chains within one flop of each other | 535 and 536 flops | 537, 537 and six of 536 flops, three more lockup latches; every chain shifts | `make eco1-final-checks` |
| Power on the workload | reported | 38.8 mW at SS | 38.9 mW at SS (estimate) | sign-off |
| Static IR drop | <= 3% per rail | 0.77% | 0.77% (estimate) | sign-off |
| Shift-mode hand-off SDC, `scan_out` hold at SS in OpenSTA alone | not a target; a listed weakness | +193.16 ps | -8.04 ps on `scan_out[5]` to `[7]`, now launched by `aclk` registers whose gate OpenSTA passes no clock through in shift; sign-off met shift hold. Fixed in release 1.1.1 | `make eco1-check-views` note |
| DRC and LVS | clean | default draw and `--seed 7` | default draw and `--seed 11`: no marker outside the rules that stock blocks break; LVS clean | sign-off, `signoff run --only drc --seed 11` |

### Release 1.1.1

**Released as 1.1.1 at commit b40a813, run `release-1.1.1`** (its tag, if you make one, is `v1.1.1` on that commit). **A chip team must take `views/eco1/bevp_shift.sdc` again. The final database, the LEF, the Liberty views and `bevp_func.sdc` are byte for byte those of release 1.1, and the GDS is written from that same database.** Release 1.1.1 fixes the shift-mode hand-off SDC of change 1.1, which read three scan outputs short of hold in OpenSTA alone although the block has no such miss. It also adds a views check that times both hand-off SDC files port by port against flat timing, and strengthens the bench. In a fresh clone with an empty build folder at that commit, at 8 threads, `make signoff` rebuilt 1.0 and its six views byte for byte (SIGNOFF PASS, 29 passed, every own check passed), `make eco1-views` rebuilt the ECO, and `signoff run signoff/bevp_eco1.toml --release` gave SIGNOFF PASS with nothing open (31 passed). `make eco1-final-checks` passed, and the views check's `-bad` twin failed on the shift SDC of 1.1 as it should. Both final databases equal those of run `release-1.1`, so the figures of the table of change 1.1 stand and no new DRC draw was made. `runs/eco1.rst` records the run, and the integration notes explain the shift SDC.

| Target | Specification or issue | 1.1 | 1.1.1 | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS, 31 passed | **SIGNOFF PASS**, 31 passed, 3 not applicable (antenna, levels, faults) | `signoff run signoff/bevp_eco1.toml --release` |
| Release 1.0 rebuilt | SIGNOFF PASS, views byte for byte | SIGNOFF PASS | SIGNOFF PASS, 29 passed; six views equal | `make signoff` |
| Shift-mode hand-off SDC alone, `scan_out[5]` to `[7]` hold at SS | no violation that sign-off does not show | -8.04, -7.91, -7.11 ps | +149.68, +149.82, +150.61 ps | `make eco1-check-views` |
| Hand-off SDC files alone against flat timing, port by port, both modes, SS, TT and FF | no negative slack, none more than 15 ps below flat timing, no port untimed that flat timing times | not checked port by port; the shift file left 310 port checks untimed at SS | 0 failures; least margin -0.01 ps; worst port slack +16.81 / +17.22 / +13.96 ps in both modes | `make eco1-check-views` |
| Views check on the shift SDC of 1.1 | fails | | fails, 317 failures at SS | `make eco1-check-views-shift-bad` |
| Bench coverage, patched copy | 90% of lines and branches | 100% of lines, 97.8% of branches | 100% of lines (476), 100% of branches (135) | sign-off |
| Mutants caught, default seed | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off |
| Control mutants caught at `--seed 2` and `--seed 3`, both copies | every survivor caught or listed as equivalent | 16 and 17 of 20 | 17 and 19 of 20; the four left are listed as equivalent, with reasons but no proof | `runs/bench-mutants.rst` |
| CONTROL.RELU written against a closing cell | old or new value within four `clk` cycles, new value outside | untested | old value at 0 cycles or earlier, new value from 1 cycle, both directions, -6 to +6 cycles | bench run `registers` |
| SHIFT range of the `relu` case | 0 to 31 | 0 to 17 | 0 to 31 | bench run `cases` |

Listed and not fixed: the shift SDC of release 1.0 is frozen and still holds `scan_en` at the port, so OpenSTA alone leaves 315 of its port checks without a path at each corner (no negative slack), and `make check-views` compares only its `func` file port by port. The four mutants left at `--seed 2` and `--seed 3` are argued equivalent from the RTL and from identical logs of all twelve runs, without a proof. A chip-level shift analysis that holds the SoC's scan enable at 1 on the net into `scan_en` stops the clock at the block's gates again, as the integration notes explain.

## RTL freeze

The RTL is frozen at commit ae2881e, whose RTL is that of commit 58922ef. The outline is fixed from then on, as `DIE_AREA` and `CORE_AREA` in `flow/config.mk`, and the floorplan check holds the layout to it:

| Outline | Width (um) | Height (um) | Area (um²) |
|---|---|---|---|
| Die | 216.108 | 167.130 | 36,118 |
| Core | 211.788 | 162.810 | 34,481 |

A later RTL change needs a reason from a report, a review or a failing test.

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
| `scripts/` | Floorplan, cells and scan check, clock report, scan shift, four-state reset and issue latency simulations, simulation at other lane counts |
| `signoff/` | Sign-off configurations of release 1.0 and change 1.1, the locked limits, and the frozen check of change 1.1 (written by `make eco1-frozen-update`) |
| `eco/` | Change 1.1: the patch of RTL, model, cases and bench, the list of registers whose logic it changes, the cone extraction, the ECO stage on the 1.0 final database, and the list and picture of the cells it adds |
| `doc/` | Specification, interface, design review and the integration notes |
| `views/` | Hand-off views: LEF abstract, Liberty timing models at SS, TT and FF, hand-off SDC of each mode, each with its generator named in its first line. `views/eco1/` holds the timing models and hand-off SDC of change 1.1, whose abstract is the 1.0 LEF |
| `runs/` | Runs table and run records |

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3 with pytest, and Xvfb for the layout pictures only.

## Commands

The test command, which CI runs:

```sh
make ci
```

It runs the model's tests, `signoff run signoff/bevp.toml --only lock,design,bench,coverage,mutants` and the same checks of change 1.1 on its patched copy (side by side), the patched model's tests, the bench at LANES = 2 and 3 through `scripts/sim_lanes.sh`, and the flow through global placement followed by the floorplan and scan check and `signoff run --early` on the placed database.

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
