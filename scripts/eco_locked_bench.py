#!/usr/bin/env python3
# Release 1.1 bench on the patched RTL

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

DIFFERENCES = Path(__file__).resolve().parent.parent / "eco" / "locked_bench.txt"
FAILURE = re.compile(r"\[cycle \d+\] (.*)$")


# Read the listed differences as run name and message, with a reason each
def read_differences(path):
    listed = {}
    with open(path, newline="") as handle:
        rows = [row for row in csv.reader(handle) if row and not row[0].startswith("#")]
    if rows and rows[0] == ["run", "message", "reason"]:
        rows = rows[1:]
    for number, row in enumerate(rows, 1):
        if len(row) != 3 or not all(field.strip() for field in row):
            sys.exit(f"{path}: row {number} needs a run, a message and a reason")
        listed.setdefault(row[0].strip(), set()).add(row[1].strip())
    return listed


# Name the copy's files in a file list of the work folder
def write_file_list(copy, work):
    lines = []
    for line in (copy / "tb" / "bench.f").read_text().splitlines():
        if line.strip().startswith(("#", "//")):
            continue
        words = []
        for word in line.split():
            if not word.startswith(("/", "$", "-", "+")):
                word = str(copy / word)
            words.append(word)
        lines.append(" ".join(words))
    file_list = work / "bench.f"
    file_list.write_text("\n".join(lines) + "\n")
    return file_list


def run_name(plusargs):
    match = re.search(r"\+test=(\S+)", plusargs)
    return match.group(1) if match else plusargs


# Run one plusarg set and collect the bench's verdict and failure messages
def simulate(file_list, top, plusargs, period, log, timeout):
    command = ["sh", "tools/sim.sh", "rtl", str(file_list), top] + plusargs.split() + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        output = result.stdout
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        return "timeout", set()
    log.write_text(output)
    verdicts = [line.strip() for line in output.splitlines() if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    messages = set()
    for line in output.splitlines():
        match = FAILURE.search(line)
        if match and ("ERROR" in line or "Error" in line):
            messages.add(match.group(1).strip())
    if not verdicts:
        return f"crash, exit {result.returncode}", messages
    if verdicts[-1] == "BENCH PASS" and result.returncode == 0:
        return "pass", messages
    return "fail", messages


def main():
    parser = argparse.ArgumentParser(description="Run the release 1.1 bench on the patched RTL.")
    parser.add_argument("copy", help="patched copy with rtl/, tb/, model/ and design.json")
    parser.add_argument("work", help="folder for the file list and the logs")
    parser.add_argument("--differences", default=str(DIFFERENCES), help="listed differences (CSV)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    # Inputs
    copy = Path(arguments.copy).resolve()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not Path("tools/sim.sh").is_file():
        sys.exit("run from the repository root, where tools/sim.sh is")
    if "PLATFORM_DIR" not in os.environ:
        sys.exit("PLATFORM_DIR must be set for the cell models of the file list")
    design = json.loads((copy / "design.json").read_text())
    bench = design["bench"]
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    listed = read_differences(arguments.differences)
    names = [run_name(plusargs) for plusargs in bench["plusargs"]]
    for name in sorted(set(listed) - set(names)):
        print(f"listed run {name} is not in the bench")
    file_list = write_file_list(copy, work)
    print(f"{len(names)} runs of {copy} with {sum(len(v) for v in listed.values())} listed differences")

    # Runs
    passed = 0
    failed = 0
    for index, plusargs in enumerate(bench["plusargs"], 1):
        name = names[index - 1]
        log = work / f"{name}.log"
        start = time.time()
        verdict, messages = simulate(file_list, bench["top"], plusargs, period, log, arguments.timeout)
        expected = listed.get(name, set())
        problems = []
        if verdict not in ("pass", "fail"):
            problems.append(verdict)
        problems += [f"unlisted failure: {message}" for message in sorted(messages - expected)]
        problems += [f"listed difference missing: {message}" for message in sorted(expected - messages)]
        if verdict == "fail" and not messages:
            problems.append("bench failed without a failure message")
        if verdict == "pass" and messages:
            problems.append("bench passed with failure messages")
        seconds = time.time() - start
        if problems:
            failed += 1
            print(f"[{index}/{len(names)}] {name}: FAIL in {seconds:.1f} s, log {log}")
            for problem in problems:
                print(f"    {problem}")
        else:
            passed += 1
            note = f", {len(expected)} listed differences seen" if expected else ""
            print(f"[{index}/{len(names)}] {name}: ok in {seconds:.1f} s{note}")

    # Verdict
    if set(listed) - set(names):
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
