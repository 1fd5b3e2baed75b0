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

@@TARGETS@@

## Continuous integration

The test command, which CI runs:

```sh
make ci
```

It runs the model's tests (also on the copies of changes 1.1 and 1.3.1), `signoff run signoff/bevp.toml --only lock,design,bench,coverage,mutants`, the same checks of change 1.1 and of change 1.3.1 on their patched copies and `--only lock,design,bench` of release 1.2 on its copy at 833 ps (side by side), the bench at LANES = 2 and 3 through `scripts/sim_lanes.sh`, the four-state reset and issue latency checks with their `-bad` twins, and, beside all of those, the flows of release 1.0 and release 1.3 through global placement (side by side), each followed by the floorplan and scan check, its `-bad` twins and `signoff run --early` on the placed database, and for 1.3 the spare check with its `-bad` twins. The 1.3 flow is that of 1.2 with the spares, so it stands in for the 1.2 flow, which CI no longer runs. The 1.2 RTL equals that of change 1.1, so the 1.1 function checks cover its coverage and mutants. In a fresh clone with an empty HOME, CI passed in 19 min 58 s at commit ca4ba5d at the default 8 threads on an otherwise idle machine, with the flows beside the function checks. Run one after the other, they took 30 min 16 s at commit 3356d5c with 4 threads (`BEVP_CORES=4 SIGNOFF_CORES=4`), at low priority beside the 1.3.1 release run. The mutant proofs (`make mutant-proofs`, about 19 minutes, and `make mutant-proofs-bad`, about 7) are not part of CI.

The [command guide](doc/guide.rst) describes the make targets of every flow and the layout of the repository.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3 with pytest and the `klayout` module (for the mask comparison), and Xvfb for the layout pictures only.
