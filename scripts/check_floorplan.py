#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import ROW_HEIGHT, SITE_WIDTH, netlist_area, read_lef, read_settings  # noqa: E402

PIN_EDGES = [
    (r"^tri_", "west"),
    (r"^drn_", "east"),
    (r"^(reg_|scan_|clk$|rst_n$)", "south"),
]
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
SLIVER = 14.0
FIRST_STAGE = re.compile(r"(^|[./])meta($|[$\\\[])")


class CheckError(Exception):
    pass


def parse_def(path):
    """Die, rows, components, pins, blockages and nets of a placed DEF."""
    text = Path(path).read_text()
    design = {"rows": [], "components": {}, "pins": {}, "inputs": {}, "blockages": [], "nets": {}}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, columns, lines, step_x, step_y = map(int, row.groups())
        design["rows"].append((x / scale, y / scale, (x + columns * max(step_x, 1)) / scale))

    sections = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path}: no {name} section")
        entries = [entry.strip() for entry in re.split(r"^\s*- ", match.group(2), flags=re.M) if entry.strip()]
        if len(entries) != int(match.group(1)):
            raise CheckError(f"{path}: {name} declares {match.group(1)} entries, {len(entries)} parsed")
        sections[name] = entries

    for entry in sections["COMPONENTS"]:
        match = re.match(r"(\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            raise CheckError(f"{path}: unplaced or unparsed component: {entry[:80]}")
        name, master, x, y, orient = match.groups()
        design["components"][name] = (master, int(x) / scale, int(y) / scale, orient)

    for entry in sections["PINS"]:
        name = entry.split()[0]
        special = "+ SPECIAL" in entry
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not special and (not layer or not place):
            raise CheckError(f"{path}: pin {name} is not placed")
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if not special:
            design["pins"][name] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
            design["inputs"][name] = direction is not None and direction.group(1) == "INPUT"

    for entry in sections["BLOCKAGES"]:
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rect:
            raise CheckError(f"{path}: unparsed blockage: {entry[:80]}")
        kind = "soft" if "+ SOFT" in entry else "partial" if "+ PARTIAL" in entry else "hard"
        if entry.startswith("PLACEMENT"):
            design["blockages"].append((kind, *(int(value) / scale for value in rect.groups())))

    for entry in sections["NETS"]:
        name = entry.split()[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return design


def check_utilization(design, settings, floorplan, macros, netlist, failures):
    target = float(settings["FLOORPLAN_UTILIZATION"])
    tolerance = float(settings["FLOORPLAN_TOLERANCE"])
    core = tuple(map(float, floorplan["CORE_AREA"].split()))
    die = tuple(map(float, floorplan["DIE_AREA"].split()))
    if any(abs(a - b) > 0.001 for a, b in zip(die, design["die"])):
        failures.append(f"die {design['die']} differs from the floorplan's {die}")
    if not design["rows"]:
        failures.append("the DEF has no rows")
    else:
        rows = design["rows"]
        low_x, low_y = min(row[0] for row in rows), min(row[1] for row in rows)
        high_x, high_y = max(row[2] for row in rows), max(row[1] for row in rows) + ROW_HEIGHT
        if low_x < core[0] - 0.001 or low_y < core[1] - 0.001 or high_x > core[2] + 0.001 or high_y > core[3] + 0.001:
            failures.append("rows lie outside the floorplan's core")
        slivers = [row for row in rows if row[2] - row[0] < SLIVER]
        if slivers:
            failures.append(f"{len(slivers)} row pieces are narrower than {SLIVER} um, such as one at {slivers[0][:2]}")

    cell_area, block_area, _ = netlist_area(netlist, macros)
    width, height = core[2] - core[0], core[3] - core[1]
    utilization = 100 * (cell_area + block_area) / (width * height)
    print(f"floorplan utilization {utilization:.2f}% (cells {cell_area:.1f} um2, macros {block_area:.1f} um2, "
          f"core {width:.3f} x {height:.3f} um)")
    # A frozen outline keeps its rows whatever the cells grow to, and only an open one is sized to the target.
    if "FLOORPLAN_CORE_ROWS" in settings:
        rows = int(settings["FLOORPLAN_CORE_ROWS"])
        if abs(height - rows * ROW_HEIGHT) > 0.001:
            failures.append(f"core height {height:.3f} um is not the {rows} frozen rows")
    elif abs(utilization - target) > tolerance:
        failures.append(f"floorplan utilization {utilization:.2f}% is not within {tolerance} of {target}%")

    aspect = float(settings["FLOORPLAN_ASPECT"])
    for name, (x1, y1, x2, y2) in (("core", core), ("die", design["die"])):
        ratio = (x2 - x1) / (y2 - y1)
        print(f"{name} outline {x2 - x1:.3f} x {y2 - y1:.3f} um, {ratio:.3f}:1")
        if abs(ratio / aspect - 1) > 0.01:
            failures.append(f"{name} outline is {ratio:.3f}:1, not {aspect}:1")


def check_pins(design, failures):
    x1, y1, x2, y2 = design["die"]
    if not design["pins"]:
        failures.append("the DEF has no signal pins")
    for name, (layer, x, y) in sorted(design["pins"].items()):
        edge = {x1: "west", x2: "east"}.get(round(x, 3)) or {y1: "south", y2: "north"}.get(round(y, 3))
        if edge is None:
            edge = min((abs(x - x1), "west"), (abs(x2 - x), "east"), (abs(y - y1), "south"), (abs(y2 - y), "north"))[1]
            if min(abs(x - x1), abs(x2 - x), abs(y - y1), abs(y2 - y)) > 0.1:
                failures.append(f"pin {name} is not on the die edge")
        wanted = next((side for pattern, side in PIN_EDGES if re.search(pattern, name)), None)
        if wanted is None:
            failures.append(f"pin {name} has no edge rule")
        elif edge != wanted:
            failures.append(f"pin {name} is on the {edge} edge, not the {wanted}")
        if layer not in SIGNAL_LAYERS:
            failures.append(f"pin {name} is on {layer}, which the router cannot reach")


def placed_box(component, macros):
    master, x, y, _ = component
    return (x, y, x + macros[master].width, y + macros[master].height)


def pin_face(component, macros):
    """Which side of the placed macro its signal pins face."""
    master, _, _, orient = component
    lef = macros[master]
    centres = [(rect[1] + rect[3]) / 2 for pin, rects in lef.pins.items()
               if pin not in ("VDD", "VSS") for rect in rects]
    if not centres:
        raise CheckError(f"{master} has no signal pins in its LEF")
    west = sum(centres) / len(centres) < lef.width / 2
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def find_macros(design, master, pattern):
    found = [name for name, component in design["components"].items()
             if component[0] == master and pattern in name]
    return sorted(found)


def check_macros(design, settings, floorplan, macros, failures):
    core = tuple(map(float, floorplan["CORE_AREA"].split()))
    room = float(settings["SRAM_HOLD_ROOM"])
    escape = float(settings["SRAM_ESCAPE_ROOM"])
    gap = float(settings["STORE_DEPTH_GAP"])
    channel = float(settings["SRAM_CHANNEL"])
    site, row = SITE_WIDTH, ROW_HEIGHT

    def near(value, wanted, step):
        return -0.001 <= wanted - value < step

    placed = {}
    wanted = [
        ("fakeram7_64x256", "", "R180", "east"),
        ("fakeram7_64x28", "zmin", "MY", "east"),
        ("fakeram7_64x28", "zmax", "MY", "east"),
        ("fakeram_256x64", "bank0", "MY", "east"),
        ("fakeram_256x64", "bank1", "MY", "east"),
        ("fakeram_256x64", "bank2", "R0", "west"),
        ("fakeram_256x64", "bank3", "R0", "west"),
    ]
    for master, pattern, orient, face in wanted:
        names = find_macros(design, master, pattern)
        if len(names) != 1:
            failures.append(f"{len(names)} instances of {master} named *{pattern}*, expected one")
            continue
        component = design["components"][names[0]]
        placed[pattern or master] = placed_box(component, macros)
        if ORIENTATIONS.get(component[3]) != orient:
            failures.append(f"{names[0]} is {component[3]}, not {orient}")
        if pin_face(component, macros) != face:
            failures.append(f"{names[0]} has its pins facing {pin_face(component, macros)}, not {face}")
        check_room(design, names[0], placed[pattern or master], pin_face(component, macros),
                   pin_span(component, macros, "INPUT"), core, room, "input", failures)
        check_room(design, names[0], placed[pattern or master], pin_face(component, macros),
                   pin_span(component, macros, "OUTPUT"), core, escape, "output", failures)
    if len(placed) != len(wanted):
        return

    edge, zmin, zmax = placed["fakeram7_64x256"], placed["zmin"], placed["zmax"]
    rules = [
        ("store edge flush west", near(core[0], edge[0], site)),
        ("store edge flush north", near(edge[3], core[3], row)),
        (f"zmin {gap} um under the store edge, flush west",
         near(core[0], zmin[0], site) and near(zmin[3], edge[1] - gap, row)),
        ("zmax under zmin, flush west", near(core[0], zmax[0], site) and near(zmax[3], zmin[1], row)),
        ("outer column flush east", near(placed["bank2"][2], core[2], site) and near(placed["bank3"][2], core[2], site)),
        ("south banks flush south", near(core[1], placed["bank0"][1], row) and near(core[1], placed["bank2"][1], row)),
        ("north banks flush north", near(placed["bank1"][3], core[3], row) and near(placed["bank3"][3], core[3], row)),
        ("columns aligned", placed["bank0"][0] == placed["bank1"][0] and placed["bank2"][0] == placed["bank3"][0]),
        ("channel between the columns", near(channel, placed["bank2"][0] - placed["bank0"][2], site)),
    ]
    corner = float(settings["STORE_CORNER_ROOM"])
    rules.append((f"{corner} um corner room under the store edge's face",
                  any(abs(bx1 - (edge[2] - corner)) < site and abs(bx2 - (edge[2] + escape)) < site
                      and abs(by1 - (edge[1] - gap)) < row and abs(by2 - edge[1]) < row
                      for _, bx1, by1, bx2, by2 in design["blockages"])))
    for rule, held in rules:
        if not held:
            failures.append(f"macro placement: {rule} does not hold")


def pin_span(component, macros, direction):
    """Lowest and highest edge of the placed macro's pins of one direction."""
    master, _, y, orient = component
    lef = macros[master]
    edges = [edge for pin, rects in lef.pins.items() if lef.directions.get(pin) == direction
             for rect in rects for edge in (rect[2], rect[4])]
    if not edges:
        raise CheckError(f"{master} has no {direction.lower()} pins in its LEF")
    low, high = min(edges), max(edges)
    if orient in ("S", "FS"):
        low, high = lef.height - high, lef.height - low
    return y + low, y + high


def check_room(design, name, box, face, span, core, room, pins, failures):
    x1, y1, x2, y2 = box
    low, high = span
    edge = x2 if face == "east" else x1
    depth = min(room, core[2] - x2) if face == "east" else min(room, x1 - core[0])
    for kind, bx1, by1, bx2, by2 in design["blockages"]:
        touches = abs((bx1 if face == "east" else bx2) - edge) < 0.001
        if kind == "soft" and touches and by1 <= low + 0.001 and by2 >= high - 0.001 and bx2 - bx1 >= depth - 0.001:
            return
    failures.append(f"{name} has no {room} um soft keep-out in front of the {pins} pins on its {face} pin face")


def driver(design, nets_by_pin, macros, instance, pin):
    """Instance and pin that drive a pin with its polarity, looking through buffers and inverters."""
    components = design["components"]
    inverted = False
    for _ in range(32):
        net = nets_by_pin.get((instance, pin))
        if net is None:
            return None
        sources = []
        for other, other_pin in net:
            if other == "PIN":
                if design["inputs"].get(other_pin):
                    sources.append(("PIN", other_pin))
            elif other in components:
                lef = macros.get(components[other][0])
                if lef and lef.directions.get(other_pin) == "OUTPUT":
                    sources.append((other, other_pin))
        if len(sources) != 1:
            return None
        instance, pin = sources[0]
        master = components.get(instance, ("",))[0]
        # Synthesis also uses the kit's CKINVDC cells as plain inverters.
        if not re.match(r"^(BUF|HB|INV|CKINVDC)", master):
            return instance, pin, inverted
        inverted ^= master.startswith(("INV", "CKINVDC"))
        pin = "A"
    return None


def check_chains(design, settings, macros, chain_file, failures):
    chains = {}
    lines = Path(chain_file).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "clock", "instance"]:
        raise CheckError(f"{chain_file}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            raise CheckError(f"{chain_file}: unparsed line: {line}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3]))

    clock_chains = int(settings["SCAN_CHAINS_CLK"])
    register_chains = int(settings["SCAN_CHAINS_REG_CLK"])
    clocks = [entries[0][1] for _, entries in sorted(chains.items())]
    print(f"{len(chains)} scan chains: {clocks.count('clk')} on clk, {clocks.count('reg_clk')} on reg_clk, "
          f"{sum(len(entries) for entries in chains.values())} flops")
    if sorted(chains) != list(range(clock_chains + register_chains)):
        failures.append(f"chains {sorted(chains)} are not 0 to {clock_chains + register_chains - 1}")
    if clocks != ["clk"] * clock_chains + ["reg_clk"] * register_chains:
        failures.append(f"chain clocks are {clocks}")

    nets_by_pin = {}
    for net in design["nets"].values():
        for instance, pin in net:
            nets_by_pin[(instance, pin)] = net
    for index, entries in sorted(chains.items()):
        order = [instance for _, _, instance in sorted(entries)]
        if FIRST_STAGE.search(order[-1]):
            failures.append(f"chain {index} ends on the synchronizer first stage {order[-1]}")
        previous = ("PIN", f"scan_in[{index}]", False)
        for instance in order:
            if instance not in design["components"]:
                failures.append(f"chain {index}: {instance} is not in the DEF")
                break
            if driver(design, nets_by_pin, macros, instance, "SI") != previous:
                failures.append(f"chain {index}: {instance}/SI is not fed from {previous[0]}/{previous[1]}")
                break
            previous = (instance, "QN", False)
        else:
            if driver(design, nets_by_pin, macros, "PIN", f"scan_out[{index}]") != previous:
                failures.append(f"chain {index}: scan_out[{index}] is not fed from {previous[0]}")


