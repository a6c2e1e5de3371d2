#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

# TARGETS
UTILIZATION = 0.53
TOLERANCE = {"pre-freeze": 0.05, "frozen": 0.01}
GROWTH = 1.16                       # middle of 8 to 24% from placement to routing
HOLD_BUFFER_UM2 = 2575 * 2 * 0.0729 # two BUFx2 on each driven macro input
MIN_CHANNEL = 16.0
CHAINS = 16
CORE_CHAINS = 12
MAX_SIGNAL_LAYER = 7
SCAN_CELLS = ("SDFH", "SDFL")
FILL_CELLS = ("FILLER", "DECAP")

ELASTIC = "fakeregfile_32x46"
BURST = "fakeram_256x128"
ESTIMATOR = "fakeram7_128x64"
TAP_STORE = "fakeram7_64x256"
MACRO_COUNTS = {ELASTIC: 4, BURST: 8, ESTIMATOR: 3, TAP_STORE: 4}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


# DEF
class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.routed_nets = 0


SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "NETS")
WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")


def read_def(path):
    design = Design()
    section = None
    text = []
    options = False
    routed = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section is None:
                if key == "UNITS":
                    design.units = float(words[3])
                elif key == "DIEAREA":
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    design.die = [n / design.units for n in numbers[:4]]
                elif key == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    design.rows.append((x / design.units, y / design.units, (x + count * step) / design.units))
                elif key in SECTIONS:
                    section = key
                    text = []
                continue
            if key == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # A net keeps its connections, which come before its first
            # option; its wiring is only counted.
            if section == "NETS":
                if not options:
                    head, plus, _ = line.partition("+")
                    text.append(head)
                    options = bool(plus)
                routed = routed or bool(WIRING.search(line))
            else:
                text.append(line)
            if line.rstrip().endswith(";"):
                parse_statement(design, section, " ".join(text))
                design.routed_nets += routed
                text = []
                options = routed = False
    return design


def parse_statement(design, section, statement):
    units = design.units
    if section == "COMPONENTS":
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if match:
            name, master, _, x, y, orient = match.groups()
            design.components[unescape(name)] = (master, float(x) / units, float(y) / units, orient)
        else:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            design.components[unescape(match.group(1))] = (match.group(2), None, None, None)
    elif section == "PINS":
        name = unescape(statement.split()[1])
        match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match:
            design.pins[name] = (float(match.group(2)) / units, float(match.group(3)) / units)
        else:
            design.pins[name] = None
    elif section == "BLOCKAGES":
        if "PLACEMENT" in statement:
            numbers = [float(n) / units for n in re.findall(r"-?\d+", statement.split("RECT", 1)[1])[:4]]
            design.blockages.append(numbers)
    elif section == "NETS":
        name = unescape(statement.split()[1])
        design.nets[name] = [tuple(unescape(part).split()) for part in re.findall(r"\(\s*([^()]*?)\s*\)", statement)]


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_number(text):
    numbers = [int(n) for n in re.findall(r"M(\d+)", text)]
    return max(numbers) if numbers else 0


