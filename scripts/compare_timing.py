#!/usr/bin/env python3
# Flow against sign-off timing on the worst paths

import argparse
import sys
from pathlib import Path

CHECKS = (("setup", "max", "SS"), ("hold", "min", "FF"))


# Read the worst slack of each endpoint, in ps, with its startpoint
def read_flow(path):
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("max", "min"):
            raise ValueError(f"{path}:{number}: unparsed line")
        side, slack, endpoint, startpoint = fields
        key = (side, endpoint)
        if key not in ends or float(slack) < ends[key][0]:
            ends[key] = (float(slack), startpoint)
    return ends


# Read the sign-off's slack lines, given in ns
def read_signoff(path):
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise ValueError(f"{path}:{number}: unparsed slack line")
        side, slack, endpoint, startpoint = fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]
        key = (side, endpoint)
        if key not in ends or slack < ends[key][0]:
            ends[key] = (slack, startpoint)
    return ends


def worst(ends, side, count):
    chosen = sorted((slack, endpoint) for (kind, endpoint), (slack, _) in ends.items() if kind == side)
    return [endpoint for _, endpoint in chosen[:count]]


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's final timing with a sign-off run's on the worst paths.")
    parser.add_argument("flow", help="the flow's timing folder (reports/timing)")
    parser.add_argument("signoff", help="a sign-off output folder")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--modes", default="func mbist shift")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
    arguments = parser.parse_args()

    failures = 0
    largest = 0.0
    for mode in arguments.modes.split():
        for check, side, corner in CHECKS:
            flow_file = Path(arguments.flow) / f"{arguments.stage}_{mode}_{corner}.tsv"
            signoff_file = Path(arguments.signoff) / "timing" / mode / corner / "sta.tsv"
            print(f"compare timing: {check} {mode} {corner}, {flow_file} against {signoff_file}", flush=True)
            try:
                flow = read_flow(flow_file)
                signoff = read_signoff(signoff_file)
            except (OSError, ValueError) as error:
                print(f"FAIL: {error}")
                failures += 1
                continue

            # Take the worst endpoints of either side
            endpoints = worst(signoff, side, arguments.count)
            endpoints += [end for end in worst(flow, side, arguments.count) if end not in endpoints]
            if not endpoints:
                print(f"FAIL: no {check} endpoints in {mode} {corner}")
                failures += 1
                continue
            print(f"  {'flow ps':>9s} {'sign-off':>9s} {'diff':>7s}  endpoint (startpoint)")
            rows = []
            for endpoint in endpoints:
                ours = flow.get((side, endpoint))
                theirs = signoff.get((side, endpoint))
                rows.append((theirs[0] if theirs else -1e9, endpoint, ours, theirs))
            for _, endpoint, ours, theirs in sorted(rows, key=lambda row: row[0]):
                if ours is None or theirs is None:
                    where = "flow" if ours is None else "sign-off"
                    value = theirs if ours is None else ours
                    print(f"  {'-' if ours is None else format(ours[0], '9.2f'):>9s} "
                          f"{'-' if theirs is None else format(theirs[0], '9.2f'):>9s} {'':>7s}  {endpoint} ({value[1]})  FAIL missing in {where}")
                    failures += 1
                    continue
                difference = ours[0] - theirs[0]
                largest = max(largest, abs(difference))
                flag = ""
                if abs(difference) > arguments.tolerance:
                    flag = "  FAIL"
                    failures += 1
                elif ours[1] != theirs[1]:
                    flag = f"  (flow from {ours[1]})"
                print(f"  {ours[0]:9.2f} {theirs[0]:9.2f} {difference:+7.2f}  {endpoint} ({theirs[1]}){flag}")

    print(f"compare timing: largest difference {largest:.2f} ps, {failures} failures")
    if failures:
        print(f"compare timing: FAIL, a path is missing or differs by more than {arguments.tolerance:g} ps")
        return 1
    print(f"compare timing: PASS, every path within {arguments.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
