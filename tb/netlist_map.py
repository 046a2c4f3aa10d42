#!/usr/bin/env python3
"""Scan chains and pair clamps of a flat gate-level netlist, for the netlist benches."""

import argparse
import glob
import json
import os
import re
import sys

# Cells that pass a scan bit unchanged from their one input
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate4sd\d|clkbuf)_\d+$")
INVERTERS = re.compile(r"^sg13g2_(inv|clkinv)_\d+$")


def fail(message):
    print(f"netlist_map: {message}", file=sys.stderr)
    sys.exit(1)


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"unparsed concatenation {text[:60]}")
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def normal(net):
    """One spelling for a net: escaped names lose their backslash and the
    space that ends them."""
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name -> (direction, width or None)
        self.instances = []    # (master, name, {pin: [nets]})
        self.assigns = []      # (left, right)


def read_modules(path, strict=True):
    """Modules of a Verilog file: ports, cell instances and assigns. A
    netlist must hold nothing else; a cell model may (strict=False)."""
    try:
        text = strip_comments(open(path).read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                body = statement[len(head):].strip()
                width = None
                bus = re.match(r"^(?:wire\s+|reg\s+)?\[(\d+):(\d+)\]\s*(.*)$", body, flags=re.S)
                if bus:
                    width = (int(bus.group(1)), int(bus.group(2)))
                    body = bus.group(3)
                body = re.sub(r"^(wire|reg)\s+", "", body)
                for name in body.split(","):
                    module.ports[normal(name)] = (head, width)
            elif head in ("wire", "supply0", "supply1"):
                continue
            elif head == "assign":
                left, right = statement[len(head):].split("=", 1)
                module.assigns.append((normal(left), normal(right)))
            else:
                cell = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((\s*(?:\..*)?)\)$", statement, flags=re.S)
                if not cell:
                    if strict:
                        fail(f"{path}: unparsed statement in {module.name}: {statement[:80]}")
                    continue
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", cell.group(3)):
                    if pin.group(2).strip():
                        pins[pin.group(1)] = [normal(n) for n in split_nets(pin.group(2))]
                module.instances.append((cell.group(1), normal(cell.group(2)), pins))
        modules[module.name] = module
    return modules


def port_bits(module, name):
    direction, width = module.ports[name]
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_directions(paths):
    """Output pins of every cell and macro whose Verilog model is given."""
    outputs = {}
    for path in paths:
        for module in read_modules(path, strict=False).values():
            outputs[module.name] = {name for name, (direction, _) in module.ports.items()
                                    if direction == "output"}
    return outputs


class Netlist:
    def __init__(self, module, cell_outputs):
        self.module = module
        self.drivers = {}      # net -> (instance, pin)
        self.loads = {}        # net -> [(instance, pin)]
        self.cells = {}
        for master, name, pins in module.instances:
            if master not in cell_outputs:
                fail(f"no model gives the pins of {master} ({name})")
            self.cells[name] = (master, pins)
            for pin, nets in pins.items():
                is_output = pin in cell_outputs[master]
                for index, net in enumerate(nets):
                    key = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]")
                    if is_output:
                        self.drivers[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)

    def net_loads(self, net):
        found = list(self.loads.get(net, []))
        for left, right in self.module.assigns:
            if right == net:
                found += [("=", left)]
        return found

    def pin_net(self, instance, pin):
        master, pins = self.cells[instance]
        if pin in pins:
            return pins[pin][0]
        base, index = re.match(r"^(\w+)\[(\d+)\]$", pin).groups()
        nets = pins[base]
        return nets[len(nets) - 1 - int(index)]


def follow(netlist, net, stop, through_clamps=False):
    """Loads of net reached through buffers, inverters (and clamp gates), as a
    list of (instance, pin, clamped, inverted). A port of the module in stop
    is reported as ('port', name, ...)."""
    reached = []
    frontier = [(net, False, False)]
    visited = set()
    while frontier:
        current, clamped, inverted = frontier.pop()
        if (current, inverted) in visited:
            continue
        visited.add((current, inverted))
        if current in stop:
            reached.append(("port", current, clamped, inverted))
        for instance, pin in netlist.net_loads(current):
            if instance == "=":
                frontier.append((pin, clamped, inverted))
                continue
            master = netlist.cells[instance][0]
            if PASS_CELLS.match(master) and pin == "A":
                frontier.append((netlist.pin_net(instance, "X"), clamped, inverted))
            elif INVERTERS.match(master) and pin == "A":
                frontier.append((netlist.pin_net(instance, "Y"), clamped, not inverted))
            elif through_clamps and master.startswith("sg13g2_nor2b") and pin == "B_N":
                frontier.append((netlist.pin_net(instance, "Y"), True, inverted))
            else:
                reached.append((instance, pin, clamped, inverted))
    return reached


