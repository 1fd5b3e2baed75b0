#!/usr/bin/env python3
# Issue-to-accumulator latency

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_VERILOG = FLOW_HOME / "platforms/asap7/verilog"
PROBE = ROOT / "tests/latency/bevp_latency_tb.sv"
GATE_MODEL = ROOT / "tests/models/ICGx2_ASAP7_75t_L.sv"
MACROS = ["fakeram_256x128", "fakeram_256x64"]
SECONDS = 60


def progress(message):
    print(f"issue_latency: {message}", flush=True)


def fail(message):
    print(f"issue_latency: FAIL {message}", flush=True)
    sys.exit(1)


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


def replace_once(text, old, new):
    if text.count(old) != 1:
        fail(f"bevp.sv: '{old.strip()}' not found exactly once")
    return text.replace(old, new)


def add_stages(rtl, build, stages):
    copy = build / "rtl"
    shutil.copytree(rtl, copy)
    top = copy / "bevp.sv"
    text = top.read_text()

    # Declare the added stages beside the multiplier signals
    declarations = ["  logic                 mac_busy;"]
    for s in range(1, stages + 1):
        declarations += [f"  logic [20:0]          late_token{s};", f"  logic [16*18-1:0]     late_sum{s};"]
    declarations += ["  logic                 late_busy;"]
    text = replace_once(text, "  logic                 mac_busy;", "\n".join(declarations))

    # Build a delay line held by the accumulator's stall copy
    block = ["  // Added stages", "  always_ff @(posedge clk) begin", "    if (compute_reset) begin"]
    for s in range(1, stages + 1):
        block += [f"      late_token{s} <= 21'd0;", f"      late_sum{s} <= '0;"]
    block += ["    end else if (!hold[6]) begin"]
    for s in range(1, stages + 1):
        token = "mac_token" if s == 1 else f"late_token{s - 1}"
        total = "mac_sum" if s == 1 else f"late_sum{s - 1}"
        block += [f"      late_token{s} <= {token};", f"      late_sum{s} <= {total};"]
    block += ["    end", "  end", ""]
    block += ["  assign late_busy = " + " | ".join(f"late_token{s}[20]" for s in range(1, stages + 1)) + ";", ""]
    block += ["  bevp_accumulate u_accumulate ("]
    text = replace_once(text, "  bevp_accumulate u_accumulate (", "\n".join(block))

    # Route the multiplier output through it and count it as busy
    text = replace_once(text, ".in_token     (mac_token),", f".in_token     (late_token{stages}),")
    text = replace_once(text, ".in_sum       (mac_sum),", f".in_sum       (late_sum{stages}),")
    text = replace_once(text, ".mac_busy        (mac_busy),", ".mac_busy        (mac_busy | late_busy),")
    top.write_text(text)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build/latency/run", help="scratch folder")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL to simulate")
    parser.add_argument("--lanes", type=int, default=4, choices=[2, 3, 4], help="LANES of the top")
    parser.add_argument("--limit", type=int, default=9, help="largest latency that passes, in clk cycles")
    parser.add_argument("--extra-stages", type=int, default=0,
                        help="stages to insert before the accumulator in a copy of the RTL")
    args = parser.parse_args()
    started = time.time()

    # Prepare the build folder
    build = args.build.resolve()
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    rtl = args.rtl.resolve()
    if args.extra_stages > 0:
        rtl = add_stages(rtl, build, args.extra_stages)
        progress(f"copied the RTL to {rtl} with {args.extra_stages} stages before the accumulator")
    design = json.loads((ROOT / "design.json").read_text())
    sources = [rtl / Path(name).name for name in design["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")

    # Build with Icarus
    progress(f"compiling {len(sources)} RTL files from {rtl}")
    files = [PROBE] + sources + [GATE_MODEL] + copy_macros(build)
    command = ["iverilog", "-g2012", "-o", str(build / "latency.vvp"), "-s", "bevp_latency_tb",
               f"-Pbevp_latency_tb.LANES={args.lanes}"] + [str(path) for path in files]
    result = subprocess.run(command, capture_output=True, text=True, cwd=build)
    (build / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "sorry:" not in line]
        print("\n".join(errors[-40:]), flush=True)
        fail("iverilog failed")

    # Run the probe
    progress("running")
    try:
        result = subprocess.run(["vvp", "-n", str(build / "latency.vvp")], capture_output=True, text=True,
                                cwd=build, timeout=SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {SECONDS} s")
    (build / "vvp.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("issue_latency:")]
    for line in lines:
        print(line, flush=True)
    progress(f"finished in {time.time() - started:.1f} s")

    # Read the summary
    summary = [re.search(r"SUMMARY pairs (\d+) issued (\d+) added (\d+) min (-?\d+) max (-?\d+) "
                         r"stalled (\d+) loads (-?\d+) edges (-?\d+) errors (\d+)", line) for line in lines]
    summary = [match for match in summary if match]
    if result.returncode != 0 or len(summary) != 1:
        fail("the simulation did not finish")
    sent, issued, added, low, high, stalled, loads, edges, errors = (int(value) for value in summary[0].groups())

    # Judge the run
    if errors > 0:
        fail(f"{errors} errors in the probe")
    if added == 0 or issued != sent or added != issued:
        fail(f"{sent} pairs sent, {issued} issued, {added} added")
    if stalled > 0:
        progress(f"{stalled} cycles held by the stall with pairs in flight")

    # Expect an add on every edge, because the probe never stalls
    if loads != edges:
        fail(f"the accumulator loaded on {loads} of {edges} edges")
    verdict = "PASS" if high <= args.limit else "FAIL"
    print(f"issue_latency: {high} cycles (min {low}, max {high}) over {added} pairs, "
          f"limit {args.limit}: {verdict}", flush=True)
    if verdict != "PASS":
        sys.exit(1)


main()
