#!/usr/bin/env python3
"""Trace each scan chain of a netlist back from scan_out to scan_in, through buffers, inverters and blocks.

Every scan flop must lie on exactly one chain, and chain i must start at scan_in[i]. OUT.txt has one line a chain:
index, flops, inversions on the way (flops and inverters), first flop and last flop.
"""

import argparse
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
SPARE_FLOP = re.compile(r"(^|[./])spare_\d+_flop$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.driven = {}
        self.flops = {}
        self.visits = {}
        self.paths = {}

    def module_drivers(self, name):
        if name not in self.driven:
            self.driven[name] = netlist.drivers(self.modules[name], self.modules, self.directions)
        return self.driven[name]

    def all_flops(self, name, prefix=""):
        found = []
        for instance in self.modules[name].instances:
            if instance.cell in self.modules:
                found += self.all_flops(instance.cell, f"{prefix}{instance.name}/")
            elif SCAN_FLOP.match(instance.cell):
                found.append(prefix + instance.name)
        return found

    def trace(self, name, port_bit):
        """Walk back from an output port bit to an input port bit: (input bit, flops, inversions, flop names)."""
        key = (name, port_bit)
        if key in self.paths:
            return self.paths[key]
        driven, inputs = self.module_drivers(name)
        net = port_bit
        flops = []
        inversions = 0
        for _ in range(1000000):
            if net in inputs:
                result = (net, len(flops), inversions, flops)
                self.paths[key] = result
                return result
            if net not in driven:
                raise ChainError(f"{name}: {net} has no driver on the way back from {port_bit}")
            instance, pin, bit = driven[net]
            cell = instance.cell
            if cell in self.modules:
                start, count, inverted, names = self.trace(cell, self.modules[cell].port_bits(pin)[bit])
                flops += [f"{instance.name}/{flop}" for flop in names]
                inversions += inverted
                port, _, index = start.partition("[")
                bits = self.modules[cell].port_bits(port)
                net = instance.pins[port][bits.index(start)]
            elif SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(instance.name)
                inversions += 1
                net = instance.pins["SI"][0]
            elif BUFFER.match(cell) and pin == "Y":
                net = instance.pins["A"][0]
            elif INVERTER.match(cell) and pin == "Y":
                inversions += 1
                net = instance.pins["A"][0]
            else:
                raise ChainError(f"{name}: {net} on the way back from {port_bit} is driven by {cell} "
                                 f"{instance.name} pin {pin}, which is neither a scan flop nor a buffer")
        raise ChainError(f"{name}: the way back from {port_bit} does not end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", required=True)
    arguments = parser.parse_args()

    modules = netlist.read(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"scan_chains: no module {arguments.top} in {' '.join(arguments.netlist)}")
    tracer = Tracer(modules, netlist.cell_directions(arguments.models))
    top = modules[arguments.top]
    outputs = top.port_bits("scan_out")
    problems = []
    seen = {}
    lines = []
    for index in range(len(outputs)):
        try:
            start, count, inversions, flops = tracer.trace(arguments.top, f"scan_out[{index}]")
        except ChainError as error:
            problems.append(f"chain {index} broken: {error}")
            continue
        if start != f"scan_in[{index}]":
            problems.append(f"chain {index} starts at {start}, not at scan_in[{index}]")
        if count == 0:
            problems.append(f"chain {index} holds no flop")
            continue
        for flop in flops:
            if flop in seen:
                problems.append(f"{flop} lies on chains {seen[flop]} and {index}")
            seen[flop] = index
        lines.append(f"{index} {count} {inversions} {flops[-1]} {flops[0]}")
        print(f"scan_chains: chain {index}, {count} flops, {inversions} inversions")

    # The ECO 3 spare flops stand off the chains by design, with scan input, enable and clock tied low; the spare
    # check judges their ties.
    every = tracer.all_flops(arguments.top)
    spares = [flop for flop in every if flop not in seen and SPARE_FLOP.search(flop)]
    orphans = [flop for flop in every if flop not in seen and not SPARE_FLOP.search(flop)]
    if spares:
        print(f"scan_chains: {len(spares)} spare flops off the chains")
    if orphans:
        problems.append(f"{len(orphans)} scan flops lie on no chain, first {orphans[0]}")
    print(f"scan_chains: {len(seen)} of {len(every)} scan flops on {len(lines)} chains")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if problems:
        for problem in problems:
            print(f"scan_chains: FAIL {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
