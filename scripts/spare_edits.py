# Spare and chain edits for the spare checks

import argparse
import re
import sys

import odb

PLAIN_NAME = re.compile(r"^[A-Za-z0-9_.]+$")


def progress(message):
    print(f"spare_edits: {message}", flush=True)


def fail(message):
    print(f"spare_edits: FAIL {message}", flush=True)
    sys.exit(1)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(first, second):
    (x1, y1), (x2, y2) = centre(first), centre(second)
    return abs(x1 - x2) + abs(y1 - y2)


def is_spare(inst):
    return inst.getName().startswith("spare_")


def functional_flops(block):
    return sorted((inst for inst in block.getInsts()
                   if inst.getMaster().getName().startswith("SDFH") and not is_spare(inst)),
                  key=lambda inst: inst.getName())


def spare_flop(block):
    flops = [inst for inst in block.getInsts() if is_spare(inst) and inst.getMaster().getName().startswith("SDFH")]
    if not flops:
        fail("no spare flop in the database")
    return min(flops, key=lambda inst: (int(inst.getName().split("_")[1]), inst.getName()))


def nearest(inst, candidates):
    return min(candidates, key=lambda other: (distance(inst, other), other.getName()))


def move(iterm, net):
    # Lift dont_touch from the tie nets for the edit and put it back after
    old = iterm.getNet()
    touched = [each for each in (old, net) if each is not None and each.isDoNotTouch()]
    for each in touched:
        each.setDoNotTouch(False)
    iterm.disconnect()
    iterm.connect(net)
    for each in touched:
        each.setDoNotTouch(True)
    return old.getName() if old is not None else "no net"


def untie(block):
    # Hang a spare flop's clock on the leaf of its nearest functional flop
    flop = spare_flop(block)
    neighbour = nearest(flop, functional_flops(block))
    clock = neighbour.findITerm("CLK").getNet()
    old = move(flop.findITerm("CLK"), clock)
    progress(f"moved {flop.getName()}/CLK from {old} to {clock.getName()}, the clock of {neighbour.getName()}")


def chain_neighbours(flop):
    # Find the flops before and after a flop on its chain, with no buffer between
    scan_in = flop.findITerm("SI").getNet()
    scan_out = flop.findITerm("QN").getNet()
    if scan_in is None or scan_out is None:
        return None
    source = driver_of(scan_in)
    if source is None or not source.getInst().getMaster().getName().startswith("SDFH") \
            or source.getMTerm().getName() != "QN":
        return None
    loads = [iterm for iterm in scan_out.getITerms()
             if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH")]
    if len(loads) != 1:
        return None
    return source.getInst(), loads[0]


def bypass(block):
    # Take a functional flop off its chain and tie its SI low
    ties = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("TIELO")
            and inst.getFirstOutput() is not None and inst.getFirstOutput().getNet() is not None]
    if not ties:
        fail("no tie cell in the database")
    # Pick a flop with a plain name, because an escaped name prints differently
    # in the database and in the netlist, and the bad case matches it in both
    for flop in functional_flops(block):
        if not PLAIN_NAME.match(flop.getName()):
            continue
        found = chain_neighbours(flop)
        if found is None:
            continue
        before, after = found
        tie = nearest(flop, ties)
        move(after, flop.findITerm("SI").getNet())
        move(flop.findITerm("SI"), tie.getFirstOutput().getNet())
        progress(f"bypassed {flop.getName()}: {before.getName()}/QN now feeds {after.getInst().getName()}/SI, "
                 f"and its SI is on {tie.getFirstOutput().getNet().getName()}")
        return
    fail("no functional flop with flop neighbours on its chain")


def use(block, used_list):
    # Put a spare flop ahead of the first lockup latch of chain 0, as a metal fix would
    latches = sorted((inst for inst in block.getInsts() if inst.getName().startswith("scan_lockup_0_")),
                     key=lambda inst: inst.getName())
    if not latches:
        fail("chain 0 has no lockup latch")
    latch = latches[0]
    latch_in = latch.findITerm("D")
    source = driver_of(latch_in.getNet())
    if source is None or not source.getInst().getMaster().getName().startswith("SDFH"):
        fail(f"{latch.getName()}/D is not driven by a scan flop")
    launch = source.getInst()
    spare = nearest(launch, [inst for inst in block.getInsts()
                             if is_spare(inst) and inst.getMaster().getName().startswith("SDFH")])

    # Take the spare off its tie and clock it with its new neighbour
    for pin in ("CLK", "SE", "D"):
        move(spare.findITerm(pin), launch.findITerm(pin).getNet())
    move(spare.findITerm("SI"), latch_in.getNet())
    scan_net = odb.dbNet_create(block, f"{spare.getName()}_scan")
    spare.findITerm("QN").connect(scan_net)
    move(latch_in, scan_net)
    with open(used_list, "w") as names:
        names.write(f"{spare.getName()}\n")
    progress(f"put {spare.getName()} on chain 0 after {launch.getName()} and ahead of {latch.getName()}, "
             f"clocked from {launch.findITerm('CLK').getNet().getName()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", choices=["untie", "bypass", "use"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--used-list", help="file that receives the used spare's name (edit use)")
    args = parser.parse_args()
    if args.edit == "use" and not args.used_list:
        fail("the edit use needs --used-list")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.source)
    block = db.getChip().getBlock()
    if args.edit == "untie":
        untie(block)
    elif args.edit == "bypass":
        bypass(block)
    else:
        use(block, args.used_list)
    odb.write_db(db, args.target)
    progress(f"wrote {args.target}")


main()
