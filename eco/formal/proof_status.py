#!/usr/bin/env python3
"""Per-property verdicts of the register block's counter proof, from the status table of a finished run."""

import argparse
import csv
import sys

ASSERTS = {
    True: ["decode_tracks", "low_full_tracks", "saturated_tracks", "cleared", "held", "counted", "saturates"],
    False: ["decode_tracks", "low_full_tracks", "cleared", "held", "counted", "wraps"],
}
COVERS = {
    True: ["cleared_reached", "held_reached", "counted_reached", "saturates_reached"],
    False: ["cleared_reached", "held_reached", "counted_reached", "wraps_reached"],
}
COLUMNS = ["time", "task_name", "mode", "engine", "name", "location", "kind", "status", "trace", "depth"]
STATUSES = {"PASS", "FAIL", "UNKNOWN", "ERROR"}
PREFIX = "hn_csr.u_counters."


def counters():
    groups = [("RETRY_COUNT", True), ("DROP_COUNT", True), ("FWD_COUNT", False)]
    for group, (name, saturating) in enumerate(groups):
        for slice_index in range(4):
            yield (f"{name} {slice_index}", 0x10 + 16 * group + 4 * slice_index,
                   f"g_group[{group}].g_slice[{slice_index}].u_check", saturating)
    yield "PARITY_COUNT", 0x40, "u_parity", True


def expected():
    rows = [("all", None, "phase_order", "phase_order", "ASSERT")]
    for counter, address, path, saturating in counters():
        rows += [(counter, address, label, f"{path}.{label}", "ASSERT") for label in ASSERTS[saturating]]
        rows += [(counter, address, label, f"{path}.{label}", "COVER") for label in COVERS[saturating]]
    return rows


def read_table(path):
    with open(path, newline="") as table:
        lines = [line for line in table.read().splitlines() if line.strip()]
    if not lines or lines[0].split(",") != COLUMNS:
        raise ValueError(f"{path}: no status table header")
    verdicts = {}
    for number, row in enumerate(csv.DictReader(lines), start=2):
        if None in row or None in row.values() or row["status"] not in STATUSES or \
                row["kind"] not in ("ASSERT", "COVER"):
            raise ValueError(f"{path}:{number}: unparsed line: {lines[number - 1]}")
        name = row["name"].replace("\\", "")
        if not name.startswith(PREFIX):
            raise ValueError(f"{path}:{number}: property outside the counter checks: {name}")
        key = (row["task_name"], name[len(PREFIX):])
        if key in verdicts:
            raise ValueError(f"{path}:{number}: second verdict for {key[1]} in task {key[0]}")
        verdicts[key] = (row["kind"], row["status"], row["trace"])
    return verdicts


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="exit status 0: every property proven and every cover reached; 1: any failed, undecided or missing; "
        "2: the table can't be read")
    parser.add_argument("table", help="status table of the run, as CSV")
    parser.add_argument("--task", action="append", default=[], help="proof task that must prove every assertion")
    parser.add_argument("--cover", action="append", default=[], help="cover task that must reach every cover")
    args = parser.parse_args()
    tasks = [(task, "ASSERT") for task in args.task] + [(task, "COVER") for task in args.cover]
    if not tasks:
        parser.error("no task given")

    try:
        verdicts = read_table(args.table)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    rows = expected()
    known = {(path, kind) for _, _, _, path, kind in rows}
    strays = sorted(f"{task}: {path}" for (task, path), (kind, _, _) in verdicts.items() if (path, kind) not in known)
    if strays:
        print(f"ERROR {args.table}: properties not in the counter list: {', '.join(strays)}")
        return 2

    def status(task, kind, path, row_kind):
        if row_kind != kind:
            return "-"
        found = verdicts.get((task, path))
        return found[1] if found and found[0] == kind else "MISSING"

    misses = 0
    print(f"{'counter':<15} {'address':<8} {'property':<18} " + " ".join(f"{task:<8}" for task, _ in tasks))
    for counter, address, label, path, row_kind in rows:
        statuses = [status(task, kind, path, row_kind) for task, kind in tasks]
        misses += sum(value not in ("PASS", "-") for value in statuses)
        where = f"0x{address:04X}" if address is not None else "-"
        print(f"{counter:<15} {where:<8} {label:<18} " + " ".join(f"{value:<8}" for value in statuses))

    for task, kind in tasks:
        paths = [path for _, _, _, path, row_kind in rows if row_kind == kind]
        passed = sum(status(task, kind, path, kind) == "PASS" for path in paths)
        what = "assertions proven" if kind == "ASSERT" else "covers reached"
        print(f"task {task}: {passed} of {len(paths)} {what}")
        for (name, path), (_, verdict, trace) in sorted(verdicts.items()):
            if name == task and verdict == "FAIL":
                print(f"task {task}: {path} FAIL, trace {trace or 'none'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
