"""Windows, markers, time and memory of sign-off's deck runs on one layout, draw by draw."""

import argparse
import collections
import json
import pathlib
import sys

import klayout.db as db

M2 = (20, 0)


def window_signature(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    extents = {}
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty():
            info = layout.get_info(index)
            extents[(info.layer, info.datatype)] = (round(box.left, 3), round(box.bottom, 3),
                                                    round(box.right, 3), round(box.top, 3))
    return tuple(sorted(extents.items())), extents.get(M2)


def run_time(log):
    figures = {}
    if log and log.exists():
        for line in log.read_text().splitlines():
            line = line.strip()
            if line.startswith("Elapsed (wall clock) time"):
                figures["wall"] = line.split(": ", 1)[1]
            elif line.startswith("Maximum resident set size"):
                figures["peak_gb"] = int(line.split(": ", 1)[1]) / 1024 / 1024
            elif line.startswith("Exit status"):
                figures["exit"] = int(line.split(": ", 1)[1])
    return figures


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--draw", action="append", required=True, help="NAME=FOLDER of a signoff run --only drc")
parser.add_argument("--log", action="append", default=[], help="NAME=FILE, the run's console log")
args = parser.parse_args()

# Markers are taken only from a finished run's own list and verdict. The windows' own reports also
# hold markers that the run leaves out, such as those cut at a window's edge.
logs = dict(entry.split("=", 1) for entry in args.log)
every = set()
every_m2 = set()
every_finished = set()
common = None
findings = []
for entry in args.draw:
    name, folder = entry.split("=", 1)
    folder = pathlib.Path(folder)
    windows = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    if not windows:
        sys.exit(f"{name}: no windows in {folder}/drc")
    signatures = set()
    m2 = set()
    finished = 0
    for window in windows:
        signature, extent = window_signature(window)
        if not signature:
            sys.exit(f"{name}: {window.name} holds no shape")
        signatures.add(signature)
        if extent:
            m2.add(extent)
        log = window.with_suffix(".log")
        if log.exists() and "DECK FINISHED" in log.read_text():
            finished += 1
            every_finished.add(signature)
    every |= signatures
    every_m2 |= m2
    common = signatures if common is None else common & signatures
    figures = run_time(pathlib.Path(logs[name]) if name in logs else None)
    if figures:
        spent = f"wall {figures['wall']}, peak {figures['peak_gb']:.2f} GB, exit {figures['exit']}"
    else:
        spent = "no time figures in the log"
    print(f"draw {name}: {len(windows)} windows, {len(signatures)} distinct, {len(m2)} with M2, "
          f"{finished} read to the end; {spent}")

    report_path = folder / "report.json"
    if not report_path.exists():
        print("  no report.json: the run is still going or was stopped")
        continue
    check = json.loads(report_path.read_text())["checks"].get("drc")
    if check is None:
        sys.exit(f"{name}: report.json has no drc check")
    beyond = {item["name"][5:] for item in check["items"]
              if item["name"].startswith("rule/") and item["status"] != "pass"}
    rules = collections.Counter()
    places = collections.defaultdict(list)
    with open(folder / "drc" / "violations.txt") as stream:
        for line in stream:
            words = line.split()
            if len(words) != 5:
                sys.exit(f"{name}: unread marker line: {line.strip()}")
            rules[words[0]] += 1
            if words[0] in beyond:
                places[words[0]].append(" ".join(words[1:]))
    stock_markers = check["figures"]["drc_stock_markers"]["value"]
    stock_count = sum(count for rule, count in rules.items() if rule not in beyond)
    if stock_count != stock_markers:
        sys.exit(f"{name}: {stock_count} markers in stock rules listed, the report counts {stock_markers}")
    print(f"  verdict {check['status']} in {check['seconds']:.0f} s; {stock_count} markers in "
          f"{len(rules) - len(beyond)} stock rules, {sum(rules[rule] for rule in beyond)} in "
          f"{len(beyond)} rules beyond stock")
    for item in check["items"]:
        if item["status"] != "pass":
            print(f"  {item['status']} {item['name']}: {item['text']}")
    for rule, count in rules.most_common():
        print(f"    {rule} {count}{'  BEYOND STOCK' if rule in beyond else ''}")
    for rule in sorted(beyond):
        for place in places[rule]:
            findings.append(f"{name} {rule} {place}")

print(f"all draws: {len(every)} distinct windows, {len(every_m2)} distinct windows with M2, "
      f"{len(common)} in every draw, {len(every_finished)} distinct windows read to the end")
for finding in findings:
    print(f"beyond stock: {finding}")
