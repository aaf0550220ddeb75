#!/usr/bin/env python3

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from check_floorplan import CheckError, check_pins, read_lef
from gate_level import Netlist, NetlistError
from top_wrapper import WrapperError, port_declarations

CLOCKS = ("clk", "reg_clk")
SUPPLY_LAYERS = {"M8", "M9"}
PORT_ARCS = {"input": ("setup_rising", "hold_rising"), "output": ("rising_edge",)}


def rtl_ports(path, top):
    """Port bits of the top module and their directions, from its ANSI header."""
    ports = {}
    for direction, high, low, name in port_declarations(path, top):
        if high is None:
            ports[name] = direction
        else:
            ports.update({f"{name}[{bit}]": direction for bit in range(min(high, low), max(high, low) + 1)})
    return ports


def die_area(def_file):
    """Die corners in microns, read from the header of a DEF."""
    units = None
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match and units:
                return tuple(int(value) / units for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    raise CheckError(f"{def_file}: no UNITS or DIEAREA ahead of COMPONENTS")


# LIBERTY
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index + 2)
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index + 2)
            names = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, names)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            raise CheckError(f"{path}: unexpected '{token}' near token {index}")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups left open")
    return root


def liberty_pins(cell):
    """Each port bit of a Liberty cell with its direction and timing groups."""
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.names[0]] = (pin.attributes.get("direction"), pin.children("timing"))
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            direction = pin.attributes.get("direction", bus.attributes.get("direction"))
            pins[pin.names[0]] = (direction, bus.children("timing") + pin.children("timing"))
    return pins


def check_liberty(path, top, ports, failures):
    library = parse_liberty(path).children("library")
    cells = [cell for group in library for cell in group.children("cell") if cell.names == [top]]
    if len(library) != 1 or len(cells) != 1:
        failures.append(f"{path.name}: no single library with cell {top}")
        return f"{path.name}: unread"
    pins = liberty_pins(cells[0])
    arcs = 0
    for name, direction in sorted(ports.items()):
        if name not in pins:
            failures.append(f"{path.name}: port {name} is missing")
            continue
        pin_direction, timing = pins[name]
        if pin_direction != direction:
            failures.append(f"{path.name}: {name} is {pin_direction}, not {direction}")
        if name in CLOCKS:
            continue
        found = {(group.attributes.get("related_pin"), group.attributes.get("timing_type")) for group in timing}
        clocked = {kind for clock, kind in found if clock in CLOCKS}
        missing = [kind for kind in PORT_ARCS.get(direction, ()) if kind not in clocked]
        if missing:
            failures.append(f"{path.name}: {name} has no {' or '.join(missing)} arc to {' or '.join(CLOCKS)}")
        arcs += len(timing)
    for name in sorted(set(pins) - set(ports)):
        failures.append(f"{path.name}: pin {name} is not a port of {top}")
    return f"{path.name}: {len(pins)} pins, {arcs} timing arcs on ports other than clocks"


# LEF
def check_lef(path, top, ports, die, failures):
    macros = read_lef([path])
    if top not in macros:
        failures.append(f"{path.name}: no macro {top}")
        return f"{path.name}: unread"
    macro = macros[top]
    x1, y1, x2, y2 = die
    if abs(macro.width - (x2 - x1)) > 1e-3 or abs(macro.height - (y2 - y1)) > 1e-3:
        failures.append(f"{path.name}: size {macro.width} x {macro.height} is not the die's {x2 - x1} x {y2 - y1}")

    # A pin stands where its shapes meet the die edge.
    placed = {}
    for name, shapes in macro.pins.items():
        if name not in ports or not shapes:
            continue
        layer, left, bottom, right, top_edge = shapes[0]
        x = 0.0 if left <= 1e-3 else macro.width if right >= macro.width - 1e-3 else (left + right) / 2
        y = 0.0 if bottom <= 1e-3 else macro.height if top_edge >= macro.height - 1e-3 else (bottom + top_edge) / 2
        placed[name] = (layer, x, y)
    edge_failures = []
    check_pins({"die": (0.0, 0.0, macro.width, macro.height), "pins": placed}, edge_failures)
    failures.extend(f"{path.name}: {failure}" for failure in edge_failures)

    for name, direction in sorted(ports.items()):
        if name not in macro.pins:
            failures.append(f"{path.name}: port {name} has no pin")
        elif not macro.pins[name]:
            failures.append(f"{path.name}: pin {name} has no shape")
        elif macro.directions.get(name) != direction.upper():
            failures.append(f"{path.name}: pin {name} is {macro.directions.get(name)}, not {direction.upper()}")
    supplies = {name for name in macro.pins if name not in ports}
    if supplies != {"VDD", "VSS"}:
        failures.append(f"{path.name}: pins beyond the ports are {sorted(supplies)}, not VDD and VSS")
    for name in sorted(supplies):
        layers = {shape[0] for shape in macro.pins[name]}
        if layers != SUPPLY_LAYERS:
            failures.append(f"{path.name}: {name} is on {sorted(layers)}, not {sorted(SUPPLY_LAYERS)}")
    supply_shapes = sum(len(macro.pins[name]) for name in supplies)
    return (f"{path.name}: {macro.width} x {macro.height} um, {len(macro.pins) - len(supplies)} signal pins, "
            f"{len(supplies)} supply pins of {supply_shapes} shapes")


