#!/usr/bin/env python3
# Timing model check

import argparse
import concurrent.futures
import fnmatch
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
RESETS = {"rst_n", "s_axi_aresetn"}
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
# The Liberty has one clock-to-output table an output, from the late
# analysis. Flat timing reads output hold up to 12 ps earlier, because its
# early analysis of the extracted nets counts less load. A fault of the model
# (a driving cell counted into the arcs, a slow view at the fast corner, a
# shifted arc) is larger.
TOLERANCE_PS = 15.0
NOTE_PS = 3.0
SDC_TOLERANCE_PS = 0.05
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

# Flat timing with the project's constraints
FLAT_TCL = r"""
source {vars}
suppress_msg 1212
foreach library {libraries} {{
    read_liberty $library
}}
read_db {odb}
read_spef {spef}
set ::BEVP_MODE func
set ::clock_tree_built 1
source {sdc}
foreach {{clock reference}} [list clk $clk_outside aclk $aclk_outside] {{
    set pin [lindex $reference 3]
    puts [format "ARRIVAL %s %.4f %.4f %s" $clock [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise] [get_full_name $pin]]
}}
{report}
report_interfaces flat {{{interfaces}}}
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
report_interfaces handoff {{{interfaces}}}
"""

# The block from its Liberty in a wrapper, with the specification's budgets
WRAPPER_TCL = r"""
source {vars}
suppress_msg 1212
foreach library {libraries} {{
    read_liberty $library
}}
read_liberty {model}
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
    # First [[timing.port]] entry that matches binds, as sign-off reads them
    periods = {}
    uncertainty = {}
    for clock in limits["timing"]["clock"]:
        if mode in clock.get("modes", [mode]):
            periods.setdefault(clock["name"], clock["period_ns"] * 1000)
            uncertainty.setdefault(clock["name"], [value * 1000 for value in clock["uncertainty_ns"]])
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


def main():
    parser = argparse.ArgumentParser(description="Compare the Liberty views and the hand-off SDC with flat timing")
    parser.add_argument("--views", required=True, help="folder of the built views")
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--vars", required=True, help="flow settings (vars.tcl)")
    parser.add_argument("--work", required=True, help="folder for the sessions")
    parser.add_argument("--root", default=".")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--hold-floor", action="append", default=[], metavar="CORNER:INTERFACE:PS",
                        help="least input hold slack, in the Liberty and in flat timing")
    args = parser.parse_args()
    floors = {}
    for entry in args.hold_floor:
        corner, name, value = entry.split(":")
        floors[(corner, name)] = float(value)

    root = Path(args.root).resolve()
    views = Path(args.views).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    limits = tomllib.loads((root / "signoff/bevp.limits.toml").read_text())
    ports = rtl_ports(root)
    interfaces = interface_ports(ports)
    periods, uncertainty, limits_budgets, driver, load = budgets(limits, interfaces)
    print(f"check_timing_model: {len(interfaces)} interface sides, corners {' '.join(args.corners)}", flush=True)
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
    missing += [views / "bevp_func.sdc", views / "bevp_shift.sdc", views / "bevp.v", Path(args.odb)]
    missing = [path for path in missing if not path.exists()]
    if missing:
        print(f"FAIL views: missing {' '.join(str(path) for path in missing)}", flush=True)
        return 1

    # Flat timing and the hand-off constraints, one corner a session
    sessions = {}
    for corner in args.corners:
        lower = corner.lower()
        flat = work / f"flat_{lower}.tcl"
        flat.write_text(FLAT_TCL.format(vars=vars_file, libraries=libraries[corner], odb=Path(args.odb).resolve(),
                                        spef=views / f"bevp_{lower}.spef", sdc=root / "constraints/bevp.sdc",
                                        report=REPORT_TCL, interfaces=tcl_interfaces(interfaces)))
        handoff = work / f"handoff_{lower}.tcl"
        handoff.write_text(HANDOFF_TCL.format(vars=vars_file, libraries=libraries[corner], netlist=views / "bevp.v",
                                              spef=views / f"bevp_{lower}.spef", corner=corner,
                                              sdc=views / "bevp_func.sdc", report=REPORT_TCL,
                                              interfaces=tcl_interfaces(interfaces)))
        sessions[("flat", corner)] = ("openroad", flat, work / f"flat_{lower}.log")
        sessions[("handoff", corner)] = ("sta", handoff, work / f"handoff_{lower}.log")

    # Read the shift constraints once
    # With the platform's libraries OpenSTA leaves the registers behind the
    # open clock gates untimed in shift, so these slacks are shown, not held
    # to the project's SDC.
    corner = args.corners[0]
    shift = work / "shift.tcl"
    shift.write_text(HANDOFF_TCL.format(vars=vars_file, libraries=libraries[corner], netlist=views / "bevp.v",
                                        spef=views / f"bevp_{corner.lower()}.spef", corner=corner,
                                        sdc=views / "bevp_shift.sdc", report=REPORT_TCL,
                                        interfaces=tcl_interfaces(interfaces)))
    sessions[("shift", corner)] = ("sta", shift, work / "shift.log")
    print(f"check_timing_model: timing the final block, {len(sessions)} sessions, {args.jobs} at a time", flush=True)
    outputs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, *session): key for key, session in sessions.items()}
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            outputs[key] = future.result()
            print(f"check_timing_model: {key[0]} {key[1]} {'done' if outputs[key][0] else outputs[key][1]}", flush=True)

    # The Liberty in a wrapper, with the arrivals that flat timing counted from
    for corner in args.corners:
        text, error = outputs[("flat", corner)]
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
            vars=vars_file, libraries=libraries[corner], model=views / f"bevp_{lower}.lib", wrapper=wrapper,
            constraints=wrapper_constraints(periods, uncertainty, limits_budgets, driver, load, interfaces, arrivals),
            report=REPORT_TCL, interfaces=tcl_interfaces(interfaces)))
        outputs[("model", corner)] = run_session("sta", script, work / f"model_{lower}.log")
        print(f"check_timing_model: model {corner} {'done' if outputs[('model', corner)][0] else outputs[('model', corner)][1]}",
              flush=True)

    # Compare
    print(f"{'corner':6} {'interface':10} {'check':5} {'flat':>8} {'credit':>7} {'Liberty':>8} {'diff':>7}  result",
          flush=True)
    sdc_worst = 0.0
    seen_floors = set()
    for corner in args.corners:
        texts = {kind: outputs.get((kind, corner), (None, "not run")) for kind in ("flat", "handoff", "model")}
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

    # Hold the hand-off constraints to reading cleanly on their own
    for (kind, corner), (text, error) in sorted(outputs.items()):
        if kind not in ("handoff", "shift"):
            continue
        if text is None:
            failures += 1
            print(f"FAIL {kind} SDC at {corner}: {error}", flush=True)
            continue
        warnings = re.findall(r"^(?:Warning|\[WARNING).*$", text, re.M)
        report_rows = rows_of(text)
        if warnings or not report_rows:
            failures += 1
            print(f"FAIL {kind} SDC at {corner}: {warnings[0] if warnings else 'no interface timed'}", flush=True)
        else:
            print(f"PASS {kind} SDC reads in OpenSTA alone at {corner}, {len(report_rows)} interface checks timed", flush=True)
        if kind == "shift":
            for (name, direction, check), row in sorted(report_rows.items()):
                if row is not None:
                    print(f"NOTE shift {corner} {name} {direction} {check}: {row[0]:.2f} ps", flush=True)
    print(f"check_timing_model: {'FAIL' if failures else 'PASS'}, {failures} failures", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
