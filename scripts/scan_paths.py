#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import read_lef  # noqa: E402
from shared_inputs import CONNECTION, DECLARATION, INSTANCE, NetlistError, statements  # noqa: E402

# Repair names the buffers that it adds for hold hold<N>. Synthesis also uses
# the kit's CKINVDC cells as plain inverters.
HOLD = re.compile(r"^hold\d+$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINVDC)")
GATE = re.compile(r"^ICG")
# A synchronizer's first stage may go metastable, so no chain may end on one.
FIRST_STAGE = re.compile(r"(^|[./])meta($|[$\[])")


class Netlist:
    def __init__(self, path, directions, blocks):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.inputs = set()
        for line, statement in statements(Path(path).read_text()):
            statement = re.sub(r"^endmodule\s*", "", statement)
            if not statement or statement.startswith("module "):
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                if declaration.group(1) == "input":
                    self.inputs.update(self.port_names(statement))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError(f"{path}:{line}: unparsed statement: {statement[:80]}")
            cell, instance, body = match.groups()
            instance = instance.lstrip("\\")
            connections = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
            if len(connections) != len(re.findall(r"(?:^|,)\s*\.\w", body)):
                raise NetlistError(f"{path}:{line}: unparsed connections of {instance}")
            self.cells[instance] = cell
            self.pins[instance] = connections
            if cell in blocks:
                continue
            if cell not in directions:
                raise NetlistError(f"{path}:{line}: {instance} is a {cell}, which no LEF names")
            for pin, net in connections.items():
                if pin not in directions[cell]:
                    raise NetlistError(f"{path}:{line}: {cell} has no pin {pin}")
                if directions[cell][pin] == "OUTPUT" and net:
                    self.drivers[net] = (instance, pin)
        if not self.cells:
            raise NetlistError(f"{path}: no instance")

    @staticmethod
    def port_names(statement):
        names = re.sub(r"^input\s+(wire\s+)?(\[[^]]*\]\s*)?", "", statement)
        return {name.strip().lstrip("\\") for name in names.split(",") if name.strip()}

    def driver(self, net):
        if net in self.drivers:
            return self.drivers[net]
        if net in self.inputs or re.sub(r"\[\d+\]$", "", net) in self.inputs:
            return ("PORT", net)
        return None

    def clock_gate(self, instance):
        """The clock gate above a flop, through the tree's buffers, or the clock port."""
        net = self.pins[instance].get("CLK")
        for _ in range(64):
            source = self.driver(net) if net else None
            if source is None:
                raise NetlistError(f"{instance}: clock net {net} has no driver")
            if source[0] == "PORT":
                return source[1]
            cell = self.cells[source[0]]
            if GATE.match(cell):
                return source[0]
            if not REPEATER.match(cell):
                raise NetlistError(f"{instance}: clock reaches {source[0]} ({cell}), neither a gate nor a buffer")
            net = self.pins[source[0]].get("A")
        raise NetlistError(f"{instance}: clock tree deeper than 64 levels")

    def scan_path(self, instance, net=None):
        """The flop or port that feeds a scan input or a net, and the buffers and inverters on the way."""
        net = net or self.pins[instance].get("SI")
        repeaters = []
        for _ in range(64):
            source = self.driver(net) if net else None
            if source is None:
                raise NetlistError(f"{instance}: scan net {net} has no driver")
            if source[0] == "PORT" or not REPEATER.match(self.cells[source[0]]):
                return source, repeaters
            repeaters.append(source[0])
            net = self.pins[source[0]].get("A")
        raise NetlistError(f"{instance}: scan path longer than 64 cells")


def read_chains(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "clock", "instance"]:
        raise NetlistError(f"{path}: no header")
    chains = collections.defaultdict(list)
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise NetlistError(f"{path}: unparsed line: {line}")
        chains[int(fields[0])].append((int(fields[1]), fields[3].replace("\\[", "[").replace("\\]", "]")))
    if not chains:
        raise NetlistError(f"{path}: no chain")
    return {index: [name for _, name in sorted(entries)] for index, entries in chains.items()}


def read_places(path):
    """Centre of every placed component of a DEF, in its own units, and the units per micron."""
    places = {}
    units = None
    in_components = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = int(words[3])
        elif words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and words[:1] == ["-"]:
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[words[1].replace("\\[", "[").replace("\\]", "]")] = (int(match.group(1)), int(match.group(2)))
    if not units or not places:
        raise NetlistError(f"{path}: no units or no placed component")
    return places, units


