#!/usr/bin/env python3
"""Static IR drop of both levels together, per rail, against 2% of the supply at 1.25 times the workload's power."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, os.environ.get("BUILD", "build"))
LIMIT_PCT = 2.0
POWER_SCALE = 1.25
RAILS = {
    "VDD_AON": ("VDD", ["u_branch0", "u_branch1"]),
    "VDD_SW": ("VDD", ["u_branch2", "u_branch3"]),
    "VSS": ("VSS", ["u_branch0", "u_branch1", "u_branch2", "u_branch3"]),
}
GROUNDS = {"VSS"}


class Findings(list):
    def add(self, text):
        self.append(text)


def read_run(folder, findings):
    """Drop of each net (percent, mV, where) and the power corner of one sign-off run."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        findings.add("%s is missing" % path)
        return None
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    drops = {}
    for item in checks.get("ir", {}).get("items", []):
        net = item.get("name", "").removeprefix("drop/")
        match = re.match(r"(\S+) % .*?, (\S+) mV at (.*)$", item.get("text", ""))
        if not item.get("name", "").startswith("drop/") or not match:
            findings.add("%s: ir item %s cannot be read: %s" % (path, item.get("name"), item.get("text")))
            continue
        drops[net] = (float(match.group(1)), float(match.group(2)), match.group(3))
    corner = None
    for item in checks.get("power", {}).get("items", []):
        match = re.search(r"corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and match:
            corner = match.group(1)
    power = report.get("figures", {}).get("power_mw")
    return {"name": report.get("name"), "drops": drops, "corner": corner, "power_mw": power, "folder": folder}


def voltage_at(folder, net, instances, findings):
    """Worst voltage that the top's analysis gives at each partition's pins on the net."""
    path = os.path.join(folder, "ir", "%s.voltage.csv" % net)
    if not os.path.exists(path):
        findings.add("%s is missing" % path)
        return {}
    worst = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row.get("Instance") in instances:
                voltage = float(row["Voltage"])
                pick = max if net in GROUNDS else min
                worst[row["Instance"]] = pick(voltage, worst.get(row["Instance"], voltage))
    for instance in instances:
        if instance not in worst:
            findings.add("%s gives no voltage at the pins of %s" % (path, instance))
    return worst


def budget(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle).get("limits", {}).get("ir_drop_pct")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--branch-run", default=os.path.join(BUILD, "signoff", "ubc_branch"),
                        help="output folder of the partition's sign-off run")
    parser.add_argument("--top-run", default=os.path.join(BUILD, "signoff", "ubc_top"),
                        help="output folder of the top's sign-off run")
    parser.add_argument("--branch-limits", default=os.path.join(ROOT, "signoff", "ubc_branch.limits.toml"))
    parser.add_argument("--top-limits", default=os.path.join(ROOT, "signoff", "ubc_top.limits.toml"))
    args = parser.parse_args()

    findings = Findings()
    branch = read_run(args.branch_run, findings)
    top = read_run(args.top_run, findings)
    if branch is None or top is None:
        for text in findings:
            print("FAIL %s" % text)
        print("check_ir_split: FAIL, %d findings" % len(findings))
        return 1

    for label, run in (("partition", branch), ("top", top)):
        power = "%.1f mW" % run["power_mw"] if isinstance(run["power_mw"], (int, float)) else "no power figure"
        print("%s run %s: %s at %s" % (label, run["folder"], power, run["corner"]))
    print("each level's own budget at the workload's power: partition %s%%, top %s%%"
          % (budget(args.branch_limits), budget(args.top_limits)))
    if branch["corner"] is None or branch["corner"] != top["corner"]:
        findings.add("the runs were analysed at corners %s and %s" % (branch["corner"], top["corner"]))
    volts = re.search(r"_(\d+)p(\d+)V_", top["corner"] or "")
    supply = float("%s.%s" % volts.groups()) if volts else None
    if supply is None:
        findings.add("no supply voltage in the corner name %s" % top["corner"])

    # The partition's own drop adds to the top's drop at the partition's
    # supply pins, where the top's grid feeds it. The rail's worst is that sum
    # or the top's worst anywhere, whichever is larger. Static drop scales
    # with current, so 1.25 times the power gives 1.25 times the drop.
    print("combined: the partition's drop on top of the top's drop at that partition's supply pins, or the "
          "top's worst on the rail if larger, times %.2f" % POWER_SCALE)
    print("rail      top worst  top at pins  partition  sum at workload  x%.2f  (%% of supply, limit %.1f)"
          % (POWER_SCALE, LIMIT_PCT))
    for rail, (inner, instances) in RAILS.items():
        if rail not in top["drops"]:
            findings.add("the top's run has no drop on %s" % rail)
            continue
        if inner not in branch["drops"]:
            findings.add("the partition's run has no drop on %s" % inner)
            continue
        top_pct, _, top_where = top["drops"][rail]
        worst = voltage_at(args.top_run, rail, instances, findings)
        if not worst or supply is None:
            continue
        drops = {instance: 100.0 * ((voltage if rail in GROUNDS else supply - voltage) / supply)
                 for instance, voltage in worst.items()}
        at_pins = max(drops, key=drops.get)
        inner_pct = branch["drops"][inner][0]
        combined = max(drops[at_pins] + inner_pct, top_pct)
        scaled = POWER_SCALE * combined
        print("%-8s %9.3f  %11.3f  %9.3f  %15.3f  %5.3f   top worst at %s, pins of %s"
              % (rail, top_pct, drops[at_pins], inner_pct, combined, scaled, top_where, at_pins))
        if scaled > LIMIT_PCT:
            findings.add("%s drops %.3f%% at %.2f times the workload's power, over %.1f%%"
                         % (rail, scaled, POWER_SCALE, LIMIT_PCT))

    for text in findings:
        print("FAIL %s" % text)
    if findings:
        print("check_ir_split: FAIL, %d findings" % len(findings))
        return 1
    print("check_ir_split: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
