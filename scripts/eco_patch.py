"""Functional patch of a routed netlist from a resynthesized one.

Registers, ports and macro pins keep their names across synthesis, so every net in either netlist is described by
its logic function over them, built structurally: a gate's function name (size and threshold voltage dropped) over
the descriptions of its inputs, with buffers seen through and inverter pairs cancelled. An endpoint of the new
netlist (a register, macro or block input, or an output port) whose description differs from the routed netlist's
is changed, and its input cone is copied from the new netlist, reusing every routed net whose description matches.
The result is a Tcl file that the ECO stage of the layout flow applies, and a report.
"""

import argparse
import fnmatch
import gzip
import random
import re
import subprocess
import sys
import threading

import netlist

FUNCTION = re.compile(r"^(.*?)(?:x\d+|xp\d+)f?_ASAP7_75t_(?:R|L|SL)$")
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR)\d$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_PINS = {"CLK"}


def function_of(cell):
    match = FUNCTION.match(cell)
    return match.group(1) if match else cell


def liberty_directions(paths, functions=None):
    """Pin directions of every cell in the Liberty files, buses as one pin; output functions into FUNCTIONS."""
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            start = cell_match.end()
            next_cell = re.compile(r"\bcell\s*\(").search(text, start)
            body = text[start:next_cell.start() if next_cell else len(text)]
            pins = {}
            for pin_match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                direction = re.compile(r"direction\s*:\s*\"?(\w+)").search(body, pin_match.end())
                if direction is None:
                    raise ValueError(f"{path}: pin {pin_match.group(1)} of {cell_match.group(1)} has no direction")
                pins.setdefault(pin_match.group(1), direction.group(1))
                if functions is not None and direction.group(1) == "output":
                    following = re.compile(r"\b(?:pin|bus)\s*\(").search(body, pin_match.end())
                    pin_body = body[pin_match.end():following.start() if following else len(body)]
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        functions[(cell_match.group(1), pin_match.group(1))] = function.group(1)
            directions[cell_match.group(1)] = pins
    return directions


