#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")


class WrapperError(Exception):
    pass


def port_declarations(path, top):
    """Ports of the top module in order, as (direction, high, low, name), from its ANSI header."""
    ports = []
    inside = False
    for line in Path(path).read_text().splitlines():
        if re.match(rf"\s*module\s+{top}\b", line):
            inside = True
        elif inside and re.match(r"\s*\)\s*;", line):
            break
        elif inside:
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                ports.append((direction, None if high is None else int(high), None if low is None else int(low), name))
    if not ports:
        raise WrapperError(f"{path}: no ports of module {top}")
    return ports


def wrapper_text(ports, top, wrapper, instance, header):
    lines = [f"// {header}", f"module {wrapper} ("]
    lines.append(",\n".join(f"  {name}" for _, _, _, name in ports))
    lines.append(");")
    for direction, high, low, name in ports:
        width = "" if high is None else f"[{high}:{low}] "
        lines.append(f"  {direction} {width}{name};")
    lines.append("")
    lines.append(f"  {top} {instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="RTL file of the block's top module")
    parser.add_argument("--top", required=True)
    parser.add_argument("--wrapper", required=True, help="name of the module that holds the block")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    ports = port_declarations(args.rtl, args.top)
    header = f"scripts/top_wrapper.py writes this file from the ports of {args.top} in {args.rtl}."
    args.output.write_text(wrapper_text(ports, args.top, args.wrapper, args.instance, header))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, WrapperError) as error:
        sys.exit(f"top_wrapper: {error}")
