#!/usr/bin/env python3
import re
import sys

STATE_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
OUTPUT_PINS = {"QN", "Q", "GCLK"}
MACRO_OUTPUTS = re.compile(r"_out$")
INSTANCE = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s+\($")
CONNECTION = re.compile(r"^\s+\.(\w+)\((.*)\),?$")


def escaped(name):
    return name if name.startswith("\\") else "\\" + name


def plain(name):
    return name[1:] if name.startswith("\\") else name


def spaced(net):
    # An escaped name ends at white space.
    return net + " " if net.startswith("\\") else net


# Registers, clock gates and memories are removed. The nets on their outputs become inputs named
# INSTANCE:PIN, and the nets on their inputs outputs, so that two netlists compare as logic one register
# pin at a time, whatever their gates and nets are called.
def cut(lines):
    header, body, cuts = [], [], []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = INSTANCE.match(line)
        if not match:
            (header if not body and not cuts else body).append(line)
            index += 1
            continue
        cell, name = match.groups()
        block = [line]
        index += 1
        while not lines[index].strip().startswith(");"):
            block.append(lines[index])
            index += 1
        block.append(lines[index])
        index += 1
        if not STATE_CELLS.match(cell):
            body.extend(block)
            continue
        for entry in block[1:-1]:
            pin_match = CONNECTION.match(entry)
            if not pin_match:
                sys.exit(f"cut_registers: unread line in {plain(name)}: {entry.strip()}")
            pin, net = pin_match.groups()
            net = net.strip()
            if not net:
                continue
            is_output = pin in OUTPUT_PINS or MACRO_OUTPUTS.search(pin) is not None

            # A bus pin is connected by a concatenation, most significant bit first.
            if net.startswith("{"):
                bits = [spaced(bit.strip()) for bit in net.strip("{} ").split(",")]
                for position, bit in enumerate(bits):
                    cuts.append((plain(name), f"{pin}[{len(bits) - 1 - position}]", bit, is_output))
            else:
                cuts.append((plain(name), pin, spaced(net), is_output))
    return header, body, cuts


def write(path, header, body, cuts, extra_inputs):
    text = "\n".join(header)
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit("cut_registers: no module line")
    inputs = [(i, p) for i, p, _, out in cuts if out] + extra_inputs
    outputs = [(i, p, n) for i, p, n, out in cuts if not out]
    names = [escaped(f"{i}:{p}") + " " for i, p in inputs] + [escaped(f"{i}:{p}") + " " for i, p, _ in outputs]
    head = text[: module.start()] + f"module {module.group(1)}({module.group(2).strip()}, " + ", ".join(names) + ");"
    lines = [f"  input {escaped(f'{i}:{p}')} ;" for i, p in inputs]
    lines += [f"  output {escaped(f'{i}:{p}')} ;" for i, p, _ in outputs]
    assigns = [f"  assign {n} = {escaped(f'{i}:{p}')} ;" for i, p, n, out in cuts if out]
    assigns += [f"  assign {escaped(f'{i}:{p}')} = {n};" for i, p, n in outputs]
    with open(path, "w") as target:
        target.write(head + text[module.end():] + "\n")
        target.write("\n".join(lines) + "\n")
        target.write("\n".join(body).replace("endmodule", "\n".join(assigns) + "\nendmodule"))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: cut_registers.py GOLDEN.v CANDIDATE.v OUT_DIR [DROPPED]")

    # Outputs (INSTANCE:PIN, a line each) that both sides leave out, once they are known to differ
    dropped = set()
    if len(sys.argv) == 5:
        with open(sys.argv[4]) as listing:
            dropped = set(line.strip() for line in listing if line.strip())
    designs = []
    for path in sys.argv[1:3]:
        with open(path) as source:
            header, body, cuts = cut(source.read().split("\n"))
        if not cuts:
            sys.exit(f"cut_registers: no register found in {path}")
        designs.append((header, body, cuts))

    # PAIRING
    # Registers pair by instance name. The outputs of a register that one side lacks are left out of
    # the comparison and listed; its inputs are added to the other side, unread there.
    names = [set(c[0] for c in d[2]) for d in designs]
    only = [sorted(names[0] - names[1]), sorted(names[1] - names[0])]
    golden, candidate = designs
    golden_inputs = set((i, p) for i, p, _, out in golden[2] if out)
    candidate_inputs = set((i, p) for i, p, _, out in candidate[2] if out)
    for side, (header, body, cuts) in enumerate(designs):
        keep = [c for c in cuts if c[3] or (c[0] not in only[side] and f"{c[0]}:{c[1]}" not in dropped)]
        other = candidate_inputs if side == 0 else golden_inputs
        mine = golden_inputs if side == 0 else candidate_inputs
        extra = sorted(other - mine)
        write(f"{sys.argv[3]}/{'golden' if side == 0 else 'candidate'}.v", header, body, keep, extra)
    with open(f"{sys.argv[3]}/unpaired.txt", "w") as listing:
        for side, label in ((0, "golden"), (1, "candidate")):
            for name in only[side]:
                listing.write(f"{label} {name}\n")
    print(f"cut {len(names[0])} and {len(names[1])} cells; only in the golden: {len(only[0])}, "
          f"only in the candidate: {len(only[1])}; outputs left out: {len(dropped)}")


if __name__ == "__main__":
    main()
