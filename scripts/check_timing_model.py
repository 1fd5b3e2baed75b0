#!/usr/bin/env python3
# Timing model check

import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
RESETS = {"rst_n", "s_axi_aresetn"}
SUPPLIES = {"VDD", "VSS"}
SCAN_HOLDS = ["scan_mode", "scan_en"]

# Interfaces and the clock of their budgets, as the interface specification
# gives them under Ports
INTERFACES = [
    ("fill", "fill_*", "clk"),
    ("list", "list_*", "clk"),
    ("result", "result_*", "clk"),
    ("axi", "s_axi_*", "aclk"),
    ("phase", "aclk_phase", "clk"),
    ("scan", "scan_*", "clk"),
]

# Agreement between the Liberty and flat timing
# A Liberty has one clock-to-output table an output, from the late analysis.
# Flat timing reads output hold up to 12 ps earlier in the views of 1.0 and
# 1.1, because its early analysis of the extracted nets counts less load.
# With --early, the wrapper reads each corner's early model,
# bevp_<corner>_early.lib, for the early analysis and the late one for the
# late analysis, as a top does with read_liberty -min and -max. A fault of
# the model (a driving cell counted into the arcs, a slow view at the fast
# corner, a shifted arc) is larger.
TOLERANCE_PS = 15.0
NOTE_PS = 3.0
SDC_TOLERANCE_PS = 0.05
LIMITS_TOLERANCE_PS = 0.005
TIMEOUT_S = 1800

# Worst slack of each interface, printed as ROW lines
REPORT_TCL = r"""
proc report_interfaces {label interfaces} {
    foreach {name direction patterns} $interfaces {
        set ports [get_ports -quiet $patterns]
        foreach {delay check} {max setup min hold} {
            if {$direction eq "in"} {
                set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
            } else {
                set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
            }
            set worst ""
            foreach end $ends {
                if {$worst eq "" || [$end slack] < [$worst slack]} {
                    set worst $end
                }
            }
            if {$worst eq ""} {
                puts "ROW $label $name $direction $check none"
                continue
            }
            # Read an input's reconvergence credit from the path report
            # An input counts from the reference register's clock path, so
            # the timer credits the part that it shares with the capturing
            # register's. An output's capture is the reference register
            # itself, and its report line only restores that register's
            # late arrival.
            set credit 0.0
            if {$direction eq "in"} {
                sta::with_output_to_variable text [list sta::report_path_end $worst]
                regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $text -> credit
            }
            puts [format "ROW %s %s %s %s %.2f %.2f %s" $label $name $direction $check \
                [sta::time_sta_ui [$worst slack]] [expr {abs($credit)}] [get_full_name [$worst pin]]]
        }
    }
}
"""

# Worst slack of each port bit, printed as PORT lines
PORT_TCL = r"""
proc report_ports {label} {
    set count 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name eq "clk"} continue
        incr count
        foreach {delay check} {max setup min hold} {
            if {[get_property $port direction] eq "input"} {
                set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
            } else {
                set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
            }
            set worst ""
            foreach end $ends {
                if {$worst eq "" || [$end slack] < $worst} {
                    set worst [$end slack]
                }
            }
            if {$worst eq ""} {
                puts "PORT $label $name $check none"
            } else {
                puts [format "PORT %s %s %s %.2f" $label $name $check [sta::time_sta_ui $worst]]
            }
        }
    }
    puts "PORTS $label $count"
}
"""

# Hold scan_en at the scan flops in shift
# OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is held
# at 1, which leaves the registers behind the gates untimed and starts aclk
# at its gate. The flat shift reference therefore holds scan_en at the scan
# flops' SE pins, where the project's SDC holds it at the port, and leaves
# the gates' SE pins free, so that every gate passes clk as it does in shift.
SHIFT_HOLD_TCL = r"""
rename set_case_analysis bevp_set_case_analysis
proc set_case_analysis {value objects} {
    if {[llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
        set objects [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ SDF*"] -filter "name == SE"]
        puts "SCAN_ENABLE held at [llength $objects] scan flop pins"
    }
    bevp_set_case_analysis $value $objects
}
"""

