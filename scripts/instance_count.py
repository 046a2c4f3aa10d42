#!/usr/bin/env python3
"""Instance count of the routed design, by kind, from the final DEFs."""

import argparse
import re
import sys
from collections import Counter

KINDS = [
    ("SRAMs", r"^RM_IHPSG13_"),
    ("registers and latches", r"^sg13g2_(s?dfr|s?df|dll|dlh)"),
    ("clock gates", r"^sg13g2_s?lgcp"),
    ("buffers and inverters", r"^sg13g2_(buf|inv)_"),
    ("delay cells", r"^sg13g2_dlygate"),
    ("tie cells", r"^sg13g2_tie(hi|lo)"),
    ("other logic", r"^sg13g2_"),
]
PHYSICAL = r"^sg13g2_(fill|decap|antennanp)"


class CountError(Exception):
    pass


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CountError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(entries) != declared:
        raise CountError(f"{path}: COMPONENTS says {declared}, {len(entries)} read")
    return entries


def classify(entries, partition, path):
    kinds = Counter()
    physical = Counter()
    partitions = 0
    for name, master in entries:
        if master == partition:
            partitions += 1
        elif re.match(PHYSICAL, master):
            physical[re.match(r"^sg13g2_([a-z]+)", master).group(1)] += 1
        else:
            for kind, pattern in KINDS:
                if re.match(pattern, master):
                    kinds[kind] += 1
                    break
            else:
                raise CountError(f"{path}: instance {name} of unknown master {master}")
    return kinds, physical, partitions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", default="ubc_branch")
    parser.add_argument("--copies", type=int, default=4)
    args = parser.parse_args()

    try:
        part_kinds, part_physical, nested = classify(
            read_components(args.partition_def), args.partition, args.partition_def)
        top_kinds, top_physical, copies = classify(
            read_components(args.top_def), args.partition, args.top_def)
        if nested:
            raise CountError(f"{args.partition_def}: holds {nested} instances of {args.partition}")
        if copies != args.copies:
            raise CountError(f"{args.top_def}: {copies} instances of {args.partition}, {args.copies} expected")
    except (OSError, CountError) as error:
        print(f"instance_count: ERROR {error}")
        return 1

    total = Counter()
    print(f"{'kind':24s} {'partition':>10s} {'top':>8s} {'design':>8s}")
    for kind, _ in KINDS:
        design = args.copies * part_kinds[kind] + top_kinds[kind]
        total["cells"] += design
        print(f"{kind:24s} {part_kinds[kind]:10,d} {top_kinds[kind]:8,d} {design:8,d}")
    part_sum = sum(part_kinds.values())
    top_sum = sum(top_kinds.values())
    print(f"{'instances':24s} {part_sum:10,d} {top_sum:8,d} {total['cells']:8,d}")
    for kind in sorted(set(part_physical) | set(top_physical)):
        design = args.copies * part_physical[kind] + top_physical[kind]
        print(f"{'physical only: ' + kind:24s} {part_physical[kind]:10,d} {top_physical[kind]:8,d} {design:8,d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
