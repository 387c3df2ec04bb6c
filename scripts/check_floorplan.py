#!/usr/bin/env python3
"""Hold a placed level and its layout settings to the floorplan and scan targets.

Reads the level's DEF, its settings file (flow/LEVEL/setup.tcl) and the LEFs that
the settings name, and prints one line a check. Exit 1 on any failure, 2 when an
input can't be read.
"""

import argparse
import os
import re
import sys

SLICE = "hn_slice"
TOP = "erciyes_hn"

# Standard cells over the rows, taps and fill aside. The slice's netlist with its scan flops fills 53% of the
# rows at the floorplan, within a point; placement adds port buffers, ties and repair, up to 4 points more.
UTILIZATION = {
    (SLICE, "floorplan"): (52.0, 54.0),
    (SLICE, "place"): (52.0, 57.0),
    (TOP, "floorplan"): (0.0, 65.0),
    (TOP, "place"): (0.0, 65.0),
    (TOP, "final"): (0.0, 65.0),
}
MAX_LAYER = {SLICE: "M6", TOP: "M7"}
MAX_CHANNEL_UM = 12.0
MIN_ROW_UM = 14.0
# Scan: the slice's four chains; at the top, chains 0 to 15 run through a slice's chain and then a segment of the
# top's clk flops, 16, 17 and 19 hold the rest of clk and 18 the reg_clk flops. No chain holds more than
# MAX_CHAIN_FLOPS flops, slice and top together, when the slice's chains are known.
SCAN_CHAINS = {SLICE: [0, 1, 2, 3], TOP: list(range(20))}
SLICE_CHAINS_AT_TOP = range(16)
MAX_CHAIN_FLOPS = 1750
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class InputError(Exception):
    pass


# settings: literal values of 'set NAME VALUE' lines
def read_settings(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"settings: {error}")
    for line in lines:
        match = re.match(r"\s*set\s+(\w+(?:\(\w+\))?)\s+(.+?)\s*$", line)
        if match is None:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def setting(settings, name):
    if name not in settings:
        raise InputError(f"settings: no value for {name}")
    return settings[name]


def lef_files(settings, platform):
    files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for vt in setting(settings, "vts"):
        files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    for macro in setting(settings, "macros"):
        view = settings.get(f"block_views({macro})")
        files.append(os.path.join(view, f"{macro}.lef") if view else os.path.join(platform, "lef", f"{macro}.lef"))
    return files


# LEF: size, class and pin directions of each macro
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"lef: {error}")
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = block.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if size is None or kind is None:
                raise InputError(f"lef: {path}: macro {block.group(1)} without SIZE or CLASS")
            # pins by line, since a bus pin's name (scan_out[0]) is no pattern
            pins = {}
            pin = None
            for line in body.splitlines():
                words = line.split()
                if len(words) >= 2 and words[0] == "PIN" and pin is None:
                    pin = words[1]
                    pins[pin] = "INOUT"
                elif pin is not None and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[pin] = words[1].rstrip(";")
                elif pin is not None and words[:2] == ["END", pin]:
                    pin = None
            masters[block.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(kind.group(1).split()),
                "pins": pins,
            }
    return masters