def check_court(design, settings, macros, stage, failures):
    """Standard-cell density between the two bank columns, over the rows left free of keep-outs."""
    banks = {name: placed_box(component, macros) for name, component in design["components"].items()
             if component[0] == "fakeram_256x64"}
    inner = [box for name, box in banks.items() if "bank0" in name or "bank1" in name]
    outer = [box for name, box in banks.items() if "bank2" in name or "bank3" in name]
    if not inner or not outer or not design["rows"]:
        failures.append(f"{stage}: no bank columns or rows to bound the court")
        return
    x1, x2 = max(box[2] for box in inner), min(box[0] for box in outer)
    y1 = min(row[1] for row in design["rows"])
    y2 = max(row[1] for row in design["rows"]) + ROW_HEIGHT
    area = (x2 - x1) * (y2 - y1)
    # A partial blockage only lowers the density that placement aims at, and leaves its rows free.
    for kind, bx1, by1, bx2, by2 in design["blockages"]:
        if kind == "partial":
            continue
        area -= max(0.0, min(bx2, x2) - max(bx1, x1)) * max(0.0, min(by2, y2) - max(by1, y1))

    inside = 0.0
    court_units = {"inside": 0.0, "outside": 0.0}
    for name, (master, x, y, _) in design["components"].items():
        cell = macros.get(master)
        if cell is None:
            raise CheckError(f"{stage}: {name} has no LEF macro {master}")
        if cell.is_block:
            continue
        within = x1 <= x + cell.width / 2 <= x2
        if within:
            inside += cell.width * cell.height
        if re.match(r"u_(writer|drain\d|bank\d)\.", name):
            court_units["inside" if within else "outside"] += cell.width * cell.height

    density = 100 * inside / area
    limit = float(settings["COURT_DENSITY_LIMIT"])
    spill = 100 * court_units["outside"] / max(sum(court_units.values()), 1e-9)
    print(f"bank court at {stage}: {x2 - x1:.2f} um wide, density {density:.1f}% ({inside:.0f} um2 of cells "
          f"in {area:.0f} um2 of free rows), {spill:.0f}% of the writer, drain and bank cells outside it")
    if density > limit:
        failures.append(f"bank court density {density:.1f}% at {stage} is above {limit}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--global-def", required=True, help="DEF after global placement")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--floorplan", required=True, help="values written by flow/floorplan.py")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--chains", required=True, help="scan chain order")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    floorplan = read_settings(args.floorplan)
    macros = read_lef(args.lef)
    design = parse_def(args.def_file)
    failures = []

    if settings.get("MAX_ROUTING_LAYER") != "M7":
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")
    check_utilization(design, settings, floorplan, macros, args.netlist, failures)
    check_pins(design, failures)
    check_macros(design, settings, floorplan, macros, failures)
    check_chains(design, settings, macros, args.chains, failures)
    check_court(parse_def(args.global_def), settings, macros, "global placement", failures)
    check_court(design, settings, macros, "detailed placement", failures)

    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check: " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL: {error}")
        print("floorplan check: FAILED")
        sys.exit(1)
    except KeyError as error:
        print(f"FAIL: setting {error} not found")
        print("floorplan check: FAILED")
        sys.exit(1)
