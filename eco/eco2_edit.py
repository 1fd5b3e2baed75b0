# Revision 3 on the 1.3 spare cells

import os
import sys

import odb

BASE = os.environ["BEVP_ECO2_BASE_ODB"]
SPARES = os.environ["BEVP_ECO2_SPARES"]
OUT = os.environ["BEVP_ECO2_OUT"]

# Registers and gates of the 1.3 netlist that revision 3 reads
# The gate names are those of the 1.3 synthesis, which the flow keeps. Each
# one is checked below against the master and the inputs that it must have.
SELECT = [f"u_regs.read_select_q\\[{bit}\\]$_DFFE_PP_" for bit in range(7)]
ARREADY = "u_regs.s_axi_arready$_SDFF_PP0_"
RVALID = "u_regs.s_axi_rvalid$_SDFF_PP0_"
RDATA0 = "u_regs.s_axi_rdata\\[0\\]$_DFFE_PP_"
AWREADY = "u_regs.s_axi_awready$_SDFF_PP0_"
WRITE_START = "_76219_"
HIGH_ADDRESS = "_98565_"
WRITE_READY_NEXT = "_98581_"
ACLK_GATE = "u_clocks.u_aclk_gate.u_icg"

# Logic of revision 3 as spare gates
# Each node is (name, function, inputs, output). An input is a signal name
# from the table of signals or an earlier node. The output is a new net,
# unless a later step joins it to a register pin or a port.
NODES = [
    # ID bit 0: the read data register takes the ID select on the handshake
    ("id_select", "NOR2", ["arready_n", "select0_n"], None),
    ("rdata0_next", "OR2", ["id_select", "rdata0_next_old"], "rdata0_d"),
    # rresp[1]: a read that selects no register
    ("select01", "AND2", ["select0_n", "select1_n"], None),
    ("select23", "AND2", ["select2_n", "select3_n"], None),
    ("select45_n", "NAND2", ["select4_n", "select5_n"], None),
    ("select6_valid_n", "NAND2", ["select6_n", "rvalid"], None),
    ("select47", "NOR2", ["select45_n", "select6_valid_n"], None),
    ("select03", "AND2", ["select01", "select23"], None),
    ("read_unmapped", "AND2", ["select03", "select47"], None),
    ("rresp1", "BUF", ["read_unmapped"], "rresp1"),
    # write_unmapped_q: a write above CONTROL (word 6)
    ("address43", "AND2", ["awaddr4", "awaddr3"], None),
    ("address_high4", "AO21", ["address43", "awaddr2", "awaddr_11_8_9_6"], None),
    ("address_10_7", "OR2", ["awaddr10", "awaddr7"], None),
    ("address_high6", "OR2", ["address_high4", "address_10_7"], None),
    ("write_unmapped", "OR2", ["address_high6", "awaddr5"], None),
    ("clear_n", "OA21", ["clear_scan", "clear_sync_n", "reset_n"], None),
    ("unmapped_hold", "NOR2", ["write_start", "unmapped_q_n"], None),
    ("unmapped_mux", "AO21", ["write_start", "write_unmapped", "unmapped_hold"], None),
    ("unmapped_next", "AND2", ["unmapped_mux", "clear_n"], "unmapped_d"),
    ("bresp1", "INV", ["unmapped_q_n"], "bresp1"),
]

# Spare gates that give each function, in order of preference
# Each pin takes an input by its index. No input of a used spare is left on
# its tie, so an OA21 or AO22 serves as AND2 with its inputs repeated.
IMPLEMENTATIONS = {
    "AND2": [("and2x2", {"A": 0, "B": 1}), ("oa21x2", {"A1": 0, "A2": 0, "B": 1}),
             ("ao22x1", {"A1": 0, "A2": 1, "B1": 0, "B2": 1})],
    "OR2": [("ao21x1", {"A1": 0, "A2": 0, "B": 1}), ("ao22x1", {"A1": 0, "A2": 0, "B1": 1, "B2": 1})],
    "AO21": [("ao21x1", {"A1": 0, "A2": 1, "B": 2}), ("ao22x1", {"A1": 0, "A2": 1, "B1": 2, "B2": 2})],
    "OA21": [("oa21x2", {"A1": 0, "A2": 1, "B": 2})],
    "NOR2": [("nor2x1", {"A": 0, "B": 1})],
    "NAND2": [("nand2x1", {"A": 0, "B": 1})],
    "INV": [("invx2", {"A": 0})],
    "BUF": [("bufx2", {"A": 0})],
}

db = odb.dbDatabase.create()
odb.read_db(db, BASE)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
changed = {}
record = []


def fail(message):
    print(f"eco2_edit: FAIL {message}")
    sys.exit(1)


