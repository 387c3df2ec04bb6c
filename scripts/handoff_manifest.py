#!/usr/bin/env python3
"""Write the manifest of the hand-off folder: every view of each level with its corner or mode, size and checksum,
and the commit that built them.

Each Liberty view must carry the conditions of its corner's cell libraries. A missing or unknown file, a view of
the wrong design, or a Liberty view whose conditions belong to another corner stops the script (exit 1).
"""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

LEVELS = ["erciyes_hn", "hn_slice"]
MODES = ["func", "shift"]

# the kit's cell libraries at each corner: process, voltage (V), temperature (C)
CORNERS = {
    "slow": ("SS", 0.63, 100.0),
    "fast": ("FF", 0.77, 0.0),
    "typical": ("TT", 0.70, 25.0),
}


def expected(level):
    files = {
        f"{level}.gds": ("layout, GDS", "-"),
        f"{level}.lef": ("abstract, LEF", "-"),
        f"{level}.v": ("final netlist", "-"),
    }
    for corner in CORNERS:
        files[f"{level}_{corner}.lib"] = ("timing model, Liberty", corner)
        files[f"{level}_{corner}.spef"] = ("parasitics, SPEF", corner)
    for mode in MODES:
        files[f"{level}_{mode}.sdc"] = ("constraints, SDC", mode)
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head(path, size=1 << 16):
    with open(path, "rb") as handle:
        return handle.read(size).decode("latin-1")


def liberty_conditions(path, level, corner):
    text = head(path)
    match = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", text, re.M)
    if not match or match.group(1) != f"{level}_{corner}":
        return None, f"library name {match.group(1) if match else 'missing'}, expected {level}_{corner}"
    values = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"^\s*{key}\s*:\s*([-0-9.eE+]+)\s*;", text, re.M)
        if not found:
            return None, f"no {key}"
        values[key] = float(found.group(1))
    process, voltage, temperature = CORNERS[corner]
    if abs(values["nom_voltage"] - voltage) > 1e-6 or abs(values["nom_temperature"] - temperature) > 1e-6:
        return None, (f"{values['nom_voltage']:g} V {values['nom_temperature']:g} C, expected the {corner} corner's "
                      f"{voltage:g} V {temperature:g} C")
    return f"{process} {voltage:g} V {temperature:g} C", None


def design_of(path, kind):
    text = head(path)
    if kind.endswith("SPEF"):
        match = re.search(r'^\*DESIGN\s+"([^"]+)"', text, re.M)
    elif kind.endswith("LEF"):
        match = re.search(r"^MACRO\s+(\S+)", text, re.M)
    elif kind == "final netlist":
        match = re.search(r"^module\s+(\w+)", text, re.M)
    else:
        return None
    return match.group(1) if match else "none"


def commit(root):
    run = lambda *args: subprocess.run(["git", "-C", root, *args], capture_output=True, text=True, check=True).stdout
    try:
        head_commit = run("rev-parse", "HEAD").strip()
        changed = run("status", "--porcelain", "--untracked-files=no").split("\n")
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff_manifest: no commit for {root}: {error}")
    changed = [line[3:] for line in changed if line.strip()]
    return head_commit, changed


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off views")
    parser.add_argument("folder", help="hand-off folder, one subfolder a level")
    parser.add_argument("--repository", default=".", help="checkout that built the views")
    parser.add_argument("--output", help="manifest to write; default FOLDER/MANIFEST.txt")
    parser.add_argument("--grade", default="800 MHz (clk 1.25 ns)", help="speed grade of the views")
    args = parser.parse_args()

    errors = []
    rows = []
    for level in LEVELS:
        wanted = expected(level)
        folder = os.path.join(args.folder, level)
        present = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
        for name in present:
            if name not in wanted:
                errors.append(f"{level}/{name}: not a hand-off view")
        for name, (kind, corner) in wanted.items():
            path = os.path.join(folder, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                errors.append(f"{level}/{name}: missing or empty")
                continue
            conditions = "-"
            if kind.endswith("Liberty"):
                conditions, error = liberty_conditions(path, level, corner)
                if error:
                    errors.append(f"{level}/{name}: {error}")
                    continue
            design = design_of(path, kind)
            if design is not None and design != level:
                errors.append(f"{level}/{name}: holds {design}, expected {level}")
                continue
            rows.append((level, kind, corner, conditions, f"{level}/{name}", os.path.getsize(path), sha256(path)))

    for error in errors:
        print(f"ERROR {error}")
    if errors:
        sys.exit(f"handoff_manifest: {len(errors)} faults in {args.folder}")

    head_commit, changed = commit(args.repository)
    state = "clean" if not changed else "with uncommitted changes to " + ", ".join(changed)
    made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    header = ("level", "view", "corner", "conditions", "file")
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(5)]
    lines = [
        "Erciyes-HN hand-off views",
        f"commit {head_commit} ({state})",
        f"grade {args.grade}",
        f"made {made} by make handoff",
        "the three SPEF files of a level come from one extraction, since the kit has one set of extraction rules",
        "",
    ]
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)) + "  bytes      sha256")
    for row in rows:
        cells = "  ".join(str(text).ljust(width) for text, width in zip(row[:5], widths))
        lines.append(f"{cells}  {row[5]:<9}  {row[6]}")
    output = args.output or os.path.join(args.folder, "MANIFEST.txt")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} views of commit {head_commit[:12]} ({'clean' if not changed else 'changed'})"
          f" listed in {output}")


if __name__ == "__main__":
    main()
