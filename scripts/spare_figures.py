#!/usr/bin/env python3
"""Figures of the ECO 3 spare cluster from the kit's Liberty tables: each cell's area, its leakage in the tied state
at SS and at TT, and the delay at SS of a repair that routes a net to a spare at the reach limit and back."""

import argparse
import glob
import gzip
import re
import sys

# kind, cell, input pins tied low (the cluster of flow/eco3/spares.tcl); the mux's A2 is high, from its select
# inverter
CLUSTER = [
    ("flop", "SDFHx1_ASAP7_75t_R", "CLK D SE SI"),
    ("mux", "AO22x1_ASAP7_75t_L", "A1 B1 B2"),
    ("mux_select", "INVx1_ASAP7_75t_L", "A"),
    ("aoi21", "AOI21x1_ASAP7_75t_L", "A1 A2 B"),
    ("oai21", "OAI21x1_ASAP7_75t_L", "A1 A2 B"),
    ("nand2", "NAND2x1_ASAP7_75t_L", "A B"),
    ("nor2", "NOR2x1_ASAP7_75t_L", "A B"),
    ("inv", "INVx2_ASAP7_75t_L", "A"),
    ("buf", "BUFx2_ASAP7_75t_L", "A"),
    ("delay", "HB2xp67_ASAP7_75t_R", "A"),
    ("tie_high", "TIEHIx1_ASAP7_75t_R", ""),
    ("tie_low", "TIELOx1_ASAP7_75t_R", ""),
]
VT_NAME = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_cells(lib_dir, corner, wanted):
    cells = {}
    for vt in sorted({name.rsplit("_", 1)[1] for name in wanted}):
        paths = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_{VT_NAME[vt]}_{corner}_nldm_*.lib*"))
        if not paths:
            sys.exit(f"spare_figures: no {VT_NAME[vt]} {corner} library in {lib_dir}")
        for path in paths:
            text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
            for match in re.finditer(r"\n  cell \((\w+)\) \{(.*?)\n  \}", text, re.S):
                if match.group(1) in wanted and match.group(1) not in cells:
                    cells[match.group(1)] = match.group(2)
    missing = set(wanted) - set(cells)
    if missing:
        sys.exit(f"spare_figures: {corner} libraries lack {sorted(missing)}")
    return cells


def pins(body):
    found = {}
    for match in re.finditer(r"\n    pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
        found[match.group(1)] = match.group(2)
    return found


def logic(expression, values):
    text = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return bool(eval(re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("not", "and", "or")
                            else str(int(values[m.group(1)])), text)))


def tied_leakage(body, tied, high=""):
    """Mean leakage (pW) over the states that the 'when' conditions allow with the tied inputs at 0; an output or
    internal state that the inputs don't fix is left free."""
    values = {pin: False for pin in tied.split()}
    values.update({pin: True for pin in high.split()})
    outputs = {}
    for name, pin in pins(body).items():
        function = re.search(r'function : "([^"]+)"', pin)
        if "direction : output" in pin and function:
            outputs[name] = function.group(1)
    for name, function in outputs.items():
        try:
            values[name] = logic(function, values)
        except KeyError:
            pass
    matching = []
    for group in re.finditer(r"leakage_power \(\) \{(.*?)\}", body, re.S):
        when = re.search(r'when : "([^"]+)"', group.group(1))
        value = float(re.search(r"value : ([-0-9.eE+]+)", group.group(1)).group(1))
        if not when or "related_pg_pin : VSS" in group.group(1) or value == 0:
            continue
        names = set(re.findall(r"\b[A-Za-z_]\w*\b", when.group(1)))
        free = sorted(names - set(values))
        states = [dict(values)]
        for name in free:
            states = [dict(state, **{name: bit}) for state in states for bit in (False, True)]
        if any(logic(when.group(1), state) for state in states):
            matching.append(value)
    if not matching:
        default = re.findall(r"leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*related_pg_pin : VDD", body)
        if not default:
            raise ValueError("no leakage state matches the tied inputs")
        return float(default[0])
    return sum(matching) / len(matching)


def table(group):
    index_1 = [float(v) for v in re.search(r'index_1 \("([^"]+)"\)', group).group(1).split(",")]
    index_2 = [float(v) for v in re.search(r'index_2 \("([^"]+)"\)', group).group(1).split(",")]
    rows = re.search(r"values \((.*?)\);", group, re.S).group(1)
    values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', rows)]
    return index_1, index_2, values


def lookup(tab, slew, load):
    index_1, index_2, values = tab

    def bracket(axis, value):
        for i in range(len(axis) - 2):
            if value < axis[i + 1]:
                return i
        return len(axis) - 2

    i, j = bracket(index_1, slew), bracket(index_2, load)
    x = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    y = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - x) * (1 - y) * values[i][j] + x * (1 - y) * values[i + 1][j]
            + (1 - x) * y * values[i][j + 1] + x * y * values[i + 1][j + 1])


