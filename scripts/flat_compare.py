#!/usr/bin/env python3
"""Flat timing of the top against the top's own sign-off figures.

Each flat log holds 'flat: MODE CORNER NAME VALUE' lines of one session, ending in
'flat: MODE CORNER end'. Exit 1 when a flat slack is negative, 2 when an input is
missing, incomplete or can't be read.
"""

import argparse
import json
import re
import sys

CHECKS = [("setup", "SS"), ("hold", "SS"), ("hold", "FF")]
CROSSING = re.compile(r"^(u_slice\d+)_(in|out)_(setup|hold)_ps$")


class InputError(Exception):
    pass


def read_flat(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    session = None
    figures = {}
    ended = False
    for line in lines:
        if not line.startswith("flat: "):
            continue
        words = line.split()
        if len(words) < 4:
            raise InputError(f"{path}: can't read '{line}'")
        _, mode, corner, name, *value = words
        if session is None:
            session = (mode, corner)
        elif session != (mode, corner):
            raise InputError(f"{path}: lines of {session} and {(mode, corner)} in one log")
        if name == "error":
            raise InputError(f"{path}: the session failed: {' '.join(value)}")
        if name == "end":
            ended = True
            continue
        if not value:
            raise InputError(f"{path}: no value in '{line}'")
        figures[name] = " ".join(value)
    if session is None:
        raise InputError(f"{path}: no flat lines")
    if not ended:
        raise InputError(f"{path}: the session did not finish")
    return session, figures


def number(figures, name, where):
    if name not in figures:
        raise InputError(f"{where}: no {name}")
    try:
        return float(figures[name])
    except ValueError:
        raise InputError(f"{where}: {name} is '{figures[name]}'")


def read_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    return report.get("top", "?"), figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the top's own sign-off run")
    parser.add_argument("flat", nargs="+", help="logs of the flat sessions")
    args = parser.parse_args()

    try:
        sessions = {}
        for path in args.flat:
            session, figures = read_flat(path)
            if session in sessions:
                raise InputError(f"{path}: a second log of {session}")
            sessions[session] = (path, figures)
        design, top = read_report(args.report)
        if design != "erciyes_hn":
            raise InputError(f"{args.report}: a report of {design}, not of the top level")

        rows = []
        for mode in sorted({mode for mode, _ in sessions}):
            for check, corner in CHECKS:
                if (mode, corner) not in sessions:
                    raise InputError(f"no flat log of {mode} {corner}")
                path, figures = sessions[(mode, corner)]
                flat = number(figures, f"{check}_wns_ps", path)
                tns = number(figures, f"{check}_tns_ps", path)
                crossing = number(figures, f"crossing_{check}_wns_ps", path)
                own = number(top, f"{check}_slack_{mode}_{corner}_ns", args.report) * 1000.0
                rows.append((mode, corner, check, flat, tns, crossing, own))
    except InputError as error:
        print(f"compare: error {error}")
        sys.exit(2)

    failed = 0
    print(f"{'mode':6} {'corner':6} {'check':6} {'flat_ps':>9} {'flat_tns_ps':>12} {'crossing_ps':>12} {'top_own_ps':>11} {'flat-own':>9}")
    for mode, corner, check, flat, tns, crossing, own in rows:
        print(f"{mode:6} {corner:6} {check:6} {flat:9.1f} {tns:12.1f} {crossing:12.1f} {own:11.1f} {flat - own:9.1f}")
    for mode, corner, check, flat, tns, crossing, own in rows:
        ok = flat >= 0 and crossing >= 0
        failed += not ok
        print(f"compare: {mode} {corner} {check} {'PASS' if ok else 'FAIL'} flat {flat:.1f} ps, "
              f"across slice edges {crossing:.1f} ps, top alone {own:.1f} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
