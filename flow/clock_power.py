"""Power of the clock network by tree level and by cell, from a final DEF and a power-groups run."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("clk", "ring_clk")
KINDS = ("internal", "switching", "leakage", "total")
TOLERANCE = 0.005

# Clock input and output pin of each kind of network cell
NETWORK_PINS = [
    (re.compile(r"^ICG"), "CLK", "GCLK"),
    (re.compile(r"^(BUF|INV|CKINV)"), "A", "Y"),
]
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
MACRO = re.compile(r"^fakeram")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    collecting = False
    name = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("END "):
                section = None
                collecting = False
                continue
            if text.startswith(("COMPONENTS ", "NETS ")):
                section = text.split()[0]
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                fields = text.split()
                masters[fields[1]] = fields[2]
            elif section == "NETS":
                if text.startswith("- "):
                    name = text.split()[1]
                    nets[name] = []
                    text = text[2 + len(name) + 1:]
                    collecting = True
                if collecting:
                    # Pins end where the first property or the semicolon starts
                    end = len(text)
                    for mark in (" + ", ";"):
                        position = text.find(mark)
                        if position >= 0:
                            end = min(end, position)
                    if text.startswith("+"):
                        end = 0
                    nets[name].extend(CONNECTION.findall(text[:end]))
                    if end < len(text):
                        collecting = False
    if not masters or not nets:
        sys.exit(f"no COMPONENTS or NETS read from {path}")
    return masters, nets


def network_pins(master):
    for pattern, clock_pin, output_pin in NETWORK_PINS:
        if pattern.match(master):
            return clock_pin, output_pin
    return None


def trace(masters, nets):
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN":
                pin_net[(instance, pin)] = net

    cells = {}
    sinks = []
    for port in CLOCK_PORTS:
        roots = [net for net, pins in nets.items() if ("PIN", port) in pins]
        if len(roots) != 1:
            sys.exit(f"port {port} is on {len(roots)} nets in the DEF")
        queue = [(roots[0], 0, None, None)]
        while queue:
            net, level, gate, driver = queue.pop()
            for instance, pin in nets[net]:
                if instance == "PIN":
                    if pin != port:
                        sys.exit(f"clock net {net} reaches output port {pin}")
                    continue
                master = masters.get(instance)
                if master is None:
                    sys.exit(f"net {net} names instance {instance}, which COMPONENTS lacks")
                pins = network_pins(master)
                if pins and pin == pins[1]:
                    continue
                if pins and pin == pins[0]:
                    if instance in cells:
                        sys.exit(f"{instance} is reached twice in the clock network")
                    output = pin_net.get((instance, pins[1]))
                    if output is None:
                        sys.exit(f"clock network cell {instance} ({master}) drives no net")
                    is_gate = master.startswith("ICG")
                    cells[instance] = {"master": master, "clock": port, "level": level + 1,
                                       "gate": gate, "is_gate": is_gate, "sinks": 0,
                                       "macros": 0}
                    queue.append((output, level + 1, instance if is_gate else gate, instance))
                elif MACRO.match(master) or (REGISTER.match(master) and pin == "CLK"):
                    if driver is None:
                        sys.exit(f"port {port} reaches {instance} without a buffer")
                    cells[driver]["sinks"] += 1
                    cells[driver]["macros"] += 1 if MACRO.match(master) else 0
                    sinks.append((port, "macro" if MACRO.match(master) else "register", gate))
                else:
                    sys.exit(f"clock net {net} reaches {instance}/{pin} ({master}), which is neither "
                             "a buffer, inverter or clock gate input nor a register or macro clock pin")
    return cells, sinks


def read_power(path):
    with open(path) as stream:
        entries = json.load(stream)
    # The names keep their escaped brackets (g_lane\[2\]) once decoded, as the DEF writes them, so
    # they are matched as they stand and a name without the escapes is reported missing.
    power = {}
    for entry in entries:
        if entry["name"] in power:
            sys.exit(f"{entry['name']} appears twice in {path}")
        power[entry["name"]] = {kind: float(entry[kind]) for kind in KINDS}
    return power


def read_clock_group(path):
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "Clock":
                return dict(zip(KINDS, (float(value) for value in fields[1:5])))
    sys.exit(f"no Clock row in {path}")


def add(total, figures):
    for kind in KINDS:
        total[kind] += figures[kind]


def zero():
    return dict.fromkeys(KINDS, 0.0)


def row(label, count, figures, whole, extra=""):
    values = " ".join(f"{figures[kind] * 1e3:9.4f}" for kind in KINDS)
    return f"{label} {count:6d} {values} {100 * figures['total'] / whole:6.2f}%{extra}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True, help="power_instances.json of make power-groups")
    parser.add_argument("--groups", help="its power_groups.txt, by default the one beside it")
    arguments = parser.parse_args()
    groups_path = arguments.groups or os.path.join(os.path.dirname(arguments.power), "power_groups.txt")

    masters, nets = read_def(arguments.def_path)
    cells, sinks = trace(masters, nets)
    power = read_power(arguments.power)
    group = read_clock_group(groups_path)

    missing = sorted(name for name in cells if name not in power)
    if missing:
        sys.exit(f"{len(missing)} clock network cells have no power entry, first {', '.join(missing[:5])}")
    only_power = sum(1 for name in power if name not in masters)
    only_def = sum(1 for name in masters if name not in power)

    total = zero()
    for name in cells:
        add(total, power[name])
    whole = total["total"]

    print(f"def {arguments.def_path}")
    print(f"power {arguments.power}")
    print(f"instances: {len(masters)} in the DEF, {len(power)} in the power file, "
          f"{only_def} only in the DEF, {only_power} only in the power file")
    print("The network is every buffer, inverter and clock gate from clk and ring_clk to the register and "
          "macro clock pins. The sinks' own clock pin power is in their groups and not here.")
    print("Levels count every network cell from the port, and behind a clock gate they count on from it.")
    print()

    # Sinks
    print("clock     part          registers  macros")
    for port in CLOCK_PORTS:
        for part, behind in (("ungated", False), ("behind a gate", True)):
            registers = sum(1 for clock, kind, gate in sinks
                            if clock == port and kind == "register" and (gate is not None) == behind)
            macros = sum(1 for clock, kind, gate in sinks
                         if clock == port and kind == "macro" and (gate is not None) == behind)
            print(f"{port:9s} {part:13s} {registers:9d} {macros:7d}")
    print()

    # By level
    heading = "cells   internal switching   leakage     total  share"
    levels = defaultdict(zero)
    level_counts = defaultdict(int)
    level_sinks = defaultdict(int)
    for name, cell in cells.items():
        part = "gate" if cell["is_gate"] else ("behind a gate" if cell["gate"] else "tree")
        key = (CLOCK_PORTS.index(cell["clock"]), cell["level"], ("tree", "gate", "behind a gate").index(part))
        add(levels[key], power[name])
        level_counts[key] += 1
        level_sinks[key] += cell["sinks"]
    print(f"clock     level part          {heading}  sinks   (mW)")
    for key in sorted(levels):
        port, level, part = key
        label = f"{CLOCK_PORTS[port]:9s} {level:5d} {('tree', 'gate', 'behind a gate')[part]:13s}"
        print(row(label, level_counts[key], levels[key], whole, f" {level_sinks[key]:6d}"))
    for port in CLOCK_PORTS:
        members = [name for name, cell in cells.items() if cell["clock"] == port]
        figures = zero()
        for name in members:
            add(figures, power[name])
        print(row(f"{port:9s} {'all':5s} {'':13s}", len(members), figures, whole,
                  f" {sum(cells[name]['sinks'] for name in members):6d}"))
    print()

    # By part
    print(f"{'part':34s} {heading}   (mW)")
    parts = [
        ("tree ahead of the gates", lambda cell: not cell["is_gate"] and not cell["gate"]),
        ("clock gates", lambda cell: cell["is_gate"]),
        ("behind the gates", lambda cell: not cell["is_gate"] and cell["gate"]),
        ("cells driving a macro pin", lambda cell: cell["macros"] > 0),
    ]
    for port in CLOCK_PORTS:
        for part, test in parts:
            members = [name for name, cell in cells.items() if cell["clock"] == port and test(cell)]
            figures = zero()
            for name in members:
                add(figures, power[name])
            print(row(f"{port:9s} {part:24s}", len(members), figures, whole))
    print()

    # Each clock gate and the cells behind it
    print(f"{'gate':66s} level {'cells behind':>12s} {'gate_mw':>9s} {'behind_mw':>9s} registers macros")
    for name in sorted((name for name, cell in cells.items() if cell["is_gate"]),
                       key=lambda name: (cells[name]["level"], name)):
        behind = [other for other, cell in cells.items() if cell["gate"] == name]
        behind_power = sum(power[other]["total"] for other in behind)
        registers = sum(1 for _, kind, gate in sinks if gate == name and kind == "register")
        macros = sum(1 for _, kind, gate in sinks if gate == name and kind == "macro")
        print(f"{name:66s} {cells[name]['level']:5d} {len(behind):12d} {power[name]['total'] * 1e3:9.4f} "
              f"{behind_power * 1e3:9.4f} {registers:9d} {macros:6d}")
    print()

    # By master
    by_master = defaultdict(zero)
    master_counts = defaultdict(int)
    for name, cell in cells.items():
        add(by_master[cell["master"]], power[name])
        master_counts[cell["master"]] += 1
    print(f"{'master':22s} {heading}  uw_per_cell   (mW)")
    for master in sorted(by_master, key=lambda master: -by_master[master]["total"]):
        mean = by_master[master]["total"] / master_counts[master] * 1e6
        print(row(f"{master:22s}", master_counts[master], by_master[master], whole, f" {mean:11.2f}"))
    print(row(f"{'all':22s}", len(cells), total, whole))
    print()

    # Against the clock group of report_power
    print(f"{'':22s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}   (mW)")
    print(f"{'network, summed':22s} " + " ".join(f"{total[kind] * 1e3:9.4f}" for kind in KINDS))
    print(f"{'clock group':22s} " + " ".join(f"{group[kind] * 1e3:9.4f}" for kind in KINDS))
    difference = (total["total"] - group["total"]) / group["total"]
    print(f"difference {100 * difference:+.3f}% of the clock group ({groups_path})")
    if abs(difference) > TOLERANCE:
        sys.exit(f"the network's {total['total'] * 1e3:.4f} mW differs from the clock group's "
                 f"{group['total'] * 1e3:.4f} mW by more than {100 * TOLERANCE:.1f}%")


if __name__ == "__main__":
    main()
