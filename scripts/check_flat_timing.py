#!/usr/bin/env python3
"""Judges the flat timing sessions of the top with its partitions."""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_FOLDER = os.path.join(ROOT, os.environ.get("BUILD", "build"), "checks", "flat")
MODES = ["four_branch", "two_branch", "scan_shift"]
CORNERS = ["slow", "fast"]

# Tie cell outputs drive constants, so a net without parasitics there is not timed
TIE_PINS = re.compile(r"/L_(HI|LO)$")


class Findings:
    def __init__(self):
        self.items = []

    def add(self, label, text):
        self.items.append((label, text))


def read_record(path):
    record = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) == 2:
                record[words[0]] = words[1].strip()
    return record


def worst_path(path, label, kind, findings):
    with open(path) as handle:
        try:
            checks = json.load(handle)["checks"]
        except (ValueError, KeyError) as error:
            findings.add(label, "%s cannot be read: %s" % (os.path.basename(path), error))
            return None
    if not checks:
        findings.add(label, "no %s path is timed" % kind)
        return None
    worst = None
    for check in checks:
        slack = check.get("slack")
        if not isinstance(slack, (int, float)):
            findings.add(label, "%s path to %s has no slack" % (kind, check.get("endpoint")))
            continue
        if worst is None or slack < worst["slack"]:
            worst = check
    return worst


def unconstrained(path, label, findings):
    # The report is empty on a clean design. Otherwise each warning line
    # counts its pins, and the pins follow one a line.
    groups = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text.startswith("Warning:") or not groups:
                groups.append((text, []))
            else:
                groups[-1][1].append(text)
    ends = 0
    for warning, pins in groups:
        count = re.search(r"There (?:are|is) (\d+)", warning)
        ends += int(count.group(1)) if count else max(len(pins), 1)
        findings.add(label, "%s %s" % (warning, ", ".join(pins[:5]) + (" ..." if len(pins) > 5 else "")))
    return ends


def annotation(path, label, findings):
    counts = {}
    ties = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            match = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", text)
            if match:
                counts[match.group(2)] = int(match.group(1))
            elif re.fullmatch(r"\S+", text):
                if TIE_PINS.search(text):
                    ties += 1
                else:
                    findings.add(label, "no parasitics on the net of %s" % text)
            else:
                findings.add(label, "unparsed line in %s: %s" % (os.path.basename(path), text))
    if set(counts) != {"unannotated", "partially unannotated"}:
        findings.add(label, "%s lacks its counts" % os.path.basename(path))
    return ties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", default=DEFAULT_FOLDER, help="output folder of the sessions")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()

    findings = Findings()
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            label = "%s/%s" % (mode, corner)
            prefix = os.path.join(args.folder, "%s.%s" % (mode, corner))
            names = ["session.txt", "setup.json", "hold.json", "unconstrained.txt", "annotation.txt"]
            missing = [name for name in names if not os.path.exists("%s.%s" % (prefix, name))]
            if missing:
                findings.add(label, "the session left no %s" % ", ".join(missing))
                continue

            record = read_record(prefix + ".session.txt")
            if record.get("mode") != mode or record.get("corner") != corner:
                findings.add(label, "the session record names %s/%s" % (record.get("mode"), record.get("corner")))
            setup = worst_path(prefix + ".setup.json", label, "setup", findings)
            hold = worst_path(prefix + ".hold.json", label, "hold", findings)
            open_ends = unconstrained(prefix + ".unconstrained.txt", label, findings)
            ties = annotation(prefix + ".annotation.txt", label, findings)
            for kind, worst in (("setup", setup), ("hold", hold)):
                if worst is not None and worst["slack"] < 0:
                    findings.add(label, "%s slack %.3f ns (%s), %s to %s"
                                 % (kind, worst["slack"] * 1e9, worst["path_group"],
                                    worst["startpoint"], worst["endpoint"]))
            rows.append((mode, corner, setup, hold, open_ends, ties, record.get("instances", "?")))

    print("flat timing of ubc_top with its partitions, from %s" % args.folder)
    print("%-12s %-5s %10s %10s %6s  %s" % ("mode", "corner", "setup ns", "hold ns", "open", "worst setup endpoint"))
    for mode, corner, setup, hold, open_ends, ties, instances in rows:
        print("%-12s %-5s %10s %10s %6d  %s" % (
            mode, corner,
            "%.3f" % (setup["slack"] * 1e9) if setup else "-",
            "%.3f" % (hold["slack"] * 1e9) if hold else "-",
            open_ends, setup["endpoint"] if setup else "-"))
    if rows:
        print("instances per session: %s; tie cell outputs without parasitics: %s"
              % (", ".join(sorted({row[6] for row in rows})), ", ".join(sorted({str(row[5]) for row in rows}))))
    for label, text in findings.items:
        print("FAIL %-18s %s" % (label, text))
    if findings.items:
        print("check_flat_timing: FAIL, %d findings" % len(findings.items))
        return 1
    print("check_flat_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
