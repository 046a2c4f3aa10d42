#!/usr/bin/env python3
"""Compare the worst slack of each hand-off SDC with the sign-off run."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# Tie cells drive constants, which need no parasitics
TIE_PINS = re.compile(r"/L_(LO|HI)$")


def signoff_slack(report):
    slacks = [float(match) for match in re.findall(r"^\s*(-?\d+\.\d+)\s+slack \(", report.read_text(), re.M)]
    if not slacks:
        raise ValueError(f"no slack in {report}")
    return min(slacks)


def read_result(path):
    fields = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        fields[key] = value.split()
    for key in ("setup", "hold", "unconstrained", "unannotated"):
        if key not in fields:
            raise ValueError(f"{path} has no {key} line")
    return fields


def judge(case, args):
    level, mode, corner = case.split(".")
    result = read_result(args.results / f"{case}.txt")
    timing = args.signoff / level / "timing" / mode / CORNERS[corner]
    faults = []
    figures = []
    for side in ("setup", "hold"):
        mine = float(result[side][0])
        theirs = signoff_slack(timing / f"{side}.rpt")
        figures.append(f"{side} {mine:+.4f} (sign-off {theirs:+.4f})")
        if abs(mine - theirs) > args.tolerance:
            faults.append(f"{side} off by {(mine - theirs) * 1000:+.1f} ps")
    unconstrained = int(result["unconstrained"][0])
    if unconstrained:
        faults.append(f"{unconstrained} unconstrained endpoints, such as {' '.join(pin.strip('{}') for pin in result['unconstrained'][1:3])}")
    bare = [pin for pin in result["unannotated"][1:] if not TIE_PINS.search(pin)]
    if int(result["unannotated"][0]) != len(result["unannotated"]) - 1 or bare:
        faults.append(f"drivers without parasitics: {' '.join(bare) or result['unannotated'][0]}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} {level} {mode} {corner}: {', '.join(figures)}{'; ' if faults else ''}{'; '.join(faults)}")
    return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=Path, required=True, help="folder of the timing sessions")
    parser.add_argument("--signoff", type=Path, required=True, help="folder that holds each level's sign-off run")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    parser.add_argument("cases", nargs="+", help="LEVEL.MODE.CORNER")
    args = parser.parse_args()

    passed = True
    for case in args.cases:
        try:
            passed &= judge(case, args)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL {case}: {error}")
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
