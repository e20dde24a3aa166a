"""Hold buffers of a layout by the stage that inserted them and the class of the endpoints they pad."""

import argparse
import collections
import re
import statistics
import struct
import sys
import zlib
from pathlib import Path

STAGES = ["3_place", "4_cts_tree", "4_cts", "5_route", "6_eco"]
REPAIR_STAGES = {
    "4_cts_tree": "clock tree stage",
    "4_cts": "fast-corner repair",
    "5_route": "route stage",
    "6_eco": "ECO",
}
SESSIONS = [("func", "fast"), ("func", "slow"), ("shift", "fast"), ("shift", "slow")]
CORNER_TAGS = {"fast": "FF", "slow": "SS"}

PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
HOLD = re.compile(r"hold\d+$")
CLOCK_TREE = re.compile(r"(clkbuf_|clkload|sram_clock_buffer|(ring_)?clk_root)")
REPAIR_BUFFER = re.compile(r"(BUF|HB|INV)")
ENDPOINT_MASTER = re.compile(r"(SDF|DFF|ICG|fakeram)")
UNCONSTRAINED = 1e6

# Endpoint classes by master and pin
SRAM_PINS = {"addr_in": "SRAM address", "wd_in": "SRAM data", "ce_in": "SRAM enable", "we_in": "SRAM enable"}
PIN_CLASSES = [
    ("SDF", {"SI": "scan input", "D": "register data", "SE": "scan enable"}),
    ("DFF", {"D": "register data", "RESETN": "register reset", "SETN": "register reset"}),
    ("ICG", {"ENA": "clock gate enable", "SE": "clock gate enable"}),
]
CLASSES = ["SRAM address", "SRAM data", "SRAM enable", "scan input", "register data", "clock gate enable",
           "output port", "scan enable", "register reset"]


def fail(message):
    sys.exit(f"census: {message}")


def read_cells(path):
    if not path.exists():
        fail(f"{path} is missing")
    cells = {}
    with open(path) as stream:
        for line in stream:
            name, master, x, y = line.split()
            if not PHYSICAL.match(master):
                cells[name] = (master, int(x), int(y))
    if not cells:
        fail(f"no cells in {path}")
    return cells


