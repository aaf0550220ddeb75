#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_level import (Netlist, NetlistError, bench_errors, bench_passed, origin_probe,  # noqa: E402
                        register_flops, simulate, simulation_files, verilog_name)

ROOT = Path(__file__).resolve().parent.parent
BENCH = "scan_shift_tb.sv"
TOP = "scan_shift_tb"
SCAN_FLOP = r"^SDF"

# Register port flops that the scan exit case loads with a pending ORIGIN write: bench name,
# RTL register and width.
PORT_FLOPS = [
    ("PORT_REQUEST", "u_regs.core_request", None),
    ("PORT_WRITE", "u_regs.op_write", None),
    ("PORT_ADDRESS", "u_regs.op_address", 4),
    ("PORT_DATA", "u_regs.op_data", 32),
    ("PORT_ACKNOWLEDGE_META", "u_regs.u_acknowledge_sync.meta", None),
    ("PORT_ACKNOWLEDGE_SYNC", "u_regs.u_acknowledge_sync.sync_out", None),
    ("PORT_RESET", "u_reset.reg_reset", None),
]
# Core flops that the documented exit loads with a stale handshake: a dropped request in the first stage of the
# request synchronizer, the acknowledge with read data that no access asked for, and a cancel return in its last
# cycle. Release 1.0 has no cancel synchronizer.
STALE_FLOPS = [
    ("CORE_REQUEST_META", "u_core_regs.u_request_sync.meta", None),
    ("CORE_REQUEST_SYNC", "u_core_regs.u_request_sync.sync_out", None),
    ("CORE_ACKNOWLEDGE", "u_core_regs.core_acknowledge", None),
    ("CORE_READ_DATA", "u_core_regs.core_read_data", 32),
]
CANCEL_FLOPS = [
    ("CORE_CANCEL_META", "u_core_regs.u_cancel_sync.meta", None),
    ("CORE_CANCEL_SYNC", "u_core_regs.u_cancel_sync.sync_out", None),
]
CANCEL_SYNCHRONIZER = r"^u_core_regs\.u_cancel_sync\."
# Reset orders after the shift: name, bench arguments and the outcome line that the bench prints. The stricter
# order after a shift is there for a slow core clock, so the documented order also runs at a clk period of 100 ns.
EXIT_ORDERS = [
    ("documented", ["+exit=documented"], "scan exit, documented reset order"),
    ("documented_slow", ["+exit=documented", "+core_period=100"], "scan exit, documented reset order"),
    ("together", ["+exit=together"], "scan exit, both resets together"),
]


SPARE = re.compile(r"^spare_")


class CheckError(Exception):
    pass


def read_chains(path):
    """Instances of every chain in shift order, from the tab-separated chain file."""
    chains = {}
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or not {"chain", "position", "instance"} <= set(rows[0]):
        raise CheckError(f"{path}: no chain, position and instance columns")
    for row in rows:
        chain, position = int(row["chain"]), int(row["position"])
        # The file escapes brackets as DEF does.
        chains.setdefault(chain, {})[position] = re.sub(r"\\(.)", r"\1", row["instance"])
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered from 0 without a gap")
    ordered = []
    for chain in sorted(chains):
        positions = chains[chain]
        if sorted(positions) != list(range(len(positions))):
            raise CheckError(f"{path}: chain {chain} has a gap in its positions")
        ordered.append([positions[position] for position in range(len(positions))])
    return ordered


