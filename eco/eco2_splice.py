# Splice of the routed change into the patched database

import os
import re
import sys

import odb

DIR = os.environ["BEVP_ECO2_DIR"]
OUT = os.environ["BEVP_ECO2_SPLICED"]

db = odb.dbDatabase.create()
odb.read_db(db, f"{DIR}/eco2_edit.odb")
block = db.getChip().getBlock()
tech = db.getTech()
names = open(f"{DIR}/eco2_nets.txt").read().split()
# Held nets that the scratch router changed (eco/eco2_route.tcl): their
# wiring in the patched database is replaced by the scratch routing
patched = open(f"{DIR}/eco2_patched.txt").read().split()


def fail(message):
    print(f"eco2_splice: FAIL {message}")
    sys.exit(1)


# Collect the routing of the changed nets from the scratch DEF
text = open(f"{DIR}/eco2_scratch.def").read()
start = text.find("\nNETS ")
end = text.find("\nEND NETS")
if start < 0 or end < 0:
    fail("no NETS section in the scratch DEF")
entries = {}
for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
    body = entry.split(";")[0]
    entries[body.split()[0].replace("\\", "")] = body

# Encode each net's wiring into the patched database
# Every NEW statement of the DEF starts a path of its own, as the DEF reader
# does. A point may carry an extension, and a RECT is a patch relative to
# the point before it.
total = 0
for name in names + patched:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the patched database")
    if name in patched:
        if name in names:
            fail(f"{name} is both changed and held")
        if net.getWire() is None:
            fail(f"the held net {name} has no wire in the patched database")
        odb.dbWire_destroy(net.getWire())
    if net.getWire() is not None:
        fail(f"{name} still has a wire in the patched database")
    body = entries.get(name)
    if body is None:
        fail(f"no net {name} in the scratch DEF")
    match = re.search(r"\+ (ROUTED|FIXED|COVER) (.*)", body, re.S)
    if match is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            fail(f"{name} has no routing in the scratch DEF")
        print(f"eco2_splice: {name} has one pin and no wire")
        continue
    wire_type = match.group(1)
    routing = re.split(r"\s\+\s(?=[A-Z])", match.group(2))[0]
    tokens = re.findall(r"\(|\)|[^\s()]+", routing)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    index = 0
    last = (0, 0)
    shapes = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            index += 1
            continue
        layer = tech.findLayer(token)
        if layer is None:
            fail(f"{name}: unexpected {token}")
        encoder.newPath(layer, wire_type)
        index += 1
        while index < len(tokens) and tokens[index] != "NEW":
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                if len(values) > 2:
                    encoder.addPoint(x, y, int(values[2]))
                else:
                    encoder.addPoint(x, y)
                index = close + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    fail(f"{name}: unreadable RECT")
                encoder.addRect(*(int(value) for value in tokens[index + 2:index + 6]))
                index += 7
            elif tech.findVia(token) is not None:
                encoder.addTechVia(tech.findVia(token))
                index += 1
            elif block.findVia(token) is not None:
                encoder.addVia(block.findVia(token))
                index += 1
            else:
                fail(f"{name}: unexpected {token}")
            shapes += 1
    encoder.end()
    total += 1
    print(f"eco2_splice: {name} {shapes} shapes, {wire.getLength() / block.getDbUnitsPerMicron():.2f} um")

print(f"eco2_splice: {total} nets spliced, {len(patched)} of them held nets that the router changed")
odb.write_db(db, OUT)
