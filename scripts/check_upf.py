#!/usr/bin/env python3
"""Check that the power intent resolves in a flat netlist with supplies, and
that every output of the switched domain has its clamp."""

import argparse
import os
import re
import sys
import tkinter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb"))
import netlist_map  # noqa: E402

UPF_COMMANDS = ("set_design_top", "create_power_domain", "create_supply_port", "create_supply_net",
                "connect_supply_net", "set_domain_supply_net", "add_port_state", "create_pst",
                "add_pst_state", "set_isolation", "set_isolation_control")

# Clamp-low gates with an active-high enable: (enable pin, data pin)
CLAMP_LOW = {re.compile(r"^sg13g2_nor2b_\d+$"): ("A", "B_N")}

# Antenna diodes load a net but pass nothing on
DIODES = re.compile(r"^sg13g2_antenna")


def read_upf(path):
    """Commands of the UPF file in order, each as (name, positional, options)."""
    tcl = tkinter.Tcl()
    tcl.eval("set ::upf {}")
    for name in UPF_COMMANDS:
        tcl.eval(f"proc {name} {{args}} {{ lappend ::upf [linsert $args 0 {name}] }}")
    tcl.eval("rename unknown {}")
    try:
        tcl.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        raise ValueError(f"{path}: {error}")
    commands = []
    for entry in tcl.splitlist(tcl.eval("set ::upf")):
        words = list(tcl.splitlist(entry))
        positional, options = [], {}
        index = 1
        while index < len(words):
            if words[index].startswith("-"):
                value = words[index + 1] if index + 1 < len(words) and not words[index + 1].startswith("-") else ""
                options.setdefault(words[index], []).append(value)
                index += 2 if value else 1
            else:
                positional.append(words[index])
                index += 1
        commands.append((words[0], positional, options))
    return commands


