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

The records of releases 1.0, 1.1 and 1.1.1, with their targets against measured figures, are in `runs/releases.rst`.

## Release 1.2 against its targets

Release 1.2 is the function of release 1.1.1 (interface revision 2) built afresh from synthesis at `clk` 833 ps (1,200 MHz) and `aclk` 1,666 ps. It was released at commit 969fb81 from run `release-1.2`, in a fresh clone with an empty build folder, where every own check passed, and its final database is byte for byte that of development run `sg-a2`. The figures are at the specification's corners and margins, and those through the SRAMs rest on their typical-only views, so they are estimates.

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

The block has no setup margin beyond the specification's uncertainty and OCV, and its timing models read output setup up to 13.8 ps optimistic at SS. The integration notes (section "Release 1.2 hand-off note") give the margins to leave at the top, and `runs/sg1200.rst` records every run of release 1.2.

## Release 1.3 and change 1.3.1 (in progress)

Release 1.3 is release 1.2 built again with 52 spare clusters (624 cells, 84.2 um², 0.24% of the core) placed after global placement, so that a later fix can be made in the metal and via masks alone. Its flow is `r13/` and its sign-off configuration `signoff/bevp_r13.toml`. Change 1.3.1 is interface revision 3 (ID 0x4256_0n03, SLVERR on unmapped AXI4-Lite addresses), to be made as a metal-only ECO on the 1.3 final database, and `eco/bevp-1.3.1.patch` holds its RTL, model and bench. Neither is released or signed off. Development run `r13-b` (commit 47adbeb) passed the spare, floorplan and scan checks on its placed database and reached +5.9 ps of setup after the second of its three ECO passes, against the 10 ps aim, and its third pass stopped in setup repair (RSZ-0074). On the second pass's database, sign-off's slack, clocks and electrical checks alone pass with setup +5.9 ps at SS and hold +14.7 ps at FF. The 1.3 timing models, the 1.3.1 ECO and both sign-offs are still to come. `runs/r13.rst` records the runs.

## Continuous integration

The test command, which CI runs:

```sh
make ci
```

It runs the model's tests (also on the copies of changes 1.1 and 1.3.1), `signoff run signoff/bevp.toml --only lock,design,bench,coverage,mutants`, the same checks of change 1.1 and of change 1.3.1 on their patched copies and `--only lock,design,bench` of release 1.2 on its copy at 833 ps (side by side), the bench at LANES = 2 and 3 through `scripts/sim_lanes.sh`, the four-state reset and issue latency checks with their `-bad` twins, and the flows of release 1.0 and release 1.3 through global placement (side by side), each followed by the floorplan and scan check, its `-bad` twins and `signoff run --early` on the placed database, and for 1.3 the spare check with its `-bad` twins. The 1.3 flow is that of 1.2 with the spares, so it stands in for the 1.2 flow, which CI no longer runs. The 1.2 RTL equals that of change 1.1, so the 1.1 function checks cover its coverage and mutants. In a fresh clone with an empty HOME, CI took 31 min 43 s at commit 47adbeb with 4 threads (`BEVP_CORES=4 SIGNOFF_CORES=4`), run at low priority beside an 8-thread build, and 10 min 2 s at the default 8 threads on an idle machine at commit b38a260 (before the 1.3 and 1.3.1 checks).

The [command guide](doc/guide.rst) describes the make targets of every flow and the layout of the repository.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3 with pytest and the `klayout` module (for the mask comparison), and Xvfb for the layout pictures only.
