#!/usr/bin/env python3

import argparse
import os
import re
import sys

POWER_TABLE = re.compile(r"((?:rise|fall)_power\s*\([^)]*\)\s*\{[^{}]*?values\s*\()([^)]*)(\))", re.DOTALL)
LEAKAGE = re.compile(r"(\bcell_leakage_power\s*:\s*)([-0-9.eE+]+)")


def zero_values(match):
    numbers = re.findall(r"[-0-9.eE+]+", match.group(2))
    zeros = ", ".join("0" for _ in numbers)
    return f'{match.group(1)}"{zeros}"{match.group(3)}'


def main():
    parser = argparse.ArgumentParser(description="Write copies of the SRAM Liberty views with every power table at zero.")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("views", nargs="+", help="Liberty files of the SRAM macros")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for view in args.views:
        with open(view) as handle:
            text = handle.read()
        # The SRAMs' own power is added as a fixed figure per instance, so the
        # tables would count it twice.
        text, tables = POWER_TABLE.subn(zero_values, text)
        text = LEAKAGE.sub(lambda match: match.group(1) + "0", text)
        if tables == 0:
            sys.exit(f"sram_views: FAIL: no power table found in {view}")
        target = os.path.join(args.out, os.path.basename(view))
        with open(target, "w") as handle:
            handle.write(text)
        print(f"sram_views: {target}: {tables} power tables set to zero")


if __name__ == "__main__":
    main()
