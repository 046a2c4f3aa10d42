#!/usr/bin/env python3
"""Antenna ratios of a GDS, with a diode counted only from the metal that
joins it to the gate.

The kit's deck gives a gate credit for a diode that any metal reaches, so a
net whose diode joins only through a higher metal passes, although the lower
metals were etched before the diode was connected. The partition's abstract
carries no antenna values, so the router cannot see such nets across the
partition edge either. This check writes a stricter copy of the kit's
antenna deck into the output folder at run time and fails on any marker.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

# (pattern in the kit's deck, replacement, matches expected)
EDITS = [
    # Per layer, the ratio is zero once a diode is joined up to that layer
    (r"\{ var => eval\(layer\.to_s\) \}", '{ "d" => diode, var => eval(layer.to_s) }', 1),
    (r"area\(#\{var\}\) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area", 1),

    # No net takes the diode limits, so each is held to Ant.b and Ant.d
    (r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)", "put('has_diode', 0)", 1),

    # The rule tables stay where the kit keeps them
    (r"^( *)script_dir = .*$", None, 1),
]

LAST_STEP = "Executing rule Ant.i"


def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    for pattern, replacement, expected in EDITS:
        if replacement is None:
            replacement = f"\\1script_dir = '{kit_deck.parent}'"
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != expected:
            sys.exit(f"FAIL the kit's deck {kit_deck} has {count} matches of {pattern!r}, not {expected}: "
                     "its antenna evaluation has changed")
    out.write_text(text)


def markers(report):
    root = ET.parse(report).getroot()
    found = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        found[category] = found.get(category, 0) + 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck, its log and its report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("FAIL PDK_ROOT is not set")
    kit_deck = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not Path(args.gds).is_file():
        sys.exit(f"FAIL {args.gds} is missing")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    deck, log, report = out / "antenna_strict.drc", out / "antenna_strict.log", out / "antenna_strict.lyrdb"
    report.unlink(missing_ok=True)
    strict_deck(kit_deck, deck)

    start = time.time()
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report.resolve()}",
               "-rd", f"threads={args.threads}"]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    minutes = (time.time() - start) / 60
    if status != 0:
        sys.exit(f"FAIL klayout stopped with status {status} after {minutes:.1f} min; see {log}")
    if LAST_STEP not in log.read_text():
        sys.exit(f"FAIL the deck did not reach its last rule; see {log}")
    if not report.is_file():
        sys.exit(f"FAIL no report at {report}")

    found = markers(report)
    for category, count in sorted(found.items()):
        print(f"FAIL {category}: {count} markers")
    total = sum(found.values())
    print(f"{'FAIL' if total else 'PASS'} {total} antenna markers in {args.top} "
          f"({args.gds}), {minutes:.1f} min; report {report}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
