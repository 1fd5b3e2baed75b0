#!/usr/bin/env python3
# Abstract check

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

# Outline fixed at RTL freeze
DIE_UM = (216.108, 167.130)
TOLERANCE_UM = 0.0005

# Pin sides and layers from the specification's floorplan
SIDES = [
    ("fill_*", "west", "M4"),
    ("list_*", "west", "M4"),
    ("result_*", "east", "M4"),
    ("s_axi_*", "south", "M5"),
    ("clk", "south", "M5"),
    ("rst_n", "south", "M5"),
    ("aclk_phase", "south", "M5"),
    ("scan_*", "south", "M5"),
]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

failures = 0


def report(passed, item, detail=""):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {item}{': ' + detail if detail else ''}", flush=True)


def rtl_ports(root):
    design = json.loads((root / "design.json").read_text())
    top = design["top"]
    for name in design["files"]:
        text = (root / name).read_text()
        match = re.search(r"\bmodule\s+%s\s*(?:#\s*\(.*?\)\s*)?\(\s*(.*?)\)\s*;" % re.escape(top), text, re.S)
        if match:
            break
    else:
        raise SystemExit(f"check_abstract: module {top} not found in the RTL")
    header = re.sub(r"//[^\n]*", "", match.group(1))
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        if msb:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    return ports


def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"].setdefault(words[1], []).append(pin)
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] in macro["pins"]:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif section == "pin" and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif section == "pin" and words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section in ("pin", "obs"):
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            else:
                macro["obstructions"].setdefault(layer, []).append(box)
    return macro


def side_of(name):
    for pattern, side, layer in SIDES:
        if fnmatch.fnmatchcase(name, pattern):
            return side, layer
    return None, None


def on_edge(box, side, width, height):
    inside = (box[0] >= -TOLERANCE_UM and box[1] >= -TOLERANCE_UM
              and box[2] <= width + TOLERANCE_UM and box[3] <= height + TOLERANCE_UM)
    touches = {
        "west": abs(box[0]) <= TOLERANCE_UM,
        "east": abs(box[2] - width) <= TOLERANCE_UM,
        "south": abs(box[1]) <= TOLERANCE_UM,
    }[side]
    return inside and touches


def covered(boxes, width, height):
    # Cut the die at every edge of the boxes and test each piece's centre
    xs = sorted({0.0, width, *[value for box in boxes for value in (box[0], box[2])]})
    ys = sorted({0.0, height, *[value for box in boxes for value in (box[1], box[3])]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if right <= 0 or left >= width or top <= 0 or bottom >= height:
                continue
            x = (left + right) / 2
            y = (bottom + top) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Hold the abstract to the frozen outline and pin plan")
    parser.add_argument("lef")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    lef_path = Path(args.lef)
    if not lef_path.exists():
        report(False, "abstract", f"{lef_path} not found")
        return 1
    print(f"check_abstract: {lef_path}", flush=True)
    macro = read_lef(lef_path)
    ports = rtl_ports(Path(args.root))
    print(f"check_abstract: {len(ports)} port bits in the RTL", flush=True)

    print("Outline", flush=True)
    size = macro["size"]
    report(size is not None and all(abs(a - b) <= TOLERANCE_UM for a, b in zip(size, DIE_UM)),
           "size equals the frozen die", f"{size[0]:.3f} x {size[1]:.3f} um" if size else "no SIZE")
    if size is None:
        return 1
    width, height = size

    print("Signal pins", flush=True)
    counts = {}
    misplaced = 0
    for name, direction in sorted(ports.items()):
        side, layer = side_of(name)
        pins = macro["pins"].get(name, [])
        problem = ""
        if side is None:
            problem = "no side in the pin plan"
        elif len(pins) != 1:
            problem = f"{len(pins)} pins"
        elif pins[0]["direction"] != direction.upper():
            problem = f"direction {pins[0]['direction']}, RTL {direction}"
        elif len(pins[0]["shapes"]) != 1:
            problem = f"{len(pins[0]['shapes'])} shapes"
        else:
            shape_layer, box = pins[0]["shapes"][0]
            if shape_layer != layer:
                problem = f"on {shape_layer}, planned {layer}"
            elif not on_edge(box, side, width, height):
                problem = f"at {box}, not on the {side} edge"
        if problem:
            misplaced += 1
            report(False, f"pin {name}", f"{problem} (planned {side} {layer})")
        else:
            counts[(side, layer)] = counts.get((side, layer), 0) + 1
    for (side, layer), count in sorted(counts.items()):
        print(f"NOTE {count} pins on the {side} edge on {layer}", flush=True)
    report(misplaced == 0, "every RTL port has one pin on its side and layer",
           f"{len(ports) - misplaced} of {len(ports)}")
    extra = sorted(set(macro["pins"]) - set(ports) - set(SUPPLIES))
    report(not extra, "no pin outside the RTL", ", ".join(extra[:8]))

    print("Supply pins", flush=True)
    for name, use in SUPPLIES.items():
        pins = macro["pins"].get(name, [])
        layers = {layer for pin in pins for layer, _ in pin["shapes"]}
        report(len(pins) == 1 and pins[0]["use"] == use, f"{name} is one {use} pin",
               f"{len(pins)} pins" if len(pins) != 1 else f"USE {pins[0]['use']}")
        report(layers == set(SUPPLY_LAYERS), f"{name} only on M8 and M9", " ".join(sorted(layers)) or "no shapes")

    print("Obstructions", flush=True)
    for layer in SIGNAL_LAYERS:
        boxes = macro["obstructions"].get(layer, [])
        report(covered(boxes, width, height), f"{layer} obstructed over the whole die", f"{len(boxes)} rectangles")
    for layer in SUPPLY_LAYERS:
        boxes = macro["obstructions"].get(layer, [])
        report(not boxes, f"{layer} free for the SoC's grid", f"{len(boxes)} rectangles")

    print(f"check_abstract: {'FAIL' if failures else 'PASS'}, {failures} failures", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