# Flat timing with the project's constraints
# The flow settings are kept for the libraries only. A speed grade's flow
# exports settings of its own repair (a higher AXI4-Lite hold aim), which
# sign-off does not read, so the environment is put back before the SDC.
FLAT_TCL = r"""
set environment [array get ::env]
source {vars}
suppress_msg 1212
foreach library {libraries} {{
    read_liberty $library
}}
foreach name [array names ::env] {{
    if {{![dict exists $environment $name]}} {{
        unset ::env($name)
    }}
}}
array set ::env $environment
read_db {odb}
read_spef {spef}
set ::BEVP_MODE {mode}
set ::BEVP_GRADE {grade}
set ::clock_tree_built 1
{hold}
source {sdc}
foreach {{clock reference}} [list clk $clk_outside aclk $aclk_outside] {{
    set pin [lindex $reference 3]
    puts [format "ARRIVAL %s %.4f %.4f %s" $clock [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise] [get_full_name $pin]]
}}
{report}
{ports}
{interface_call}
report_ports flat
foreach clock {{clk aclk}} {{
    puts [format "PERIOD %s %.4f" $clock [get_property [get_clocks $clock] period]]
}}
"""

# Flat timing with the hand-off constraints, in OpenSTA alone
HANDOFF_TCL = r"""
source {vars}
suppress_msg 1212
foreach library {libraries} {{
    read_liberty $library
}}
read_verilog {netlist}
link_design bevp
read_spef {spef}
set bevp_corner {corner}
source {sdc}
{report}
{ports}
{interface_call}
report_ports handoff
"""

# The block from its Liberty in a wrapper, with the specification's budgets
WRAPPER_TCL = r"""
source {vars}
suppress_msg 1212
foreach library {libraries} {{
    read_liberty $library
}}
{model}
read_verilog {wrapper}
link_design bevp_wrapper
{constraints}
{report}
report_interfaces model {{{interfaces}}}
"""


def rtl_ports(root):
    design = json.loads((root / "design.json").read_text())
    top = design["top"]
    for name in design["files"]:
        text = (root / name).read_text()
        match = re.search(r"\bmodule\s+%s\s*(?:#\s*\(.*?\)\s*)?\(\s*(.*?)\)\s*;" % re.escape(top), text, re.S)
        if match:
            break
    else:
        raise SystemExit(f"check_timing_model: module {top} not found in the RTL")
    header = re.sub(r"//[^\n]*", "", match.group(1))
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        ports.append((name, direction, (int(msb), int(lsb)) if msb else None))
    return ports


def interface_ports(ports):
    # Bit-blasted names of each interface's inputs and outputs
    found = []
    for name, pattern, clock in INTERFACES:
        for direction in ("input", "output"):
            bits = []
            for port, port_direction, bus in ports:
                if port_direction != direction or port in RESETS or not fnmatch.fnmatchcase(port, pattern):
                    continue
                bits.append(f"{port}[*]" if bus else port)
            if bits:
                found.append((name, "in" if direction == "input" else "out", clock, bits))
    return found


def tcl_interfaces(interfaces):
    return " ".join(f"{name} {direction} {{{' '.join(bits)}}}" for name, direction, _, bits in interfaces)


def budgets(limits, interfaces, mode="func"):
    # First [[timing.clock]] and [[timing.port]] entry that matches binds, as
    # sign-off reads them
    periods = {}
    uncertainty = {}
    for name in ("clk", "aclk"):
        for clock in limits["timing"]["clock"]:
            if mode in clock.get("modes", [mode]) and fnmatch.fnmatchcase(name, clock["name"]):
                periods[name] = clock["period_ns"] * 1000
                uncertainty[name] = [value * 1000 for value in clock["uncertainty_ns"]]
                break
        else:
            raise SystemExit(f"check_timing_model: no {mode} period for {name} in the limits")
    found = {}
    drivers = set()
    loads = set()
    for name, direction, clock, bits in interfaces:
        key = "input" if direction == "in" else "output"
        sample = bits[0].replace("[*]", "[0]")
        for entry in limits["timing"]["port"]:
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            if mode not in entry.get("modes", [mode]) or not any(fnmatch.fnmatchcase(sample, pattern) for pattern in names):
                continue
            if f"{key}_ns" in entry:
                low, high = [value * 1000 for value in entry[f"{key}_ns"]]
            elif f"{key}_pct" in entry:
                low, high = [value / 100 * periods[clock] for value in entry[f"{key}_pct"]]
            else:
                continue
            found[(name, direction)] = (low, high)
            drivers.add(entry.get("driver"))
            loads.add(entry.get("load_ff"))
            break
        else:
            raise SystemExit(f"check_timing_model: no budget for {name} {direction}")
    if len(drivers) != 1 or len(loads) != 1:
        raise SystemExit(f"check_timing_model: ports differ in driver or load: {drivers} {loads}")
    return periods, uncertainty, found, drivers.pop(), loads.pop()


