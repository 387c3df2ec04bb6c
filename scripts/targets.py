#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not judge.

Prints one PASS or FAIL line a target. Exit 1 when a target fails or an input is
missing or can't be read.
"""

import argparse
import glob
import os
import re
import sys

MAX_SLVT_PCT = 25.0
SLICE_UTILIZATION_PCT = 53.0
SLICE_UTILIZATION_TOLERANCE_PCT = 1.0
MAX_CHANNEL_UM = 12.0
# placed standard cells with a function (taps, end caps, fill and macros aside) and hold buffers, each level's own
MAX_CELLS = {"slice": 30000, "top": 30000}
MAX_HOLD_BUFFERS = {"slice": 800, "top": 2000}
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]

# testbench figures: name, level, bound, limit
BENCH_TARGETS = [
    ("req_per_kcycle", "slice", "min", 980),
    ("fwd_per_kcycle", "slice", "min", 980),
    ("fwd_latency_cycles", "slice", "max", 7),
    ("mreq_per_kcycle", "top", "min", 980),
    ("dreq_per_kcycle", "top", "min", 980),
]

VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{what}: {error}")


# netlist: instances by master, physical cells aside
def netlist_counts(path):
    text = read_text(path, "netlist")
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if not modules:
        raise InputError(f"netlist {path}: no module")
    counts = {}
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", text, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign") or PHYSICAL.match(master):
            continue
        counts[master] = counts.get(master, 0) + 1
    return modules[0], counts


def vt_counts(counts, children):
    flavors = {"RVT": 0, "LVT": 0, "SLVT": 0}
    for master, count in counts.items():
        match = re.match(r".*_ASAP7_75t_(R|L|SL)$", master)
        if match:
            flavors[VT_SUFFIX[match.group(1)]] += count
        elif master in children:
            for flavor, inner in children[master].items():
                flavors[flavor] += count * inner
    return flavors


def check_slvt(report, netlists):
    levels = {}
    for path in netlists:
        module, counts = netlist_counts(path)
        levels[module] = counts
    flavors = {}
    # children first, so that a level counts the cells of the levels it instantiates
    for module in sorted(levels, key=lambda name: sum(1 for other in levels if other in levels[name])):
        flavors[module] = vt_counts(levels[module], flavors)
    for module, flavor in flavors.items():
        total = sum(flavor.values())
        if total == 0:
            raise InputError(f"netlist of {module}: no standard cell")
        share = 100.0 * flavor["SLVT"] / total
        report.line(share <= MAX_SLVT_PCT, f"slvt_share {module}",
                    f"{share:.1f}% of {total} cells (RVT {flavor['RVT']}, LVT {flavor['LVT']}, SLVT {flavor['SLVT']}), at most {MAX_SLVT_PCT:.0f}%")


# LEF: size and class of each master, and the row site's height
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = read_text(path, "lef")
        for block in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(2))
            if size:
                sites[block.group(1)] = float(size.group(2))
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", block.group(2), re.M)
            if size is None or kind is None:
                raise InputError(f"lef {path}: macro {block.group(1)} without SIZE or CLASS")
            masters[block.group(1)] = (float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()))
    return masters, sites


def read_def(path):
    text = read_text(path, "def")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if units is None:
        raise InputError(f"def {path}: no UNITS")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, across, up, step_x, _ = match.groups()
        rows.append((site, int(across) * int(up) * int(step_x) / scale))
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if body is None:
        raise InputError(f"def {path}: no COMPONENTS section")
    components = {}
    for statement in body.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if match is None:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components[match.group(1)] = (match.group(2), place and (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)))
    return rows, components


def master_of(masters, name):
    if name not in masters:
        raise InputError(f"no LEF for master {name}")
    return masters[name]


def utilization(path, masters, sites):
    rows, components = read_def(path)
    if not rows:
        raise InputError(f"def {path}: no rows")
    for site, _ in rows:
        if site not in sites:
            raise InputError(f"no LEF for site {site}")
    row_area = sum(length * sites[site] for site, length in rows)
    cells = taps = 0.0
    for master_name, _ in components.values():
        width, height, kind = master_of(masters, master_name)
        if kind.startswith("BLOCK"):
            continue
        if kind == "CORE WELLTAP":
            taps += width * height
        elif kind != "CORE SPACER":
            cells += width * height
    return 100.0 * cells / row_area, 100.0 * (cells + taps) / row_area, row_area


# The specification's 53% is the netlist with its scan flops over the rows at the floorplan, taps and fill
# aside. Placement and routing add port buffers, repair and the clock tree; their figures are reported beside.
def check_utilization(report, floorplan_def, place_def, final_def, masters, sites):
    plain, tapped, row_area = utilization(floorplan_def, masters, sites)
    later = []
    for stage, path in (("placed", place_def), ("routed", final_def)):
        stage_plain, _, _ = utilization(path, masters, sites)
        later.append(f"{stage} {stage_plain:.1f}%")
    low = SLICE_UTILIZATION_PCT - SLICE_UTILIZATION_TOLERANCE_PCT
    high = SLICE_UTILIZATION_PCT + SLICE_UTILIZATION_TOLERANCE_PCT
    report.line(low <= plain <= high, "slice_utilization",
                f"floorplan {plain:.1f}% of {row_area:.0f} um2 of rows ({tapped:.1f}% with taps), "
                f"{SLICE_UTILIZATION_PCT:.0f}% within {SLICE_UTILIZATION_TOLERANCE_PCT:.0f} point; "
                + ", ".join(later))


def check_channels(report, path, masters):
    _, components = read_def(path)
    boxes = {}
    for name in SLICES:
        if name not in components or not components[name][1]:
            raise InputError(f"def {path}: {name} missing or not placed")
        master_name, (x, y, orient) = components[name]
        width, height, _ = master_of(masters, master_name)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    west = boxes["u_slice2"][1] - boxes["u_slice0"][3]
    east = boxes["u_slice3"][1] - boxes["u_slice1"][3]
    report.line(0 <= west <= MAX_CHANNEL_UM and 0 <= east <= MAX_CHANNEL_UM, "channel_width",
                f"north-south channels {west:.2f} um (west) and {east:.2f} um (east), at most {MAX_CHANNEL_UM:.0f} um")


def bench_figures(folder):
    logs = sorted(glob.glob(os.path.join(folder, "run.*.log")))
    if not logs:
        raise InputError(f"bench {folder}: no run logs")
    figures = {}
    for log in logs:
        for line in read_text(log, "bench").splitlines():
            if not line.startswith("FIGURE "):
                continue
            match = re.match(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)$", line)
            if match is None:
                raise InputError(f"{log}: can't read '{line}'")
            figures.setdefault(match.group(1), []).append((float(match.group(2)), os.path.basename(log)))
    return figures


def check_cells(report, level, path, masters, max_cells, max_hold):
    _, components = read_def(path)
    cells = 0
    hold = 0
    for name, (master, _) in components.items():
        if PHYSICAL.match(master):
            continue
        if master_of(masters, master)[2].startswith("BLOCK"):
            continue
        cells += 1
        if name.startswith("hold"):
            hold += 1
    report.line(cells <= max_cells, f"placed_cells {level}", f"{cells} standard cells with a function, at most {max_cells}")
    report.line(hold <= max_hold, f"hold_buffers {level}", f"{hold} hold buffers, at most {max_hold}")


def check_bench(report, level, folder):
    figures = bench_figures(folder)
    for name, target_level, bound, limit in BENCH_TARGETS:
        if target_level != level:
            continue
        if name not in figures:
            report.line(False, name, f"no FIGURE line in {folder}")
            continue
        values = [value for value, _ in figures[name]]
        worst = min(values) if bound == "min" else max(values)
        runs = ", ".join(sorted({log for _, log in figures[name]}))
        ok = worst >= limit if bound == "min" else worst <= limit
        word = "at least" if bound == "min" else "at most"
        report.line(ok, name, f"{worst:g} ({runs}), {word} {limit}")


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, ok, name, detail):
        if not ok:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="final netlist of a level, the top's last")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slice-floorplan-def", required=True, help="the slice's DEF after the floorplan")
    parser.add_argument("--slice-place-def", required=True, help="the slice's DEF after placement")
    parser.add_argument("--slice-def", required=True, help="the slice's final DEF")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-bench", required=True, help="bench folder of the slice's sign-off run")
    parser.add_argument("--top-bench", required=True, help="bench folder of the top's sign-off run")
    parser.add_argument("--max-cells", type=int, nargs=2, metavar=("SLICE", "TOP"),
                        default=[MAX_CELLS["slice"], MAX_CELLS["top"]], help="placed cells of each level's own")
    parser.add_argument("--max-hold-buffers", type=int, nargs=2, metavar=("SLICE", "TOP"),
                        default=[MAX_HOLD_BUFFERS["slice"], MAX_HOLD_BUFFERS["top"]])
    args = parser.parse_args()

    report = Report()
    try:
        masters, sites = read_lefs(args.lef)
    except InputError as error:
        report.line(False, "lef", f"input: {error}")
        sys.exit(1)
    steps = [
        ("slvt_share", lambda: check_slvt(report, args.netlist)),
        ("slice_utilization", lambda: check_utilization(report, args.slice_floorplan_def, args.slice_place_def,
                                                              args.slice_def, masters, sites)),
        ("channel_width", lambda: check_channels(report, args.top_def, masters)),
        ("slice_cells", lambda: check_cells(report, "slice", args.slice_def, masters, args.max_cells[0],
                                            args.max_hold_buffers[0])),
        ("top_cells", lambda: check_cells(report, "top", args.top_def, masters, args.max_cells[1],
                                          args.max_hold_buffers[1])),
        ("slice_bench", lambda: check_bench(report, "slice", args.slice_bench)),
        ("top_bench", lambda: check_bench(report, "top", args.top_bench)),
    ]
    for name, step in steps:
        try:
            step()
        except InputError as error:
            report.line(False, name, f"input: {error}")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
