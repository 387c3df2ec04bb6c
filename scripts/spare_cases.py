#!/usr/bin/env python3
"""Write the small layouts that scripts/spare_check.py is tested on, one good and four each with one fault."""

import argparse
from pathlib import Path

SITE = 54
ROW = 270
DIE = (60000, 48000)
MEMORY = ("u_mem", "fakeram_256x64", 2000, 3240)
GRID_X = [26, 30, 34, 38, 42, 46, 50, 54]
GRID_Y = [14, 18, 22, 26, 30, 34]
CLUSTER_SPOTS = {"01": (32.0, 24.0), "02": (48.0, 24.0)}
PHYSICAL = [
    ("TAP_0", "TAPCELL_ASAP7_75t_R", 58.0, 47.0),
    ("TAP_1", "TAPCELL_ASAP7_75t_R", 58.0, 1.0),
    ("FILLER_0", "DECAPx1_ASAP7_75t_R", 24.0, 46.5),
    ("FILLER_1", "FILLERxp5_ASAP7_75t_R", 59.0, 0.3),
]

# kind, master, tied inputs, in two rows of the cluster
CLUSTER_ROWS = [
    [("flop", "SDFHx1_ASAP7_75t_R", ["CLK", "D", "SE", "SI"]),
     ("mux", "AO22x1_ASAP7_75t_L", ["A1", "B1", "B2"]),
     ("mux_select", "INVx1_ASAP7_75t_L", ["A"]),
     ("aoi21", "AOI21x1_ASAP7_75t_L", ["A1", "A2", "B"]),
     ("tie_low", "TIELOx1_ASAP7_75t_R", [])],
    [("oai21", "OAI21x1_ASAP7_75t_L", ["A1", "A2", "B"]),
     ("nand2", "NAND2x1_ASAP7_75t_L", ["A", "B"]),
     ("nor2", "NOR2x1_ASAP7_75t_L", ["A", "B"]),
     ("inv", "INVx2_ASAP7_75t_L", ["A"]),
     ("buf", "BUFx2_ASAP7_75t_L", ["A"]),
     ("delay", "HB2xp67_ASAP7_75t_R", ["A"]),
     ("tie_high", "TIEHIx1_ASAP7_75t_R", [])],
]
WIDTHS = {"SDFHx1": 1350, "AO22x1": 486, "INVx1": 162, "AOI21x1": 432, "TIELOx1": 162, "OAI21x1": 432,
          "NAND2x1": 324, "NOR2x1": 324, "INVx2": 216, "BUFx2": 270, "HB2xp67": 270,
          "TIEHIx1": 162}


def snap_x(um):
    return round(um * 1000 / SITE) * SITE


def snap_y(um):
    return round(um * 1000 / ROW) * ROW


def orient(y):
    return "FS" if (y // ROW) % 2 == 0 else "N"


class Layout:
    def __init__(self):
        self.components = []
        self.nets = {}

    def place(self, name, master, x, y):
        self.components.append([name, master, x, y, orient(y)])

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, [])
        self.nets[net].append((instance, pin))

    def move(self, name, x):
        for component in self.components:
            if component[0] == name:
                component[2] = x

    def disconnect(self, net, instance, pin):
        self.nets[net].remove((instance, pin))


# function cells in a grid, chained input to output between the ports din and dout
def function_cells(layout):
    cells = []
    for row, y_um in enumerate(GRID_Y):
        for column, x_um in enumerate(GRID_X):
            number = len(cells)
            if (row + column) % 2:
                cells.append((f"u_core.stage\\[{number}\\]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", "D", "QN"))
            else:
                cells.append((f"_{100 + number}_", "INVx1_ASAP7_75t_R", "A", "Y"))
            layout.place(cells[-1][0], cells[-1][1], snap_x(x_um), snap_y(y_um))
    layout.connect("din", "PIN", "din")
    for number, (name, master, data, out) in enumerate(cells):
        layout.connect("din" if number == 0 else f"n_{number}", name, data)
        layout.connect("dout" if number == len(cells) - 1 else f"n_{number + 1}", name, out)
        if master.startswith("DFF"):
            layout.connect("clk", name, "CLK")
    layout.connect("dout", "PIN", "dout")
    layout.connect("clk", "PIN", "clk")
    layout.connect("clk", MEMORY[0], "clk")
    return cells


