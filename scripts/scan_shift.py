#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
KIT_VERILOG = FLOW_HOME / "platforms/asap7/verilog"
OWN_MODELS = [ROOT / "tests/models/ICGx2_ASAP7_75t_L.sv"]
MACROS = ["fakeram_256x128", "fakeram_256x64"]
CHAINS = 8
PATTERN_BITS = 128
SHIFT_PERIOD_PS = 10000

# A small clock-to-output delay on every flop and latch keeps the zero-delay
# clock gates and clock buffers from racing the data in the simulator.
CLOCK_TO_OUTPUT_PS = 10


def progress(message):
    print(f"scan-shift: {message}", flush=True)


def fail(message):
    print(f"scan-shift: FAIL {message}", flush=True)
    sys.exit(1)


def write_netlist(odb, netlist):
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-exit", "-no_splash", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.is_file():
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"write_verilog from {odb} failed")


def plain_name(text):
    text = text.strip()
    return text[1:].rstrip() if text.startswith("\\") else text


def port_bits(ports):
    bits = set()
    for name, width in ports.items():
        if width:
            high, low = map(int, width.strip("[]").split(":"))
            bits.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
        else:
            bits.add(name)
    return bits


def read_netlist(path):
    text = path.read_text()
    match = re.search(r"module\s+bevp\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        fail(f"{path} has no module bevp")
    body = match.group(2)
    ports = {"input": {}, "output": {}}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[direction][name.strip()] = width
    cells = {}
    instances = {}
    for cell, name, connections in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "wire", "assign"):
            continue
        cells[cell] = cells.get(cell, 0) + 1
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            nets = [plain_name(net) for net in nets.strip().strip("{}").split(",") if net.strip()]
            if nets:
                pins[pin] = nets
        instances[plain_name(name)] = (cell, pins)
    return ports, cells, instances


# Liberty reading

def liberty_files():
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"))
    return [path for path in files if "FAKE" not in path.name]


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def cell_blocks(text, wanted):
    blocks = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted or name in blocks:
            continue
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    blocks[name] = text[match.end():index]
                    break
    return blocks


def groups(block, kind):
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", block):
        depth = 0
        for index in range(match.end() - 1, len(block)):
            if block[index] == "{":
                depth += 1
            elif block[index] == "}":
                depth -= 1
                if depth == 0:
                    found.append((match.group(1).replace('"', "").strip(), block[match.end():index]))
                    break
    return found