def trace_chains(netlist, partitions, partition_chains):
    """Every chain from scan_in[k] to scan_out[k]: its length, its ends, the
    partition chains it passes and whether it arrives inverted."""
    module = netlist.module
    chains = {}
    exits = set(port_bits(module, "scan_out"))
    for bit in port_bits(module, "scan_in"):
        index = int(re.search(r"\[(\d+)\]", bit).group(1))
        target = f"scan_out[{index}]"
        net = bit
        length = 0
        first = last = ""
        parts = []
        clamped = False
        inverted = False
        while True:
            reached = follow(netlist, net, exits, through_clamps=True)
            scan_loads = [r for r in reached if r[0] == "port" or r[1] == "SCD"
                          or (r[0] in partitions and r[1].startswith("scan_in"))]
            if len(scan_loads) != 1:
                fail(f"chain {index}: {len(scan_loads)} scan loads after {length} flops "
                     f"({scan_loads[:4]})")
            instance, pin, through, flipped = scan_loads[0]
            clamped = clamped or through
            inverted = inverted != flipped
            if instance == "port":
                if pin != target:
                    fail(f"chain {index} leaves at {pin}, not {target}")
                break
            if instance in partitions:
                sub = int(re.search(r"\[(\d+)\]", pin).group(1))
                parts.append(f"{instance}.scan_in[{sub}]")
                length += partition_chains[sub]["length"]
                inverted = inverted != partition_chains[sub]["inverted"]
                first = first or f"{instance}/{partition_chains[sub]['first']}"
                last = f"{instance}/{partition_chains[sub]['last']}"
                net = netlist.pin_net(instance, f"scan_out[{sub}]")
                continue
            length += 1
            first = first or instance
            last = instance
            if length > 100000:
                fail(f"chain {index} does not end")
            net = netlist.pin_net(instance, "Q")
        chains[index] = {
            "length": length,
            "inverted": inverted,
            "first": first,
            "last": last,
            "through": parts,
            "clamp_on_path": clamped,
        }
    return chains


