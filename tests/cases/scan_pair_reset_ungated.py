#!/usr/bin/env python3
"""Copy of a top netlist in which pair control no longer sees test_mode:
every input of a u_pair_ctrl cell that test_mode reaches is tied to 0. The
pair's reset then follows pair_rst and its clamps pair_iso during scan."""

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
    args = parser.parse_args()

    outputs = netlist_map.read_directions(netlist_map.model_files(
        os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")))
    block = netlist_map.read_modules(args.partition)["ubc_branch"]
    outputs["ubc_branch"] = {n for n, (d, _) in block.ports.items() if d == "output"}
    netlist = netlist_map.Netlist(netlist_map.read_modules(args.source)["ubc_top"], outputs)

    targets = [(cell, pin) for cell, pin, _, inverted in netlist_map.follow(netlist, "test_mode", set())
               if cell.startswith("u_pair_ctrl/") and not inverted]
    if not targets:
        sys.exit("test_mode reaches no cell of u_pair_ctrl")

    text = open(args.source).read()
    for cell, pin in targets:
        name = cell if re.match(r"^\w+$", cell) else "\\" + cell
        pattern = re.compile(r"(?<![\w\\])(" + re.escape(name) + r"\s+\(.*?\." + pin + r"\()([^()]*)(\))", re.S)
        text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
        if count != 1:
            sys.exit(f"pin {pin} of {cell} not found")
        print(f"test_mode at {cell}.{pin} tied to 0")
    open(args.copy, "w").write(text)


if __name__ == "__main__":
    main()
