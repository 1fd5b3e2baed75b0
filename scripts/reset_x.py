#!/usr/bin/env python3
# Four-state reset simulation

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
OWN_MODELS = [ROOT / "tests/models/ICGx2_ASAP7_75t_L.sv"]
MACROS = ["fakeram_256x128", "fakeram_256x64"]
CLOCK_PERIOD_PS = 938
RESET_CYCLES = 12
CHECK_CYCLES = 16
CONTROL_OUTPUTS = ["list_ready", "fill_ready", "result_valid", "aclk_phase", "s_axi_awready",
                   "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "scan_out"]

BENCH = """`timescale 1ps/1ps
module reset_x_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic aclk_phase;
  logic fill_ready;
  logic list_ready;
  logic result_valid;
  logic [127:0] result_data;
  logic [15:0] result_cell;
  logic [1:0] result_group;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [7:0] scan_out;
  integer cycle;
  integer unknown = 0;

  bevp dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .aclk_phase(aclk_phase),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_bank(3'd0),
    .fill_addr(8'd0),
    .fill_data(128'd0),
    .list_valid(1'b0),
    .list_ready(list_ready),
    .list_data(64'd0),
    .result_valid(result_valid),
    .result_ready(1'b1),
    .result_data(result_data),
    .result_cell(result_cell),
    .result_group(result_group),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #@HALF@ clk = ~clk;

  task automatic check(input integer at, input bit report);
@CHECKS@
  endtask

  initial begin
    @(negedge clk);
    check(1, 1'b0);
    $display("reset-x: %0d unknown control outputs at the start", unknown);
    unknown = 0;
    for (cycle = 2; cycle <= @RESET@; cycle = cycle + 1) begin
      @(negedge clk);
    end
    $display("reset-x: both resets held for @RESET@ cycles");
    check(cycle - 1, 1'b1);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    for (cycle = 1; cycle <= @AFTER@; cycle = cycle + 1) begin
      @(negedge clk);
      check(@RESET@ + cycle, 1'b1);
    end
    $display("reset-x: %0d unknown control outputs in %0d checked cycles", unknown, @AFTER@ + 1);
    $finish;
  end
endmodule
"""


def progress(message):
    print(f"reset-x: {message}", flush=True)


def fail(message):
    print(f"reset-x: FAIL {message}", flush=True)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True, help="scratch folder")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL to simulate")
    parser.add_argument("--period", type=int, default=CLOCK_PERIOD_PS, help="clk period in ps")
    args = parser.parse_args()
    started = time.time()

    # Prepare the build folder
    build = args.build.resolve()
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    design = json.loads((ROOT / "design.json").read_text())
    sources = [args.rtl.resolve() / Path(name).name for name in design["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")

    # Write the testbench
    checks = "\n".join(
        f"    if ($isunknown({name})) begin\n"
        f"      if (report) $display(\"reset-x: cycle %0d: {name} is %b\", at, {name});\n"
        f"      unknown = unknown + 1;\n"
        f"    end"
        for name in CONTROL_OUTPUTS)
    bench = (BENCH.replace("@HALF@", str(args.period // 2)).replace("@RESET@", str(RESET_CYCLES))
             .replace("@AFTER@", str(CHECK_CYCLES)).replace("@CHECKS@", checks))
    (build / "reset_x_tb.sv").write_text(bench)

    # Build and run with Icarus
    progress(f"compiling {len(sources)} RTL files from {args.rtl}")
    files = [build / "reset_x_tb.sv"] + sources + OWN_MODELS + copy_macros(build)
    result = subprocess.run(["iverilog", "-g2012", "-o", str(build / "reset_x.vvp"), "-s", "reset_x_tb"]
                            + [str(path) for path in files], capture_output=True, text=True, cwd=build)
    (build / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-4000:])
        fail("iverilog failed")
    progress("running")
    result = subprocess.run(["vvp", "-n", str(build / "reset_x.vvp")], capture_output=True, text=True, cwd=build)
    (build / "vvp.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("reset-x:")]
    for line in lines:
        print(line, flush=True)
    progress(f"finished in {time.time() - started:.1f} s")

    # Judge the run
    start = [line for line in lines if "unknown control outputs at the start" in line]
    summary = [line for line in lines if "unknown control outputs in" in line]
    if result.returncode != 0 or len(start) != 1 or len(summary) != 1:
        fail("the simulation did not finish")

    # Expect unknown outputs before reset acts, or the simulator hid them
    if start[0].startswith("reset-x: 0 unknown"):
        fail("no control output was unknown at the start")
    if not summary[0].startswith("reset-x: 0 unknown"):
        fail("a control output is unknown after reset")
    print("reset-x: PASS every control output known", flush=True)


main()
