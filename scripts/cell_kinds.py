#!/usr/bin/env python3
"""Break a final layout's placed cells down by kind, and say where its hold buffers sit.

Reads the DEF written by the final stage (COMPONENTS and the connections of NETS; the wiring is skipped) and the
LEF of each hard macro for its pin directions. A cell's kind follows the name that the layout stages give it
(hold, load_slew, rebuffer, max_length, input, output, clkbuf, TAP_, PHY_EDGE...); cells that keep a synthesized name are
counted as logic. Fill and decap cells are not placed cells and are counted apart.

Hold buffers are followed as trees: each tree starts at the net that its first buffer reads, and ends at the
pins that its last buffers drive. A tree is sorted by where it starts (a register, a port, a slice or SRAM pin,
other logic) and where it ends (a scan flop's SI, a register's D, a port, a slice or SRAM pin, other logic),
looking through plain buffers and inverters on the way.

    cell_kinds.py --def build/erciyes_hn/final/erciyes_hn.def --lef build/hn_slice/views/hn_slice.lef \
        [--lef MORE.lef ...] [--prefix u_slice]

Exit status 1 when the DEF has no COMPONENTS or NETS section, or a line of them can't be read.
"""
import argparse
import collections
import gzip
import re
import sys

FILL = ("FILLER", "DECAP")
KINDS = [  # (name prefix, kind), first match wins
    ("hold", "hold buffers"),
    ("load_slew", "slew and load buffers"),
    ("rebuffer", "rebuffers"),
    ("split", "rebuffers"),
    ("max_length", "wire-length buffers"),
    ("wire", "wire-length buffers"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("clkbuf", "clock buffers"),
    ("clkload", "clock buffers"),
    ("TAP_", "taps"),
    ("PHY_EDGE", "row end caps"),
    ("remap", "logic remapped by repair"),
]
# output pins of the kit's standard cells
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def fail(msg):
    print(f"cell_kinds: {msg}", file=sys.stderr)
    sys.exit(1)


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lef_directions(paths):
    """macro name -> {pin: direction}"""
    dirs = {}
    for path in paths:
        macro = pin = None
        with opener(path) as f:
            for line in f:
                tok = line.split()
                if not tok:
                    continue
                if tok[0] == "MACRO":
                    macro = tok[1]
                    dirs[macro] = {}
                elif tok[0] == "PIN" and macro:
                    pin = tok[1]
                elif tok[0] == "DIRECTION" and macro and pin:
                    dirs[macro][pin] = tok[1]
                elif tok[0] == "END" and len(tok) > 1 and tok[1] == macro:
                    macro = None
    return dirs


def read_def(path):
    comps = {}  # instance -> master
    nets = {}  # net -> [(inst or 'PIN', pin)]
    section = None
    entry = []
    with opener(path) as f:
        for line in f:
            s = line.strip()
            if section is None:
                if s.startswith("COMPONENTS "):
                    section = "comp"
                elif s.startswith("NETS "):
                    section = "nets"
                continue
            if s.startswith("END COMPONENTS") or s.startswith("END NETS"):
                section = None
                continue
            entry.append(s)
            if not s.endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if not text.startswith("- "):
                fail(f"can't read the entry '{text[:80]}'")
            if section == "comp":
                tok = text.split()
                comps[tok[1]] = tok[2]
            else:
                head = text.split("+", 1)[0]
                tok = head.split()
                name = tok[1]
                conns = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[head.index(name) + len(name):])
                nets[name] = conns
    if not comps or not nets:
        fail("the DEF has no COMPONENTS or no NETS section")
    return comps, nets


