#!/usr/bin/env python3
# Test layouts for the mask comparison

import sys
from pathlib import Path

import klayout.db as db

# ASAP7 layer numbers, as in the platform's layer map
FIN = (2, 0)
GATE = (7, 0)
ACTIVE = (11, 0)
V0 = (18, 0)
M1 = (19, 0)
M1_PIN = (19, 251)
M2 = (20, 0)
V1 = (21, 0)
V2 = (25, 0)
M3 = (30, 0)
BOUNDARY = (100, 0)


def box(layout, cell, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def write_block(path, shift_um):
    layout = db.Layout()
    layout.dbu = 0.00025

    # Draw a small standard cell
    gate_cell = layout.create_cell("test_cell")
    box(layout, gate_cell, BOUNDARY, 0, 0, 0.324, 0.270)
    for row in range(4):
        box(layout, gate_cell, FIN, 0, 0.021 + 0.054 * row, 0.324, 0.039 + 0.054 * row)
    for column in range(3):
        box(layout, gate_cell, GATE, 0.045 + 0.108 * column, 0, 0.063 + 0.108 * column, 0.270)
    box(layout, gate_cell, ACTIVE, 0.027, 0.018, 0.297, 0.252)
    box(layout, gate_cell, V0, 0.117, 0.117, 0.135, 0.135)
    box(layout, gate_cell, M1, 0.108, 0.036, 0.144, 0.234)
    box(layout, gate_cell, M1_PIN, 0.108, 0.036, 0.144, 0.234)

    # Place it as an array and once alone
    top = layout.create_cell("bevp")
    top.insert(db.DCellInstArray(gate_cell.cell_index(), db.DTrans(), db.DVector(0.324, 0), db.DVector(0, 0.270), 20, 10))
    top.insert(db.DCellInstArray(gate_cell.cell_index(), db.DTrans(30.0, 0.0)))

    # Route on M2 and M3 with their vias
    for track in range(10):
        y = 0.144 + 0.270 * track
        box(layout, top, M2, 0, y, 6.48, y + 0.018)
        box(layout, top, V1, 0.117, y, 0.135, y + 0.018)
    for track in range(12):
        x = 0.117 + 0.540 * track
        box(layout, top, M3, x, 0, x + 0.018, 2.70)
        box(layout, top, V2, x, 0.144, x + 0.018, 0.162)

    # Move one M3 wire east in the second release
    box(layout, top, M3, 7.0 + shift_um, 0, 7.018 + shift_um, 2.70)

    layout.write(str(path))
    print(f"write_mask_pair: {path}, {layout.cells()} cells, M3 wire at x {7.0 + shift_um:.3f} um", flush=True)


def write_two_tops(path):
    layout = db.Layout()
    layout.dbu = 0.00025
    for name in ("left", "right"):
        box(layout, layout.create_cell(name), M2, 0, 0, 1, 1)
    layout.write(str(path))
    print(f"write_mask_pair: {path}, two top cells and no bevp", flush=True)


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    write_block(folder / "release-a.gds", 0.0)
    write_block(folder / "release-b.gds", 0.144)
    write_two_tops(folder / "two-tops.gds")
    (folder / "unreadable.gds").write_text("not a layout\n")
    print(f"write_mask_pair: {folder}/unreadable.gds, text only", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