# GDS
def check_gds(path, top, die, failures):
    try:
        import klayout.db
    except ImportError:
        failures.append(f"{path.name}: the klayout module is missing, so the GDS is unread")
        return f"{path.name}: unread"
    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        failures.append(f"{path.name}: {error}")
        return f"{path.name}: unread"
    cells = [cell.name for cell in layout.top_cells()]
    if cells != [top]:
        failures.append(f"{path.name}: top cells are {cells}, not {top}")
        return f"{path.name}: {len(cells)} top cells"
    box = layout.top_cell().dbbox()
    if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != tuple(round(value, 3) for value in die):
        failures.append(f"{path.name}: outline {box} is not the die {die}")
    return f"{path.name}: top cell {top}, {layout.cells()} cells, outline {box.width():.3f} x {box.height():.3f} um"


# OPENSTA
def run_sta(sta, name, setup, views, work, failures):
    """Run the setup and then the reading of the views in OpenSTA, which must end
    without an error and read the views without a warning; return the output."""
    script = Path(work) / f"{name}.tcl"
    body = "\n".join(setup + ['puts "READING VIEWS"'] + views)
    script.write_text("if {[catch {\n" + body + "\n} error]} {\n  puts \"ERROR: $error\"\n  exit 1\n}\n"
                      "puts \"STA DONE\"\nexit 0\n")
    try:
        result = subprocess.run(shlex.split(sta) + ["-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True)
    except OSError as error:
        failures.append(f"{name}: OpenSTA did not start: {error}")
        return ""
    output = result.stdout + result.stderr
    (Path(work) / f"{name}.log").write_text(output)
    if result.returncode != 0 or "STA DONE" not in output:
        problems = [line for line in output.splitlines() if "rror" in line][:3]
        failures.append(f"{name}: OpenSTA failed (exit {result.returncode}): {' | '.join(problems)}")
    read = output.split("READING VIEWS", 1)[-1]
    warnings = [line.strip() for line in read.splitlines() if re.match(r"\[?warning", line, re.I)]
    failures.extend(f"{name}: {line}" for line in warnings[:5])
    if len(warnings) > 5:
        failures.append(f"{name}: {len(warnings) - 5} more warnings in {work}/{name}.log")
    return output


def read_design(corners, netlist, top):
    lines = [f"define_corners {' '.join(corners)}"]
    for corner, files in corners.items():
        lines += [f"read_liberty -corner {corner} {file}" for file in files]
    return lines + [f"read_verilog {netlist}", f"link_design {top}"]


def loaded_nets(netlist):
    """Nets with more than one pin or port on them."""
    count = {}
    for _, connections in netlist.instances.values():
        for nets in connections.values():
            for net in nets:
                count[net] = count.get(net, 0) + 1
    for port in netlist.ports:
        count[port] = count.get(port, 0) + 1
    return {net for net, pins in count.items() if pins > 1}


def check_spef(sta, views, corners, netlist, top, work, failures):
    spef = [f"read_spef -corner {corner} {views / f'{top}_{corner}.spef'}" for corner in corners]
    output = run_sta(sta, "spef", read_design(corners, netlist.path, top),
                     spef + ["report_parasitic_annotation -report_unannotated"], work, failures)
    report = re.search(r"Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers", output, re.S)
    if not report:
        failures.append(f"spef: no annotation report in {work}/spef.log")
        return "SPEF: unread"

    # A driver with no load has no wire to extract.
    loaded = loaded_nets(netlist)
    unannotated = []
    for line in report.group(2).split():
        instance, pin = line.replace("\\", "").rsplit("/", 1)
        if instance not in netlist.instances or any(net in loaded for net in netlist.instances[instance][1].get(pin, [])):
            unannotated.append(line)
    if unannotated:
        failures.append(f"spef: {len(unannotated)} loaded drivers are unannotated, such as {unannotated[0]}")
    if int(report.group(3)):
        failures.append(f"spef: {report.group(3)} drivers are partly unannotated")
    return (f"SPEF: read on the final netlist at {', '.join(corners)}, "
            f"{int(report.group(1)) - len(unannotated)} unannotated drivers, all without a load")


def check_sdc(sta, views, modes, corners, netlist, top, work, failures):
    first = dict([next(iter(corners.items()))])
    for mode in modes:
        run_sta(sta, f"sdc_{mode}", read_design(first, netlist.path, top),
                [f"read_sdc {views / f'{top}_{mode}.sdc'}", "report_clock_properties"], work, failures)
    return f"SDC: {', '.join(modes)} read on the final netlist at {next(iter(corners))}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, help="RTL file of the top module")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIBERTY"),
                        help="a corner and the cell libraries that time the netlist there")
    parser.add_argument("--sta", default="sta", help="OpenSTA command")
    parser.add_argument("--work", required=True, type=Path, help="folder for the OpenSTA scripts and logs")
    parser.add_argument("--report", help="summary, written only if every check passes")
    args = parser.parse_args()

    views, top = args.views, args.top
    corners = {entry[0]: entry[1:] for entry in args.corner}
    expected = [f"{top}.gds", f"{top}.lef", f"{top}.v"]
    expected += [f"{top}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    expected += [f"{top}_{mode}.sdc" for mode in args.modes]
    absent = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if absent:
        raise CheckError(f"views missing or empty in {views}: {' '.join(absent)}")

    ports = rtl_ports(args.rtl, top)
    die = die_area(args.def_file)
    failures = []
    summary = [f"ports of {top}: {sum(d == 'input' for d in ports.values())} inputs, "
               f"{sum(d == 'output' for d in ports.values())} outputs"]

    summary.append(check_gds(views / f"{top}.gds", top, die, failures))
    summary.append(check_lef(views / f"{top}.lef", top, ports, die, failures))

    netlist = Netlist(views / f"{top}.v")
    if netlist.top != top or netlist.ports != ports:
        failures.append(f"{top}.v: module {netlist.top} does not have the RTL's ports")
    summary.append(f"{top}.v: {len(netlist.instances)} cells, {len(netlist.ports)} port bits")

    for corner in corners:
        summary.append(check_liberty(views / f"{top}_{corner}.lib", top, ports, failures))

    args.work.mkdir(parents=True, exist_ok=True)
    libraries = [f"read_liberty {views / f'{top}_{corner}.lib'}" for corner in corners]
    libraries += [f"get_lib_cells {top}_{corner}/{top}" for corner in corners]
    run_sta(args.sta, "liberty", [], libraries, args.work, failures)
    summary.append(check_spef(args.sta, views, corners, netlist, top, args.work, failures))
    summary.append(check_sdc(args.sta, views, args.modes, corners, netlist, top, args.work, failures))

    for line in summary:
        print(line)
    for failure in failures:
        print(f"FAIL: {failure}")
    print("hand-off check: " + ("FAILED" if failures else "passed"))
    if not failures and args.report:
        Path(args.report).write_text("\n".join(summary) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, CheckError, NetlistError, WrapperError) as error:
        print(f"FAIL: {error}")
        print("hand-off check: FAILED")
        sys.exit(1)
