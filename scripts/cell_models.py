#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

GROUPS = ("AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
          "SIMPLE_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib")
THRESHOLDS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")

TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)[ \t]*[;\n]|(\w+)\s*\(([^)]*)\)\s*;)')


def read_liberty(path):
    """Cells as {name: {"pins": {pin: {attribute: value}}, "ff": [...], "latch": [...], "statetable": bool}}."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")

    cells = {}
    stack = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"{path}: unreadable text at offset {position}: {text[position:position + 60]!r}")
            break
        position = match.end()
        group, argument, close, attribute, value = match.group(1, 2, 3, 4, 5)
        if group:
            entry = {"kind": group, "name": argument.strip().strip('"'), "attributes": {}}
            if group == "cell":
                cells[entry["name"]] = {"pins": {}, "ff": [], "latch": [], "statetable": False}
            elif stack and stack[-1]["kind"] == "cell":
                cell = cells[stack[-1]["name"]]
                if group == "pin":
                    cell["pins"][entry["name"]] = entry["attributes"]
                elif group in ("ff", "latch"):
                    entry["attributes"]["variables"] = [name.strip() for name in argument.split(",")]
                    cell[group].append(entry["attributes"])
                elif group == "statetable":
                    cell["statetable"] = True
            stack.append(entry)
        elif close:
            if not stack:
                raise ValueError(f"{path}: unbalanced brace at offset {position}")
            stack.pop()
        elif attribute and stack:
            stack[-1]["attributes"][attribute] = value.strip().strip('"')
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    return cells


def expression(text):
    """A Liberty boolean function as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]|\S", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = re.fullmatch(r"[A-Za-z_]\w*|[01]|[(!]", token)
        if operand_start and previous is not None and re.fullmatch(r"[A-Za-z_]\w*|[01]|\)|'", previous):
            out.append("&")
        if token in ("0", "1"):
            out.append(f"1'b{token}")
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            out.append(token)
        elif token == "'":
            out[-1] = f"~{out[-1]}" if out[-1] != ")" else None
            if out[-1] is None:
                raise ValueError(f"postfix complement after a group in {text!r}")
        else:
            mapped = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "(": "(", ")": ")"}.get(token)
            if mapped is None:
                raise ValueError(f"unknown token {token!r} in {text!r}")
            out.append(mapped)
        previous = token
    return re.sub(r"([~(]) ", r"\1", " ".join(out)).replace(" )", ")")


def storage(kind, group, index):
    """Declarations and process of one ff or latch group."""
    state, complement = group["variables"]
    lines = [f"  reg {state};", f"  wire {complement} = ~{state};"]
    clear = expression(group["clear"]) if "clear" in group else "1'b0"
    preset = expression(group["preset"]) if "preset" in group else "1'b0"
    both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}.get(
        group.get("clear_preset_var1", "X"), "1'bx")
    lines += [f"  wire clear_{index} = {clear};", f"  wire preset_{index} = {preset};"]
    if kind == "ff":
        lines += [f"  wire clocked_{index} = {expression(group['clocked_on'])};",
                  f"  always @(posedge clocked_{index} or posedge clear_{index} or posedge preset_{index})",
                  f"    if (clear_{index} && preset_{index}) {state} <= {both};",
                  f"    else if (clear_{index}) {state} <= 1'b0;",
                  f"    else if (preset_{index}) {state} <= 1'b1;",
                  f"    else {state} <= {expression(group['next_state'])};"]
    else:
        lines += [f"  always @*",
                  f"    if (clear_{index} && preset_{index}) {state} <= {both};",
                  f"    else if (clear_{index}) {state} <= 1'b0;",
                  f"    else if (preset_{index}) {state} <= 1'b1;",
                  f"    else if ({expression(group['enable'])}) {state} <= {expression(group['data_in'])};"]
    return lines


def module(name, cell):
    ports = {pin: attributes["direction"] for pin, attributes in cell["pins"].items()
             if attributes.get("direction") in ("input", "output")}
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  {direction} {pin};" for pin, direction in ports.items()]
    for index, group in enumerate(cell["ff"]):
        lines += storage("ff", group, index)
    for index, group in enumerate(cell["latch"], len(cell["ff"])):
        lines += storage("latch", group, index)
    for pin, direction in ports.items():
        if direction == "output":
            function = cell["pins"][pin].get("function")
            if function is None:
                raise ValueError(f"{name}.{pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Zero-delay Verilog models of the standard cells, from Liberty")
    parser.add_argument("platform", type=Path, help="the ASAP7 platform folder")
    parser.add_argument("output", type=Path)
    parser.add_argument("--skip", nargs="*", default=[], help="cells that have models of their own")
    arguments = parser.parse_args()

    # Flops and latches update with nonblocking assignments, so a flop whose clock passes more buffers
    # than its neighbour's still takes the old value in a zero-delay run.
    lines = ["`timescale 1ns/1ps", ""]
    skipped = []
    count = 0
    for threshold, suffix in THRESHOLDS.items():
        for group in GROUPS:
            path = arguments.platform / "lib" / "NLDM" / f"asap7sc7p5t_{group.format(vt=threshold)}"
            for name, cell in read_liberty(path).items():
                if name in arguments.skip:
                    continue
                if cell["statetable"]:
                    skipped.append(name)
                    continue
                lines += module(name, cell) + [""]
                count += 1
        for physical in PHYSICAL:
            lines += [f"module {physical}_ASAP7_75t_{suffix};", "endmodule", ""]

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines))
    print(f"cell models: {count} cells from Liberty into {arguments.output}, "
          f"{len(skipped)} with a state table left out ({', '.join(sorted(skipped)[:3])} ...), "
          f"{len(arguments.skip)} of our own")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"cell models: FAIL, {error}")
        sys.exit(1)
