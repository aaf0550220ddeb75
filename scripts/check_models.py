#!/usr/bin/env python3

import argparse
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from top_wrapper import WrapperError, port_declarations, wrapper_text

# A model that is optimistic can hide a miss at the top, so it may differ by half the block's 10 ps
# hold margin. A pessimistic one only costs the top margin, and may differ by 2% of the core period
# (17.8 ps at 888 ps, 16.7 ps for the 1.2 GHz grade).
OPTIMISTIC_PS = 5.0
PESSIMISTIC_PS = 17.8

WRAPPER = "model_top"
INSTANCE = "u_block"
COMMANDS_KEPT = {"create_clock", "set_propagated_clock", "set_load", "set_timing_derate",
                 "set_max_delay", "set_false_path"}
COMMANDS_DROPPED = {"current_design", "set_clock_uncertainty"}

# Interfaces, each with its mode and a test on port bits as (name, index)
INTERFACES = [
    ("core reset", "func", lambda name, bit: name == "rst_n"),
    ("setup stream", "func", lambda name, bit: name.startswith("tri_")),
    ("drain lane 0", "func", lambda name, bit: lane_bit(name, bit) == 0),
    ("drain lane 1", "func", lambda name, bit: lane_bit(name, bit) == 1),
    ("drn_rsp_ready", "func", lambda name, bit: name == "drn_rsp_ready"),
    ("register port", "func", lambda name, bit: name.startswith("reg_") and name != "reg_clk"),
    ("scan", "shift", lambda name, bit: name in ("scan_in", "scan_out")),
]
LANE_WIDTH = {"drn_req_tile": 8, "drn_rsp_tile": 8, "drn_rsp_entry": 64}
FIGURES = {"input": ("setup", "hold"), "output": ("clock to output max", "clock to output min")}


class ModelError(Exception):
    pass


def lane_bit(name, bit):
    """Drain lane of a port bit other than drn_rsp_ready, or None."""
    if not name.startswith("drn_") or name == "drn_rsp_ready":
        return None
    return bit // LANE_WIDTH.get(name, 1)


def port_bits(ports):
    """Each port bit as (name, index, label, direction)."""
    bits = []
    for direction, high, low, name in ports:
        if high is None:
            bits.append((name, 0, name, direction))
        else:
            bits += [(name, bit, f"{name}[{bit}]", direction) for bit in range(min(high, low), max(high, low) + 1)]
    return bits


# CONSTRAINTS
def sdc_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def comparison_sdc(path):
    """The mode's constraints with every port delay at zero against its clock and no
    uncertainty, so that a figure is read straight from slack. The clock ports get
    no driving cell, and the derates stay, as the top applies them to the model's
    delay arcs."""
    commands = sdc_commands(path)
    clock_ports = set()
    for command in commands:
        if command.startswith("create_clock"):
            clock_ports.update(name for names in re.findall(r"get_ports (\{[^}]*\}|[^\s\]]+)", command)
                               for name in names.strip("{}").split())
    lines = []
    delays = {}
    for command in commands:
        word = command.split()[0]
        ports = re.search(r"\[get_ports (\{[^}]*\}|[^\s\]]+)\]\s*$", command)
        names = set(ports.group(1).strip("{}").split()) if ports else set()
        if word in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{?(\w+)\}?\]", command)
            if not clock or not ports:
                raise ModelError(f"{path}: unparsed line: {command[:100]}")
            for port in names:
                delays[(word, port)] = clock.group(1)
        elif word == "set_driving_cell":
            if not ports:
                raise ModelError(f"{path}: unparsed line: {command[:100]}")
            if not names & clock_ports:
                lines.append(command)
        elif word == "set_case_analysis":
            # A clock gate whose SE is held at 1 passes no clock edge in OpenSTA, which
            # would leave the scan chains untimed, so shift is read with scan_en free.
            if not re.match(r"set_case_analysis 1\b", command):
                lines.append(command)
        elif word in COMMANDS_KEPT:
            lines.append(command)
        elif word not in COMMANDS_DROPPED:
            raise ModelError(f"{path}: no rule for {word}")
    if not delays:
        raise ModelError(f"{path}: no port delays")
    for (word, port), clock in sorted(delays.items()):
        lines.append(f"{word} 0 -clock {clock} [get_ports {{{port}}}]")
    return lines, {port: clock for (_, port), clock in delays.items()}


