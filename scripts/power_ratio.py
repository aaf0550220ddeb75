#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_level import (Netlist, NetlistError, bench_errors, bench_passed, simulate,  # noqa: E402
                        simulation_files)

ROOT = Path(__file__).resolve().parent.parent
BENCH = "uakari_crw_tb.sv"
BENCH_TOP = "uakari_crw_tb"
SCOPE = ["uakari_crw_tb", "dut"]
POWER_SCRIPT = ROOT / "scripts" / "power.tcl"
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
UNANNOTATED_SHARE = 0.05
POWER_WALL = 900


class CheckError(Exception):
    pass


def window(lines, name):
    figures = dict(re.findall(r"^FIGURE (window_start_ns|window_end_ns) ([\d.]+)\s*$", "\n".join(lines), re.M))
    if len(figures) != 2:
        raise CheckError(f"{name}: the run printed no measured window")
    start, end = (round(float(figures[key]) * 1000) for key in ("window_start_ns", "window_end_ns"))
    if end <= start:
        raise CheckError(f"{name}: empty window from {start} to {end} ps")
    return start, end


def net_activity(path, duration):
    """State durations and toggles of the nets directly in the design's scope, and the window's length.
    The simulator ends the window at its last event before the stop, which with a clock period that is
    not a whole number of nanoseconds can lie up to a half period short of it."""
    lines = Path(path).read_text().splitlines()
    found = re.search(r"^\(DURATION (\d+)\)$", "\n".join(lines[:20]), re.M)
    if not found or not duration - 1000 < int(found.group(1)) <= duration:
        raise CheckError(f"{path}: duration {found.group(1) if found else 'missing'}, expected {duration} ps")
    duration = int(found.group(1))
    scope = [f"(INSTANCE {name}" for name in SCOPE] + ["(NET"]
    nets = {}
    depth = 0
    for line in (line.strip() for line in lines):
        if depth < len(scope):
            depth += line == scope[depth]
            continue
        entry = SAIF_NET.match(line)
        if not entry:
            break
        nets[re.sub(r"\\(.)", r"\1", entry.group(1))] = entry.groups()[1:]
    if not nets:
        raise CheckError(f"{path}: no nets under {'/'.join(SCOPE)}")
    return nets, duration


def write_pin_activity(netlist, nets, duration, path):
    """The simulator reports nets, and the power tool reads pins of instances, so each pin takes its net's figures.
    Names are written without escapes, which the tool's reader mishandles inside instance names."""
    def entry(name, net):
        constant = re.fullmatch(r"1'b([01])", net)
        if constant:
            figures = (0, duration, 0, 0) if constant.group(1) == "1" else (duration, 0, 0, 0)
        else:
            figures = nets.get(netlist.aliases.get(net, net))
        if figures is None:
            missing.append(net)
            return None
        return f"({name} (T0 {figures[0]}) (T1 {figures[1]}) (TX {figures[2]}) (TC {figures[3]}))"

    missing = []
    unsafe = [name for name in list(netlist.instances) + list(nets) if re.search(r"[/\s()]", name)]
    if unsafe:
        raise CheckError(f"{len(unsafe)} names hold '/', a space or a parenthesis, such as {unsafe[0]}")
    out = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
           "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    out += [f"(INSTANCE {name}" for name in SCOPE] + ["(NET"]
    out += [line for line in (entry(port, port) for port in netlist.ports) if line]
    out.append(")")
    for instance, (_, pins) in netlist.instances.items():
        body = []
        for pin, connected in pins.items():
            for index, net in enumerate(connected):
                name = pin if len(connected) == 1 else f"{pin}[{len(connected) - 1 - index}]"
                line = entry(name, net)
                if line:
                    body.append(line)
        if body:
            out += [f"(INSTANCE {instance}", "(NET"] + body + [")", ")"]
    out += [")"] * (len(SCOPE) + 1)
    if missing:
        raise CheckError(f"{len(missing)} connected nets have no activity, such as {missing[0]}")
    Path(path).write_text("\n".join(out) + "\n")


def activity(args, netlist, files, name, plusargs):
    # The testbench releases the core reset before the register port's, which leaves ORIGIN unknown from an
    # unknown start (see the xprop check), so every cell register starts at a random value instead.
    work = Path(args.work)
    start_options = ["--random-start", str(args.seed)]
    code, lines = simulate(args.simulator, files, BENCH_TOP, work / f"{name}.log", plusargs, start_options,
                           bench_dir=args.bench_dir)
    if not bench_passed(code, lines):
        raise CheckError(f"{name} run: " + ("; ".join(bench_errors(lines)) or f"failed, see {work / name}.log"))
    start, end = window(lines, name)

    nets_file = work / f"{name}.nets.saif"
    options = start_options + ["--saif", str(nets_file), "--saif-scope", ".".join(SCOPE),
                               "--saif-from-ps", str(start), "--stop-ps", str(end)]
    code, _ = simulate(args.simulator, files, BENCH_TOP, work / f"{name}_window.log", plusargs, options,
                       bench_dir=args.bench_dir)
    if code != 0:
        raise CheckError(f"{name} window run failed, see {work / name}_window.log")
    pins_file = work / f"{name}.saif"
    nets, duration = net_activity(nets_file, end - start)
    write_pin_activity(netlist, nets, duration, pins_file)
    return pins_file, duration


def power(args, saifs, drivers):
    work = Path(args.work)
    reports = [work / f"{name}.power.rpt" for name in saifs]
    environment = dict(os.environ, POWER_LIBERTY=" ".join(args.liberty), POWER_LEF=" ".join(args.lef),
                       POWER_SDC=args.sdc, POWER_SCOPE="/".join(SCOPE), POWER_TOP=args.top,
                       POWER_SAIF=" ".join(str(saif) for saif in saifs.values()),
                       POWER_REPORT=" ".join(str(report) for report in reports))
    if args.spef:
        environment.update(POWER_NETLIST=args.netlist, POWER_SPEF=args.spef,
                           POWER_PARASITICS=str(work / "parasitics.rpt"))
    else:
        environment.update(POWER_DEF=args.def_file, POWER_RC=args.rc)
    command = shlex.split(args.openroad) + ["-no_init", "-no_splash", "-threads", "4", "-exit", str(POWER_SCRIPT)]
    try:
        with open(work / "power.log", "w") as log:
            code = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=POWER_WALL).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"power analysis took more than {POWER_WALL} s, see {work / 'power.log'}")
    if code != 0:
        raise CheckError(f"power analysis failed, see {work / 'power.log'}")
    if args.spef:
        text = (work / "parasitics.rpt").read_text()
        found = re.search(r"Found (\d+) unannotated drivers", text)
        if not found or int(found.group(1)) > UNANNOTATED_SHARE * drivers:
            raise CheckError(f"{found.group(1) if found else 'an unknown number of'} of {drivers} driven nets "
                             f"have no parasitics in {args.spef}")
    return {name: standard_cell_power(report) for name, report in zip(saifs, reports)}


