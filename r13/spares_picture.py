# Spare cluster picture

import argparse
import subprocess
import sys
import time

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("spares", help="spare list of the flow (spares.tsv)")
parser.add_argument("png")
parser.add_argument("--used", help="spares that a fix uses, one name a line")
parser.add_argument("--title", default="spare clusters")
parser.add_argument("--width", type=int, default=960)
args = parser.parse_args()
start = time.time()

# Read the database and the spare list
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
if block is None:
    print(f"spares_picture: FAIL no block in {args.odb}")
    sys.exit(1)
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()
used = set(open(args.used).read().split()) if args.used else set()
clusters = {}
for line in open(args.spares):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "cluster":
        continue
    inst = block.findInst(fields[1])
    if inst is None:
        print(f"spares_picture: FAIL no spare {fields[1]} in {args.odb}")
        sys.exit(1)
    clusters.setdefault(fields[0], []).append(inst)
print(f"spares_picture: {len(clusters)} clusters, {len(used)} used spares", flush=True)

# Scale the die into the picture
MARGIN = 10
TOP = 30
scale = (args.width - 2 * MARGIN) / (die.xMax() - die.xMin())
height = round(TOP + (die.yMax() - die.yMin()) * scale + MARGIN + 24)


def x_pixel(x):
    return MARGIN + (x - die.xMin()) * scale


def y_pixel(y):
    return TOP + (die.yMax() - y) * scale


commands = [f"viewbox 0 0 {args.width} {height}", "fill #ffffff", f"rectangle 0,0 {args.width},{height}"]

# Draw the macros and the die
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        commands += ["fill #c8c8c8", "stroke #606060", "stroke-width 1",
                     f"rectangle {x_pixel(box.xMin()):.1f},{y_pixel(box.yMax()):.1f} "
                     f"{x_pixel(box.xMax()):.1f},{y_pixel(box.yMin()):.1f}"]
commands += ["fill none", "stroke #000000", "stroke-width 1",
             f"rectangle {x_pixel(die.xMin()):.1f},{y_pixel(die.yMax()):.1f} "
             f"{x_pixel(die.xMax()):.1f},{y_pixel(die.yMin()):.1f}"]

# Mark each cluster by its cells' outline, red where a fix uses one of its spares
for name, insts in sorted(clusters.items(), key=lambda item: int(item[0])):
    x0 = min(inst.getBBox().xMin() for inst in insts)
    y0 = min(inst.getBBox().yMin() for inst in insts)
    x1 = max(inst.getBBox().xMax() for inst in insts)
    y1 = max(inst.getBBox().yMax() for inst in insts)
    taken = sum(inst.getName() in used for inst in insts)
    colour = "#d02020" if taken else "#2080d0"
    commands += [f"fill {colour}", "stroke none",
                 f"rectangle {x_pixel(x0) - 2:.1f},{y_pixel(y1) - 2:.1f} {x_pixel(x1) + 2:.1f},{y_pixel(y0) + 2:.1f}",
                 "fill #000000", "font DejaVu-Sans", "font-size 10",
                 f"text {x_pixel(x1) + 4:.1f},{y_pixel(y0) + 2:.1f} '{name}{f' ({taken})' if taken else ''}'"]

# Write the title and legend
commands += ["fill #000000", "font DejaVu-Sans-Bold", "font-size 14", "text-anchor middle",
             f"text {args.width / 2:.1f},20 'Okra-BEVP {args.title}'",
             "font DejaVu-Sans", "font-size 12", "text-anchor start",
             f"text {MARGIN},{height - 8} 'blue: cluster of 12 spare cells; red: cluster with spares in use (count); "
             f"grey: SRAM macros; die {(die.xMax() - die.xMin()) / dbu:.1f} x {(die.yMax() - die.yMin()) / dbu:.1f} um'"]
result = subprocess.run(["magick", "mvg:-", "-define", "png:exclude-chunks=date,time", "-depth", "8", args.png],
                        input="\n".join(commands).encode(), capture_output=True)
if result.returncode != 0:
    print(f"spares_picture: FAIL magick: {result.stderr.decode().strip()}")
    sys.exit(1)
print(f"spares_picture: wrote {args.png} in {time.time() - start:.1f} s")