def parse_function(text):
    """Liberty function as a tree: ('var', PIN), ('const', 0|1), ('not', X), ('and'|'or'|'xor', X, Y)."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!()*+^&|']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unread function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise ValueError(f"unread function {text!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {smt(tree[1], names)} {smt(tree[2], names)})"


class Design:
    """One netlist: drivers and loads of each net bit, and the description of each net."""

    def __init__(self, module, directions, boxes, functions, prefix):
        self.functions = functions
        self.prefix = prefix
        self.vectors = {}
        self.smt_names = {}
        self.definitions = []
        self.module = module
        self.directions = directions
        self.boxes = boxes
        self.instances = {instance.name: instance for instance in module.instances}
        self.driver = {}
        self.loads = {}
        for instance in module.instances:
            pins = self.pins_of(instance)
            for pin, nets in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise ValueError(f"no direction for {instance.cell}/{pin} ({instance.name})")
                width = len(nets)
                for index, net in enumerate(nets):
                    bit = width - 1 - index
                    if direction == "output":
                        self.driver[net] = (instance, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, bit))
        self.inputs = set()
        self.outputs = []
        for port, direction in module.ports.items():
            if direction == "input":
                self.inputs.update(module.port_bits(port))
            elif direction == "output":
                self.outputs.extend(module.port_bits(port))
        self.terms = {}
        self.memo = {}

    def pins_of(self, instance):
        pins = self.directions.get(instance.cell)
        if pins is None:
            raise ValueError(f"no Liberty view gives the pins of {instance.cell} ({instance.name})")
        return pins

    def boundary(self, instance):
        return SEQUENTIAL.match(instance.cell) is not None or instance.cell in self.boxes

    def intern(self, term):
        return self.terms.setdefault(term, len(self.terms))

    def describe(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in self.inputs:
            result = ("port", net)
        elif net not in self.driver:
            result = ("undriven", net)
        else:
            instance, pin, bit = self.driver[net]
            function = function_of(instance.cell)
            if self.boundary(instance):
                result = ("out", instance.name, pin, bit)
            elif function == "TIEHI":
                result = ("const", 1)
            elif function == "TIELO":
                result = ("const", 0)
            elif function in TRANSPARENT:
                result = self.describe(instance.pins["A"][0])
            else:
                names = sorted(name for name, direction in self.pins_of(instance).items() if direction == "input")
                inputs = [self.describe(instance.pins[name][0]) for name in names if name in instance.pins]
                if function == "INV" and isinstance(inputs[0], tuple) and inputs[0][0] == "gate" \
                        and inputs[0][1] == "INV":
                    result = inputs[0][3][0]
                else:
                    if SYMMETRIC.match(function):
                        inputs = sorted(inputs, key=repr)
                    result = ("gate", function, pin, tuple(inputs))
        self.memo[net] = result
        return result


    def gate_tree(self, instance, pin):
        key = (instance.cell, pin)
        if key not in self.functions:
            raise ValueError(f"no Liberty function for {instance.cell}/{pin} ({instance.name})")
        return parse_function(self.functions[key])

    def source(self, net):
        """What a net's value is built from: a boundary term, a constant, or (instance, pin) of a gate."""
        description = self.describe(net)
        if description[0] in ("port", "out", "undriven"):
            return ("term", description)
        if description[0] == "const":
            return ("const", description[1])
        instance, pin, bit = self.driver[net]
        if function_of(instance.cell) in TRANSPARENT:
            return self.source(instance.pins["A"][0])
        return ("gate", instance, pin)

    def vector(self, net, terms, mask):
        if net in self.vectors:
            return self.vectors[net]
        kind, *rest = self.source(net)
        if kind == "term":
            value = terms(rest[0]) if rest[0][0] != "undriven" else 0
        elif kind == "const":
            value = mask if rest[0] else 0
        else:
            instance, pin = rest
            values = {name: self.vector(nets[0], terms, mask) for name, nets in instance.pins.items()
                      if self.pins_of(instance).get(name) != "output" and nets}
            value = evaluate(self.gate_tree(instance, pin), values, mask)
        self.vectors[net] = value
        return value

    def smt_name(self, net, variables):
        if net in self.smt_names:
            return self.smt_names[net]
        kind, *rest = self.source(net)
        if kind == "term":
            name = variables(rest[0]) if rest[0][0] != "undriven" else "false"
        elif kind == "const":
            name = "true" if rest[0] else "false"
        else:
            instance, pin = rest
            names = {pin_name: self.smt_name(nets[0], variables) for pin_name, nets in instance.pins.items()
                     if self.pins_of(instance).get(pin_name) != "output" and nets}
            name = f"{self.prefix}{len(self.definitions)}"
            self.definitions.append(f"(define-fun {name} () Bool {smt(self.gate_tree(instance, pin), names)})")
        self.smt_names[net] = name
        return name


def endpoint_pins(design, instance):
    """Input pins of a boundary instance, with their net bits."""
    pins = design.pins_of(instance)
    for pin, nets in instance.pins.items():
        if pins.get(pin) != "output":
            width = len(nets)
            for index, net in enumerate(nets):
                yield pin, width - 1 - index, net


def start_net(start, name, pin, bit):
    if not name:
        return pin
    nets = start.instances[name].pins[pin]
    return nets[len(nets) - 1 - bit]


WIDTH = 1024
MASK = (1 << WIDTH) - 1
SEEDS = {}
VARIABLES = {}


def terms(description):
    """Random values of a boundary term, the same in both netlists."""
    if description not in SEEDS:
        SEEDS[description] = random.Random(repr(description)).getrandbits(WIDTH)
    return SEEDS[description]


def prove_equal(pairs, start, new, args, name):
    """Verdicts of the SMT solver on each (routed net, new net) pair: unsat where they are equal."""
    variables = VARIABLES

    def variable(description):
        if description not in variables:
            variables[description] = f"v{len(variables)}"
        return variables[description]

    queries = [(start.smt_name(left, variable), new.smt_name(right, variable)) for left, right in pairs]
    lines = [f"(declare-const {name} Bool)" for name in variables.values()]
    lines += start.definitions + new.definitions
    for left, right in queries:
        lines += ["(push 1)", f"(assert (xor {left} {right}))", "(check-sat)", "(pop 1)"]
    path = f"{args.report}.{name}.smt2"
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    result = subprocess.run([args.solver, f"-T:{args.solver_seconds}", path], capture_output=True, text=True)
    verdicts = result.stdout.split()
    if len(verdicts) != len(queries) or any(verdict not in ("sat", "unsat", "unknown") for verdict in verdicts):
        raise ValueError(f"the SMT solver gave {len(verdicts)} verdicts for {len(queries)} queries "
                         f"(exit {result.returncode}): {result.stdout[-300:]} {result.stderr[-300:]}")
    return verdicts


