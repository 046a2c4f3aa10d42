#!/usr/bin/env python3
"""Copy of a partition netlist with one scan link cut: the flop at a given
place of a chain takes its scan input from a constant 0."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tb"))
import netlist_map  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    outputs = netlist_map.read_directions(netlist_map.model_files(
        os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")))
    netlist = netlist_map.Netlist(netlist_map.read_modules(args.source)["ubc_branch"], outputs)

    # Walk the chain to the chosen flop
    net = f"scan_in[{args.chain}]"
    for _ in range(args.position + 1):
        flops = [load for load in netlist_map.follow(netlist, net, set()) if load[1] == "SCD"]
        if len(flops) != 1:
            sys.exit(f"chain {args.chain} does not run {args.position} flops")
        flop = flops[0][0]
        net = netlist.pin_net(flop, "Q")

    text = open(args.source).read()
    name = flop if re.match(r"^\w+$", flop) else "\\" + flop
    pattern = re.compile(r"(?<![\w\\])(" + re.escape(name) + r"\s+\(.*?\.SCD\()([^()]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"no scan input found on {flop}")
    open(args.copy, "w").write(text)
    print(f"scan input of {flop}, flop {args.position} of chain {args.chain}, tied to 0")


if __name__ == "__main__":
    main()
