#!/usr/bin/env python3

import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MARGIN = 1.08


def read_settings(path):
    """Plain NAME = VALUE lines of a make fragment; references to other variables are left as written.
    A fragment included from its own folder is read where it is included, and later lines win."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        include = re.match(r"^include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if include:
            settings.update(read_settings(Path(path).parent / include.group(1)))
            continue
        match = re.match(r"^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = self.height = None
        self.kind = ""
        self.pins = {}
        self.directions = {}

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


def read_lef(paths):
    """Map each LEF macro name to its size, class, pin directions and pin shapes."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        in_properties = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                in_properties = True
            elif in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO":
                macro = macros[words[1]] = Macro(words[1])
            elif macro is None:
                continue
            elif words == ["END", macro.name]:
                macro = pin = None
            elif words[0] == "PIN":
                pin = words[1]
                macro.pins[pin] = []
            elif words[0] == "OBS" or (pin and words == ["END", pin]):
                pin = None
            elif pin and words[0] == "DIRECTION":
                macro.directions[pin] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                macro.pins[pin].append((layer, *map(float, words[1:5])))
            elif not pin and words[0] == "CLASS":
                macro.kind = " ".join(words[1:])
            elif not pin and words[0] == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
    missing = [name for name, macro in macros.items() if macro.width is None]
    if missing:
        raise ValueError(f"LEF macros without SIZE: {missing[:5]}")
    return macros


def netlist_area(netlist, macros):
    """Sum standard cell and block areas of the instances in a flat netlist."""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    cells = blocks = 0.0
    counts = {"cells": 0, "blocks": 0}
    modules = 0
    unknown = set()
    for line in Path(netlist).read_text().splitlines():
        if line.lstrip().startswith("module "):
            modules += 1
            continue
        match = instance.match(line)
        if not match:
            continue
        if match.group(1) not in macros:
            unknown.add(match.group(1))
            continue
        macro = macros[match.group(1)]
        if macro.is_block:
            blocks += macro.width * macro.height
            counts["blocks"] += 1
        else:
            cells += macro.width * macro.height
            counts["cells"] += 1
    if modules != 1:
        raise ValueError(f"{netlist}: expected one flat module, found {modules}")
    if counts["cells"] == 0:
        raise ValueError(f"{netlist}: no library cells found")
    if unknown:
        raise ValueError(f"{netlist}: cells without a LEF view, such as {sorted(unknown)[:3]}")
    return cells, blocks, counts


def snap(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def outline(cell_area, block_area, utilization, aspect, rows=None):
    """Core width and height for a die of the given aspect, with whole sites and an even row count.

    Without a row count, the count whose utilization lies nearest the target is taken.
    """
    def core_for(count):
        height = count * ROW_HEIGHT
        width = snap(aspect * (height + 2 * MARGIN) - 2 * MARGIN + SITE_WIDTH / 2, SITE_WIDTH)
        return width, height

    if rows is None:
        estimate = math.sqrt((cell_area + block_area) / utilization / aspect) / ROW_HEIGHT
        candidates = [2 * pairs for pairs in range(int(estimate / 2) - 2, int(estimate / 2) + 3)]
        rows = min(candidates, key=lambda count: abs((cell_area + block_area) / math.prod(core_for(count)) - utilization))
    if rows % 2:
        raise ValueError(f"an odd row count ({rows}) breaks the rail pattern")
    return core_for(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="flow settings with the targets")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    target = float(settings["FLOORPLAN_UTILIZATION"])
    aspect = float(settings["FLOORPLAN_ASPECT"])
    macros = read_lef(args.lef)
    cell_area, block_area, counts = netlist_area(args.netlist, macros)
    # Once the outline is frozen its row count is a setting, and the utilization is only reported.
    frozen_rows = int(settings["FLOORPLAN_CORE_ROWS"]) if "FLOORPLAN_CORE_ROWS" in settings else None
    width, height = outline(cell_area, block_area, target / 100, aspect, frozen_rows)
    utilization = 100 * (cell_area + block_area) / (width * height)

    core = (MARGIN, MARGIN, MARGIN + width, MARGIN + height)
    die = (0, 0, 2 * MARGIN + width, 2 * MARGIN + height)
    text = "\n".join([
        f"# {counts['cells']} cells of {cell_area:.1f} um2, {counts['blocks']} macros of {block_area:.1f} um2",
        f"# core {width:.3f} x {height:.3f} um, utilization {utilization:.2f}%",
        "export DIE_AREA = " + " ".join(f"{value:.3f}" for value in die),
        "export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core),
        f"export FLOORPLAN_CELL_AREA = {cell_area:.3f}",
        f"export FLOORPLAN_MACRO_AREA = {block_area:.3f}",
        "",
    ])
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"floorplan: {error}")
