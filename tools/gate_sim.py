#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys

SIMULATOR = ["poppy", "sim"]
THREADS = "4"


def main():
    parser = argparse.ArgumentParser(
        description="Compile and run a gate-level simulation with the cells' timing off. "
        "The run is four-state from unknown, unless --random-start gives every cell register a random start.",
        epilog="Exit 0 when the run finished without an error, or stopped at --stop-ps as asked.")
    parser.add_argument("items", nargs="+", help="source files and +plusargs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--log", required=True, help="file for everything the run prints")
    parser.add_argument("--include", action="append", default=[], help="include folder")
    parser.add_argument("--random-start", type=int, metavar="SEED", help="random start of every cell register")
    parser.add_argument("--saif", help="write the switching activity of --saif-scope from --saif-from-ps on")
    parser.add_argument("--saif-scope", help="instance path, with dots")
    parser.add_argument("--saif-from-ps", type=int, default=0)
    parser.add_argument("--stop-ps", type=int, help="end the run at this time")
    parser.add_argument("--wall", type=int, default=600, help="seconds before the run is killed")
    args = parser.parse_intermixed_args()

    command = SIMULATOR + [item for item in args.items if not item.startswith("+")]
    command += ["--top", args.top, "-nospecify", "--threads", THREADS]
    for folder in args.include:
        command += ["-I", folder]
    if args.random_start is not None:
        command += ["-initreg", f"random:{args.random_start}"]
    if args.saif:
        if not args.saif_scope:
            parser.error("--saif needs --saif-scope")
        command += ["--activity", args.saif, "--activity-scope", args.saif_scope,
                    "--activity-from", str(args.saif_from_ps)]
    if args.stop_ps is not None:
        command += ["-timeout", str(args.stop_ps)]
    status = args.log + ".status"
    command += ["--status", status, "--status-ended"]
    command += [item for item in args.items if item.startswith("+")]

    if os.path.exists(status):
        os.remove(status)
    with open(args.log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.wall)
        except subprocess.TimeoutExpired:
            log.write(f"killed after {args.wall} s\n")
            return 124

    # The status file reads 'stopped 0' and 'timeout T' after a run that reached its time limit,
    # where T is the time of the last event before the limit. Where the clock's edges do not fall
    # on whole nanoseconds (0.833 ns), T lies up to one half period short of the limit.
    try:
        with open(status) as handle:
            lines = handle.read().split("\n")
    except OSError:
        lines = []
    if result.returncode != 0 and args.stop_ps is not None and len(lines) > 1:
        ended = lines[1].split()
        if lines[0].strip() == "stopped 0" and len(ended) == 2 and ended[0] == "timeout" and ended[1].isdigit() \
                and args.stop_ps - 1000 < int(ended[1]) <= args.stop_ps:
            return 0
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
