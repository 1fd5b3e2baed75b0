#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = ROOT / "tests/formal"
GATE_MODEL = ROOT / "tests/models/ICGx2_ASAP7_75t_L.sv"
TIMEOUT_SECONDS = 900


def seconds_left(deadline):
    return int(deadline - time.monotonic())


def run_limited(command, timeout, output):
    # Run a tool in a process group of its own, so that a time-out also ends the solvers it started
    with subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True) as process:
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return False
    return True

# Files and depths of each scope. The RTL of "mutated" is copied for the mutant and
# renamed, the rest is shared. Flops that match "equal_state" may differ between the copies.
SCOPES = {
    "stall": {
        "rtl": ["bevp_clock_gate.sv", "bevp_reset_sync.sv", "bevp_stall.sv", "bevp_list.sv", "bevp_issue.sv",
                "bevp_gather.sv", "bevp_channel.sv", "bevp_mac.sv", "bevp_accumulate.sv", "bevp_requant.sv",
                "bevp_result.sv"],
        "mutated": ["bevp_clock_gate.sv", "bevp_stall.sv", "bevp_issue.sv", "bevp_gather.sv", "bevp_channel.sv",
                    "bevp_mac.sv", "bevp_accumulate.sv", "bevp_requant.sv", "bevp_result.sv"],
        "scope": "stall_scope.sv",
        "miter": "stall_miter.sv",
        "base_depth": 5,
        "induction_depth": 3,
        "search_depth": 16,
        "equal_state": [r"u_stall\.hold_q", r"u_issue\.(toggle_q|seen_q|kind_error_q|orphan_error_q|short_error_q)",
                        r"u_requant\.(shift_q|relu_q)"],
        "lemmas": [{
            "rtl": ["bevp_clock_gate.sv", "bevp_reset_sync.sv", "bevp_issue.sv", "bevp_gather.sv", "bevp_channel.sv",
                    "bevp_mac.sv"],
            "file": "datapath_lemma.sv",
            "base_depth": 5,
            "induction_depth": 3,
        }],
    },
    "fill": {
        "rtl": ["bevp_clock_gate.sv", "bevp_reset_sync.sv", "bevp_stall.sv", "bevp_list.sv", "bevp_fill.sv",
                "bevp_issue.sv", "bevp_sram_256x128.sv", "bevp_gather.sv"],
        "mutated": ["bevp_fill.sv", "bevp_clock_gate.sv", "bevp_issue.sv", "bevp_sram_256x128.sv", "bevp_gather.sv"],
        "models": ["fakeram_256x128.sv"],
        "scope": "fill_scope.sv",
        "miter": "fill_miter.sv",
        "base_depth": 5,
        "induction_depth": 3,
        "search_depth": 18,
        "equal_state": [r"u_fill\.beat_valid_q", r"u_macro\.(word|rd_out)"],
    },
    "accumulate": {
        "rtl": ["bevp_clock_gate.sv", "bevp_stall.sv", "bevp_issue.sv", "bevp_gather.sv", "bevp_channel.sv",
                "bevp_mac.sv", "bevp_accumulate.sv", "bevp_requant.sv"],
        "mutated": ["bevp_clock_gate.sv", "bevp_accumulate.sv", "bevp_requant.sv"],
        "scope": "accumulate_scope.sv",
        "miter": "accumulate_miter.sv",
        "base_depth": 5,
        "induction_depth": 3,
        "search_depth": 16,
        "equal_state": [r"u_accumulate\.closed_(sum|cell|group)"],
    },
    "list": {
        "rtl": ["bevp_clock_gate.sv", "bevp_list.sv", "bevp_issue.sv"],
        "mutated": ["bevp_list.sv"],
        "scope": "list_scope.sv",
        "miter": "list_miter.sv",
        "base_depth": 5,
        "induction_depth": 3,
        "search_depth": 16,
        "equal_state": [r"u_list\.(read_word|prefetch_word|prefetch_conflict)\["],
        "lemmas": [{
            "rtl": ["bevp_clock_gate.sv", "bevp_issue.sv"],
            "file": "issue_lemma.sv",
            "equal_state": [],
            "base_depth": 5,
            "induction_depth": 3,
        }],
    },
}