# SESSIONS
# A figure is read from the port's slack, with its delay at zero and no uncertainty:
# an input's setup is the period less setup slack and its hold is minus hold slack,
# an output's clock to output is the period less setup slack, or its hold slack.
# The worst port of each group is then traced, to show that its path starts and
# ends on the port's own clock.
FIGURE_PROCS = r"""
proc port_figures {direction port clock} {
  set pin [get_ports $port]
  set period [get_property [get_clocks $clock] period]
  set late [get_property $pin slack_max]
  set early [get_property $pin slack_min]
  if {$direction eq "input"} {
    set names {setup hold}
    set values [list [expr {$period - $late}] [expr {-$early}]]
  } else {
    set names {{clock to output max} {clock to output min}}
    set values [list [expr {$period - $late}] $early]
  }
  set figures {}
  foreach name $names value $values slack [list $late $early] {
    lappend figures $name [expr {abs($slack) > 1e6 ? "none" : $value}]
  }
  return $figures
}

proc trace_port {direction port figure} {
  set kind [expr {$figure in {hold {clock to output min}} ? "min" : "max"}]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $side [get_ports $port] -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  set clocks {none none}
  set srams 0
  if {[llength $ends] == 1} {
    set end [lindex $ends 0]
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $end $property]
      lappend clocks [expr {$clock eq "" ? "none" : [get_name $clock]}]
    }
    foreach point [get_property $end points] {
      set cells [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cells] && [string match fakeram* [get_property [lindex $cells 0] ref_name]]} {
        incr srams
      }
    }
  }
  puts "TRACE $port {$figure} $clocks $srams"
}

proc group_figures {direction members} {
  set worst {}
  foreach member $members {
    lassign $member port clock
    foreach {name value} [port_figures $direction $port $clock] {
      puts "FIGURE $port {$name} $value"
      if {$value eq "none"} continue
      if {[dict exists $worst $name]} {
        set best [lindex [dict get $worst $name] 1]
        if {$name eq "clock to output min" ? $value >= $best : $value <= $best} continue
      }
      dict set worst $name [list $port $value]
    }
  }
  dict for {name entry} $worst {
    trace_port $direction [lindex $entry 0] $name
  }
}
"""


def session_script(setup, sdc_lines, groups, clocks):
    lines = list(setup) + sdc_lines + [FIGURE_PROCS]
    for direction, labels in groups:
        members = " ".join(f"{{{{{label}}} {clocks[label]}}}" for label in labels)
        lines.append(f"group_figures {direction} {{{members}}}")
    body = "\n".join(lines)
    return ("if {[catch {\n" + body + "\n} error]} {\n  puts \"ERROR: $error\"\n  exit 1\n}\n"
            "puts \"SESSION DONE\"\nexit 0\n")


