# Spare cell check

import argparse
import os
import re
import sys
from collections import Counter

import odb

PITCH_UM = 20.0
COUNT = (540, 640)
AREA_UM2 = (75.0, 100.0)
SHARE_PERCENT = (0.2, 0.3)
DISTANCE_UM = 26.0
GRID_TOLERANCE_UM = 0.002
LIST_COLUMNS = ["cluster", "instance", "master", "x_um", "y_um"]
CLOCK_PORTS = ["clk"]
CLOCK_STAGE = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")

failures = 0


def report(passed, item, detail=""):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {item}{': ' + detail if detail else ''}", flush=True)


def note(item, detail):
    print(f"NOTE {item}: {detail}", flush=True)


def listed(names, limit=5):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def finish():
    print(f"{'FAIL' if failures else 'PASS'} spare check, {failures} failed", flush=True)
    sys.exit(1 if failures else 0)


def read_list(path):
    spares = []
    problems = []
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != LIST_COLUMNS:
        problems.append(f"header is not {' '.join(LIST_COLUMNS)}")
        return spares, problems
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            cluster, instance, master, x, y = fields
            spares.append({"cluster": int(cluster), "instance": instance, "master": master,
                           "x": float(x), "y": float(y)})
        except ValueError:
            problems.append(f"line {number} not read: {line!r}")
    if not spares:
        problems.append("no spares listed")
    return spares, problems


def read_used(path):
    used = []
    with open(path) as names:
        for line in names:
            name = line.split("#")[0].strip()
            if name:
                used.append(name)
    return used


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(block, inst):
    box = inst.getBBox()
    return microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def other_pins(net, iterm):
    if net is None:
        return []
    pins = [f"{other.getInst().getName()}/{other.getMTerm().getName()}" for other in net.getITerms()
            if other.getInst().getName() != iterm.getInst().getName()
            or other.getMTerm().getName() != iterm.getMTerm().getName()]
    return pins + [bterm.getName() for bterm in net.getBTerms()]


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def is_flop(master_name):
    return master_name.startswith("SDF")


def is_tie(master_name):
    return master_name.startswith(("TIELO", "TIEHI"))


def clock_nets(block):
    # Walk forward from the clock port through buffers, inverters and clock gates
    nets = set()
    pending = []
    for name in CLOCK_PORTS:
        bterm = block.findBTerm(name)
        if bterm is not None and bterm.getNet() is not None:
            pending.append(bterm.getNet())
    while pending:
        net = pending.pop()
        if net.getName() in nets:
            continue
        nets.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not CLOCK_STAGE.match(inst.getMaster().getName()) or iterm.isOutputSignal():
                continue
            if iterm.getMTerm().getName() not in ("A", "CLK"):
                continue
            for output in signal_iterms(inst):
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())
    return nets


def check_list(block, spares, used):
    print("List", flush=True)
    found = {}
    missing = []
    wrong = []
    for spare in spares:
        inst = block.findInst(spare["instance"])
        if inst is None:
            missing.append(spare["instance"])
        elif inst.getMaster().getName() != spare["master"]:
            wrong.append(f"{spare['instance']} is {inst.getMaster().getName()}, listed {spare['master']}")
        else:
            found[spare["instance"]] = inst
    detail = f"{len(found)} of {len(spares)} found"
    if missing:
        detail += f", not found {listed(missing)}"
    if wrong:
        detail += f", wrong master {listed(wrong, 3)}"
    report(not missing and not wrong, "spares present", detail)

    names = {spare["instance"] for spare in spares}
    counts = Counter(spare["instance"] for spare in spares)
    duplicates = [name for name, count in counts.items() if count > 1]
    report(not duplicates, "spares listed once", listed(duplicates) if duplicates else f"{len(names)} names")
    pattern = re.compile(r"^spare_\d+_")
    unlisted = [inst.getName() for inst in block.getInsts()
                if pattern.match(inst.getName()) and inst.getName() not in names]
    report(not unlisted, "no unlisted spares", listed(unlisted) if unlisted else "")
    if used is not None:
        unknown = [name for name in used if name not in names]
        report(not unknown, "used spares listed",
               f"{len(used)} used" + (f", not in the list {listed(unknown)}" if unknown else ""))
    return found


