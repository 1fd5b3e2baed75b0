# Floorplan and scan check

import argparse
import os
import re
import sys

import odb

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
DIE_UM = [0.0, 0.0, 216.108, 167.130]
CORE_UM = [2.16, 2.16, 213.948, 164.970]
OUTLINE_TOLERANCE_UM = 0.0005
HALO_UM = 2.0
BANK_ORDER = ["u_depth0", "u_depth1", "u_feature0", "u_feature1",
              "u_feature2", "u_feature3", "u_depth2", "u_depth3"]
FIFO = "u_list_ram"
SYNCHRONIZERS = re.compile(r"^u_clocks\.u_(compute|register)_sync\.sync_q")
LATCHES = re.compile(r"^DLL|^DHL")
SLVT_LIMIT = 35.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]

failures = 0


def report(passed, item, detail=""):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {item}{': ' + detail if detail else ''}", flush=True)


def note(item, detail):
    print(f"NOTE {item}: {detail}", flush=True)


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            # Read an included settings file in place, as make does
            included = re.match(r"^\s*include\s+\$\(BEVP_ROOT\)/(\S+)\s*$", line)
            if included:
                root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
                settings.update(read_settings(os.path.join(root, included.group(1))))
                continue
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def macros(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}


def check_settings(settings):
    print("Settings", flush=True)
    utilization = float(settings.get("BEVP_UTILIZATION", "nan"))
    report(utilization == UTILIZATION, "utilization setting", f"{utilization} %")
    for name, frozen in (("DIE_AREA", DIE_UM), ("CORE_AREA", CORE_UM)):
        try:
            values = [float(value) for value in settings.get(name, "").split()]
        except ValueError:
            values = []
        report(same_box(values, frozen), f"{name} setting", settings.get(name, "missing"))
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    report(low in ("M1", "M2") and high == "M7", "signal layers", f"{low} to {high}")


def same_box(box, frozen):
    return len(box) == 4 and all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip(box, frozen))


