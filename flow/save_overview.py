# Block overview picture

import argparse
import os
import re
import subprocess
import sys
import time

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=480)
parser.add_argument("--bin-um", type=float, default=5.0)
args = parser.parse_args()
start = time.time()


def fail(message):
    print(f"save_overview: FAIL {message}", flush=True)
    sys.exit(1)


# Read the database
if not os.path.isfile(args.odb):
    fail(f"no database {args.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
die_width = (die.xMax() - die.xMin()) / dbu
die_height = (die.yMax() - die.yMin()) / dbu
print(f"save_overview: read {args.odb}, die {die_width:.3f} x {die_height:.3f} um", flush=True)

# Name the macros by their role
MACRO_ROLES = [
    (re.compile(r"^u_depth(\d+)\."), "D{}", "depth", "#a9d18e"),
    (re.compile(r"^u_feature(\d+)\."), "F{}", "feature", "#9dc3e6"),
    (re.compile(r"^u_list_ram\."), "list FIFO", "", "#d5b8e6"),
]
macros = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    for pattern, label, role, colour in MACRO_ROLES:
        match = pattern.match(inst.getName())
        if match:
            macros.append((inst.getBBox(), label.format(*match.groups()), role, colour, inst.getName()))
            break
    else:
        fail(f"macro {inst.getName()} has no role")
if len(macros) != 9:
    fail(f"{len(macros)} macros found, 9 expected")
for box, label, role, colour, instance in sorted(macros, key=lambda macro: (macro[0].xMin(), -macro[0].yMin())):
    print(f"save_overview: {label} is {instance} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) um", flush=True)

# Sort the signal pins into interface groups
# s_axi_aresetn is drawn with the clock and reset pins, not with AXI4-Lite.
PIN_GROUPS = [
    ("fill", re.compile(r"^fill_"), "#d62728"),
    ("list", re.compile(r"^list_"), "#ff7f0e"),
    ("result", re.compile(r"^result_"), "#9467bd"),
    ("AXI4-Lite", re.compile(r"^s_axi_(?!aresetn$)"), "#1f77b4"),
    ("clock, reset", re.compile(r"^(clk|rst_n|s_axi_aresetn|aclk_phase)$"), "#000000"),
    ("scan", re.compile(r"^scan_"), "#e377c2"),
]
SIDES = ["west", "south", "east", "north"]
ticks = []
legend = {}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    group = next((entry for entry in PIN_GROUPS if entry[1].match(name)), None)
    if group is None:
        fail(f"pin {name} is in no interface group")
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.xMin() == die.xMin():
                side = "west"
            elif box.xMax() == die.xMax():
                side = "east"
            elif box.yMin() == die.yMin():
                side = "south"
            elif box.yMax() == die.yMax():
                side = "north"
            else:
                fail(f"pin {name} is not on the die edge")
            layer = box.getTechLayer().getName()
            ticks.append((side, (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2, group[2]))
            legend.setdefault((side, group[0]), [group[2], set(), 0])
            legend[(side, group[0])][1].add(layer)
            legend[(side, group[0])][2] += 1
for group_name, pattern, colour in PIN_GROUPS:
    found = [(side, entry) for (side, group), entry in legend.items() if group == group_name]
    if not found:
        fail(f"no pins of group {group_name}")
    for side, (colour, layers, count) in found:
        print(f"save_overview: {group_name}, {count} pins on the {side} edge, {' '.join(sorted(layers))}", flush=True)

# Split the core into bins of about the asked size
core_width = core.xMax() - core.xMin()
core_height = core.yMax() - core.yMin()
columns = max(1, round(core_width / dbu / args.bin_um))
rows = max(1, round(core_height / dbu / args.bin_um))
bin_width = core_width / columns
bin_height = core_height / rows


def spread(area, x0, y0, x1, y1):
    first_column = max(0, int((x0 - core.xMin()) // bin_width))
    last_column = min(columns - 1, int((x1 - core.xMin()) // bin_width))
    first_row = max(0, int((y0 - core.yMin()) // bin_height))
    last_row = min(rows - 1, int((y1 - core.yMin()) // bin_height))
    for column in range(first_column, last_column + 1):
        left = core.xMin() + column * bin_width
        width = min(x1, left + bin_width) - max(x0, left)
        if width <= 0:
            continue
        for row in range(first_row, last_row + 1):
            bottom = core.yMin() + row * bin_height
            height = min(y1, bottom + bin_height) - max(y0, bottom)
            if height > 0:
                area[row][column] += width * height


# Sum the standard cell area per bin
# Fill, decap and tap cells are left out by their master type and name,
# so that the shading shows logic only.
PHYSICAL_TYPES = re.compile(r"^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)")
PHYSICAL_NAMES = re.compile(r"^(FILL|DECAP|TAP)", re.IGNORECASE)
cell_area = [[0.0] * columns for _ in range(rows)]
macro_area = [[0.0] * columns for _ in range(rows)]
counted = 0
left_out = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if PHYSICAL_TYPES.match(master.getType()) or PHYSICAL_NAMES.match(master.getName()):
        left_out += 1
        continue
    box = inst.getBBox()
    spread(cell_area, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    counted += 1
for box, label, role, colour, instance in macros:
    spread(macro_area, box.xMin(), box.yMin(), box.xMax(), box.yMax())
print(f"save_overview: {counted} standard cells in {columns} x {rows} bins of "
      f"{bin_width / dbu:.2f} x {bin_height / dbu:.2f} um, {left_out} fill, decap and tap cells left out", flush=True)

# Lay out the canvas
TITLE_HEIGHT = 26
MARGIN = 14
TICK = 7
LINE = 16
scale = (args.width - 2 * MARGIN) / (die.xMax() - die.xMin())
die_top = TITLE_HEIGHT + 8
die_bottom = die_top + round((die.yMax() - die.yMin()) * scale)
legend_sides = [side for side in SIDES if any(key[0] == side for key in legend)]
legend_rows = max(sum(1 for key in legend if key[0] == side) for side in legend_sides)
legend_top = die_bottom + TICK + 14
height = legend_top + (legend_rows + 1) * LINE + 30


def x_pixel(x):
    return MARGIN + (x - die.xMin()) * scale


def y_pixel(y):
    return die_top + (die.yMax() - y) * scale


def text(commands, x, y, words, size=12, anchor="start", font="DejaVu-Sans", colour="#000000"):
    commands += [f"font {font}", f"font-size {size}", f"fill {colour}", "stroke none",
                 f"text-anchor {anchor}", f"text {x:.1f},{y:.1f} '{words}'"]


commands = [f"viewbox 0 0 {args.width} {height}", "stroke-antialias 0",
            "fill #ffffff", f"rectangle 0,0 {args.width},{height}"]

# Shade the bins by cell share
# A bin is shaded by the share of its area outside the macros, so that the
# bins along the channels read true. Bins almost under a macro are skipped.
commands.append("stroke none")
for row in range(rows):
    for column in range(columns):
        free = bin_width * bin_height - macro_area[row][column]
        if free < 0.2 * bin_width * bin_height:
            continue
        share = min(1.0, cell_area[row][column] / free)
        level = round(255 - 190 * share)
        x0 = round(x_pixel(core.xMin() + column * bin_width))
        x1 = round(x_pixel(core.xMin() + (column + 1) * bin_width))
        y0 = round(y_pixel(core.yMin() + (row + 1) * bin_height))
        y1 = round(y_pixel(core.yMin() + row * bin_height))
        commands += [f"fill rgb({level},{level},{level})", f"rectangle {x0},{y0} {x1 - 1},{y1 - 1}"]

# Draw the macros with their labels
for box, label, role, colour, instance in macros:
    x0, x1 = x_pixel(box.xMin()), x_pixel(box.xMax())
    y0, y1 = y_pixel(box.yMax()), y_pixel(box.yMin())
    commands += [f"fill {colour}", "stroke #404040", "stroke-width 1",
                 f"rectangle {round(x0)},{round(y0)} {round(x1) - 1},{round(y1) - 1}"]
    middle = (x0 + x1) / 2
    if role:
        text(commands, middle, y0 + 17, label, size=13, anchor="middle", font="DejaVu-Sans-Bold")
        commands += ["push graphic-context", f"translate {middle + 4:.1f},{(y0 + y1) / 2 + 10:.1f}", "rotate -90"]
        text(commands, 0, 0, role, size=12, anchor="middle", colour="#202020")
        commands.append("pop graphic-context")
    else:
        commands += ["push graphic-context", f"translate {middle + 4:.1f},{(y0 + y1) / 2:.1f}", "rotate -90"]
        text(commands, 0, 0, label, size=12, anchor="middle", font="DejaVu-Sans-Bold")
        commands.append("pop graphic-context")

# Draw the core and die outlines
commands += ["fill none", "stroke #808080", "stroke-width 1", "stroke-dasharray 3 2",
             f"rectangle {round(x_pixel(core.xMin()))},{round(y_pixel(core.yMax()))} "
             f"{round(x_pixel(core.xMax())) - 1},{round(y_pixel(core.yMin())) - 1}",
             "stroke-dasharray none", "stroke #000000",
             f"rectangle {MARGIN - 1},{die_top - 1} {args.width - MARGIN},{die_bottom}"]

# Draw a tick outward from the edge for each pin
# Ticks are 2 px wide, so that a bus at a pin pitch near 1 px reads as a solid bar.
commands.append("stroke none")
for side, x, y, colour in ticks:
    row = round(y_pixel(y))
    column = round(x_pixel(x))
    if side == "west":
        box = (MARGIN - 1 - TICK, row - 1, MARGIN - 2, row)
    elif side == "east":
        box = (args.width - MARGIN + 1, row - 1, args.width - MARGIN + TICK, row)
    elif side == "south":
        box = (column - 1, die_bottom + 1, column, die_bottom + TICK)
    else:
        box = (column - 1, die_top - 1 - TICK, column, die_top - 2)
    commands += [f"fill {colour}", "rectangle {},{} {},{}".format(*box)]

# Write the title
text(commands, args.width / 2, 18, f"Okra-BEVP ({block.getName()}), ASAP7, die {die_width:.1f} x {die_height:.1f} um",
     size=14, anchor="middle", font="DejaVu-Sans-Bold")

# List the pin groups by die side
column_width = (args.width - 2 * MARGIN) / len(legend_sides)
for index, side in enumerate(legend_sides):
    left = MARGIN + index * column_width
    entries = [(group, legend[(side, group)]) for group, pattern, colour in PIN_GROUPS if (side, group) in legend]
    layers = sorted(set().union(*(entry[1] for group, entry in entries)))
    text(commands, left, legend_top, f"{side.capitalize()} edge, {' '.join(layers)}", font="DejaVu-Sans-Bold")
    for line, (group, (colour, layers, count)) in enumerate(entries, start=1):
        top = legend_top + line * LINE
        commands += ["stroke none", f"fill {colour}", f"rectangle {left:.0f},{top - 9} {left + 13:.0f},{top}"]
        text(commands, left + 19, top, group)

# Draw the shading key and the scale bar
key_top = legend_top + (legend_rows + 1) * LINE + 4
text(commands, MARGIN, key_top + 9, f"Cell area per {args.bin_um:g} um bin")
key_left = MARGIN + 148
for step in range(20):
    level = round(255 - 190 * step / 19)
    commands += ["stroke none", f"fill rgb({level},{level},{level})",
                 f"rectangle {key_left + 3 * step},{key_top} {key_left + 2 + 3 * step},{key_top + 10}"]
commands += ["fill none", "stroke #808080", f"rectangle {key_left - 1},{key_top - 1} {key_left + 60},{key_top + 11}"]
text(commands, key_left + 66, key_top + 9, "0 to 100%")
bar_um = 50
bar_right = args.width - MARGIN
bar_left = bar_right - bar_um * dbu * scale
commands += ["fill #000000", "stroke none", f"rectangle {bar_left:.0f},{key_top + 3} {bar_right:.0f},{key_top + 6}",
             f"rectangle {bar_left:.0f},{key_top} {bar_left + 1:.0f},{key_top + 9}",
             f"rectangle {bar_right - 1:.0f},{key_top} {bar_right:.0f},{key_top + 9}"]
text(commands, bar_left - 6, key_top + 9, f"{bar_um} um", anchor="end")

# Render with ImageMagick
# The PNG is generated, so it is redrawn from the database and never edited.
# Date chunks are left out, so that the same database gives the same file.
comment = "Generated from the final database by flow/save_overview.py (make picture-overview)"
subprocess.run(["magick", "mvg:-", "-set", "comment", comment, "-define", "png:exclude-chunks=date,time",
                "-depth", "8", args.png],
               input="\n".join(commands).encode(), check=True)
print(f"save_overview: wrote {args.png}, {args.width} x {height} px, in {time.time() - start:.1f} s", flush=True)
