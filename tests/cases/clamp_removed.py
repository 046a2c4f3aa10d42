#!/usr/bin/env python3
"""Copy of a top netlist in which the clamp of one output of a pair branch
is a plain buffer, so that branch's output reaches the top unclamped."""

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
    parser.add_argument("--partition", required=True, help="netlist of ubc_branch")
    parser.add_argument("--output", default="u_branch2.ret_valid")
    args = parser.parse_args()

    outputs = netlist_map.read_directions(netlist_map.model_files(
        os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")))
    block = netlist_map.read_modules(args.partition)["ubc_branch"]
    outputs["ubc_branch"] = {n for n, (d, _) in block.ports.items() if d == "output"}
    netlist = netlist_map.Netlist(netlist_map.read_modules(args.source)["ubc_top"], outputs)

    instance, port = args.output.split(".")
    source_net = netlist.cells[instance][1][port][0]
    gates = [load for load in netlist_map.follow(netlist, source_net, set())]
    if len(gates) != 1 or gates[0][0] == "port":
        sys.exit(f"{args.output} does not feed exactly one clamp gate: {gates}")
    gate, pin = gates[0][0], gates[0][1]
    master, pins = netlist.cells[gate]
    output_pin = [p for p in pins if p in outputs[master]][0]
    gate_in = netlist.pin_net(gate, pin)
    gate_out = netlist.pin_net(gate, output_pin)

    def spelled(name):
        return name if re.match(r"^\w+(\[\d+\])?$", name) else f"\\{name} "

    text = open(args.source).read()
    pattern = re.compile(re.escape(master) + r"\s+" + re.escape(spelled(gate).strip()) + r"\s*\(.*?\);", re.S)
    replacement = f"sg13g2_buf_1 {spelled(gate)} (.A({spelled(gate_in)}), .X({spelled(gate_out)}));"
    text, count = pattern.subn(lambda match: replacement, text, count=1)
    if count != 1:
        sys.exit(f"gate {gate} not found in {args.source}")
    open(args.copy, "w").write(text)
    print(f"clamp {gate} ({master}) on {args.output} replaced by a buffer")


if __name__ == "__main__":
    main()
