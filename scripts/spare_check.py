#!/usr/bin/env python3
"""Hold a level's spare cells to their clusters, ties, open outputs, macro halos and reach.

Reads the level's final DEF and the LEFs of every master it places, and prints one line a finding and a
verdict. Exit 1 on any failure, 2 when an input can't be read.
"""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

CLUSTER = {
    "flop": "SDFHx1",
    "mux": "AO22x1",
    "mux_select": "INVx1",
    "aoi21": "AOI21x1",
    "oai21": "OAI21x1",
    "nand2": "NAND2x1",
    "nor2": "NOR2x1",
    "inv": "INVx2",
    "buf": "BUFx2",
    "delay": "HB2xp67",
    "tie_high": "TIEHIx1",
    "tie_low": "TIELOx1",
}
REACH_KINDS = ["flop", "mux", "aoi21", "oai21", "nand2", "nor2", "inv", "buf", "delay"]
FLOP_TIED = ["CLK", "SE", "SI"]
SPARE_NAME = re.compile(r"spare_(\d{2,})_(\w+)$")
VT_SUFFIX = re.compile(r"(.+)_ASAP7_75t_(?:R|L|SL)$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
ROTATED = {"N": False, "S": False, "FN": False, "FS": False, "E": True, "W": True, "FE": True, "FW": True}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "PINS", "PINPROPERTIES",
                    "SPECIALNETS", "BLOCKAGES", "SLOTS", "FILLS", "GROUPS", "SCANCHAINS"}
LEF_TOKEN = re.compile(r'"[^"]*"|#.*|\S+')
# a comment starts only after white space, because escaped names can hold a #
DEF_COMMENT = re.compile(r"(?:^|\s)#.*")
LISTED = 20


class InputError(Exception):
    pass


# lef

def lef_macros(path, macros):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")
    tokens = [token for token in LEF_TOKEN.findall(text) if not token.startswith("#")]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "PROPERTYDEFINITIONS":
            index = skip_to_end(tokens, index, "PROPERTYDEFINITIONS", path)
        elif token == "MACRO" and index + 1 < len(tokens):
            name = tokens[index + 1]
            macro, index = lef_macro(tokens, index + 2, name, path)
            macros[name] = macro
        else:
            index += 1


def skip_to_end(tokens, index, name, path):
    while index + 1 < len(tokens):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    raise InputError(f"{path}: {name} has no END")


def statement(tokens, index, path):
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise InputError(f"{path}: statement {' '.join(tokens[index:index + 4])} has no ';'")
    return tokens[index:end], end + 1


def lef_macro(tokens, index, name, path):
    macro = {"class": None, "size": None, "pins": {}}
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == name:
            return macro, index + 2
        if token == "PIN":
            pin = tokens[index + 1]
            macro["pins"][pin], index = lef_pin(tokens, index + 2, pin, name, path)
        elif token == "OBS":
            while index < len(tokens) and tokens[index] != "END":
                index += 1
            index += 1
        else:
            words, index = statement(tokens, index, path)
            if words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                try:
                    if len(words) != 4 or words[2] != "BY":
                        raise ValueError
                    macro["size"] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise InputError(f"{path}: macro {name}: can't read {' '.join(words)}")
    raise InputError(f"{path}: macro {name} has no END")


def lef_pin(tokens, index, pin, macro, path):
    direction = "INPUT"
    use = "SIGNAL"
    while index < len(tokens):
        token = tokens[index]
        if token == "END":
            if index + 1 < len(tokens) and tokens[index + 1] == pin:
                return (direction, use), index + 2
            raise InputError(f"{path}: macro {macro}: pin {pin} ends with END {tokens[index + 1:index + 2]}")
        if token == "PORT":
            while index < len(tokens) and tokens[index] != "END":
                index += 1
            index += 1
            continue
        words, index = statement(tokens, index, path)
        if words[0] == "DIRECTION":
            direction = words[1]
        elif words[0] == "USE":
            use = words[1]
    raise InputError(f"{path}: macro {macro}: pin {pin} has no END")