def instance(name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no instance {name}")
    return inst


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{inst.getName()}/{pin} is not connected")
    return iterm.getNet()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def centre(obj):
    box = obj.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def mark(net):
    changed[net.getName()] = net


def through_buffers(net):
    # Follow a net back through buffers and inverters to its source, counting inversions
    inverted = 0
    while True:
        source = driver(net)
        if source is None:
            return net, inverted
        master = source.getInst().getMaster().getName()
        if master.startswith("BUF") or master.startswith("HB"):
            net = pin_net(source.getInst(), "A")
        elif master.startswith("INV"):
            net = pin_net(source.getInst(), "A")
            inverted ^= 1
        else:
            return net, inverted


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {name}")
    return bterm.getNet()


def input_net(name):
    # Take the input buffer's output where the port has one
    net = port_net(name)
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
        return pin_net(loads[0].getInst(), "Y")
    return net


def output_source(name):
    # Take the net ahead of the output buffer where the port has one
    net = port_net(name)
    source = driver(net)
    if source is not None and source.getInst().getMaster().getName().startswith("BUF"):
        return pin_net(source.getInst(), "A")
    return net


# Check the gates that revision 3 reads
write_start = instance(WRITE_START)
if not write_start.getMaster().getName().startswith("AND4"):
    fail(f"{WRITE_START} is {write_start.getMaster().getName()}, not AND4")
write_start_inputs = {through_buffers(pin_net(write_start, pin))[0].getName() for pin in "ABCD"}
for port in ("s_axi_awvalid", "s_axi_wvalid"):
    if port_net(port).getName() not in write_start_inputs:
        fail(f"{WRITE_START} does not read {port}")
bvalid_n = pin_net(instance("u_regs.s_axi_bvalid$_SDFF_PP0_"), "QN")
if bvalid_n.getName() not in write_start_inputs:
    fail(f"{WRITE_START} does not read s_axi_bvalid")

high = instance(HIGH_ADDRESS)
if not high.getMaster().getName().startswith("OR4"):
    fail(f"{HIGH_ADDRESS} is {high.getMaster().getName()}, not OR4")
high_inputs = sorted(through_buffers(pin_net(high, pin))[0].getName() for pin in "ABCD")
expected = sorted(port_net(f"s_axi_awaddr[{bit}]").getName() for bit in (11, 9, 8, 6))
if high_inputs != expected:
    fail(f"{HIGH_ADDRESS} reads {high_inputs}, not {expected}")

ready_next = instance(WRITE_READY_NEXT)
if not ready_next.getMaster().getName().startswith("OA211"):
    fail(f"{WRITE_READY_NEXT} is {ready_next.getMaster().getName()}, not OA211")
ready_d = through_buffers(pin_net(instance(AWREADY), "D"))[0]
if ready_d.getName() != pin_net(ready_next, "Y").getName():
    fail(f"{WRITE_READY_NEXT} does not drive the D pin of {AWREADY}")
if through_buffers(pin_net(ready_next, "C"))[0].getName() != pin_net(write_start, "Y").getName():
    fail(f"{WRITE_READY_NEXT} does not read {WRITE_START}")
if port_net("scan_mode").getName() != through_buffers(pin_net(ready_next, "A1"))[0].getName():
    fail(f"{WRITE_READY_NEXT}/A1 is not scan_mode")

# Signals that revision 3 reads
signals = {
    "arready_n": pin_net(instance(ARREADY), "QN"),
    "rvalid": output_source("s_axi_rvalid"),
    "rdata0_next_old": pin_net(instance(RDATA0), "D"),
    "write_start": pin_net(write_start, "Y"),
    "awaddr_11_8_9_6": pin_net(high, "Y"),
    "clear_scan": pin_net(ready_next, "A1"),
    "clear_sync_n": pin_net(ready_next, "A2"),
    "reset_n": pin_net(ready_next, "B"),
}
for bit, name in enumerate(SELECT):
    signals[f"select{bit}_n"] = pin_net(instance(name), "QN")
for bit in (2, 3, 4, 5, 7, 10):
    signals[f"awaddr{bit}"] = input_net(f"s_axi_awaddr[{bit}]")
source, inverted = through_buffers(signals["rvalid"])
if (source.getName(), inverted) != (pin_net(instance(RVALID), "QN").getName(), 1):
    fail("the s_axi_rvalid port is not the inverse of the rvalid register")

# Read the spare list and the free spares
clusters = {}
with open(SPARES) as listing:
    for line in listing:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "cluster":
            continue
        inst = instance(fields[1])
        kind = fields[1].split("_", 2)[2]
        clusters.setdefault(fields[0], {})[kind] = inst
for cluster, cells in clusters.items():
    tie = cells["tie"]
    tie_net = pin_net(tie, "L")
    for kind, inst in cells.items():
        if kind == "tie":
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getName() != tie_net.getName():
                fail(f"spare {inst.getName()}/{iterm.getMTerm().getName()} is not on its tie")
used = set()


def location(name):
    # Place a signal at its driver, or at the mean of its loads for a port
    net = signals[name]
    source = driver(net)
    if source is not None:
        return centre(source.getInst())
    return centre(net.getBTerms()[0])


def choose(function, points):
    # Take the nearest cluster that has a free gate for the function
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    best = None
    for cluster in sorted(clusters, key=int):
        for order, (kind, pins) in enumerate(IMPLEMENTATIONS[function]):
            inst = clusters[cluster].get(kind)
            if inst is None or inst.getName() in used:
                continue
            cx, cy = centre(inst)
            cost = abs(cx - x) + abs(cy - y) + order * 2 * micron
            if best is None or cost < best[0]:
                best = (cost, inst, pins)
    if best is None:
        fail(f"no free spare for {function}")
    return best[1], best[2]


def reconnect(iterm, net):
    # Lift the dont_touch marks of the spare and its tie net for the move
    inst = iterm.getInst()
    old = iterm.getNet()
    marks = [(inst, inst.isDoNotTouch()), (net, net.isDoNotTouch())]
    if old is not None:
        marks.append((old, old.isDoNotTouch()))
    for obj, _ in marks:
        obj.setDoNotTouch(False)
    if old is not None:
        mark(old)
        iterm.disconnect()
    iterm.connect(net)
    for obj, keep in marks:
        obj.setDoNotTouch(keep)
    mark(net)


def new_net(name):
    net = odb.dbNet_create(block, f"eco2_{name}")
    if net is None:
        fail(f"net eco2_{name} exists")
    mark(net)
    return net


# Sinks of the outputs
# The node outputs that leave the new logic go to a register pin or a port.
rdata0_d = pin_net(instance(RDATA0), "D")
sinks = {
    "rdata0_d": [instance(RDATA0).findITerm("D")],
}


def port_sink(name):
    # Take the port's own net from its tie cell, which is then left open
    net = port_net(name)
    source = driver(net)
    if (source is None or not source.getInst().getMaster().getName().startswith("TIELO")
            or len(net.getITerms()) != 1 or len(net.getBTerms()) != 1):
        fail(f"{name} is not driven by a tie cell of its own")
    return ("net", net, source)


sinks["rresp1"] = [port_sink("s_axi_rresp[1]")]
sinks["bresp1"] = [port_sink("s_axi_bresp[1]")]

# Take the spare flop nearest the write response registers
flop_point = [centre(instance(AWREADY)), centre(instance("u_regs.s_axi_bvalid$_SDFF_PP0_"))]
fx = sum(point[0] for point in flop_point) / 2
fy = sum(point[1] for point in flop_point) / 2
flop = min((inst for cells in clusters.values() for kind, inst in cells.items() if kind.startswith("sdfh")),
           key=lambda inst: (abs(centre(inst)[0] - fx) + abs(centre(inst)[1] - fy), inst.getName()))
used.add(flop.getName())
signals["unmapped_q_n"] = new_net("unmapped_q_n")
reconnect(flop.findITerm("QN"), signals["unmapped_q_n"])
sinks["unmapped_d"] = [flop.findITerm("D")]
record.append(("write_unmapped_q", "DFF", flop.getName(), flop.getMaster().getName(),
               {"D": "eco2_unmapped_d", "QN": "eco2_unmapped_q_n"}))

# Map each node onto a spare gate
for name, function, inputs, output in NODES:
    points = []
    for signal in inputs:
        if signal not in signals:
            fail(f"node {name} reads {signal}, which is not yet made")
        points.append(location(signal) if driver(signals[signal]) is not None or signals[signal].getBTerms()
                      else centre(flop))
    if output in sinks:
        points.extend(centre(sink.getInst()) if isinstance(sink, odb.dbITerm) else centre(sink[1].getBTerms()[0])
                      for sink in sinks[output])
    inst, pins = choose(function, points)
    used.add(inst.getName())
    out = new_net(output or name) if not (output in sinks and isinstance(sinks[output][0], tuple)) else None
    connections = {}
    for pin, index in pins.items():
        reconnect(inst.findITerm(pin), signals[inputs[index]])
        connections[pin] = signals[inputs[index]].getName()
    if out is not None:
        reconnect(inst.findITerm("Y"), out)
    if output in sinks and isinstance(sinks[output][0], tuple):
        _, out, tie = sinks[output][0]
        keeps = [(obj, obj.isDoNotTouch()) for obj in (tie.getInst(), out)]
        for obj, _ in keeps:
            obj.setDoNotTouch(False)
        tie.disconnect()
        for obj, keep in keeps:
            obj.setDoNotTouch(keep)
        # Keep the tie cell on a net of its own, so that it stays in the netlist
        tie.connect(new_net(f"{name}_tie"))
        reconnect(inst.findITerm("Y"), out)
        print(f"eco2_edit: {out.getName()} taken from {tie.getInst().getName()}")
    connections["Y"] = out.getName()
    signals[name] = out
    if output in sinks and isinstance(sinks[output][0], odb.dbITerm):
        for sink in sinks[output]:
            reconnect(sink, out)
    record.append((name, function, inst.getName(), inst.getMaster().getName(), connections))
    print(f"eco2_edit: {name} ({function}) on {inst.getName()}")


# Clock and scan of the spare flop
# The flop takes the aclk leaf and the scan enable net of the nearest aclk
# register, and joins the chain between two neighbouring aclk registers.
def on_aclk(inst):
    clock = inst.findITerm("CLK")
    if clock is None or clock.getNet() is None:
        return False
    net = clock.getNet()
    for _ in range(12):
        source = driver(net)
        if source is None:
            return False
        if source.getInst().getName() == ACLK_GATE:
            return True
        if not source.getInst().getMaster().getName().startswith(("BUF", "CKINV", "INV", "HB")):
            return False
        net = pin_net(source.getInst(), "A")
    return False


registers = [inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDFH") and inst.getName() != flop.getName()
             and not inst.getName().startswith("spare_") and on_aclk(inst)]
if not registers:
    fail("no aclk register")
fx, fy = centre(flop)
nearest = min(registers, key=lambda inst: (abs(centre(inst)[0] - fx) + abs(centre(inst)[1] - fy), inst.getName()))
reconnect(flop.findITerm("CLK"), pin_net(nearest, "CLK"))
reconnect(flop.findITerm("SE"), pin_net(nearest, "SE"))
print(f"eco2_edit: {flop.getName()} clocked beside {nearest.getName()}")

# Find the cheapest chain link between two aclk registers
# A link runs from one register's QN to the next register's SI, directly or
# through hold buffers. The spare flop goes in at the start of the link.
aclk_names = {inst.getName() for inst in registers}
best = None
for inst in registers:
    net = pin_net(inst, "QN")
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        target = iterm
        hops = 0
        while target.getMTerm().getName() != "SI" and hops < 8:
            master = target.getInst().getMaster().getName()
            if not master.startswith(("BUF", "HB")):
                break
            loads = [load for load in pin_net(target.getInst(), "Y").getITerms() if load.isInputSignal()]
            if len(loads) != 1:
                break
            target = loads[0]
            hops += 1
        if target.getMTerm().getName() != "SI" or target.getInst().getName() not in aclk_names:
            continue
        ax, ay = centre(inst)
        bx, by = centre(iterm.getInst())
        cost = abs(ax - fx) + abs(ay - fy) + abs(bx - fx) + abs(by - fy) - abs(ax - bx) - abs(ay - by)
        key = (cost, inst.getName())
        if best is None or key < best[0]:
            best = (key, inst, iterm, target)
if best is None:
    fail("no chain link between aclk registers")
_, launch, link_load, capture = best
reconnect(flop.findITerm("SI"), pin_net(launch, "QN"))
reconnect(link_load, signals["unmapped_q_n"])
print(f"eco2_edit: chain {launch.getName()} -> {flop.getName()} -> {capture.getInst().getName()}"
      f" (link load {link_load.getInst().getName()}/{link_load.getMTerm().getName()})")
record.append(("scan", "chain", flop.getName(), flop.getMaster().getName(),
               {"SI": pin_net(launch, "QN").getName(), "CLK": pin_net(nearest, "CLK").getName(),
                "SE": pin_net(nearest, "SE").getName(), "next": capture.getInst().getName()}))

# Drop the wires of every changed net
for net in changed.values():
    if net.getSigType() in ("POWER", "GROUND"):
        fail(f"supply net {net.getName()} changed")
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
print(f"eco2_edit: {len(used)} spares used, {len(changed)} nets to route")

# Write the patched database, the changed nets and the connection record
odb.write_db(db, f"{OUT}/eco2_edit.odb")
if not odb.write_def(block, f"{OUT}/eco2_edit.def"):
    fail("could not write the DEF")
with open(f"{OUT}/eco2_nets.txt", "w") as nets:
    for name in sorted(changed):
        nets.write(name + "\n")
with open(f"{OUT}/eco2_used.txt", "w") as names:
    for name in sorted(used):
        names.write(name + "\n")
with open(f"{OUT}/eco2_spares.tsv", "w") as table:
    table.write("node\tfunction\tinstance\tmaster\tconnections\n")
    for name, function, inst, master, connections in record:
        pins = " ".join(f"{pin}={net}" for pin, net in sorted(connections.items()))
        table.write(f"{name}\t{function}\t{inst}\t{master}\t{pins}\n")
