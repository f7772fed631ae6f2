#!/usr/bin/env python3
"""Splice the routed ECO nets into the edited layout."""

import argparse
import re
import sys


# Split a DEF's NETS section into its statements, by net name
def net_statements(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    body = text[text.index("\n", start + 1) + 1:end + 1]
    statements = {}
    for match in re.finditer(r"^\s*- (\S+).*?;\s*$", body, re.M | re.S):
        statements[match.group(1)] = match.group(0)
    return start, end, body, statements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="the edited layout, changed nets unrouted")
    parser.add_argument("routed", help="the scratch layout with the changed nets routed")
    parser.add_argument("nets", help="the changed nets, one a line")
    parser.add_argument("out")
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    edited = open(args.edited).read()
    routed = open(args.routed).read()
    start, end, body, edited_nets = net_statements(edited)
    routed_nets = net_statements(routed)[3]
    print(f"eco splice: {len(changed)} changed nets, {len(edited_nets)} nets in the edited layout")

    # Take each changed net's statement from the scratch layout
    missing = [net for net in changed if net not in edited_nets or net not in routed_nets]
    if missing:
        sys.exit(f"eco splice: FAIL, {len(missing)} changed nets missing, first {missing[0]}")
    unrouted = [net for net in changed if "ROUTED" not in routed_nets[net]
                and len(re.findall(r"\( \S+ \S+ \)", routed_nets[net])) > 1]
    if unrouted:
        sys.exit(f"eco splice: FAIL, {len(unrouted)} changed nets without wires, first {unrouted[0]}")
    for net in changed:
        pins_edited = sorted(re.findall(r"\( \S+ \S+ \)", edited_nets[net].split("+")[0]))
        pins_routed = sorted(re.findall(r"\( \S+ \S+ \)", routed_nets[net].split("+")[0]))
        if pins_edited != pins_routed:
            sys.exit(f"eco splice: FAIL, net {net} has other pins in the scratch layout")
        statement = routed_nets[net]
        if "NONDEFAULTRULE" not in edited_nets[net]:
            statement = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", statement)
        body = body.replace(edited_nets[net], statement, 1)
    with open(args.out, "w") as handle:
        handle.write(edited[:edited.index("\n", start + 1) + 1] + body + edited[end + 1:])
    print(f"eco splice: wrote {args.out}")


if __name__ == "__main__":
    main()
