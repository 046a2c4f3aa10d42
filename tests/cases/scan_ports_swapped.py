#!/usr/bin/env python3
"""Copy of a top netlist in which two partitions swap their scan ports.
With --inputs-only they swap scan_in alone, so each chain leaves through
the other partition's scan_out port."""

import argparse
import re
import sys


def swap_connection(text, port, first, second):
    found = []
    for instance in (first, second):
        match = re.search(r"\bubc_branch\s+" + instance + r"\s*\(.*?\." + port + r"\((\{[^}]*\}|[^()]*)\)",
                          text, re.S)
        if not match:
            sys.exit(f"no {port} connection on {instance}")
        found.append(match)
    early, late = sorted(found, key=lambda match: match.start(1))
    return (text[:early.start(1)] + late.group(1) + text[early.end(1):late.start(1)] +
            early.group(1) + text[late.end(1):])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--first", default="u_branch1")
    parser.add_argument("--second", default="u_branch2")
    parser.add_argument("--inputs-only", action="store_true")
    args = parser.parse_args()

    text = swap_connection(open(args.source).read(), "scan_in", args.first, args.second)
    if not args.inputs_only:
        text = swap_connection(text, "scan_out", args.first, args.second)
    open(args.copy, "w").write(text)
    swapped = "scan inputs" if args.inputs_only else "scan inputs and outputs"
    print(f"{swapped} of {args.first} and {args.second} swapped")


if __name__ == "__main__":
    main()
