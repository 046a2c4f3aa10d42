#!/usr/bin/env python3
"""The supply taps that sign-off's IR analysis is given, against the taps of the top's grid.

flow/ubc_top/pdn_finish.tcl writes the taps of the built grid to grid_taps.csv
(net, layer, x_um, y_um). Each sign-off configuration of the top names its
taps in [power] sources. When the outline or the grid moves, the taps move with
it, and a configuration that still names the old ones would analyse a feed
that the chip does not have. This check fails unless every configuration
names exactly the grid's taps, net by net, within 5 nm.
"""

import argparse
import csv
import sys
import tomllib

TOLERANCE_UM = 0.005


def grid_taps(path, findings):
    taps = {}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        findings.append("cannot read %s: %s" % (path, error))
        return taps
    for number, row in enumerate(rows, 2):
        try:
            taps.setdefault(row["net"], []).append((row["layer"], float(row["x_um"]), float(row["y_um"])))
        except (KeyError, TypeError, ValueError):
            findings.append("%s line %d is not net,layer,x_um,y_um: %s" % (path, number, row))
    if not taps:
        findings.append("%s holds no taps" % path)
    return taps


def config_taps(path, findings):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        findings.append("cannot read %s: %s" % (path, error))
        return {}
    sources = config.get("power", {}).get("sources")
    if not sources:
        findings.append("%s gives no [power] sources" % path)
        return {}
    taps = {}
    for net, points in sources.items():
        for point in points:
            if len(point) != 3:
                findings.append("%s: a %s source is not [layer, x, y]: %s" % (path, net, point))
                continue
            taps.setdefault(net, []).append((point[0], float(point[1]), float(point[2])))
    return taps


def same(a, b):
    return a[0] == b[0] and abs(a[1] - b[1]) <= TOLERANCE_UM and abs(a[2] - b[2]) <= TOLERANCE_UM


def compare(name, given, grid, findings):
    for net in sorted(set(given) | set(grid)):
        wanted, named = grid.get(net, []), given.get(net, [])
        for tap in wanted:
            if not any(same(tap, other) for other in named):
                findings.append("%s: the grid's %s tap %s (%.2f, %.2f) is not a source" % ((name, net) + tap))
        for tap in named:
            if not any(same(tap, other) for other in wanted):
                findings.append("%s: source %s %s (%.2f, %.2f) is not a tap of the grid" % ((name, net) + tap))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--taps", required=True, help="grid_taps.csv of the top's flow")
    parser.add_argument("configs", nargs="+", help="sign-off configurations of the top")
    args = parser.parse_args()

    findings = []
    grid = grid_taps(args.taps, findings)
    count = sum(len(points) for points in grid.values())
    for path in args.configs:
        compare(path, config_taps(path, findings), grid, findings)
    for finding in findings:
        print("FAIL taps  " + finding)
    if findings:
        print("check_grid_taps: FAIL, %d findings" % len(findings))
        return 1
    print("%d grid taps (%s), named alike in %s" % (count, ", ".join(
        "%s %d" % (net, len(points)) for net, points in sorted(grid.items())), ", ".join(args.configs)))
    print("check_grid_taps: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
