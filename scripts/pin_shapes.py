"""Signal pins of a DEF, a LEF abstract or a pin table, as {port: (layer, x0, y0, x1, y1)} in database units."""

import re

DBU = 1000
SUPPLIES = {"VDD", "VSS"}
EDGES = ("west", "south", "east", "north")


class PinError(Exception):
    pass


def def_pins(path):
    """Signal pins and die of a DEF: ({port: (layer, x0, y0, x1, y1)}, (width, height))."""
    pins = {}
    die = None
    name = None
    shape = None
    in_pins = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not in_pins:
                match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line)
                if match:
                    die = (int(match.group(1)), int(match.group(2)))
                elif re.match(r"PINS \d+ ;", line):
                    in_pins = True
                elif line.startswith("UNITS DISTANCE MICRONS") and int(line.split()[3]) != DBU:
                    raise PinError(f"{path}: units are not {DBU} a micron")
                continue
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s*- (\S+) \+ NET \S+(.*)$", line)
            if match:
                name = None if "+ SPECIAL" in match.group(2) or match.group(1) in SUPPLIES else match.group(1)
                shape = None
                continue
            if name is None:
                continue
            match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if shape is not None:
                    raise PinError(f"{path}:{number}: {name} has more than one shape")
                shape = (match.group(1),) + tuple(int(value) for value in match.group(2, 3, 4, 5))
                continue
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
            if match:
                if shape is None or match.group(4) != "N":
                    raise PinError(f"{path}:{number}: {name} has no shape or is not in orientation N")
                x, y = int(match.group(2)), int(match.group(3))
                layer, x0, y0, x1, y1 = shape
                pins[name] = (layer, x + x0, y + y0, x + x1, y + y1)
                name = None
            elif re.search(r"\+ (PLACED|FIXED|COVER)", line) or line.strip().endswith(";"):
                raise PinError(f"{path}:{number}: {name} is not placed")
    if die is None or not in_pins:
        raise PinError(f"{path}: no DIEAREA from the origin or no PINS section")
    return pins, die


def lef_pins(path):
    """Signal pins and size of a LEF abstract, with one RECT a pin."""
    pins = {}
    size = None
    name = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
            elif words[0] == "PIN":
                name = None if words[1] in SUPPLIES else words[1]
                layer = None
            elif name is not None and words[0] == "LAYER":
                layer = words[1]
            elif name is not None and words[0] == "RECT":
                if name in pins:
                    raise PinError(f"{path}:{number}: {name} has more than one shape")
                pins[name] = (layer,) + tuple(round(float(value) * DBU) for value in words[1:5])
            elif name is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                if name not in pins:
                    raise PinError(f"{path}:{number}: {name} has no shape")
                name = None
    if size is None:
        raise PinError(f"{path}: no SIZE")
    return pins, size


def edge_of(shape, die):
    """The die edge that a pin's rectangle touches."""
    layer, x0, y0, x1, y1 = shape
    width, height = die
    touched = [edge for edge, on in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                     ("north", y1 >= height)) if on]
    if len(touched) != 1:
        raise PinError(f"a pin on {layer} at ({x0} {y0}) ({x1} {y1}) touches {len(touched)} edges")
    return touched[0]


def along(edge, shape):
    """Position of a pin's centre along its edge."""
    layer, x0, y0, x1, y1 = shape
    return (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def read_table(path):
    """Rows of a pin table: ({port: (layer, x0, y0, x1, y1)}, {port: edge}, (width, height))."""
    pins = {}
    edges = {}
    die = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = re.match(r"# Die: (\d+\.\d{3}) x (\d+\.\d{3}) um$", text)
            if match:
                die = tuple(round(float(value) * DBU) for value in match.groups())
                continue
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 7 or words[1] not in EDGES or not all(re.fullmatch(r"-?\d+\.\d{3}", word) for word in words[3:]):
                raise PinError(f"{path}:{number}: not a row of port, edge, layer and four coordinates in um")
            if words[0] in pins:
                raise PinError(f"{path}:{number}: {words[0]} is given twice")
            pins[words[0]] = (words[2],) + tuple(round(float(word) * DBU) for word in words[3:])
            edges[words[0]] = words[1]
    if die is None:
        raise PinError(f"{path}: no die line")
    if not pins:
        raise PinError(f"{path}: no rows")
    return pins, edges, die


def um(value):
    return f"{value / DBU:.3f}"