# Fill scope with scan_mode static at either level
SCOPES["fill-scan"] = dict(SCOPES["fill"], defines=["TEST_MODE"])


def progress(message):
    print(f"prove_mutant: {message}", flush=True)


def fail(name, message):
    print(f"prove_mutant: FAIL {name}: {message}", flush=True)
    return False


def defines(rtl):
    # Connect CONTROL.RELU where the requantizer has it (change 1.1)
    return ["RELU"] if re.search(r"^\s*input\s+logic\s+relu,", (rtl / "bevp_requant.sv").read_text(), flags=re.M) else []


def read_mutants():
    mutants = {}
    for line in (HERE / "mutants.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, scope, path, edit = line.split(None, 3)
        mutants[name] = {"scope": scope, "file": path, "edit": edit}
    return mutants


def apply_edit(name, mutant, copy):
    target = copy / Path(mutant["file"]).name
    before = target.read_text().splitlines()
    subprocess.run(["sed", "-i", "-e", mutant["edit"], str(target)], check=True)
    after = target.read_text().splitlines()

    # Expect exactly one changed line, at the line the edit names
    changed = [index + 1 for index, (old, new) in enumerate(zip(before, after)) if old != new]
    line = int(re.match(r"(\d+)s", mutant["edit"]).group(1))
    if len(before) != len(after) or changed != [line]:
        return None
    return before[line - 1].strip(), after[line - 1].strip()


def rename_modules(copy):
    # Prefix every module of the copy so that both copies can be read together
    files = sorted(copy.glob("*.sv"))
    names = set()
    for path in files:
        names.update(re.findall(r"^module\s+(\w+)", path.read_text(), flags=re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
    for path in files:
        path.write_text(pattern.sub(r"mutant_\1", path.read_text()))


def find_flops(rtlil):
    # Collect the flops of the flat miter, each with its cell text and output
    flops = []
    for match in re.finditer(r"^  cell (\$\w+) (\S+)\n(.*?)^  end\n", rtlil, flags=re.M | re.S):
        kind, body = match.group(1), match.group(3)
        if kind in ("$dlatch", "$adlatch", "$dlatchsr", "$sr"):
            raise ValueError(f"latch {match.group(2)} left after removing the clock gates")
        if kind in ("$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
                    "$dffsr", "$dffsre"):
            raise ValueError(f"flop {match.group(2)} ({kind}) still has an enable or a reset")
        if kind not in ("$dff", "$ff"):
            continue
        connections = dict(re.findall(r"^    connect \\(\w+) (.*)$", body, flags=re.M))
        if kind != "$ff" and connections.get("CLK") != "\\clk":
            raise ValueError(f"flop {match.group(2)} is clocked by {connections.get('CLK')}, not clk")
        width = int(re.search(r"^    parameter \\WIDTH (\d+)$", body, flags=re.M).group(1))
        flops.append({"span": match.span(), "text": match.group(0), "q": connections["Q"], "width": width})
    return flops


def share_start(rtlil, top, equal_state, sides=("u_original", "u_mutant")):
    # Start each flop pair from one arbitrary value. In the first cycle both outputs read a
    # shared free value instead of their own flops, which start at zero so that ABC sees the
    # pairs equal from the start. The flops must have no enable left, so that a flop that the
    # first edge does not load keeps the shared value. Where the scope asks for it, also
    # assert that the pairs stay equal after the first edge, except those that it names.
    flops = find_flops(rtlil)
    original = {flop["q"]: flop for flop in flops if flop["q"].startswith(f"\\{sides[0]}.")}
    mutant = {flop["q"]: flop for flop in flops if flop["q"].startswith(f"\\{sides[1]}.")}
    pairs = []
    alone = []
    for q, flop in original.items():
        twin = mutant.get(q.replace(f"\\{sides[0]}.", f"\\{sides[1]}.", 1))
        if twin and twin["width"] == flop["width"]:
            pairs.append((flop, twin))
        else:
            alone.append(q)
    twins = {twin["q"] for _, twin in pairs}
    alone += [q for q in mutant if q not in twins]
    if not pairs:
        raise ValueError("no flop pairs found")

    replaced = {}
    wires = []
    cells = []
    equal_wires = []
    for index, (flop, twin) in enumerate(pairs):
        width = flop["width"]
        wires.append(f"  wire width {width} \\start_value_{index}\n")
        cells.append(f"  cell $anyseq \\start_source_{index}\n    parameter \\WIDTH {width}\n"
                     f"    connect \\Y \\start_value_{index}\n  end\n")
        for side, cell in (("original", flop), ("mutant", twin)):
            held = f"\\start_held_{side}_{index}"
            replaced[cell["span"]] = cell["text"].replace(f"    connect \\Q {cell['q']}\n",
                                                         f"    connect \\Q {held}\n")
            wires.append(f"  attribute \\init {width}'{'0' * width}\n  wire width {width} {held}\n")
            cells.append(f"  cell $mux \\start_select_{side}_{index}\n    parameter \\WIDTH {width}\n"
                         f"    connect \\A {held}\n    connect \\B \\start_value_{index}\n"
                         f"    connect \\S \\first\n    connect \\Y {cell['q']}\n  end\n")
        wire = f"\\state_equal_{index}"
        if equal_state is not None and not any(re.search(pattern, flop["q"]) for pattern in equal_state):
            equal_wires.append(wire)
            wires.append(f"  wire width 1 {wire}\n")
            cells.append(f"  cell $eq \\state_compare_{index}\n"
                         f"    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                         f"    parameter \\A_WIDTH {width}\n    parameter \\B_WIDTH {width}\n    parameter \\Y_WIDTH 1\n"
                         f"    connect \\A {flop['q']}\n    connect \\B {twin['q']}\n    connect \\Y {wire}\n  end\n")
    if equal_wires:
        wires.append("  wire width 1 \\state_equal\n  wire width 1 \\after_first\n")
        cells.append(f"  cell $reduce_and \\state_all\n"
                     f"    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH {len(equal_wires)}\n    parameter \\Y_WIDTH 1\n"
                     f"    connect \\A {{ {' '.join(reversed(equal_wires))} }}\n    connect \\Y \\state_equal\n  end\n"
                     "  cell $not \\after_first_not\n"
                     "    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
                     "    connect \\A \\first\n    connect \\Y \\after_first\n  end\n"
                     "  cell $assert \\state_equal_assert\n"
                     "    connect \\A \\state_equal\n    connect \\EN \\after_first\n  end\n")

    # Rewrite the flop outputs, declare the new wires first and add the new cells last
    pieces = []
    last = 0
    for span in sorted(replaced):
        pieces += [rtlil[last:span[0]], replaced[span]]
        last = span[1]
    rtlil = "".join(pieces) + rtlil[last:]
    header = re.search(rf"^module \\{top}\n", rtlil, flags=re.M)
    end = rtlil.index("\nend\n", header.end())
    rtlil = rtlil[:end + 1] + "".join(cells) + rtlil[end + 1:]
    return rtlil[:header.end()] + "".join(wires) + rtlil[header.end():], len(pairs), alone


def flatten(work, top, sources, defines):
    # Turn every gated clock into a flop enable, then every enable and reset into logic
    script = work / "flatten.ys"
    script.write_text(f"read_slang {''.join(f'-D {define} ' for define in defines)}"
                      f"{' '.join(str(path) for path in sources)} --top {top}\n"
                      f"hierarchy -top {top}\n"
                      "proc\nflatten\nsetundef -anyseq\nmemory_map\nopt_clean\nformalff -declockgate\ndffunmap\nopt_clean\n"
                      f"write_rtlil {work / 'flat.il'}\n")
    with open(work / "flatten.log", "w") as log:
        result = subprocess.run(["yosys", "-s", str(script)], stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def k_induction(work, top, settings, deadline):
    # Prove every assertion: a bounded check from the start, then ABC's inductive step.
    # The bounded check must reach at least as deep as the step assumes.
    if settings["base_depth"] < settings["induction_depth"]:
        return False, "bounded check shallower than the induction"
    base_seconds, base_status, base_text = run_sby(work, "base", top, settings["base_depth"], [], deadline)
    if base_status != "PASS":
        failed = re.search(r"failed assertion \S*?\.(\S+) .*?step (\d+)", base_text)
        where = f", {failed.group(1)} fails in cycle {failed.group(2)}" if failed else ""
        return False, f"bounded check {base_status} after {base_seconds:.1f} s{where}"
    step_seconds, step_status, frames = run_induction(work, settings["induction_depth"], deadline)
    if step_status != "PASS":
        return False, f"induction {step_status} after {base_seconds + step_seconds:.1f} s"
    return True, (f"{settings['base_depth']} cycles bounded in {base_seconds:.1f} s, "
                  f"inductive at {frames} of at most {settings['induction_depth']} frames in {step_seconds:.1f} s")


def prove_lemma(name, lemma, rtl, build, deadline):
    # Prove a lemma on the original RTL alone
    top = Path(lemma["file"]).stem
    work = build / name / top
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    sources = [GATE_MODEL] + [rtl / file for file in lemma["rtl"]] + [HERE / lemma["file"]]
    if not flatten(work, top, sources, defines(rtl)):
        return fail(name, f"yosys failed on {lemma['file']}, see {work / 'flatten.log'}")
    if "equal_state" in lemma:
        try:
            rtlil, _, _ = share_start((work / "flat.il").read_text(), top, lemma["equal_state"],
                                      ("u_first", "u_second"))
        except ValueError as error:
            return fail(name, f"{top}: {error}")
        (work / "miter.il").write_text(rtlil)
    else:
        shutil.copy(work / "flat.il", work / "miter.il")
    proved, detail = k_induction(work, top, lemma, deadline)
    if not proved:
        return fail(name, f"{top} not proved: {detail}")
    progress(f"{name}: {top} proved on the original RTL, {detail}")
    return True


def prove(name, mutant, rtl, build, deadline):
    scope = SCOPES[mutant["scope"]]
    work = build / name
    shutil.rmtree(work, ignore_errors=True)
    copy = work / "mutant"
    copy.mkdir(parents=True)

    # Copy the scope's RTL and apply the edit
    for file in scope.get("mutated", scope["rtl"]):
        shutil.copy(rtl / file, copy / file)
    shutil.copy(HERE / scope["scope"], copy / scope["scope"])
    if not (copy / Path(mutant["file"]).name).exists():
        return fail(name, f"{mutant['file']} is not in the {mutant['scope']} scope")
    change = apply_edit(name, mutant, copy)
    if change is None:
        return fail(name, f"edit '{mutant['edit']}' did not change exactly its own line of {mutant['file']}")
    progress(f"{name}: {mutant['file']}: '{change[0]}' becomes '{change[1]}'")
    rename_modules(copy)

    # Flatten the miter
    top = Path(scope["miter"]).stem
    sources = [GATE_MODEL] + [HERE / file for file in scope.get("models", [])]
    sources += [rtl / file for file in scope["rtl"]] + [HERE / scope["scope"]]
    sources += sorted(copy.glob("*.sv")) + [HERE / scope["miter"]]
    if not flatten(work, top, sources, scope.get("defines", []) + defines(rtl)):
        return fail(name, f"yosys failed, see {work / 'flatten.log'}")
    try:
        rtlil, pairs, alone = share_start((work / "flat.il").read_text(), top, scope.get("equal_state"))
    except ValueError as error:
        return fail(name, str(error))
    (work / "miter.il").write_text(rtlil)
    progress(f"{name}: {pairs} flop pairs start equal, {len(alone)} flops without a twin")
    for q in alone:
        progress(f"{name}:   without a twin: {q[1:]}")

    # Prove the lemmas that the miter assumes, then the miter itself
    lemmas_proved = all([prove_lemma(name, lemma, rtl, build, deadline) for lemma in scope.get("lemmas", [])])
    proved, detail = k_induction(work, top, scope, deadline)
    if proved and lemmas_proved:
        progress(f"PASS {name}: no output of the {mutant['scope']} scope differs, {detail}")
        return True
    progress(f"{name}: {detail}" if not proved else f"{name}: the miter holds, {detail}, but a lemma does not")
    if proved:
        return False

    # Look for outputs that differ within a bounded depth
    depth = scope["search_depth"]
    checks = ["outputs_equal"] + scope.get("search_checks", [])
    search_seconds, search_status, search_text = run_sby(work, "search", top, depth, checks, deadline)
    if search_status == "FAIL":
        step = re.search(r"failed assertion \S*?\.(\w+) .*?step (\d+)", search_text)
        what = "outputs differ" if not step or step.group(1) == "outputs_equal" else f"{step.group(1)} fails"
        at = f" in cycle {step.group(2)}" if step else ""
        return fail(name, f"{what}{at}, {search_seconds:.1f} s, trace in {work / 'search'}")
    return fail(name, f"no proof and no difference within {depth} cycles ({search_status}), see {work}")


def run_sby(work, task, top, depth, checks, deadline):
    # Run a bounded check of the miter with ABC, of the named assertions only or of all
    timeout = seconds_left(deadline)
    if timeout <= 0:
        return 0.0, "TIMEOUT", ""
    kept = " ".join(f"c:{check} %d" for check in checks)
    keep = f"chformal -assert -remove t:$check t:$assert %u {kept}\n" if checks else ""
    (work / f"{task}.sby").write_text(f"[options]\nmode bmc\ndepth {depth}\ntimeout {timeout}\n\n"
                                      "[engines]\nabc bmc3\n\n"
                                      f"[script]\nread_rtlil miter.il\n{keep}prep -top {top}\n\n"
                                      f"[files]\n{work / 'miter.il'}\n")
    progress(f"{work.name}: {task}: {depth} cycles with abc bmc3, time-out {timeout} s")
    started = time.monotonic()
    with open(work / f"{task}.log", "w") as log:
        if not run_limited(["sby", "-f", "-d", str(work / task), str(work / f"{task}.sby")], timeout + 60, log):
            return time.monotonic() - started, "TIMEOUT", ""
    seconds = time.monotonic() - started
    text = (work / f"{task}.log").read_text()
    done = re.search(r"DONE \((\w+), rc=\d+\)", text)
    return seconds, done.group(1) if done else "ERROR", text


def run_induction(work, depth, deadline):
    # Run the inductive step on the model that the bounded check wrote. Every assertion
    # of the miter, the helper invariants included, is one output of the step, and fold
    # turns the assumptions into a flop that masks every step after one that breaks them.
    model = work / "base/model/design_aiger.aig"
    timeout = seconds_left(deadline)
    if not model.exists():
        return 0.0, "ERROR", 0
    if timeout <= 0:
        return 0.0, "TIMEOUT", 0
    command = f"read_aiger {model}; fold; strash; orpos; ind -F {depth} -v"
    progress(f"{work.name}: induction over {depth} cycles with ABC ind, time-out {timeout} s")
    started = time.monotonic()
    try:
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "TIMEOUT"
    seconds = time.monotonic() - started
    (work / "induction.log").write_text(command + "\n" + text)
    frames = re.search(r"Completed (\d+) iterations", text)
    if "Networks are equivalent" in text and frames:
        return seconds, "PASS", int(frames.group(1))
    return seconds, "TIMEOUT" if text == "TIMEOUT" else "UNDECIDED", 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="+")
    parser.add_argument("--build", type=Path, default=ROOT / "build/formal")
    parser.add_argument("--timeout", type=int, default=TIMEOUT_SECONDS, help="seconds for each mutant, lemmas included")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    args = parser.parse_args()
    args.rtl = args.rtl.absolute()
    progress(f"RTL from {args.rtl}{', with CONTROL.RELU' if defines(args.rtl) else ''}")

    mutants = read_mutants()
    results = {}
    for name in args.names:
        if name not in mutants:
            results[name] = fail(name, "not in mutants.txt")
            continue
        started = time.monotonic()
        results[name] = prove(name, mutants[name], args.rtl, args.build, started + args.timeout)
        progress(f"{name}: {time.monotonic() - started:.0f} s in all")

    proved = [name for name, passed in results.items() if passed]
    progress(f"{len(proved)} of {len(results)} proved: {' '.join(proved) if proved else 'none'}")
    sys.exit(0 if len(proved) == len(results) else 1)


if __name__ == "__main__":
    main()
