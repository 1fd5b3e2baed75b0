# Okra-BEVP

Okra-BEVP is the depth-weighted bird's-eye-view (BEV) pooling engine of a surround-view ADAS SoC. It takes a tile of 256 camera pixels into eight SRAM banks, streams a list of (pixel, depth bin) pairs sorted by BEV cell through four gather lanes, multiplies each unsigned 8-bit depth weight by 16 signed INT8 features, sums every channel exactly in 32 bits and returns each cell's sums requantized to INT8. It is hardened as one flat ASAP7 block with nine SRAM macros, in one outline and with one pin plan for every release.

<img src="runs/overview-small.png" alt="bevp overview: eight SRAM banks along the north edge, the list FIFO at the west end of the logic band, fill and list pins on the west edge, result pins on the east edge, AXI4-Lite, clock, reset and scan pins on the south edge" width="480">

The picture is drawn from the final database of run `release-1` by `make picture-overview`: the macros, the standard-cell density in 5 um bins, and the signal pins by interface. Release 1.2 keeps that floorplan, and its own picture is `runs/sg1200-overview-small.png`.

## Releases

A fresh clone holds no tags. If you tag a release, put its tag on the commit named here.

| Version | Commit | Run | clk | What a chip team takes |
|---|---|---|---|---|
| 1.0 (`v1.0`) | 1b9191e | `release-1` | 938 ps (1,066 MHz) | `views/bevp.lef`, `views/bevp_{ss,tt,ff}.lib`, `views/bevp_func.sdc`, `views/bevp_shift.sdc`, and the GDS, netlist and SPEF that `make views` writes |
| 1.1 (`v1.1`) | 6d8c16c | `release-1.1` | 938 ps | interface revision 2 (CONTROL.RELU) as an ECO on 1.0: the 1.0 LEF, `views/eco1/*.lib` and `*.sdc`, and the GDS, netlist and SPEF that `make eco1-views` writes |
| 1.1.1 (`v1.1.1`) | b40a813 | `release-1.1.1` | 938 ps | 1.1 with `views/eco1/bevp_shift.sdc` corrected; everything else byte for byte that of 1.1 |
| 1.2 (`v1.2`) | 969fb81 | `release-1.2` | 833 ps (1,200 MHz) | interface revision 2 built afresh at the faster clock: the 1.0 LEF unchanged, `views/sg1200/*.lib` (a timing model and an early model a corner) and `*.sdc`, and the GDS, netlist and SPEF that `make sg1200-views` writes |
| 1.3 (`v1.3`) | 87fa9ab | `release-1.3` | 833 ps | 1.2 with 52 spare clusters: the 1.0 LEF, `views/r13/*.lib` (models of the `clk` pin) and `*.sdc`, and the GDS, netlist and SPEF that `make r13-views` writes |
| 1.3.1 (`v1.3.1`) | 3356d5c | `release-1.3.1` | 833 ps | interface revision 3 in 11 metal and via masks of 1.3: the 1.0 LEF, `views/eco2/*.lib` and `*.sdc`, and the GDS, netlist and SPEF that `make eco2-views` writes |

The records of releases 1.0 to 1.2, with their targets against measured figures, are in `runs/releases.rst`.

## Release 1.3 and change 1.3.1 against their targets

Release 1.3 is release 1.2 (interface revision 2, `clk` 833 ps, `aclk` 1,666 ps) built again with 52 spare clusters (624 cells, 84.2 um², 0.24% of the core) designed into its placement. Release 1.3.1 is interface revision 3 (ID 0x4256_0n03, SLVERR on unmapped AXI4-Lite addresses) made on the 1.3 final database with 20 spare gates and one spare flop, in the metal and via masks alone. Both were built in run `r13-c`, a fresh clone with an empty build folder at 8 threads, and both are signed off with `--release`: 1.3 at commit 87fa9ab (`release-1.3`) and again at 3356d5c, and 1.3.1 at 3356d5c (`release-1.3.1`), after its third routing method, the router's rule check in rounds, cleared the corner spacings to held wires that had failed its first two sign-off runs (`runs/eco2.rst`). The figures are at the specification's corners and margins, and those through the SRAMs rest on their typical-only views, so they are estimates.

