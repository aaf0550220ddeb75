#!/usr/bin/env python3

import argparse
import csv
import math
import re
import sys
from pathlib import Path

# Groups by cell kind first, then by the names that the tree builder and repair give
# their cells. Repair's remapped gates are logic, like synthesis's own.
GROUPS = [
    ("SRAMs", "cell", re.compile(r"^fakeram")),
    ("spare cells", "instance", re.compile(r"^spare_")),
    ("flops", "cell", re.compile(r"^(SDF|DFF)")),
    ("clock gates", "cell", re.compile(r"^ICG")),
    ("clock buffers", "instance", re.compile(r"^(clkbuf_|clkload|sram_clock_buffer_)")),
    ("hold buffers", "instance", re.compile(r"^hold\d+$")),
    ("repair and port buffers", "instance", re.compile(r"^(rebuffer|input|output|port_input|split|wire|max_length|load_slew)\d*")),
    ("fill, taps and decaps", "cell", re.compile(r"^(FILLER|DECAP|TAPCELL)")),
]
OTHER = "logic"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def group_of(instance, cell):
    for name, field, pattern in GROUPS:
        if pattern.search(instance if field == "instance" else cell):
            return name
    return OTHER


def read_groups(path):
    totals = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise ValueError(f"{path}: header is {header}, not {COLUMNS}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise ValueError(f"{path}:{line}: unparsed row: {row}")
            power = float(row[5])
            if not math.isfinite(power) or power < 0:
                raise ValueError(f"{path}:{line}: power {row[5]}")
            count, watts = totals.get(group_of(row[0], row[1]), (0, 0.0))
            totals[group_of(row[0], row[1])] = (count + 1, watts + power)
    if not totals:
        raise ValueError(f"{path}: no instance")
    return totals


def main():
    parser = argparse.ArgumentParser(description="Sum sign-off's instance power table by group of cells.")
    parser.add_argument("tables", nargs="+", help="LABEL=instances.tsv of a sign-off power run")
    args = parser.parse_args()

    labels = []
    columns = []
    try:
        for entry in args.tables:
            label, _, path = entry.partition("=")
            if not path or not Path(path).is_file():
                raise ValueError(f"{entry}: give LABEL=FILE of an existing table")
            labels.append(label)
            columns.append(read_groups(path))
    except (OSError, ValueError) as error:
        print(f"power groups: FAIL: {error}")
        return 2

    names = [name for name, _, _ in GROUPS] + [OTHER]
    print(f"{'group':26}" + "".join(f"{label + ' cells':>14}{label + ' mW':>12}" for label in labels))
    for name in names:
        print(f"{name:26}" + "".join(f"{column.get(name, (0, 0.0))[0]:14,}{column.get(name, (0, 0.0))[1] * 1e3:12.3f}"
                                     for column in columns))
    cells = [sum(count for name, (count, _) in column.items() if name != "SRAMs") for column in columns]
    power = [sum(watts for name, (_, watts) in column.items() if name != "SRAMs") * 1e3 for column in columns]
    print(f"{'standard cells':26}" + "".join(f"{count:14,}{watts:12.3f}" for count, watts in zip(cells, power)))
    every = [sum(watts for _, watts in column.values()) * 1e3 for column in columns]
    print(f"{'every instance':26}" + "".join(f"{'':14}{watts:12.3f}" for watts in every))
    return 0


if __name__ == "__main__":
    sys.exit(main())