# CHECKS
class Report:
    def __init__(self, verbose):
        self.verbose = verbose
        self.passed = 0
        self.failed = 0

    def check(self, ok, item, detail):
        if not ok or self.verbose:
            print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        self.passed += bool(ok)
        self.failed += not ok

    def note(self, item, detail):
        print(f"NOTE {item}: {detail}")


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_utilization(report, design, sizes, phase):
    core = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[1] for r in design.rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    fill_area = 0.0
    unknown = set()
    for master, *_ in design.components.values():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master in MACRO_COUNTS:
            macro_area += width * height
        elif master.startswith(FILL_CELLS):
            fill_area += width * height
        else:
            cell_area += width * height
    report.check(not unknown, "utilization/masters", f"{len(unknown)} masters without a LEF size {sorted(unknown)[:5]}")

    # The forecast starts from placement, the frozen figure is the routed one.
    nets = len(design.nets)
    if phase == "pre-freeze":
        report.check(not design.routed_nets, "utilization/database",
                     f"placed, {nets} nets without wires" if not design.routed_nets else
                     f"{design.routed_nets} of {nets} nets routed, but the forecast starts from the placed design")
    else:
        report.check(design.routed_nets, "utilization/database",
                     f"routed, {design.routed_nets} of {nets} nets with wires" if design.routed_nets else
                     f"no routed net among {nets}, but the frozen phase measures the routed design")

    tolerance = TOLERANCE[phase]
    measured = (cell_area + macro_area) / core_area
    if phase == "pre-freeze":
        forecast = (cell_area * GROWTH + HOLD_BUFFER_UM2 + macro_area) / core_area
        detail = f"forecast routed {forecast:.2%}"
        areas = f"placed {measured:.2%}, cells {cell_area:.0f} um2"
        measured = forecast
    else:
        detail = f"measured {measured:.2%}"
        areas = f"cells and taps {cell_area:.0f} um2, fill {fill_area:.0f} um2 or {fill_area / core_area:.2%} left out"
    # The band is closed: a figure on its edge passes, whatever the rounding.
    report.check(abs(measured - UTILIZATION) <= tolerance + 1e-9, "utilization",
                 f"{phase}: {detail} against {UTILIZATION:.0%} +/- {tolerance:.0%} "
                 f"({areas}, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    width, height = core[2] - core[0], core[3] - core[1]
    report.check(1.3 <= width / height <= 1.5, "aspect", f"core {width:.1f} x {height:.1f} um, {width / height:.2f}:1")
    return core


def check_macros(report, design, sizes, core, settings):
    macros = {}
    for name, component in design.components.items():
        if component[0] in MACRO_COUNTS:
            macros.setdefault(component[0], []).append((name, component))
    for master, count in MACRO_COUNTS.items():
        found = len(macros.get(master, []))
        report.check(found == count, f"macros/count/{master}", f"{found} of {count}")
    boxes = {}
    for master, entries in macros.items():
        for name, component in entries:
            report.check(component[1] is not None, f"macros/placed/{name}", "placed" if component[1] is not None else "unplaced")
            if component[1] is None:
                continue
            report.check(component[3] in ("N", "FN"), f"macros/orientation/{name}",
                         f"{component[3]} ({'R0' if component[3] == 'N' else 'MY' if component[3] == 'FN' else 'neither R0 nor MY'})")
            boxes[name] = box(component, sizes)
    halo = float(settings.get("macro_halo", "1.0"))
    for name, (x0, y0, x1, y1) in boxes.items():
        covered = any(b[0] <= x0 - halo + 1e-3 and b[1] <= max(y0 - halo, core[1]) + 1e-3 and
                      b[2] >= x1 + halo - 1e-3 and b[3] >= min(y1 + halo, core[3]) - 1e-3 for b in design.blockages)
        report.check(covered, f"keepout/{name}", f"placement blockage with a {halo} um halo" if covered else "no keep-out")
        inside = [r for r in design.rows if r[1] + 0.27 > y0 - halo + 1e-3 and r[1] < y1 + halo - 1e-3
                  and r[2] > x0 - halo + 1e-3 and r[0] < x1 + halo - 1e-3]
        report.check(not inside, f"halo/{name}", f"{len(inside)} rows inside the macro or its halo")
    rows = {master: sorted((boxes[name], name) for name, _ in entries if name in boxes)
            for master, entries in macros.items()}
    orient = {name: component[3] for entries in macros.values() for name, component in entries}
    middle = (core[0] + core[2]) / 2

    # elastic buffers: west edge, lane 0 to the north
    elastic = rows.get(ELASTIC, [])
    west = all(abs(b[0] - core[0]) < 0.5 for b, _ in elastic)
    report.check(west, "rows/elastic", "flush with the west edge" if west else "not on the west edge")

    # burst buffers: one row on the south edge, four pin-facing pairs
    burst = rows.get(BURST, [])
    south = all(abs(b[1] - core[1]) < 0.5 for b, _ in burst) and len({round(b[1], 2) for b, _ in burst}) == 1
    report.check(south, "rows/burst", "one row on the south edge" if south else "not one row on the south edge")
    check_pairs(report, "burst", burst, orient)

    # estimator: north edge, west of the middle
    estimator = rows.get(ESTIMATOR, [])
    north = all(abs(b[3] - core[3]) < 0.5 and b[2] <= middle for b, _ in estimator)
    report.check(north, "rows/estimator", "north edge, west of the middle" if north else "not on the north edge west of the middle")

    # tap stores: north edge, east of the estimator, two pin-facing pairs
    taps = rows.get(TAP_STORE, [])
    centre = sum((b[0] + b[2]) / 2 for b, _ in taps) / max(len(taps), 1)
    east = all(abs(b[3] - core[3]) < 0.5 for b, _ in taps) and centre > middle and \
        all(t[0][0] >= e[0][2] for t in taps for e in estimator)
    report.check(east, "rows/taps", f"north edge, centre at x = {centre:.1f} um" if east else "not on the north edge east of the estimator")
    check_pairs(report, "taps", taps, orient)

    names = list(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.check(not overlaps, "macros/overlap", f"{len(overlaps)} overlapping pairs {overlaps[:3]}")
    return rows


def check_pairs(report, label, row, orient):
    # A pair is an MY macro (pins east) followed by an R0 macro (pins west).
    for index in range(0, len(row) - 1, 2):
        (west_box, west), (east_box, east) = row[index], row[index + 1]
        channel = east_box[0] - west_box[2]
        ok = orient[west] == "FN" and orient[east] == "N" and channel >= MIN_CHANNEL
        report.check(ok, f"rows/{label}/pair/{index // 2}",
                     f"{west} and {east} face a {channel:.1f} um channel" if ok else
                     f"{west} ({orient[west]}) and {east} ({orient[east]}) with {channel:.1f} um between them")


def check_pins(report, design, rows, core, stitched):
    die = design.die
    edges = {}
    for name, place in design.pins.items():
        if name in ("VDD", "VSS") or place is None:
            continue
        x, y = place
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edges[name] = (min(distance, key=distance.get), x, y)

    def expect(item, names, edge, condition, detail):
        wrong = [n for n in names if edges.get(n, (None,))[0] != edge or not condition(edges[n])]
        missing = [n for n in names if n not in edges]
        report.check(names and not wrong and not missing, f"pins/{item}",
                     f"{len(names)} on the {edge} edge, {detail}" if not wrong else f"{len(wrong)} misplaced, first {wrong[:3]}")

    estimator_west = min((b[0] for b, _ in rows.get(ESTIMATOR, [])), default=core[2])
    estimator_east = max((b[2] for b, _ in rows.get(ESTIMATOR, [])), default=core[0])
    tap_west = min((b[0] for b, _ in rows.get(TAP_STORE, [])), default=core[2])
    burst_west = min((b[0] for b, _ in rows.get(BURST, [])), default=core[2])
    burst_top = max((b[3] for b, _ in rows.get(BURST, [])), default=core[1])
    tap_bottom = min((b[1] for b, _ in rows.get(TAP_STORE, [])), default=core[3])

    lanes = []
    for lane in range(4):
        names = [n for n in edges if n.startswith(f"lane{lane}_")]
        expect(f"lane{lane}", names, "west", lambda e: True, "west edge")
        if names:
            lanes.append(sum(edges[n][2] for n in names) / len(names))
    ordered = len(lanes) == 4 and all(lanes[i] > lanes[i + 1] for i in range(3))
    report.check(ordered, "pins/lane_order", "lane 0 to lane 3 from north to south" if ordered else f"lane centres {lanes}")
    expect("plan_rpt", [n for n in edges if n.startswith(("plan_", "rpt_"))], "north",
           lambda e: e[1] < estimator_west, f"west of x = {estimator_west:.1f} um")
    expect("core_clk", ["core_clk"], "north", lambda e: estimator_east <= e[1] <= tap_west,
           f"between x = {estimator_east:.1f} and {tap_west:.1f} um")
    expect("soft", [n for n in edges if n.startswith("soft_")], "east",
           lambda e: burst_top <= e[2] <= tap_bottom, f"between y = {burst_top:.1f} and {tap_bottom:.1f} um")
    # Stitching moves each scan_in and scan_out to the edge nearest its chain.
    chain_ports = ("scan_in", "scan_out") if stitched else ()
    expect("scan", [n for n in edges if n.startswith("scan_") and not n.startswith(chain_ports)], "south",
           lambda e: e[1] < burst_west, f"west of x = {burst_west:.1f} um")
    if stitched:
        report.note("pins/scan_chains", "chains are stitched, so scan_in and scan_out stand at the chain ends "
                    "and only scan_en is judged for its edge")


def pin_nets(design):
    pin_net = {}
    for net, connections in design.nets.items():
        for connection in connections:
            pin_net[connection] = net
    return pin_net


def is_stitched(design, pin_net):
    flops = {n for n, c in design.components.items() if c[0].startswith(SCAN_CELLS)}
    return any(drives_from_scan_flop(design, pin_net, pin_net.get(("PIN", f"scan_out[{i}]")), flops)
               for i in range(CHAINS))


def check_scan(report, design, pin_net, stitched, phase):
    expected = ["scan_en"] + [f"scan_in[{i}]" for i in range(CHAINS)] + [f"scan_out[{i}]" for i in range(CHAINS)]
    missing = [n for n in expected if n not in design.pins]
    report.check(not missing, "scan/ports", f"{len(expected) - len(missing)} of {len(expected)} present")
    flops = {n for n, c in design.components.items() if c[0].startswith(SCAN_CELLS)}

    # Spare flops stay plain, with D on a spare tie net
    plain = [n for n, c in design.components.items() if c[0].startswith("DFFHQN")]
    spares = [n for n in plain if n.startswith("spare_") and re.fullmatch(r"spare_\d+_lo_\d+", pin_net.get((n, "D"), ""))]
    left = sorted(set(plain) - set(spares))
    report.check(not left, "scan/flops", f"{len(flops)} scan flops, {len(spares)} spare flops, "
                 f"{len(left)} other plain DFFHQN left" + (f" ({', '.join(left[:5])})" if left else ""))
    if not stitched:
        if phase == "frozen":
            report.check(False, "scan/chains", "scan_out is not driven by a scan flop: the routed design has no chains")
        else:
            report.note("scan/chains", "scan_out is not driven by a scan flop: chains are not stitched, count and clocks not judged")
        return
    clocks = []
    for index in range(CHAINS):
        chain, clock = trace_chain(design, pin_net, flops, index)
        clocks.append(clock)
        report.check(chain > 0 and clock is not None, f"scan/chain/{index}", f"{chain} flops on {clock}")
    core = sum(1 for c in clocks if c == "core_clk")
    lanes = sorted(c for c in clocks if c and c.startswith("lane"))
    ok = core == CORE_CHAINS and lanes == [f"lane{i}_clk" for i in range(4)]
    report.check(ok, "scan/clocks", f"{core} chains on core_clk, lanes {lanes}")


def pins_of(pin_net):
    """Pins of each component, built once."""
    if not hasattr(pins_of, "table"):
        table = {}
        for component, pin in pin_net:
            table.setdefault(component, []).append(pin)
        pins_of.table = table
    return pins_of.table


def drives_from_scan_flop(design, pin_net, net, flops):
    """Whether the net is driven by a scan flop, directly or through buffers."""
    for _ in range(16):
        drivers = [(c, p) for c, p in design.nets.get(net, []) if c != "PIN" and p in OUTPUT_PINS]
        if not drivers:
            return False
        component = drivers[0][0]
        if component in flops:
            return True
        inputs = [p for p in pins_of(pin_net).get(component, []) if p not in OUTPUT_PINS]
        if len(inputs) != 1:
            return False
        net = pin_net.get((component, inputs[0]))
    return False


def trace_chain(design, pin_net, flops, index):
    """Flops and clock of one chain, from scan_in through SI and QN."""
    net = pin_net.get(("PIN", f"scan_in[{index}]"))
    count = 0
    clocks = set()
    seen = set()
    while net and net not in seen:
        seen.add(net)
        flop = next_scan_flop(design, pin_net, flops, net)
        if flop is None:
            break
        count += 1
        clocks.add(trace_clock(design, pin_net, flop))
        net = pin_net.get((flop, "QN"))
    clock = clocks.pop() if len(clocks) == 1 else None
    return count, clock


def next_scan_flop(design, pin_net, flops, net):
    """The scan flop whose SI the net drives, directly or through one-input cells.

    The search goes breadth first, since a QN net that feeds hold buffers on
    its way to SI also feeds functional inverters and buffers.
    """
    frontier = [net]
    seen = set()
    for _ in range(16):
        following = []
        for current in frontier:
            if current is None or current in seen:
                continue
            seen.add(current)
            connections = design.nets.get(current, [])
            for component, pin in connections:
                if pin == "SI" and component in flops:
                    return component
            for component, pin in connections:
                if component == "PIN" or component in flops or pin in OUTPUT_PINS:
                    continue
                pins = pins_of(pin_net).get(component, [])
                outputs = [p for p in pins if p in OUTPUT_PINS]
                if len(pins) - len(outputs) == 1 and outputs:
                    following.append(pin_net.get((component, outputs[0])))
        frontier = following
    return None


def trace_clock(design, pin_net, component):
    net = pin_net.get((component, "CLK"))
    for _ in range(64):
        connections = design.nets.get(net, [])
        ports = [pin for name, pin in connections if name == "PIN"]
        if ports:
            return ports[0]
        drivers = [(c, p) for c, p in connections if c != "PIN" and p in OUTPUT_PINS]
        if not drivers:
            return None
        driver = drivers[0][0]
        inputs = [p for p in pins_of(pin_net).get(driver, []) if p in ("A", "CLK")]
        net = pin_net.get((driver, inputs[0])) if inputs else None
    return None


def check_layers(report, settings, config):
    layers = {key: settings[key] for key in ("signal_layers", "clock_layers", "max_signal_layer") if key in settings}
    if config and os.path.exists(config):
        with open(config) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?(MAX_ROUTING_LAYER)\s*\??=\s*(\S+)", line)
                if match:
                    layers[match.group(1)] = match.group(2)
    report.check(bool(layers), "layers/settings", f"{len(layers)} routing settings found")
    for key, value in layers.items():
        top = layer_number(value)
        report.check(0 < top <= MAX_SIGNAL_LAYER, f"layers/{key}", f"{value}, signals end on M{top}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", default=None)
    parser.add_argument("--phase", choices=sorted(TOLERANCE), default="pre-freeze")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("-v", "--verbose", action="store_true")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = arguments.lef or [path for vt in ("L", "R", "SL")
                             for path in sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_*.lef")))] + \
        [os.path.join(platform, f"{m}.lef") for m in MACRO_COUNTS]
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings)

    report = Report(arguments.verbose)
    core = check_utilization(report, design, sizes, arguments.phase)
    rows = check_macros(report, design, sizes, core, settings)
    pin_net = pin_nets(design)
    stitched = is_stitched(design, pin_net)
    check_pins(report, design, rows, core, stitched)
    check_scan(report, design, pin_net, stitched, arguments.phase)
    check_layers(report, settings, arguments.config)
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