def run_session(sta, name, script, work):
    """Figures as {(port, figure): value or None} and traces as {(port, figure): (start clock, end clock)}."""
    path = Path(work) / f"{name}.tcl"
    path.write_text(script)
    result = subprocess.run(shlex.split(sta) + ["-no_init", "-no_splash", "-exit", str(path)],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    (Path(work) / f"{name}.log").write_text(output)
    if result.returncode != 0 or "SESSION DONE" not in output:
        problems = [line for line in output.splitlines() if "rror" in line][:3]
        raise ModelError(f"{name}: timing session failed (exit {result.returncode}): {' | '.join(problems)}")
    figures, traces = {}, {}
    for line in output.splitlines():
        match = re.match(r"(FIGURE|TRACE) (\S+) \{([^}]*)\} (.*)$", line)
        if not match:
            continue
        kind, port, figure, rest = match.groups()
        if kind == "FIGURE":
            figures[(port, figure)] = None if rest == "none" else float(rest)
        else:
            words = rest.split()
            traces[(port, figure)] = (words[0], words[1], words[2] != "0")
    return figures, traces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, help="RTL file of the top module")
    parser.add_argument("--netlist", required=True, help="final netlist, timed flat")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIBERTY"),
                        help="a corner and the cell libraries that time the netlist there")
    parser.add_argument("--sta", default="sta", help="timing command, one thread a session")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once")
    parser.add_argument("--pessimistic-ps", type=float, default=PESSIMISTIC_PS,
                        help="largest pessimistic difference, 2%% of the core period")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--report", help="table, written only if the check passes")
    args = parser.parse_args()

    views, top = args.views, args.top
    pessimistic = args.pessimistic_ps
    corners = {entry[0]: entry[1:] for entry in args.corner}
    args.work.mkdir(parents=True, exist_ok=True)
    ports = port_declarations(args.rtl, top)
    wrapper = args.work / f"{WRAPPER}.v"
    wrapper.write_text(wrapper_text(ports, top, WRAPPER, INSTANCE,
                                    f"scripts/check_models.py writes this file from the ports of {top}."))

    bits = port_bits(ports)
    groups = {}
    for name, index, label, direction in bits:
        for interface, mode, test in INTERFACES:
            if test(name, index):
                groups.setdefault((interface, mode, direction), []).append(label)
    modes = sorted({mode for interface, mode, _ in groups})

    # Each corner and view in a session of its own, with one corner loaded
    jobs = {}
    clocks = {}
    for mode in modes:
        mode_sdc = views / f"{top}_{mode}.sdc"
        sdc_lines, mode_clocks = comparison_sdc(mode_sdc)
        selected = [(direction, labels) for (_, group_mode, direction), labels in groups.items() if group_mode == mode]
        unclocked = [label for _, labels in selected for label in labels if label not in mode_clocks]
        if unclocked:
            raise ModelError(f"{mode_sdc}: no port delay on {' '.join(unclocked[:5])}")
        clocks.update({label: mode_clocks[label] for _, labels in selected for label in labels})
        for corner, libraries in corners.items():
            cells = [f"read_liberty {library}" for library in libraries]
            flat = cells + [f"read_verilog {args.netlist}", f"link_design {top}",
                            f"read_spef {views / f'{top}_{corner}.spef'}"]
            model = [f"read_liberty {views / f'{top}_{corner}.lib'}"] + cells
            model += [f"read_verilog {wrapper}", f"link_design {WRAPPER}"]
            jobs[("flat", corner, mode)] = session_script(flat, sdc_lines, selected, mode_clocks)
            jobs[("model", corner, mode)] = session_script(model, sdc_lines, selected, mode_clocks)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(run_session, args.sta, "_".join(key), script, args.work)
                   for key, script in jobs.items()}
        results = {key: future.result() for key, future in futures.items()}

    # Every port within the bound, and the worst port of each group in flat timing shown
    rows = []
    failures = []
    for (interface, mode, direction), labels in groups.items():
        for corner in corners:
            (flat, flat_traces), (model, model_traces) = results[("flat", corner, mode)], results[("model", corner, mode)]
            for view, traces in (("flat", flat_traces), ("model", model_traces)):
                for (port, figure), trace in traces.items():
                    if port in labels and trace[:2] != (clocks[port], clocks[port]):
                        failures.append(f"{interface}, {corner}: the {view} {figure} path of {port} runs "
                                        f"from {trace[0]} to {trace[1]}, not on {clocks[port]}")
            for figure in FIGURES[direction]:
                unread = [label for label in labels if flat.get((label, figure)) is None or model.get((label, figure)) is None]
                failures += [f"{interface}, {corner}: {figure} of {label} unread" for label in unread]
                read = [label for label in labels if label not in unread]
                if not read:
                    continue
                differences = {label: model[(label, figure)] - flat[(label, figure)] for label in read}
                # Positive is pessimistic: a later setup, hold or latest output, or an earlier earliest output.
                sign = -1 if figure == "clock to output min" else 1
                beyond = [label for label in read
                          if not -OPTIMISTIC_PS <= sign * differences[label] <= pessimistic]
                failures += [f"{interface}, {corner}: {figure} of {label} is {model[(label, figure)]:.1f} ps in the model "
                             f"and {flat[(label, figure)]:.1f} ps flat" for label in beyond]
                pick = min if figure == "clock to output min" else max
                worst = pick(read, key=lambda label: flat[(label, figure)])
                largest = max(read, key=lambda label: abs(differences[label]))
                through = flat_traces.get((worst, figure), (None, None, True))[2]
                rows.append((interface, corner, figure, worst, f"{model[(worst, figure)]:.1f}", f"{flat[(worst, figure)]:.1f}",
                             f"{differences[worst]:+.1f}", f"{differences[largest]:+.1f}", "yes" if through else "no"))

    header = ("interface", "corner", "figure", "worst port", "model ps", "flat ps", "difference", "largest", "SRAM")
    table = [header] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    text = "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table)
    text += (f"\nbound: {OPTIMISTIC_PS:.1f} ps optimistic and {pessimistic:.1f} ps pessimistic on every port; "
             "largest: the largest difference in the group; "
             "SRAM: the worst flat path passes an SRAM")
    print(text)
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    print("timing model check: " + ("FAILED" if failures else "passed"))
    if not failures and args.report:
        Path(args.report).write_text(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ModelError, WrapperError) as error:
        print(f"FAIL: {error}")
        print("timing model check: FAILED")
        sys.exit(1)