def standard_cell_power(report):
    """Standard-cell power of a report, the sum of its groups other than macros and pads."""
    text = Path(report).read_text()
    counts = {key: int(value) for key, value in re.findall(r"^(\w+)\s+(\d+)\s*$", text, re.M)}
    total_pins = sum(counts.values())
    if not total_pins or counts.get("unannotated", 0) > UNANNOTATED_SHARE * total_pins:
        raise CheckError(f"{report}: {counts.get('unannotated', 'no')} of {total_pins} pins without activity")
    number = r"([-+\d.eE]+)"
    groups = {}
    for group, *values in re.findall(rf"^(\w+)\s+{number}\s+{number}\s+{number}\s+{number}", text, re.M):
        groups[group] = float(values[3])
    if not {"Sequential", "Combinational", "Clock", "Macro", "Total"} <= set(groups):
        raise CheckError(f"{report}: no power table")
    cells = sum(power for group, power in groups.items() if group not in ("Macro", "Pad", "Total"))
    return cells, groups["Macro"]


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle and the workload run of the "
                                     "testbench on a netlist, over each run's measured window, and their ratio.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench-dir", type=Path, default=ROOT / "tb", help="folder of the testbenches")
    parser.add_argument("--def", dest="def_file", help="placed DEF, for parasitics estimated from placement")
    parser.add_argument("--spef", help="extracted parasitics of the netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="gate-level simulation command")
    parser.add_argument("--openroad", required=True, help="OpenROAD executable")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical corner, cells and macros")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--rc", required=True, help="layer resistance and capacitance for the estimate")
    parser.add_argument("--top", default="uakari_crw")
    parser.add_argument("--idle", default="+test=idle", help="plusargs of the idle run")
    parser.add_argument("--full", default="+test=workload", help="plusargs of the full run")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share of full power in percent")
    parser.add_argument("--seed", type=int, default=1, help="random start of the cell registers")
    args = parser.parse_args()
    if not args.spef and not args.def_file:
        raise CheckError("give --spef, or --def for an estimate")

    Path(args.work).mkdir(parents=True, exist_ok=True)
    netlist = Netlist(args.netlist)
    files = simulation_files(netlist, args.work, args.models) + [str(args.bench_dir / BENCH)]
    runs = {"idle": shlex.split(args.idle), "full": shlex.split(args.full)}
    saifs = {}
    durations = {}
    for name, plusargs in runs.items():
        saifs[name], durations[name] = activity(args, netlist, files, name, plusargs)
    powers = power(args, saifs, len(netlist.drivers))

    source = "extracted parasitics" if args.spef else "parasitics estimated from placement (an estimate)"
    for name in runs:
        cells, macros = powers[name]
        print(f"  {name} ({' '.join(runs[name])}): standard cells {cells * 1e3:.3f} mW over "
              f"{durations[name] / 1000:.3f} ns, macros {macros * 1e3:.2f} mW left out")
    idle, full = powers["idle"][0], powers["full"][0]
    if full <= 0:
        raise CheckError(f"full-run power is {full} W")
    ratio = 100 * idle / full
    verdict = "passed" if ratio <= args.limit else "FAILED"
    if ratio > args.limit:
        print(f"FAIL: idle power is {ratio:.1f}% of full power, above {args.limit:g}%")
    print(f"power-ratio: {verdict}, idle {idle * 1e3:.3f} mW / full {full * 1e3:.3f} mW = {ratio:.1f}% "
          f"(limit {args.limit:g}%), typical corner, {source}")
    return 0 if verdict == "passed" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, NetlistError, CheckError) as error:
        print(f"FAIL: {error}")
        print("power-ratio: FAILED")
        sys.exit(1)
