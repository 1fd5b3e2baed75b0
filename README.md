# Okra-BEVP

Okra-BEVP is the depth-weighted bird's-eye-view (BEV) pooling engine of a surround-view ADAS SoC. It takes a tile of 256 camera pixels into eight SRAM banks, streams a list of (pixel, depth bin) pairs sorted by BEV cell through four gather lanes, multiplies each unsigned 8-bit depth weight by 16 signed INT8 features, sums every channel exactly in 32 bits and returns each cell's sums requantized to INT8. It is hardened as one flat ASAP7 block with nine SRAM macros, in one outline and with one pin plan for every release.

<img src="runs/overview-small.png" alt="bevp overview: eight SRAM banks along the north edge, the list FIFO at the west end of the logic band, fill and list pins on the west edge, result pins on the east edge, AXI4-Lite, clock, reset and scan pins on the south edge" width="480">

The picture is drawn from the final database of run `release-1` by `make picture-overview`: the macros, the standard-cell density in 5 um bins, and the signal pins by interface. Releases 1.2 to 1.4 keep that floorplan. The picture of release 1.4 is `runs/r14-overview-small.png` (run `r14-a`, `make r14-picture`), with its routed layout in `runs/r14-routed.png`.

## Releases

A fresh clone holds no tags. If you tag a release, put its tag on the commit named here.

| Version | Commit | Run | clk | What a chip team takes |
|---|---|---|---|---|
| 1.0 (`v1.0`) | 1b9191e | `release-1` | 938 ps (1,066 MHz) | `views/bevp.lef`, `views/bevp_{ss,tt,ff}.lib`, `views/bevp_func.sdc`, `views/bevp_shift.sdc`, and the GDS, netlist and SPEF that `make views` writes |
| 1.1 (`v1.1`) | 6d8c16c | `release-1.1` | 938 ps | interface revision 2 (CONTROL.RELU) as an ECO on 1.0: the 1.0 LEF, `views/eco1/*.lib` and `*.sdc`, and the GDS, netlist and SPEF that `make eco1-views` writes |
| 1.1.1 (`v1.1.1`) | b40a813 | `release-1.1.1` | 938 ps | 1.1 with `views/eco1/bevp_shift.sdc` corrected; everything else byte for byte that of 1.1 |
| 1.2 (`v1.2`) | 969fb81 | `release-1.2` | 833 ps (1,200 MHz) | interface revision 2 built afresh at the faster clock: the 1.0 LEF unchanged, `views/sg1200/*.lib` (a timing model and an early model a corner) and `*.sdc`, and the GDS, netlist and SPEF that `make sg1200-views` writes |
| 1.3 (`v1.3`) | 87fa9ab | `release-1.3` | 833 ps | 1.2 with 52 spare clusters: the 1.0 LEF, `views/r13/*.lib` (models of the `clk` pin) and `*.sdc`, and the GDS, netlist and SPEF that `make r13-views` writes |
| 1.3.1 (`v1.3.1`) | 3356d5c | `release-1.3.1` | 833 ps | interface revision 3 in 11 metal and via masks of 1.3: the 1.0 LEF, `views/eco2/*.lib` and `*.sdc`, and the GDS, netlist and SPEF that `make eco2-views` writes at that commit |
| 1.4, not signed off | e9a791c | `release-1.4` | 833 ps | interface revision 3 built afresh with the register port acting on the handshake: the 1.0 LEF, `views/r14/*.lib` and `*.sdc`, and the GDS, netlist and SPEF that `make r14-views` writes |

Releases 1.0 to 1.3.1 were signed off while the sign-off judged the rate target on the far-field list alone. Under the target as the requirement states it, every one of them misses it on random and near-field lists, as release 1.4 does. Their records, with their targets against measured figures, are in `runs/releases.rst`.

## Release 1.4 against its targets

**The block is not signed off.** The sustained-rate target is missed on random and near-field lists, so `signoff run signoff/bevp_r14.toml --release` cannot pass while that miss stands (`signoff/pending`). Every other check passes.

Release 1.4 is interface revision 3 with the register port repaired: a write or read takes effect and is answered only on its handshake, where earlier releases also answered, and performed, an access whose master withdrew its valids when `s_axi_aresetn` fell. It is laid out afresh with the flow, settings and spare clusters of release 1.3, in run `r14-a` (`runs/r14.rst`), and the release run `release-1.4` at commit e9a791c judged that database. The figures are at the specification's corners and margins, and those through the SRAMs rest on their typical-only views, so they are estimates.

