#!/usr/bin/env python3
"""The worst path of a sign-off timing report (setup.rpt or hold.rpt), with its start, end, cells and slack.

Used for the run record Release 1.0:  python3 runs/worst_paths.py build/signoff/LEVEL/timing/func/SS/setup.rpt
A report with no path, or a path without a slack line, stops it with exit status 1.
"""
import re
import sys

CELL = re.compile(r"^\s+(?:\d+\s+[\d.]+\s+)?[\d.]+\s+[\d.]+\s+[\d.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)")
PORT = re.compile(r"[\^v]\s+(\S+)\s+\((in|out)\)")


def paths(text):
    for block in text.split("Startpoint:")[1:]:
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            sys.exit(f"worst_paths: a path without a slack line: {block.splitlines()[0].strip()}")
        start = block.split()[0]
        start_kind = " ".join(block.split("Endpoint:")[0].split()[1:]).strip("()")
        m = re.search(r"Endpoint:\s+(\S+)(.*?)Path Group", block, re.S)
        if not m:
            sys.exit(f"worst_paths: a path without an end point: {start}")
        end, check = m.group(1), " ".join(m.group(2).split()).strip("()")
        arrival = block.split("data arrival time")[0]
        lines = arrival.splitlines()
        # the data path starts at the start point: its clock pin, or the input port after the external delay
        first = 0
        for i, line in enumerate(lines):
            if "input external delay" in line or re.search(re.escape(start.split()[0]) + r"/CLK ", line):
                first = i
        cells = []
        for line in lines[first + 1:]:
            m = CELL.match(line)
            if m:
                cells.append((m.group(1), m.group(2), m.group(3)))
        yield float(slack.group(1)), start, start_kind, end, check, cells


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: worst_paths.py REPORT")
    text = open(sys.argv[1]).read()
    found = sorted(paths(text), key=lambda p: p[0])
    if not found:
        sys.exit("worst_paths: no path in the report")
    slack, start, start_kind, end, check, cells = found[0]
    # levels: the cells between the launching register (or port) and the capturing pin
    logic = [c for c in cells[:-1] if c[0] != start]
    print(f"report:   {sys.argv[1]}")
    print(f"start:    {start} ({start_kind})")
    end_pin = f"{cells[-1][0]}/{cells[-1][1]} ({cells[-1][2]})" if cells else end
    print(f"end:      {end} ({check}), pin {end_pin}")
    print(f"levels:   {len(logic)} cells between start and end")
    print(f"cells:    {', '.join(f'{c[0]} ({c[2]})' for c in logic[:6])}{' ...' if len(logic) > 6 else ''}")
    print(f"slack:    {slack * 1000:+.1f} ps")


if __name__ == "__main__":
    main()
