#!/usr/bin/env python3
"""Registers behind clock gates, and the enables of the ungated banks with their duty in a simulation."""
import argparse
import collections
import json
import re
import sys

CLOCK_PORTS = ("clk", "ring_clk")
GATE_CELL = "ICGx2_ASAP7_75t_L"
SMALLEST_BANK = 8


def fail(message):
    sys.exit(f"register_banks: {message}")


def split_name(name):
    """Instance path and register name of a flattened wire name."""
    path, _, register = name.rpartition(".")
    return path or "(top)", register


def source_module(cell):
    """Module of the process that a register cell came from, by its source file."""
    source = cell.get("attributes", {}).get("src", "").split(":")[0]
    return source.rsplit("/", 1)[-1].removesuffix(".sv")


def bit_names(module):
    names = collections.defaultdict(list)
    for name, wire in module["netnames"].items():
        offset = wire.get("offset", 0)
        for index, bit in enumerate(wire["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, index + offset, wire["hide_name"]))
    return names


def declared_in(name, module):
    """Whether the instance that holds a wire is of the given module. Our instance names are the
    module's name, or its last words, after u_ (u_window of idc_lane_window)."""
    path, _, register = name.rpartition(".")
    instance = path.rpartition(".")[2].split("[")[0].removeprefix("u_")
    if module is None:
        return False
    return module == "idc_top" if not path else bool(instance) and module.endswith(instance)


def best_name(candidates, module=None):
    """A wire of the register's own instance, else the deepest public name, else the shortest."""
    rank = lambda c: (not declared_in(c[0], module), c[2], -c[0].count("."), len(c[0]))
    name, index, hidden = min(candidates, key=rank)
    return name, index


def expose(args):
    design = json.load(open(args.json))
    module = design["modules"][args.top]
    names = bit_names(module)

    # Gated clocks: the outputs of the instantiated clock gates
    gated = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] == GATE_CELL:
            gated[cell["connections"]["GCLK"][0]] = cell_name
    ports = {module["ports"][port]["bits"][0]: port for port in CLOCK_PORTS}

    # Every register bit with its clock and enable
    registers = []
    enables = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if not kind.startswith("$") or "CLK" not in cell["connections"]:
            continue
        if kind not in ("$dff", "$dffe", "$adff", "$adffe"):
            fail(f"register cell {cell_name} of type {kind} is not handled")
        clock_bit = cell["connections"]["CLK"][0]
        if clock_bit in gated:
            clock = gated[clock_bit]
        elif clock_bit in ports:
            clock = ports[clock_bit]
        else:
            fail(f"clock of {cell_name} is neither a clock port nor a clock gate output")
        enable = None
        if "EN" in cell["connections"]:
            bit = cell["connections"]["EN"][0]
            if not isinstance(bit, int):
                fail(f"enable of {cell_name} is the constant {bit}")
            polarity = int(cell["parameters"]["EN_POLARITY"], 2)
            enable = enables.setdefault((bit, polarity), len(enables))
        for bit in cell["connections"]["Q"]:
            name, index = best_name(names[bit], source_module(cell)) if isinstance(bit, int) else (cell_name, 0)
            path, register = split_name(name)
            registers.append({"path": path, "register": register, "bit": index, "clock": clock,
                              "gated": clock_bit in gated, "enable": enable})

    # Observe only the enables of ungated registers
    observed = sorted({r["enable"] for r in registers if not r["gated"] and r["enable"] is not None})
    lookup = {index: key for key, index in enables.items()}
    text = open(args.rtlil).read()
    top = text.index(f"module \\{args.top}\n")
    end = text.index("\nend\n", top)
    lines = []
    for index in observed:
        bit, polarity = lookup[index]
        name, offset = best_name(names[bit])
        wire = name if name.startswith("$") else "\\" + name
        lines.append(f"  wire \\gating_enable_{index}")
        lines.append(f"  connect \\gating_enable_{index} {wire} [{offset}]")
    with open(args.rtlil_out, "w") as out:
        out.write(text[:end] + "\n" + "\n".join(lines) + text[end:])

    # Monitor bound into the testbench, counting each enable's active cycles in the window
    width = len(observed)
    active = ", ".join(("" if lookup[i][1] else "!") + f"dut.gating_enable_{i}" for i in reversed(observed))
    with open(args.monitor, "w") as out:
        out.write(f"""// Enable duty of the ungated register banks, written by tests/gating/register_banks.py
module idc_gating_monitor (
  input logic clk,
  input longint cycle,
  input logic [{width - 1}:0] active
);
  localparam int COUNT = {width};
  int observed [COUNT] = '{{{", ".join(str(i) for i in observed)}}};
  longint first = -1;
  longint last = -1;
  longint window = 0;
  longint high [COUNT];

  initial begin
    if (!$value$plusargs("window_first=%d", first) || !$value$plusargs("window_end=%d", last))
      $fatal(1, "gating monitor: +window_first and +window_end are required");
    foreach (high[i]) high[i] = 0;
  end

  always @(posedge clk) begin
    if (cycle >= first && cycle < last) begin
      window++;
      for (int i = 0; i < COUNT; i++) high[i] += longint'(active[i]);
    end
  end

  final begin
    $display("GATING window %0d %0d %0d", first, last, window);
    for (int i = 0; i < COUNT; i++) $display("GATING enable %0d %0d", observed[i], high[i]);
  end
endmodule

bind idc_tb idc_gating_monitor u_gating_monitor (
  .clk    (clk),
  .cycle  (cycle),
  .active ({{{active}}})
);
""")

    with open(args.registers, "w") as out:
        json.dump({"registers": registers, "observed": observed,
                   "enables": {index: "{}[{}]".format(*best_name(names[bit])) + ("" if polarity else " low")
                               for (bit, polarity), index in enables.items()}}, out)
    print(f"{len(registers)} register bits, {sum(r['gated'] for r in registers)} behind a clock gate, "
          f"{width} enables of ungated registers observed")


def read_counts(log, first, last):
    text = open(log).read()
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text or "%Error" in text:
        fail(f"the run in {log} did not end in BENCH PASS")
    window = re.search(r"^throughput window: rows \d+ to \d+, clk cycles (\d+) to (\d+)", text, re.M)
    if not window:
        fail(f"no throughput window in {log}")
    # A simulator may resolve the gated clocks' races a few cycles apart, so the run's own window
    # may differ slightly from the one given. More than a thousandth of it is an error.
    drift = abs(int(window[1]) - first) + abs(int(window[2]) - last)
    print(f"bench window of this run: clk cycles {window[1]} to {window[2]}, counted {first} to {last}")
    if drift * 1000 > last - first:
        fail(f"the bench's throughput window in {log} is {drift} cycles off clk cycles {first} to {last}")
    seen = re.search(r"^GATING window (\d+) (\d+) (\d+)$", text, re.M)
    if not seen or int(seen[3]) != last - first:
        fail(f"the monitor in {log} did not count {last - first} window cycles")
    counts = {}
    for line in text.splitlines():
        if line.startswith("GATING enable "):
            match = re.fullmatch(r"GATING enable (\d+) (\d+)", line)
            if not match:
                fail(f"unparsed line in {log}: {line}")
            counts[int(match[1])] = int(match[2])
    return counts, last - first


def report(args):
    data = json.load(open(args.registers))
    registers = data["registers"]
    counts, window = read_counts(args.log, args.first, args.end)
    missing = set(data["observed"]) - set(counts)
    if missing:
        fail(f"{len(missing)} observed enables have no count, first {min(missing)}")

    gated = sum(r["gated"] for r in registers)
    print(f"register bits (RTL after Yosys proc, memory and opt_dff): {len(registers)}")
    print(f"behind a clock gate: {gated} ({100.0 * gated / len(registers):.1f}%)")
    by_clock = collections.Counter(r["clock"] for r in registers)
    for clock, bits in sorted(by_clock.items(), key=lambda item: -item[1]):
        print(f"  {clock:44s} {bits:6d}")

    # Ungated banks: registers of one name that share one enable
    banks = collections.defaultdict(list)
    plain = collections.Counter()
    for r in registers:
        if r["gated"]:
            continue
        if r["enable"] is None:
            plain[(r["path"], r["register"])] += 1
        else:
            banks[(r["path"], r["register"], r["enable"], r["clock"])].append(r["bit"])
    print(f"ungated bits with an enable: {sum(len(b) for b in banks.values())}, "
          f"without: {sum(plain.values())}")
    print(f"window: {window} clk cycles from {args.first}")
    print()
    print(f"{'bits':>5} {'duty %':>7}  {'instance':24s} {'register':22s} {'clock':8s} enable")
    rows = []
    for (path, register, enable, clock), bits in banks.items():
        if len(bits) < SMALLEST_BANK:
            continue
        rows.append((len(bits), 100.0 * counts[enable] / window, path, register, clock, data["enables"][str(enable)]))
    for bits, duty, path, register, clock, enable in sorted(rows, key=lambda row: (-row[0], row[2], row[3])):
        print(f"{bits:5d} {duty:7.2f}  {path:24s} {register:22s} {clock:8s} {enable}")
    if not rows:
        fail("no ungated bank of eight or more bits found")


def share(args):
    text = open(args.netlist).read()
    gated = set(re.findall(rf"\b{GATE_CELL}\s+\S+\s*\(\s*\.GCLK\(([^)]+)\)", text))
    instances = re.findall(r"^\s*(DFF\w+)\s+(\S+)\s*\(([^;]*)\);", text, re.M)
    if not instances or not gated:
        fail(f"no registers or no clock gates found in {args.netlist}")
    counts = collections.Counter()
    for cell, name, pins in instances:
        clock = re.search(r"\.CLK\(([^)]+)\)", pins)
        if not clock:
            fail(f"register {name} has no CLK connection")
        net = clock[1].strip()
        if net in gated:
            counts["gated"] += 1
        elif net in CLOCK_PORTS:
            counts[net] += 1
        else:
            fail(f"clock net {net} of {name} is neither a clock port nor a clock gate output")
    total = sum(counts.values())
    print(f"synthesized netlist {args.netlist}: {total} registers, {len(gated)} clock gate outputs")
    print(f"behind a clock gate: {counts['gated']} ({100.0 * counts['gated'] / total:.1f}%), "
          f"on clk {counts['clk']}, on ring_clk {counts['ring_clk']}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("expose")
    step.add_argument("--json", required=True)
    step.add_argument("--rtlil", required=True)
    step.add_argument("--top", default="idc_top")
    step.add_argument("--rtlil-out", required=True)
    step.add_argument("--monitor", required=True)
    step.add_argument("--registers", required=True)
    step = commands.add_parser("report")
    step.add_argument("--registers", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--first", type=int, required=True)
    step.add_argument("--end", type=int, required=True)
    step = commands.add_parser("share")
    step.add_argument("--netlist", required=True)
    args = parser.parse_args()
    {"expose": expose, "report": report, "share": share}[args.command](args)


if __name__ == "__main__":
    main()
