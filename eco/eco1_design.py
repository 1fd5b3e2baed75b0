#!/usr/bin/env python3
"""Design description of the patched copy."""

import json
import sys
from pathlib import Path


def main(argv):
    if len(argv) != 3:
        print("usage: eco1_design.py PATCHED_DESIGN_JSON OUTPUT_JSON COPY_FOLDER", file=sys.stderr)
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

    # Read the cases from the copy
    bench["plusargs"] = [f"{entry} +cases={copy}/tests/cases" for entry in bench["plusargs"]]

    output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco1_design: wrote {output} for the copy in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