def supply_of(netlist, instance, pin):
    nets = netlist.cells[instance][1].get(pin)
    return nets[0] if nets else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True, help="flat netlist with supply pins")
    parser.add_argument("--partition-lef", required=True, help="abstract of the hardened partition")
    parser.add_argument("--partition", default="ubc_branch")
    parser.add_argument("--kit", required=True, help="the kit's libs.ref, for the cells' pin directions")
    args = parser.parse_args()

    outputs = netlist_map.read_directions(netlist_map.model_files(args.kit))
    lef = open(args.partition_lef).read()
    outputs[args.partition] = set(re.findall(r"PIN (\w+)(?:\[\d+\])?\s+DIRECTION OUTPUT", lef))
    modules = netlist_map.read_modules(args.netlist)
    faults = []

    try:
        commands = read_upf(args.upf)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    top = [positional[0] for name, positional, _ in commands if name == "set_design_top"]
    if len(top) != 1 or top[0] not in modules:
        print(f"FAIL design top {top} is not a module of {args.netlist}")
        return 1
    module = modules[top[0]]
    netlist = netlist_map.Netlist(module, outputs)
    connected = {net for _, pins in netlist.cells.values() for nets in pins.values() for net in nets}

    domains = {}
    isolation = {}
    for name, positional, options in commands:
        if name == "create_power_domain":
            elements = options.get("-elements", [""])[0].split()
            domains[positional[0]] = {"elements": elements}
            for element in elements:
                if element not in netlist.cells:
                    faults.append(f"element {element} of {positional[0]} is no instance of {module.name}")
        elif name == "create_supply_port":
            if module.ports.get(positional[0], ("",))[0] != "inout":
                faults.append(f"supply port {positional[0]} is no supply port of {module.name}")
        elif name == "create_supply_net":
            if positional[0] not in connected:
                faults.append(f"supply net {positional[0]} reaches no cell")
            for domain in options.get("-domain", []):
                if domain not in domains:
                    faults.append(f"supply net {positional[0]} names an unknown domain {domain}")
        elif name == "connect_supply_net":
            for port in options.get("-ports", [""])[0].split():
                if module.ports.get(port, ("",))[0] != "inout":
                    faults.append(f"supply net {positional[0]} goes to {port}, which is no supply port")
        elif name == "set_domain_supply_net":
            domain = domains.get(positional[0])
            if domain is None:
                faults.append(f"supplies of an unknown domain {positional[0]}")
                continue
            domain["power"] = options["-primary_power_net"][0]
            domain["ground"] = options["-primary_ground_net"][0]
        elif name == "set_isolation":
            isolation[positional[0]] = {option: values[0] for option, values in options.items()}
        elif name == "set_isolation_control":
            isolation.setdefault(positional[0], {}).update({option: values[0] for option, values in options.items()})

    # Supplies of each domain. A domain without elements holds the rest.
    placed = {element for domain in domains.values() for element in domain["elements"]}
    for name, domain in domains.items():
        if "power" not in domain:
            faults.append(f"domain {name} has no primary supplies")
            continue
        members = domain["elements"] or [cell for cell in netlist.cells if cell not in placed]
        wrong = [cell for cell in members
                 if supply_of(netlist, cell, "VDD") not in (None, domain["power"])
                 or supply_of(netlist, cell, "VSS") not in (None, domain["ground"])]
        if wrong:
            faults.append(f"{len(wrong)} cells of {name} are not on {domain['power']} and {domain['ground']},"
                          f" such as {wrong[0]}")
        print(f"domain {name}: {len(members)} instances on {domain['power']} and {domain['ground']}")

    # Every output of an isolated domain reaches its loads through a clamp
    # gate, enabled from the isolation signal and supplied as the UPF says
    for strategy, settings in isolation.items():
        domain = settings.get("-domain")
        signal = settings.get("-isolation_signal", "")
        if domain not in domains or settings.get("-applies_to") != "outputs":
            faults.append(f"isolation {strategy} names no domain or covers more than its outputs")
            continue
        if settings.get("-clamp_value") != "0" or settings.get("-isolation_sense") != "high":
            faults.append(f"isolation {strategy}: only clamp-low gates with an active-high enable are checked")
            continue
        hierarchy = signal.rsplit("/", 1)[0] + "/"
        roots = set()
        clamps = 0
        for element in domains[domain]["elements"]:
            if element not in netlist.cells:
                continue
            master, pins = netlist.cells[element]
            for port in sorted(outputs.get(master, ())):
                for offset, net in enumerate(pins.get(port, [])):
                    bits = len(pins[port])
                    source = f"{element}.{port}" + (f"[{bits - 1 - offset}]" if bits > 1 else "")
                    loads = [load for load in netlist_map.follow(netlist, net, set())
                             if not DIODES.match(netlist.cells.get(load[0], ("port",))[0])]
                    if not loads:
                        faults.append(f"{source} has no clamp")
                    for cell, pin, _, inverted in loads:
                        gate = netlist.cells.get(cell, ("port",))[0]
                        form = [pins for pattern, pins in CLAMP_LOW.items() if pattern.match(gate)]
                        if inverted or not form or pin != form[0][1]:
                            faults.append(f"{source} reaches {cell} ({gate}) pin {pin} without a clamp")
                            continue
                        root = netlist_map.control_root(netlist, netlist.pin_net(cell, form[0][0]))
                        roots.add(root)
                        supply = supply_of(netlist, cell, "VDD"), supply_of(netlist, cell, "VSS")
                        if supply != (settings.get("-isolation_power_net"), settings.get("-isolation_ground_net")):
                            faults.append(f"clamp {cell} of {source} is on {supply[0]} and {supply[1]}")
                        if cell in domains[domain]["elements"]:
                            faults.append(f"clamp {cell} of {source} is inside {domain}")
                        clamps += 1
        if len(roots) != 1 or not next(iter(roots)).startswith(hierarchy):
            faults.append(f"isolation signal {signal} does not resolve: the clamps are enabled from "
                          f"{', '.join(sorted(roots)[:3]) or 'nothing'}")
        print(f"isolation {strategy}: {clamps} clamp gates on the outputs of {domain}, "
              f"{signal} resolves to {', '.join(sorted(roots)[:3]) or 'nothing'}")

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    if not isolation:
        print("FAIL the UPF sets no isolation")
        return 1
    print(f"{'FAIL' if faults else 'PASS'} {args.upf} on {os.path.basename(args.netlist)}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
