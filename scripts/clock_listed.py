#!/usr/bin/env python3
import re
import sys

# Figures that the core window's miss is listed with (release 1.2): no sink
# later than 368.8 ps at SS, none earlier than 214.4 ps at FF.
LISTED = {"SS": ("max_ps", "at most", 368.8), "FF": ("min_ps", "at least", 214.4)}
SKEW_LIMIT = 80.0


def core_row(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = next((line for line in lines if line.startswith("clock insertion:")), None)
    corner = re.search(r"corner (\w+)", header).group(1) if header else None
    columns = next((line.split() for line in lines if line.startswith("domain") and "corner" in line), None)
    rows = [line.split() for line in lines if line.startswith("core_clk ")]
    if corner not in LISTED or not columns or not rows or len(rows[0]) != len(columns):
        raise ValueError(f"{path}: no corner SS or FF, table header or core_clk row")
    return corner, dict(zip(columns, rows[0]))


def main(paths):
    misses = []
    corners = set()
    for path in paths:
        try:
            corner, row = core_row(path)
            column, sense, bound = LISTED[corner]
            value = float(row[column])
            skew = float(row["skew_ps"])
        except (OSError, ValueError, KeyError, AttributeError) as error:
            print(f"CLOCK LISTED FAIL: cannot read {path}: {error}")
            return 1
        corners.add(corner)
        within = value <= bound if sense == "at most" else value >= bound
        print(f"core_clk {corner}: {column} {value:.1f} ({sense} {bound}), skew {skew:.1f} (at most {SKEW_LIMIT})")
        if not within:
            misses.append(f"{corner} {column} {value:.1f} beyond {bound}")
        if skew > SKEW_LIMIT:
            misses.append(f"{corner} skew {skew:.1f} over {SKEW_LIMIT}")
    if corners != set(LISTED):
        print(f"CLOCK LISTED FAIL: reports for {', '.join(sorted(corners)) or 'no corner'}, SS and FF needed")
        return 1
    if misses:
        print("CLOCK LISTED FAIL: " + "; ".join(misses))
        return 1
    print("CLOCK LISTED PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
