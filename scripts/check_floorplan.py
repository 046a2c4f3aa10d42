#!/usr/bin/env python3
"""Holds the placed partition and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW = os.path.join(ROOT, os.environ.get("BUILD", "build"), "ubc_branch", "flow")
DEFAULT_DEF = os.path.join(FLOW, "results", "ihp-sg13g2", "ubc_branch", "base", "3_place.def")
DEFAULT_RECORD = os.path.join(FLOW, "reports", "ihp-sg13g2", "ubc_branch", "base", "floorplan_size.json")
DEFAULT_CONFIG = os.path.join(ROOT, "flow", "ubc_branch", "config.mk")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

# Targets of the specification and the floorplan
START_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 0.5
MIN_HALO = 5.0
MIN_BAND = 100.0
PIN_ZONE = 240.0
SCAN_CHAINS = 4
MAX_CHAIN = 1600
MAX_FANOUT = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
SUPPLY_PIN_LAYER = "TopMetal1"
FIRST_STAGES = re.compile(r"first_stage|release_chain\W*0\W")
CLOCK_PORT = "clk_dsp"

# Cells by kind, for the chain and clock traces
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*|clkbuf)_\d+$")
INVERTERS = re.compile(r"sg13g2_(inv|clkinv)_\d+$")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+$")
FLOPS = re.compile(r"sg13g2_df\w+$")


class Findings:
    def __init__(self):
        self.items = []

    def add(self, rule, text):
        self.items.append((rule, text))


# Readers

def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    macros[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def def_statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def orient_rect(rect, orient):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orient]
    points = [turn(x, y) for x, y in corners]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["dbu"]
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in area.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale, site))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", statement)
        status = place.group(1) if place else "UNPLACED"
        location = None
        orient = None
        if place and place.group(2) is not None:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale)
            orient = place.group(4)
        components[words[1]] = {"master": words[2], "status": status,
                                "location": location, "orient": orient}
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            for layer, a, b, c, d in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                rect = orient_rect((int(a), int(b), int(c), int(d)), place.group(3))
                shapes.append((layer, tuple(value / scale for value in
                                            (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))))
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        pins[words[1]] = {"net": net, "use": use.group(1) if use else "SIGNAL",
                          "direction": direction.group(1) if direction else "",
                          "special": "+ SPECIAL" in statement, "shapes": shapes}
    design["pins"] = pins

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    design["nets"] = nets

    special_layers = set()
    for statement in def_statements(text, "SPECIALNETS"):
        # Vias are written as zero-width entries on their lower layer
        special_layers.update(layer for layer, width in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)", statement)
                              if int(width) > 0)
    design["special_layers"] = special_layers
    return design


# Geometry

def component_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def grow(box, by_x, by_y):
    return (box[0] - by_x, box[1] - by_y, box[2] + by_x, box[3] + by_y)


def row_height(design):
    ys = sorted({row[1] for row in design["rows"]})
    return min(b - a for a, b in zip(ys, ys[1:]))


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height(design))


# Checks

def chain_count(settings):
    # Chains of the one clock, from SCAN_CHAINS such as "clk_dsp:0-3"
    match = re.fullmatch(r"%s:(\d+)-(\d+)" % CLOCK_PORT, settings.get("SCAN_CHAINS", "").strip())
    return int(match.group(2)) - int(match.group(1)) + 1 if match else 0


def check_settings(settings, findings):
    if float(settings.get("BRANCH_START_UTILIZATION", "0")) != START_UTILIZATION:
        findings.add("utilization", "BRANCH_START_UTILIZATION is %s, the specification's starting "
                     "utilization is %g%%" % (settings.get("BRANCH_START_UTILIZATION"), START_UTILIZATION))
    for name in ("CORE_UTILIZATION", "CORE_AREA", "DIE_AREA", "BRANCH_FROZEN_CORE"):
        if settings.get(name):
            findings.add("utilization", "%s is set, so the core is not derived from the synthesized area" % name)

    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    if min(halo) < MIN_HALO:
        findings.add("keep-out", "MACRO_PLACE_HALO %s is under %g um" % (settings.get("MACRO_PLACE_HALO"), MIN_HALO))
    if float(settings.get("BRANCH_MACRO_BAND", "0")) < MIN_BAND:
        findings.add("band", "BRANCH_MACRO_BAND %s is under %g um" % (settings.get("BRANCH_MACRO_BAND"), MIN_BAND))
    if float(settings.get("BRANCH_PIN_ZONE", "0")) > PIN_ZONE:
        findings.add("pins", "BRANCH_PIN_ZONE %s is wider than %g um" % (settings.get("BRANCH_PIN_ZONE"), PIN_ZONE))

    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        findings.add("layers", "signal routing %s to %s leaves Metal1 to Metal5" % (low, high))
    elif high != "Metal5":
        findings.add("layers", "MAX_ROUTING_LAYER is %s, the partition routes up to Metal5" % high)

    if chain_count(settings) != SCAN_CHAINS:
        findings.add("chains", "SCAN_CHAINS is '%s', the partition has %d chains on %s"
                     % (settings.get("SCAN_CHAINS"), SCAN_CHAINS, CLOCK_PORT))
    if int(settings.get("SCAN_MAX_FLOPS", "0")) > MAX_CHAIN:
        findings.add("chains", "SCAN_MAX_FLOPS %s is over %d" % (settings.get("SCAN_MAX_FLOPS"), MAX_CHAIN))
    if "decap" in settings.get("FILL_CELLS", ""):
        findings.add("fill", "FILL_CELLS holds decap cells, which break rule M1.b")


def check_utilization(design, macros, record, settings, findings):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if record is not None:
        start = 100.0 * (record["synth_cell_area_um2"] + record["synth_macro_area_um2"]) / (
            record["core_width_um"] * record["core_height_um"])
        if abs(start - START_UTILIZATION) > UTILIZATION_TOLERANCE:
            findings.add("utilization", "starting utilization %.2f%%, not %g%%" % (start, START_UTILIZATION))
        for size, measured in (("core_width_um", core[2] - core[0]), ("core_height_um", core[3] - core[1])):
            if abs(record[size] - measured) > 0.01:
                findings.add("utilization", "%s is %.2f in the DEF and %.2f in the floorplan record"
                             % (size, measured, record[size]))
    placed = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                 for c in design["components"].values()
                 if not c["master"].startswith("sg13g2_fill") and not c["master"].startswith("sg13g2_decap"))
    return core, 100.0 * placed / core_area


def check_macros(design, macros, settings, core, findings):
    halo_x, halo_y = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    band = float(settings.get("BRANCH_MACRO_BAND", str(MIN_BAND)))
    blocks = {name: c for name, c in design["components"].items()
              if macros[c["master"]]["class"] == "BLOCK"}
    boxes = {}
    for name, component in sorted(blocks.items()):
        if component["status"] not in ("FIXED", "COVER") or component["location"] is None:
            findings.add("macros", "%s is %s, not fixed" % (name, component["status"]))
            continue
        if component["orient"] not in ("N", "FN"):
            findings.add("orientation", "%s is %s, so its pins do not face south" % (name, component["orient"]))
        box = component_box(component, macros)
        boxes[name] = box
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            findings.add("macros", "%s leaves the core" % name)

    # Halo free of cells and rows
    for name, box in boxes.items():
        keep_out = grow(box, halo_x - 0.01, halo_y - 0.01)
        for other, component in design["components"].items():
            if other in boxes or component["location"] is None:
                continue
            if macros[component["master"]]["class"] == "BLOCK":
                continue
            if overlaps(component_box(component, macros), keep_out):
                findings.add("keep-out", "cell %s lies in the halo of %s" % (other, name))
                break
        for row in design["rows"]:
            row_box = (row[0], row[1], row[2], row[1] + row_height(design))
            if overlaps(row_box, keep_out):
                findings.add("keep-out", "a row at y = %.2f runs through the halo of %s" % (row[1], name))
                break

    # Logic band below every pin edge, and the macros offset east and west
    for name, box in boxes.items():
        band_box = (box[0], box[1] - halo_y - band - halo_y, box[2], box[1])
        if band_box[1] < core[1] - 1e-6:
            findings.add("band", "%s has %.1f um below its pins to the core edge, less than a %g um band"
                         % (name, box[1] - core[1] - halo_y, band))
        for other, other_box in boxes.items():
            if other != name and overlaps(band_box, other_box):
                findings.add("band", "%s lies in the band below the pins of %s" % (other, name))
    order = sorted(boxes.items(), key=lambda item: -item[1][3])
    if order:
        top_name, top_box = order[0]
        if core[3] - top_box[3] > 3.78:
            findings.add("macros", "%s is not against the north edge of the core" % top_name)
    sides = []
    for name, box in order:
        if abs(box[0] - core[0]) < 0.01:
            sides.append("west")
        elif abs(box[2] - core[2]) < 0.01:
            sides.append("east")
        else:
            sides.append("middle")
            findings.add("band", "%s is flush with neither side of the core" % name)
    for (first, first_side), (second, second_side) in zip(zip([o[0] for o in order], sides),
                                                           zip([o[0] for o in order[1:]], sides[1:])):
        if first_side == second_side:
            findings.add("band", "%s and %s are both flush %s, so the bands do not join beside them"
                         % (first, second, first_side))
    return boxes


def check_pins(design, settings, findings):
    die = design["die"]
    centre = (die[0] + die[2]) / 2.0
    zone = float(settings.get("BRANCH_PIN_ZONE", str(PIN_ZONE))) / 2.0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {SUPPLY_PIN_LAYER}:
                findings.add("layers", "supply pin %s is on %s" % (name, ", ".join(sorted(layers))))
            continue
        if not pin["shapes"]:
            findings.add("pins", "pin %s is not placed" % name)
            continue
        for layer, rect in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                findings.add("layers", "pin %s is on %s" % (name, layer))
            if abs(rect[1] - die[1]) > 1e-3:
                findings.add("pins", "pin %s is not on the south edge" % name)
            elif rect[0] < centre - zone - 1e-3 or rect[2] > centre + zone + 1e-3:
                findings.add("pins", "pin %s lies outside the %.0f um zone in the middle of the south edge"
                             % (name, 2 * zone))


def check_layers(design, findings):
    extra = design["special_layers"] - SUPPLY_LAYERS
    if extra:
        findings.add("layers", "the grid has wires on %s" % ", ".join(sorted(extra)))


def build_connectivity(design, macros):
    driver = {}
    loads = defaultdict(list)
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = design["components"].get(component, {}).get("master")
            direction = macros.get(master, {}).get("pins", {}).get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    connected = defaultdict(dict)
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component != "PIN":
                connected[component][pin] = net
    return driver, loads, connected


def check_chains(design, macros, settings, findings):
    driver, loads, connected = build_connectivity(design, macros)
    components = design["components"]
    scan_flops = {name for name, c in components.items() if SCAN_FLOPS.match(c["master"])}
    plain_flops = [name for name, c in components.items() if FLOPS.match(c["master"])]
    if plain_flops:
        findings.add("chains", "%d flops are not scan flops, such as %s" % (len(plain_flops), plain_flops[0]))

    def fanout_cone(net, nets=None):
        # Pins reached from a net through buffers and inverters, with the
        # number of inversions on the way
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if nets is not None:
                nets.append(current)
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    found.append(("PIN", pin, inverted))
                    continue
                master = components[component]["master"]
                if BUFFERS.match(master) and connected[component].get("X"):
                    stack.append((connected[component]["X"], inverted))
                elif INVERTERS.match(master) and connected[component].get("Y"):
                    stack.append((connected[component]["Y"], inverted ^ 1))
                else:
                    found.append((component, pin, inverted))
        return found

    def followers(net):
        return [(component, pin, inverted) for component, pin, inverted in fanout_cone(net)
                if component == "PIN" or (component in scan_flops and pin == "SCD")]

    chains = chain_count(settings) or SCAN_CHAINS
    on_chain = set()
    lengths = []
    for chain in range(chains):
        start = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        if start not in design["pins"] or end not in design["pins"]:
            findings.add("chains", "the partition has no %s or %s" % (start, end))
            continue
        net = design["pins"][start]["net"]
        flops = []
        last = None
        while True:
            steps = [step for step in followers(net) if step[0] != "PIN" or step[1] == end]
            if len(steps) != 1:
                findings.add("chains", "chain %d forks or stops after %d flops (%s)"
                             % (chain, len(flops), ", ".join("%s/%s" % step[:2] for step in steps) or "no load"))
                break
            component, pin, inverted = steps[0]
            if inverted:
                findings.add("chains", "chain %d reaches %s/%s inverted" % (chain, component, pin))
            if component == "PIN":
                break
            if component in on_chain:
                findings.add("chains", "chain %d runs through %s twice" % (chain, component))
                break
            on_chain.add(component)
            flops.append(component)
            last = component
            net = connected[component].get("Q")
            if net is None:
                findings.add("chains", "chain %d stops at %s, whose Q is open" % (chain, component))
                break
        lengths.append(len(flops))
        if len(flops) > MAX_CHAIN:
            findings.add("chains", "chain %d holds %d flops, over %d" % (chain, len(flops), MAX_CHAIN))
        if last and FIRST_STAGES.search(last):
            findings.add("chains", "chain %d ends on the synchronizer stage %s" % (chain, last))
        end_net = design["pins"][end]["net"]
        end_driver = driver.get(end_net)
        if end_driver and components.get(end_driver[0], {}).get("master", "").startswith("sg13g2_tie"):
            findings.add("chains", "%s is still driven by a tie cell" % end)
    missing = scan_flops - on_chain
    if missing:
        findings.add("chains", "%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))

    # One clock domain: every scan flop is clocked from the clock port
    def clock_source(net, depth=0):
        source = driver.get(net)
        if source is None or depth > 64:
            return None
        component, pin = source
        if component == "PIN":
            return pin
        master = components[component]["master"]
        if CLOCK_GATES.match(master):
            return clock_source(connected[component].get("CLK"), depth + 1)
        if BUFFERS.match(master) or INVERTERS.match(master):
            return clock_source(connected[component].get("A"), depth + 1)
        return component
    sources = defaultdict(int)
    for flop in scan_flops:
        sources[clock_source(connected[flop].get("CLK"))] += 1
    for source, count in sources.items():
        if source != CLOCK_PORT:
            findings.add("chains", "%d scan flops are clocked from %s, not %s" % (count, source, CLOCK_PORT))

    # Scan enable through a buffer tree
    enable_net = design["pins"].get("scan_en", {}).get("net")
    tree = []
    cone = fanout_cone(enable_net, tree) if enable_net else []
    reached = sum(1 for component, pin, inverted in cone if pin == "SCE" and not inverted)
    for net in tree:
        if len(loads.get(net, [])) > MAX_FANOUT:
            findings.add("chains", "scan enable net %s has a fanout of %d, over %d"
                         % (net, len(loads[net]), MAX_FANOUT))
    if reached < len(scan_flops):
        findings.add("chains", "scan_en reaches %d of %d scan flops through buffers and inverter pairs" % (reached, len(scan_flops)))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=DEFAULT_DEF, help="placed DEF of ubc_branch")
    parser.add_argument("--config", default=DEFAULT_CONFIG, help="the flow's settings (config.mk)")
    parser.add_argument("--record", default=DEFAULT_RECORD,
                        help="floorplan size record of the flow, or 'none'")
    parser.add_argument("--lef", action="append", default=None, help="LEF files (default: the kit's)")
    args = parser.parse_args()

    lefs = args.lef or [os.path.join(PLATFORM, "lef", name) for name in (
        "sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x48_c2_bm_bist.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef")]
    for path in [args.def_file, args.config] + lefs:
        if not os.path.exists(path):
            print("check_floorplan: FAIL, %s is missing" % path)
            return 1

    findings = Findings()
    settings = read_config(args.config)
    macros = read_lefs(lefs)
    design = read_def(args.def_file)
    unknown = {c["master"] for c in design["components"].values()} - set(macros)
    if unknown:
        print("check_floorplan: FAIL, no LEF for %s" % ", ".join(sorted(unknown)))
        return 1
    record = None
    if args.record != "none":
        if not os.path.exists(args.record):
            print("check_floorplan: FAIL, %s is missing" % args.record)
            return 1
        with open(args.record) as handle:
            record = json.load(handle)

    check_settings(settings, findings)
    core, utilization = check_utilization(design, macros, record, settings, findings)
    boxes = check_macros(design, macros, settings, core, findings)
    check_pins(design, settings, findings)
    check_layers(design, findings)
    lengths = check_chains(design, macros, settings, findings)

    die = design["die"]
    print("die %.2f x %.2f um, core %.2f x %.2f um, %d macros, placed utilization %.1f%%"
          % (die[2] - die[0], die[3] - die[1], core[2] - core[0], core[3] - core[1], len(boxes), utilization))
    print("scan chains: %s flops" % ", ".join(str(length) for length in lengths))
    for rule, text in findings.items:
        print("FAIL %-12s %s" % (rule, text))
    if findings.items:
        print("check_floorplan: FAIL, %d findings" % len(findings.items))
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