def check_figures(block, spares, found, args):
    print("Count and area", flush=True)
    count = len(spares)
    report(args.count[0] <= count <= args.count[1], "spare count",
           f"{count} cells (accepted {args.count[0]} to {args.count[1]})")

    area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
               for inst in found.values())
    report(args.area[0] <= area <= args.area[1], "spare area",
           f"{area:.2f} um2 of {len(found)} cells found (accepted {args.area[0]:g} to {args.area[1]:g})")
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    share = 100.0 * area / core_area
    report(args.share[0] <= share <= args.share[1], "spare share of the core",
           f"{share:.3f} % of {core_area:.0f} um2 (accepted {args.share[0]:g} to {args.share[1]:g} %)")


def on_pitch(values, pitch):
    points = sorted({round(value, 3) for value in values})
    steps = [later - earlier for earlier, later in zip(points, points[1:])]
    off = [step for step in steps if abs(step / pitch - round(step / pitch)) * pitch > GRID_TOLERANCE_UM]
    smallest = min(steps) if steps else None
    return points, off, smallest


def macro_keepouts(block):
    boxes = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        halo = inst.getHalo()
        margin = 0
        if halo is not None:
            margin = max(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())
        boxes.append((microns(block, box.xMin() - margin), microns(block, box.yMin() - margin),
                      microns(block, box.xMax() + margin), microns(block, box.yMax() + margin)))
    return boxes


def check_clusters(block, spares, found, pitch):
    print("Clusters", flush=True)
    clusters = {}
    for spare in spares:
        clusters.setdefault(spare["cluster"], []).append(spare)

    # Every row of a cluster gives the same grid point
    split = [str(number) for number, members in clusters.items()
             if len({(member["x"], member["y"]) for member in members}) > 1]
    points = {number: (members[0]["x"], members[0]["y"]) for number, members in clusters.items()}
    lines, y_off, y_step = on_pitch([point[1] for point in points.values()], pitch)

    # Take the columns from the clusters that sit on them
    # A grid point inside a macro or its halo takes its cluster along the row
    # into the nearest channel, so such a cluster is off the columns but must
    # come from a blocked grid point.
    residues = Counter(round(point[0] % pitch, 2) for point in points.values())
    origin = 0.0
    if residues:
        common = residues.most_common(1)[0][0]
        exact = [point[0] % pitch for point in points.values() if round(point[0] % pitch, 2) == common]
        origin = sum(exact) / len(exact)
    blocked = macro_keepouts(block)
    on_columns, shifted, unjustified, grid_points = [], [], [], []
    for number, (x, y) in sorted(points.items()):
        column = origin + round((x - origin) / pitch) * pitch
        grid_points.append((round(column, 3), round(y, 3)))
        if abs(x - column) <= GRID_TOLERANCE_UM:
            on_columns.append(x)
        elif any(x0 <= column <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocked):
            shifted.append(number)
        else:
            unjustified.append(str(number))
    columns, x_off, x_step = on_pitch(on_columns, pitch)
    shared = len(set(grid_points)) != len(grid_points)
    steps_ok = (x_step is None or abs(x_step - pitch) <= GRID_TOLERANCE_UM) and \
        (y_step is None or abs(y_step - pitch) <= GRID_TOLERANCE_UM)
    detail = (f"{len(clusters)} clusters in {len(columns)} columns and {len(lines)} rows, "
              f"smallest step {x_step if x_step is not None else 0:.3f} um in x and "
              f"{y_step if y_step is not None else 0:.3f} um in y (pitch {pitch:g} um), "
              f"{len(shifted)} moved along their row off a blocked grid point")
    if x_off or y_off:
        detail += f", {len(x_off) + len(y_off)} steps off the pitch"
    if unjustified:
        detail += f", off a column with the grid point free {listed(unjustified)}"
    if split:
        detail += f", clusters with two grid points {listed(split)}"
    if shared:
        detail += ", two clusters on one grid point"
    report(not split and not shared and not x_off and not y_off and not unjustified and steps_ok
           and len(clusters) > 1, "clusters on the grid", detail)

    # Each cluster has its tie and its scan flop
    incomplete = []
    for number, members in sorted(clusters.items()):
        masters = [member["master"] for member in members]
        ties = sum(1 for master in masters if master.startswith("TIELO"))
        flops = sum(1 for master in masters if is_flop(master))
        misnamed = [member["instance"] for member in members
                    if not member["instance"].startswith(f"spare_{number}_")]
        if ties != 1 or flops < 1 or misnamed:
            incomplete.append(f"{number} ({ties} ties, {flops} flops"
                              + (f", misnamed {' '.join(misnamed[:2])}" if misnamed else "") + ")")
    report(not incomplete, "each cluster with its tie and its flop",
           listed(incomplete, 3) if incomplete else f"{len(clusters)} clusters")

    # Measure each cluster's centre against its grid point
    centres = {}
    for number, members in clusters.items():
        placed = [centre(block, found[member["instance"]]) for member in members if member["instance"] in found]
        if placed:
            centres[number] = (sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed))
    if centres:
        offset, worst = max((abs(cx - points[number][0]) + abs(cy - points[number][1]), number)
                            for number, (cx, cy) in centres.items())
        note("cluster centres", f"at most {offset:.2f} um (Manhattan) from their grid point, cluster {worst}")
    return centres