def cluster(layout, number, x_um, y_um):
    prefix = f"spare_{number}"
    tie_net = f"{prefix}_tie_low"
    layout.connect(tie_net, f"{prefix}_tie_low", "L")
    for offset, cells in enumerate(CLUSTER_ROWS):
        x = snap_x(x_um - 1.3)
        y = snap_y(y_um) - offset * ROW
        for kind, master, tied in cells:
            layout.place(f"{prefix}_{kind}", master, x, y)
            x += WIDTHS[master.split("_")[0]]
    for cells in CLUSTER_ROWS:
        for kind, master, tied in cells:
            for pin in tied:
                layout.connect(tie_net, f"{prefix}_{kind}", pin)
    layout.connect(f"{prefix}_mux_select_n", f"{prefix}_mux_select", "Y")
    layout.connect(f"{prefix}_mux_select_n", f"{prefix}_mux", "A2")


def build(case):
    layout = Layout()
    name, master, x, y = MEMORY
    layout.components.append([name, master, x, y, "N"])
    cells = function_cells(layout)
    for physical, master, x_um, y_um in PHYSICAL:
        layout.place(physical, master, snap_x(x_um), snap_y(y_um))
    for number, (x_um, y_um) in CLUSTER_SPOTS.items():
        if case == "bad_reach" and number == "02":
            continue
        cluster(layout, number, x_um, y_um)
    if case != "bad_reach":
        layout.connect("spare_02_buf_y", "spare_02_buf", "Y")

    # the one fault of each bad case
    if case == "bad_tie":
        layout.disconnect("spare_01_tie_low", "spare_01_nand2", "B")
        layout.connect("n_5", "spare_01_nand2", "B")
    elif case == "bad_output":
        victim, master, data, out = cells[20]
        layout.disconnect("n_20", victim, data)
        layout.connect("spare_02_buf_y", victim, data)
    elif case == "bad_halo":
        layout.move("spare_01_tie_high", snap_x(19.5))
    return layout


def def_text(case, layout):
    lines = [
        f"# generated by scripts/spare_cases.py (case {case}), do not edit",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN spare_case ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
        f"COMPONENTS {len(layout.components)} ;",
    ]
    for name, master, x, y, placement in layout.components:
        status = "FIXED" if name == MEMORY[0] else "PLACED"
        source = " + SOURCE DIST" if name.startswith(("TAP", "FILLER")) else ""
        lines.append(f"    - {name} {master}{source} + {status} ( {x} {y} ) {placement} ;")
    lines.append("END COMPONENTS")

    ports = [("clk", "INPUT", 0, 24000), ("din", "INPUT", 0, 30000), ("dout", "OUTPUT", DIE[0], 24000)]
    lines.append(f"PINS {len(ports)} ;")
    for name, direction, x, y in ports:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")

    lines.append("SPECIALNETS 2 ;")
    for rail in ("VDD", "VSS"):
        lines.append(f"    - {rail} ( * {rail} ) + USE {'POWER' if rail == 'VDD' else 'GROUND'}")
        lines.append(f"      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 {0 if rail == 'VSS' else ROW} ) ( {DIE[0]} * ) ;")
    lines.append("END SPECIALNETS")

    lines.append(f"NETS {len(layout.nets)} ;")
    for net, members in layout.nets.items():
        pairs = [f"( {instance} {pin} )" for instance, pin in members]
        lines.append(f"    - {net} " + " ".join(pairs[:6]))
        for start in range(6, len(pairs), 6):
            lines.append("      " + " ".join(pairs[start:start + 6]))
        # a short route on some nets so the reader meets routing lines
        if net.startswith("n_1"):
            lines.append("      + USE SIGNAL")
            lines.append("      + ROUTED M2 ( 26100 14175 ) ( 30051 * )")
            lines.append("      NEW M1 ( 26100 14175 ) VIA12 ;")
        else:
            lines.append("      + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/spares")
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for case in ("good", "bad_tie", "bad_output", "bad_reach", "bad_halo"):
        (folder / f"{case}.def").write_text(def_text(case, build(case)))


if __name__ == "__main__":
    main()
