#!/usr/bin/env python3
"""Copy of a top netlist in which one output port has lost its driver, so
the port floats."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--port", default="tap_tdo")
    args = parser.parse_args()

    text = open(args.source).read()
    if not re.search(r"\boutput\s+" + args.port + r"\s*;", text):
        sys.exit(f"{args.port} is no one-bit output of {args.source}")
    driver = re.compile(r"\.(Q|X|Y)\(" + args.port + r"\)")
    text, count = driver.subn(lambda match: f".{match.group(1)}({args.port}_cut)", text)
    if count != 1:
        sys.exit(f"{count} cell outputs drive {args.port}")
    open(args.copy, "w").write(text)
    print(f"driver of {args.port} disconnected")


if __name__ == "__main__":
    main()
