#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import read_lef  # noqa: E402

# Spare cells have every input on their group's tie net. They never switch, so
# no arc through them is timed, and they are counted apart, but only where the
# shared net is a tie cell's: a spare that an ECO wired as an inverter counts.
SPARE = re.compile(r"^spare_")
TIE = re.compile(r"^TIE(LO|HI)")

# Statements of a flat structural netlist. An escaped name runs to the next blank.
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^(input|output|inout|wire|assign)\b")
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)\s*(?:,|$)", re.DOTALL)


class NetlistError(Exception):
    pass


def statements(text):
    """Module statements without comments, each with the line on which it starts."""
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    start = 1
    current = []
    for token in re.finditer(r"\\\S+\s|;|[^;\\]+|\\", text):
        piece = token.group(0)
        if piece == ";":
            yield start, "".join(current).strip()
            current = []
            start = line
        else:
            if not "".join(current).strip():
                start = line + len(piece) - len(piece.lstrip("\n")) if piece.strip() else line
            current.append(piece)
        line += piece.count("\n")
    rest = "".join(current).strip()
    if rest:
        yield start, rest


def shared_cells(netlist, directions, blocks):
    """Standard cells with one net on two inputs, by cell; SRAMs and other blocks are left out."""
    shared = []
    tie_nets = set()
    modules = 0
    for line, statement in statements(Path(netlist).read_text()):
        statement = re.sub(r"^endmodule\s*", "", statement)
        if not statement:
            continue
        if statement.startswith("module "):
            modules += 1
            continue
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{netlist}:{line}: unparsed statement: {statement[:80]}")
        cell, instance, body = match.groups()
        if cell in blocks:
            continue
        if cell not in directions:
            raise NetlistError(f"{netlist}:{line}: {instance} is a {cell}, which no LEF names")
        connections = CONNECTION.findall(body)
        if len(connections) != len(re.findall(r"(?:^|,)\s*\.\w", body)):
            raise NetlistError(f"{netlist}:{line}: unparsed connections of {instance}")
        unknown = [pin for pin, _ in connections if pin not in directions[cell]]
        if unknown:
            raise NetlistError(f"{netlist}:{line}: {cell} has no pin {unknown[0]}")
        if TIE.match(cell):
            tie_nets.update(net.strip() for pin, net in connections if directions[cell][pin] == "OUTPUT")
        nets = [net.strip() for pin, net in connections
                if directions[cell].get(pin) == "INPUT" and net.strip()]
        repeated = {net for net in nets if nets.count(net) > 1}
        if repeated:
            shared.append((cell, instance.lstrip("\\"), repeated))
    if modules == 0:
        raise NetlistError(f"{netlist}: no module")

    found = collections.Counter()
    examples = {}
    spares = 0
    for cell, instance, repeated in shared:
        if SPARE.match(instance) and repeated <= tie_nets:
            spares += 1
            continue
        found[cell] += 1
        examples.setdefault(cell, instance)
    return found, examples, spares


def main():
    parser = argparse.ArgumentParser(
        description="Count the cells of a netlist that have one net on two or more of their inputs.",
        epilog="Exit 0 when there is none but the spare cells, 1 when there is one, 2 when the netlist can't be read.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for the pin directions")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        directions = {name: macro.directions for name, macro in macros.items() if not macro.is_block}
        blocks = {name for name, macro in macros.items() if macro.is_block}
        found, examples, spares = shared_cells(args.netlist, directions, blocks)
    except (OSError, ValueError, NetlistError) as error:
        print(f"shared inputs: FAIL: {error}")
        return 2

    total = sum(found.values())
    for cell, count in found.most_common():
        print(f"  {cell:28} {count:6}  such as {examples[cell]}")
    verdict = "FAIL" if total else "PASS"
    print(f"shared inputs: {verdict}: {total} cells with one net on two inputs, "
          f"{spares} spare cells with their inputs on a tie net counted apart")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
