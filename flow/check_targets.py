#!/usr/bin/env python3
"""Hold the placed or routed idc_top to the block targets that sign-off does not measure."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

SLVT_SHARE_MAX = 0.25
NORTH_PINS = ["s_axis_*", "ring_in_*", "clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_in*"]
SOUTH_PINS = ["m_axis_*", "ring_out_*", "scan_out*"]
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
ABOVE_STACK = {"M8", "M9", "V7", "V8", "V9", "Pad"}
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FOLLOWERS = re.compile(r"^(BUF|HB|INV)")

# Gates besides the one in each lane: the gather, the transform engine, the output and four in the dispatcher
SHARED_CLOCK_GATES = 7
# One gate in front of each SRAM macro, with its test enable tied low
SRAM_MACROS = 30
TIE_LOW = re.compile(r"^TIELO")
CONSTANT_LOW = {"1'b0", "1'h0"}


def read_netlist(path):
    instances = {}
    text = Path(path).read_text()
    for master, name, body in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def check_vt(checks, design, instances):
    counts = Counter()
    for comp in design["components"].values():
        master = comp["master"]
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if match and not PHYSICAL.match(master):
            counts[VT_NAMES.get(match.group(1), match.group(1))] += 1
    total = sum(counts.values())
    print(f"      logic instances by Vt: " + ", ".join(f"{vt} {counts[vt]}" for vt in ("LVT", "SLVT", "RVT")) +
          f", {total} in all")
    share = counts["SLVT"] / total if total else 1.0
    checks.expect(share <= SLVT_SHARE_MAX, f"SLVT {100 * share:.1f}% of logic instances, at most {100 * SLVT_SHARE_MAX:.0f}%")

    in_def = Counter(comp["master"] for comp in design["components"].values())
    in_netlist = Counter(master for master, _ in instances.values())
    differ = sorted(master for master in in_def | in_netlist
                    if "_ASAP7_75t_" in master and not PHYSICAL.match(master) and in_def[master] != in_netlist[master])
    checks.expect(not differ, "netlist and DEF hold the same logic cells",
                  ", ".join(f"{m} {in_netlist[m]} against {in_def[m]}" for m in differ[:3]))


def routed_layers(path, tech_lef):
    """Metal layers of the signal wires and of the vias they use."""
    via_layers = defaultdict(set)
    via = None
    for line in open(tech_lef):
        fields = line.split()
        if fields[:1] == ["VIA"]:
            via = fields[1]
        elif fields[:1] == ["END"] and via and fields[1:2] == [via]:
            via = None
        elif via and fields[:1] == ["LAYER"]:
            via_layers[via].add(fields[1])

    wires = Counter()
    vias = Counter()
    section = None
    for line in open(path):
        stripped = line.strip()
        if re.match(r"^(NETS|VIAS) ", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END "):
            section = None
        elif section == "VIAS":
            name = re.match(r"- (\S+)", stripped)
            if name:
                via = name.group(1)
            for layers in re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", stripped):
                via_layers[via].update(layers)
            for layer in re.findall(r"\+ RECT (\S+)", stripped):
                via_layers[via].add(layer)
        elif section == "NETS":
            # A route element with one point is a via alone; a wire has two points or a patch
            for layer, element in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+)(.*?)(?=\b(?:NEW|ROUTED|FIXED|COVER)\b|$)", stripped):
                if element.count("(") >= 2 or " RECT " in f" {element} ":
                    wires[layer] += 1
            for name in re.findall(r"\) (?!NEW\b|RECT\b|MASK\b|VIRTUAL\b)([A-Za-z]\S*)", stripped):
                vias[name] += 1
    used = set()
    for name in vias:
        used |= via_layers.get(name, {f"unknown via {name}"})
    return wires, used


def check_layers(checks, def_path, tech_lef):
    above = set()
    with open(def_path) as handle:
        for line in handle:
            above.update(ABOVE_STACK.intersection(line.split()))
    checks.expect(not above, "nothing above M7 in the DEF", f"found {sorted(above)}")

    wires, via_layers = routed_layers(def_path, tech_lef)
    if not wires:
        print("skip  no routed signal wires in this DEF, so only the router setting is checked")
        return
    print("      signal wire segments: " + ", ".join(f"{layer} {count}" for layer, count in sorted(wires.items())))
    wrong = sorted(set(wires) - SIGNAL_LAYERS)
    checks.expect(not wrong, "signal wires on M2 to M7 only", f"also on {wrong}")
    metals = {layer for layer in via_layers if re.match(r"^M\d+$", layer)}
    wrong = sorted(layer for layer in via_layers if not re.match(r"^(M[1-7]|V[1-6])$", layer))
    checks.expect(not wrong, f"signal vias between M1 and M7 ({', '.join(sorted(metals))})", f"also on {wrong}")


def check_clock_gates(checks, design, instances):
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in floorplan.OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    def source(net):
        """The port behind a net through buffers and inverters, and whether it arrives inverted."""
        inverted = False
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            master, pins = instances[driver[net]]
            if not FOLLOWERS.match(master):
                return None, inverted
            inverted ^= master.startswith("INV")
            net = pins["A"]
        return net, inverted

    def gated_flops(net):
        count = 0
        frontier = [net]
        while frontier:
            for name, pin in loads.get(frontier.pop(), []):
                master, pins = instances[name]
                if pin == "CLK" and master.startswith(("SDF", "DFF")):
                    count += 1
                elif FOLLOWERS.match(master):
                    frontier.append(pins["Y"])
        return count

    def clock_sinks(net):
        """The pins that a clock net reaches through the tree's buffers and inverters."""
        sinks = []
        frontier = [net]
        while frontier:
            for name, pin in loads.get(frontier.pop(), []):
                master, pins = instances[name]
                if FOLLOWERS.match(master):
                    frontier.append(pins["Y"])
                else:
                    sinks.append((name, pin))
        return sinks

    gates = sorted(name for name, (master, _) in instances.items() if master.startswith("ICG"))
    macros = sorted(name for name, (master, _) in instances.items() if master.startswith("fakeram7_"))
    macro_clocks = {(name, "clk") for name in macros}
    sram_gates = [name for name in gates if macro_clocks & set(clock_sinks(instances[name][1]["GCLK"]))]
    logic_gates = [name for name in gates if name not in sram_gates]

    # Gates of the registers
    lanes = {match for name in instances for match in re.findall(r"^g_lane\[(\d+)\]", name)}
    expected = len(lanes) + SHARED_CLOCK_GATES
    checks.expect(len(logic_gates) == expected,
                  f"{expected} clock gates of registers, one a lane and {SHARED_CLOCK_GATES} shared",
                  f"found {len(logic_gates)}")

    wrong = []
    for name in logic_gates:
        pins = instances[name][1]
        test, test_inverted = source(pins["SE"])
        clock, clock_inverted = source(pins["CLK"])
        if test != "scan_en" or test_inverted:
            wrong.append(f"{name} test enable from {test}")
        if clock != "clk" or clock_inverted:
            wrong.append(f"{name} clock from {clock}")
        print(f"      {name}: {gated_flops(pins['GCLK'])} flops")
    checks.expect(not wrong, "every clock gate of registers runs from clk with its test enable on scan_en",
                  "; ".join(wrong[:4]))

    # Gates of the SRAM macros, in the netlist
    checks.expect(len(macros) == SRAM_MACROS and len(sram_gates) == SRAM_MACROS,
                  f"{SRAM_MACROS} SRAM macros, each behind a clock gate",
                  f"found {len(macros)} macros and {len(sram_gates)} gates driving a macro clock")
    wrong = []
    for name in sram_gates:
        pins = instances[name][1]
        clock, clock_inverted = source(pins["CLK"])
        if clock != "clk" or clock_inverted:
            wrong.append(f"{name} clock from {clock}")
        gated = clock_sinks(pins["GCLK"])
        if len(gated) != 1:
            wrong.append(f"{name} drives {len(gated)} pins")
        test = pins["SE"]
        if test not in CONSTANT_LOW and not (test in driver and TIE_LOW.match(instances[driver[test]][0])):
            wrong.append(f"{name} test enable on {test}, not a tie-low cell")
    ungated = sorted(set(macros) - {inst for name in sram_gates for inst, _ in clock_sinks(instances[name][1]["GCLK"])})
    wrong += [f"{name} clock not from a gate of its own" for name in ungated]
    checks.expect(not wrong, "every SRAM gate runs from clk, drives one macro clock pin alone (through clock buffers) and has its "
                  "test enable tied low in the netlist", "; ".join(wrong[:4]))

    # The same gates in the DEF, whose names escape the brackets
    def_nets = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            def_nets[inst.replace("\\", "")][pin] = net
    members = {net: [(inst.replace("\\", ""), pin) for inst, pin in connections]
               for net, connections in design["nets"].items()}
    masters = {name.replace("\\", ""): comp["master"] for name, comp in design["components"].items()}
    def def_sinks(net, source):
        sinks = []
        frontier = [(net, source)]
        while frontier:
            net, source = frontier.pop()
            for inst, pin in members.get(net, []):
                if inst == source:
                    continue
                if FOLLOWERS.match(masters.get(inst, "")):
                    frontier.append((def_nets[inst].get("Y"), inst))
                else:
                    sinks.append((inst, pin))
        return sinks

    wrong = []
    for name in sram_gates:
        nets = def_nets.get(name, {})
        others = def_sinks(nets.get("GCLK"), name)
        if len(others) != 1 or others[0][1] != "clk" or not masters.get(others[0][0], "").startswith("fakeram7_"):
            wrong.append(f"{name} gated clock on {others[:3]}")
        ties = [inst for inst, pin in members.get(nets.get("SE"), [])
                if pin == "L" and TIE_LOW.match(masters.get(inst, ""))]
        if len(ties) != 1:
            wrong.append(f"{name} test enable net {nets.get('SE')} without a tie-low cell")
    checks.expect(not wrong, "in the DEF every SRAM gate drives one macro clock pin alone (through clock buffers) and has its test "
                  "enable on a tie-low cell", "; ".join(wrong[:4]))
    print(f"      SRAM gates: {len(sram_gates)}, test enables on "
          f"{len({instances[name][1]['SE'] for name in sram_gates})} tie nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist written with the DEF")
    parser.add_argument("--lef", required=True, help="the seven-layer technology LEF")
    parser.add_argument("--summary", required=True, help="floorplan.json of the floorplan step")
    parser.add_argument("--scan", required=True, help="the stitching report")
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--place", required=True)
    args = parser.parse_args()

    kit = Path(floorplan.os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    cell_lefs = [kit / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
    cell_lefs += [kit / f"{macro}.lef" for macro in ("fakeram7_256x256", "fakeram7_2048x39")]
    sizes = floorplan.lef_sizes(cell_lefs)
    summary = floorplan.json.load(open(args.summary))
    design = floorplan.read_def(args.def_file)
    instances = read_netlist(args.netlist)

    # Routing points in a routed DEF read as connections, so keep only those of real instances and ports
    for net, connections in design["nets"].items():
        design["nets"][net] = [(inst, pin) for inst, pin in connections
                               if inst == "PIN" or inst in design["components"]]

    checks = floorplan.Checks()
    floorplan.check_outline(checks, design, summary)
    # Fill and decap cells of a routed layout are not placed logic
    placed = dict(design, components={name: comp for name, comp in design["components"].items()
                                      if not re.match(r"^(FILLER|DECAP)", comp["master"])})
    floorplan.check_utilization(checks, placed, summary, sizes)
    check_vt(checks, design, instances)
    targets = {"north_pins": {"patterns": NORTH_PINS}, "south_pins": {"patterns": SOUTH_PINS}}
    floorplan.check_pins(checks, design, targets)
    floorplan.check_settings(checks, args.lef, args.pdn, args.place)
    check_layers(checks, args.def_file, args.lef)
    floorplan.check_chains(checks, design, args.scan)
    check_clock_gates(checks, design, instances)

    print(f"{checks.passes} passed, {checks.failures} failed")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
