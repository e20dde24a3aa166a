"""Access duty and Liberty clock power of each SRAM group in a sign-off run's workload activity."""

import argparse
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
CLOCK_PIN = re.compile(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", re.S)
EDGE_VALUES = re.compile(r"(rise|fall)_power\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]*)\"", re.S)

# Group, part and the macro instances behind each part, as the RTL names them
LANES = 4
PARTS = (
    [("lane stores", f"lane {lane}", [f"g_lane[{lane}].u_lane.u_store.u_sram.u_macro"])
     for lane in range(LANES)]
    + [("segment buffers", f"lanes {2 * macro} and {2 * macro + 1}",
        [f"u_segment_buffer.g_macro[{macro}].u_ram.u_macro"]) for macro in range(LANES // 2)]
    + [("band store", f"slot {slot}",
        [f"u_transform.u_band_store.g_macro[{4 * slot + band}].u_sram.u_macro" for band in range(4)])
       for slot in range(4)]
    + [("line store", f"pair {pair} ({role})",
        [f"u_transform.u_line_store.g_macro[{2 * pair + side}].u_sram.u_macro" for side in range(2)])
       for pair, role in enumerate(["even rows, slots 0 and 1", "even rows, slots 2 and 3",
                                    "high rows", "row buffers"])]
)


def read_activity(path):
    activity = {}
    with open(path) as stream:
        for line in stream:
            match = ACTIVITY.match(line.strip())
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                activity[name] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith('set "::so::activity'):
                sys.exit(f"unread activity line in {path}: {line.strip()}")
    if not activity:
        sys.exit(f"no activity in {path}")
    return activity


def read_macros(path):
    macros = {}
    with open(path) as stream:
        header = stream.readline().split("\t")
        if header[:2] != ["instance", "cell"]:
            sys.exit(f"{path} does not start with instance and cell columns")
        for line in stream:
            instance, cell = line.split("\t")[:2]
            if cell.startswith("fakeram"):
                macros[instance] = cell
    if not macros:
        sys.exit(f"no SRAM instances in {path}")
    return macros


def clock_edge_energy(path):
    with open(path) as stream:
        text = stream.read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    pin = CLOCK_PIN.search(text)
    if not cell or not pin:
        sys.exit(f"no cell or clk pin in {path}")

    # A flat table is expected, one energy for every slew and both edges
    values = set()
    edges = set()
    for edge, table in EDGE_VALUES.findall(pin.group(1)):
        edges.add(edge)
        values.update(float(value) for value in table.replace(",", " ").split())
    if edges != {"rise", "fall"} or len(values) != 1:
        sys.exit(f"clk energy of {cell.group(1)} in {path} is not one flat figure: {sorted(values)}")
    return cell.group(1), values.pop()


def pin(activity, macro, name):
    key = f"{macro}.{name}"
    if key not in activity:
        sys.exit(f"no activity for {key}")
    return activity[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()

    activity = read_activity(arguments.activity)
    macros = read_macros(arguments.instances)
    energy = dict(clock_edge_energy(path) for path in arguments.liberty)

    grouped = [macro for _, _, names in PARTS for macro in names]
    if sorted(grouped) != sorted(macros):
        extra = sorted(set(macros) - set(grouped))
        absent = sorted(set(grouped) - set(macros))
        sys.exit(f"SRAM instances differ from the groups: in no group {extra}, not in the list {absent}")
    for macro, cell in macros.items():
        if cell not in energy:
            sys.exit(f"no Liberty given for {cell} ({macro})")

    # Clock power in mW from the clk pin's edges a second, and duties as the share of time high.
    # The power left in access cycles alone counts the block's clk port edges, so that it also
    # reads right where the macro's clock is already gated.
    if "clk" not in activity:
        sys.exit("no activity for the clk port")
    port_edges = activity["clk"][0]
    rows = []
    for group, part, names in PARTS:
        enable = [pin(activity, macro, "ce_in")[1] for macro in names]
        write = [pin(activity, macro, "we_in")[1] for macro in names]
        clock = [pin(activity, macro, "clk")[0] * energy[macros[macro]] * 1e-9 for macro in names]
        access = sum(duty * port_edges * energy[macros[macro]] * 1e-9 for duty, macro in zip(enable, names))
        rows.append((group, part, len(names), sum(enable) / len(names), sum(write) / len(names),
                     sum(clock), access))

    total_clock = sum(row[5] for row in rows)
    heading = "%-16s %-32s %6s %8s %8s %9s %6s %9s %9s"
    line = "%-16s %-32s %6d %8.4f %8.4f %9.3f %5.1f%% %9.3f %9.3f"
    print(heading % ("group", "part", "macros", "ce_duty", "we_duty", "clock_mw", "share", "access_mw",
                     "saving_mw"))
    for group, part, count, enable, write, clock, access in rows:
        print(line % (group, part, count, enable, write, clock, 100 * clock / total_clock, access,
                      clock - access))

    print()
    for group in dict.fromkeys(row[0] for row in rows):
        members = [row for row in rows if row[0] == group]
        count = sum(row[2] for row in members)
        enable = sum(row[3] * row[2] for row in members) / count
        write = sum(row[4] * row[2] for row in members) / count
        clock = sum(row[5] for row in members)
        access = sum(row[6] for row in members)
        print(line % (group, "all", count, enable, write, clock, 100 * clock / total_clock, access,
                      clock - access))
    access = sum(row[6] for row in rows)
    print(line % ("SRAMs", "all", len(macros), sum(row[3] * row[2] for row in rows) / len(macros),
                  sum(row[4] * row[2] for row in rows) / len(macros), total_clock, 100.0, access,
                  total_clock - access))


if __name__ == "__main__":
    main()
