#!/usr/bin/env python3
"""Supply split of the top's power with the pair off, from sign-off's power run."""

import argparse
import csv
import json
import sys
from pathlib import Path


def fail(message):
    print(f"power_pair_off: FAIL {message}")
    sys.exit(1)


def figures(run):
    report = Path(run) / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    data = json.loads(report.read_text())
    values = data.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(values.get(name), (int, float)):
            fail(f"{report} has no {name}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-run", required=True, help="sign-off run of ubc_top-pair_off")
    parser.add_argument("--branch-run", required=True, help="sign-off run of ubc_branch")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--off", type=int, default=2)
    args = parser.parse_args()

    top = figures(args.top_run)
    branch_mw = figures(args.branch_run)["power_mw"]

    # Each partition is a macro at the partition's own sign-off power; the
    # instance list holds the top's cells and SRAMs
    table = Path(args.top_run) / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"{table} is missing")
    cells_mw = 0.0
    srams_mw = 0.0
    rows = 0
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                watts = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                fail(f"{table}: unreadable row {row}")
            rows += 1
            if row["cell"] == "ubc_branch":
                continue
            if row["cell"].startswith("RM_IHPSG13"):
                srams_mw += 1e3 * watts
            else:
                cells_mw += 1e3 * watts
    if rows == 0:
        fail(f"{table} has no instance")

    # The parts must add up to sign-off's total
    total = cells_mw + srams_mw + args.partitions * branch_mw
    if abs(total - top["power_mw"]) > 0.01 * top["power_mw"]:
        fail(f"the parts give {total:.2f} mW and sign-off {top['power_mw']:.2f} mW")

    on = args.partitions - args.off
    aon = cells_mw + srams_mw + on * branch_mw
    print(f"sign-off total {top['power_mw']:.2f} mW with every partition at {branch_mw:.2f} mW")
    print(f"top cells {cells_mw:.2f} mW, top SRAMs {srams_mw:.2f} mW, {on} partitions on {on * branch_mw:.2f} mW")
    print(f"power_pair_off: VDD_AON {aon:.2f} mW, VDD_SW off")


if __name__ == "__main__":
    main()