def check_structure(netlist, chains):
    ports = len([port for port in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", port)])
    if ports != len(chains):
        raise CheckError(f"the netlist has {ports} scan inputs for {len(chains)} chains in the file")
    listed = set()
    for chain, instances in enumerate(chains):
        for position, instance in enumerate(instances):
            if instance not in netlist.instances:
                raise CheckError(f"chain {chain} position {position}: no instance {instance} in the netlist")
            if not re.match(SCAN_FLOP, netlist.cell(instance)):
                raise CheckError(f"chain {chain} position {position}: {instance} is a {netlist.cell(instance)}")
            listed.add(instance)
    # Spare flops wait for a metal-only ECO with every input tied, off the chains.
    unlisted = [name for name in netlist.matching(r".", SCAN_FLOP) if name not in listed and not SPARE.match(name)]
    if unlisted:
        raise CheckError(f"{len(unlisted)} scan flops are on no chain of the file, such as {unlisted[0]}")


def port_positions(chains):
    """Chain of the register port's flops, and the bench parameters that give their positions on it."""
    flops = {name: register_flops([instance for chain in chains for instance in chain], register, width)
             for name, register, width in PORT_FLOPS}
    chain = {index for index, instances in enumerate(chains) for instance in instances
             if instance in flops["PORT_REQUEST"]}
    if len(chain) != 1:
        raise CheckError(f"the port's request flop is on {len(chain)} chains")
    chain = chain.pop()
    positions = {instance: position for position, instance in enumerate(chains[chain])}
    lines = [f"localparam int PORT_CHAIN = {chain};"]
    for (name, _, width), instances in zip(PORT_FLOPS, flops.values()):
        missing = [instance for instance in instances if instance not in positions]
        if missing:
            raise CheckError(f"{missing[0]} is not on chain {chain} with the port's request flop")
        if width is None:
            lines.append(f"localparam int {name} = {positions[instances[0]]};")
        else:
            values = ", ".join(str(positions[instance]) for instance in instances)
            lines.append(f"localparam int {name} [{width}] = '{{{values}}};")
    return lines


def write_chain_include(netlist, chains, path):
    flops = [(chain, position, instance) for chain, instances in enumerate(chains)
             for position, instance in enumerate(instances)]
    lines = [f"// Written by scripts/scan_shift.py for {Path(netlist.path).name} and its chain file.",
             f"localparam int CHAINS = {len(chains)};",
             "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(chain)) for chain in chains) + "};",
             f"localparam int FLOPS = {len(flops)};",
             "localparam int FLOP_CHAIN [FLOPS] = '{" + ", ".join(str(chain) for chain, _, _ in flops) + "};",
             "localparam int FLOP_POSITION [FLOPS] = '{" + ", ".join(str(position) for _, position, _ in flops) + "};",
             "wire [FLOPS-1:0] flop_state;"]
    for index, (_, _, instance) in enumerate(flops):
        lines.append(f"assign flop_state[{index}] = dut.{verilog_name(instance)}.QN;")
    stale_lines, cancel = stale_flops(netlist, flops)
    lines += port_positions(chains) + stale_lines + origin_probe(netlist)
    Path(path).write_text("\n".join(lines) + "\n")
    return cancel


def stale_flops(netlist, flops):
    """Bench parameters that give the index of each flop of the stale handshake among the scan flops, and whether
    the netlist has the cancel synchronizers."""
    index = {instance: position for position, (_, _, instance) in enumerate(flops)}
    cancel = bool(netlist.matching(CANCEL_SYNCHRONIZER, r"^(SDF|DFF)"))
    lines = [f"localparam bit CANCEL_SYNCHRONIZERS = {int(cancel)};"]
    for name, register, width in STALE_FLOPS + CANCEL_FLOPS:
        if not cancel and (name, register, width) in CANCEL_FLOPS:
            lines.append(f"localparam int {name} = -1;")
            continue
        instances = register_flops(list(index), register, width)
        if width is None:
            lines.append(f"localparam int {name} = {index[instances[0]]};")
        else:
            lines.append(f"localparam int {name} [{width}] = '{{" + ", ".join(str(index[instance])
                                                                            for instance in instances) + "};")
    return lines, cancel


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist in a "
                                     "four-state simulation and check each scan output and scan flop, then leave "
                                     "shift mode with a pending ORIGIN write in the register port and reset in "
                                     "the documented order, also with a stale handshake in the core and at a slow "
                                     "core clock, and with both resets together.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench-dir", type=Path, default=ROOT / "tb", help="folder of the testbenches")
    parser.add_argument("--chains", required=True, help="chain file: chain, position, clock, instance")
    parser.add_argument("--work", required=True, help="folder for the simulation copy, include and log")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="gate-level simulation command")
    parser.add_argument("--cancel", action="store_true", help="the netlist must have the core's cancel synchronizer")
    parser.add_argument("--core-period", help="functional clk period in ns where the bench's 0.888 is not the grade's")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    netlist = Netlist(args.netlist)
    check_structure(netlist, chains)
    cancel = write_chain_include(netlist, chains, work / "scan_chains.svh")
    files = simulation_files(netlist, work, args.models) + [str(args.bench_dir / BENCH)]
    if args.cancel and not cancel:
        print("FAIL: no cancel synchronizer in the core (u_core_regs.u_cancel_sync), which this release has")
        print("scan-sim: FAILED")
        return 1
    if not cancel:
        print("  note: no cancel synchronizer in the core (u_core_regs.u_cancel_sync), so the documented exits "
              "preset no stale cancel return")

    failures = []
    for order, plusargs, heading in EXIT_ORDERS:
        if args.core_period and not any(word.startswith("+core_period=") for word in plusargs):
            plusargs = plusargs + [f"+core_period={args.core_period}"]
        log = work / f"scan_shift_{order}.log"
        code, lines = simulate(args.simulator, files, TOP, log, plusargs, ["--include", str(work)],
                               bench_dir=args.bench_dir)
        outcomes = [line for line in lines if line.startswith(heading)]
        for line in outcomes:
            print(f"  {line}")
        if not bench_passed(code, lines):
            failures += [f"{order}: {error}" for error in bench_errors(lines) or [f"run failed, see {log}"]]
        elif len(outcomes) != 1:
            failures.append(f"{order}: the bench printed no outcome of the scan exit, see {log}")
    lengths = [len(chain) for chain in chains]
    detail = f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all"
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"scan-sim: FAILED, {detail}")
        return 1
    stale = "a stale acknowledge and cancel return" if cancel else "a stale acknowledge, no cancel synchronizer"
    print(f"scan-sim: passed, {detail}, shifted at 5.0 ns on both clocks, after the scan exit in the documented "
          f"reset order at clk {args.core_period or '0.888'} and 100 ns ORIGIN kept its reset value and, with {stale} preset, the first "
          "read was answered after the core left reset with ORIGIN's reset value")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, NetlistError, CheckError) as error:
        print(f"FAIL: {error}")
        print("scan-sim: FAILED")
        sys.exit(1)
