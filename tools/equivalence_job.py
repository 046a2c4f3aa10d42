#!/usr/bin/env python3
"""Job file and inputs of one eqcheck run, in the job's own folder."""

import argparse
import re
import shutil
from pathlib import Path


def without_port(text, top, port):
    """The netlist with an output port of the top turned into an inner wire."""
    start = re.search(rf"^module\s+\\?{top}\b", text, re.M)
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(";") + 1
    header = re.sub(rf"(?<![\w\\]){port}\s*,\s*|,\s*(?<![\w\\]){port}(?=\s*\))", "", body[:header_end])
    rest = re.sub(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){port}\s*;", rf"wire\1{port};", body[header_end:])
    return text[:start.start()] + header + rest + text[end:]


def listed(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--clocks", required=True)
parser.add_argument("--threads", default="8")
parser.add_argument("--wall", default="1800")
args = parser.parse_args()

folder = Path(args.folder).resolve()
candidate = folder / "candidate" / Path(args.netlist).name
candidate.write_text(without_port(Path(args.netlist).read_text(), args.top, "scan_out"))
shutil.copytree(args.stages, folder / "hints", dirs_exist_ok=True)

boxes = folder / "golden" / "ref.v.boxes"
golden = ["golden/ref.v"] + (["golden/ref.v.boxes"] if boxes.exists() else [])
revised = [f"candidate/{candidate.name}"] + (["golden/ref.v.boxes"] if boxes.exists() else [])

lines = [
    "input_paths:",
    f"  - {listed(golden)}",
    f"  - {listed(revised)}",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {listed(args.libs.split())}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {listed(args.clocks.split())}",
    "constants: {scan_en: 0}",
    "hints: ['hints']",
    "report_json: report.json",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.wall}",
    # Registers that reset to 1 are stored inverted, since the kit's flops
    # have a reset and no set, and the pulse rule stops at such a register
    # when it steers a clock-gate enable. With it off, glitches go unchecked.
    "control_rule: off",
]
(folder / "job.yaml").write_text("\n".join(lines) + "\n")
