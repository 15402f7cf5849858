#!/usr/bin/env python3
"""One-line faults in the RTL that the bench must catch.

Each fault replaces one line of one RTL file in a copy under the build folder.
The bench is built as the sign-off command builds it (Verilator, --timing) from
the copy, and every run of design.json is played. A fault is caught when at
least one run fails and one of the failure lines carries the fault's expected
message. The RTL as it stands is built and played too, and every run must pass
there. A fault whose line no longer reads as listed fails the check, as does a
missing tool, a build that fails, a run that times out without a verdict or a
log without a verdict line.

    python3 tb/bench_faults.py OUT              the listed faults
    python3 tb/bench_faults.py OUT --no-op      a fault that changes only a comment,
                                                which the check must report as not caught
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

# file, line, text before, text after, failure message that shows the fault
FAULTS = [
    {
        "name": "feed_enable_or",
        "file": "rtl/mlse_cluster.sv",
        "line": 218,
        "old": "assign feed_enable = taps_loaded & status_ready_seen;",
        "new": "assign feed_enable = taps_loaded | status_ready_seen;",
        "message": r"without READY in a read accepted",
    },
    {
        "name": "feed_ready_reset_high",
        "file": "rtl/mlse_feed.sv",
        "line": 117,
        "old": "ready <= 1'b0;",
        "new": "ready <= 1'b1;",
        "message": r"without READY in a read accepted",
    },
    {
        "name": "update_busy_without_reload",
        "file": "rtl/mlse_update_send.sv",
        "line": 63,
        "old": "assign update_busy = pending | (need_taps_sync & ~core_in_reset) | (req & ~ack_sync);",
        "new": "assign update_busy = pending | (req & ~ack_sync);",
        "message": r"with UPDATE_BUSY in a read accepted .* with no UPDATE write or reset between",
    },
]

# a change of a comment alone, which no run can show
NO_OP = {
    "name": "comment_only",
    "file": "rtl/mlse_cluster.sv",
    "line": 218,
    "old": "assign feed_enable = taps_loaded & status_ready_seen;",
    "new": "assign feed_enable = taps_loaded & status_ready_seen;  // changed comment",
    "message": r"without READY in a read accepted",
}

RUN_TIMEOUT_S = 300
BUILD_JOBS = 4


def fail(message):
    print(f"FAIL bench_faults: {message}")
    sys.exit(1)


def place(root, design, fault, folder):
    """Copy the design's RTL into folder and apply the fault; return the file list."""
    rtl = os.path.join(folder, "rtl")
    os.makedirs(rtl)
    files = []
    for path in design["files"]:
        target = os.path.join(rtl, os.path.basename(path))
        shutil.copyfile(os.path.join(root, path), target)
        files.append(target)
    if fault is None:
        return files
    target = os.path.join(rtl, os.path.basename(fault["file"]))
    if fault["file"] not in design["files"]:
        fail(f"{fault['name']}: {fault['file']} is not a file of the design")
    with open(target) as handle:
        lines = handle.readlines()
    index = fault["line"] - 1
    if index >= len(lines) or lines[index].count(fault["old"]) != 1:
        fail(f"{fault['name']}: line {fault['line']} of {fault['file']} does not hold '{fault['old']}' once")
    lines[index] = lines[index].replace(fault["old"], fault["new"])
    with open(target, "w") as handle:
        handle.writelines(lines)
    return files


def build(root, design, files, folder):
    macros = sorted(os.path.join(root, "tb", "macros", name)
                    for name in os.listdir(os.path.join(root, "tb", "macros")) if name.endswith(".sv"))
    bench = [os.path.join(root, path) for path in design["bench"]["files"]]
    obj = os.path.join(folder, "obj")
    log = os.path.join(folder, "build.log")
    verilate = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
                "--output-split-cfuncs", "1000", "--Mdir", obj, "--prefix", "Vbench", "--top-module",
                design["bench"]["top"], "-o", "bench", "-I" + os.path.join(root, "tb"),
                "-I" + os.path.join(folder, "rtl")] + macros + files + bench
    # the model is compiled without optimization because its largest file takes minutes at -O1
    compile_ = ["make", "-s", "-C", obj, "-f", "Vbench.mk", f"-j{BUILD_JOBS}", "OPT_FAST=-O0", "OPT_GLOBAL=-O1"]
    with open(log, "w") as handle:
        for command in (verilate, compile_):
            if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=root).returncode != 0:
                return f"bench did not build, log in {log}"
    return None


def play(root, design, folder):
    """Every run of design.json; returns {run: (passed, failure lines)} or an error text."""
    period = design["clocks"][0]["period_ns"]
    results = {}
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = os.path.join(folder, name + ".log")
        command = [os.path.join(folder, "obj", "bench"), "+verilator+seed+1"] + plusargs.split() + \
                  [f"+period_ns={period}"]
        try:
            with open(log, "w") as handle:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=root,
                                      timeout=RUN_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            results[name] = (False, [f"timed out after {RUN_TIMEOUT_S} s"])
            continue
        with open(log) as handle:
            lines = handle.read().splitlines()
        failures = [line for line in lines if re.search(r"BENCH FAIL|%Error|Assertion failed", line)]
        verdicts = [line for line in lines if not line.startswith("- ") and line.strip()]
        last = verdicts[-1] if verdicts else ""
        if not failures and (code != 0 or last != "BENCH PASS"):
            failures = [f"exit {code}, last line '{last}', no verdict"]
        results[name] = (not failures, failures)
    return results


def judge_one(root, design, out, fault):
    name = "rtl" if fault is None else fault["name"]
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    files = place(root, design, fault, folder)
    problem = build(root, design, files, folder)
    if problem:
        return name, problem, None
    return name, None, play(root, design, folder)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--no-op", action="store_true")
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    faults = [NO_OP] if arguments.no_op else FAULTS
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    problems = []
    lines = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(faults) + 1) as pool:
        jobs = [pool.submit(judge_one, root, design, out, fault) for fault in [None] + faults]
        outcomes = [job.result() for job in jobs]
    for (name, problem, results), fault in zip(outcomes, [None] + faults):
        if problem:
            problems.append(f"{name}: {problem}")
            continue
        failed = [run for run, (passed, _) in results.items() if not passed]
        if fault is None:
            for run in failed:
                problems.append(f"rtl as it stands: run {run} fails: {results[run][1][0]}")
            lines.append(f"rtl as it stands: {len(results) - len(failed)} of {len(results)} runs pass")
            continue
        matching = [run for run in failed if any(re.search(fault["message"], text) for text in results[run][1])]
        lines.append(f"{name} ({fault['file']} line {fault['line']}): {len(failed)} of {len(results)} runs fail, "
                     f"{len(matching)} with '{fault['message']}'")
        if not matching:
            problems.append(f"{name} not caught with the expected message")
    for line in lines:
        print(f"  {line}")
    if problems:
        fail("; ".join(problems))
    print(f"PASS bench_faults: {len(faults)} faults caught, the RTL as it stands passes every run")


if __name__ == "__main__":
    main()
