#!/usr/bin/env python3
"""List the pin loads and timing arcs that differ between two timing models of the block."""

import argparse
import re
import sys

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'values\s*\(\s*((?:"[^"]*"\s*,?\s*\\?\s*)+)\)\s*;')
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def read_model(path):
    """Pin capacitances and, per arc, the values of each table, keyed by pin, related pin and kind."""
    text = open(path).read()
    loads = {}
    arcs = {}
    stack = []
    position = 0
    while True:
        group = GROUP.search(text, position)
        close = text.find("}", position)
        if close < 0 and group is None:
            break
        if group is not None and (close < 0 or group.start() < close):
            body = text[position:group.start()]
            record(stack, body, loads, arcs)
            stack.append([group.group(1), group.group(2), {}])
            position = group.end()
            continue
        body = text[position:close]
        record(stack, body, loads, arcs)
        if not stack:
            sys.exit(f"liberty_delta: unbalanced braces in {path}")
        finished = stack.pop()
        if finished[0] in TABLES:
            pin = next((entry for entry in reversed(stack) if entry[0] == "pin"), None)
            timing = next((entry for entry in reversed(stack) if entry[0] == "timing"), None)
            if pin is None or timing is None or "values" not in finished[2]:
                sys.exit(f"liberty_delta: table {finished[0]} outside a pin's timing in {path}")
            key = (pin[1], timing[2].get("related_pin", ""), timing[2].get("timing_type", "combinational"), finished[0])
            arcs[key] = finished[2]["values"]
        position = close + 1
    if stack:
        sys.exit(f"liberty_delta: {len(stack)} groups left open in {path}")
    return loads, arcs


def record(stack, body, loads, arcs):
    if not stack:
        return
    attributes = stack[-1][2]
    for name, value in ATTRIBUTE.findall(body):
        attributes[name] = value
    match = VALUES.search(body)
    if match:
        attributes["values"] = numbers(match.group(1))
    if stack[-1][0] == "pin" and "capacitance" in attributes:
        loads[stack[-1][1]] = float(attributes["capacitance"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--delay-ps", type=float, default=0.5, help="smallest change of a table value to list")
    parser.add_argument("--load-ff", type=float, default=0.01, help="smallest change of a pin load to list")
    args = parser.parse_args()

    loads_before, arcs_before = read_model(args.before)
    loads_after, arcs_after = read_model(args.after)
    if not arcs_before or not arcs_after:
        sys.exit("liberty_delta: a model has no timing tables")
    if set(loads_before) != set(loads_after) or set(arcs_before) != set(arcs_after):
        print("pins or arcs differ:")
        for key in sorted(set(loads_before) ^ set(loads_after)):
            print(f"  pin {key}")
        for key in sorted(set(arcs_before) ^ set(arcs_after), key=str):
            print(f"  arc {' '.join(key)}")

    # LOADS
    moved = 0
    for pin in sorted(set(loads_before) & set(loads_after)):
        change = loads_after[pin] - loads_before[pin]
        if abs(change) >= args.load_ff:
            print(f"load {pin}: {loads_before[pin]:.4f} -> {loads_after[pin]:.4f} fF")
            moved += 1

    # ARCS
    largest = 0.0
    for key in sorted(set(arcs_before) & set(arcs_after), key=str):
        before, after = arcs_before[key], arcs_after[key]
        if len(before) != len(after):
            print(f"arc {' '.join(key)}: table sizes {len(before)} and {len(after)}")
            moved += 1
            continue
        change = max(abs(a - b) for a, b in zip(before, after))
        largest = max(largest, change)
        if change >= args.delay_ps:
            print(f"arc {key[1]} -> {key[0]} {key[2]} {key[3]}: up to {change:.2f} ps")
            moved += 1
    print(f"liberty_delta: {len(loads_before)} pins, {len(arcs_before)} tables, {moved} over the thresholds, "
          f"largest table change {largest:.3f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
