#!/usr/bin/env python3

import argparse
import gzip
import os
import random
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHANGED_MODULES = ("u_regs.", "u_core_regs.")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
EXHAUSTIVE_INPUTS = 14
RANDOM_WIDTH = 4096
RANDOM_ROUNDS = ((0.5, 4), (0.125, 2), (0.875, 2))


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clocks = set()
        self.state = False

    @property
    def combinational(self):
        return not self.state and self.outputs and all(pin in self.functions for pin in self.outputs)


def liberty_files(list_file):
    files = []
    for line in open(list_file):
        word = line.strip()
        if not word or word.startswith(("#", "//")):
            continue
        word = word.replace("$FLOW_HOME", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        files.append(word if os.path.isabs(word) else os.path.join(ROOT, word))
    return files


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    group = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    stack = []
    cell = pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            opened = group.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ("pin", "bus") and stack and stack[-1] == "cell":
                    pin = name
                elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank", "memory") and cell is not None:
                    cell.state = True
                stack.append(kind)
            elif "{" in line:
                stack.append("other")
            found = attribute.match(line)
            if found and cell is not None and stack and stack[-1] in ("pin", "bus") and pin is not None:
                key, value = found.groups()
                if key == "direction":
                    (cell.inputs if value.strip() == "input" else cell.outputs).append(pin)
                elif key == "function":
                    cell.functions[pin] = value.strip()
                elif key == "clock" and value.strip() == "true":
                    cell.clocks.add(pin)
            if found and found.group(1) == "clock_gating_integrated_cell" and cell is not None:
                cell.state = True
            for _ in range(line.count("}")):
                if stack:
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind in ("pin", "bus"):
                        pin = None


def compile_function(text):
    """A Liberty function as a Python expression over pin names, with M the all-ones mask."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        token = take()
        if token == "!":
            result = f"(M ^ {parse_unary()})"
        elif token == "(":
            result = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"p['{token}']"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"can't parse function {text!r}")
    return eval(f"lambda p, M: {expression}")


# NETLIST

class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.read(path)

    def read(self, path):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.DOTALL)
        token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-FxXzZ]+|\[\d+:\d+\]|[().,{};]")
        statement = []
        for match in token.finditer(text):
            word = match.group(0)
            if word != ";":
                statement.append(word)
                continue
            self.statement(statement)
            statement = []

    @staticmethod
    def net_name(word):
        if word.startswith("\\"):
            return word[1:]
        if "'" in word:
            return "const:" + str(int(word.split("'")[1][1:], 2 if "'b" in word else 16))
        return word

    def statement(self, words):
        if not words or words[0] in ("module", "wire", "endmodule"):
            if words and words[0] == "endmodule" and len(words) > 1:
                self.statement(words[1:])
            return
        if words[0] in ("input", "output"):
            names = words[1:]
            bits = None
            if names and names[0].startswith("["):
                high, low = (int(value) for value in names[0][1:-1].split(":"))
                bits = range(min(high, low), max(high, low) + 1)
                names = names[1:]
            for name in names:
                if name == ",":
                    continue
                ports = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                (self.inputs if words[0] == "input" else self.outputs).extend(ports)
            return
        master, name = words[0], self.net_name(words[1])
        instance = Instance(name, master)
        # pins: . PIN ( NET ) or . PIN ( { NET , NET } )
        body = words[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise ValueError(f"{self.path}: can't read pins of {name}: {' '.join(body[index:index + 4])}")
            pin = body[index + 1]
            index += 3
            nets = []
            if body[index] == "{":
                index += 1
                while body[index] != "}":
                    if body[index] != ",":
                        nets.append(self.net_name(body[index]))
                    index += 1
                index += 1
            elif body[index] != ")":
                nets.append(self.net_name(body[index]))
                index += 1
            if body[index] != ")":
                raise ValueError(f"{self.path}: pin {pin} of {name} is not closed")
            index += 1
            if len(nets) == 1 and not pin_is_bus(master, pin):
                instance.pins[pin] = nets[0]
            else:
                width = len(nets)
                for offset, net in enumerate(nets):
                    instance.pins[f"{pin}[{width - 1 - offset}]"] = net
        self.instances[name] = instance


BUS_PINS = set()


def pin_is_bus(master, pin):
    return (master, pin) in BUS_PINS


# DESIGN GRAPH

class Design:
    """One netlist with its drivers, loads and boundary names."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.boundary = {}
        for port in netlist.inputs:
            self.boundary[port] = "port:" + port
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                raise ValueError(f"{netlist.path}: no Liberty cell {instance.master} for {instance.name}")
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs:
                    if net in self.driver:
                        raise ValueError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                    if not cell.combinational:
                        self.boundary[net] = boundary_name(instance, pin, cell)
                elif base in cell.inputs:
                    self.loads[net].append((instance, pin))

    def combinational(self, instance):
        return self.cells[instance.master].combinational

    def endpoints(self):
        """Endpoint name -> net, for every sequential and macro data input and output port."""
        ends = {}
        for instance in self.netlist.instances.values():
            cell = self.cells[instance.master]
            if cell.combinational:
                continue
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                if base in cell.inputs and base not in cell.clocks:
                    ends[endpoint_name(instance, pin)] = net
        for port in self.netlist.outputs:
            ends["port:" + port] = port
        return ends

    def cone(self, net):
        """Combinational cells behind a net, in evaluation order, and the boundary signals reached."""
        order = []
        seen = set()
        support = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current.startswith("const:"):
                continue
            if current in self.boundary:
                support.add(self.boundary[current])
                continue
            driver = self.driver.get(current)
            if driver is None:
                support.add("undriven:" + current)
                continue
            instance = driver[0]
            if expanded:
                if instance.name not in seen:
                    seen.add(instance.name)
                    order.append(instance)
                continue
            if instance.name in seen:
                continue
            stack.append((current, True))
            cell = self.cells[instance.master]
            for pin in cell.inputs:
                if pin in instance.pins:
                    stack.append((instance.pins[pin], False))
        return order, support

    def evaluate(self, net, values, mask, cache):
        order, _ = self.cone(net)
        for instance in order:
            if instance.name in cache.setdefault("_done", set()):
                continue
            cell = self.cells[instance.master]
            pins = {}
            for pin in cell.inputs:
                source = instance.pins.get(pin)
                pins[pin] = self.value(source, values, mask, cache)
            for pin in cell.outputs:
                if pin in instance.pins:
                    cache[instance.pins[pin]] = FUNCTIONS[(cell.name, pin)](pins, mask)
            cache["_done"].add(instance.name)
        return self.value(net, values, mask, cache)

    def value(self, net, values, mask, cache):
        if net is None:
            return 0
        if net.startswith("const:"):
            return mask if net != "const:0" else 0
        if net in cache:
            return cache[net]
        name = self.boundary.get(net, "undriven:" + net)
        return values[name]


FUNCTIONS = {}


def stripped(name):
    return REGISTER_SUFFIX.sub("", name)


def boundary_name(instance, pin, cell):
    if instance.master.startswith(("DFF", "SDF")):
        return "reg:" + stripped(instance.name)
    if instance.master.startswith("ICG"):
        return "gate:" + instance.name
    return f"macro:{instance.name}/{pin}"


def endpoint_name(instance, pin):
    if instance.master.startswith(("DFF", "SDF")):
        return f"reg:{stripped(instance.name)}/{pin}"
    return f"cell:{instance.name}/{pin}"


def in_changed_modules(name):
    return name.startswith(CHANGED_MODULES)


def reached_endpoints(design):
    """Endpoints fed from a combinational cell of the changed modules."""
    start = [instance for instance in design.netlist.instances.values()
             if in_changed_modules(instance.name) and design.combinational(instance)]
    ends = set()
    seen = set()
    stack = list(start)
    while stack:
        instance = stack.pop()
        if instance.name in seen:
            continue
        seen.add(instance.name)
        cell = design.cells[instance.master]
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            if net in design.netlist.outputs:
                ends.add("port:" + net)
            for load, load_pin in design.loads[net]:
                if design.combinational(load):
                    stack.append(load)
                elif load_pin.split("[")[0] not in design.cells[load.master].clocks:
                    ends.add(endpoint_name(load, load_pin))
    return ends


# COMPARISON

def compare(old, new, old_net, new_net, rng):
    """True where two cones compute the same function of their boundary signals."""
    _, old_support = old.cone(old_net) if old_net else ([], set())
    _, new_support = new.cone(new_net) if new_net else ([], set())
    gone = {name for name in old_support if name.startswith("reg:") and name not in new.registers}
    if gone:
        return False, sorted(old_support | new_support)
    support = sorted(old_support | new_support)
    if len(support) <= EXHAUSTIVE_INPUTS:
        width = 1 << len(support)
        mask = (1 << width) - 1
        values = {}
        for index, name in enumerate(support):
            pattern = 0
            for row in range(width):
                if row >> index & 1:
                    pattern |= 1 << row
            values[name] = pattern
        return same(old, new, old_net, new_net, values, mask), support
    mask = (1 << RANDOM_WIDTH) - 1
    for density, rounds in RANDOM_ROUNDS:
        for _ in range(rounds):
            values = {name: biased_word(rng, density) for name in support}
            if not same(old, new, old_net, new_net, values, mask):
                return False, support
    return True, support


def biased_word(rng, density):
    """Random bits that are one with about the given density (1/8, 1/2 or 7/8)."""
    word = rng.getrandbits(RANDOM_WIDTH)
    if density < 0.5:
        return word & rng.getrandbits(RANDOM_WIDTH) & rng.getrandbits(RANDOM_WIDTH)
    if density > 0.5:
        return word | rng.getrandbits(RANDOM_WIDTH) | rng.getrandbits(RANDOM_WIDTH)
    return word


def same(old, new, old_net, new_net, values, mask):
    values = defaultdict(int, values)
    old_value = old.evaluate(old_net, values, mask, {}) if old_net else 0
    new_value = new.evaluate(new_net, values, mask, {}) if new_net else 0
    return old_value == new_value


# EDIT LIST

def main():
    parser = argparse.ArgumentParser(description="Edit list that turns the layout of one netlist into that of another.")
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", default=os.path.join(ROOT, "tools", "liberty.f"), help="list of Liberty files")
    parser.add_argument("--edits", required=True, help="edit list written for the layout session")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cells and nets")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = {}
    for path in liberty_files(args.liberty):
        read_liberty(path, cells)
    for cell in cells.values():
        for pin, text in cell.functions.items():
            if pin in cell.outputs:
                FUNCTIONS[(cell.name, pin)] = compile_function(text)
    for path in liberty_files(args.liberty):
        if "fakeram" in path:
            master = os.path.basename(path)[:-4]
            for line in open(path):
                found = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
                if found:
                    BUS_PINS.add((master, found.group(1)))

    old = Design(Netlist(args.old), cells)
    new = Design(Netlist(args.new), cells)
    for design in (old, new):
        design.registers = {}
        design.gates = {}
        for instance in design.netlist.instances.values():
            if instance.master.startswith(("DFF", "SDF")):
                design.registers["reg:" + stripped(instance.name)] = instance
            elif instance.master.startswith("ICG"):
                design.gates[instance.name] = instance

    old_ends = old.endpoints()
    new_ends = new.endpoints()
    names = {name for name in set(old_ends) | set(new_ends)
             if in_changed_modules(name.split(":", 1)[1])}
    names |= reached_endpoints(old) | reached_endpoints(new)

    rng = random.Random(args.seed)
    changed = []
    for name in sorted(names):
        equal, support = compare(old, new, old_ends.get(name), new_ends.get(name), rng)
        if not equal:
            changed.append(name)

    removed = sorted(set(old.registers) - set(new.registers))
    added = sorted(set(new.registers) - set(old.registers))
    removed_gates = sorted(set(old.gates) - set(new.gates))
    added_gates = sorted(set(new.gates) - set(old.gates))
    if added_gates:
        sys.exit(f"functional_eco: new clock gates are not handled: {' '.join(added_gates)}")
    reclocked = sorted(name for name in set(old.registers) & set(new.registers)
                       if clock_source(old, old.registers[name]) != clock_source(new, new.registers[name]))
    changed_cones = [name for name in changed if name in new_ends]
    dropped = [name for name in changed if name not in new_ends]
    gone = set(removed) | {"cell:" + name for name in removed_gates}
    unexpected = [name for name in dropped if name.rsplit("/", 1)[0] not in gone]
    if unexpected:
        sys.exit(f"functional_eco: endpoints gone without their register: {' '.join(unexpected)}")

    # NEW CONES
    cone_cells = []
    seen = set()
    for name in changed_cones:
        order, support = new.cone(new_ends[name])
        undriven = [item for item in support if item.startswith("undriven:")]
        if undriven:
            sys.exit(f"functional_eco: {name} reads undriven nets {' '.join(undriven)}")
        for instance in order:
            if instance.name not in seen:
                seen.add(instance.name)
                cone_cells.append(instance)

    cell_names = {}
    net_names = {}

    def new_net(net):
        if net.startswith("const:"):
            return net
        if net in new.boundary:
            return layout_reference(new.boundary[net])
        if net not in net_names:
            net_names[net] = f"{args.prefix}net_{len(net_names) + 1}"
        return net_names[net]

    def layout_reference(boundary):
        if boundary.startswith("reg:"):
            kept = old.registers.get(boundary)
            return "reg:" + (kept.name if kept else new.registers[boundary].name)
        return boundary

    lines = ["kind\tname\tmaster\tpin\tnet"]
    for name in removed:
        lines.append(f"remove\t{old.registers[name].name}\t{old.registers[name].master}\t\t")
    for name in removed_gates:
        lines.append(f"remove\t{name}\t{old.gates[name].master}\t\t")
    for name in added:
        instance = new.registers[name]
        sibling = clock_sibling(new, old, instance)
        lines.append(f"register\t{instance.name}\t{instance.master}\tCLK\treg:{sibling}")
    for name in reclocked:
        sibling = clock_sibling(new, old, new.registers[name])
        lines.append(f"clock\t{old.registers[name].name}\t\tCLK\treg:{sibling}")
    for instance in cone_cells:
        cell_names[instance.name] = f"{args.prefix}{len(cell_names) + 1}"
        lines.append(f"cell\t{cell_names[instance.name]}\t{instance.master}\t\t{instance.name}")
    for instance in cone_cells:
        cell = cells[instance.master]
        for pin in cell.inputs + cell.outputs:
            if pin in instance.pins:
                lines.append(f"pin\t{cell_names[instance.name]}\t\t{pin}\t{new_net(instance.pins[pin])}")
    for name in changed_cones:
        kind, rest = name.split(":", 1)
        if kind == "port":
            lines.append(f"endpoint\t\t\t{rest}\t{new_net(new_ends[name])}")
            continue
        holder, pin = rest.rsplit("/", 1)
        if kind == "reg":
            holder = layout_reference("reg:" + holder)[4:]
        lines.append(f"endpoint\t{holder}\t\t{pin}\t{new_net(new_ends[name])}")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # SUMMARY
    print(f"functional_eco: {len(names)} endpoints compared, {len(changed)} changed")
    for name in changed:
        status = "removed" if name in dropped else "added" if name not in old_ends else "changed"
        size = len(new.cone(new_ends[name])[0]) if name in new_ends else 0
        print(f"  {status:8} {name}  ({size} cells)")
    print(f"functional_eco: {len(cone_cells)} cells to add, {len(added)} registers added, {len(removed)} removed, "
          f"{len(reclocked)} clocked anew, {len(removed_gates)} clock gates removed")
    for name in added:
        print(f"  added    {new.registers[name].name} {new.registers[name].master} on {clock_source(new, new.registers[name])}")
    for name in removed:
        print(f"  removed  {old.registers[name].name}")
    for name in reclocked:
        print(f"  clock    {old.registers[name].name} from {clock_source(old, old.registers[name])} "
              f"to {clock_source(new, new.registers[name])}")
    for name in removed_gates:
        print(f"  removed  {name}")
    print(f"functional_eco: edit list in {args.edits}")
    return 0


def clock_source(design, instance):
    """Clock gate or port behind a register's clock pin."""
    _, support = design.cone(instance.pins["CLK"])
    if len(support) != 1:
        sys.exit(f"functional_eco: {instance.name} has no single clock source: {' '.join(sorted(support))}")
    return next(iter(support))


def clock_sibling(new, old, instance):
    """Kept register on the same clock net whose clock did not change, nearest by name."""
    best = None
    source = clock_source(new, instance)
    for load, pin in new.loads[instance.pins["CLK"]]:
        key = "reg:" + stripped(load.name)
        if pin != "CLK" or key not in old.registers or load is instance:
            continue
        if clock_source(old, old.registers[key]) != source:
            continue
        shared = len(os.path.commonprefix([load.name, instance.name]))
        if best is None or shared > best[0] or (shared == best[0] and load.name < best[1].name):
            best = (shared, load)
    if best is None:
        sys.exit(f"functional_eco: no kept register shares the clock of {instance.name}")
    return old.registers["reg:" + stripped(best[1].name)].name


if __name__ == "__main__":
    sys.exit(main())