def model_files(kit):
    cells = [os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_stdcell.v")]
    return cells + sorted(glob.glob(os.path.join(kit, "sg13g2_sram/verilog/RM_IHPSG13_1P_*_bist.v")))


def command_chains(args):
    outputs = read_directions(model_files(args.kit))
    partition_chains = {}
    if args.partition:
        block = read_modules(args.partition)
        if "ubc_branch" not in block:
            fail(f"{args.partition} holds no module ubc_branch")
        outputs["ubc_branch"] = {n for n, (d, _) in block["ubc_branch"].ports.items() if d == "output"}
        partition = Netlist(block["ubc_branch"], outputs)
        partition_chains = trace_chains(partition, set(), {})
    modules = read_modules(args.netlist)
    if args.top not in modules:
        fail(f"{args.netlist} holds no module {args.top}")
    netlist = Netlist(modules[args.top], outputs)
    partitions = {name for name, (master, _) in netlist.cells.items() if master == "ubc_branch"}
    chains = trace_chains(netlist, partitions, partition_chains)

    # Ports by partition as the interface assigns them: scan_in[4b+k] runs
    # through chain k of u_branch<b>, and the top's own chains through none
    if partitions:
        for index, chain in chains.items():
            wanted = [f"u_branch{index // 4}.scan_in[{index % 4}]"] if index < 4 * len(partitions) else []
            if chain["through"] != wanted:
                fail(f"chain {index} runs through {chain['through'] or 'no partition'}, "
                     f"not {wanted or 'no partition'}")

    with open(args.json, "w") as handle:
        json.dump({"netlist": os.path.abspath(args.netlist), "chains": chains}, handle, indent=1)
    with open(args.args, "w") as handle:
        handle.write(f"+chains={len(chains)}\n")
        for index in sorted(chains):
            handle.write(f"+length{index}={chains[index]['length']}\n")
            handle.write(f"+inverted{index}={int(chains[index]['inverted'])}\n")
    for index in sorted(chains):
        chain = chains[index]
        route = f" through {', '.join(chain['through'])}" if chain["through"] else ""
        sense = ", inverted" if chain["inverted"] else ""
        print(f"chain {index}: {chain['length']} flops{sense}, {chain['first']} to {chain['last']}{route}")


def control_root(netlist, net):
    """The driver of net, found back through buffers."""
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return net
        instance, pin = driver
        master = netlist.cells[instance][0]
        if not PASS_CELLS.match(master):
            return f"{instance}.{pin}"
        net = netlist.pin_net(instance, "A")
    return net


def command_clamps(args):
    """Every output bit of the pair must reach the top through a two-input
    clamp gate whose other input comes from one control net. The output of
    each such gate is a probe."""
    outputs = read_directions(model_files(args.kit))
    block = read_modules(args.partition)["ubc_branch"]
    outputs["ubc_branch"] = {n for n, (d, _) in block.ports.items() if d == "output"}
    modules = read_modules(args.netlist)
    netlist = Netlist(modules[args.top], outputs)
    probes = []
    problems = []
    roots = set()
    for instance in args.instances.split(","):
        if instance not in netlist.cells:
            fail(f"no instance {instance} in {args.netlist}")
        pins = netlist.cells[instance][1]
        for port in sorted(outputs["ubc_branch"]):
            nets = pins.get(port, [])
            for offset, net in enumerate(nets):
                source = f"{instance}.{port}" + (f"[{len(nets) - 1 - offset}]" if len(nets) > 1 else "")
                loads = follow(netlist, net, set())
                if not loads:
                    problems.append(f"{source} has no load")
                for cell, pin, _, inverted in loads:
                    if inverted:
                        problems.append(f"{source} reaches {cell} through an inverter")
                        continue
                    if cell == "port":
                        problems.append(f"{source} reaches port {pin} without a clamp")
                        continue
                    master, cell_pins = netlist.cells[cell]
                    inputs = [p for p in cell_pins if p not in outputs[master]]
                    out_pins = [p for p in cell_pins if p in outputs[master]]
                    if len(inputs) != 2 or len(out_pins) != 1:
                        problems.append(f"{source} feeds {cell} ({master}), which is no clamp gate")
                        continue
                    other = [p for p in inputs if p != pin][0]
                    roots.add(control_root(netlist, netlist.pin_net(cell, other)))
                    probes.append((source, cell, master, netlist.pin_net(cell, out_pins[0])))
    if len(roots) > 1:
        problems.append(f"the clamps take {len(roots)} control nets: {', '.join(sorted(roots)[:4])}")
    if problems:
        for line in problems[:20]:
            print(f"netlist_map: {line}", file=sys.stderr)
        fail(f"{len(problems)} outputs of {args.instances} are not clamped")
    if not probes:
        fail("no load of the pair's outputs was found")

    def reference(net):
        if re.match(r"^[A-Za-z_]\w*(\[\d+\])?$", net):
            return f"{args.scope}.{net}"
        return f"{args.scope}.\\{net} "

    with open(args.out, "w") as handle:
        handle.write(f"// Written by tb/netlist_map.py clamps from {os.path.basename(args.netlist)}\n")
        handle.write(f"localparam int CLAMP_PROBES = {len(probes)};\n")
        handle.write("wire [CLAMP_PROBES-1:0] clamp_probe;\n")
        handle.write("string clamp_probe_name [CLAMP_PROBES];\n")
        for index, (source, cell, master, net) in enumerate(probes):
            handle.write(f"assign clamp_probe[{index}] = {reference(net)};\n")
        handle.write("initial begin\n")
        for index, (source, cell, master, net) in enumerate(probes):
            handle.write(f"  clamp_probe_name[{index}] = \"{source} at {cell} ({master})\";\n")
        handle.write("end\n")
    masters = sorted({master for _, _, master, _ in probes})
    print(f"{len(probes)} clamp gates ({', '.join(masters)}) on the outputs of {args.instances}, "
          f"controlled from {roots.pop()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.ref"))
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains", help="trace every scan chain from scan_in to scan_out")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--top", required=True)
    chains.add_argument("--partition", help="netlist of ubc_branch, for its instances in a top")
    chains.add_argument("--json", required=True)
    chains.add_argument("--args", required=True, help="plusargs for the scan bench")
    clamps = commands.add_parser("clamps", help="gates that load the outputs of the pair")
    clamps.add_argument("--netlist", required=True)
    clamps.add_argument("--top", default="ubc_top")
    clamps.add_argument("--partition", required=True)
    clamps.add_argument("--instances", default="u_branch2,u_branch3")
    clamps.add_argument("--scope", required=True, help="hierarchical path of the top in the bench")
    clamps.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "chains":
        command_chains(args)
    else:
        command_clamps(args)


if __name__ == "__main__":
    main()
