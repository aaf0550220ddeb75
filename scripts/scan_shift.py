#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_level import (Netlist, NetlistError, bench_errors, bench_passed, simulate,  # noqa: E402
                        simulation_files, verilog_name)

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan_shift_tb.sv"
TOP = "scan_shift_tb"
SCAN_FLOP = r"^SDF"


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
    unlisted = [name for name in netlist.matching(r".", SCAN_FLOP) if name not in listed]
    if unlisted:
        raise CheckError(f"{len(unlisted)} scan flops are on no chain of the file, such as {unlisted[0]}")


def write_chain_include(chains, path):
    flops = [(chain, position, instance) for chain, instances in enumerate(chains)
             for position, instance in enumerate(instances)]
    lines = [f"localparam int CHAINS = {len(chains)};",
             "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(chain)) for chain in chains) + "};",
             f"localparam int FLOPS = {len(flops)};",
             "localparam int FLOP_CHAIN [FLOPS] = '{" + ", ".join(str(chain) for chain, _, _ in flops) + "};",
             "localparam int FLOP_POSITION [FLOPS] = '{" + ", ".join(str(position) for _, position, _ in flops) + "};",
             "wire [FLOPS-1:0] flop_state;"]
    for index, (_, _, instance) in enumerate(flops):
        lines.append(f"assign flop_state[{index}] = dut.{verilog_name(instance)}.QN;")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist in a "
                                     "four-state simulation and check each scan output and scan flop.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file: chain, position, clock, instance")
    parser.add_argument("--work", required=True, help="folder for the simulation copy, include and log")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="gate-level simulation command")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    netlist = Netlist(args.netlist)
    check_structure(netlist, chains)
    write_chain_include(chains, work / "scan_chains.svh")
    files = simulation_files(netlist, work, args.models) + [str(BENCH)]

    code, lines = simulate(args.simulator, files, TOP, work / "scan_shift.log", options=["--include", str(work)])
    lengths = [len(chain) for chain in chains]
    detail = f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all"
    if not bench_passed(code, lines):
        for error in bench_errors(lines) or [f"run failed, see {work / 'scan_shift.log'}"]:
            print(f"FAIL: {error}")
        print(f"scan-sim: FAILED, {detail}")
        return 1
    print(f"scan-sim: passed, {detail}, shifted at 5.0 ns on both clocks")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, NetlistError, CheckError) as error:
        print(f"FAIL: {error}")
        print("scan-sim: FAILED")
        sys.exit(1)
