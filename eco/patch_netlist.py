#!/usr/bin/env python3
"""Functional patch of a routed database from a resynthesized netlist.

Reads the flat netlist of the patched RTL and a dump of the routed database,
takes the fan-in cone of every new register and of each changed register
from the netlist, and writes the edits as a Tcl script: new nets and cells,
their connections to the nets of the database, clock and scan hook-up, the
changed registers' inputs, and the gates left dead. Registers keep their
names, so a cone ends at a register, a port, a macro pin or a net that also
feeds a register of the database.
"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict

CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
MAX_FANOUT = 8
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def fail(message):
    print(f"patch_netlist: error: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """Name without escapes, for matching netlist and database."""
    return name.replace("\\", "")


def tcl_quote(text):
    return "{" + text + "}"


# Flat netlist
def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ident = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if not match:
                fail(f"unparsed port line: {statement[:80]}")
            names = [n.strip() for n in match.group(5).split(",")]
            for name in names:
                name = plain(name.strip())
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(low, high), max(low, high) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if head == "wire":
            continue
        if head == "assign":
            fail(f"assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(" + ident + r")\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        master, name, pins = match.group(1), plain(match.group(2).strip()), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + ident + r")?\s*\)", pins, re.S):
            if net:
                if net.startswith("1'b") or net.startswith("1'h"):
                    fail(f"constant on {name}/{pin}")
                connections[pin] = plain(net.strip())
        instances[name] = (master, connections)
    return ports, instances


# Database dump
def parse_dump(path):
    insts = {}
    pins = defaultdict(dict)
    masters = defaultdict(dict)
    bterms = {}
    nets = defaultdict(list)
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "I":
            name, master, x, y, status, supply = fields[1:7]
            insts[plain(name)] = {"name": name, "master": master, "x": int(x), "y": int(y),
                                  "status": status, "supply": supply}
        elif kind == "P":
            inst, pin, io, net = fields[1:5]
            pins[plain(inst)][pin] = net
            if net != "-":
                nets[net].append((plain(inst), pin, io))
        elif kind == "M":
            masters[fields[1]][fields[2]] = fields[3]
        elif kind == "B":
            bterms[fields[1]] = fields[2]
        else:
            fail(f"unknown dump line: {line.strip()}")
    return insts, pins, masters, bterms, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--changed", nargs="*", default=[], help="registers whose next state changed")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    ports, new = parse_netlist(args.netlist)
    insts, db_pins, masters, bterms, db_nets = parse_dump(args.dump)
    for master, _ in new.values():
        if master not in masters:
            fail(f"master {master} of the netlist is not in the database's libraries")

    def io_of(master, pin):
        return masters[master].get(pin)

    def is_sequential(master):
        return bool(CLOCK_PINS & set(masters[master])) or master.startswith("RM_") or master == "ubc_branch"

    # Drivers and loads of the netlist
    driver = {}
    loads = defaultdict(list)
    for name, (master, connections) in new.items():
        for pin, net in connections.items():
            if io_of(master, pin) == "OUTPUT":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("<port>", port)

    def db_fanout(net):
        return sum(1 for _, _, io in db_nets[net] if io != "OUTPUT")

    def db_location(inst):
        record = insts[inst]
        return record["x"], record["y"]

    # New registers and changed registers
    new_registers = [n for n, (m, _) in new.items() if is_sequential(m) and n not in insts]
    for name in args.changed:
        if name not in new or name not in insts:
            fail(f"changed register {name} is not in both netlist and database")
    if not new_registers and not args.changed:
        fail("nothing to patch")

    # Cones, traced from each register input that is not a clock
    new_cells = {}          # netlist name -> master
    boundary = {}           # netlist net -> candidate database nets with a place
    internal_nets = set()   # netlist nets that become new nets
    work = []
    for name in new_registers:
        master, connections = new[name]
        new_cells[name] = master
        for pin, net in connections.items():
            if io_of(master, pin) == "OUTPUT":
                internal_nets.add(net)
            elif pin not in CLOCK_PINS:
                work.append(net)
    for name in args.changed:
        work.append(new[name][1]["D"])

    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            fail(f"net {net} has no driver in the netlist")
        inst, pin = source
        if inst == "<port>":
            if pin not in bterms:
                fail(f"port {pin} is not in the database")
            boundary[net] = [(bterms[pin], None)]
            continue
        master = new[inst][0]
        if inst in new_cells:
            internal_nets.add(net)
            continue
        if is_sequential(master):
            if inst not in insts:
                fail(f"register {inst} is in neither the database nor the new registers")
            db_net = db_pins[inst].get(pin, "-")
            if db_net == "-":
                boundary[net] = [(f"{args.prefix}open_{len(boundary)}", (inst, pin))]
            else:
                boundary[net] = [(db_net, db_location(inst))]
            continue
        # a net that also feeds a register of the database is taken from there
        equals = []
        for load, load_pin in loads[net]:
            if load in insts and load not in args.changed and is_sequential(new[load][0]) \
                    and load_pin not in CLOCK_PINS and db_pins[load].get(load_pin, "-") != "-":
                equals.append((db_pins[load][load_pin], db_location(load)))
        if equals:
            boundary[net] = equals
            continue
        new_cells[inst] = master
        internal_nets.add(net)
        for in_pin, in_net in new[inst][1].items():
            if io_of(master, in_pin) != "OUTPUT":
                work.append(in_net)

    # Places: anchored at the database cells of the boundary, relaxed over
    # the new cells
    anchors = defaultdict(list)
    for net, candidates in boundary.items():
        places = [place for _, place in candidates if isinstance(place, tuple) and len(place) == 2
                  and isinstance(place[0], int)]
        for load, _ in loads[net]:
            if load in new_cells:
                anchors[load].extend(places[:1] if places else [])
    for name in new_registers:
        master, connections = new[name]
        for pin in CLOCK_PINS & set(connections):
            siblings = [l for l, p in loads[connections[pin]] if l in insts and p == pin]
            if siblings:
                xs = [insts[s]["x"] for s in siblings]
                ys = [insts[s]["y"] for s in siblings]
                anchors[name].append((sum(xs) // len(xs), sum(ys) // len(ys)))
    place = {}
    for name in new_cells:
        if anchors[name]:
            place[name] = (sum(x for x, _ in anchors[name]) / len(anchors[name]),
                           sum(y for _, y in anchors[name]) / len(anchors[name]))
    neighbours = defaultdict(set)
    for net in internal_nets:
        members = [i for i, _ in loads[net] if i in new_cells]
        if net in driver and driver[net][0] in new_cells:
            members.append(driver[net][0])
        for a in members:
            for b in members:
                if a != b:
                    neighbours[a].add(b)
    for _ in range(50):
        for name in new_cells:
            points = list(anchors[name]) + [place[n] for n in neighbours[name] if n in place]
            if points:
                place[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    for name in new_cells:
        if name not in place:
            fail(f"no place for {name}")

    # Cells that converge on one spot are spread over slots of about a
    # flop's width and a row, nearest first, so that legalizing moves them
    # little
    slot_x, slot_y = 4800, 3780
    taken = set()
    for name in sorted(new_cells, key=lambda n: (place[n][1], place[n][0], n)):
        x, y = place[name]
        home = (round(x / slot_x), round(y / slot_y))
        ring = 0
        while True:
            slots = [(home[0] + dx, home[1] + dy) for dx in range(-ring, ring + 1) for dy in range(-ring, ring + 1)
                     if max(abs(dx), abs(dy)) == ring and (home[0] + dx, home[1] + dy) not in taken]
            if slots:
                slot = min(slots, key=lambda s: (math.hypot(s[0] * slot_x - x, s[1] * slot_y - y), s))
                taken.add(slot)
                place[name] = (slot[0] * slot_x, slot[1] * slot_y)
                break
            ring += 1

    # Names of new cells and nets in the database
    def db_escape(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    cell_name = {}
    gate_count = 0
    for name in sorted(new_cells):
        if name in new_registers:
            cell_name[name] = db_escape(name)
        else:
            gate_count += 1
            cell_name[name] = f"{args.prefix}g{gate_count}"
    net_name = {}
    for index, net in enumerate(sorted(internal_nets), 1):
        net_name[net] = f"{args.prefix}n{index}"

    def buffered(net, place):
        """The net and the nets of its buffer tree, which carry the same value."""
        found = [(net, place)]
        index = 0
        while index < len(found):
            current = found[index][0]
            index += 1
            found.extend(split_nets[current])
            for inst, pin, io in db_nets[current]:
                if io == "OUTPUT" or inst not in insts:
                    continue
                if re.match(r"sg13g2_buf_\d+$", insts[inst]["master"]):
                    output = db_pins[inst].get("X", "-")
                    if output != "-" and output not in [n for n, _ in found]:
                        found.append((output, db_location(inst)))
        return found

    def choose(candidates, near):
        """Nearest candidate net, or net of its buffer tree, with spare fanout."""
        located = []
        for n, p in candidates:
            if isinstance(p, tuple) and len(p) == 2 and isinstance(p[0], int):
                located.extend(buffered(n, p))
            else:
                located.extend((m, p) for m, _ in buffered(n, None))
        def distance(item):
            if item[1] is None:
                return 0.0
            return math.hypot(item[1][0] - near[0], item[1][1] - near[1])
        spare = [c for c in located if db_fanout(c[0]) + added_load[c[0]] < MAX_FANOUT]
        if spare:
            chosen = min(spare, key=distance)[0]
        else:
            chosen = split(min(located, key=distance)[0], near)
        added_load[chosen] += 1
        return chosen

    def split(net, near):
        """A new buffer on a full net takes over its two loads nearest the new cell."""
        movable = [(i, p) for i, p, io in db_nets[net] if io != "OUTPUT" and i in insts
                   and (i, p) not in moved and p not in CLOCK_PINS]
        if len(movable) < 2:
            fail(f"net {net} is full and has no loads to move")
        movable.sort(key=lambda item: math.hypot(insts[item[0]]["x"] - near[0], insts[item[0]]["y"] - near[1]))
        splits.append(net)
        buffer = f"{args.prefix}buf_{len(splits)}"
        output = f"{args.prefix}bn_{len(splits)}"
        lines.append(f"eco_net_create {tcl_quote(output)}")
        lines.append(f"eco_inst_create {buffer} sg13g2_buf_2 {int(near[0])} {int(near[1])}")
        lines.append(f"eco_connect {buffer} A {tcl_quote(net)}")
        lines.append(f"eco_connect {buffer} X {tcl_quote(output)}")
        for inst, pin in movable[:2]:
            lines.append(f"eco_connect {tcl_quote(insts[inst]['name'])} {pin} {tcl_quote(output)}")
            moved.add((inst, pin))
        added_load[net] -= 1
        added_load[output] += 2
        split_nets[net].append((output, (int(near[0]), int(near[1]))))
        touched.update([net, output])
        record["new_buffers"].append(buffer)
        new_cell_names.append(buffer)
        return output

    lines = ["# Generated by eco/patch_netlist.py from the patched netlist and the routed database", ""]
    record = {"new_registers": [], "new_gates": [], "new_clock_buffers": [], "new_tie_cells": [],
              "removed": [], "touched_nets": [], "changed_registers": list(args.changed), "scan": []}
    touched = set()
    added_load = defaultdict(int)
    split_nets = defaultdict(list)
    splits = []
    moved = set()
    new_cell_names = []
    record["new_buffers"] = []

    def net_for(net, near):
        if net in net_name:
            return net_name[net]
        candidates = boundary[net]
        if isinstance(candidates[0][1], tuple) and len(candidates[0][1]) == 2 and isinstance(candidates[0][1][0], str):
            return candidates[0][0]
        return choose(candidates, near)

    lines.append("set eco_new_nets {}")
    for net in sorted(internal_nets):
        lines.append(f"eco_net_create {tcl_quote(net_name[net])}")
    opened = {}
    for net, candidates in boundary.items():
        name, place_or_pin = candidates[0]
        if isinstance(place_or_pin, tuple) and len(place_or_pin) == 2 and isinstance(place_or_pin[0], str):
            inst, pin = place_or_pin
            lines.append(f"eco_net_create {tcl_quote(name)}")
            lines.append(f"eco_connect {tcl_quote(insts[inst]['name'])} {pin} {tcl_quote(name)}")
            opened[net] = name

    # Cells and their data pins
    for name in sorted(new_cells):
        master = new_cells[name]
        final_master = SCAN_TWIN.get(master, master) if name in new_registers else master
        if name in new_registers and master not in SCAN_TWIN:
            fail(f"new register {name} ({master}) has no scan twin")
        x, y = place[name]
        lines.append(f"eco_inst_create {tcl_quote(cell_name[name])} {final_master} {int(x)} {int(y)}")
        kind = "new_registers" if name in new_registers else ("new_tie_cells" if "tie" in master else "new_gates")
        record[kind].append(cell_name[name])
        for pin, net in sorted(new[name][1].items()):
            if pin in CLOCK_PINS and name in new_registers:
                continue
            target = net_for(net, (x, y))
            touched.add(target)
            lines.append(f"eco_connect {tcl_quote(cell_name[name])} {pin} {tcl_quote(target)}")

    # Changed registers take the new cones
    for name in args.changed:
        net = new[name][1]["D"]
        target = net_for(net, db_location(name))
        old = db_pins[name]["D"]
        touched.update([target, old])
        lines.append(f"eco_disconnect {tcl_quote(insts[name]['name'])} D")
        lines.append(f"eco_connect {tcl_quote(insts[name]['name'])} D {tcl_quote(target)}")

    # Clocks: a leaf of the register's own clock with spare fanout, or a new
    # leaf buffer on the parent net of the nearest leaf
    buffers = 0
    for name in sorted(new_registers):
        master, connections = new[name]
        x, y = place[name]
        for pin in sorted(CLOCK_PINS & set(connections)):
            siblings = [l for l, p in loads[connections[pin]] if l in insts and p == pin
                        and db_pins[l].get(pin, "-") != "-"]
            if not siblings:
                fail(f"no register of the database shares the clock of {name}")
            leaves = {}
            for sibling in siblings:
                leaf = db_pins[sibling][pin]
                leaves.setdefault(leaf, db_location(sibling))
            def load_count(leaf):
                return db_fanout(leaf) + added_load[leaf]
            ranked = sorted(leaves.items(), key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y))
            spare = [leaf for leaf, p in ranked[:6] if load_count(leaf) < MAX_FANOUT]
            if spare:
                leaf = spare[0]
            else:
                nearest = ranked[0][0]
                drivers = [(i, p) for i, p, io in db_nets[nearest] if io == "OUTPUT"]
                if len(drivers) != 1:
                    fail(f"clock leaf {nearest} has no single driver")
                leaf_driver, out_pin = drivers[0]
                in_pins = [p for p, io in masters[insts[leaf_driver]["master"]].items()
                           if io == "INPUT" and p not in ("VDD", "VSS")]
                parent = db_pins[leaf_driver][in_pins[0]]
                if load_count(parent) >= MAX_FANOUT:
                    fail(f"parent clock net {parent} of {nearest} has no spare fanout either")
                buffers += 1
                buffer = f"{args.prefix}clkbuf_{buffers}"
                leaf = f"{args.prefix}clknet_{buffers}"
                lines.append(f"eco_net_create {tcl_quote(leaf)}")
                lines.append(f"eco_inst_create {buffer} {insts[leaf_driver]['master']} {int(x)} {int(y)}")
                lines.append(f"eco_connect {buffer} {in_pins[0]} {tcl_quote(parent)}")
                lines.append(f"eco_connect {buffer} {out_pin} {tcl_quote(leaf)}")
                lines.append(f"eco_clock_net {tcl_quote(leaf)}")
                added_load[parent] += 1
                touched.add(parent)
                record["new_clock_buffers"].append(buffer)
            added_load[leaf] += 1
            touched.add(leaf)
            lines.append(f"eco_connect {tcl_quote(cell_name[name])} {pin} {tcl_quote(leaf)}")

    # Scan: each new flop joins a chain of its own clock and supply, ahead
    # of the nearest flop of that clock; the enable comes from that flop's
    def clock_root(inst):
        master, connections = new[inst]
        for pin in CLOCK_PINS & set(connections):
            net = connections[pin]
            while True:
                source = driver.get(net)
                if source is None:
                    return None
                if source[0] == "<port>":
                    return source[1]
                gate_master, gate_connections = new[source[0]]
                upstream = [p for p in ("CLK", "A") if p in gate_connections]
                if not upstream:
                    return None
                net = gate_connections[upstream[0]]
        return None

    groups = defaultdict(list)
    for name in new_registers:
        root = clock_root(name)
        if root is None:
            fail(f"no clock root for {name}")
        groups[root].append(name)
    for root, members in sorted(groups.items()):
        members.sort(key=lambda n: (place[n][0], place[n][1]))
        cx = sum(place[n][0] for n in members) / len(members)
        cy = sum(place[n][1] for n in members) / len(members)
        chained = [n for n, (m, c) in new.items() if n in insts and n not in args.changed
                   and m in SCAN_TWIN and clock_root(n) == root
                   and db_pins[n].get("SCD", "-") != "-" and insts[n]["supply"] == "VDD_AON"
                   and ".first_stage" not in n]
        if not chained:
            fail(f"no scan flop of clock {root} to join")
        after = min(chained, key=lambda n: math.hypot(insts[n]["x"] - cx, insts[n]["y"] - cy))
        scan_in = db_pins[after]["SCD"]
        enable_candidates = [(db_pins[n]["SCE"], db_location(n)) for n in chained if db_pins[n].get("SCE", "-") != "-"]
        previous = scan_in
        for name in members:
            x, y = place[name]
            enable = choose(enable_candidates, (x, y))
            lines.append(f"eco_connect {tcl_quote(cell_name[name])} SCE {tcl_quote(enable)}")
            lines.append(f"eco_connect {tcl_quote(cell_name[name])} SCD {tcl_quote(previous)}")
            touched.update([enable, previous])
            previous = net_for(new[name][1]["Q"], (x, y))
        lines.append(f"eco_disconnect {tcl_quote(insts[after]['name'])} SCD")
        lines.append(f"eco_connect {tcl_quote(insts[after]['name'])} SCD {tcl_quote(previous)}")
        touched.add(previous)
        record["scan"].append({"clock": root, "before": insts[after]["name"],
                               "flops": [cell_name[n] for n in members]})

    # Dead gates of the changed registers' old cones
    removed = set()
    detached = {(name, "D") for name in args.changed}
    changed = True
    while changed:
        changed = False
        for net, members in db_nets.items():
            drivers = [(i, p) for i, p, io in members if io == "OUTPUT"]
            if len(drivers) != 1 or drivers[0][0] in removed:
                continue
            inst = drivers[0][0]
            if inst not in insts or is_sequential(insts[inst]["master"]) or "tie" in insts[inst]["master"]:
                continue
            if net in bterms.values():
                continue
            live = [(i, p) for i, p, io in members if io != "OUTPUT" and i not in removed and (i, p) not in detached
                    and p not in ("VDD", "VSS")]
            if live:
                continue
            outputs = [n for p, n in db_pins[inst].items() if io_of(insts[inst]["master"], p) == "OUTPUT" and n != "-"]
            if all(not [(i, p) for i, p, io in db_nets[o] if io != "OUTPUT" and i not in removed and (i, p) not in detached
                        and p not in ("VDD", "VSS")] for o in outputs):
                removed.add(inst)
                changed = True
    for inst in sorted(removed):
        for pin, net in db_pins[inst].items():
            if net != "-" and pin not in ("VDD", "VSS"):
                touched.add(net)
        lines.append(f"eco_inst_destroy {tcl_quote(insts[inst]['name'])}")
        record["removed"].append(insts[inst]["name"])

    touched.discard("-")
    record["touched_nets"] = sorted(touched)
    lines.append("set eco_touched_nets {" + " ".join(tcl_quote(n) for n in sorted(touched)) + "}")
    lines.append("set eco_new_cells {" + " ".join(tcl_quote(n) for n in
                 record["new_registers"] + record["new_gates"] + record["new_tie_cells"] + record["new_clock_buffers"]
                 + record["new_buffers"]) + "}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")
    json.dump(record, open(args.record, "w"), indent=1)
    print(f"patch: {len(record['new_registers'])} new registers, {len(record['new_gates'])} gates, "
          f"{len(record['new_buffers'])} buffers on full nets, "
          f"{len(record['new_tie_cells'])} tie cells, {len(record['new_clock_buffers'])} clock buffers, "
          f"{len(record['removed'])} dead cells removed, {len(touched)} nets touched")
    for chain in record["scan"]:
        print(f"scan: {len(chain['flops'])} flops of {chain['clock']} ahead of {chain['before']}")


if __name__ == "__main__":
    main()
