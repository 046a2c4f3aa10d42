#!/usr/bin/env python3
"""Insertion delay and skew of clk_dsp over every register and SRAM of both levels, flat."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_FOLDER = os.path.join(ROOT, os.environ.get("BUILD", "build"), "checks", "flat")
CLOCK = "clk_dsp"
MAX_INSERTION = 5.1
MAX_SKEW = 0.7
BRANCH = re.compile(r"^(u_branch\d+)/")


class Findings(list):
    def add(self, label, text):
        self.append((label, text))


def read_arrivals(path, findings, label):
    # Each line: pin, cell, an optional falling-edge mark, then a clock name
    # with the early and late arrival of the pin's active transition for
    # every clock that reaches it
    sinks = {}
    other = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 2:
                findings.add(label, "%s line %d cannot be read" % (os.path.basename(path), number))
                continue
            pin, cell, rest = words[0], words[1], words[2:]
            if rest[:1] == ["falling-edge"]:
                findings.add(label, "%s (%s) is triggered on a falling edge, which this check does not measure" % (pin, cell))
                continue
            if len(rest) % 3:
                findings.add(label, "%s line %d cannot be read" % (os.path.basename(path), number))
                continue
            clocks = {}
            try:
                for at in range(0, len(rest), 3):
                    clocks.setdefault(rest[at], []).append((float(rest[at + 1]), float(rest[at + 2])))
            except ValueError:
                findings.add(label, "%s line %d cannot be read" % (os.path.basename(path), number))
                continue
            if not clocks:
                findings.add(label, "no clock reaches %s (%s)" % (pin, cell))
                continue
            if CLOCK not in clocks:
                other += 1
                continue
            if len(clocks[CLOCK]) != 1:
                findings.add(label, "%s sees both transitions of one %s edge" % (pin, CLOCK))
                continue
            sinks[pin] = (cell,) + clocks[CLOCK][0]
    return sinks, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", nargs="*",
                        help="arrival files of the flat sessions (default: FOLDER/MODE.CORNER.arrivals.txt)")
    parser.add_argument("--folder", default=DEFAULT_FOLDER)
    parser.add_argument("--modes", nargs="+", default=["four_branch", "two_branch", "scan_shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()
    paths = args.arrivals or [os.path.join(args.folder, "%s.%s.arrivals.txt" % (mode, corner))
                              for mode in args.modes for corner in args.corners]

    findings = Findings()

    print("%s at its register and SRAM clock pins, flat; insertion is the latest late arrival, "
          "skew the spread of the mid arrivals" % CLOCK)
    print("%-24s %7s %7s %9s %7s  %s" % ("session", "sinks", "SRAMs", "insertion", "skew", "earliest / latest (mid)"))
    for path in paths:
        label = os.path.basename(path).replace(".arrivals.txt", "")
        if not os.path.exists(path):
            findings.add(label, "%s is missing" % path)
            continue
        sinks, other = read_arrivals(path, findings, label)
        if not sinks:
            findings.add(label, "no %s sink in %s" % (CLOCK, path))
            continue

        # The derates of the SDC widen early against late; skew takes the
        # midpoint, because on-chip variation is already in setup and hold
        middle = {pin: (early + late) / 2 for pin, (cell, early, late) in sinks.items()}
        insertion_pin = max(sinks, key=lambda pin: sinks[pin][2])
        insertion = sinks[insertion_pin][2]
        first = min(middle, key=middle.get)
        last = max(middle, key=middle.get)
        skew = middle[last] - middle[first]
        macros = sum(1 for cell, _, _ in sinks.values() if cell.startswith("RM_"))
        print("%-24s %7d %7d %9.3f %7.3f  %s %.3f / %s %.3f" % (
            label, len(sinks), macros, insertion, skew, first, middle[first], last, middle[last]))

        # Spread by level and kind of sink, to see which one sets the skew
        groups = {}
        for pin, time in middle.items():
            match = BRANCH.match(pin)
            kind = "SRAMs" if sinks[pin][0].startswith("RM_") else "flops"
            groups.setdefault((match.group(1) if match else "top", kind), []).append(time)
        for level in sorted({level for level, _ in groups}):
            print("    %-10s %s" % (level, ", ".join(
                "%s %.3f to %.3f" % (kind, min(groups[level, kind]), max(groups[level, kind]))
                for kind in ("flops", "SRAMs") if (level, kind) in groups)))
        if other:
            print("    %d register clock pins on other clocks" % other)
        if insertion > MAX_INSERTION:
            findings.add(label, "insertion delay %.3f ns at %s, over %.1f ns" % (insertion, insertion_pin, MAX_INSERTION))
        if skew > MAX_SKEW:
            findings.add(label, "skew %.3f ns between %s and %s, over %.1f ns" % (skew, first, last, MAX_SKEW))

    for label, text in findings:
        print("FAIL %-24s %s" % (label, text))
    if findings:
        print("check_clock_tree: FAIL, %d findings" % len(findings))
        return 1
    print("check_clock_tree: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
