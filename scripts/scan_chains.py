#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif number is not None:
            yield "number", number
        else:
            yield "mark", mark


class Reader:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.stream[self.at] if self.at < len(self.stream) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end" or (expected is not None and value != expected):
            raise NetlistError(f"expected {expected or 'more text'} at token {self.at}, found {value!r}")
        self.at += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def signal(self):
        """A net, a bit of a bus, a constant or a concatenation, as a list of bit names."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.signal()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.signal()
            self.take("}")
            return bits
        if kind == "number":
            return [f"constant {self.take()}"]
        if kind != "name":
            raise NetlistError(f"unreadable connection {value!r} at token {self.at}")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            name = f"{name}[{index}]"
        return [name]


def read_netlist(path):
    """Instances as {name: (master, {pin: [bits]})} and the aliases that assign statements make."""
    reader = Reader(path.read_text())
    instances = {}
    aliases = []
    modules = 0
    while reader.peek()[0] != "end":
        word = reader.take()
        if word == "module":
            modules += 1
            reader.skip_statement()
        elif word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            reader.skip_statement()
        elif word == "assign":
            left = reader.signal()
            reader.take("=")
            right = reader.signal()
            reader.take(";")
            aliases += list(zip(left, right))
        elif word == "endmodule":
            pass
        else:
            name = reader.take()
            reader.take("(")
            pins = {}
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = reader.signal() if reader.peek()[1] != ")" else []
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            instances[name] = (word, pins)
    if modules != 1:
        raise NetlistError(f"{path} holds {modules} modules, not one flat netlist")
    return instances, aliases


def find_chains(instances, aliases):
    # Nets joined by assign statements are one net.
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, bits in pins.items():
            if len(bits) == 1:
                loads[root(bits[0])].append((name, master, pin))

    flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    on_chain = set()
    chains = []
    for chain in range(CHAINS):
        end = root(f"scan_out[{chain}]")
        net = root(f"scan_in[{chain}]")
        inversions = 0
        path = []
        problem = None
        while True:
            # Follow buffers and inverters from this net to the one SI pin that it reaches.
            after = path[-1] if path else f"scan_in[{chain}]"
            reached = []
            frontier = [(net, 0)]
            seen = set()
            arrived = None
            while frontier:
                current, inverted = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current == end:
                    arrived = inverted
                for name, master, pin in loads[current]:
                    if SCAN_FLOP.match(master) and pin == "SI":
                        reached.append((name, inverted))
                    elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                        output = instances[name][1].get("Y", [])
                        if len(output) == 1:
                            frontier.append((root(output[0]), inverted ^ bool(INVERTER.match(master))))
            if len(reached) > 1:
                problem = f"forks into {len(reached)} SI pins after {after}"
                break
            if not reached:
                if arrived is None:
                    problem = f"ends after {after}, reaching neither a flop nor scan_out[{chain}]"
                else:
                    inversions += arrived
                break
            if arrived is not None:
                problem = f"goes on to {reached[0][0]} after reaching scan_out[{chain}]"
                break
            flop, inverted = reached[0]
            if flop in on_chain:
                problem = f"meets {flop} a second time"
                break
            on_chain.add(flop)
            path.append(flop)
            # SDFH has only QN, so each flop inverts the bit that it passes on.
            inversions += inverted + 1
            output = instances[flop][1].get("QN", [])
            if len(output) != 1:
                problem = f"stops at {flop}, whose QN is open"
                break
            net = root(output[0])
        chains.append({"chain": chain, "flops": path, "inverted": inversions % 2, "problem": problem})
    outside = sorted(flops - on_chain)
    return chains, outside


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a flat netlist, from scan_in to scan_out")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("header", type=Path, help="SystemVerilog include with each chain's length and inversion")
    arguments = parser.parse_args()

    instances, aliases = read_netlist(arguments.netlist)
    chains, outside = find_chains(instances, aliases)
    print(f"read {arguments.netlist}: {len(instances)} instances, "
          f"{sum(1 for master, _ in instances.values() if SCAN_FLOP.match(master))} scan flops")

    print(f"{'chain':>5} {'flops':>6} {'inverted':>8}  first / last flop")
    failures = 0
    for entry in chains:
        flops = entry["flops"]
        ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
        print(f"{entry['chain']:5d} {len(flops):6d} {entry['inverted']:8d}  {ends}")
        if entry["problem"] or not flops:
            print(f"FAIL: chain {entry['chain']} {entry['problem'] or 'has no flop'}")
            failures += 1
    if outside:
        print(f"FAIL: {len(outside)} scan flops are on no chain, such as {', '.join(outside[:3])}")
        failures += 1

    intact = [int(not entry["problem"] and bool(entry["flops"])) for entry in chains]
    header = [f"localparam int CHAINS = {CHAINS};",
              f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(entry['flops'])) for entry in chains)}}};",
              f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(entry['inverted']) for entry in chains)}}};",
              f"localparam bit INTACT [CHAINS] = '{{{', '.join(str(bit) for bit in intact)}}};"]
    arguments.header.parent.mkdir(parents=True, exist_ok=True)
    arguments.header.write_text("\n".join(header) + "\n")
    sys.exit(3 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, NetlistError) as error:
        print(f"FAIL: scan chains, {error}")
        sys.exit(2)
