#!/usr/bin/env python3
"""Design description of the 1.2 copy: sources in the copy, clk at 833 ps.

Written by sg1200/sg1200.mk from the patched copy's design description. The
bench, the workload and the power check take clk from it, so it states the
speed grade's period (the plan of release 1.2, Build and files).
"""

import json
import sys
from pathlib import Path

PERIOD_NS = 0.833


def main(argv):
    if len(argv) != 3:
        print("usage: design.py PATCHED_DESIGN_JSON OUTPUT_JSON COPY_FOLDER", file=sys.stderr)
        return 2
    source, output, copy = Path(argv[0]), Path(argv[1]), argv[2].rstrip("/")
    design = json.loads(source.read_text())

    # Point every source at the copy
    design["files"] = [f"{copy}/{name}" for name in design["files"]]
    design["inc"] = [f"{copy}/{name}" for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
    bench["inc"] = [f"{copy}/{name}" for name in bench["inc"]]
    bench["data"] = [f"{copy}/{name}" for name in bench["data"]]
    if design.get("model"):
        design["model"] = f"{copy}/{design['model']}"
    bench["plusargs"] = [f"{entry} +cases={copy}/tests/cases" for entry in bench["plusargs"]]

    # Run clk at the speed grade's period
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        print("design.py: the design description has no single clk entry", file=sys.stderr)
        return 1
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    design["flow"]["config"] = "sg1200/config.mk"

    output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"sg1200 design: wrote {output} for the copy in {copy}, clk at {PERIOD_NS} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