def check_outline(block):
    print("Outline", flush=True)
    die = box_um(block, block.getDieArea())
    report(same_box(die, DIE_UM), "die outline",
           f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um at ({die[0]:.3f}, {die[1]:.3f})")
    core = box_um(block, block.getCoreArea())
    report(same_box(core, CORE_UM), "core outline",
           f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um at ({core[0]:.3f}, {core[1]:.3f})")
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = width / height
    report(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, "aspect ratio",
           f"{width:.2f} x {height:.2f} um, {aspect:.3f}")
    report(width > height, "long side east-west")

    core_area = width * height
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * cell_area / core_area
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization at floorplan",
           f"{utilization:.1f} %")


def check_macros(block):
    print("Macros", flush=True)
    found = macros(block)
    core = box_um(block, block.getCoreArea())
    names = [f"{bank}.u_macro" for bank in BANK_ORDER] + [f"{FIFO}.u_macro"]
    missing = [name for name in names if name not in found]
    report(not missing, "macros present", ", ".join(missing) if missing else f"{len(names)}")
    if missing:
        return

    banks = [found[f"{bank}.u_macro"] for bank in BANK_ORDER]
    boxes = [box_um(block, bank.getBBox()) for bank in banks]
    rows = {round(box[1], 3) for box in boxes}
    report(len(rows) == 1, "banks in one row", ", ".join(f"{row:.3f}" for row in sorted(rows)))
    report(all(core[3] - box[3] < 0.27 for box in boxes), "bank row flush with the north edge")
    order = [bank.getName().split(".")[0] for bank in sorted(banks, key=lambda inst: inst.getBBox().xMin())]
    report(order == BANK_ORDER, "bank order west to east", " ".join(order))

    for index, bank in enumerate(banks):
        expected = "MY" if index % 2 == 0 else "R0"
        orient = bank.getOrient()
        report(orient == expected, f"{bank.getName()} orientation", f"{orient}, expected {expected}")
    for index in range(0, len(banks), 2):
        left = boxes[index]
        right = boxes[index + 1]
        channel = right[0] - left[2]
        report(channel >= 4.0, f"channel {BANK_ORDER[index]} to {BANK_ORDER[index + 1]}", f"{channel:.2f} um")

    fifo = found[f"{FIFO}.u_macro"]
    fifo_box = box_um(block, fifo.getBBox())
    report(fifo.getOrient() == "MY", "list FIFO pins face east", fifo.getOrient())
    report(abs(fifo_box[0] - core[0]) < 0.06, "list FIFO at the west edge", f"x {fifo_box[0]:.3f} um")
    report(fifo_box[3] < min(box[1] for box in boxes), "list FIFO in the logic band")

    die = box_um(block, block.getDieArea())
    outside = [inst.getName() for inst in found.values()
               if not all(die[0] <= x <= die[2] for x in box_um(block, inst.getBBox())[0::2])
               or not all(die[1] <= y <= die[3] for y in box_um(block, inst.getBBox())[1::2])]
    report(not outside, "macros inside the die", ", ".join(outside))
    overlaps = []
    placed = list(found.values())
    for index, first in enumerate(placed):
        for second in placed[index + 1:]:
            one, two = first.getBBox(), second.getBBox()
            if one.xMin() < two.xMax() and two.xMin() < one.xMax() and one.yMin() < two.yMax() and two.yMin() < one.yMax():
                overlaps.append(f"{first.getName()} and {second.getName()}")
    report(not overlaps, "macros overlap nothing", ", ".join(overlaps[:5]))
    unplaced = [inst.getName() for inst in found.values() if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report(not unplaced, "macros fixed", ", ".join(unplaced))

    manufacturing_grid = block.getTech().getManufacturingGrid()
    off_grid = [inst.getName() for inst in found.values()
                if inst.getLocation()[0] % manufacturing_grid or inst.getLocation()[1] % manufacturing_grid]
    report(not off_grid, "macros on the manufacturing grid", ", ".join(off_grid))
    track = round(0.048 * block.getDbUnitsPerMicron())
    off_track = [inst.getName() for inst in found.values() if inst.getBBox().yMin() % track]
    report(not off_track, "macro pins on M4 tracks", ", ".join(off_track))

    print("Keep-outs", flush=True)
    halo = round(HALO_UM * block.getDbUnitsPerMicron())
    no_halo = [inst.getName() for inst in found.values() if inst.getHalo() is None]
    report(not no_halo, "macro halos", ", ".join(no_halo))
    crowded = []
    for inst in found.values():
        box = inst.getBBox()
        for row in block.getRows():
            row_box = row.getBBox()
            if (row_box.xMin() < box.xMax() + halo and row_box.xMax() > box.xMin() - halo
                    and row_box.yMin() < box.yMax() + halo and row_box.yMax() > box.yMin() - halo):
                crowded.append(f"{row.getName()} by {inst.getName()}")
                break
    report(not crowded, f"no rows within {HALO_UM} um of a macro", ", ".join(crowded[:5]))


def pin_side(block, bterm):
    die = block.getDieArea()
    sides = set()
    layers = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layers.add(box.getTechLayer().getName())
            if box.xMin() <= die.xMin():
                sides.add("W")
            if box.xMax() >= die.xMax():
                sides.add("E")
            if box.yMin() <= die.yMin():
                sides.add("S")
            if box.yMax() >= die.yMax():
                sides.add("N")
    return sides, layers


def check_pins(block):
    print("Pins", flush=True)
    found = macros(block)
    bank_bottom = min(found[f"{bank}.u_macro"].getBBox().yMin() for bank in BANK_ORDER
                      if f"{bank}.u_macro" in found) if found else 0
    die = block.getDieArea()
    groups = {
        "fill": ("W", "M4", lambda name: name.startswith("fill_")),
        "list": ("W", "M4", lambda name: name.startswith("list_")),
        "result": ("E", "M4", lambda name: name.startswith("result_")),
        "south": ("S", "M5", lambda name: not name.startswith(("fill_", "list_", "result_"))),
    }
    signal_terms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for group, (side, layer, member) in groups.items():
        terms = [bterm for bterm in signal_terms if member(bterm.getName())]
        wrong = []
        for bterm in terms:
            sides, layers = pin_side(block, bterm)
            if sides != {side} or layers != {layer}:
                wrong.append(bterm.getName())
        report(terms and not wrong, f"{group} pins on {side} {layer}",
               f"{len(terms)} pins" + (f", misplaced {' '.join(wrong[:6])}" if wrong else ""))

    def centre_y(bterm):
        return bterm.getBBox().yCenter()

    fill = [bterm for bterm in signal_terms if bterm.getName().startswith("fill_")]
    listed = [bterm for bterm in signal_terms if bterm.getName().startswith("list_")]
    report(fill and min(centre_y(bterm) for bterm in fill) >= bank_bottom, "fill pins beside the bank row")
    report(listed and max(centre_y(bterm) for bterm in listed) < bank_bottom, "list pins below the bank row")
    fifo = found.get(f"{FIFO}.u_macro")
    if fifo:
        box = fifo.getBBox()
        report(all(box.yMin() <= centre_y(bterm) <= box.yMax() for bterm in listed), "list pins beside the FIFO")
    south = [bterm for bterm in signal_terms if groups["south"][2](bterm.getName())]
    middle = (die.xMin() + die.xMax()) / 2
    quarter = (die.xMax() - die.xMin()) / 4
    report(south and all(abs(bterm.getBBox().xCenter() - middle) <= quarter for bterm in south),
           "south pins near the middle")


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer().getName())


def check_power(block):
    print("Power", flush=True)
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            report(False, f"{net_name} grid", "no net")
            continue
        layers = set()
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    layers.add(wire.getTechLayer().getName())
        report(set(POWER_LAYERS) <= layers, f"{net_name} straps on M8 and M9", " ".join(sorted(layers)))
        pin_layers = set()
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    pin_layers.add(box.getTechLayer().getName())
        report(pin_layers and pin_layers <= set(POWER_LAYERS), f"{net_name} pins on M8 and M9",
               " ".join(sorted(pin_layers)))
    # Find supply pins left off the grid
    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report(not unconnected, "every supply pin on its supply net", f"{len(unconnected)} open: " + " ".join(unconnected[:5]) if unconnected else "")

    signal_above = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        if not wire_layers(wire) <= set(SIGNAL_LAYERS):
            signal_above.append(net.getName())
    report(not signal_above, "no signal wire above M7", " ".join(signal_above[:5]))


def check_cells(block, limit):
    print("Cells", flush=True)
    count = 0
    slvt = 0
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        count += 1
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
    if not count:
        report(False, "SLVT share", "no standard cells found")
        return
    share = 100.0 * slvt / count
    report(share <= limit, "SLVT share", f"{slvt} of {count} cells, {share:.1f} % (limit {limit:g} %)")
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                     for inst in macros(block).values())
    note("utilization", f"standard cells {area:.0f} um2 and macros {macro_area:.0f} um2 "
         f"over a core of {core_area:.0f} um2, {100.0 * (area + macro_area) / core_area:.1f} %")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def traces_to_port(net, port, depth=0):
    driver = driver_of(net)
    if driver is None or depth > 64:
        return False
    if isinstance(driver, odb.dbBTerm):
        return driver.getName() == port
    inst = driver.getInst()
    if inst.getMaster().getName().startswith(("BUF", "HB")):
        source = inst.findITerm("A").getNet()
        return source is not None and traces_to_port(source, port, depth + 1)
    return False


