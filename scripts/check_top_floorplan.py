#!/usr/bin/env python3
"""Holds the top's layout to its floorplan: die, partition row, channels, pin edges and the supply split."""

import argparse
import os
import re
import sys

from check_floorplan import Findings, read_def, read_lefs, component_box

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, os.environ.get("BUILD", "build"))
DEFAULT_DEF = os.path.join(BUILD, "ubc_top", "flow", "results", "ihp-sg13g2", "ubc_top", "base", "3_place.def")
DEFAULT_BRANCH_LEF = os.path.join(BUILD, "ubc_branch", "views", "ubc_branch.lef")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

ASPECT = 3.0
MAX_CHANNEL = 40.0
CLOCK_CORNER = 50.0
BRANCHES = ["u_branch0", "u_branch1", "u_branch2", "u_branch3"]
SWITCHED = {"u_branch2", "u_branch3"}
GRANT_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SPLIT_LAYER = "TopMetal2"

# The grid builder keeps the straps of the two domains 2 um apart at the
# region's edge (the VSS straps are bridged across that gap), so the always-on
# straps end up to that much west of branch 2
SPLIT_GAP = 2.0
EPSILON = 0.005

# Pin groups in order; the first pattern that matches a pin places it
PIN_RULES = [
    ("clk_dsp", re.compile(r"clk_dsp$"), "corner"),
    ("samples", re.compile(r"fft\d"), "west"),
    ("output", re.compile(r"out_"), "north"),
    ("grants", re.compile(r"grant_"), "south"),
    ("ring", re.compile(r"ring_|clk_ring$|tap_"), "south"),
    ("test and reset", re.compile(r""), "south"),
]


def read_special(path):
    """Rectangles of each special net by layer, the instance pins on it, and the regions."""
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    shapes = {}
    members = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        net = statement.split()[1]
        members[net] = set(re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]))
        for route in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            words = route.replace("(", " ( ").replace(")", " ) ").split()
            layer, width = words[0], int(words[1]) / scale
            points = []
            for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", " ".join(words[2:])):
                x = points[-1][0] if match.group(1) == "*" else int(match.group(1)) / scale
                y = points[-1][1] if match.group(2) == "*" else int(match.group(2)) / scale
                points.append((x, y))
            if width <= 0:
                continue
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                half = width / 2
                if y1 == y2:
                    rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                shapes.setdefault(net, {}).setdefault(layer, []).append(rect)
    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for match in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1) if section else ""):
        regions[match.group(1)] = tuple(int(value) / scale for value in match.groups()[1:])
    return shapes, members, regions


