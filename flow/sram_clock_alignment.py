"""Clock arrival of each SRAM macro against the registers that write it, from the sessions of sram_clock_alignment.tcl."""

import argparse
import collections
import csv
import re
import statistics
import sys
from pathlib import Path

CORNERS = [("slow", "SS"), ("fast", "FF")]
MACROS = 30
GROUPS = [
    ("lane stores", re.compile(r"g_lane\[\d+\]\.u_lane\.u_store\.")),
    ("segment buffers", re.compile(r"u_segment_buffer\.")),
    ("band store", re.compile(r"u_transform\.u_band_store\.")),
    ("line store", re.compile(r"u_transform\.u_line_store\.")),
]
RESET_SYNC = re.compile(r"(reset|rst)_?sync|sync_?(reset|rst)")
CLOCK_GATE = re.compile(r"^ICG")


def read_table(path):
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    header = lines[0]
    return [dict(zip(header, fields)) for fields in lines[1:]]


def group_of(name):
    for group, pattern in GROUPS:
        if pattern.match(name):
            return group
    return None


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def number(text):
    return None if text == "none" else float(text)


def branch(tree, start):
    """Cells from the port down to a sink's driver."""
    cells = []
    while start in tree:
        cells.append(start)
        start = tree[start]["parent"]
    return list(reversed(cells))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef-slow", default="")
    parser.add_argument("--spef-fast", default="")
    parser.add_argument("--commit", default="")
    args = parser.parse_args()
    wires = {"slow": args.spef_slow or "placement estimate", "fast": args.spef_fast or "placement estimate"}

    failures = []

    # Sessions' outputs
    sessions = {}
    for corner, tag in CORNERS:
        files = {kind: args.out / f"{kind}_{corner}.txt" for kind in ("macros", "tree_sinks", "tree_cells")}
        missing = [str(path) for path in files.values() if not path.is_file()]
        if missing:
            failures.append(f"the {tag} session left no {', '.join(missing)} (see {args.out}/{corner}.log)")
            continue
        sessions[corner] = {kind: read_table(path) for kind, path in files.items()}

    # Macros at each corner
    rows = collections.OrderedDict()
    for corner, tag in CORNERS:
        if corner not in sessions:
            continue
        found = sessions[corner]["macros"]
        if len(found) < MACROS:
            failures.append(f"{len(found)} macros found at {tag}, {MACROS} expected")
        for macro in found:
            name = macro["macro"]
            row = rows.setdefault(name, {"group": group_of(name), "master": macro["master"]})
            arrival = number(macro["arrival"])
            mean = number(macro["mean"])
            row[tag] = {
                "arrival": arrival,
                "writers": int(macro["writers"]),
                "mean": mean,
                "min": number(macro["min"]),
                "max": number(macro["max"]),
                "offset": None if arrival is None or mean is None else arrival - mean,
            }
            if row["group"] is None:
                failures.append(f"{name} belongs to no SRAM group")
            if arrival is None:
                failures.append(f"{name} has no clk arrival at its clock pin at {tag}")
            if mean is None:
                failures.append(f"{name} has no writing register on clk at {tag}")
    for name, row in rows.items():
        for corner, tag in CORNERS:
            if corner in sessions and tag not in row:
                failures.append(f"{name} is missing from the {tag} session")
            offset = row.get(tag, {}).get("offset")
            if offset is not None and abs(offset) > args.window:
                failures.append(f"{name} is clocked {offset:+.1f} ps from its writers' mean at {tag}, "
                                f"outside +-{args.window:g} ps")

    # Tree levels, which both sessions must see alike
    tree = {}
    sinks = {}
    if len(sessions) == len(CORNERS):
        views = [(sessions[corner]["tree_cells"], sessions[corner]["tree_sinks"]) for corner, _ in CORNERS]
        if views[0] != views[1]:
            failures.append("the two sessions traced different clock trees")
        tree = {cell["cell"]: cell for cell in views[0][0]}
        sinks = {sink["sink"]: sink for sink in views[0][1]}
        for name in rows:
            if name not in sinks:
                failures.append(f"{name} is no sink of the clock tree")

    def levels(sink):
        path = branch(tree, sinks[sink]["parent"])
        gates = sum(1 for cell in path if CLOCK_GATE.match(tree[cell]["master"]))
        return int(sinks[sink]["level"]), gates, path

    # Report
    lines = [
        f"SRAM clock arrival against the writing registers, {args.db}",
        f"commit {args.commit}, window +-{args.window:g} ps",
        f"wires: SS {wires['slow']}, FF {wires['fast']}",
        "arrival of the rising edge at clk, latest at SS and earliest at FF (ps); offset = macro - writers' mean",
        "",
    ]
    heading = "%-52s %-15s %6s" + " | %7s %7s %7s %7s %7s %7s" * 2
    line = "%-52s %-15s %6s" + " | %7s %7s %7s %7s %7s %7s" * 2
    lines.append(heading % ("macro", "group", "levels",
                            "SS clk", "writers", "mean", "min", "max", "offset",
                            "FF clk", "writers", "mean", "min", "max", "offset"))

    def figure(value):
        return "none" if value is None else f"{value:.1f}"

    table = []
    for name, row in rows.items():
        depth, gates = levels(name)[:2] if name in sinks else ("", "")
        level = f"{depth}/{gates}" if name in sinks else "-"
        cells = []
        record = {"macro": name, "group": row["group"], "master": row["master"], "levels": depth, "gates": gates}
        for _, tag in CORNERS:
            values = row.get(tag, {})
            cells += [figure(values.get("arrival")), str(values.get("writers", "-")), figure(values.get("mean")),
                      figure(values.get("min")), figure(values.get("max")), figure(values.get("offset"))]
            for key in ("arrival", "writers", "mean", "min", "max", "offset"):
                value = values.get(key)
                record[f"{tag}_{key}"] = "" if value is None else value
        lines.append(line % (name, row["group"], level, *cells))
        table.append(record)
    lines.append("levels: cells from the clk port to the macro, of which clock gates")

    lines += ["", "%-6s %-16s %6s %8s %8s %8s" % ("corner", "group", "macros", "min", "mean", "max")]
    for _, tag in CORNERS:
        for group in ["all"] + [group for group, _ in GROUPS]:
            offsets = [row[tag]["offset"] for row in rows.values()
                       if tag in row and row[tag]["offset"] is not None and group in ("all", row["group"])]
            if offsets:
                lines.append("%-6s %-16s %6d %+8.1f %+8.1f %+8.1f" % (tag, group, len(offsets), *spread(offsets)))

    if sinks:
        lines += ["", "clock tree (cells from the port, each buffer, inverter or clock gate one level)"]
        for port in dict.fromkeys(sink["port"] for sink in sinks.values()):
            members = [sink for sink in sinks.values() if sink["port"] == port]
            counts = collections.Counter(int(sink["level"]) for sink in members)
            deepest = max(counts)
            lines.append(f"{port}: {len(members)} sinks, levels " +
                         ", ".join(f"{level}: {counts[level]}" for level in sorted(counts)))
            at_deepest = sorted(sink["sink"] for sink in members if int(sink["level"]) == deepest)
            lines.append(f"  deepest {deepest} levels at {len(at_deepest)} sinks, first {at_deepest[0]}")
            path = levels(at_deepest[0])[2]
            named = [f"{cell} ({tree[cell]['master']})" for cell in path]
            lines.append(f"  its branch: {' > '.join(named)}")
        macro_levels = collections.Counter(levels(name)[:2] for name in rows if name in sinks)
        lines.append("macros: " + ", ".join(f"{count} at {level} levels with {gates} gate(s)"
                                            for (level, gates), count in sorted(macro_levels.items())))
        lines.append("reset synchronizers:")
        synchronizers = sorted(name for name in sinks if RESET_SYNC.search(name))
        if not synchronizers:
            failures.append("no reset synchronizer flop found among the clock sinks")
        for name in synchronizers:
            level, gates, path = levels(name)
            lines.append(f"  {name} on {sinks[name]['port']}: {level} levels, leaf {path[-1] if path else '-'}")

    lines.append("")
    if failures:
        lines += [f"FAIL {failure}" for failure in failures]
    else:
        lines.append(f"PASS {len(rows)} macros within +-{args.window:g} ps of their writers at SS and FF")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "sram_clock_alignment.txt").write_text("\n".join(lines) + "\n")
    if table:
        with open(args.out / "sram_clock_alignment.csv", "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(table[0]))
            writer.writeheader()
            writer.writerows(table)
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