def hop_length(chains, places, units):
    """Sum of the Manhattan distances between the origins of consecutive flops, in um."""
    total = 0
    for order in chains.values():
        for first, second in zip(order, order[1:]):
            if first not in places or second not in places:
                raise NetlistError(f"{first} or {second} is not placed in the DEF")
            total += abs(places[first][0] - places[second][0]) + abs(places[first][1] - places[second][1])
    return round(total / units)


def count(netlist, chains):
    figures = collections.Counter()
    scan_holds = set()
    cross_holds = set()
    for index, order in sorted(chains.items()):
        if FIRST_STAGE.search(order[-1]):
            raise NetlistError(f"chain {index} ends on the synchronizer first stage {order[-1]}")
        previous = ("PORT", f"scan_in[{index}]")
        gate = None
        for instance in order:
            if instance not in netlist.cells:
                raise NetlistError(f"chain {index}: {instance} is not in the netlist")
            source, repeaters = netlist.scan_path(instance)
            if source[0] != previous[0]:
                raise NetlistError(f"chain {index}: {instance}/SI is fed from {source[0]}, not from {previous[0]}")
            holds = [name for name in repeaters if HOLD.match(name)]
            this_gate = netlist.clock_gate(instance)
            if source[0] != "PORT":
                kind = "within" if this_gate == gate else "across"
                figures[f"hops {kind}"] += 1
                if holds:
                    figures[f"hops {kind} with hold buffers"] += 1
                if kind == "across":
                    cross_holds.update(holds)
            scan_holds.update(holds)
            figures["chain length max"] = max(figures["chain length max"], len(order))
            previous = (instance, "QN")
            gate = this_gate
        source, _ = netlist.scan_path(None, f"scan_out[{index}]")
        if source[0] != previous[0]:
            raise NetlistError(f"chain {index}: scan_out[{index}] is fed from {source[0]}, not from {previous[0]}")
    figures["hold buffers on scan paths"] = len(scan_holds)
    figures["of them on hops across gates"] = len(cross_holds)
    figures["hold buffers"] = sum(1 for name in netlist.cells if HOLD.match(name))
    figures["clock gates"] = sum(1 for cell in netlist.cells.values() if GATE.match(cell))
    figures["chains"] = len(chains)
    figures["scan flops"] = sum(len(order) for order in chains.values())
    return figures


ORDER = ["chains", "scan flops", "chain length max", "clock gates", "hops within", "hops within with hold buffers",
         "hops across", "hops across with hold buffers", "hold buffers", "hold buffers on scan paths",
         "of them on hops across gates"]


def main():
    parser = argparse.ArgumentParser(
        description="Count the scan hops between flops of different clock gates and the hold buffers on scan paths.",
        epilog="Exit 0 when every bound given holds, 1 when one is broken, 2 when a file can't be read.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain file: chain, position, clock, instance")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for the pin directions")
    parser.add_argument("--def", dest="def_file", help="placed DEF, for the scan hops' length")
    parser.add_argument("--max-hops-across", type=int, help="bound on hops between flops under different gates")
    parser.add_argument("--max-scan-holds", type=int, help="bound on hold buffers between a flop and a scan input")
    parser.add_argument("--max-length", type=int, help="bound on the longest chain")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        directions = {name: macro.directions for name, macro in macros.items() if not macro.is_block}
        blocks = {name for name, macro in macros.items() if macro.is_block}
        netlist = Netlist(args.netlist, directions, blocks)
        chains = read_chains(args.chains)
        figures = count(netlist, chains)
        if args.def_file:
            figures["hop length um"] = hop_length(chains, *read_places(args.def_file))
    except (OSError, ValueError, NetlistError) as error:
        print(f"scan paths: FAIL: {error}")
        return 2

    for name in ORDER + (["hop length um"] if args.def_file else []):
        print(f"  {name:32} {figures[name]:7}")
    failures = []
    for figure, bound in (("hops across", args.max_hops_across), ("hold buffers on scan paths", args.max_scan_holds),
                          ("chain length max", args.max_length)):
        if bound is not None and figures[figure] > bound:
            failures.append(f"{figure} {figures[figure]} > {bound}")
    if failures:
        print(f"scan paths: FAIL: {', '.join(failures)}")
        return 1
    bounds = [f"{flag} {value}" for flag, value in (("hops across <=", args.max_hops_across),
              ("scan hold buffers <=", args.max_scan_holds), ("length <=", args.max_length)) if value is not None]
    print(f"scan paths: PASS{': ' + ', '.join(bounds) if bounds else ', no bound given'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
