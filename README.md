# Okra-BEVP

Okra-BEVP is the depth-weighted bird's-eye-view (BEV) pooling engine of a surround-view ADAS SoC. It takes a tile of 256 camera pixels into eight SRAM banks, streams a list of (pixel, depth bin) pairs sorted by BEV cell through four gather lanes, multiplies each unsigned 8-bit depth weight by 16 signed INT8 features, sums every channel exactly in 32 bits and returns each cell's sums requantized to INT8. It is hardened as one flat ASAP7 block at 1,066 MHz (938 ps) with nine SRAM macros.

<img src="runs/placed-small.png" alt="Placed bevp: eight banks along the north edge, the list FIFO at the west, the logic band below" width="480">

The block is placed with its clock tree built in a trial, not yet routed or signed off. The picture is the placed layout of run `place-l4` (commit de2c42c).

## Targets and measured results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock | 938 ps (1,066 MHz) | placed at 938 ps, ideal clocks | `place-l4` (de2c42c) |
| Setup slack at SS, 5% OCV, 28 ps uncertainty | >= 0 after sign-off; within 5% of the period (-47 ps) at placement | +2.1 ps at placement with scan chains (+31.7 ps without) | `scan-l4` (114a08d) |
| Hold slack at FF, 8 ps uncertainty | >= 0 | +0.6 ps at placement; -55.3 ps on scan inputs after the clock tree | `scan-l4` (114a08d), own tree on it (0fac083) |
| `stall_enable` group slack | reported at SS and FF | setup +436 ps (SS), +636 ps (FF); hold +92 ps (SS), +28 ps (FF), after the clock tree | `cts-own` (3ba24bf) |
| Sustained rate on 64-pair far-field cells | >= 0.8 pairs per lane per cycle | 0.932 | bench `workload` (58922ef) |
| Issue to accumulator | <= 9 cycles | 5 cycles by design | specification, Pipeline |
| Placed cells | about 50,000 | 52,044 with the macros, chains stitched | `scan-l4` (114a08d) |
| Scan | full scan, eight chains | 8 chains of 535 and 536 flops, one lockup latch; every chain shifts in simulation | `scan-l4` (114a08d) |
| Control outputs after reset | none unknown (four-state) | none unknown | `make reset-x` (114a08d) |
| SLVT share | <= 35% of cells | 6.9% | `place-l4` (de2c42c) |
| Utilization | 54% at start | 54.6% at floorplan, taps included | `place-l4` (de2c42c) |
| Outline | 1.3:1, long side east-west | core 211.788 x 162.810 um (1.301), die 216.108 x 167.130 um | `place-l4` (de2c42c) |
| Insertion delay | clk <= 350 ps, aclk <= 420 ps | clk 350.6 ps at SS with the 5% derate (0.6 ps over), 239 ps at FF; aclk 285 ps at SS; estimated parasitics | `cts-own` (3ba24bf) |
| Skew at port registers | within the sign-off bar | 123 ps at SS, 86 ps at FF (gated branches late) | `cts-own` (3ba24bf) |
| Static IR drop | <= 3% per rail, SRAMs at 2.0 mW | not measured | |
| Routing layers | signals M1 to M7, power M8 and M9 | set in the flow and checked at placement; not routed | `place-l4` (de2c42c) |
| Bench coverage | 90% of lines and branches | 100% of lines, 97.7% of branches | `signoff --only coverage` (de2c42c) |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, 20 of 20 (survivors 20 and 23 listed in the run records) | `signoff --only mutants` (f486535) |
| Sign-off | SIGNOFF PASS | not run beyond `--only lock,design,bench,coverage,mutants` and `--early` | |

The block is not signed off. The RTL is not frozen, so the outline above is the current one, not a fixed one.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tests/bench/` | Self-checking top-level testbench, twelve runs |
| `tests/cases/` | Lists, tiles and expected results written by the model, with their generator |
| `model/` | Bit-exact reference model and offline list sort |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings and the project's hook scripts |
| `scripts/` | Floorplan and scan check, simulation at other lane counts |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface and design review |
| `runs/` | Runs table and run records |

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3 with pytest, and Xvfb for the layout pictures only.

## Commands

The test command, which CI runs:

```sh
make ci
```

It runs the model's tests, `signoff run signoff/bevp.toml --only lock,design,bench,coverage,mutants`, the bench at LANES = 2 and 3 through `scripts/sim_lanes.sh`, and the flow through global placement followed by the floorplan and scan check and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | Run the flow to that stage in `build/flow` |
| `make check-floorplan` | Hold the placed block to its floorplan and scan targets |
| `make check-floorplan-bad` | Show that check failing on a square core |
| `make early` | `signoff run --early` on the placed database |
| `make function` | The sign-off function checks on the RTL |
| `make sim-lanes` | The bench at LANES = 2 and 3 |
| `make cases`, `make bound` | Regenerate the bench's cases, print each list's rate bound |
| `make picture` | Draw the placed layout into `runs/` |
| `make cts`, `make route`, `make finish` | Build the clock tree, route, and write the GDS and final reports |
| `make clock-report` | Insertion, skew at port registers, SRAM clock slew and `stall_enable` slack, one corner a session |
| `make signoff` | Rebuild the block to GDS, run `signoff run signoff/bevp.toml --record` and then `make final-checks` |
| `make final-checks` | The project's own checks on the final database: floorplan, cells and scan, clock report with extracted parasitics, scan shift, four-state reset, issue latency |
| `make scan-shift`, `make reset-x`, `make issue-latency` | Each own check alone; each has a `-bad` twin that shows it failing on a bad input |
| `make picture-routed` | Draw the routed layout and the global router's congestion into `runs/` |

`build/` holds every result and can be a link to a folder elsewhere.
