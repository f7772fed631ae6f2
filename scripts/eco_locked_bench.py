#!/usr/bin/env python3
# Locked bench of a patched copy

import argparse
import filecmp
import json
import sys
from pathlib import Path

LOCKED_FOLDERS = ("tb", "model")
BENCH_KEYS = ("top", "inc", "data", "seconds", "timescale", "plusargs", "defines")


def say(text):
    print(f"locked bench: {text}", flush=True)


# List the files of a folder by their path below it
def tree(folder):
    return {path.relative_to(folder).as_posix() for path in folder.rglob("*")
            if path.is_file() and "__pycache__" not in path.parts}


# Name the committed file that a path of the copy's design.json stands for
# A path outside the copy stands for itself.
def committed_name(path, copy):
    try:
        return Path(path).resolve().relative_to(copy.resolve()).as_posix()
    except ValueError:
        return Path(path).as_posix()


def main():
    parser = argparse.ArgumentParser(description="Check that a patched copy runs the committed testbench and model on its own RTL.")
    parser.add_argument("copy", help="patched copy with rtl/, tb/, model/ and design.json")
    arguments = parser.parse_args()

    copy = Path(arguments.copy)
    problems = []

    # Compare the locked folders file by file
    for folder in LOCKED_FOLDERS:
        committed = tree(Path(folder))
        copied = tree(copy / folder)
        if not committed:
            problems.append(f"no committed files in {folder}/")
        for name in sorted(committed - copied):
            problems.append(f"{folder}/{name} is missing from the copy")
        for name in sorted(copied - committed):
            problems.append(f"{copy / folder / name} is not committed")
        same = [name for name in sorted(committed & copied)
                if filecmp.cmp(Path(folder) / name, copy / folder / name, shallow=False)]
        for name in sorted((committed & copied) - set(same)):
            problems.append(f"{copy / folder / name} differs from {folder}/{name}")
        say(f"{folder}/: {len(same)} of {len(committed)} committed files equal in the copy")

    # Read both design descriptions
    try:
        design = json.loads(Path("design.json").read_text())
        copied_design = json.loads((copy / "design.json").read_text())
        bench = design["bench"]
        copied_bench = copied_design["bench"]
    except (OSError, ValueError, KeyError) as error:
        say(f"FAIL, design.json unreadable: {error}")
        return 1

    # Compare the bench's settings and runs
    for key in BENCH_KEYS:
        if bench.get(key) != copied_bench.get(key):
            problems.append(f"bench {key} is {copied_bench.get(key)!r} in the copy, {bench.get(key)!r} committed")
    say(f"{len(copied_bench.get('plusargs', []))} runs, top {copied_bench.get('top')}")

    # Require the bench files and the model to be locked files
    if [committed_name(path, copy) for path in copied_bench.get("files", [])] != bench.get("files"):
        problems.append(f"bench files {copied_bench.get('files')} do not stand for {bench.get('files')}")
    model = copied_design.get("model")
    if not model or committed_name(model, copy) != design.get("model"):
        problems.append(f"model {model} does not stand for {design.get('model')}")

    # Require the design to be the copy's RTL
    sources = copied_design.get("files", [])
    outside = [path for path in sources if not Path(path).resolve().is_relative_to((copy / "rtl").resolve())]
    for path in outside:
        problems.append(f"design file {path} is not in the copy's rtl/")
    changed = [path for path in sources if path not in outside and Path(path).is_file()
               and not filecmp.cmp(path, committed_name(path, copy), shallow=False)]
    say(f"{len(sources)} design files in {copy / 'rtl'}, {len(changed)} changed from rtl/")

    # Give the verdict
    for problem in problems:
        say(f"FAIL, {problem}")
    if problems:
        say(f"FAIL, the copy's bench is not the committed one on {copy / 'rtl'}")
        return 1
    say(f"PASS, the copy's bench is the committed testbench and model on {copy / 'rtl'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
