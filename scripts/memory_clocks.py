#!/usr/bin/env python3
import argparse
import os
import re
import sys

UNUSABLE = 2


def stop(message):
    print(f"memory_clocks: {message}")
    sys.exit(UNUSABLE)


# WINDOW
def read_window(log_path):
    if not os.path.isfile(log_path):
        stop(f"{log_path} is missing")
    figures = {}
    with open(log_path, errors="replace") as log:
        for line in log:
            match = re.match(r"^FIGURE (workload_start_ns|workload_end_ns) (\S+)\s*$", line)
            if match:
                figures.setdefault(match.group(1), []).append(match.group(2))
    window = []
    for name in ("workload_start_ns", "workload_end_ns"):
        values = figures.get(name, [])
        if len(values) != 1:
            stop(f"the simulation log has {len(values)} lines 'FIGURE {name}', not one")
        try:
            window.append(float(values[0]))
        except ValueError:
            stop(f"FIGURE {name} reads '{values[0]}', not a number")
    if window[1] <= window[0]:
        stop(f"the window ends at {window[1]} ns, not after its start at {window[0]} ns")
    return window


# LIBERTY
def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    return None


def find_groups(text, kind, name=None):
    label = r"[^)]*" if name is None else r'\s*"?' + re.escape(name) + r'"?\s*'
    bodies = []
    for match in re.finditer(r"\b" + kind + r"\s*\(" + label + r"\)\s*\{", text):
        body = group_body(text, match.end() - 1)
        if body is not None:
            bodies.append(body)
    return bodies


def read_unit(text, pattern, path, name):
    match = re.search(pattern, text)
    if not match:
        stop(f"{path} has no {name} that could be read")
    return match.group(1).strip().strip('"').lower()


def pulse_energy(library_folder, macro, pin):
    path = os.path.join(library_folder, f"{macro}.lib")
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    with open(path, errors="replace") as library:
        text = re.sub(r"/\*.*?\*/", "", library.read(), flags=re.S)

    # The tables hold energy in capacitance times voltage squared, which is pJ for pF and V.
    voltage = read_unit(text, r"\bvoltage_unit\s*:\s*([^;]+);", path, "voltage_unit")
    capacitance = read_unit(text, r"\bcapacitive_load_unit\s*\(([^)]*)\)", path, "capacitive_load_unit")
    if voltage != "1v" or re.sub(r"\s", "", capacitance) != "1,pf":
        stop(f"{path} has units of {voltage} and {capacitance}, not 1V and 1 pF")

    pins = find_groups(text, "pin", pin)
    if len(pins) != 1:
        stop(f"{path} has {len(pins)} groups of pin {pin}, not one")
    powers = find_groups(pins[0], "internal_power")
    if len(powers) != 1:
        stop(f"pin {pin} of {path} has {len(powers)} internal_power groups, not one")
    energy = {}
    for kind in ("rise_power", "fall_power"):
        tables = find_groups(powers[0], kind)
        if len(tables) != 1:
            stop(f"pin {pin} of {path} has {len(tables)} {kind} tables, not one")
        match = re.search(r"\bvalues\s*\(([^)]*)\)", tables[0])
        if not match:
            stop(f"the {kind} table of pin {pin} in {path} has no values")
        text_values = re.sub(r'[\\"\s]', " ", match.group(1)).replace(",", " ").split()
        try:
            values = [float(value) for value in text_values]
        except ValueError:
            stop(f"the {kind} values of pin {pin} in {path} are not numbers: {match.group(1).strip()}")
        if not values:
            stop(f"the {kind} table of pin {pin} in {path} is empty")
        # The largest entry is taken, since the pin's slew is not known here.
        energy[kind] = max(values)
    return energy["rise_power"], energy["fall_power"]