def sdc_statements(path, interfaces):
    # Clocks, uncertainty and port delays as a hand-off SDC states them
    bits = {bit: (name, direction) for name, direction, _, found in interfaces for bit in found}
    stated = {"delays": {}, "unparsed": []}
    text = re.sub(r"\s*\\\n\s*", " ", path.read_text())
    for line in text.splitlines():
        line = line.strip()
        command = line.split(" ", 1)[0]
        if command not in ("create_clock", "create_generated_clock", "set_clock_uncertainty",
                           "set_input_delay", "set_output_delay", "set_max_delay"):
            continue
        match = re.fullmatch(r"create_clock -name (\S+) -period ([0-9.]+) \[get_ports (\S+)\]", line)
        if match:
            stated[f"period {match[1]}"] = float(match[2])
            continue
        match = re.fullmatch(r"create_generated_clock -name (\S+) -source \[get_ports (\S+)\] "
                             r"(?:-edges \{(\d+) (\d+) (\d+)\}|-divide_by (\d+)) \[get_pins \S+\]", line)
        if match and f"period {match[2]}" in stated:
            source = stated[f"period {match[2]}"]
            if match[6]:
                stated[f"period {match[1]}"] = source * int(match[6])
            else:
                stated[f"period {match[1]}"] = source * (int(match[5]) - int(match[3])) / 2
            continue
        match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) \[all_clocks\]", line)
        if match:
            stated[f"uncertainty {match[1]}"] = float(match[2])
            continue
        match = re.fullmatch(r"set_max_delay -ignore_clock_latency ([0-9.]+) -from \[get_ports \{([^}]*)\}\]", line)
        if match and set(match[2].split()) == RESETS:
            stated["reset bound"] = float(match[1])
            continue
        match = re.fullmatch(r"set_input_delay -clock (\S+) 0 \[get_ports \{([^}]*)\}\]", line)
        if match and set(match[2].split()) == RESETS:
            continue
        match = re.fullmatch(r"set_(input|output)_delay -clock (\S+) -(max|min) (.+?) \[get_ports \{([^}]*)\}\]", line)
        if not match:
            stated["unparsed"].append(line)
            continue
        kind, clock, bound, expression, ports = match.groups()
        direction = "in" if kind == "input" else "out"
        # Each delay is the budget plus the input's or less the output's
        # clock arrival, late for -max and early for -min
        term = re.fullmatch(r"(?:\[expr \{)?(?:([0-9.]+) )?([+-] ?)?\$(\w+)_(late|early)(?:\}\])?", expression)
        sign = "+" if direction == "in" else "-"
        owners = {bits.get(port) for port in ports.split()}
        if (not term or term[3] != clock or term[4] != ("late" if bound == "max" else "early")
                or (term[2] or "+").strip() != sign or len(owners) != 1 or None in owners
                or owners.pop()[1] != direction):
            stated["unparsed"].append(line)
            continue
        name = bits[ports.split()[0]][0]
        key = (name, direction, bound)
        if key in stated["delays"]:
            stated["unparsed"].append(line)
            continue
        stated["delays"][key] = (clock, float(term[1] or 0), set(ports.split()))
    return stated


def compare_limits(path, mode, interfaces, limits_name, periods, uncertainty, limits_budgets):
    # Hold what the SDC states to the limits of its release
    stated = sdc_statements(path, interfaces)
    misses = [f"unparsed line: {line}" for line in stated["unparsed"]]
    figures = [(f"{clock} period", stated.get(f"period {clock}"), periods[clock]) for clock in ("clk", "aclk")]
    figures += [(f"{check} uncertainty", stated.get(f"uncertainty {check}"), uncertainty["clk"][index])
                for index, check in enumerate(("hold", "setup"))]
    figures.append(("reset bound", stated.get("reset bound"), periods["clk"]))
    for name, direction, clock, bits in interfaces:
        low, high = limits_budgets[(name, direction)]
        for bound, expected in (("max", high), ("min", low)):
            given = stated["delays"].get((name, direction, bound))
            if given is None:
                misses.append(f"no -{bound} delay on {name} {direction}")
                continue
            if given[0] != clock or given[2] != set(bits):
                misses.append(f"{name} {direction} -{bound} delay on {given[0]} and ports {' '.join(sorted(given[2]))}")
            figures.append((f"{name} {direction} -{bound} budget", given[1], expected))
    for label, given, expected in figures:
        if given is None:
            misses.append(f"no {label} stated")
        elif abs(given - expected) > LIMITS_TOLERANCE_PS:
            misses.append(f"{label} {given:g} ps, limits give {expected:g} ps")
    for miss in misses:
        print(f"FAIL hand-off SDC {mode} limits: {miss}", flush=True)
    if not misses:
        print(f"PASS hand-off SDC {mode} states the periods, uncertainty and budgets of {limits_name}", flush=True)
    return len(misses)


