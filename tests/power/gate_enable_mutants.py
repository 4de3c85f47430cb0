#!/usr/bin/env python3
"""Mutants of the power recovery clock gates, each run by the bench alone and with the enable checks."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECKER = "tests/power/ins_gate_enable_check.sv"
RUN_TIMEOUT_S = 300

# gate sites and the bench runs that load each bank
MEMORY_TEST_RUNS = ["bist", "bist_tap", "reset_min"]
FRAME_RUNS = ["workload", "acquire", "floor", "framing", "flush", "reset_traffic"]
SITES = [
    ("G1", "u_store_gate", ["workload", "framing", "flush", "reset_traffic"]),
    ("G2", "u_list_gate", ["acquire", "workload", "reset_traffic"]),
    ("G3", "u_loop_gate", ["acquire", "workload", "reset_traffic"]),
    ("G4", "u_snapshot_gate", ["floor", "workload", "acquire"]),
    ("G4", "u_product_gate", ["floor", "workload", "acquire"]),
    ("G4", "u_difference_gate", ["floor", "workload", "acquire"]),
    ("G4", "u_update_gate", ["floor", "workload", "acquire"]),
    ("G4", "u_publish_gate", ["floor", "workload", "acquire"]),
    ("G5", "u_port_a_gate", MEMORY_TEST_RUNS),
    ("G6", "u_read_gate", ["workload", "acquire"] + MEMORY_TEST_RUNS),
    ("G7", "u_estimate_gate", ["acquire", "offcentre", "workload"]),
    ("G8", "u_clock_gate", ["acquire", "workload", "reset_traffic"]),
]
KINDS = ["open", "early"]

# u_clock_gate is also the name of other units' gates
SITE_FILES = {"u_clock_gate": "ins_canceller.sv"}

# Mutants that the sign-off mutation draw left alive, each as one text change
# that must match exactly once.
SURVIVORS = [
    ("G8", "busy_stuck", "ins_tracker.sv",
     "assign busy = active_state || start_lookup || start_0 || start_1;",
     "assign busy = 1'b1 || start_1;",
     ["acquire", "workload", "reset_traffic"]),
]


def bench_runs():
    design = json.loads((ROOT / "design.json").read_text())
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        match = re.match(r"\+test=(\S+)", plusargs)
        if match:
            runs.append(match.group(1))
    return runs


def matching(text, start, opening="(", closing=")"):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def find_site(rtl, instance):
    pattern = re.compile(r"\bins_clock_gate\s+(#\s*\(.*?\)\s*)?" + re.escape(instance) + r"\s*\(", re.S)
    found = []
    for path in sorted(rtl.glob(SITE_FILES.get(instance, "*.sv"))):
        for match in pattern.finditer(path.read_text()):
            found.append((path, match))
    if len(found) != 1:
        raise ValueError(f"{instance}: {len(found)} instances of ins_clock_gate in {rtl}")
    return found[0]


def connection(text, ports_open, ports_close, port):
    match = re.compile(r"\.\s*" + port + r"\s*\(").search(text, ports_open, ports_close)
    if not match:
        raise ValueError(f"no .{port} connection")
    close = matching(text, match.end() - 1)
    return match.end(), close


def mutate(rtl, instance, kind):
    path, match = find_site(rtl, instance)
    text = path.read_text()
    ports_open = match.end() - 1
    ports_close = matching(text, ports_open)
    enable_start, enable_end = connection(text, ports_open, ports_close, "enable")
    enable = text[enable_start:enable_end].strip()
    if kind == "open":
        text = text[:enable_start] + "1'b1" + text[enable_end:]
    else:
        clock_start, clock_end = connection(text, ports_open, ports_close, "clk")
        clock = text[clock_start:clock_end].strip()
        if not re.search(r"\brst_n\b", text):
            raise ValueError(f"{path.name} has no rst_n for the mutant's flop")
        line_start = text.rfind("\n", 0, match.start()) + 1
        indent = re.match(r"[ \t]*", text[line_start:]).group(0)
        flop = (
            f"{indent}logic {instance}_before;\n"
            f"{indent}always_ff @(posedge {clock} or negedge rst_n) begin\n"
            f"{indent}  if (!rst_n) {instance}_before <= 1'b1;\n"
            f"{indent}  else {instance}_before <= {enable};\n"
            f"{indent}end\n"
        )
        text = (text[:line_start] + flop + text[line_start:enable_start]
                + f"({enable}) && {instance}_before" + text[enable_end:])
    path.write_text(text)
    return path.name


def replace_once(rtl, file_name, old, new):
    path = rtl / file_name
    text = path.read_text()
    if text.count(old) != 1:
        raise ValueError(f"{file_name}: '{old}' found {text.count(old)} times")
    path.write_text(text.replace(old, new))


def run_bench(run, bench_dir, rtl_dir, checker):
    command = ["make", "-s", "--no-print-directory", f"bench-{run}",
               f"BENCH_DIR={bench_dir}", f"BENCH_RTL_DIR={rtl_dir}", "BENCH_THREADS=1",
               f"BENCH_OPTIONS=+gate_enable_dir={bench_dir}"]
    if checker:
        command.append(f"BENCH_EXTRA={CHECKER}")
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return "caught", f"{run}: no end in {RUN_TIMEOUT_S} s"
    log_path = ROOT / bench_dir / f"{run}.log"
    log = log_path.read_text(errors="replace") if log_path.exists() else ""
    lines = log.strip().splitlines()
    if not any(line.startswith(("PHASE", "NOTE", "BENCH", "GATE ENABLE")) for line in lines):
        return "error", f"{run}: the simulation did not start ({log_path.relative_to(ROOT)})"
    gate_fail = [line for line in lines if "GATE ENABLE FAIL" in line]
    bench_fail = [line for line in lines if "BENCH FAIL" in line]
    passed = (process.returncode == 0 and lines and lines[-1] == "BENCH PASS"
              and not gate_fail and not bench_fail)
    if passed:
        return "pass", ""
    first = (gate_fail or bench_fail or output.strip().splitlines() or ["exit status"])[0]
    match = re.search(r"(GATE ENABLE|BENCH) FAIL at ([0-9.]+) ns: (held open|shut early)?:? ?(\S+)?", first)
    if match and match.group(1) == "GATE ENABLE":
        return "caught", f"{run} at {float(match.group(2)):.0f} ns, {match.group(3)} {match.group(4)}"
    if match:
        return "caught", f"{run} at {float(match.group(2)):.0f} ns"
    return "caught", f"{run}: {first.strip()[:60]}"


def job(name, rtl_dir, runs, checker, out):
    variant = "checker" if checker else "bench"
    bench_dir = out / name / variant
    shutil.rmtree(ROOT / bench_dir, ignore_errors=True)
    (ROOT / bench_dir).mkdir(parents=True)
    start = time.monotonic()
    for run in runs:
        verdict, detail = run_bench(run, bench_dir, rtl_dir, checker)
        if verdict != "pass":
            return verdict, detail, time.monotonic() - start
    return "pass", "", time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="RTL folder to mutate")
    parser.add_argument("--out", default="build/gate-enable/mutants")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="", help="comma-separated instances or survivors, for example u_store_gate,busy_stuck")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    rtl = ROOT / args.rtl
    known_runs = bench_runs()
    only = args.only.split(",") if args.only else []
    sites = [site for site in SITES if not only or site[1] in only]
    survivors = [survivor for survivor in SURVIVORS if not only or survivor[1] in only]
    problems = []

    # mutated copies
    mutants = [("unmutated", "", "", known_runs, args.rtl)]
    for group, instance, runs in sites:
        for run in runs:
            if run not in known_runs:
                problems.append(f"{instance}: bench run {run} is not in design.json")
        for kind in KINDS:
            name = f"{group}_{instance}_{kind}"
            copy = out / name / "rtl"
            shutil.rmtree(ROOT / copy, ignore_errors=True)
            shutil.copytree(rtl, ROOT / copy)
            try:
                mutate(ROOT / copy, instance, kind)
            except ValueError as error:
                problems.append(f"{name}: {error}")
                continue
            mutants.append((name, group, kind, runs, str(copy)))
    for group, label, file_name, old, new, runs in survivors:
        name = f"{group}_{label}"
        for run in runs:
            if run not in known_runs:
                problems.append(f"{name}: bench run {run} is not in design.json")
        copy = out / name / "rtl"
        shutil.rmtree(ROOT / copy, ignore_errors=True)
        shutil.copytree(rtl, ROOT / copy)
        try:
            replace_once(ROOT / copy, file_name, old, new)
        except ValueError as error:
            problems.append(f"{name}: {error}")
            continue
        mutants.append((name, group, "survivor", runs, str(copy)))
    for problem in problems:
        print(f"ERROR {problem}")
    if problems:
        print("gate enable mutants: FAIL (the sites above cannot be run)")
        return 1

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for name, group, kind, runs, rtl_dir in mutants:
            for checker in (False, True):
                futures[pool.submit(job, name, rtl_dir, runs, checker, out)] = (name, checker)
        for future in concurrent.futures.as_completed(futures):
            name, checker = futures[future]
            results[(name, checker)] = future.result()
            verdict, detail, seconds = results[(name, checker)]
            print(f"{name} {'checker' if checker else 'bench'}: {verdict} in {seconds:.0f} s {detail}", flush=True)

    # table
    rows = []
    failed = False
    for name, group, kind, runs, _ in mutants:
        bench = results[(name, False)]
        checked = results[(name, True)]
        if "error" in (bench[0], checked[0]):
            outcome = "ERROR"
            failed = True
        elif name == "unmutated":
            outcome = "pass" if bench[0] == checked[0] == "pass" else "FAIL"
            failed |= outcome == "FAIL"
        elif bench[0] == "caught":
            outcome = "caught by the bench"
        elif checked[0] == "caught":
            outcome = "survivor, caught by the checks"
        else:
            outcome = "FAIL, caught by neither"
            failed = True
        rows.append((name, "yes" if bench[0] == "caught" else "no", "yes" if checked[0] == "caught" else "no",
                     outcome, bench[1], checked[1], f"{bench[2]:.0f} + {checked[2]:.0f}"))

    header = ("mutant", "bench alone", "with checks", "outcome", "bench's first failure",
              "first failure with the checks", "seconds")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    lines.append("")
    lines += [f"{instance} ({group}): {' '.join(runs)}" for group, instance, runs in sites]
    lines += [f"{group}_{label} ({file_name}): {' '.join(runs)}" for group, label, file_name, _, _, runs in survivors]
    lines.append(f"unmutated: {' '.join(known_runs)}")
    table = "\n".join(lines) + "\n"
    (ROOT / out / "table.rst").write_text(table)
    print(table)
    print(f"gate enable mutants: {'FAIL' if failed else 'pass'} ({out / 'table.rst'})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