# def

def def_lines(path):
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                if "#" in line:
                    line = DEF_COMMENT.sub("", line)
                yield number, line
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")


def read_def(path):
    units = None
    components = None
    nets = None
    lines = def_lines(path)
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            try:
                if words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise ValueError
                units = int(words[3])
            except (IndexError, ValueError):
                raise InputError(f"{path} line {number}: can't read {line.strip()}")
        elif words[0] == "COMPONENTS":
            components = read_components(lines, path, section_count(words, path, number))
        elif words[0] == "NETS":
            nets = read_nets(lines, path, section_count(words, path, number))
        elif words[0] in SKIPPED_SECTIONS:
            for number, line in lines:
                if line.split()[:2] == ["END", words[0]]:
                    break
            else:
                raise InputError(f"{path}: {words[0]} has no END")
        elif words[0] == "BEGINEXT":
            for number, line in lines:
                if line.split()[:1] == ["ENDEXT"]:
                    break
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if components is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if nets is None:
        raise InputError(f"{path}: no NETS section")
    return units, components, nets


def section_count(words, path, number):
    try:
        if len(words) != 3 or words[2] != ";":
            raise ValueError
        return int(words[1])
    except ValueError:
        raise InputError(f"{path} line {number}: can't read {' '.join(words)}")


def read_components(lines, path, declared):
    components = {}
    words = []
    start = None
    for number, line in lines:
        for word in line.split():
            if not words and word == "END":
                words = ["END"]
                continue
            if words == ["END"]:
                if word != "COMPONENTS":
                    raise InputError(f"{path} line {number}: END {word} in COMPONENTS")
                if len(components) != declared:
                    raise InputError(f"{path}: COMPONENTS declares {declared}, holds {len(components)}")
                return components
            if not words:
                if word != "-":
                    raise InputError(f"{path} line {number}: can't parse {line.strip()}")
                start = number
            if word == ";":
                name, record = component(words, path, start)
                if name in components:
                    raise InputError(f"{path} line {start}: component {name} appears twice")
                components[name] = record
                words = []
            else:
                words.append(word)
    raise InputError(f"{path}: COMPONENTS has no END")