def source_of(net, depth=0):
    driver = driver_of(net)
    if driver is None or isinstance(driver, odb.dbBTerm) or depth > 64:
        return driver

    # Look through the buffers that repair puts on a chain
    inst = driver.getInst()
    if inst.getMaster().getName().startswith(("BUF", "HB")):
        source = inst.findITerm("A").getNet()
        return source_of(source, depth + 1) if source is not None else None
    return driver


def read_spares(block, path, used_path):
    print("Spares", flush=True)
    with open(path) as table:
        rows = [line.split("\t") for line in table.read().splitlines()]
    names = [row[1] for row in rows[1:] if len(row) == 5]
    unread = [" ".join(row) for row in rows[1:] if len(row) != 5]
    header = bool(rows) and rows[0] == ["cluster", "instance", "master", "x_um", "y_um"]
    report(header and bool(names) and not unread, "spare list read",
           f"{len(names)} spares" + (f", lines not read: {' | '.join(unread[:3])}" if unread else ""))
    missing = [name for name in names if block.findInst(name) is None]
    report(not missing, "listed spares in the database", " ".join(missing[:5]))
    used = []
    if used_path:
        with open(used_path) as listed:
            used = [line.split("#")[0].strip() for line in listed if line.split("#")[0].strip()]
        unknown = [name for name in used if name not in names]
        report(not unknown, "used spares in the spare list",
               f"{len(used)} used" + (f", unknown {' '.join(unknown[:5])}" if unknown else ""))
    return set(names) - set(used), used