def check_connections(block, spares, found, used):
    print("Connections", flush=True)
    ties = {}
    for spare in spares:
        inst = found.get(spare["instance"])
        if inst is not None and spare["master"].startswith("TIELO"):
            ties[spare["cluster"]] = inst
    tie_names = {inst.getName() for inst in ties.values()}

    untied = []
    driven = []
    touchable = []
    frozen_flops = []
    unused_count = 0
    for spare in spares:
        inst = found.get(spare["instance"])
        if inst is None or spare["instance"] in used:
            continue
        unused_count += 1
        master = spare["master"]
        tie = ties.get(spare["cluster"])
        for iterm in signal_iterms(inst):
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            if iterm.isOutputSignal():
                if is_tie(master):
                    if net is None or net.getName() != f"spare_{spare['cluster']}_tie_lo":
                        untied.append(f"{pin} drives {net.getName() if net else 'no net'}")
                    continue
                loads = other_pins(net, iterm)
                if loads:
                    driven.append(f"{pin} drives {' '.join(loads[:2])}")
            elif iterm.isInputSignal():
                source = driver_of(net) if net is not None else None
                if tie is None or not isinstance(source, odb.dbITerm) or source.getInst().getName() != tie.getName():
                    untied.append(f"{pin} on {net.getName() if net else 'no net'}")
        if is_flop(master):
            if inst.isDoNotTouch():
                frozen_flops.append(inst.getName())
        elif not inst.isDoNotTouch():
            touchable.append(inst.getName())
    detail = f"{unused_count} unused spares"
    if untied:
        detail += f", {len(untied)} {'pin' if len(untied) == 1 else 'pins'} off: {listed(untied, 3)}"
    report(not untied, "spare inputs on their tie", detail)
    report(not driven, "spare outputs open", f"{len(driven)} driving: {listed(driven, 3)}" if driven else "")
    report(not touchable and not frozen_flops, "spare gates and ties dont_touch, flops free",
           (f"not dont_touch {listed(touchable)}" if touchable else "")
           + (f" dont_touch flops {listed(frozen_flops)}" if frozen_flops else ""))

    if not used:
        return
    still_tied = []
    idle = []
    for name in sorted(used):
        inst = found.get(name)
        if inst is None:
            continue
        for iterm in signal_iterms(inst):
            pin = f"{name}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            if iterm.isOutputSignal():
                if not other_pins(net, iterm):
                    idle.append(pin)
                continue
            source = driver_of(net) if net is not None else None
            if source is None:
                still_tied.append(f"{pin} undriven")
            elif isinstance(source, odb.dbITerm) and source.getInst().getName() in tie_names:
                still_tied.append(f"{pin} on {net.getName()}")
    report(not still_tied, "used spare inputs on functional nets",
           f"{len(used)} used" + (f", {listed(still_tied, 3)}" if still_tied else ""))
    report(not idle, "used spare outputs drive a load", listed(idle, 3) if idle else "")