def synthesized_names(path):
    if not path.exists():
        fail(f"{path} is missing")
    names = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(\S+)\s+(\S+)\s*\(\s*$", line)
            if match and match.group(1) != "module":
                names[match.group(2).lstrip("\\")] = match.group(1)
    return names


def plain(name):
    return name.replace("\\", "")


class Census:
    def __init__(self, out, synth):
        self.out = out
        self.stages = {stage: read_cells(out / f"cells_{stage}.txt") for stage in STAGES}
        self.final = self.stages["6_eco"]
        self.synth = synthesized_names(synth)
        self.read_masters()
        self.read_nets()
        self.trace_origins()

    def read_masters(self):
        self.areas = {}
        self.sram_inputs = {}
        with open(self.out / "masters.txt") as stream:
            for line in stream:
                words = line.split()
                self.areas[words[0]] = float(words[1]) * float(words[2])
                if words[0].startswith("fakeram"):
                    self.sram_inputs[words[0]] = {re.sub(r"\[\d+\]$", "", pin) for pin in words[3:]}
        for master, pins in self.sram_inputs.items():
            unknown = pins - set(SRAM_PINS) - {"clk"}
            if unknown:
                fail(f"{master} has inputs without a class: {' '.join(sorted(unknown))}")

    def read_nets(self):
        self.loads = {}
        self.outputs = collections.defaultdict(list)
        with open(self.out / "nets.txt") as stream:
            for line in stream:
                words = line.split()
                net, count = words[0], int(words[1])
                for pin in words[2:2 + count]:
                    if not pin.startswith("port:"):
                        self.outputs[pin.rsplit("/", 1)[0]].append(net)
                self.loads[net] = words[2 + count:]

    def trace_origins(self):
        # A name that leaves and comes back is taken as a new cell of the stage where it returns
        self.origin = {}
        self.inserted = collections.defaultdict(dict)
        previous = {}
        for stage in STAGES:
            for name, (master, _, _) in self.stages[stage].items():
                if name not in previous:
                    self.origin[name] = stage
                    self.inserted[stage][name] = master
            previous = self.stages[stage]

    def kind(self, name):
        stage = self.origin[name]
        if stage == "3_place":
            return "synthesis" if plain(name) in self.synth else "placement"
        if HOLD.match(name):
            return "hold"
        if stage == "4_cts_tree" and CLOCK_TREE.match(name):
            return "clock tree"
        return "repair"

    def pin_class(self, pin):
        if pin.startswith("port:"):
            return "output port"
        inst, name = pin.rsplit("/", 1)
        master = self.final[inst][0]
        base = re.sub(r"\[\d+\]$", "", name)
        if master.startswith("fakeram"):
            return SRAM_PINS.get(base)
        for prefix, pins in PIN_CLASSES:
            if master.startswith(prefix):
                return pins.get(base)
        return None

    def cone(self, inst, memo):
        """Endpoint pins behind a cell's outputs, through repair buffers and logic."""
        if inst in memo:
            return memo[inst]
        memo[inst] = frozenset()
        found = set()
        for net in self.outputs[inst]:
            for pin in self.loads[net]:
                if pin.startswith("port:"):
                    found.add(pin)
                    continue
                load = pin.rsplit("/", 1)[0]
                if ENDPOINT_MASTER.match(self.final[load][0]):
                    found.add(pin)
                else:
                    found |= self.cone(load, memo)
        memo[inst] = frozenset(found)
        return memo[inst]

    def first_loads(self, buffer):
        """Pins behind a buffer through repair buffers alone."""
        pins = set()
        queue = [buffer]
        while queue:
            inst = queue.pop()
            for net in self.outputs[inst]:
                for pin in self.loads[net]:
                    load = pin.rsplit("/", 1)[0]
                    if (not pin.startswith("port:") and self.kind(load) not in ("synthesis", "clock tree")
                            and REPAIR_BUFFER.match(self.final[load][0])):
                        queue.append(load)
                    else:
                        pins.add(pin)
        return pins

    def classify(self):
        sys.setrecursionlimit(100000)
        memo = {}
        self.hold = sorted(name for name in self.final if self.kind(name) == "hold")
        if not self.hold:
            fail("no hold buffers on the final layout")
        for name in self.hold:
            if not self.final[name][0].startswith(("BUF", "HB")):
                fail(f"hold buffer {name} is a {self.final[name][0]}")
        self.endpoints = {}
        self.classes = {}
        self.through_logic = set()
        self.mixed = set()
        for buffer in self.hold:
            pins = self.cone(buffer, memo)
            if not pins:
                fail(f"hold buffer {buffer} reaches no endpoint, so its class cannot be decided")
            self.endpoints[buffer] = pins
            classes = set()
            for pin in pins:
                pin_class = self.pin_class(pin)
                if pin_class is None:
                    master = self.final[pin.rsplit("/", 1)[0]][0]
                    fail(f"hold buffer {buffer} reaches {pin} ({master}), which has no class")
                classes.add(pin_class)
            if len(classes) == 1:
                self.classes[buffer] = classes.pop()
            else:
                self.mixed.add(buffer)
            if any(not pin.startswith("port:") and not ENDPOINT_MASTER.match(self.final[pin.rsplit("/", 1)[0]][0])
                   for pin in self.first_loads(buffer)):
                self.through_logic.add(buffer)

    def check_paths(self):
        """Check each buffer's worst hold path at FF against its cone, and class the mixed ones by it."""
        self.decided_by = collections.Counter()
        worst = {}
        for mode in ["func", "shift"]:
            path = self.out / f"worst_{mode}_fast.txt"
            if not path.exists():
                fail(f"{path} is missing")
            with open(path) as stream:
                for line in stream:
                    words = line.split()
                    if words[1] != "none" and words[0] not in worst:
                        worst[words[0]] = (words[1], f"{mode} FF")
        for buffer in self.hold:
            if buffer not in worst:
                if buffer in self.mixed:
                    fail(f"hold buffer {buffer} reaches several classes and has no hold path at FF")
                continue
            endpoint, session = worst[buffer]
            pins = {plain(pin): pin for pin in self.endpoints[buffer]}
            pin = pins.get(endpoint, pins.get(f"port:{endpoint}"))
            if pin is None:
                fail(f"the worst hold path through {buffer} ends at {endpoint}, outside its cone")
            if buffer in self.mixed:
                self.classes[buffer] = self.pin_class(pin)
                self.decided_by[session] += 1

    def endpoint_list(self):
        pins = set()
        for buffer in self.hold:
            pins |= self.endpoints[buffer]
        return sorted(pins)


def write_lists(census):
    census.classify()
    with open(census.out / "hold_buffers.txt", "w") as stream:
        stream.write("".join(f"{name}\n" for name in census.hold))
    endpoints = census.endpoint_list()
    with open(census.out / "endpoints.txt", "w") as stream:
        stream.write("".join(f"{pin}\n" for pin in endpoints))
    print(f"census: {len(census.hold)} hold buffers on the final layout, {len(endpoints)} endpoints behind them, "
          f"{len(census.mixed)} buffers reach several classes")


# Tables

def table(headers, rows, title=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[column]) for row in cells)) if cells else len(str(header))
              for column, header in enumerate(headers)]
    lines = []
    if title:
        lines += [title, ""]
    rule = "  ".join("-" * width for width in widths)
    lines.append("  ".join(str(header).ljust(width) for header, width in zip(headers, widths)).rstrip())
    lines.append(rule)
    for row in cells:
        lines.append("  ".join(value.rjust(width) if column else value.ljust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    return "\n".join(lines) + "\n"


def short(master):
    return master.replace("_ASAP7_75t_", "_")


def ps(value):
    return "-" if value is None else f"{value:+.1f}"


def read_slacks(path):
    if not path.exists():
        fail(f"{path} is missing")
    with open(path) as stream:
        views = stream.readline().split()[1:]
        slacks = {}
        for line in stream:
            words = line.split()
            values = [None if word == "INF" or abs(float(word)) > UNCONSTRAINED else float(word)
                      for word in words[1:]]
            if len(values) != len(views):
                fail(f"{path}: {words[0]} has {len(values)} slacks for {len(views)} views")
            slacks[words[0]] = dict(zip(views, values))
    return slacks


def stage_tables(census):
    report = []
    rows = []
    totals = collections.Counter()
    for stage in STAGES[1:]:
        names = [name for name in census.inserted[stage] if census.kind(name) == "hold"]
        by_master = collections.defaultdict(list)
        for name in names:
            by_master[census.inserted[stage][name]].append(name)
        for master in sorted(by_master, key=lambda master: -len(by_master[master])):
            group = by_master[master]
            survivors = [name for name in group if name in census.final and census.origin[name] == stage]
            resized = sum(1 for name in survivors if census.final[name][0] != master)
            area = census.areas[master] * len(group)
            rows.append([REPAIR_STAGES[stage], short(master), len(group), f"{area:.1f}", len(survivors), resized])
            totals["inserted"] += len(group)
            totals["area"] += area
            totals["survivors"] += len(survivors)
            totals["resized"] += resized
        if not names:
            rows.append([REPAIR_STAGES[stage], "-", 0, "0.0", 0, 0])
    rows.append(["all stages", "", totals["inserted"], f"{totals['area']:.1f}", totals["survivors"], totals["resized"]])
    if totals["survivors"] != len(census.hold):
        fail(f"{totals['survivors']} surviving hold buffers by stage, {len(census.hold)} on the final layout")
    report.append(table(["Stage", "Master as inserted", "Inserted", "Area (um2)", "In final", "Resized since"], rows,
                        "Hold buffers by the stage that inserted them"))

    rows = []
    for stage in STAGES[1:]:
        kinds = collections.Counter()
        areas = collections.Counter()
        for name, master in census.inserted[stage].items():
            kinds[census.kind(name)] += 1
            areas[census.kind(name)] += census.areas[master]
        before = census.stages[STAGES[STAGES.index(stage) - 1]]
        resized = sum(1 for name, cell in census.stages[stage].items()
                      if name in before and census.origin[name] != stage and before[name][0] != cell[0])
        removed = sum(1 for name in before if name not in census.stages[stage])
        rows.append([REPAIR_STAGES[stage], kinds["hold"], kinds["repair"], f"{areas['repair']:.1f}",
                     kinds["clock tree"], f"{areas['clock tree']:.1f}", resized, removed])
    report.append(table(["Stage", "Hold buffers", "Other repair cells", "Area (um2)", "Clock tree cells",
                         "Area (um2)", "Cells resized", "Cells removed"], rows,
                        "All cells that each stage inserted, resized or removed (fill and taps left out)"))
    return report


def class_tables(census):
    report = []
    counts = collections.defaultdict(collections.Counter)
    for buffer in census.hold:
        counts[census.classes[buffer]][census.origin[buffer]] += 1
    stages = STAGES[1:]
    rows = []
    column_totals = collections.Counter()
    for name in CLASSES:
        if not counts[name]:
            continue
        buffers = [buffer for buffer in census.hold if census.classes[buffer] == name]
        logic = sum(1 for buffer in buffers if buffer in census.through_logic)
        rows.append([name] + [counts[name][stage] for stage in stages] + [len(buffers), logic])
        column_totals.update(counts[name])
        column_totals["logic"] += logic
    total = sum(column_totals[stage] for stage in stages)
    rows.append(["all classes"] + [column_totals[stage] for stage in stages] + [total, column_totals["logic"]])
    if total != len(census.hold):
        fail(f"{total} hold buffers by class, {len(census.hold)} on the final layout")
    report.append(table(["Class"] + [REPAIR_STAGES[stage] for stage in stages] + ["All", "Through logic"], rows,
                        "Hold buffers on the final layout by stage and by the class of the endpoints they pad"))

    sizes = collections.Counter()
    for buffer in census.hold:
        count = len(census.endpoints[buffer])
        sizes["1" if count == 1 else "2 to 4" if count < 5 else "5 to 49" if count < 50 else "50 or more"] += 1
    decided = ", ".join(f"{count} by the worst path at {session}" for session, count in census.decided_by.items())
    report.append(f"Endpoints behind one buffer: {sizes['1']} buffers reach 1, {sizes['2 to 4']} reach 2 to 4, "
                  f"{sizes['5 to 49']} reach 5 to 49 and {sizes['50 or more']} reach 50 or more.\n"
                  f"{len(census.mixed)} buffers reach endpoints of several classes and take the class of the "
                  f"endpoint of their worst hold path ({decided or 'none'}).\n")
    return report


def endpoint_classes(census):
    groups = collections.defaultdict(list)
    for pin in census.endpoint_list():
        groups[census.pin_class(pin)].append(pin)
    return groups


def slack_tables(census, sessions):
    report = []
    groups = endpoint_classes(census)
    signoff = all("signoff" in next(iter(slacks.values())) for slacks in sessions.values())
    for (mode, corner), slacks in sessions.items():
        rows = []
        for name in CLASSES:
            pins = groups.get(name, [])
            if not pins:
                continue
            without = [slacks[pin]["without"] for pin in pins if slacks[pin]["without"] is not None]
            extracted = [slacks[pin]["extracted"] for pin in pins if slacks[pin]["extracted"] is not None]
            needed = [pin for pin in pins if slacks[pin]["without"] is not None and slacks[pin]["without"] < 0]
            row = [name, len(pins), len(pins) - len(without)]
            row += [ps(min(without, default=None)), ps(statistics.median(without) if without else None), len(needed)]
            row += [ps(min(extracted, default=None)), ps(statistics.median(extracted) if extracted else None),
                    sum(1 for value in extracted if value > 20)]
            if signoff:
                values = [slacks[pin]["signoff"] for pin in pins if slacks[pin]["signoff"] is not None]
                row += [ps(min(values, default=None)), ps(statistics.median(values) if values else None)]
            rows.append(row)
        headers = ["Class", "Endpoints", "Unchecked", "Without: worst", "median", "negative",
                   "With, router: worst", "median", "over 20"]
        if signoff:
            headers += ["With, sign-off: worst", "median"]
        report.append(table(headers, rows, f"Hold slack (ps) of the padded endpoints, {mode} at {CORNER_TAGS[corner]}, "
                                           "without the hold buffers on the placement estimate and with them on "
                                           "the extracted wires"))
    return report


def need_table(census, sessions):
    """Buffers whose endpoints all meet hold with no hold buffer at all, in every mode and corner."""
    stages = STAGES[1:]
    buffers = collections.defaultdict(collections.Counter)
    for buffer in census.hold:
        name = census.classes[buffer]
        stage = census.origin[buffer]
        buffers[name][stage] += 1
        slacks = [session[pin]["without"] for session in sessions.values() for pin in census.endpoints[buffer]]
        slacks = [slack for slack in slacks if slack is not None]
        worst = min(slacks, default=UNCONSTRAINED)
        if worst >= 0:
            buffers[name][stage, "met"] += 1
        if worst >= 10:
            buffers[name]["spare"] += 1
    rows = []
    total = collections.Counter()
    for name in CLASSES:
        counts = buffers[name]
        inserted = sum(counts[stage] for stage in stages)
        if not inserted:
            continue
        met = sum(counts[stage, "met"] for stage in stages)
        rows.append([name] + [f"{counts[stage, 'met']} of {counts[stage]}" for stage in stages]
                    + [f"{met} of {inserted}", f"{100 * met / inserted:.0f}%", counts["spare"]])
        total.update(counts)
    met = sum(total[stage, "met"] for stage in stages)
    rows.append(["all classes"] + [f"{total[stage, 'met']} of {total[stage]}" for stage in stages]
                + [f"{met} of {len(census.hold)}", f"{100 * met / len(census.hold):.0f}%", total["spare"]])
    return [table(["Class"] + [REPAIR_STAGES[stage] for stage in stages] + ["All", "Share", "With +10 ps"], rows,
                  "Hold buffers whose endpoints all meet hold without any hold buffer, in both modes at both "
                  "corners (placement estimate)")]


def error_tables(census, sessions):
    report = []
    groups = endpoint_classes(census)
    for (mode, corner), slacks in sessions.items():
        if corner != "fast":
            continue
        for limit in [None, 30]:
            rows = []
            for name in CLASSES:
                pins = [pin for pin in groups.get(name, []) if slacks[pin]["extracted"] is not None
                        and (limit is None or slacks[pin]["extracted"] < limit)]
                if not pins:
                    continue
                row = [name, len(pins)]
                for view in ["placement", "groute"]:
                    errors = [slacks[pin][view] - slacks[pin]["extracted"] for pin in pins
                              if slacks[pin][view] is not None]
                    row += [ps(statistics.mean(errors)), ps(min(errors)), ps(max(errors))] if errors else ["-"] * 3
                rows.append(row)
            which = "the padded endpoints" if limit is None else f"the padded endpoints under {limit:+d} ps"
            report.append(table(["Class", "Endpoints", "Placement: mean", "min", "max", "Global route: mean", "min",
                                 "max"], rows,
                                f"Estimate less extraction (ps) at {which} with the buffers, "
                                f"{mode} at {CORNER_TAGS[corner]}"))
    return report


def slvt_tables(census):
    groups = collections.defaultdict(collections.Counter)
    swaps = collections.defaultdict(collections.Counter)
    order = ["synthesis", "floorplan to placement", "clock tree"]
    for stage in STAGES[1:]:
        order += [f"{REPAIR_STAGES[stage]}, other repair cells", f"{REPAIR_STAGES[stage]}, hold buffers"]
    for name, (master, _, _) in census.final.items():
        if master.startswith("fakeram"):
            continue
        kind = census.kind(name)
        stage = census.origin[name]
        if kind == "synthesis":
            label = "synthesis"
        elif kind == "placement":
            label = "floorplan to placement"
        elif kind == "clock tree":
            label = "clock tree"
        elif kind == "hold":
            label = f"{REPAIR_STAGES[stage]}, hold buffers"
        else:
            label = f"{REPAIR_STAGES[stage]}, other repair cells"
        group = groups[label]
        group["cells"] += 1
        group["area"] += census.areas[master]
        if not master.endswith("_SL"):
            continue
        group["slvt"] += 1
        group["slvt area"] += census.areas[master]
        # The stage that first holds the cell as SLVT
        born = census.synth[plain(name)] if kind == "synthesis" else census.inserted[stage][name]
        if born.endswith("_SL"):
            continue
        group["swapped"] += 1
        swap = next(later for later in STAGES[STAGES.index(stage):] if census.stages[later][name][0].endswith("_SL"))
        swaps[swap]["cells"] += 1
        swaps[swap]["area"] += census.areas[master]
    rows = []
    total = collections.Counter()
    for label in order:
        if groups.get(label):
            total.update(groups[label])
            rows.append(slvt_row(label, groups[label]))
    rows.append(slvt_row("all", total))
    macros = sum(1 for master, _, _ in census.final.values() if master.startswith("fakeram"))
    if total["cells"] + macros != len(census.final):
        fail(f"{total['cells']} cells by inserter and {macros} macros, {len(census.final)} on the final layout")
    report = [table(["Inserted by", "Cells", "SLVT cells", "Share", "SLVT area (um2)", "Area share",
                     "Swapped to SLVT later"], rows,
                    "SLVT cells (*_ASAP7_75t_SL) on the final layout by what inserted them "
                    "(macros, fill and taps left out)")]
    rows = [[REPAIR_STAGES.get(stage, "floorplan to placement"), swaps[stage]["cells"], f"{swaps[stage]['area']:.1f}"]
            for stage in STAGES if swaps[stage]]
    report.append(table(["Swapped by", "Cells", "Area (um2)"], rows,
                        "Cells of the final layout that were inserted as LVT and are SLVT now, by the stage "
                        "of the swap"))
    return report


def slvt_row(label, group):
    return [label, group["cells"], group["slvt"], f"{100 * group['slvt'] / group['cells']:.1f}%",
            f"{group['slvt area']:.1f}", f"{100 * group['slvt area'] / group['area']:.1f}%", group["swapped"]]


# Picture

CLASS_COLOURS = {
    "SRAM address": (214, 39, 40), "SRAM data": (255, 127, 14), "SRAM enable": (148, 103, 189),
    "scan input": (31, 119, 180), "register data": (44, 160, 44), "clock gate enable": (227, 119, 194),
    "output port": (23, 190, 207), "scan enable": (140, 86, 75), "register reset": (127, 127, 127),
}


def picture(census, path, microns_per_pixel):
    floorplan = (census.out / "floorplan.txt").read_text().split("\n")
    die = floorplan[0].split()
    x0, y0, x1, y1, units = (int(value) for value in die[1:])
    scale = units * microns_per_pixel
    width = int((x1 - x0) / scale) + 1
    height = int((y1 - y0) / scale) + 1
    gap = 16
    stages = [stage for stage in STAGES[1:] if any(census.origin[name] == stage for name in census.hold)]
    palette = [(255, 255, 255), (0, 0, 0), (200, 200, 200), (120, 120, 120)] + list(CLASS_COLOURS.values())
    colour_index = {name: 4 + index for index, name in enumerate(CLASS_COLOURS)}
    full_width = len(stages) * (width + gap) + gap
    full_height = height + 2 * gap
    pixels = bytearray(full_width * full_height)

    def fill(left, top, right, bottom, colour):
        for row in range(max(top, 0), min(bottom, full_height)):
            start = row * full_width
            pixels[start + max(left, 0):start + min(right, full_width)] = bytes([colour]) * (
                min(right, full_width) - max(left, 0))

    for panel, stage in enumerate(stages):
        left = gap + panel * (width + gap)

        def place(x, y):
            return left + int((x - x0) / scale), gap + height - 1 - int((y - y0) / scale)

        fill(left - 1, gap - 1, left + width + 1, gap + height + 1, 1)
        fill(left, gap, left + width, gap + height, 0)
        for line in floorplan[1:]:
            words = line.split()
            if words and words[0] == "macro":
                a = place(int(words[2]), int(words[5]))
                b = place(int(words[4]), int(words[3]))
                fill(a[0], a[1], b[0] + 1, b[1] + 1, 3)
                fill(a[0] + 1, a[1] + 1, b[0], b[1], 2)
        for name in census.hold:
            if census.origin[name] != stage:
                continue
            master, x, y = census.final[name]
            cx, cy = place(x, y)
            fill(cx, cy - 1, cx + 2, cy + 1, colour_index[census.classes[name]])

    raw = b"".join(b"\x00" + bytes(pixels[row * full_width:(row + 1) * full_width]) for row in range(full_height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", full_width, full_height, 8, 3, 0, 0, 0))
    png += chunk(b"PLTE", b"".join(bytes(colour) for colour in palette))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    path.write_bytes(png)
    return stages, full_width, full_height


def write_report(census, args):
    census.classify()
    census.check_paths()
    sessions = {}
    endpoints = census.endpoint_list()
    for mode, corner in SESSIONS:
        slacks = read_slacks(census.out / f"slack_{mode}_{corner}.txt")
        missing = [pin for pin in endpoints if pin not in slacks]
        if missing:
            fail(f"{len(missing)} endpoints without slack in {mode} at {CORNER_TAGS[corner]}, such as {missing[0]}")
        sessions[(mode, corner)] = slacks
    report = [f"Hold buffer census of {args.layout} (census scripts at commit {args.commit})\n",
              f"Synthesized netlist: {args.synth}\nSign-off parasitics: {args.spef_dir or 'not given'}\n"]
    report += stage_tables(census)
    report += class_tables(census)
    report += slack_tables(census, sessions)
    report += need_table(census, sessions)
    report += error_tables(census, sessions)
    report += slvt_tables(census)
    stages, width, height = picture(census, census.out / "hold_buffers.png", args.microns_per_pixel)
    report.append(f"Picture hold_buffers.png, {width} x {height} px at {args.microns_per_pixel} um a pixel, "
                  f"one panel a stage ({', '.join(REPAIR_STAGES[stage] for stage in stages)}), "
                  f"buffers coloured by class\n")
    (census.out / "hold_census.txt").write_text("\n".join(report))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["lists", "report"])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--synth", type=Path, required=True)
    parser.add_argument("--layout", default="")
    parser.add_argument("--commit", default="")
    parser.add_argument("--spef-dir", default="")
    parser.add_argument("--microns-per-pixel", type=float, default=0.5)
    args = parser.parse_args()
    census = Census(args.out, args.synth)
    if args.step == "lists":
        write_lists(census)
    else:
        write_report(census, args)


if __name__ == "__main__":
    main()