def check_scan(block, spares=None):
    print("Scan", flush=True)
    sequential = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
                  and not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("ICG")]

    # Leave out the unused spare flops, whose SE and SI are tied and which are on no chain
    if spares is not None:
        unused, used = spares
        left_out = [inst for inst in sequential if inst.getName() in unused]
        sequential = [inst for inst in sequential if inst.getName() not in unused]
        note("spare flops", f"{len(left_out)} unused left out, {len(used)} used spares counted as functional")
        stitched = []
        for inst in left_out:
            for pin in ("SE", "SI"):
                net = inst.findITerm(pin).getNet()
                driver = source_of(net) if net is not None else None
                if not isinstance(driver, odb.dbITerm) or not driver.getInst().getMaster().getName().startswith("TIELO"):
                    stitched.append(f"{inst.getName()}/{pin}")
        report(not stitched, "unused spare flops tied off", " ".join(stitched[:5]))
    lockups = [inst for inst in sequential if LATCHES.match(inst.getMaster().getName())]
    flops = [inst for inst in sequential if not LATCHES.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    stray = [name for name in plain if not SYNCHRONIZERS.match(name)]
    report(flops and not stray, "scan flops in place",
           f"{len(flops) - len(plain)} scan, {len(plain)} synchronizer flops plain"
           + (f", plain {' '.join(stray[:5])}" if stray else ""))

    scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    enable_nets = {inst.findITerm("SE").getNet() for inst in scan_flops}
    unfed = [net for net in enable_nets if net is None or not traces_to_port(net, "scan_en")]
    report(not unfed, "SE from scan_en", f"{len(enable_nets)} nets")

    chained = 0
    tied = 0
    for inst in scan_flops:
        net = inst.findITerm("SI").getNet()
        driver = source_of(net) if net is not None else None
        if driver is None:
            continue
        if isinstance(driver, odb.dbBTerm) or driver.getInst().getMaster().isSequential():
            chained += 1
        elif driver.getInst().getMaster().getName().startswith("TIELO"):
            tied += 1
    report(chained + tied == len(scan_flops), "SI connected", f"{chained} chained, {tied} tied low")
    if chained == 0:
        note("scan chains", "not stitched yet")
        return
    note("lockup latches", " ".join(inst.getName() for inst in lockups) or "none")
    starts = 0
    for index in range(8):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is not None and bterm.getNet() is not None and bterm.getNet().getITerms():
            starts += 1
    report(starts == 8 and chained == len(scan_flops), "eight chains cover every scan flop",
           f"{starts} chains, {chained} of {len(scan_flops)} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan-odb", required=True, help="database after the floorplan step")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT, help="SLVT share limit in percent")
    parser.add_argument("--spares", help="spare list written by the flow")
    parser.add_argument("--used-spares", help="spares that a fix has put to use, one name a line")
    args = parser.parse_args()
    if args.used_spares and not args.spares:
        parser.error("--used-spares needs --spares")

    for path in [args.odb, args.floorplan_odb, args.config] + [path for path in (args.spares, args.used_spares) if path]:
        if not os.path.isfile(path):
            report(False, "input", f"{path} is missing")
    if failures:
        sys.exit(1)

    check_settings(read_settings(args.config))
    _, floorplan = load(args.floorplan_odb)
    check_outline(floorplan)
    _, placed = load(args.odb)
    check_macros(placed)
    check_cells(placed, args.slvt_limit)
    check_pins(placed)
    check_power(placed)
    if args.spares:
        check_scan(placed, read_spares(placed, args.spares, args.used_spares))
    else:
        check_scan(placed)

    print(f"{'FAIL' if failures else 'PASS'} floorplan check, {failures} failed", flush=True)
    sys.exit(1 if failures else 0)


main()