def component(words, path, number):
    if len(words) < 3:
        raise InputError(f"{path} line {number}: can't parse component {' '.join(words)}")
    name, master = words[1], words[2]
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 == len(words):
            raise InputError(f"{path} line {number}: can't parse component {name} at {words[index]}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index] != "(" or words[index + 3] != ")" or words[index + 4] not in ROTATED:
                    raise ValueError
                status, x, y, orient = keyword, int(words[index + 1]), int(words[index + 2]), words[index + 4]
            except (IndexError, ValueError):
                raise InputError(f"{path} line {number}: can't parse the placement of {name}")
            index += 5
        else:
            if keyword == "UNPLACED":
                status = keyword
            while index < len(words) and words[index] != "+":
                index += 1
    return name, (master, status, x, y, orient)


def read_nets(lines, path, declared):
    nets = {}
    name = None
    members = ports = None
    in_properties = False
    start = None
    for number, line in lines:
        if in_properties:
            if ";" not in line:
                continue
            words = line.split()
            if ";" not in words:
                continue
            words = words[words.index(";") + 1:]
            nets[name] = (members, ports)
            name = None
            in_properties = False
        else:
            words = line.split()
        index = 0
        while index < len(words):
            word = words[index]
            if name is None:
                if word == "END":
                    if words[index + 1:index + 2] != ["NETS"]:
                        raise InputError(f"{path} line {number}: can't parse {line.strip()}")
                    if len(nets) != declared:
                        raise InputError(f"{path}: NETS declares {declared}, holds {len(nets)}")
                    return nets
                if word != "-" or index + 1 == len(words):
                    raise InputError(f"{path} line {number}: can't parse {line.strip()}")
                name = words[index + 1]
                if name in nets:
                    raise InputError(f"{path} line {number}: net {name} appears twice")
                members, ports = [], []
                start = number
                index += 2
            elif in_properties:
                if word == ";":
                    nets[name] = (members, ports)
                    name = None
                    in_properties = False
                index += 1
            elif word == "(":
                close = index + 3
                if close < len(words) and words[close] == "+":
                    close += 2
                if close >= len(words) or words[close] != ")":
                    raise InputError(f"{path} line {number}: can't parse a connection of net {name}")
                instance, pin = words[index + 1], words[index + 2]
                if instance == "PIN":
                    ports.append(pin)
                elif instance == "*":
                    raise InputError(f"{path} line {number}: net {name} connects every {pin}, which isn't read")
                else:
                    members.append((instance, pin))
                index = close + 1
            elif word == "+":
                in_properties = True
                index += 1
            elif word == ";":
                nets[name] = (members, ports)
                name = None
                index += 1
            else:
                raise InputError(f"{path} line {number}: can't parse net {name} at {word}")
    raise InputError(f"{path}: NETS has no END (net {name} from line {start})")


# report

class Report:
    def __init__(self):
        self.failed = []
        self.listed = {}

    def fail(self, check, text):
        if check not in self.failed:
            self.failed.append(check)
        self.listed[check] = self.listed.get(check, 0) + 1
        if self.listed[check] <= LISTED:
            print(f"FAIL {check}: {text}")

    def summary(self, check, text, failed=False):
        if failed and check not in self.failed:
            self.failed.append(check)
        more = self.listed.get(check, 0) - LISTED
        if more > 0:
            print(f"FAIL {check}: {more} more not listed")
        print(f"{'FAIL' if check in self.failed else 'PASS'} {check}: {text}")


def plural(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def pin_list(members, limit=4):
    names = [f"{instance} {pin}" for instance, pin in members[:limit]]
    if len(members) > limit:
        names.append(f"{len(members) - limit} more")
    return ", ".join(names)


def base_master(master):
    match = VT_SUFFIX.match(master)
    return match.group(1) if match else master


def box(record, macro, units):
    master, status, x, y, orient = record
    width, height = (round(size * units) for size in macro["size"])
    if ROTATED[orient]:
        width, height = height, width
    return x, y, x + width, y + height


def is_placed(record):
    return record[1] in ("PLACED", "FIXED")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="um")
    parser.add_argument("--cells-min", type=int)
    parser.add_argument("--cells-max", type=int)
    parser.add_argument("--halo", type=float, default=2.0, help="um")
    args = parser.parse_args()

    try:
        macros = {}
        for path in args.lef:
            lef_macros(path, macros)
        units, components, nets = read_def(args.def_path)
        spares, odd_spares = find_spares(components, macros, args.def_path)
        pin_net = net_of_pins(nets, components, args.def_path)
    except InputError as error:
        print(f"FAIL input: {error}")
        print(f"verdict {args.level}: ERROR, the check did not run")
        return 2

    report = Report()
    print(f"level {args.level}: {args.def_path}, {len(components)} components, {len(nets)} nets")
    clusters = check_clusters(report, components, spares, odd_spares)
    check_ties(report, components, macros, nets, pin_net, spares)
    check_outputs(report, components, macros, nets, pin_net, spares)
    check_clock_scan(report, clusters, pin_net)
    check_halo(report, components, macros, spares, units, args.halo)
    functions = [name for name, record in components.items()
                 if not name.startswith("spare_") and is_function(macros[record[0]])]
    check_reach(report, components, macros, spares, functions, units, args.reach)
    check_share(report, len(spares) + len(odd_spares), len(functions), args.cells_min, args.cells_max)

    if report.failed:
        print(f"verdict {args.level}: FAIL ({', '.join(report.failed)})")
        return 1
    print(f"verdict {args.level}: PASS")
    return 0


def find_spares(components, macros, path):
    for name, record in components.items():
        macro = macros.get(record[0])
        if macro is None:
            raise InputError(f"{path}: {name}: master {record[0]} is in none of the LEFs")
        if macro["size"] is None or macro["class"] is None:
            raise InputError(f"{path}: {name}: master {record[0]} has no SIZE or CLASS in its LEF")
    spares = {}
    odd_spares = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match and match.group(2) in CLUSTER:
            spares[name] = (match.group(1), match.group(2))
        else:
            odd_spares.append(name)
    if not spares:
        raise InputError(f"{path}: no spare cells (spare_NN_KIND)")
    return spares, odd_spares


def net_of_pins(nets, components, path):
    pin_net = {}
    for net, (members, ports) in nets.items():
        for member in members:
            if member[0] not in components:
                raise InputError(f"{path}: net {net} names {member[0]}, which is no component")
            pin_net[member] = net
    return pin_net


def is_function(macro):
    kind = macro["class"]
    return not kind.startswith("BLOCK") and not kind.startswith(PHYSICAL_CLASSES)


# clusters and placement of the spares

def check_clusters(report, components, spares, odd_spares):
    clusters = {}
    for name, (cluster, kind) in spares.items():
        clusters.setdefault(cluster, {})[kind] = name
    for name in odd_spares:
        report.fail("clusters", f"{name} starts with spare_ but is not named spare_NN_KIND of a known kind")

    complete = 0
    for cluster in sorted(clusters, key=int):
        members = clusters[cluster]
        missing = [kind for kind in CLUSTER if kind not in members]
        if missing:
            report.fail("clusters", f"spare_{cluster} lacks {', '.join(missing)}")
        wrong = [name for kind, name in sorted(members.items()) if base_master(components[name][0]) != CLUSTER[kind]]
        for name in wrong:
            kind = spares[name][1]
            report.fail("clusters", f"{name} is {components[name][0]}, not {CLUSTER[kind]}")
        if not missing and not wrong:
            complete += 1

    counts = {kind: sum(1 for cluster, other in spares.values() if other == kind) for kind in CLUSTER}
    print(f"spares: {', '.join(f'{kind} {count}' for kind, count in counts.items())}, total {len(spares)}")
    report.summary("clusters", f"{complete} of {plural(len(clusters), 'cluster')} complete with the right masters")

    placed = 0
    for name in sorted(spares):
        if is_placed(components[name]):
            placed += 1
        else:
            report.fail("placed", f"{name} is {components[name][1]}")
    report.summary("placed", f"{placed} of {plural(len(spares), 'spare')} PLACED or FIXED")
    return clusters


# tied inputs

def spare_pins(name, components, macros, output):
    pins = macros[components[name][0]]["pins"]
    return [pin for pin, (direction, use) in sorted(pins.items())
            if use not in ("POWER", "GROUND") and (direction != "INPUT") == output]


def is_spare_input(member, cluster, spares, components, macros):
    instance, pin = member
    if spares.get(instance, (None,))[0] != cluster or (spares[instance][1], pin) == ("mux", "A2"):
        return False
    return pin in spare_pins(instance, components, macros, False)


def tie_trouble(net, cluster, select, nets, spares, components, macros):
    members, ports = nets[net]
    if select:
        driver = (f"spare_{cluster}_mux_select", "Y")
        others = [member for member in members if member not in (driver, (f"spare_{cluster}_mux", "A2"))]
    else:
        driver = (f"spare_{cluster}_tie_low", "L")
        others = [member for member in members
                  if member != driver and not is_spare_input(member, cluster, spares, components, macros)]
    trouble = []
    if driver not in members:
        trouble.append(f"not driven by {driver[0]} {driver[1]}")
    if others:
        trouble.append(f"also on {pin_list(others)}")
    if ports:
        trouble.append(f"also on port {', '.join(ports[:4])}")
    return trouble


def check_ties(report, components, macros, nets, pin_net, spares):
    tied = 0
    selects = 0
    inputs = 0
    bad_nets = set()
    for name in sorted(spares):
        cluster, kind = spares[name]
        for pin in spare_pins(name, components, macros, False):
            inputs += 1
            net = pin_net.get((name, pin))
            if net is None:
                report.fail("ties", f"{name} {pin} is on no net")
                continue
            select = (kind, pin) == ("mux", "A2")
            trouble = tie_trouble(net, cluster, select, nets, spares, components, macros)
            if trouble:
                if net not in bad_nets:
                    report.fail("ties", f"{name} {pin} is on net {net}, {', '.join(trouble)}")
                    bad_nets.add(net)
            elif select:
                selects += 1
            else:
                tied += 1
    report.summary("ties", f"{tied + selects} of {inputs} spare inputs tied ({tied} to their cluster's tie_low L, "
                           f"{selects} mux A2 to their mux_select Y)")


# open outputs

def check_outputs(report, components, macros, nets, pin_net, spares):
    outputs = 0
    open_count = 0
    inside = 0
    for name in sorted(spares):
        cluster, kind = spares[name]
        for pin in spare_pins(name, components, macros, True):
            outputs += 1
            net = pin_net.get((name, pin))
            if net is None:
                open_count += 1
                continue
            members, ports = nets[net]
            if (kind, pin) == ("mux_select", "Y"):
                others = [member for member in members if member not in ((name, pin), (f"spare_{cluster}_mux", "A2"))]
            elif (kind, pin) == ("tie_low", "L"):
                others = [member for member in members
                          if member != (name, pin) and not is_spare_input(member, cluster, spares, components, macros)]
            else:
                others = [member for member in members if member != (name, pin)]
            reached = ([pin_list(others)] if others else []) + [f"port {port}" for port in ports[:4]]
            if reached:
                report.fail("outputs", f"{name} {pin} (net {net}) drives {', '.join(reached)}")
            elif kind in ("mux_select", "tie_low"):
                inside += 1
            else:
                open_count += 1
    report.summary("outputs", f"{open_count} of {outputs} spare outputs open, {inside} mux_select Y and tie_low L "
                              f"within their cluster, {outputs - open_count - inside} reaching beyond it")


# clock tree and scan chains

def check_clock_scan(report, clusters, pin_net):
    flops = 0
    tied = 0
    for cluster in sorted(clusters, key=int):
        flop = clusters[cluster].get("flop")
        if flop is None:
            continue
        flops += 1
        tie_low = clusters[cluster].get("tie_low")
        tie_net = pin_net.get((tie_low, "L")) if tie_low else None
        if tie_net is None:
            report.fail("clock and scan", f"{flop} has no tie net (spare_{cluster}_tie_low L is on no net)")
            continue
        astray = [pin for pin in FLOP_TIED if pin_net.get((flop, pin)) != tie_net]
        for pin in astray:
            net = pin_net.get((flop, pin))
            report.fail("clock and scan", f"{flop} {pin} is on {net or 'no net'}, not the tie net {tie_net}")
        if not astray:
            tied += 1
    report.summary("clock and scan", f"{tied} of {plural(flops, 'spare flop')} with {', '.join(FLOP_TIED)} "
                                     f"on their cluster's tie net, so on no clock tree or scan chain")


# macro halo

def check_halo(report, components, macros, spares, units, halo):
    grow = round(halo * units)
    blocks = []
    for name, record in sorted(components.items()):
        macro = macros[record[0]]
        if not macro["class"].startswith("BLOCK"):
            continue
        if record[1] not in ("PLACED", "FIXED", "COVER"):
            report.fail("halo", f"block {name} is {record[1]}, so its halo can't be checked")
            continue
        x0, y0, x1, y1 = box(record, macro, units)
        blocks.append((name, x0 - grow, y0 - grow, x1 + grow, y1 + grow))

    placed = 0
    inside = 0
    for name in sorted(spares):
        record = components[name]
        if not is_placed(record):
            continue
        placed += 1
        x0, y0, x1, y1 = box(record, macros[record[0]], units)
        hit = [block for block, bx0, by0, bx1, by1 in blocks if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0]
        for block in hit:
            report.fail("halo", f"{name} at ({x0 / units:.3f}, {y0 / units:.3f}) is within {halo} um of {block}")
        inside += bool(hit)
    if blocks:
        report.summary("halo", f"{inside} of {plural(placed, 'placed spare')} within {halo} um of "
                               f"the {plural(len(blocks), 'block')}")
    elif "halo" in report.failed:
        report.summary("halo", "no placed block to check against")
    else:
        report.summary("halo", "no CLASS BLOCK instance in the layout")


# reach of each function cell to the nearest spare of each kind

def centres(names, components, macros, units):
    points = np.empty((len(names), 2))
    for row, name in enumerate(names):
        x0, y0, x1, y1 = box(components[name], macros[components[name][0]], units)
        points[row] = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
    return points


def nearest(cells, spares, chunk=4096):
    distance = np.empty(len(cells))
    for start in range(0, len(cells), chunk):
        part = cells[start:start + chunk]
        manhattan = np.abs(part[:, None, 0] - spares[None, :, 0]) + np.abs(part[:, None, 1] - spares[None, :, 1])
        distance[start:start + chunk] = manhattan.min(axis=1)
    return distance


def check_reach(report, components, macros, spares, functions, units, reach):
    names = sorted(name for name in functions if components[name][1] in ("PLACED", "FIXED", "COVER"))
    for name in sorted(set(functions) - set(names)):
        report.fail("reach", f"function cell {name} is {components[name][1]}, so its reach can't be measured")
    if not names:
        report.summary("reach", "no placed function cell to measure", failed=True)
        return
    if "reach" in report.failed:
        report.summary("reach", f"{plural(len(functions) - len(names), 'function cell')} not placed")

    cells = centres(names, components, macros, units)
    print(f"reach: {len(names)} placed function cells, limit {reach} um")
    for kind in REACH_KINDS:
        check = f"reach {kind}"
        kind_spares = sorted(name for name, (cluster, other) in spares.items() if other == kind
                             and is_placed(components[name]))
        if not kind_spares:
            report.summary(check, f"no placed spare {kind} to measure to", failed=True)
            continue
        distance = nearest(cells, centres(kind_spares, components, macros, units))
        over = int(np.count_nonzero(distance > reach * units))
        distance /= units
        worst = int(np.argmax(distance))
        p95 = np.sort(distance)[math.ceil(0.95 * len(distance)) - 1]
        beyond = f", {over} cells over {reach} um" if over else ""
        report.summary(check, f"worst {distance[worst]:.3f} um ({names[worst]}), 95th percentile {p95:.3f} um, "
                              f"mean {distance.mean():.3f} um to {plural(len(kind_spares), 'spare')}{beyond}",
                       failed=bool(over))


# share of spares and ties

def check_share(report, added, functions, low, high):
    if functions == 0:
        report.summary("share", f"{added} spares and ties but no function cell", failed=True)
        return
    bounds = ""
    if low is not None or high is not None:
        bounds = f", bounds {low if low is not None else 'none'} to {high if high is not None else 'none'}"
    outside = (low is not None and added < low) or (high is not None and added > high)
    report.summary("share", f"{added} spares and ties for {functions} function cells, "
                            f"{100.0 * added / functions:.2f} % of them{bounds}", failed=outside)


if __name__ == "__main__":
    sys.exit(main())
