#!/usr/bin/env python3
"""Check the signal pins of a layout, and of its LEF abstract if given, against the outline's pin table.

Every port's layer and rectangle must equal the table's row, the die must equal the table's, and no port
may be missing or extra on either side.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_shapes import PinError, def_pins, lef_pins, read_table, um  # noqa: E402


def compare(name, pins, die, table, table_die):
    differences = []
    if die != table_die:
        differences.append(f"{name}: die {um(die[0])} x {um(die[1])} um, the table's {um(table_die[0])} x {um(table_die[1])} um")
    for port in sorted(set(pins) | set(table)):
        if port not in pins:
            differences.append(f"{name}: {port} is missing")
        elif port not in table:
            differences.append(f"{name}: {port} has no row in the table")
        elif pins[port] != table[port]:
            layer, *box = pins[port]
            table_layer, *table_box = table[port]
            differences.append(f"{name}: {port} on {layer} at {' '.join(map(um, box))}, the table gives "
                               f"{table_layer} at {' '.join(map(um, table_box))}")
    return differences


def main():
    if len(sys.argv) not in (3, 4):
        print(f"usage: {sys.argv[0]} PIN_TABLE LAYOUT_DEF [LEF]", file=sys.stderr)
        sys.exit(2)
    table_file, layout = sys.argv[1:3]
    try:
        table, _, table_die = read_table(table_file)
        pins, die = def_pins(layout)
        differences = compare(layout, pins, die, table, table_die)
        compared = [f"{len(pins)} pins of {layout}"]
        if len(sys.argv) == 4:
            lef, size = lef_pins(sys.argv[3])
            differences += compare(sys.argv[3], lef, size, table, table_die)
            compared.append(f"{len(lef)} of {sys.argv[3]}")
    except (PinError, OSError) as error:
        print(f"check_pins: FAIL, {error}")
        sys.exit(1)

    for difference in differences[:20]:
        print(f"check_pins: {difference}")
    if differences:
        print(f"check_pins: FAIL, {len(differences)} difference(s) from {table_file}")
        sys.exit(1)
    print(f"check_pins: PASS, {' and '.join(compared)} equal {table_file} ({len(table)} rows)")


if __name__ == "__main__":
    main()
