#!/usr/bin/env python3
"""Frozen-check exceptions of change 1.1."""

import argparse
from pathlib import Path


def names(path):
    found = [line.strip().replace("\\[", "[").replace("\\]", "]") for line in path.read_text().splitlines()]
    return sorted(name for name in found if name)


def quoted(items):
    return "".join(f'  "{item}",\n' for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, type=Path, help="cells that the ECO removed")
    parser.add_argument("--sinks", required=True, type=Path, help="clock sinks that the ECO added")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    removed = names(args.removed)
    sinks = names(args.sinks)
    if not removed or not sinks:
        raise SystemExit("eco1_frozen: an empty list; was the ECO stage run?")
    args.out.write_text(
        "# Okra-BEVP change 1.1 frozen check, written by eco/eco1_frozen.py from the ECO stage's lists\n"
        "# (make eco1-frozen-update). Regenerate it whenever the patch changes.\n"
        "[frozen]\n"
        'start = "build/flow/results/asap7/bevp/eco/6_final.odb"\n'
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n'
        'reason = "The gates of the old output data, read data and decode cones drive nothing once the copied cones '
        'take their registers, so they are removed. The five new scan flops and the lockup latches that stitch the '
        'new aclk flops into chains are new clock sinks."\n'
        f"# {len(removed)} removed cells, then {len(sinks)} new clock sinks\n"
        "except = [\n" + quoted(removed) + quoted(sinks) + "]\n")
    print(f"eco1_frozen: wrote {args.out}, {len(removed)} removed cells and {len(sinks)} new sinks")


if __name__ == "__main__":
    main()
