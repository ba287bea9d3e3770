#!/usr/bin/env python3
"""Compare two DEFs of a layout: die, rows, cells, pins, nets and their wiring, and the power grid.

Each section is counted apart, so that a change of a pin's placement status alone is told from a move.
Exit 0 when every section is equal but for pin status, 1 otherwise.
"""

import re
import sys


def sections(path):
    """The DEF's header lines and its sections, each as a list of statements ending in ';'."""
    header = []
    parts = {}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS|NONDEFAULTRULES) \d+ ;", line)
            if match:
                current = match.group(1)
                parts[current] = []
                continue
            if current and line.startswith(f"END {current}"):
                current = None
                continue
            if current is None:
                header.append(line.rstrip())
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                parts[current].append(" ".join(statement))
                statement = []
    return header, parts


def named(statements):
    return {re.match(r"- (\S+)", text).group(1): text for text in statements}


def main():
    if len(sys.argv) != 3:
        print(f"usage: {sys.argv[0]} REFERENCE_DEF LAYOUT_DEF", file=sys.stderr)
        sys.exit(2)
    reference_header, reference = sections(sys.argv[1])
    layout_header, layout = sections(sys.argv[2])
    results = []

    results.append(("header (die, rows, tracks)", sum(a != b for a, b in zip(reference_header, layout_header))
                    + abs(len(reference_header) - len(layout_header)), len(reference_header)))

    for section in ("COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES"):
        before = named(reference.get(section, [])) if section not in ("BLOCKAGES", "VIAS") else \
            dict(enumerate(reference.get(section, [])))
        after = named(layout.get(section, [])) if section not in ("BLOCKAGES", "VIAS") else \
            dict(enumerate(layout.get(section, [])))
        differing = sum(before.get(key) != after.get(key) for key in set(before) | set(after))
        results.append((section.lower(), differing, len(before)))
        if section == "NETS":
            connections = sum(re.sub(r" \+ .*", "", before.get(key, "")) != re.sub(r" \+ .*", "", after.get(key, ""))
                              for key in set(before) | set(after))
            results.append(("net connections", connections, len(before)))

    # PINS: geometry and status apart
    before = named(reference.get("PINS", []))
    after = named(layout.get("PINS", []))
    keys = set(before) | set(after)
    strip = lambda text: re.sub(r"\+ (PLACED|FIXED) ", "+ PLACED ", text)  # noqa: E731
    moved = sum(strip(before.get(key, "")) != strip(after.get(key, "")) for key in keys)
    status = sum(before.get(key) != after.get(key) for key in keys) - moved
    results.append(("pins", moved, len(before)))

    equal = True
    for name, differing, count in results:
        print(f"{name:28} {count:8} in the reference, {differing:6} differing")
        equal = equal and differing == 0
    if status:
        print(f"{'pin status':28} {len(before):8} in the reference, {status:6} differing in placement status alone")
    print(f"compare_layouts: {'EQUAL' if equal else 'DIFFERENT'}{' but for pin status' if equal and status else ''}: "
          f"{sys.argv[2]} against {sys.argv[1]}")
    sys.exit(0 if equal else 1)


if __name__ == "__main__":
    main()
