#!/usr/bin/env python3
"""SLVT share, utilization and aspect ratio of a placed or routed DEF."""
import argparse
import glob
import gzip
import os
import re
import sys

# TARGETS
SLVT_MAX = 0.25
UTILIZATION = (0.51, 0.55)
ASPECT = (1.35, 1.45)

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_def(path):
    units = None
    die = None
    components = []
    rows = []
    with open(path) as handle:
        in_components = False
        statement = ""
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((words[2], float(words[3]), float(words[4]), int(words[7]), int(words[9]), float(words[11])))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    words = statement.split()
                    if len(words) < 3 or words[0] != "-":
                        raise ValueError(f"unparsed component: {statement.strip()}")
                    placed = "PLACED" in words or "FIXED" in words
                    components.append((words[1], words[2], placed))
                    statement = ""
    if units is None or die is None or not components:
        raise ValueError(f"{path}: no units, die area or components")
    return units, die, components, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    lefs = []
    for pattern in arguments.lef:
        found = glob.glob(pattern)
        if not found:
            print(f"LAYOUT FIGURES FAIL: no LEF matches {pattern}")
            return 1
        lefs += found
    sizes, classes = lef_sizes(lefs)
    try:
        units, die, components, rows = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"LAYOUT FIGURES FAIL: {error}")
        return 1

    # COUNTS AND AREAS
    cells = 0
    slvt = 0
    used_area = 0.0
    unplaced = 0
    for name, master, placed in components:
        if master not in sizes:
            print(f"LAYOUT FIGURES FAIL: {name} has master {master} with no LEF size")
            return 1
        if not placed:
            unplaced += 1
        width, height = sizes[master]
        if master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        used_area += width * height
        if classes.get(master) == "BLOCK" or PHYSICAL.match(master):
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1

    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units

    # The core is the bounding box of the rows, macros' cut rows included.
    if not rows or any(site not in sizes for site, *_ in rows):
        print("LAYOUT FIGURES FAIL: no rows, or a row site with no LEF size")
        return 1
    core_x0 = min(x for _, x, _, _, _, _ in rows) / units
    core_y0 = min(y for _, _, y, _, _, _ in rows) / units
    core_x1 = max(x / units + count * step / units for _, x, _, count, _, step in rows)
    core_y1 = max(y / units + sizes[site][1] for site, _, y, _, _, _ in rows)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    share = slvt / cells if cells else 1.0
    utilization = used_area / core_area
    aspect = max(die_width, die_height) / min(die_width, die_height)

    # VERDICTS
    results = [
        ("slvt_share", f"{slvt} of {cells} cells, {100 * share:.2f}%", f"at most {100 * SLVT_MAX:.0f}%",
         share <= SLVT_MAX),
        ("utilization", f"{used_area:.0f} um2 of {core_area:.0f} um2 core, {100 * utilization:.1f}%",
         f"{100 * UTILIZATION[0]:.0f}% to {100 * UTILIZATION[1]:.0f}%",
         UTILIZATION[0] <= utilization <= UTILIZATION[1]),
        ("aspect_ratio", f"die {die_width:.2f} x {die_height:.2f} um, {aspect:.3f}:1",
         f"{ASPECT[0]}:1 to {ASPECT[1]}:1", ASPECT[0] <= aspect <= ASPECT[1]),
        ("placed", f"{unplaced} components unplaced", "none", unplaced == 0),
    ]
    print(f"layout figures: {os.path.basename(arguments.def_file)}, cells exclude taps, fill and macros; "
          "utilization counts cells, taps and macros over the core")
    failed = 0
    for name, figure, target, passed in results:
        print(f"{name:<14} {figure:<48} target {target:<18} {'pass' if passed else 'FAIL'}")
        failed += not passed
    print("LAYOUT FIGURES " + ("PASS" if not failed else f"FAIL ({failed} of {len(results)})"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
