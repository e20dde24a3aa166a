"""Split the hold ECO's cells by the hold slack that their endpoints had before the ECO."""

import argparse
import json
import re
import sys

FILL = re.compile(r"^(DECAP|FILLER)")
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def components(path):
    cells = {}
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) (.*)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), match.group(3).strip())
    if not cells:
        sys.exit(f"no components in {path}")
    return cells


def master_areas(paths):
    areas = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    areas[master] = float(words[1]) * float(words[3])
    return areas


def endpoint_row(line, path):
    match = ENDPOINT.match(line.strip())
    if not match and ("(MET)" in line or "(VIOLATED)" in line):
        sys.exit(f"unread endpoint line in {path}: {line.strip()}")
    return match


def endpoint_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            match = endpoint_row(line, path)
            if match:
                slack = float(match.group(2))
                slacks[match.group(1)] = min(slack, slacks.get(match.group(1), slack))
    if not slacks:
        sys.exit(f"no endpoints in {path}")
    return slacks


def cell_endpoints(path):
    endpoints = {}
    cell = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("cell "):
                cell = line.split()[1]
                endpoints[cell] = set()
            else:
                match = endpoint_row(line, path)
                if match:
                    endpoints[cell].add(match.group(1))
    return endpoints


def instance_power(path):
    with open(path) as stream:
        return {entry["name"]: entry for entry in json.load(stream)}


def eco_cells(before, after):
    new = sorted(name for name, (master, _) in after.items() if name not in before and not FILL.match(master))
    gone = sorted(name for name, (master, _) in before.items() if name not in after and not FILL.match(master))
    changed = sorted(name for name in after if name in before and after[name] != before[name]
                     and not FILL.match(after[name][0]))
    if gone:
        sys.exit(f"{len(gone)} cells of the routed layout are gone, first {gone[0]}")
    if not new and not changed:
        sys.exit("the ECO changed no cell")
    return new, changed


def worst_slacks(paths):
    worst = {}
    for path in paths:
        for endpoint, slack in endpoint_slacks(path).items():
            worst[endpoint] = min(slack, worst.get(endpoint, slack))
    return worst


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
listing = commands.add_parser("cells", help="list the cells that the ECO added or changed")
split = commands.add_parser("split", help="split the ECO's cells by their endpoints' slack before it")
for command in (listing, split):
    command.add_argument("--before-def", required=True)
    command.add_argument("--after-def", required=True)
split.add_argument("--lef", action="append", required=True)
split.add_argument("--fast", action="append", required=True, help="endpoint report before the ECO at FF")
split.add_argument("--slow", action="append", required=True, help="endpoint report before the ECO at SS")
split.add_argument("--cells", action="append", required=True, help="endpoints through each ECO cell")
split.add_argument("--power", required=True, help="per-instance power report of the final layout")
split.add_argument("--margin", type=float, default=5.0)
split.add_argument("--out", required=True)
args = parser.parse_args()

before = components(args.before_def)
after = components(args.after_def)
new, changed = eco_cells(before, after)
if args.command == "cells":
    print("\n".join(new + changed))
    sys.exit(0)

fast = worst_slacks(args.fast)
slow = worst_slacks(args.slow)
reached = {}
for path in args.cells:
    for cell, endpoints in cell_endpoints(path).items():
        reached.setdefault(cell, set()).update(endpoints)
missing = [cell for cell in new + changed if cell not in reached]
if missing:
    sys.exit(f"{len(missing)} ECO cells have no endpoint report, first {missing[0]}")

areas = master_areas(args.lef)
power = instance_power(args.power)

parts = ["missed", "under the margin", "at or over the margin", "no hold path"]
rows = []
for cell in new + changed:
    unknown = [endpoint for endpoint in reached[cell] if endpoint not in fast or endpoint not in slow]
    if unknown:
        sys.exit(f"{cell} reaches {unknown[0]}, which has no slack before the ECO at both corners")
    slacks = [min(fast[endpoint], slow[endpoint]) for endpoint in reached[cell]]
    if not slacks:
        part = "no hold path"
    elif min(slacks) < 0:
        part = "missed"
    elif min(slacks) < args.margin:
        part = "under the margin"
    else:
        part = "at or over the margin"
    master = after[cell][0]
    old = before[cell][0] if cell in before else None
    if cell not in power:
        sys.exit(f"no power for {cell}")
    rows.append({"cell": cell, "change": "new" if old is None else "resized", "old": old or "",
                 "master": master, "part": part, "worst_before_ps": min(slacks) if slacks else "",
                 "endpoints": len(slacks), "area_um2": areas[master],
                 "added_um2": areas[master] - (areas[old] if old else 0.0),
                 "leakage_w": power[cell]["leakage"], "total_w": power[cell]["total"]})

with open(args.out, "w") as stream:
    stream.write("\t".join(rows[0]) + "\n")
    for row in rows:
        stream.write("\t".join(str(value) for value in row.values()) + "\n")

print(f"{len(new)} new and {len(changed)} resized cells; margin {args.margin} ps; "
      f"{len(fast)} endpoints at FF, {len(slow)} at SS")
print(f"{'part':22} {'cells':>5} {'new':>4} {'resized':>7} {'endpoints':>9} {'FF_before_ps':>12} "
      f"{'SS_before_ps':>12} {'area_um2':>8} {'added_um2':>9} {'leakage_nw':>10} {'total_uw':>8}")
for part in parts:
    chosen = [row for row in rows if row["part"] == part]
    endpoints = set().union(*(reached[row["cell"]] for row in chosen)) if chosen else set()
    worst_fast = f"{min(fast[endpoint] for endpoint in endpoints):.3f}" if endpoints else "-"
    worst_slow = f"{min(slow[endpoint] for endpoint in endpoints):.3f}" if endpoints else "-"
    print(f"{part:22} {len(chosen):5d} {sum(row['change'] == 'new' for row in chosen):4d} "
          f"{sum(row['change'] == 'resized' for row in chosen):7d} {len(endpoints):9d} {worst_fast:>12} "
          f"{worst_slow:>12} {sum(row['area_um2'] for row in chosen):8.3f} "
          f"{sum(row['added_um2'] for row in chosen):9.3f} {sum(row['leakage_w'] for row in chosen) * 1e9:10.2f} "
          f"{sum(row['total_w'] for row in chosen) * 1e6:8.3f}")