def check_distance(block, spares, centres, used, limit):
    print("Distance", flush=True)
    spare_names = {spare["instance"] for spare in spares} - set(used)
    registers = [inst for inst in block.getInsts()
                 if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                 and not inst.getMaster().getName().startswith("ICG") and inst.getName() not in spare_names]
    if not registers or not centres:
        report(False, "register distance to a cluster",
               f"{len(registers)} registers, {len(centres)} clusters placed")
        return
    worst = (-1.0, "", None)
    beyond = 0
    for inst in registers:
        x, y = centre(block, inst)
        distance, nearest = min((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in centres.items())
        beyond += distance > limit
        if distance > worst[0]:
            worst = (distance, inst.getName(), nearest)
    distance, name, nearest = worst
    report(distance <= limit, "register distance to a cluster",
           f"largest {distance:.2f} um (Manhattan, limit {limit:g} um), {name} to cluster {nearest}, "
           f"{beyond} of {len(registers)} registers beyond the limit")


def check_clocks(block, spares, found, used):
    print("Clocks", flush=True)
    clocks = clock_nets(block)
    if not clocks:
        report(False, "spare flop clocks", "no clock net found from " + " ".join(CLOCK_PORTS))
        return
    clocked = []
    unclocked = []
    flops = 0
    for spare in spares:
        inst = found.get(spare["instance"])
        if inst is None or not is_flop(spare["master"]):
            continue
        flops += 1
        pin = inst.findITerm("CLK")
        net = pin.getNet() if pin is not None else None
        on_clock = net is not None and net.getName() in clocks
        if spare["instance"] in used and not on_clock:
            unclocked.append(f"{inst.getName()} on {net.getName() if net else 'no net'}")
        elif spare["instance"] not in used and on_clock:
            clocked.append(f"{inst.getName()} on {net.getName()}")
    used_flops = sum(1 for name in used if name in found and is_flop(found[name].getMaster().getName()))
    detail = f"{flops - used_flops} unused and {used_flops} used spare flops, {len(clocks)} clock nets"
    if clocked:
        detail += f", unused on a clock {listed(clocked, 3)}"
    if unclocked:
        detail += f", used off the clock {listed(unclocked, 3)}"
    report(not clocked and not unclocked, "spare flop clocks", detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed or final database")
    parser.add_argument("--spares", required=True, help="spare list written by the flow")
    parser.add_argument("--used-spares", help="spares that a fix has put to use, one name a line")
    parser.add_argument("--pitch", type=float, default=PITCH_UM, help="grid pitch in um")
    parser.add_argument("--count", type=int, nargs=2, default=COUNT, metavar=("LOW", "HIGH"))
    parser.add_argument("--area", type=float, nargs=2, default=AREA_UM2, metavar=("LOW", "HIGH"), help="um2")
    parser.add_argument("--share", type=float, nargs=2, default=SHARE_PERCENT, metavar=("LOW", "HIGH"),
                        help="percent of the core")
    parser.add_argument("--distance", type=float, default=DISTANCE_UM,
                        help="largest Manhattan distance in um from a register to a cluster centre")
    args = parser.parse_args()

    for path in (args.odb, args.spares, args.used_spares):
        if path is not None and not os.path.isfile(path):
            report(False, "input", f"{path} is missing")
    if failures:
        finish()

    spares, problems = read_list(args.spares)
    report(not problems, "spare list read", f"{len(spares)} spares from {args.spares}"
           + (f", {'; '.join(problems[:3])}" if problems else ""))
    used = read_used(args.used_spares) if args.used_spares else None
    if used is not None:
        note("used spares", " ".join(used) or "none")
    if not spares:
        finish()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        report(False, "input", f"{args.odb} holds no block")
        finish()
    block = db.getChip().getBlock()
    print(f"Read {args.odb}", flush=True)

    found = check_list(block, spares, used)
    check_figures(block, spares, found, args)
    centres = check_clusters(block, spares, found, args.pitch)
    used = set(used or [])
    check_connections(block, spares, found, used)
    check_distance(block, spares, centres, used, args.distance)
    check_clocks(block, spares, found, used)
    finish()


main()