# TRACE
def read_trace(trace_path, window):
    if not os.path.isfile(trace_path):
        stop(f"{trace_path} is missing")
    start, end = window
    pins = []
    cycles = 0
    ended = False
    with open(trace_path, errors="replace") as trace:
        for number, line in enumerate(trace, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "PIN" and len(fields) == 6:
                pins.append({"instance": fields[2], "macro": fields[3], "clock": fields[4], "enable": fields[5],
                             "pulses": 0, "accesses": 0, "unknown": 0, "without_access": 0,
                             "without_pulse": 0, "repeated": 0})
                continue
            if fields[0] == "END" and len(fields) == 2:
                ended = True
                continue
            if len(fields) != 3 or len(fields[1]) != len(pins) or len(fields[2]) != len(pins):
                stop(f"line {number} of {trace_path} could not be read: {line.strip()}")
            try:
                edge = float(fields[0])
            except ValueError:
                stop(f"line {number} of {trace_path} has no time: {line.strip()}")
            if edge < start or edge >= end:
                continue
            cycles += 1
            for pin, enable, pulse in zip(pins, fields[1], fields[2]):
                if not pulse.isdigit() or enable not in "01x":
                    stop(f"line {number} of {trace_path} could not be read: {line.strip()}")
                pulses = int(pulse)
                pin["pulses"] += pulses
                if enable == "x":
                    pin["unknown"] += 1
                    continue
                access = enable == "1"
                pin["accesses"] += access
                if pulses and not access:
                    pin["without_access"] += 1
                if access and not pulses:
                    pin["without_pulse"] += 1
                if pulses > 1:
                    pin["repeated"] += 1
    if not pins:
        stop(f"{trace_path} names no pins")
    if not ended:
        stop(f"{trace_path} stops before the end of the simulation")
    return pins, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("trace")
    parser.add_argument("library_folder")
    parser.add_argument("baseline_mw", type=float)
    parser.add_argument("share", type=float)
    arguments = parser.parse_args()

    window = read_window(arguments.log)
    pins, cycles = read_trace(arguments.trace, window)
    length = window[1] - window[0]
    if cycles == 0:
        stop(f"no rising clk edge in the window from {window[0]} to {window[1]} ns")
    print(f"window {window[0]:.1f} to {window[1]:.1f} ns ({length:.1f} ns), {cycles} clk cycles")

    # ENERGY PER PULSE
    energies = {}
    for pin in pins:
        key = (pin["macro"], pin["clock"])
        if key not in energies:
            rise, fall = pulse_energy(arguments.library_folder, *key)
            energies[key] = rise + fall
            print(f"{key[0]}.lib pin {key[1]}: {rise:.3f} pJ rise + {fall:.3f} pJ fall = {rise + fall:.3f} pJ a pulse")
        pin["energy"] = energies[key]

    # PINS
    print()
    print(f"{'pin':<30} {'pulses':>7} {'accesses':>9} {'cycles':>7} {'duty':>6} {'power/mW':>9}")
    failures = []
    gated = 0.0
    ungated = 0.0
    for pin in pins:
        name = f"{pin['instance']}.u_macro.{pin['clock']}"
        power = pin["pulses"] * pin["energy"] / length
        gated += power
        ungated += cycles * pin["energy"] / length
        print(f"{name:<30} {pin['pulses']:>7} {pin['accesses']:>9} {cycles:>7} {pin['pulses'] / cycles:>6.3f} {power:>9.3f}")
        if pin["without_access"]:
            failures.append(f"{name} pulsed in {pin['without_access']} cycles without an access "
                            f"({pin['pulses']} pulses, {pin['accesses']} accesses)")
        if pin["without_pulse"]:
            failures.append(f"{name} did not pulse in {pin['without_pulse']} cycles with an access "
                            f"({pin['pulses']} pulses, {pin['accesses']} accesses)")
        if pin["repeated"]:
            failures.append(f"{name} pulsed more than once in {pin['repeated']} cycles")
        if pin["unknown"]:
            failures.append(f"{name.rsplit('.', 1)[0]}.{pin['enable']} is unknown in {pin['unknown']} cycles")

    # POWER
    limit = arguments.share * arguments.baseline_mw
    print()
    print(f"memory clock-pin power {gated:.2f} mW, limit {limit:.2f} mW ({arguments.share} x {arguments.baseline_mw} mW)")
    print(f"ungated, every pin pulsing in all {cycles} cycles: {ungated:.2f} mW")
    if gated > limit:
        failures.append(f"memory clock-pin power {gated:.2f} mW is above the limit of {limit:.2f} mW")

    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
