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


def read_netlist(path):
    text = path.read_text()
    match = re.search(r"module\s+bevp\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        fail(f"{path} has no module bevp")
    body = match.group(2)
    inputs = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        if direction == "input":
            for name in names.split(","):
                inputs[name.strip()] = width
    cells = {}
    for cell in re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", body, re.M):
        if cell not in ("input", "output", "wire", "assign"):
            cells[cell] = cells.get(cell, 0) + 1
    return inputs, cells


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


def write_models(cells, path):
    own = {model.stem for model in OWN_MODELS}
    wanted = set(cells) - own - set(MACROS)
    models = {}
    for library in liberty_files():
        missing = wanted - set(models)
        if not missing:
            break
        for name, block in cell_blocks(open_text(library), missing).items():
            models[name] = cell_model(name, block)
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
    args = parser.parse_args()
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
    inputs, cells = read_netlist(netlist)
    if "scan_in" not in inputs:
        fail("the netlist has no scan_in port")

    # Derive the chain lengths from the scan flop count
    # The stitch gives the first (count mod 8) chains one flop more.
    flop_count = sum(count for cell, count in cells.items() if cell.startswith("SDFH"))
    if flop_count == 0:
        fail("the netlist has no scan flops")
    lengths = [flop_count // CHAINS + (1 if chain < flop_count % CHAINS else 0) for chain in range(CHAINS)]
    progress(f"{flop_count} scan flops, expected chain lengths {' '.join(map(str, lengths))}")

    # Generate the cell models
    model_count = write_models(cells, build / "cells.v")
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
    print("scan-shift: PASS every chain", flush=True)


main()