def write_wrapper(path, ports):
    lines = ["module bevp_wrapper ("]
    lines.append(",\n".join(f"  {direction} {f'[{bus[0]}:{bus[1]}] ' if bus else ''}{name}"
                            for name, direction, bus in ports))
    lines.append(");")
    lines.append("  bevp u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def wrapper_constraints(periods, uncertainty, limits_budgets, driver, load, interfaces, arrivals):
    # aclk has no pin of its own on the model, so its ports are timed on clk
    # with the two-cycle window that aclk_phase marks.
    lines = [
        f"create_clock -name clk -period {periods['clk']:g} [get_ports clk]",
        "set_propagated_clock [all_clocks]",
        f"set_clock_uncertainty -setup {uncertainty['clk'][1]:g} [all_clocks]",
        f"set_clock_uncertainty -hold {uncertainty['clk'][0]:g} [all_clocks]",
        "set_timing_derate -early 0.95 -cell_delay",
        "set_timing_derate -late 1.05 -cell_delay",
        "set_timing_derate -early 0.95 -net_delay",
        "set_timing_derate -late 1.05 -net_delay",
        f"set_driving_cell -lib_cell {driver} -pin Y [all_inputs]",
        f"set_load {load:g} [all_outputs]",
    ]
    lines += [f"set_case_analysis 0 [get_ports {port}]" for port in SCAN_HOLDS]
    for name, direction, clock, bits in interfaces:
        low, high = limits_budgets[(name, direction)]
        late, early = arrivals[clock]
        ports = f"[get_ports {{{' '.join(bits)}}}]"
        if direction == "in":
            lines.append(f"set_input_delay -clock clk -max {high + late:.4f} {ports}")
            lines.append(f"set_input_delay -clock clk -min {low + early:.4f} {ports}")
        else:
            lines.append(f"set_output_delay -clock clk -max {high - late:.4f} {ports}")
            lines.append(f"set_output_delay -clock clk -min {low - early:.4f} {ports}")
        if clock == "aclk":
            multiple = round(periods["aclk"] / periods["clk"])
            side = "-from" if direction == "in" else "-to"
            lines.append(f"set_multicycle_path -setup {multiple} {side} {ports}")
            lines.append(f"set_multicycle_path -hold {multiple - 1} {side} {ports}")
    return "\n".join(lines)


def model_reads(views, lower, early):
    # The late model alone, or the late and early models for the two analyses
    if not early:
        return f"read_liberty {views / f'bevp_{lower}.lib'}"
    return (f"read_liberty -max {views / f'bevp_{lower}.lib'}\n"
            f"read_liberty -min {views / f'bevp_{lower}_early.lib'}")


def run_session(tool, script, log):
    # A crash, a time-out or an error in the session fails the check
    command = [tool, "-no_splash", "-exit"] + (["-threads", "1"] if tool == "openroad" else []) + [str(script)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {TIMEOUT_S} s\n")
        return None, f"timed out after {TIMEOUT_S} s"
    log.write_text(result.stdout)
    if result.returncode != 0 or re.search(r"^(Error|\[ERROR)", result.stdout, re.M):
        return None, f"{tool} failed, see {log}"
    return result.stdout, ""


def rows_of(text):
    rows = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] != ["ROW"]:
            continue
        key = (words[2], words[3], words[4])
        rows[key] = None if words[5] == "none" else (float(words[5]), float(words[6]), words[7])
    return rows


def port_rows(text):
    # The database has the supply ports, which the netlist leaves out
    rows = {}
    count = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PORTS"]:
            count = int(words[2])
        if words[:1] != ["PORT"]:
            continue
        if words[2] in SUPPLIES:
            continue
        rows[(words[2], words[3])] = None if words[4] == "none" else float(words[4])
    ports = {name for name, _ in rows}
    return rows, len(ports) if count is not None else None


def compare_outputs(outputs, ports, corners, bar):
    # Hold every output bit's Liberty slack to flat timing, setup from the
    # late model and hold from the early one. Optimism is the Liberty slack
    # less the flat slack; pessimism passes.
    bits = []
    for name, direction, bus in ports:
        if direction != "output":
            continue
        if bus:
            bits += [f"{name}[{index}]" for index in range(min(bus), max(bus) + 1)]
        else:
            bits.append(name)
    if not corners:
        print("FAIL output bar: func mode is not timed", flush=True)
        return 1
    misses = 0
    print(f"{'corner':6} {'check':5} {'outputs':>7} {'untimed':>7} {'most optimistic':>15}  {'port':24} result", flush=True)
    for corner in corners:
        texts = [outputs.get((kind, "func", corner), (None, "not run"))[0] for kind in ("flat", "model")]
        if None in texts:
            misses += 1
            print(f"FAIL output bar {corner}: a session did not finish", flush=True)
            continue
        flat, _ = port_rows(texts[0])
        model, count = port_rows(texts[1])
        if count is None:
            misses += 1
            print(f"FAIL output bar {corner}: the Liberty wrapper reported no ports", flush=True)
            continue
        for check in ("setup", "hold"):
            worst = None
            untimed = 0
            failed = 0
            for bit in bits:
                key = (bit, check)
                if key not in flat or key not in model:
                    failed += 1
                    print(f"FAIL output bar {corner} {check} {bit}: not reported by "
                          f"{'flat timing' if key not in flat else 'the Liberty wrapper'}", flush=True)
                    continue
                reference, given = flat[key], model[key]
                if reference is None and given is None:
                    untimed += 1
                    continue
                if given is None:
                    failed += 1
                    print(f"FAIL output bar {corner} {check} {bit}: no path in the Liberty, flat {reference:.2f} ps",
                          flush=True)
                    continue
                if reference is None:
                    print(f"NOTE output bar {corner} {check} {bit}: timed only in the Liberty", flush=True)
                    continue
                optimism = given - reference
                if worst is None or optimism > worst[0]:
                    worst = (optimism, bit)
                if optimism > bar:
                    failed += 1
                    print(f"FAIL output bar {corner} {check} {bit}: Liberty {given:.2f} ps, flat {reference:.2f} ps, "
                          f"{optimism:+.2f} ps optimistic, bar {bar:g} ps", flush=True)
            if worst is None:
                failed += 1
                print(f"FAIL output bar {corner} {check}: no output timed in both", flush=True)
            else:
                print(f"{corner:6} {check:5} {len(bits):7d} {untimed:7d} {worst[0]:+15.2f}  {worst[1]:24} "
                      f"{'FAIL' if failed else 'PASS'}", flush=True)
            misses += failed
    return misses


def main():
    parser = argparse.ArgumentParser(description="Compare the Liberty views and the hand-off SDC with flat timing")
    parser.add_argument("--views", required=True, help="folder of the built views")
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--vars", required=True, help="flow settings (vars.tcl)")
    parser.add_argument("--work", required=True, help="folder for the sessions")
    parser.add_argument("--root", default=".")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--hold-floor", action="append", default=[], metavar="CORNER:INTERFACE:PS",
                        help="least input hold slack, in the Liberty and in flat timing")
    parser.add_argument("--early", action="store_true",
                        help="read bevp_<corner>_early.lib for the early analysis")
    parser.add_argument("--output-bar", type=float, metavar="PS",
                        help="most that any output's setup or hold may read optimistic in the Liberty, port by port")
    parser.add_argument("--limits", default="signoff/bevp.limits.toml", help="limits of the release, from the root")
    parser.add_argument("--grade", default=os.environ.get("BEVP_GRADE") or "base",
                        help="speed grade of the project's SDC for flat timing")
    args = parser.parse_args()
    floors = {}
    for entry in args.hold_floor:
        corner, name, value = entry.split(":")
        floors[(corner, name)] = float(value)

    root = Path(args.root).resolve()
    views = Path(args.views).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    limits_file = root / args.limits
    if not limits_file.is_file():
        print(f"FAIL limits: no file {limits_file}", flush=True)
        return 1
    limits = tomllib.loads(limits_file.read_text())
    ports = rtl_ports(root)
    interfaces = interface_ports(ports)
    periods, uncertainty, limits_budgets, driver, load = budgets(limits, interfaces)
    mode_limits = {mode: budgets(limits, interfaces, mode) for mode in args.modes}
    print(f"check_timing_model: {len(interfaces)} interface sides, corners {' '.join(args.corners)}", flush=True)
    print(f"check_timing_model: limits {args.limits}, flat timing at grade {args.grade}", flush=True)
    print(f"check_timing_model: {'late and early models' if args.early else 'one model'} a corner", flush=True)
    for (name, direction), (low, high) in limits_budgets.items():
        print(f"check_timing_model: budget {name} {direction} {low:g} to {high:g} ps", flush=True)

    wrapper = work / "bevp_wrapper.v"
    write_wrapper(wrapper, ports)
    vars_file = Path(args.vars).resolve()
    libraries = {
        "SS": "$::env(SLOW_LIB_FILES)",
        "TT": "[concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]",
        "FF": "$::env(FAST_LIB_FILES)",
    }
    failures = 0
    missing = [path for corner in args.corners for path in
               (views / f"bevp_{corner.lower()}.lib", views / f"bevp_{corner.lower()}.spef")]
    missing += [views / f"bevp_{corner.lower()}_early.lib" for corner in args.corners if args.early]
    missing += [views / f"bevp_{mode}.sdc" for mode in args.modes] + [views / "bevp.v", Path(args.odb)]
    missing = [path for path in missing if not path.exists()]
    if missing:
        print(f"FAIL views: missing {' '.join(str(path) for path in missing)}", flush=True)
        return 1

    # Compare the clocks and budgets of each hand-off SDC with the limits
    for mode in args.modes:
        mode_periods, mode_uncertainty, mode_budgets, _, _ = mode_limits[mode]
        failures += compare_limits(views / f"bevp_{mode}.sdc", mode, interfaces, args.limits,
                                   mode_periods, mode_uncertainty, mode_budgets)

    # Flat timing and the hand-off constraints, one mode and corner a session
    sessions = {}
    for mode in args.modes:
        for corner in args.corners:
            lower = corner.lower()
            interface_call = (lambda label: f"report_interfaces {label} {{{tcl_interfaces(interfaces)}}}"
                              if mode == "func" else "")
            flat = work / f"flat_{mode}_{lower}.tcl"
            flat.write_text(FLAT_TCL.format(
                vars=vars_file, libraries=libraries[corner], odb=Path(args.odb).resolve(),
                spef=views / f"bevp_{lower}.spef", sdc=root / "constraints/bevp.sdc", mode=mode, grade=args.grade,
                hold=SHIFT_HOLD_TCL if mode == "shift" else "", report=REPORT_TCL, ports=PORT_TCL,
                interface_call=interface_call("flat")))
            handoff = work / f"handoff_{mode}_{lower}.tcl"
            handoff.write_text(HANDOFF_TCL.format(
                vars=vars_file, libraries=libraries[corner], netlist=views / "bevp.v",
                spef=views / f"bevp_{lower}.spef", corner=corner, sdc=views / f"bevp_{mode}.sdc",
                report=REPORT_TCL, ports=PORT_TCL, interface_call=interface_call("handoff")))
            sessions[("flat", mode, corner)] = ("openroad", flat, work / f"flat_{mode}_{lower}.log")
            sessions[("handoff", mode, corner)] = ("sta", handoff, work / f"handoff_{mode}_{lower}.log")
    print(f"check_timing_model: timing the final block, {len(sessions)} sessions, {args.jobs} at a time", flush=True)
    outputs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, *session): key for key, session in sessions.items()}
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            outputs[key] = future.result()
            print(f"check_timing_model: {' '.join(key)} {'done' if outputs[key][0] else outputs[key][1]}", flush=True)

    # Hold the clocks of flat timing to the limits, which catches a wrong grade
    for mode in args.modes:
        for corner in args.corners:
            text = outputs[("flat", mode, corner)][0]
            if text is None:
                continue
            timed = {words[1]: float(words[2]) for words in (line.split() for line in text.splitlines())
                     if words[:1] == ["PERIOD"]}
            for clock, expected in mode_limits[mode][0].items():
                given = timed.get(clock)
                if given is None or abs(given - expected) > LIMITS_TOLERANCE_PS:
                    failures += 1
                    print(f"FAIL flat timing {mode} {corner}: {clock} period "
                          f"{'not reported' if given is None else f'{given:g} ps'}, limits give {expected:g} ps "
                          f"(grade {args.grade})", flush=True)

    # The Liberty in a wrapper, with the arrivals that flat timing counted from
    for corner in (args.corners if "func" in args.modes else []):
        text, error = outputs[("flat", "func", corner)]
        if text is None:
            continue
        arrivals = {}
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["ARRIVAL"]:
                arrivals[words[1]] = (float(words[2]), float(words[3]))
        lower = corner.lower()
        script = work / f"model_{lower}.tcl"
        script.write_text(WRAPPER_TCL.format(
            vars=vars_file, libraries=libraries[corner], model=model_reads(views, lower, args.early), wrapper=wrapper,
            constraints=wrapper_constraints(periods, uncertainty, limits_budgets, driver, load, interfaces, arrivals),
            report=REPORT_TCL, interfaces=tcl_interfaces(interfaces))
            + (PORT_TCL + "report_ports model\n" if args.output_bar is not None else ""))
        outputs[("model", "func", corner)] = run_session("sta", script, work / f"model_{lower}.log")
        print(f"check_timing_model: model func {corner} "
              f"{'done' if outputs[('model', 'func', corner)][0] else outputs[('model', 'func', corner)][1]}", flush=True)

    # Compare
    print(f"{'corner':6} {'interface':10} {'check':5} {'flat':>8} {'credit':>7} {'Liberty':>8} {'diff':>7}  result",
          flush=True)
    sdc_worst = 0.0
    seen_floors = set()
    for corner in (args.corners if "func" in args.modes else []):
        texts = {kind: outputs.get((kind, "func", corner), (None, "not run")) for kind in ("flat", "handoff", "model")}
        broken = [f"{kind}: {error}" for kind, (text, error) in texts.items() if text is None]
        if broken:
            failures += 1
            print(f"FAIL {corner}: {'; '.join(broken)}", flush=True)
            continue
        flat, handoff, model = (rows_of(texts[kind][0]) for kind in ("flat", "handoff", "model"))
        for name, direction, _, _ in interfaces:
            for check in ("setup", "hold"):
                key = (name, direction, check)
                reference = flat.get(key)
                if reference is None:
                    continue
                slack, credit, _ = reference
                # The Liberty can carry no reconvergence credit across the
                # block's edge, so it is held to the flat slack less the
                # credit that the reference register's shared clock path gave.
                result = model.get(key)
                if result is None:
                    failures += 1
                    print(f"{corner:6} {name + ' ' + direction:10} {check:5} {slack:8.2f} {credit:7.2f} {'none':>8} "
                          f"{'':>7}  FAIL no path in the Liberty", flush=True)
                    continue
                difference = result[0] - (slack - credit)
                verdict = "PASS" if abs(difference) <= TOLERANCE_PS else "FAIL"
                if verdict == "FAIL":
                    failures += 1
                elif abs(difference) > NOTE_PS:
                    verdict = "PASS, differs"
                print(f"{corner:6} {name + ' ' + direction:10} {check:5} {slack:8.2f} {credit:7.2f} {result[0]:8.2f} "
                      f"{difference:+7.2f}  {verdict}", flush=True)
                if result[0] < 0:
                    print(f"NOTE {corner} {name} {direction} {check}: {result[0]:.2f} ps from the Liberty", flush=True)
                floor = floors.get((corner, name)) if (direction, check) == ("in", "hold") else None
                if floor is not None:
                    low = min(result[0], slack)
                    if low < floor:
                        failures += 1
                    print(f"{'FAIL' if low < floor else 'PASS'} hold floor {corner} {name} in: Liberty {result[0]:.2f} ps, "
                          f"flat {slack:.2f} ps, floor {floor:g} ps", flush=True)
                    seen_floors.add((corner, name))
                given = handoff.get(key)
                if given is None or abs(given[0] - slack) > SDC_TOLERANCE_PS:
                    failures += 1
                    print(f"FAIL hand-off SDC {corner} {name} {direction} {check}: "
                          f"{'no path' if given is None else f'{given[0]:.2f}'} against {slack:.2f}", flush=True)
                else:
                    sdc_worst = max(sdc_worst, abs(given[0] - slack))
    for corner, name in sorted(set(floors) - seen_floors):
        if corner in args.corners:
            failures += 1
            print(f"FAIL hold floor {corner} {name} in: no input hold row to judge", flush=True)
    print(f"check_timing_model: hand-off SDC within {sdc_worst:.2f} ps of the project's SDC where it passed", flush=True)
    if args.output_bar is not None:
        failures += compare_outputs(outputs, ports, args.corners if "func" in args.modes else [], args.output_bar)

    # Hold the hand-off constraints to reading cleanly on their own
    for (kind, mode, corner), (text, error) in sorted(outputs.items()):
        if kind != "handoff":
            continue
        if text is None:
            failures += 1
            print(f"FAIL hand-off SDC {mode} at {corner}: {error}", flush=True)
            continue
        warnings = re.findall(r"^(?:Warning|\[WARNING).*$", text, re.M)
        if warnings:
            failures += 1
            print(f"FAIL hand-off SDC {mode} at {corner}: {warnings[0]}", flush=True)
        else:
            print(f"PASS hand-off SDC {mode} reads in OpenSTA alone at {corner}", flush=True)

    # Compare every port bit with flat timing, in each mode and corner
    # The view fails where it shows negative slack, less slack than flat
    # timing by more than the Liberty tolerance, or no path where flat timing
    # has one.
    print(f"{'mode':5} {'corner':6} {'ports':>5} {'checks':>6} {'worst':>8} {'least margin':>12} "
          f"{'untimed':>7} {'view only':>9}  result", flush=True)
    for mode in args.modes:
        for corner in args.corners:
            flat_text = outputs.get(("flat", mode, corner), (None, "not run"))[0]
            view_text = outputs.get(("handoff", mode, corner), (None, "not run"))[0]
            if flat_text is None or view_text is None:
                failures += 1
                print(f"FAIL ports {mode} {corner}: a session did not finish", flush=True)
                continue
            flat, flat_count = port_rows(flat_text)
            view, view_count = port_rows(view_text)
            if not flat or flat_count != view_count or set(flat) != set(view):
                failures += 1
                print(f"FAIL ports {mode} {corner}: flat timing read {flat_count} ports and the view {view_count}",
                      flush=True)
                continue
            misses = []
            untimed = []
            view_only = []
            worst = None
            margin = None
            for key in sorted(flat):
                reference = flat[key]
                given = view[key]
                if given is not None:
                    worst = given if worst is None else min(worst, given)
                if reference is None and given is None:
                    untimed.append(key)
                    continue
                if reference is None:
                    view_only.append(key)
                if given is None:
                    misses.append(f"{key[0]} {key[1]}: no path, flat {reference:.2f}")
                    continue
                if given < 0:
                    misses.append(f"{key[0]} {key[1]}: {given:.2f} ps")
                if reference is not None:
                    difference = given - reference
                    margin = difference if margin is None else min(margin, difference)
                    if difference < -TOLERANCE_PS:
                        misses.append(f"{key[0]} {key[1]}: {given:.2f} against flat {reference:.2f}")
            failures += len(misses)
            listing = work / f"ports_{mode}_{corner.lower()}.txt"
            listing.write_text("".join(f"{name} {check} flat {'none' if flat[(name, check)] is None else f'{flat[(name, check)]:.2f}'} "
                                       f"view {'none' if view[(name, check)] is None else f'{view[(name, check)]:.2f}'}\n"
                                       for name, check in sorted(flat)))
            print(f"{mode:5} {corner:6} {flat_count:5d} {len(flat):6d} "
                  f"{'none' if worst is None else f'{worst:.2f}':>8} {'none' if margin is None else f'{margin:+.2f}':>12} "
                  f"{len(untimed):7d} {len(view_only):9d}  {'FAIL' if misses else 'PASS'}", flush=True)
            for miss in misses:
                print(f"FAIL hand-off SDC {mode} {corner} port {miss}", flush=True)
            if untimed:
                print(f"NOTE {mode} {corner}: {len(untimed)} port checks untimed in flat timing and in the view, "
                      f"listed in {listing}", flush=True)
            for name, check in view_only:
                print(f"NOTE {mode} {corner}: {name} {check} timed only in the view", flush=True)
    print(f"check_timing_model: {'FAIL' if failures else 'PASS'}, {failures} failures", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