# DEF: die, rows, components, pins and nets
def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if match is None:
        raise InputError(f"def: no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"def: {error}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if units is None or die is None:
        raise InputError("def: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(value) / scale for value in die.groups()]}

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    if not rows:
        raise InputError("def: no rows")
    design["rows"] = rows

    components = {}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if match is None:
            raise InputError(f"def: can't read component '{statement[:80]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "placed": place is not None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if match is None:
            raise InputError(f"def: can't read pin '{statement[:80]}'")
        rest = match.group(3)
        if "+ SPECIAL" in rest or "USE POWER" in rest or "USE GROUND" in rest:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        pins[match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "direction": direction.group(1) if direction else None,
        }
    design["pins"] = pins

    nets = {}
    for statement in section(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if match is None:
            raise InputError(f"def: can't read net '{statement[:80]}'")
        body = match.group(2).split("+")[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    design["nets"] = nets
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, ok, name, detail):
        if not ok:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def box(design, masters, name):
    component = design["components"][name]
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def macros_of(design, masters, master_name):
    return sorted(name for name, component in design["components"].items() if component["master"] == master_name)


def check_layers(report, level, settings, design):
    top = setting(settings, "max_layer")
    report.line(top == MAX_LAYER[level], "routing_layers",
                f"max_layer {top}, the specification's {MAX_LAYER[level]} (min_layer {setting(settings, 'min_layer')})")
    limit = LAYERS.index(MAX_LAYER[level])
    high = sorted(name for name, pin in design["pins"].items() if pin["layer"] is None or LAYERS.index(pin["layer"]) > limit)
    report.line(not high, "pin_layers", f"{len(high)} signal pins above {MAX_LAYER[level]} {high[:5]}")


def check_placement(report, design, masters, stage):
    unplaced = sorted(name for name, component in design["components"].items() if not component["placed"])
    if stage in ("place", "final"):
        report.line(not unplaced, "placed", f"{len(unplaced)} unplaced instances {unplaced[:5]}")
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        raise InputError(f"masters without LEF: {unknown[:5]}")


def check_macros(report, design, masters, halo):
    die = design["die"]
    macros = [name for name, component in design["components"].items() if masters[component["master"]]["class"].startswith("BLOCK")]
    site, row = 0.054, 0.27
    off_grid = []
    outside = []
    for name in macros:
        x0, y0, x1, y1 = box(design, masters, name)
        if abs(round((x0 - die[0]) / site) * site - (x0 - die[0])) > 1e-4 or abs(round((y0 - die[1]) / row) * row - (y0 - die[1])) > 1e-4:
            off_grid.append(name)
        if x0 < die[0] - 1e-6 or y0 < die[1] - 1e-6 or x1 > die[2] + 1e-6 or y1 > die[3] + 1e-6:
            outside.append(name)
    report.line(not off_grid, "macro_grid", f"{len(macros)} macros, {len(off_grid)} off the site and row grid {off_grid[:5]}")
    report.line(not outside, "macro_inside", f"{len(outside)} macros outside the die {outside[:5]}")
    clashes = [(a, b) for i, a in enumerate(macros) for b in macros[i + 1:] if overlaps(box(design, masters, a), box(design, masters, b))]
    report.line(not clashes, "macro_overlap", f"{len(clashes)} overlapping pairs {clashes[:3]}")

    # keep-outs: no row and no standard cell within the halo of a macro
    keepouts = []
    for name in macros:
        x0, y0, x1, y1 = box(design, masters, name)
        keepouts.append((name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    row_hits = []
    for x0, y0, x1 in design["rows"]:
        for name, area in keepouts:
            if overlaps((x0, y0, x1, y0 + row), area):
                row_hits.append(name)
    cell_hits = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or not component["placed"]:
            continue
        cell = box(design, masters, name)
        for macro, area in keepouts:
            if overlaps(cell, area):
                cell_hits.append((name, macro))
    report.line(not row_hits and not cell_hits, "keepouts",
                f"halo {halo} um: {len(row_hits)} rows and {len(cell_hits)} cells inside {sorted(set(row_hits))[:3]} {cell_hits[:3]}")


def check_rows(report, design, masters):
    short = [(round(x0, 3), round(y0, 3), round(x1 - x0, 3)) for x0, y0, x1 in design["rows"] if x1 - x0 < MIN_ROW_UM]
    report.line(not short, "row_length", f"{len(design['rows'])} rows, {len(short)} under {MIN_ROW_UM} um, which get no tap {short[:3]}")

    rows = 0.0
    cells = 0.0
    taps = 0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        if "WELLTAP" in master["class"]:
            taps += 1
            continue
        if "SPACER" in master["class"]:
            continue
        cells += master["width"] * master["height"]
    for x0, _, x1 in design["rows"]:
        rows += (x1 - x0) * 0.27
    report.line(taps > 0, "taps", f"{taps} taps")
    return cells, rows


def check_utilization(report, level, stage, cells, rows):
    low, high = UTILIZATION[(level, stage)]
    utilization = 100.0 * cells / rows
    report.line(low <= utilization <= high, "utilization",
                f"{utilization:.1f}% of {rows:.0f} um2 of rows ({cells:.0f} um2 of cells, taps aside), band {low:.0f} to {high:.0f}%")


def edge_of(design, pin):
    x0, y0, x1, y1 = design["die"]
    sides = []
    if abs(pin["x"] - x0) < 0.5:
        sides.append("west")
    if abs(pin["x"] - x1) < 0.5:
        sides.append("east")
    if abs(pin["y"] - y0) < 0.5:
        sides.append("south")
    if abs(pin["y"] - y1) < 0.5:
        sides.append("north")
    return sides


def check_slice(report, settings, design, masters, stage):
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    report.line(not unplaced, "pins_placed", f"{len(pins)} signal pins, {len(unplaced)} unplaced {unplaced[:5]}")
    wrong = sorted(name for name, pin in pins.items() if pin["x"] is not None and edge_of(design, pin) != ["east"])
    report.line(not wrong, "pin_side", f"{len(pins) - len(wrong)} of {len(pins)} pins on the east edge, which faces the spine {wrong[:5]}")

    banks = macros_of(design, masters, "fakeram_256x64")
    tables = macros_of(design, masters, "fakeregfile_64x64")
    report.line(len(banks) == 4 and len(tables) == 1, "macro_count", f"{len(banks)} owner banks, {len(tables)} chain tables")
    if len(banks) == 4:
        columns = sorted({round(design["components"][name]["x"], 3) for name in banks})
        expected = {columns[0]: "FN", columns[-1]: "N"}
        wrong = [f"{name} {design['components'][name]['orient']}" for name in banks
                 if len(columns) != 2 or expected.get(round(design["components"][name]["x"], 3)) != design["components"][name]["orient"]]
        boxes = [box(design, masters, name) for name in banks]
        pin_edge = max(pin["x"] for pin in pins.values() if pin["x"] is not None)
        far = all(b[0] + b[2] < design["die"][0] + design["die"][2] for b in boxes)
        gap = columns[-1] - columns[0] - masters["fakeram_256x64"]["width"] if len(columns) == 2 else 0.0
        report.line(not wrong and far, "bank_orientation",
                    f"two columns at x {columns}, west MY and east R0, pins facing across a {gap:.2f} um channel, "
                    f"all on the side away from the pins at x {pin_edge:.2f}: {wrong[:4]}")
    for name in tables:
        orient = design["components"][name]["orient"]
        report.line(orient == "FN", "table_orientation", f"{name} {orient}, pins facing the pin edge (MY)")

    if stage in ("place", "final"):
        check_chains(report, design, masters, SCAN_CHAINS[SLICE], {})


def check_top(report, settings, design, masters, stage, south_order, block_lengths=None):
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    report.line(not unplaced, "pins_placed", f"{len(pins)} signal pins, {len(unplaced)} unplaced {unplaced[:5]}")

    missing = [name for name in south_order if name not in pins]
    report.line(not missing, "south_pins_exist", f"{len(south_order)} pins in the generated order, {len(missing)} not in the layout {missing[:5]}")
    south = [name for name in south_order if name in pins]
    off_edge = [name for name in south if edge_of(design, pins[name]) != ["south"]]
    report.line(not off_edge, "south_side", f"{len(south) - len(off_edge)} of {len(south)} mesh and die-to-die pins on the south edge {off_edge[:5]}")
    xs = [pins[name]["x"] for name in south]
    disorder = [south[i + 1] for i in range(len(xs) - 1) if xs[i + 1] <= xs[i]]
    report.line(not disorder, "south_order", f"{len(disorder)} pins out of the west-to-east order {disorder[:5]}")
    others = [name for name in pins if name not in set(south_order)]
    off_north = [name for name in others if edge_of(design, pins[name]) != ["north"]]
    report.line(not off_north, "north_side", f"{len(others) - len(off_north)} of {len(others)} other pins on the north edge {off_north[:5]}")

    slices = macros_of(design, masters, SLICE)
    report.line(len(slices) == 4, "slice_count", f"{len(slices)} slices")
    if len(slices) != 4:
        return
    x0, y0, x1, y1 = design["die"]
    middle_x = (x0 + x1) / 2
    middle_y = (y0 + y1) / 2
    expected = {"u_slice0": ("west", "south", "N"), "u_slice1": ("east", "south", "FN"),
                "u_slice2": ("west", "north", "N"), "u_slice3": ("east", "north", "FN")}
    wrong = []
    boxes = {}
    for name in slices:
        short = name.split("/")[-1].split(".")[-1]
        boxes[short] = box(design, masters, name)
        b = boxes[short]
        where = ("west" if b[2] <= middle_x else "east", "south" if b[3] <= middle_y else "north",
                 design["components"][name]["orient"])
        if expected.get(short) != where:
            wrong.append(f"{name} {where}")
    report.line(not wrong, "slice_placement", f"u_slice0 SW R0, u_slice1 SE MY, u_slice2 NW R0, u_slice3 NE MY: {wrong}")
    if wrong or len(boxes) != 4:
        return
    channels = [boxes["u_slice2"][1] - boxes["u_slice0"][3], boxes["u_slice3"][1] - boxes["u_slice1"][3]]
    report.line(all(0 <= width <= MAX_CHANNEL_UM for width in channels), "channel_width",
                f"north-south channels {channels[0]:.2f} and {channels[1]:.2f} um, at most {MAX_CHANNEL_UM}")
    spine = boxes["u_slice1"][0] - boxes["u_slice0"][2]
    report.line(spine > 0, "spine_width", f"{spine:.2f} um between the west and east slices")

    buffers = macros_of(design, masters, "fakeregfile_128x64")
    in_spine = [name for name in buffers if not (boxes["u_slice0"][2] <= box(design, masters, name)[0] and box(design, masters, name)[2] <= boxes["u_slice1"][0])]
    south_half = [name for name in buffers if box(design, masters, name)[3] <= middle_y]
    report.line(len(buffers) == 4 and not in_spine and len(south_half) == 4, "buffer_placement",
                f"{len(buffers)} die-to-die buffer macros, {len(in_spine)} outside the spine, {len(south_half)} in its south half")

    if stage in ("place", "final"):
        check_chains(report, design, masters, SCAN_CHAINS[TOP], {"slices": set(slices), "block_lengths": block_lengths})


# scan: each chain from scan_in[i] to scan_out[i], through scan flops (SI to QN) and any buffers or inverters; at
# the top, chains 0 to 15 leave a slice by its scan_out[j], which they reach from scan_in[i] by its scan_in[j]
def trace_chains(design, masters, chains, slices):
    drivers = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = masters[design["components"][inst]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net

    # the slice pin that a port's net reaches, past port buffers and repair's buffers and inverters
    def reached_pin(net, depth=0):
        for inst, pin in design["nets"].get(net, []):
            if inst in slices:
                return inst, pin
            if inst != "PIN" and depth < 8 and re.match(r"(BUF|HB|INV)", design["components"][inst]["master"]) and pin == "A":
                found = reached_pin(net_of.get((inst, "Y")), depth + 1)
                if found:
                    return found
        return None

    # ECO 3's spare flops stand off the chains, their scan input, enable and clock tied low (make spare-check)
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDF") and not re.fullmatch(r"spare_\d+_flop", name)}
    seen = set()
    lengths = {}
    lanes = {}
    faults = []
    for index in chains:
        port = f"scan_out[{index}]"
        net = net_of.get(("PIN", port))
        length = 0
        steps = 0
        while net is not None and steps < 200000:
            steps += 1
            driver = drivers.get(net)
            if driver is None:
                faults.append(f"chain {index}: net {net} has no driver")
                break
            inst, pin = driver
            if inst == "PIN":
                if pin != f"scan_in[{index}]":
                    faults.append(f"chain {index} starts at {pin}")
                elif index in SLICE_CHAINS_AT_TOP and slices:
                    faults.append(f"chain {index} passes no slice")
                break
            master = design["components"][inst]["master"]
            if inst in scan_flops and pin == "QN":
                if inst in seen:
                    faults.append(f"{inst} is on two chains or twice on one")
                    break
                seen.add(inst)
                length += 1
                net = net_of.get((inst, "SI"))
            elif re.match(r"(BUF|INV|HB)", master) and "A" in masters[master]["pins"]:
                net = net_of.get((inst, "A"))
            elif inst in slices and index in SLICE_CHAINS_AT_TOP and re.fullmatch(r"scan_out\[(\d+)\]", pin):
                lane = int(re.fullmatch(r"scan_out\[(\d+)\]", pin).group(1))
                entry = reached_pin(net_of.get(("PIN", f"scan_in[{index}]")))
                if entry != (inst, f"scan_in[{lane}]"):
                    faults.append(f"chain {index} leaves {inst} by {pin} but scan_in[{index}] reaches {entry}")
                lanes[index] = lane
                break
            else:
                faults.append(f"chain {index} passes {inst} ({master}) pin {pin}")
                break
        else:
            faults.append(f"chain {index}: no path from {port}")
        lengths[index] = length
    left = sorted(scan_flops - seen)
    return lengths, lanes, faults, left


def check_chains(report, design, masters, chains, options):
    slices = options.get("slices", set())
    lengths, lanes, faults, left = trace_chains(design, masters, chains, slices)
    detail = ", ".join(f"{index}: {lengths[index]}" for index in chains)
    joined = [index for index in chains if index in lanes]
    own_ok = all(lengths[index] > 0 for index in chains if index not in lanes)
    report.line(not faults and not left and own_ok, "scan_chains",
                f"flops per chain on this level {detail}; {len(left)} scan flops on no chain {left[:3]}; {faults[:3]}")
    if slices:
        report.line(len(joined) == len(SLICE_CHAINS_AT_TOP), "slice_chains",
                    f"chains 0 to 15 pass a slice: {len(joined)} do")
    block = options.get("block_lengths")
    if slices and block is None:
        print("NOTE scan_length: the slice's chains were not given (--block-def), so whole chains are not counted")
        return
    totals = {index: lengths[index] + (block.get(lanes[index], 0) if index in lanes else 0) for index in chains}
    longest = max(totals, key=lambda index: totals[index])
    report.line(totals[longest] <= MAX_CHAIN_FLOPS, "scan_length",
                f"longest chain {longest} with {totals[longest]} flops, at most {MAX_CHAIN_FLOPS}; "
                f"whole chains {', '.join(f'{index}: {totals[index]}' for index in chains)}")


def block_chain_lengths(def_file, setup, platform):
    """flops on each of the slice's chains, traced in its DEF"""
    settings = read_settings(setup)
    masters = read_lefs(lef_files(settings, platform))
    design = read_def(def_file)
    lengths, lanes, faults, left = trace_chains(design, masters, SCAN_CHAINS[SLICE], set())
    if faults or left:
        raise InputError(f"the slice's chains in {def_file} can't be traced: {faults[:2]} {left[:2]}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=[SLICE, TOP])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True, help="the level's settings, flow/LEVEL/setup.tcl")
    parser.add_argument("--stage", required=True, choices=["floorplan", "place", "final"],
                        help="chains are stitched from place on; final is the top after an ECO")
    parser.add_argument("--south-pins", help="generated south pin order (top level)")
    parser.add_argument("--block-def", help="the slice's DEF, whose chains count into the top's (top level)")
    parser.add_argument("--block-setup", default="flow/hn_slice/setup.tcl", help="the slice's settings, for --block-def")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.setup)
        masters = read_lefs(lef_files(settings, args.platform))
        design = read_def(args.def_file)
        check_layers(report, args.level, settings, design)
        check_placement(report, design, masters, args.stage)
        check_macros(report, design, masters, float(setting(settings, "macro_halo")))
        cells, rows = check_rows(report, design, masters)
        check_utilization(report, args.level, args.stage, cells, rows)
        if args.level == SLICE:
            check_slice(report, settings, design, masters, args.stage)
        else:
            if not args.south_pins:
                raise InputError("the top level needs --south-pins")
            try:
                order = [line.strip() for line in open(args.south_pins) if line.strip()]
            except OSError as error:
                raise InputError(f"south pins: {error}")
            block_lengths = None
            if args.block_def:
                block_lengths = block_chain_lengths(args.block_def, args.block_setup, args.platform)
            check_top(report, settings, design, masters, args.stage, order, block_lengths)
        if args.stage == "floorplan":
            print("NOTE scan_chains: not stitched before placement, so not checked at this stage")
    except InputError as error:
        print(f"ERROR {error}")
        return 2
    print(f"{'FAIL' if report.failed else 'PASS'} {args.level} {args.stage}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