def check_die(design, findings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    rows = sorted({row[1] for row in design["rows"]})
    row = min(b - a for a, b in zip(rows, rows[1:]))
    # The die height is built from whole rows, so the ratio can be off by
    # one row's share of the height
    tolerance = ASPECT * row / height
    aspect = width / height
    print("die %.2f x %.2f um, aspect %.4f:1 (3:1 within %.4f, one row of %.2f um)" % (width, height, aspect, tolerance, row))
    if abs(aspect - ASPECT) > tolerance + 1e-9:
        findings.add("die", "aspect %.4f:1, not 3:1 within %.4f" % (aspect, tolerance))
    if width < height:
        findings.add("die", "the long side is not east-west")


def check_partitions(design, macros, findings):
    boxes = {}
    for name in BRANCHES:
        component = design["components"].get(name)
        if component is None or component["master"] != "ubc_branch":
            findings.add("partitions", "%s is not an instance of ubc_branch" % name)
            continue
        if component["location"] is None or component["status"] not in ("FIXED", "PLACED", "COVER"):
            findings.add("partitions", "%s is not placed" % name)
            continue
        if component["orient"] != "N":
            findings.add("partitions", "%s is turned %s, so its pin zone does not face the strip" % (name, component["orient"]))
        boxes[name] = component_box(component, macros)
    extra = sorted(name for name, component in design["components"].items()
                   if component["master"] == "ubc_branch" and name not in BRANCHES)
    if extra:
        findings.add("partitions", "more partitions than four: %s" % ", ".join(extra))
    if len(boxes) != len(BRANCHES):
        return boxes

    # One row, west to east in name order, with channels between neighbours
    south = {box[1] for box in boxes.values()}
    if max(south) - min(south) > EPSILON:
        findings.add("partitions", "the partitions do not stand in one row (south edges at %s um)"
                     % ", ".join("%.2f" % value for value in sorted(south)))
    order = sorted(boxes, key=lambda name: boxes[name][0])
    if order != BRANCHES:
        findings.add("partitions", "west to east the partitions stand as %s" % ", ".join(order))
    widths = []
    for west, east in zip(BRANCHES, BRANCHES[1:]):
        channel = boxes[east][0] - boxes[west][2]
        widths.append(channel)
        if channel <= 0:
            findings.add("channels", "%s overlaps %s" % (west, east))
        elif channel > MAX_CHANNEL + EPSILON:
            findings.add("channels", "channel between %s and %s is %.2f um, over %g um" % (west, east, channel, MAX_CHANNEL))
    print("partitions at y %.2f to %.2f um, channels %s um (at most %g)"
          % (min(south), max(box[3] for box in boxes.values()), ", ".join("%.2f" % value for value in widths), MAX_CHANNEL))
    return boxes


def check_strip(design, macros, boxes, findings):
    row_south = min(box[1] for box in boxes.values())
    above = [name for name, component in design["components"].items()
             if component["location"] is not None and macros[component["master"]]["class"] != "BLOCK"
             and component_box(component, macros)[3] > row_south + EPSILON]
    if above:
        findings.add("strip", "cells above the strip: %d, such as %s" % (len(above), sorted(above)[0]))


def pin_box(pin):
    xs = [value for _, rect in pin["shapes"] for value in (rect[0], rect[2])]
    ys = [value for _, rect in pin["shapes"] for value in (rect[1], rect[3])]
    return (min(xs), min(ys), max(xs), max(ys))


def check_pins(design, macros, boxes, findings):
    die = design["die"]
    row_south = min(box[1] for box in boxes.values())
    grants = sorted((component_box(c, macros) for c in design["components"].values() if c["master"] == GRANT_MACRO),
                    key=lambda box: box[0])
    if len(grants) != 2:
        findings.add("pins", "%d grant SRAMs, not two" % len(grants))
    counts = {}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        label, _, side = next(rule for rule in PIN_RULES if rule[1].match(name))
        counts[label] = counts.get(label, 0) + 1
        if not pin["shapes"]:
            findings.add("pins", "%s is not placed" % name)
            continue
        box = pin_box(pin)
        edges = {edge for edge, on in (("west", box[0] - die[0] < EPSILON), ("east", die[2] - box[2] < EPSILON),
                                       ("south", box[1] - die[1] < EPSILON), ("north", die[3] - box[3] < EPSILON)) if on}
        if side == "corner":
            reach = max(box[2] - die[0], box[3] - die[1])
            if not edges & {"west", "south"} or reach > CLOCK_CORNER + EPSILON:
                findings.add("pins", "%s is %.1f um along the edge from the southwest corner, over %g um" % (name, reach, CLOCK_CORNER))
            continue
        if side not in edges:
            findings.add("pins", "%s (%s) is not on the %s edge" % (name, label, side))
            continue

        # Stretches of the plan: samples beside the strip, output over the
        # channel between branches 1 and 2, grants between the grant SRAMs
        if label == "samples" and box[3] > row_south + EPSILON:
            findings.add("pins", "%s lies beside the partition row, not the strip" % name)
        if label == "output" and len(boxes) == 4 and not (
                box[0] >= boxes["u_branch1"][2] - EPSILON and box[2] <= boxes["u_branch2"][0] + EPSILON):
            findings.add("pins", "%s is not over the channel between u_branch1 and u_branch2" % name)
        if label == "grants" and len(grants) == 2 and not (
                box[0] >= grants[0][2] - EPSILON and box[2] <= grants[1][0] + EPSILON):
            findings.add("pins", "%s is not in the gap between the grant SRAMs" % name)
    print("pins: %s" % ", ".join("%s %d" % (label, counts.get(label, 0)) for label, _, _ in PIN_RULES))


def check_split(design, boxes, shapes, members, regions, findings):
    if len(boxes) != 4:
        return
    edge = boxes["u_branch2"][0]
    row = (min(box[1] for box in boxes.values()), max(box[3] for box in boxes.values()))

    # Partition supplies
    for name in BRANCHES:
        want = "VDD_SW" if name in SWITCHED else "VDD_AON"
        nets = sorted(net for net, pins in members.items() if (name, "VDD") in pins)
        if nets != [want]:
            findings.add("split", "%s VDD is on %s, not %s" % (name, ", ".join(nets) or "no net", want))

    switched = shapes.get("VDD_SW", {}).get(SPLIT_LAYER, [])
    always_on = shapes.get("VDD_AON", {}).get(SPLIT_LAYER, [])
    over_row = [rect for rect in always_on if rect[1] < row[1] and rect[3] > row[0]]
    if not switched or not over_row:
        findings.add("split", "%s has no %s straps over the partition row"
                     % ("VDD_SW" if not switched else "VDD_AON", SPLIT_LAYER))
        return
    for rect in switched:
        if rect[0] < edge - EPSILON or rect[1] < row[0] - EPSILON:
            findings.add("split", "a VDD_SW strap at (%.2f, %.2f) lies west of branch 2 or below the row" % rect[:2])
            break
    for rect in over_row:
        if rect[2] > edge + EPSILON:
            findings.add("split", "a VDD_AON strap at y %.2f runs east of branch 2's west edge" % ((rect[1] + rect[3]) / 2))
            break
    start = min(rect[0] for rect in switched)
    end = max(rect[2] for rect in over_row)
    if start > edge + SPLIT_GAP + EPSILON:
        findings.add("split", "the VDD_SW straps start at x %.2f, %.2f um east of branch 2" % (start, start - edge))
    if end < edge - SPLIT_GAP - EPSILON:
        findings.add("split", "the VDD_AON straps end at x %.2f, %.2f um west of branch 2" % (end, edge - end))
    region = [box for name, box in regions.items() if "VDD_SW" in name]
    if len(region) != 1 or abs(region[0][0] - edge) > EPSILON:
        findings.add("split", "the VDD_SW region does not start at branch 2's west edge")
    print("%s split: VDD_AON to x %.2f, VDD_SW from x %.2f, branch 2 at x %.2f um"
          % (SPLIT_LAYER, end, start, edge))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=DEFAULT_DEF, help="DEF of ubc_top, placed or final")
    parser.add_argument("--lef", action="append", default=None,
                        help="LEF files (default: the kit's cells and SRAMs and the partition's abstract)")
    args = parser.parse_args()

    lefs = args.lef or [os.path.join(PLATFORM, "lef", name) for name in (
        "sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")] + [DEFAULT_BRANCH_LEF]
    for path in [args.def_file] + lefs:
        if not os.path.exists(path):
            print("check_top_floorplan: FAIL, %s is missing" % path)
            return 1

    findings = Findings()
    macros = read_lefs(lefs)
    design = read_def(args.def_file)
    unknown = {c["master"] for c in design["components"].values()} - set(macros)
    if unknown:
        print("check_top_floorplan: FAIL, no LEF for %s" % ", ".join(sorted(unknown)))
        return 1
    shapes, members, regions = read_special(args.def_file)

    check_die(design, findings)
    boxes = check_partitions(design, macros, findings)
    if len(boxes) == len(BRANCHES):
        check_strip(design, macros, boxes, findings)
        check_pins(design, macros, boxes, findings)
        check_split(design, boxes, shapes, members, regions, findings)

    for rule, text in findings.items:
        print("FAIL %-12s %s" % (rule, text))
    if findings.items:
        print("check_top_floorplan: FAIL, %d findings" % len(findings.items))
        return 1
    print("check_top_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