def functionally_changed(candidates, start, new, args):
    """Endpoints whose cones differ by structure, kept where their functions differ: first by random simulation,
    then, where that finds no difference, by a proof with the SMT solver; an undecided proof counts as a change."""
    width = WIDTH
    mask = MASK
    undecided = []
    changed = []
    for candidate in candidates:
        name, pin, bit, net = candidate
        if start.vector(start_net(start, name, pin, bit), terms, mask) != new.vector(net, terms, mask):
            changed.append(candidate)
        else:
            undecided.append(candidate)
    print(f"structural differences {len(candidates)}, by simulation {len(changed)} differ, "
          f"{len(undecided)} to prove")
    if not undecided:
        return changed

    pairs = [(start_net(start, name, pin, bit), net) for name, pin, bit, net in undecided]
    proved = 0
    for candidate, verdict in zip(undecided, prove_equal(pairs, start, new, args, "endpoints")):
        if verdict == "unsat":
            proved += 1
        else:
            changed.append(candidate)
    print(f"proved equal {proved}, changed {len(changed)}")
    return changed


def functional_matches(roots, start, new, routed, args):
    """Routed nets that equal nets of the new cones by function: found by random simulation and kept where the SMT
    solver proves them equal. Nets that are nearly constant under random inputs are left out, since simulation can't
    tell them apart."""
    low, high = WIDTH // 64, WIDTH - WIDTH // 64
    by_vector = {}
    for net, (instance, pin, bit) in start.driver.items():
        if function_of(instance.cell) in TRANSPARENT or start.describe(net)[0] == "const":
            continue
        vector = start.vector(net, terms, MASK)
        if low <= bin(vector).count("1") <= high:
            by_vector.setdefault(vector, net)
    pairs = []
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        description = new.describe(net)
        if description in seen or description in routed:
            continue
        seen.add(description)
        kind, *rest = new.source(net)
        if kind != "gate":
            continue
        vector = new.vector(net, terms, MASK)
        if vector in by_vector:
            pairs.append((by_vector[vector], net))
        instance, pin = rest
        for name, nets in instance.pins.items():
            if new.pins_of(instance).get(name) != "output" and nets:
                stack.append(nets[0])
    matches = {}
    if pairs:
        for (old, net), verdict in zip(pairs, prove_equal(pairs, start, new, args, "nets")):
            if verdict == "unsat":
                matches[new.describe(net)] = old
    print(f"routed nets equal by simulation {len(pairs)}, proved {len(matches)}")
    return matches


def cone(design, net, limit=4000):
    """Nets of a net's input cone, up to registers, ports and macros."""
    found = []
    seen = set()
    stack = [net]
    while stack and len(found) < limit:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        found.append(net)
        kind, *rest = design.source(net)
        if kind == "gate":
            instance, pin = rest
            for name, nets in instance.pins.items():
                if design.pins_of(instance).get(name) != "output" and nets:
                    stack.append(nets[0])
    return found


