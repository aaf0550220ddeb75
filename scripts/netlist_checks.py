#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_level import (Netlist, NetlistError, bench_errors, bench_passed, flop_output,  # noqa: E402
                        origin_probe, simulate, simulation_files, verilog_name)

ROOT = Path(__file__).resolve().parent.parent
BENCH = "netlist_tb.sv"
TOP = "netlist_tb"

# NAME PATTERNS
# The queue banks are the fakeram_256x64 instances under u_bank0 to u_bank3.
BANK_MACRO = re.compile(r"^u_bank(\d)\.(.*\.)?u_macro$")
# Clock gates of the window pipeline and the stall copy that each one follows. The sideband
# of the array rides with quadrant 0's copy.
STALL_GATES = [
    (re.compile(r"^u_stepper\.u_gate_(walk|issue|control|window)\."), "stall_stepper"),
    (re.compile(r"^u_array\.g_quadrant\[(\d)\]\."), r"stall_array[\1]"),
    (re.compile(r"^u_array\.u_gate_(control|sideband|output)\."), "stall_array[0]"),
    (re.compile(r"^u_merge\.u_gate_"), "stall_merge"),
]
STALL_COPY_UNIT = "u_writer."
# Registers that must hold in a stalled cycle: the stepper's walk state, broadcast, issue and
# window registers, everything in the evaluator array and the merge output.
STAGE_FLOPS = re.compile(r"^(u_stepper\.(walk_pointer|fresh|column|row|broadcast_|issue_|window_)|u_array\.|u_merge\.)")
CLOCK_GATE = r"^ICG"
FLOP = r"^(SDF|DFF)"

# Reset orders: the register port out of reset before the core, and the core first, as the
# functional testbench releases them, each reset held longer than two cycles of its clock. The
# scan exit shifts unknown data and then gives the documented order at its minimum: both resets
# low until four clk edges have sampled rst_n low and three more reg_clk edges have passed. The
# stale handshake that this order clears matters most at a slow clk, so it also runs at 100 ns.
RESET_ORDERS = {
    "register port first": ["+core_reset=24", "+register_reset=3"],
    "core first": ["+core_reset=4", "+register_reset=3"],
    "scan exit": ["+shift=100", "+core_reset=0", "+register_reset=0"],
    "scan exit at clk 100 ns": ["+shift=100", "+core_reset=0", "+register_reset=0", "+core_period=100"],
}


class CheckError(Exception):
    pass


def bank_probes(netlist):
    banks = {}
    for name in netlist.matching(BANK_MACRO.pattern, r"^fakeram"):
        banks[int(BANK_MACRO.match(name).group(1))] = name
    if sorted(banks) != [0, 1, 2, 3]:
        raise CheckError(f"queue bank macros not found by {BANK_MACRO.pattern}: {sorted(banks.values())}")
    return [f"dut.{verilog_name(banks[bank])}.ce_in & dut.{verilog_name(banks[bank])}.we_in" for bank in range(4)]


def stall_gates(netlist):
    """Clock gates of the window pipeline, each with its stall copy flop."""
    copies = {}
    gates = []
    for name in netlist.matching(r".", CLOCK_GATE):
        for pattern, copy in STALL_GATES:
            match = pattern.match(name)
            if not match:
                continue
            copy = match.expand(copy)
            if copy not in copies:
                found = netlist.matching("^" + re.escape(STALL_COPY_UNIT + copy) + r"(\$|$)", FLOP)
                if len(found) != 1:
                    raise CheckError(f"stall copy {copy}: {len(found)} flops found")
                copies[copy] = found[0]
            gates.append((name, copies[copy]))
            break
    if not gates:
        raise CheckError("no clock gate of the window pipeline found")
    return gates


def unwatched_stage_flops(netlist, gates):
    """Stage registers whose clock does not come from a watched gate, through buffers."""
    watched = {gate for gate, _ in gates}
    unwatched = []
    stage = netlist.matching(STAGE_FLOPS.pattern, FLOP)
    for flop in stage:
        source, net = netlist.source(netlist.net(flop, "CLK"))
        if source not in watched:
            unwatched.append((flop, source or f"net {net}"))
    return len(stage), unwatched


def write_probes(netlist, path):
    banks = bank_probes(netlist)
    gates = stall_gates(netlist)
    lines = ["// Written by scripts/netlist_checks.py for " + Path(netlist.path).name + ".",
             f"localparam int BANKS = {len(banks)};", "wire [BANKS-1:0] bank_write;"]
    lines += [f"assign bank_write[{index}] = {probe};" for index, probe in enumerate(banks)]
    lines += [f"localparam int STALL_GATES = {len(gates)};",
              "localparam string STALL_GATE_NAME [STALL_GATES] = '{",
              ",\n".join(f'  "{gate}"' for gate, _ in gates),
              "};",
              "wire [STALL_GATES-1:0] stall_gate_clock;",
              "wire [STALL_GATES-1:0] stall_gate_copy;"]
    for index, (gate, copy) in enumerate(gates):
        lines.append(f"assign stall_gate_clock[{index}] = dut.{verilog_name(gate)}.GCLK;")
        lines.append(f"assign stall_gate_copy[{index}] = {flop_output(netlist, copy)};")
    lines += origin_probe(netlist)
    Path(path).write_text("\n".join(lines) + "\n")
    return gates