def arcs(body, output, slew, load):
    """Worst delay and output slew (ps) over the arcs into OUTPUT at SLEW (ps) and LOAD (fF)."""
    pin = pins(body)[output]
    delay = transition = 0.0
    for arc in re.finditer(r"timing \(\) \{(.*?)\n      \}", pin, re.S):
        for kind in ("rise", "fall"):
            cell = re.search(rf"cell_{kind} \([^)]*\) \{{(.*?)\}}", arc.group(1), re.S)
            slope = re.search(rf"{kind}_transition \([^)]*\) \{{(.*?)\}}", arc.group(1), re.S)
            if cell and slope:
                delay = max(delay, lookup(table(cell.group(1)), slew, load))
                transition = max(transition, lookup(table(slope.group(1)), slew, load))
    return delay, transition


def capacitance(body, pin):
    return float(re.search(r"\n\s+capacitance : ([0-9.]+);", pins(body)[pin]).group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="um from the net to the spare")
    parser.add_argument("--wire-r", type=float, default=32.3151, help="ohm per um (the platform's signal estimate)")
    parser.add_argument("--wire-c", type=float, default=0.173323, help="fF per um")
    parser.add_argument("--slew", type=float, default=40.0, help="ps at the spare's input")
    args = parser.parse_args()

    names = [cell for kind, cell, tied in CLUSTER] + ["INVx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"]
    corners = {corner: read_cells(args.lib_dir, corner, names) for corner in ("SS", "TT")}

    print("kind        cell                  area_um2  leak_SS_pW  leak_TT_pW")
    total = {"area": 0.0, "SS": 0.0, "TT": 0.0}
    for kind, cell, tied in CLUSTER:
        body = corners["SS"][cell]
        area = float(re.search(r"area : ([0-9.]+)", body).group(1))
        high = "A2" if kind == "mux" else ""
        leak = {corner: tied_leakage(corners[corner][cell], tied, high) for corner in ("SS", "TT")}
        total["area"] += area
        for corner in ("SS", "TT"):
            total[corner] += leak[corner]
        print(f"{kind:<11} {cell:<21} {area:8.4f}  {leak['SS']:10.1f}  {leak['TT']:10.1f}")
    print(f"cluster     {len(CLUSTER)} cells              {total['area']:8.4f}  {total['SS']:10.1f}  {total['TT']:10.1f}")

    # A repair that puts a spare into a net: the driver (an RVT INVx1, the design's commonest cell) gains a wire of
    # the reach and the spare's input, and the spare drives a wire of the reach back to the load (an RVT INVx1
    # input). The spare's input slew is the driver's at that load; wires are Elmore RC.
    ss = corners["SS"]
    wire_r = args.wire_r * args.reach / 1000.0
    wire_c = args.wire_c * args.reach
    load = capacitance(ss["INVx1_ASAP7_75t_R"], "A")
    driver = ss["INVx1_ASAP7_75t_R"]
    print(f"\nrepair at SS: {args.reach:.0f} um there and back, wire {wire_r * 1000:.0f} ohm and {wire_c:.2f} fF each way,"
          f" driver and load an RVT INVx1 ({load:.3f} fF), {args.slew:.0f} ps into the driver")
    print("kind        driver_extra_ps  slew_in_ps  wire_in_ps  cell_ps  wire_out_ps  total_ps")
    base, _ = arcs(driver, "Y", args.slew, load)
    for kind, cell, tied in CLUSTER:
        if kind in ("flop", "mux_select", "delay", "tie_high", "tie_low"):
            continue
        body = ss[cell]
        inputs = tied.split() if kind != "mux" else ["A1", "B1"]
        spare_in = max(capacitance(body, pin) for pin in inputs)
        loaded, slew_in = arcs(driver, "Y", args.slew, load + wire_c + spare_in)
        delay, _ = arcs(body, "Y", slew_in, wire_c + load)
        wire_in = wire_r * (wire_c / 2 + spare_in)
        wire_out = wire_r * (wire_c / 2 + load)
        extra = loaded - base
        total = extra + wire_in + delay + wire_out
        print(f"{kind:<11} {extra:15.1f}  {slew_in:10.1f}  {wire_in:10.1f}  {delay:7.1f}  {wire_out:11.1f}  {total:8.1f}")
        if kind == "mux":
            # a late select passes the select inverter, which drives A2, ahead of the AO22
            select = ss["INVx1_ASAP7_75t_L"]
            select_in = max(capacitance(select, "A"), capacitance(body, "B2"))
            loaded, slew_in = arcs(driver, "Y", args.slew, load + wire_c + capacitance(select, "A") + capacitance(body, "B2"))
            inverter, inverter_slew = arcs(select, "Y", slew_in, capacitance(body, "A2"))
            delay, _ = arcs(body, "Y", inverter_slew, wire_c + load)
            wire_in = wire_r * (wire_c / 2 + select_in)
            total = loaded - base + wire_in + inverter + delay + wire_out
            print(f"{'mux select':<11} {loaded - base:15.1f}  {slew_in:10.1f}  {wire_in:10.1f}  {inverter + delay:7.1f}  "
                  f"{wire_out:11.1f}  {total:8.1f}")


if __name__ == "__main__":
    main()