def find_corrections(changed, new_registers, start, new, args):
    """Endpoints whose new function N equals (S ? X : O ^ T), with O the release's function, S an output of a new
    register in either polarity, and X and T nets of N's cone (T may be absent): found by random simulation,
    kept where the SMT solver proves the identity."""
    register_outputs = set()
    for instance in new_registers:
        for pin, nets in instance.pins.items():
            if new.pins_of(instance).get(pin) == "output":
                register_outputs.update(nets)
    found = {}
    for name, pin, bit, net in changed:
        if not name:
            continue
        new_vector = new.vector(net, terms, MASK)
        old_vector = start.vector(start_net(start, name, pin, bit), terms, MASK)
        nets = cone(new, net)
        values = [(candidate, new.vector(candidate, terms, MASK)) for candidate in nets
                  if new.source(candidate)[0] == "term"]
        small = sorted(((candidate, new.vector(candidate, terms, MASK)) for candidate in nets if candidate != net),
                       key=lambda entry: len(cone(new, entry[0])))
        for select in nets:
            if select not in register_outputs:
                continue
            for polarity in (1, 0):
                active = new.vector(select, terms, MASK) if polarity else ~new.vector(select, terms, MASK) & MASK
                value = next(((candidate, 1) for candidate, vector in values
                              if (vector ^ new_vector) & active == 0), None) or \
                    next(((candidate, 0) for candidate, vector in values
                          if (~vector ^ new_vector) & active & MASK == 0), None)
                if value is None:
                    continue
                difference = (new_vector ^ old_vector) & ~active & MASK
                term = None
                if difference:
                    term = next((candidate for candidate, vector in small
                                 if (vector ^ new_vector ^ old_vector) & ~active & MASK == 0), None)
                    if term is None:
                        continue
                found[(name, pin, bit)] = (select, polarity, value, term, net)
                break
            if (name, pin, bit) in found:
                break
    if not found:
        return {}

    variables = VARIABLES

    def variable(description):
        if description not in variables:
            variables[description] = f"v{len(variables)}"
        return variables[description]

    queries = []
    for (name, pin, bit), (select, polarity, (value, value_polarity), term, net) in found.items():
        old = start.smt_name(start_net(start, name, pin, bit), variable)
        condition = new.smt_name(select, variable)
        condition = condition if polarity else f"(not {condition})"
        kept = old if term is None else f"(xor {old} {new.smt_name(term, variable)})"
        value = new.smt_name(value, variable)
        value = value if value_polarity else f"(not {value})"
        queries.append(f"(xor {new.smt_name(net, variable)} (ite {condition} {value} {kept}))")
    lines = [f"(declare-const {name} Bool)" for name in variables.values()]
    lines += start.definitions + new.definitions
    for query in queries:
        lines += ["(push 1)", f"(assert {query})", "(check-sat)", "(pop 1)"]
    path = f"{args.report}.corrections.smt2"
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    result = subprocess.run([args.solver, f"-T:{args.solver_seconds}", path], capture_output=True, text=True)
    verdicts = result.stdout.split()
    if len(verdicts) != len(queries) or any(verdict not in ("sat", "unsat", "unknown") for verdict in verdicts):
        raise ValueError(f"the SMT solver gave {len(verdicts)} verdicts for {len(queries)} queries "
                         f"(exit {result.returncode}): {result.stdout[-300:]} {result.stderr[-300:]}")
    proved = {key: entry[:4] for (key, entry), verdict in zip(found.items(), verdicts) if verdict == "unsat"}
    print(f"endpoints patched ahead of the release's cone: {len(found)} found by simulation, {len(proved)} proved")
    return proved


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed netlist (the release's final stage)")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL from synthesis")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty files of cells, macros and blocks")
    parser.add_argument("--box", action="append", default=[], help="hardened blocks and macros")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that the layout adds or rewires (scan), left out of the comparison")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--solver-seconds", type=int, default=1800)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = {}
    directions = liberty_directions(args.lib, functions)
    boxes = set(args.box)
    start = Design(netlist.read([args.start])[args.top], directions, boxes, functions, "o")
    new = Design(netlist.read([args.new])[args.top], directions, boxes, functions, "n")

    # routed nets by description; a net behind a buffer only where the source itself is not described
    routed = {}
    for net in list(start.driver) + sorted(start.inputs):
        description = start.describe(net)
        if description[0] in ("const", "undriven"):
            continue
        driver = start.driver.get(net)
        behind_buffer = driver is not None and function_of(driver[0].cell) in TRANSPARENT
        if description not in routed or (not behind_buffer and routed[description][1]):
            routed[description] = (net, behind_buffer)

    # endpoints: inputs of registers, clock gates, macros and blocks, and output ports
    changed = []
    new_registers = []
    clock_sources = {}
    for instance in new.module.instances:
        if not new.boundary(instance):
            continue
        old = start.instances.get(instance.name)
        if old is None:
            if instance.cell in boxes:
                raise ValueError(f"the patched netlist adds a macro or block ({instance.name}), which an ECO can't place")
            new_registers.append(instance)
            continue
        for pin, bit, net in endpoint_pins(new, instance):
            old_nets = old.pins.get(pin)
            if old_nets is None:
                raise ValueError(f"{instance.name}/{pin} is not connected in the routed netlist")
            old_net = old_nets[len(old_nets) - 1 - bit]
            if new.describe(net) != start.describe(old_net):
                changed.append((instance.name, pin, bit, net))
    for port in new.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        if new.describe(port) != start.describe(port):
            changed.append(("", port, 0, port))
    structural = len(changed)
    changed = functionally_changed(changed, start, new, args)

    # the routed registers on each clock, for new registers to join the nearest one's leaf
    for instance in start.module.instances:
        if SEQUENTIAL.match(instance.cell) and not instance.cell.startswith("ICG") and "CLK" in instance.pins:
            clock_sources.setdefault(start.describe(instance.pins["CLK"][0]), []).append(instance.name)

    roots = [net for name, pin, bit, net in changed]
    for instance in new_registers:
        roots += [net for pin, bit, net in endpoint_pins(new, instance) if pin not in CLOCK_PINS]
    proven = functional_matches(roots, start, new, routed, args)

    cells = []
    nets = []
    connections = []
    realized = dict(proven)
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}{counter[0]}"

    def realize(net):
        description = new.describe(net)
        if description in realized:
            return realized[description]
        if description in routed:
            realized[description] = routed[description][0]
            return realized[description]
        driver = new.driver.get(net)
        if driver is None:
            raise ValueError(f"the patched netlist's net {net} has no driver and no match in the routed netlist")
        instance, pin, bit = driver
        if function_of(instance.cell) in TRANSPARENT:
            return realize(instance.pins["A"][0])
        if new.boundary(instance):
            if instance.name not in start.instances:
                name = f"{args.prefix}net{len(nets) + 1}"
                nets.append(name)
                realized[description] = name
                return name
            raise ValueError(f"{instance.name}/{pin} differs from the routed netlist's ({net})")
        outputs = {}
        cell_name = new_name("cell")
        cells.append((cell_name, instance.cell, ""))
        for out_pin, out_nets in instance.pins.items():
            if new.pins_of(instance).get(out_pin) == "output" and out_nets:
                name = f"{args.prefix}net{len(nets) + 1}"
                nets.append(name)
                outputs[out_pin] = name
                realized[new.describe(out_nets[0])] = name
                connections.append((cell_name, out_pin, name))
        for in_pin, in_nets in sorted(instance.pins.items()):
            if new.pins_of(instance).get(in_pin) != "output" and in_nets:
                connections.append((cell_name, in_pin, realize(in_nets[0])))
        return outputs[pin]

    # new registers first, so that cones reading them find their outputs
    for instance in new_registers:
        for pin, out_nets in instance.pins.items():
            if new.pins_of(instance).get(pin) == "output" and out_nets:
                realize(out_nets[0])
    for instance in new_registers:
        cells.append((instance.name, instance.cell, "register"))
        for pin, out_nets in instance.pins.items():
            if new.pins_of(instance).get(pin) == "output" and out_nets:
                connections.append((instance.name, pin, realized[new.describe(out_nets[0])]))
        for pin, bit, net in endpoint_pins(new, instance):
            if pin in CLOCK_PINS:
                continue
            connections.append((instance.name, pin, realize(net)))
    # an endpoint whose new function is the release's under a select, with a correction term, gets one
    # multiplexer ahead of it and keeps the release's cone; the others get their new cones
    corrections = find_corrections(changed, new_registers, start, new, args)
    shared = {}

    def gate(cell, pins, output="Y"):
        name = new_name("cell")
        cells.append((name, cell, ""))
        net = f"{args.prefix}net{len(nets) + 1}"
        nets.append(net)
        connections.append((name, output, net))
        for pin, value in pins.items():
            connections.append((name, pin, value))
        return net

    rewired = []
    for name, pin, bit, net in changed:
        if pin in CLOCK_PINS:
            raise ValueError(f"the clock of {name} changed, which this patch does not rewire")
        if (name, pin, bit) not in corrections:
            rewired.append((name, pin, realize(net)))
            continue
        select, polarity, (value, value_polarity), term = corrections[(name, pin, bit)]
        kept = start_net(start, name, pin, bit)
        if term is not None:
            kept = gate("XOR2xp5_ASAP7_75t_R", {"A": kept, "B": realize(term)})
        select_net = realize(select)
        if select_net not in shared:
            shared[select_net] = gate("INVx1_ASAP7_75t_R", {"A": select_net})
        active, idle = (select_net, shared[select_net]) if polarity else (shared[select_net], select_net)
        value = realize(value) if value_polarity else gate("INVx1_ASAP7_75t_R", {"A": realize(value)})
        rewired.append((name, pin, gate("AO22x1_ASAP7_75t_R",
                                        {"A1": active, "A2": value, "B1": idle, "B2": kept})))

    # each new register joins the leaf of a routed register on the same clock
    clocks = []
    for instance in new_registers:
        source = new.describe(instance.pins["CLK"][0])
        peers = clock_sources.get(source)
        if not peers:
            raise ValueError(f"no routed register shares the clock of {instance.name} ({source})")
        clocks.append((instance.name, peers))

    # routed gates that lose their last load once the changed endpoints are rewired
    removed_loads = {}
    for name, pin, bit, net in changed:
        if (name, pin, bit) in corrections:
            continue
        old_net = start.instances[name].pins[pin][0] if name else pin
        removed_loads.setdefault(old_net, 0)
        removed_loads[old_net] += 1
    dead = []
    pending = list(removed_loads)
    remaining = {net: len(start.loads.get(net, [])) for net in removed_loads}
    for net in removed_loads:
        remaining[net] -= removed_loads[net]
    while pending:
        net = pending.pop()
        if remaining.get(net, 1) > 0 or net in start.outputs or net not in start.driver:
            continue
        instance = start.driver[net][0]
        if start.boundary(instance) or instance.name in {name for name, _, _ in dead}:
            continue
        outputs = [nets[0] for pin, nets in instance.pins.items()
                   if start.pins_of(instance).get(pin) == "output" and nets]
        if any(remaining.get(out, len(start.loads.get(out, []))) > 0 for out in outputs):
            continue
        dead.append((instance.name, instance.cell, net))
        for pin, in_nets in instance.pins.items():
            if start.pins_of(instance).get(pin) != "output" and in_nets:
                in_net = in_nets[0]
                remaining[in_net] = remaining.get(in_net, len(start.loads.get(in_net, []))) - 1
                pending.append(in_net)

    with open(args.tcl, "w") as out:
        out.write(f"# written by scripts/eco_patch.py from {args.start} and {args.new}\n")
        out.write("set eco_cells {\n")
        for name, cell, kind in cells:
            out.write(f"  {{{name} {cell} {kind or 'logic'}}}\n")
        out.write("}\nset eco_nets {\n")
        for name in nets:
            out.write(f"  {name}\n")
        out.write("}\nset eco_connections {\n")
        for inst, pin, net in connections:
            out.write(f"  {{{inst} {pin} {tcl_word(net)}}}\n")
        out.write("}\nset eco_rewired {\n")
        for inst, pin, net in rewired:
            out.write(f"  {{{tcl_word(inst)} {pin} {tcl_word(net)}}}\n")
        out.write("}\nset eco_clock_peers {\n")
        for inst, peers in clocks:
            out.write(f"  {{{inst} {{{' '.join(tcl_word(peer) for peer in peers)}}}}}\n")
        out.write("}\n")

    kinds = {}
    for name, cell, kind in cells:
        kinds[function_of(cell)] = kinds.get(function_of(cell), 0) + 1
    with open(args.report, "w") as out:
        out.write(f"start {args.start}\nnew {args.new}\n")
        out.write(f"endpoints that differ by structure {structural}\n")
        out.write(f"changed endpoints {len(changed)}\n")
        out.write(f"routed nets reused by proof {len(proven)}\n")
        out.write(f"endpoints patched ahead of the release's cone {len(corrections)}\n")
        for name, pin, bit, net in changed:
            out.write(f"  changed {name or '(port)'} {pin}\n")
        out.write(f"new registers {len(new_registers)}\n")
        out.write(f"cells added {len(cells)}\n")
        for kind in sorted(kinds):
            out.write(f"  added {kind} {kinds[kind]}\n")
        out.write(f"nets added {len(nets)}\n")
        out.write(f"routed gates left without a load {len(dead)}\n")
        for name, cell, net in dead:
            out.write(f"  unloaded {name} {cell}\n")
    with open(args.report) as handle:
        for line in handle:
            if not line.startswith("  "):
                print(line, end="")
    print(f"cells added {len(cells)}, new registers {len(new_registers)}, unloaded {len(dead)}")


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    failure = []

    def run():
        try:
            main()
        except Exception as error:
            failure.append(error)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    if failure:
        print(f"ERROR {failure[0]}", file=sys.stderr)
        sys.exit(1)