def run(args, plusargs, name):
    work = Path(args.work)
    if args.core_period and not any(word.startswith("+core_period=") for word in plusargs):
        plusargs = plusargs + [f"+core_period={args.core_period}"]
    return simulate(args.simulator, args.files, TOP, work / f"{name}.log", plusargs, ["--include", str(work)],
                    bench_dir=args.bench_dir)


def xprop(args):
    failures = []
    notes = []
    for order, plusargs in RESET_ORDERS.items():
        # With the core out of reset first, a request flop of the register port that is not yet reset can
        # reach the core and write ORIGIN (seen from random starts), so ORIGIN is reported there, not checked.
        origin = ["+origin_check=0"] if order == "core first" else []
        log_name = "xprop_" + order.replace(" ", "_")
        code, lines = run(args, ["+test=xprop"] + plusargs + origin, log_name)
        for line in lines:
            if line.startswith(("first name", "STATUS reads", "ORIGIN reads", "core origin")):
                print(f"  {order}: {line}")
            if line.startswith("ORIGIN reads") and "x" in line.split()[2]:
                notes.append(f"ORIGIN unknown after the {order} reset until written")
        if not bench_passed(code, lines):
            errors = bench_errors(lines) or [f"run failed, see {args.work}/{log_name}.log"]
            failures.append(f"{order}: " + "; ".join(errors))
        elif not origin and not any(line.startswith("core origin: 00000000") for line in lines):
            failures.append(f"{order}: the bench did not report the core's origin")
    return failures, ", ".join([f"{len(RESET_ORDERS)} reset orders"] + notes)


def bounds(args):
    failures = []
    stage_count, unwatched = unwatched_stage_flops(args.netlist, args.gates)
    for flop, source in unwatched[:5]:
        failures.append(f"stage register {flop} is clocked from {source}, not from a watched clock gate")
    if unwatched:
        failures.append(f"{len(unwatched)} of {stage_count} stage registers are not behind a watched clock gate")

    code, lines = run(args, ["+test=bounds", "+core_reset=24", "+register_reset=3",
                             f"+latency_limit={args.latency_limit}"], "bounds")
    summary = [line for line in lines if line.startswith(("latency:", "stall:"))]
    for line in summary:
        print(f"  {line}")
    if not bench_passed(code, lines):
        failures.append("; ".join(bench_errors(lines)) or f"run failed, see {args.work}/bounds.log")
    latency = re.search(r"(\d+) edges after acceptance", " ".join(summary))
    detail = f"latency {latency.group(1)} edges (limit {args.latency_limit})" if latency else "latency not reported"
    return failures, f"{detail}, {len(args.gates)} gates over {stage_count} stage registers"


def main():
    parser = argparse.ArgumentParser(description="Four-state checks of a netlist from unknown state: reset and "
                                     "X propagation (xprop), or latency and stall hold (bounds).")
    parser.add_argument("check", choices=["xprop", "bounds"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench-dir", type=Path, default=ROOT / "tb", help="folder of the testbenches")
    parser.add_argument("--work", required=True, help="folder for the simulation copy, probes and logs")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="gate-level simulation command")
    parser.add_argument("--latency-limit", type=int, default=14, help="clock edges from acceptance to the last write")
    parser.add_argument("--core-period", help="clk period in ns where the bench's 0.888 is not the grade's")
    args = parser.parse_args()

    Path(args.work).mkdir(parents=True, exist_ok=True)
    args.netlist = Netlist(args.netlist)
    args.gates = write_probes(args.netlist, Path(args.work) / "netlist_probes.svh")
    args.files = simulation_files(args.netlist, args.work, args.models) + [str(args.bench_dir / BENCH)]
    failures, detail = xprop(args) if args.check == "xprop" else bounds(args)
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{args.check}: " + ("FAILED" if failures else "passed") + f", {detail}")
    return 1 if failures else 0


if __name__ == "__main__":
    check = sys.argv[1] if len(sys.argv) > 1 and sys.argv[1] in ("xprop", "bounds") else "netlist check"
    try:
        sys.exit(main())
    except (OSError, NetlistError, CheckError) as error:
        print(f"FAIL: {error}")
        print(f"{check}: FAILED")
        sys.exit(1)