def attribute(block, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", block, re.M)
    return match.group(1).strip() if match else None


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def cell_model(name, block):
    if "clock_gating_integrated_cell" in block or "statetable" in block:
        return None
    pins = []
    for pin, body in groups(block, "pin"):
        pins.append((pin, attribute(body, "direction"), attribute(body, "function")))
    ports = ", ".join(f"{direction} {pin}" for pin, direction, _ in pins)
    lines = [f"module {name} ({ports});"]
    for state, body in groups(block, "ff"):
        true_state, false_state = [part.strip() for part in state.split(",")]
        clocked_on = attribute(body, "clocked_on")
        if attribute(body, "clear") or attribute(body, "preset"):
            return None
        edge = "negedge" if clocked_on.startswith("!") else "posedge"
        clock = clocked_on.lstrip("!")
        lines += [f"  reg {true_state};",
                  f"  wire {false_state} = ~{true_state};",
                  f"  always @({edge} {clock}) {true_state} <= #{CLOCK_TO_OUTPUT_PS} {expression(attribute(body, 'next_state'))};"]
    for state, body in groups(block, "latch"):
        true_state, false_state = [part.strip() for part in state.split(",")]
        lines += [f"  reg {true_state};",
                  f"  wire {false_state} = ~{true_state};",
                  f"  always @* if ({expression(attribute(body, 'enable'))}) "
                  f"{true_state} <= #{CLOCK_TO_OUTPUT_PS} {expression(attribute(body, 'data_in'))};"]
    for pin, direction, function in pins:
        if direction == "output" and function:
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def liberty_cells(cells):
    wanted = set(cells) - set(MACROS)
    blocks = {}
    for library in liberty_files():
        missing = wanted - set(blocks)
        if not missing:
            break
        blocks.update(cell_blocks(open_text(library), missing))
    return blocks


def pin_directions(blocks):
    directions = {}
    for name, block in blocks.items():
        directions[name] = {pin: attribute(body, "direction") for pin, body in groups(block, "pin")}
    for macro in MACROS:
        source = (KIT_VERILOG / f"{macro}.v").read_text()
        found = re.findall(r"^\s*(input|output)\b[^;]*?(\w+)\s*;", source, re.M)
        directions[macro] = {pin: direction for direction, pin in found}
    return directions


def write_models(cells, blocks, path):
    own = {model.stem for model in OWN_MODELS}
    wanted = set(cells) - own - set(MACROS)
    models = {name: cell_model(name, block) for name, block in blocks.items() if name in wanted}

    # Model the other clock gate sizes and flavors from the own model
    # The tree step moves gates to SLVT and the bank gates to ICGx5, and
    # Liberty gives no function for a clock gate.
    gate_model = OWN_MODELS[0].read_text()
    for name in sorted(wanted):
        if models.get(name) is None and re.match(r"ICGx[0-9]+_ASAP7_75t_(L|R|SL)$", name):
            models[name] = gate_model.replace(f"module {OWN_MODELS[0].stem} ", f"module {name} ", 1)
    physical = {name for name in wanted - set(models) if re.match(r"(TAPCELL|FILLER|DECAP)", name)}
    unmodelled = sorted(name for name in wanted - physical if models.get(name) is None)
    if unmodelled:
        fail(f"no model for {' '.join(unmodelled)}")
    text = [models[name] for name in sorted(wanted - physical)]
    text += [f"module {name} ();\nendmodule" for name in sorted(physical)]
    path.write_text("`timescale 1ps/1ps\n" + "\n\n".join(text) + "\n")
    return len(text)


def copy_macros(build):
    copies = []
    for macro in MACROS:
        source = (KIT_VERILOG / f"{macro}.v").read_text()

        # Write the word as given, because the kit model ORs it into the old one
        fixed = source.replace("(wd_in) | (mem[addr_in])", "wd_in")
        if fixed == source:
            fail(f"{macro}.v: write statement not found")

        # Drop the timing placeholders, which Icarus cannot parse
        fixed = re.sub(r"\bspecify\b.*?\bendspecify\b", "", fixed, flags=re.S)
        copy = build / f"{macro}.v"
        copy.write_text("`timescale 1ps/1ps\n" + fixed)
        copies.append(copy)
    return copies


# Chain tracing

BUFFER = re.compile(r"(BUF|HB)")
CLOCK_STAGE = re.compile(r"(BUF|HB|INV|CKINV)")
ACLK_GATE = "u_clocks.u_aclk_gate.u_icg"


class TraceStop(Exception):
    def __init__(self, message, flops=()):
        super().__init__(message)
        self.flops = list(flops)


class Connectivity:
    def __init__(self, ports, instances, directions):
        self.instances = instances
        self.inputs = port_bits(ports["input"])
        self.outputs = port_bits(ports["output"])
        self.loads = {}
        self.drivers = {}
        unknown = set()
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                direction = directions.get(cell, {}).get(pin)
                if direction not in ("input", "output", "inout"):
                    unknown.add(f"{cell}/{pin}")
                    continue
                side = self.drivers if direction == "output" else self.loads
                for net in nets:
                    side.setdefault(net, []).append((name, pin))
        if unknown:
            fail(f"no pin direction in Liberty for {' '.join(sorted(unknown)[:10])}")
        self.sinks = {}
        self.clocks = {}

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if net in self.inputs:
            drivers = drivers + [("port", net)]
        if len(drivers) > 1:
            names = ", ".join(f"{name}/{pin}" for name, pin in drivers)
            raise TraceStop(f"has {len(drivers)} drivers ({names})")
        return drivers[0] if drivers else None

    def scan_sinks(self, net, seen=None):
        if net in self.sinks:
            return self.sinks[net]
        seen = seen or set()
        seen.add(net)
        found = [net] if net in self.outputs and net.startswith("scan_out") else []
        for name, pin in self.loads.get(net, []):
            cell, pins = self.instances[name]
            if (cell.startswith("SDFH") and pin == "SI") or (cell.startswith("DLL") and pin == "D"):
                found.append(f"{name}/{pin}")
            elif BUFFER.match(cell) and pin == "A" and "Y" in pins and pins["Y"][0] not in seen:
                found += self.scan_sinks(pins["Y"][0], seen)
        self.sinks[net] = found
        return found

    def clock_of(self, net):
        start = net
        if start in self.clocks:
            return self.clocks[start]
        for _ in range(100):
            if net in self.inputs:
                break
            try:
                driver = self.driver(net)
            except TraceStop:
                break
            if driver is None:
                break
            name, pin = driver
            cell, pins = self.instances[name]
            if name == ACLK_GATE:
                net = "aclk"
                break
            if cell.startswith("ICG") and "CLK" in pins:
                net = pins["CLK"][0]
            elif CLOCK_STAGE.match(cell) and "A" in pins:
                net = pins["A"][0]
            else:
                break
        self.clocks[start] = net
        return net

    def trace(self, chain):
        target = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        if net not in self.outputs:
            raise TraceStop(f"no output port {net}")
        place = f"port {net}"
        flops = []
        latches = []
        visited = set()
        while net != target:
            where = f"trace stopped at {place}, {len(flops)} flops from scan_out, where net {net}"

            # Stop at a fork or a foreign source
            sinks = self.scan_sinks(net)
            if len(sinks) > 1:
                raise TraceStop(f"{where} feeds {len(sinks)} scan inputs ({', '.join(sinks[:4])})", flops)
            try:
                driver = self.driver(net)
            except TraceStop as stop:
                raise TraceStop(f"{where} {stop}", flops)
            if driver is None:
                raise TraceStop(f"{where} has no driver", flops)
            name, pin = driver
            if name == "port":
                raise TraceStop(f"{where} comes from input port {net}, not {target}", flops)
            if name in visited:
                raise TraceStop(f"{where} loops back to {name}", flops)
            visited.add(name)

            # Step back through the driving cell
            cell, pins = self.instances[name]
            if BUFFER.match(cell) and pin == "Y":
                back = "A"
            elif cell.startswith("DLL") and pin == "Q":
                back = "D"
                latches.append(name)
            elif cell.startswith("SDFH") and pin == "QN":
                back = "SI"
                flops.append(name)
            else:
                raise TraceStop(f"{where} is driven by {name}/{pin} ({cell})", flops)
            if back not in pins:
                raise TraceStop(f"trace stopped at {name}/{back} ({cell}), {len(flops)} flops from scan_out, "
                                f"which is unconnected", flops)
            net = pins[back][0]
            place = f"{name}/{back}"
        flops.reverse()
        latches.reverse()
        return flops, latches

    def clock_runs(self, flops):
        runs = []
        for name in flops:
            clock = self.clock_of(self.instances[name][1].get("CLK", ["unconnected"])[0])
            if runs and runs[-1][0] == clock:
                runs[-1][1] += 1
            else:
                runs.append([clock, 1])
        return runs


def plural(count, noun, ending):
    return f"{count} {noun}{'' if count == 1 else ending}"


def trace_chains(connectivity, flop_names, left_out=frozenset()):
    lengths = []
    owner = {}
    failures = 0
    for chain in range(CHAINS):
        try:
            flops, latches = connectivity.trace(chain)
        except TraceStop as stop:
            print(f"FAIL chain {chain}: {stop}", flush=True)
            owner.update((name, chain) for name in stop.flops)
            failures += 1
            lengths.append(None)
            continue
        for name in flops:
            if name in owner:
                print(f"FAIL chain {chain}: flop {name} is also on chain {owner[name]}", flush=True)
                failures += 1
            owner[name] = chain
        runs = connectivity.clock_runs(flops)
        sequence = ", ".join(f"{clock} {count}" for clock, count in runs)
        progress(f"chain {chain}: {len(flops)} flops, {plural(len(latches), 'lockup latch', 'es')}, "
                 f"{plural(len(runs) - 1, 'clock change', 's')} ({sequence})")
        if len(runs) - 1 > len(latches):
            print(f"FAIL chain {chain}: {len(runs) - 1} clock changes but {len(latches)} lockup latches", flush=True)
            failures += 1
        lengths.append(len(flops))

    # Account for every scan flop
    # The flops passed before a trace stopped count as traced, so that only
    # the flops cut off from every scan_out are listed.
    stranded = sorted(set(flop_names) - set(owner))
    progress(f"{len(owner)} flops traced from scan_out, {len(flop_names)} SDFH flops in the netlist")
    for name in sorted(left_out & set(owner)):
        print(f"FAIL flop {name}: unused spare on chain {owner[name]}", flush=True)
        failures += 1
    for name in stranded[:10]:
        print(f"FAIL flop {name}: on no chain", flush=True)
    if len(stranded) > 10:
        print(f"FAIL {len(stranded) - 10} more flops on no chain", flush=True)
    if failures or stranded:
        fail(f"chain trace, {failures} chain faults and {len(stranded)} flops on no chain")
    return lengths


def read_spares(spares, used_spares):
    for path in (spares, used_spares):
        if path and not path.is_file():
            fail(f"{path} is missing")
    with open(spares) as table:
        rows = [line.split("\t") for line in table.read().splitlines()]
    if not rows or rows[0] != ["cluster", "instance", "master", "x_um", "y_um"]:
        fail(f"{spares} has no spare list header")
    unread = [line for line in rows[1:] if len(line) != 5]
    if unread or len(rows) < 2:
        fail(f"{spares}: {len(unread)} lines not read, {len(rows) - 1} lines")
    names = {row[1]: row[2] for row in rows[1:]}
    used = []
    if used_spares:
        with open(used_spares) as listed:
            used = [line.split("#")[0].strip() for line in listed if line.split("#")[0].strip()]
        unknown = [name for name in used if name not in names]
        if unknown:
            fail(f"used spares not in the spare list: {' '.join(unknown[:5])}")
    return names, used


def write_bench(inputs, cycles, path):
    driven = {"clk", "rst_n", "s_axi_aresetn", "scan_mode", "scan_en", "scan_in"}
    ties = [f"    .{name}('0)," for name in sorted(inputs) if name not in driven]
    path.write_text(f"""`timescale 1ps/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{CHAINS - 1}:0] scan_in = '0;
  wire [{CHAINS - 1}:0] scan_out;
  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer log;

  bevp dut (
{chr(10).join(ties)}
    .clk(clk),
    .rst_n(1'b1),
    .s_axi_aresetn(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #{SHIFT_PERIOD_PS // 2} clk = ~clk;

  initial begin
    $readmemb("pattern.txt", pattern);
    log = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      @(posedge clk);
      #{SHIFT_PERIOD_PS // 4} $fwrite(log, "%b\\n", scan_out);
      @(negedge clk);
    end
    $fclose(log);
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path, help="stitched database, written out as a netlist")
    source.add_argument("--netlist", type=Path, help="netlist written from a stitched database")
    parser.add_argument("--build", type=Path, required=True, help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", type=Path, help="spare list written by the flow")
    parser.add_argument("--used-spares", type=Path, help="spares that a fix has put to use, one name a line")
    args = parser.parse_args()
    if args.used_spares and not args.spares:
        parser.error("--used-spares needs --spares")
    started = time.time()

    # Prepare the build folder and the netlist
    build = args.build.resolve()
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    netlist = build / "bevp_scan.v"
    if args.odb:
        progress(f"writing the netlist of {args.odb}")
        write_netlist(args.odb.resolve(), netlist)
    else:
        shutil.copy(args.netlist, netlist)
    ports, cells, instances = read_netlist(netlist)
    inputs = ports["input"]
    if "scan_in" not in inputs:
        fail("the netlist has no scan_in port")
    flop_names = [name for name, (cell, _) in instances.items() if cell.startswith("SDFH")]
    if not flop_names:
        fail("the netlist has no scan flops")
    progress(f"{len(flop_names)} scan flops, {len(instances)} instances read")

    # Leave out the unused spare flops, whose SE and SI are tied and which are on no chain
    left_out = set()
    if args.spares:
        spares, used = read_spares(args.spares, args.used_spares)
        missing = [name for name in spares if name not in instances]
        if missing:
            fail(f"{len(missing)} listed spares not in the netlist: {' '.join(missing[:5])}")
        left_out = {name for name in flop_names if name in spares and name not in used}
        flop_names = [name for name in flop_names if name not in left_out]
        progress(f"{len(spares)} spares listed, {len(left_out)} unused spare flops left out, "
                 f"{len(used)} used spares counted, {len(flop_names)} flops to trace")

    # Trace the chains from scan_out back to scan_in
    blocks = liberty_cells(cells)
    connectivity = Connectivity(ports, instances, pin_directions(blocks))
    lengths = trace_chains(connectivity, flop_names, left_out)
    progress(f"traced chain lengths {' '.join(map(str, lengths))}")
    balanced = max(lengths) - min(lengths) <= 1
    if not balanced:
        print(f"FAIL chain lengths: {max(lengths)} and {min(lengths)} differ by more than one flop", flush=True)

    # Generate the cell models
    model_count = write_models(cells, blocks, build / "cells.v")
    progress(f"{model_count} cell models generated from Liberty, {sum(cells.values())} instances")

    # Write the pattern and the testbench
    cycles = max(lengths) + PATTERN_BITS
    generator = random.Random(args.seed)
    pattern = [[generator.randrange(2) for _ in range(CHAINS)] for _ in range(cycles)]
    (build / "pattern.txt").write_text(
        "".join("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n" for bits in pattern))
    write_bench(inputs, cycles, build / "scan_shift_tb.v")

    # Build and run with Icarus
    sources = [build / "scan_shift_tb.v", netlist, build / "cells.v"] + OWN_MODELS + copy_macros(build)
    progress("compiling with Icarus")
    compile_started = time.time()
    result = subprocess.run(["iverilog", "-g2012", "-o", str(build / "scan_shift.vvp"), "-s", "scan_shift_tb"]
                            + [str(path) for path in sources], capture_output=True, text=True, cwd=build)
    if result.returncode != 0:
        print(result.stderr[-4000:])
        fail("iverilog failed")
    progress(f"compiled in {time.time() - compile_started:.0f} s, shifting {cycles} cycles")
    run_started = time.time()
    result = subprocess.run(["vvp", "-n", str(build / "scan_shift.vvp")], capture_output=True, text=True, cwd=build)
    (build / "vvp.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (build / "scan_out.txt").is_file():
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("vvp failed")
    progress(f"simulated in {time.time() - run_started:.0f} s")

    # Check every chain
    # Edge e (from 1) captures pattern[e - 1] in the first flop, so after a
    # chain of L flops the port shows pattern[e - L] after edge e, inverted
    # when L is odd.
    samples = (build / "scan_out.txt").read_text().split()
    if len(samples) != cycles:
        fail(f"{len(samples)} samples for {cycles} cycles")
    failures = 0
    for chain, length in enumerate(lengths):
        seen = [sample[CHAINS - 1 - chain] for sample in samples]
        expected = [str(pattern[edge - length][chain] ^ (length % 2)) for edge in range(length, cycles + 1)]
        observed = seen[length - 1:]
        unknown = sum(1 for bit in observed if bit not in "01")
        wrong = sum(1 for want, got in zip(expected, observed) if want != got)
        found = None
        for delay in range(1, cycles - PATTERN_BITS // 2 + 1):
            window = range(delay, min(cycles, delay + PATTERN_BITS // 2) + 1)
            if all(seen[edge - 1] == str(pattern[edge - delay][chain] ^ (delay % 2)) for edge in window):
                found = delay
                break
        measured = f"pattern out after {found} cycles" if found else "pattern never seen"
        if unknown or wrong or found != length:
            failures += 1
            print(f"FAIL chain {chain}: {length} flops, {measured}, {wrong} wrong and {unknown} unknown "
                  f"of {len(expected)} bits", flush=True)
        else:
            inverted = "inverted" if length % 2 else "not inverted"
            print(f"PASS chain {chain}: {length} flops, {measured}, {inverted}, {len(expected)} bits", flush=True)

    progress(f"finished in {time.time() - started:.0f} s")
    if failures:
        fail(f"{failures} of {CHAINS} chains")
    if not balanced:
        fail("chain lengths out of balance")
    print("scan-shift: PASS every chain", flush=True)


main()
