#!/usr/bin/env python3
import argparse
import os
import re
import sys

LANES = 4
GROUPS = [("clk", None), ("rst_n", None), ("valid", None), ("ctrl", 4), ("data", 32)]

# Orientation of a pin shape: (x, y) -> (a*x + b*y, c*x + d*y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "W": (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FE": (0, 1, 1, 0),
    "FW": (0, -1, -1, 0),
}


def lane_ports():
    ports = []
    for lane in range(LANES):
        for order, (group, width) in enumerate(GROUPS):
            if width is None:
                ports.append((f"lane{lane}_{group}", (lane, order, 0)))
            else:
                for bit in range(width):
                    ports.append((f"lane{lane}_{group}[{bit}]", (lane, order, bit)))
    return ports


def read_def(path):
    units = None
    die = None
    pins = None
    ended = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if pins is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    if len(numbers) >= 4:
                        xs, ys = numbers[0::2], numbers[1::2]
                        die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    pins = {}
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                ended = True
                break
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] == "-":
                    name, pin = parse_pin(statement)
                    pins[name] = pin
                statement = []
    return units, die, pins, ended


def parse_pin(words):
    name = words[1].replace("\\", "")
    pin = {"layer": None, "shape": None, "location": None, "orientation": None}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "LAYER" and pin["layer"] is None:
            pin["layer"] = words[index + 1]
            # MASK or SPACING may stand between the layer and its rectangle.
            start = words.index("(", index)
            numbers = [float(w) for w in words[start:start + 8] if w not in ("(", ")")]
            pin["shape"] = numbers[:4]
        elif word in ("PLACED", "FIXED", "COVER") and pin["location"] is None:
            pin["location"] = (float(words[index + 2]), float(words[index + 3]))
            pin["orientation"] = words[index + 5]
        index += 1
    return name, pin


def pin_box(pin):
    a, b, c, d = ORIENTATIONS.get(pin["orientation"], ORIENTATIONS["N"])
    x0, y0, x1, y1 = pin["shape"]
    px, py = pin["location"]
    xs = [a * x + b * y + px for x, y in ((x0, y0), (x1, y1))]
    ys = [c * x + d * y + py for x, y in ((x0, y0), (x1, y1))]
    return min(xs), min(ys), max(xs), max(ys)


def edge_of(box, die):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description="Table of the lane pins of a routed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", help="run name for the table's first line")
    args = parser.parse_args()

    units, die, pins, ended = read_def(args.def_path)
    faults = []
    if units is None:
        faults.append(f"no UNITS DISTANCE MICRONS in {args.def_path}")
    if die is None:
        faults.append(f"no DIEAREA in {args.def_path}")
    if pins is None:
        faults.append(f"no PINS section in {args.def_path}")
    elif not ended:
        faults.append(f"PINS section of {args.def_path} has no END PINS")

    rows = []
    if not faults:
        for name, key in lane_ports():
            pin = pins.get(name)
            if pin is None:
                faults.append(f"lane port {name} missing")
                continue
            if pin["location"] is None or pin["shape"] is None:
                faults.append(f"lane port {name} not placed")
                continue
            box = pin_box(pin)
            edge = edge_of(box, die)
            if edge != "west":
                faults.append(f"lane port {name} on the {edge} edge, not the west edge")
            x = (box[0] + box[2]) / 2 / units
            y = (box[1] + box[3]) / 2 / units
            rows.append((key, name, edge, pin["layer"], x, y))

    if faults:
        for fault in faults:
            print(f"lane_pins: {fault}", file=sys.stderr)
        print(f"LANE PINS FAIL: {len(faults)} fault(s)", file=sys.stderr)
        # A stale table must not outlive a failed run.
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1

    rows.sort()
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    run = f"run {args.run}, " if args.run else ""
    columns = [
        ("Port", [row[1] for row in rows]),
        ("Edge", [row[2] for row in rows]),
        ("Layer", [row[3] for row in rows]),
        ("x (um)", [f"{row[4]:.3f}" for row in rows]),
        ("y (um)", [f"{row[5]:.3f}" for row in rows]),
    ]
    widths = [max(len(title), *(len(value) for value in values)) for title, values in columns]
    rule = "  ".join("=" * size for size in widths)

    lines = [
        f"Generated by ``scripts/lane_pins.py`` from ``{os.path.basename(args.def_path)}`` "
        f"({run}die {width:.3f} x {height:.3f} um). Pin positions are the centres of the pin shapes.",
        "",
        rule,
        "  ".join(title.ljust(size) for (title, _), size in zip(columns, widths)).rstrip(),
        rule,
    ]
    for index in range(len(rows)):
        lines.append("  ".join(values[index].ljust(size) for (_, values), size in zip(columns, widths)).rstrip())
    lines.append(rule)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"lane_pins: {len(rows)} lane ports on the west edge, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