| Target | Specification | 1.4 (run `release-1.4`, database of run `r14-a`) | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF FAIL: 29 passed, failed: goals (the rate on random and near-field lists); record 19 of 19 against run `r14-a` | `signoff run signoff/bevp_r14.toml --release` |
| Sustained rate on lists of 64-pair cells from the model's offline sort | >= 0.8 pairs per lane per cycle | **missed**: far field 0.932 (met), random 0.745 and near field 0.478 (both missed), against the sort's bounds of 0.941, 0.780 and 0.485 | bench `workload`, `random`, `nearfield`; `make bound` |
| Setup slack at SS | >= 0, 10 ps aimed | +1.3 ps (`result_ready` into the skid buffer); the aim is missed | sign-off |
| Hold slack at FF | >= 0, 10 ps aimed | +12.3 ps | sign-off |
| Insertion delay at SS | `clk` <= 350 ps, `aclk` <= 420 ps | `clk` 262.5 ps, `aclk` 220.0 ps | `make r14-clock-handoff` |
| Skew at port registers | within 5% of the period (41.7 ps) | 19.7 ps | sign-off `port_skew_ns` |
| Clock pin slew | <= 60 ps at TT | 57.7 ps | sign-off |
| Timing model optimism on outputs | <= 2 ps against flat timing | at most -0.10 ps (safe side) at SS, TT and FF | `make r14-check-views` |
| AXI4-Lite input hold in the FF Liberty view | >= 10 ps | 23.04 ps (37.52 ps flat) | `make r14-check-views` |
| Issue to accumulator | <= 9 cycles | 5 cycles | `make r14-issue-latency` |
| SLVT share | <= 35% | 10.0% (5,937 of 59,258) | own cells check |
| Spares | about 590 cells, 75 to 100 um², 0.2 to 0.3% of the core | 600 cells, 80.9 um², 0.235% | `make r14-check-spares` |
| Scan | chains within one flop, every chain shifts | 537 x 8 | `make r14-scan-shift` |
| Control outputs after reset | none unknown (four-state) | none unknown | `make r14-reset-x` |
| Outline and pins | die 36,115 to 36,121 um², `views/bevp.lef` unchanged | 36,118 um², LEF byte for byte | sign-off goal and `rebuilt` |
| Static IR drop | <= 3% | 0.99% (estimate) | sign-off |
| Power on the workload at SS | reported | 44.1 mW (estimate) | sign-off |
| DRC and LVS | clean | default draw clean, LVS clean | sign-off |
| Bench coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% (490 lines, 140 branches); 30 of 30 and 20 of 20 | sign-off |

Two figures need your attention at the top. The SS timing model reads the `result_ready` input's setup at -8.7 ps where flat timing gives +1.3 ps, so a chip-level run with the Liberty views shows that input short of its 417 ps budget: take 9 ps more from it outside the block, or time that port flat. And no named mode times the scan enable tree (the integration notes, section Scan). The 10 ps setup aim and the rate target stand in `signoff/pending`. The integration notes (section "Release 1.4 hand-off note") say what a chip team takes.

## Continuous integration

The test command, which CI runs:

```sh
make ci
```

It runs the model's tests (also on the copies of change 1.1 and release 1.4), `signoff run signoff/bevp.toml --only lock,design,bench,coverage,mutants`, the same checks of change 1.1 and of release 1.4 on their patched copies and `--only lock,design,bench` of release 1.2 on its copy at 833 ps (side by side), the bench at LANES = 2 and 3 through `scripts/sim_lanes.sh`, the four-state reset and issue latency checks with their `-bad` twins, the four-state reset of 1.4, the register runs of the 1.4 bench at LANES = 2 (`make r14-sim-lanes`) and their failure on revision 3 as release 1.3.1 built it (`make r14-register-cut-bad`), and, beside all of those, the flows of release 1.0 and release 1.4 through global placement (side by side), each followed by the floorplan and scan check, its `-bad` twins and `signoff run --early` on the placed database, and for 1.4 the spare check with its `-bad` twins. The 1.4 flow is that of 1.3, which is the 1.2 flow with the spares, so it stands in for both. The 1.2 RTL equals that of change 1.1, so the 1.1 function checks cover its coverage and mutants. The metal-change targets of release 1.3.1 (`eco/eco2.mk`) are outside the build and CI and run at commit 3356d5c. In a fresh clone with an empty HOME, CI passed in 12 min 9 s at commit 4b67b6c at the default 8 threads on an otherwise idle machine, and in 12 min 27 s at commit 6eed998 with 4 threads (`BEVP_CORES=4 SIGNOFF_CORES=4`) beside the 1.4 ECO and a sign-off run. The mutant proofs (`make mutant-proofs`, about 19 minutes, and `make mutant-proofs-bad`, about 7) are not part of CI.

The [command guide](doc/guide.rst) describes the make targets of every flow and the layout of the repository.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3 with pytest and the `klayout` module (for the mask comparison), and Xvfb for the layout pictures only.