def kind_of(inst, master):
    if master.startswith(FILL):
        return "fill"
    for prefix, kind in KINDS:
        if inst.startswith(prefix):
            return kind
    return "logic"


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--def", dest="def_path", required=True)
    ap.add_argument("--lef", action="append", default=[])
    args = ap.parse_args()

    comps, nets = read_def(args.def_path)
    lef_dirs = read_lef_directions(args.lef)

    kinds = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for inst, master in comps.items():
        if master in lef_dirs:
            k = "hard macros"
        else:
            k = kind_of(inst, master)
        kinds[k] += 1
        masters[k][master] += 1

    placed = sum(n for k, n in kinds.items() if k != "fill")
    physical = ("fill", "taps", "row end caps", "hard macros")
    function = sum(n for k, n in kinds.items() if k not in physical)
    print(f"placed cells: {placed} (fill and decap apart: {kinds['fill']})")
    print(f"standard cells with a function (no taps, end caps, fill or macros): {function}")
    for k, n in kinds.most_common():
        if k == "fill":
            continue
        top = ", ".join(f"{m} {c}" for m, c in masters[k].most_common(3))
        print(f"  {k:28s} {n:7d}   {top}")

    # connectivity: pin -> net
    pin_net = {}
    for net, conns in nets.items():
        for inst, pin in conns:
            pin_net[(inst, pin)] = net

    def is_hold(inst):
        return inst in comps and kind_of(inst, comps[inst]) == "hold buffers"

    def is_output(inst, pin):
        if inst == "PIN":
            return None  # decided by the caller
        master = comps.get(inst)
        if master is None:
            fail(f"net names the unknown instance {inst}")
        if master in lef_dirs:
            d = lef_dirs[master].get(pin)
            if d is None:
                fail(f"{master} has no pin {pin} in the LEF given")
            return d == "OUTPUT"
        return pin in CELL_OUTPUTS

    def end_kind(inst, pin, driven):
        """what a connection on a net is, seen as a start (driven=False) or an end (driven=True)"""
        if inst == "PIN":
            return "port"
        master = comps[inst]
        if master in lef_dirs:
            return "slice pin" if master == "hn_slice" else "SRAM pin"
        if kind_of(inst, master) == "port buffers":
            return "port buffer"
        if master.startswith(("SDF", "DFF", "DHL", "DLL")):
            if driven:
                return "scan flop SI" if pin == "SI" else ("register " + pin)
            return "register"
        if master.startswith("ICG"):
            return "clock gate"
        return "logic"

    def see_through(inst):
        """a plain buffer or inverter that is not a hold buffer: its path is followed through it"""
        master = comps.get(inst, "")
        return not is_hold(inst) and master.startswith(("BUF", "INV")) and kind_of(inst, master) != "port buffers"

    def ends_of(inst, pin, depth=0):
        """the kinds of pin that a path reaches, through plain buffers and inverters"""
        if inst != "PIN" and see_through(inst) and depth < 32:
            out = pin_net.get((inst, "Y"))
            found = set()
            for i, p in nets.get(out, []):
                if (i, p) != (inst, "Y"):
                    found |= ends_of(i, p, depth + 1)
            return found or {"nothing"}
        return {end_kind(inst, pin, driven=True)}

    def start_of(inst, pin, depth=0):
        """the kind of pin that a path starts from, back through plain buffers and inverters"""
        if inst != "PIN" and see_through(inst) and depth < 32:
            net = pin_net.get((inst, "A"))
            for i, p in nets.get(net, []):
                if i == "PIN" or (i != inst and is_output(i, p)):
                    return start_of(i, p, depth + 1)
            return "undriven"
        return end_kind(inst, pin, driven=False)

    starts = collections.Counter()
    ends = collections.Counter()
    pairs = collections.Counter()
    buffers_by_end = collections.Counter()
    seen = set()
    holds = [i for i in comps if is_hold(i)]
    for h in holds:
        root_net = pin_net.get((h, "A"))
        if root_net is None:
            fail(f"hold buffer {h} has no input net")
        # the tree's root: a hold buffer whose input net is not driven by another hold buffer
        if any(is_hold(i) and is_output(i, p) for i, p in nets[root_net]):
            continue
        if h in seen:
            continue
        # start of the tree
        drivers = [(i, p) for i, p in nets[root_net] if not is_hold(i) and (i == "PIN" or is_output(i, p))]
        if not drivers:
            # a port net: its PIN entry is the driver when no cell drives it
            drivers = [(i, p) for i, p in nets[root_net] if i == "PIN"]
        start = start_of(*drivers[0]) if drivers else "undriven"
        # walk the tree
        count = 0
        tree_ends = collections.Counter()
        stack = [i for i, p in nets[root_net] if is_hold(i) and p == "A"]
        while stack:
            b = stack.pop()
            if b in seen:
                continue
            seen.add(b)
            count += 1
            out = pin_net.get((b, "Y"))
            if out is None:
                fail(f"hold buffer {b} has no output net")
            for i, p in nets[out]:
                if (i, p) == (b, "Y"):
                    continue
                if is_hold(i) and p == "A":
                    stack.append(i)
                else:
                    for e in ends_of(i, p):
                        tree_ends[e] += 1
        end = "/".join(sorted(tree_ends)) if tree_ends else "nothing"
        starts[start] += count
        ends[end] += count
        pairs[(start, end)] += count
        buffers_by_end[end] += 1
    if len(seen) != len(holds):
        fail(f"{len(holds) - len(seen)} hold buffers are in no tree (a loop?)")

    print(f"\nhold buffers: {len(holds)} in {sum(buffers_by_end.values())} trees")
    print("  by where the tree ends (buffers, trees):")
    for e, n in ends.most_common():
        print(f"    {e:40s} {n:6d} {buffers_by_end[e]:6d}")
    print("  by where the tree starts (buffers):")
    for s, n in starts.most_common():
        print(f"    {s:40s} {n:6d}")
    print("  start -> end (buffers):")
    for (s, e), n in pairs.most_common(12):
        print(f"    {s:16s} -> {e:30s} {n:6d}")

    # repair buffers besides hold buffers, by the driver of the tree that they stand in
    repair_kinds = ("slew and load buffers", "rebuffers", "wire-length buffers")

    def is_repair(inst):
        return inst in comps and kind_of(inst, comps[inst]) in repair_kinds + ("hold buffers",)

    def tree_driver(inst, depth=0):
        net = pin_net.get((inst, "A"))
        if net is None or depth > 64:
            return "undriven"
        for i, p in nets.get(net, []):
            if i == "PIN":
                if not any(j != "PIN" and is_output(j, q) for j, q in nets[net]):
                    return "port " + re.sub(r"\[\d+\]$", "", p)
                continue
            if i != inst and is_output(i, p):
                if is_repair(i) and comps[i].startswith(("BUF", "INV", "HB")):
                    return tree_driver(i, depth + 1)
                kind = end_kind(i, p, driven=False)
                if kind == "port buffer":
                    port_net = pin_net.get((i, "A"))
                    names = [q for j, q in nets.get(port_net, []) if j == "PIN"]
                    return "port " + re.sub(r"\[\d+\]$", "", names[0]) if names else "port buffer"
                return kind
        return "undriven"

    by_driver = collections.defaultdict(collections.Counter)
    for inst, master in comps.items():
        kind = kind_of(inst, master)
        if kind in repair_kinds and not master.startswith(FILL) and master not in lef_dirs:
            by_driver[kind][tree_driver(inst)] += 1
    for kind in repair_kinds:
        if not by_driver[kind]:
            continue
        print(f"\n{kind}: {sum(by_driver[kind].values())}, by the driver of their tree")
        for driver, n in by_driver[kind].most_common(8):
            print(f"    {driver:40s} {n:6d}")


if __name__ == "__main__":
    main()
