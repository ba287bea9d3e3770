#!/usr/bin/env python3
"""Check pin tables against the rules that derived them.

The first table is release 1.1's, checked against the regions of flow/pins.tcl. Every further table is a
derivative's, checked against the windows and spacing of flow/pins_ordered.tcl. Each table is read with a
layout of its outline (a floorplan DEF or later), which gives the west tables' places and the tracks. The
order of the ports along each edge must be the same in all tables.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_shapes import DBU, PinError, along, edge_of, read_table, um  # noqa: E402

EDGE_LAYERS = {"west": "M4", "east": "M4", "south": "M5"}
CLOCK_PINS = ["rst_n", "clk", "aclk", "aresetn"]
MACRO_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/{}.lef")


def layout_facts(path):
    """Tracks across each edge's direction, and the y extent of the two west tables, from a DEF."""
    tracks = {}
    macros = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line)
            if match:
                tracks[(match.group(5), match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
                continue
            match = re.match(r"\s*- (u_weight_table|u_phi_table)\.u_macro (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
            if match:
                if match.group(5) not in ("N", "FN", "S", "FS"):
                    raise PinError(f"{path}: {match.group(1)} is turned by 90 degrees")
                macros[match.group(1)] = (match.group(2), int(match.group(4)))
    if set(macros) != {"u_weight_table", "u_phi_table"}:
        raise PinError(f"{path}: the west tables are not both placed")
    extents = {}
    for name, (master, y) in macros.items():
        with open(MACRO_LEF.format(master)) as lef:
            size = re.search(r"SIZE (\S+) BY (\S+) ;", lef.read())
        extents[name] = (y, y + round(float(size.group(2)) * DBU))
    return tracks, extents


def on_track(value, grid):
    start, count, step = grid
    return (value - start) % step == 0 and 0 <= (value - start) // step < count


def check_table(path, layout, rules, failures):
    pins, edges, die = read_table(path)
    tracks, extents = layout_facts(layout)
    width, height = die
    west_window = (extents["u_weight_table"][1] + 2 * DBU, extents["u_phi_table"][0] - 2 * DBU)
    name = os.path.basename(path)

    def fail(text):
        failures.append(f"{name}: {text}")

    # EDGE, LAYER, TRACK
    by_edge = {}
    for port, shape in pins.items():
        layer, x0, y0, x1, y1 = shape
        edge = edges[port]
        try:
            touched = edge_of(shape, die)
        except PinError as error:
            fail(f"{port}: {error}")
            continue
        if touched != edge or x0 < 0 or y0 < 0 or x1 > width or y1 > height:
            fail(f"{port} is given on the {edge} edge and lies on the {touched} edge or outside the die")
        centre = along(edge, shape)
        axis = "Y" if edge in ("west", "east") else "X"
        if EDGE_LAYERS.get(edge) != layer:
            fail(f"{port} is on {layer}, the {edge} edge takes {EDGE_LAYERS.get(edge, 'no pins')}")
        elif centre != int(centre) or not on_track(int(centre), tracks[(layer, axis)]):
            fail(f"{port} is off the {layer} tracks at {um(centre)} um")
        low, high = (y0, y1) if axis == "Y" else (x0, x1)
        by_edge.setdefault(edge, []).append((centre, low, high, port))

    # WINDOWS
    def window(port, low, high, bounds, text):
        if low < bounds[0] or high > bounds[1]:
            fail(f"{port} at {um(low)} to {um(high)} um is outside the {text} window {um(bounds[0])} to {um(bounds[1])} um")

    for edge, rows in by_edge.items():
        rows.sort()
        for centre, low, high, port in rows:
            if rules == "regions":
                # The pin placer holds a pin's centre in its region, the order script the whole pin.
                low = high = centre
                if port.startswith("trk_"):
                    window(port, low, high, west_window, "track input")
                elif port.startswith("res_"):
                    window(port, low, high, (0, height - 22 * DBU), "result output")
                elif port in CLOCK_PINS:
                    window(port, low, high, (width // 2 - 2 * DBU, width // 2 + 2 * DBU), "clock and reset")
                elif port.startswith("s_axi_"):
                    window(port, low, high, (round(0.25 * width), round(0.75 * width)), "AXI4-Lite")
                elif not port.startswith("scan_"):
                    fail(f"{port} belongs to no region")
            else:
                bounds = {"west": west_window, "east": (0, height - 22 * DBU), "south": (0, width)}[edge]
                window(port, low, high, bounds, f"{edge} edge")
        if rules == "order":
            pitch = tracks[(EDGE_LAYERS[edge], "Y" if edge in ("west", "east") else "X")][2]
            for (first, _, _, first_port), (second, _, _, second_port) in zip(rows, rows[1:]):
                if second - first < 2 * pitch:
                    fail(f"{first_port} and {second_port} are {um(second - first)} um apart, under two tracks")
    if rules == "regions":
        south = [port for _, _, _, port in by_edge.get("south", []) if port in CLOCK_PINS]
        if south != CLOCK_PINS:
            fail(f"the clock and reset pins run {' '.join(south)} along the south edge, not {' '.join(CLOCK_PINS)}")
    return {edge: [port for _, _, _, port in rows] for edge, rows in by_edge.items()}


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
        print(f"usage: {sys.argv[0]} RELEASE_1_1_TABLE LAYOUT_DEF DERIVATIVE_TABLE LAYOUT_DEF [TABLE DEF ...]", file=sys.stderr)
        sys.exit(2)
    pairs = list(zip(sys.argv[1::2], sys.argv[2::2]))
    failures = []
    orders = []
    for index, (table, layout) in enumerate(pairs):
        try:
            orders.append((table, check_table(table, layout, "regions" if index == 0 else "order", failures)))
        except (PinError, OSError, KeyError) as error:
            failures.append(f"{table}: cannot be checked, {error}")

    # ORDER ALONG EACH EDGE
    if len(orders) == len(pairs):
        first, first_order = orders[0]
        for table, order in orders[1:]:
            for edge in sorted(set(first_order) | set(order)):
                if first_order.get(edge) != order.get(edge):
                    failures.append(f"{os.path.basename(table)}: the order along the {edge} edge differs from {os.path.basename(first)}")

    for table, order in orders:
        counts = ", ".join(f"{len(order[edge])} {edge}" for edge in ("west", "south", "east", "north") if edge in order)
        print(f"{table}: {counts}")
    for failure in failures:
        print(f"check_pin_rules: {failure}")
    if failures:
        print(f"check_pin_rules: FAIL, {len(failures)} rule(s) broken")
        sys.exit(1)
    print(f"check_pin_rules: PASS, {len(pairs)} tables on their edges, layers, tracks and windows, in one order")


if __name__ == "__main__":
    main()
