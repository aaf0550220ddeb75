#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL_SUFFIX = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")

# Verilog: an instance starts with the cell name and an instance name, then '('.
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.MULTILINE)
VERILOG_MODULE = re.compile(r"^\s*module\s+\w+", re.MULTILINE)

# DEF: '- name CELL' inside COMPONENTS.
DEF_COMPONENTS = re.compile(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", re.MULTILINE | re.DOTALL)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.MULTILINE)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", errors="strict") as handle:
        return handle.read()


def cells_of(path, text):
    stem = path[:-3] if path.endswith(".gz") else path
    if stem.endswith(".def"):
        match = DEF_COMPONENTS.search(text)
        if not match:
            raise ValueError("no COMPONENTS section")
        found = [cell for _, cell in DEF_COMPONENT.findall(match.group(2))]
        if len(found) != int(match.group(1)):
            raise ValueError(f"COMPONENTS declares {match.group(1)} but lists {len(found)}")
        return found
    modules = len(VERILOG_MODULE.findall(text))
    if modules == 0:
        raise ValueError("no module")
    if len(re.findall(r"^\s*endmodule\b", text, re.MULTILINE)) != modules:
        raise ValueError("a module has no endmodule")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}
    return [cell for cell, _ in VERILOG_INSTANCE.findall(text) if cell not in keywords]


def main():
    parser = argparse.ArgumentParser(
        description="Count the standard cells of a netlist or DEF by threshold flavour (ASAP7 suffixes _SL, _L, _R). "
        "Macros, fill, decap and tap cells are left out.",
        epilog="Exit 0 when SLVT is within the limit, 1 when it is over, 2 when the file can't be read or parsed.")
    parser.add_argument("file", help="Verilog netlist or DEF, plain or .gz")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent (35)")
    args = parser.parse_args()

    try:
        text = read_text(args.file)
        cells = cells_of(args.file, text)
    except (OSError, UnicodeDecodeError, ValueError, EOFError) as error:
        print(f"slvt_share: FAIL: can't read {args.file}: {error}")
        return 2

    counts = {name: 0 for name in FLAVOURS.values()}
    for cell in cells:
        match = CELL_SUFFIX.match(cell)
        if match and not PHYSICAL_ONLY.match(cell):
            counts[FLAVOURS[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: FAIL: no standard cell found in {args.file}")
        return 2

    for name, count in counts.items():
        print(f"{name}\t{count}\t{100.0 * count / total:.1f}%")
    print(f"total\t{total}")
    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        print(f"slvt_share: FAIL: SLVT is {share:.1f}% of cells, over {args.limit:g}%")
        return 1
    print(f"slvt_share: PASS: SLVT is {share:.1f}% of cells, within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