| Target | Specification | 1.3 (run `release-1.3`) | 1.3.1 (run `release-1.3.1`, commit 3356d5c) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 passed, nothing open (commit 87fa9ab) | SIGNOFF PASS, 31 passed, nothing open | `signoff run signoff/bevp_r13.toml` or `bevp_eco2.toml --release` |
| Setup slack at SS | >= 0, 10 ps aimed | +6.5 ps (partial sums); the aim is missed after three attempts | +6.5 ps (as 1.3) | sign-off |
| Hold slack at FF | >= 0, 10 ps aimed | +14.3 ps | +14.3 ps | sign-off |
| Metal-only change | no cell added, removed, moved or resized; base layers kept | | frozen passes (base layers, pins, pin order, outline, ports); 0 cells added, removed, moved or resized | sign-off `frozen`, `goals` |
| Nets rerouted | only the changed nets | | 49 of the 51 changed nets (the two tie nets have no wire); every other net's wiring identical to 1.3 | sign-off goal (bound 51) |
| Masks changed | metal and via only | | M1 to M6 and V1 to V5 (11 masks, 5,239 shapes); every layer below M1 unchanged | `make eco2-masks` |
| Insertion delay at SS | `clk` <= 350 ps, `aclk` <= 420 ps | `clk` 256.8 ps, `aclk` 231.7 ps | as 1.3 | `make r13-clock-handoff` |
| Skew at port registers | within 5% of the period (41.7 ps) | 26.8 ps | 26.8 ps | sign-off `port_skew_ns` |
| Clock pin slew | <= 60 ps at TT | 55.0 ps | 55.0 ps | sign-off |
| Timing model optimism on outputs | <= 2 ps against flat timing | at most -0.09 ps (safe side) at SS, TT and FF | at most -0.10 ps (safe side) at SS, TT and FF; `s_axi_bresp[1]` and `s_axi_rresp[1]` now timed | `make r13-check-views`, `make eco2-check-views` |
| AXI4-Lite input hold in the FF Liberty view | >= 10 ps | 22.95 ps (39.96 ps flat) | 22.79 ps (39.80 ps flat) | the views checks |
| Changed paths of revision 3 | closed by spare choice and routing | | >= +298.4 ps setup, >= +26.6 ps hold | `make eco2-paths` |
| Scan | chains within one flop, every chain shifts | 536 x 6 and 537 x 2 | chain 0 537 with the used spare flop, 536 x 5, 537 x 2 | `make r13-scan-shift`, `make eco2-scan-shift` |
| Spares | about 590 cells, 75 to 100 um², 0.2 to 0.3% of the core; registers within 26 um | 624 cells, 84.2 um², 0.24%; 24.4 um | 21 used, 603 left | `make r13-check-spares`, `make eco2-check-spares` |
| Sustained rate on 64-pair far-field cells | >= 0.8 pairs per lane per cycle | 0.932 | 0.932 | bench `workload` |
| Issue to accumulator | <= 9 cycles | 5 cycles | as 1.3 | `make r13-issue-latency` |
| SLVT share | <= 35% | 10.0% (5,929 of 59,124) | as 1.3 | own cells check |
| Outline and pins | die 36,115 to 36,121 um², `views/bevp.lef` unchanged | 36,118 um², LEF byte for byte | LEF byte for byte | sign-off goal and `rebuilt` |
| Static IR drop | <= 3% | 1.30% (estimate) | 1.30% (estimate) | sign-off |
| Power on the workload at SS | reported | 44.2 mW, 29.0 mW of it the SRAMs (estimate) | 44.2 mW (estimate) | sign-off |
| DRC and LVS | clean | default draw clean, LVS clean | default draw and `--seed 17` clean, LVS clean | sign-off |
| Bench coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100%; 30 of 30 and 20 of 20 | 100%; 30 of 30 and 20 of 20 | sign-off |

The 10 ps setup aim at SS is missed: three attempts (a 12 ps margin on every repair, an earlier bank clock aim, a repeated bank clock trunk) left +6.5 ps, limited by the partial sums stage, which sees no SRAM clock pin (`runs/r13.rst`). It stands as a project row in `signoff/pending`, which sign-off does not judge, since the limit of 0 ps is met. `runs/eco2.rst` records the metal change, and the integration notes (sections "Release 1.3 hand-off note" and "Release 1.3.1 hand-off note") say what a chip team takes. The targets of releases 1.0 to 1.2 are in `runs/releases.rst`.

## Continuous integration

The test command, which CI runs:

```sh
make ci
```

It runs the model's tests (also on the copies of changes 1.1 and 1.3.1), `signoff run signoff/bevp.toml --only lock,design,bench,coverage,mutants`, the same checks of change 1.1 and of change 1.3.1 on their patched copies and `--only lock,design,bench` of release 1.2 on its copy at 833 ps (side by side), the bench at LANES = 2 and 3 through `scripts/sim_lanes.sh`, the four-state reset and issue latency checks with their `-bad` twins, and, beside all of those, the flows of release 1.0 and release 1.3 through global placement (side by side), each followed by the floorplan and scan check, its `-bad` twins and `signoff run --early` on the placed database, and for 1.3 the spare check with its `-bad` twins. The 1.3 flow is that of 1.2 with the spares, so it stands in for the 1.2 flow, which CI no longer runs. The 1.2 RTL equals that of change 1.1, so the 1.1 function checks cover its coverage and mutants. In a fresh clone with an empty HOME, CI passed in 19 min 58 s at commit ca4ba5d at the default 8 threads on an otherwise idle machine, with the flows beside the function checks. Run one after the other, they took 30 min 16 s at commit 3356d5c with 4 threads (`BEVP_CORES=4 SIGNOFF_CORES=4`), at low priority beside the 1.3.1 release run. The mutant proofs (`make mutant-proofs`, about 19 minutes, and `make mutant-proofs-bad`, about 7) are not part of CI.

The [command guide](doc/guide.rst) describes the make targets of every flow and the layout of the repository.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3 with pytest and the `klayout` module (for the mask comparison), and Xvfb for the layout pictures only.
