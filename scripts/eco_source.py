#!/usr/bin/env python3
"""Copy the released sources, apply the ECO patches to the copy and write its design file and file list."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "tests", "model")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--patch", type=Path, action="append", required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder of the patched copy, relative to the project")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="another period for a clock of the design file, as for a speed grade")
    parser.add_argument("--flow", nargs=2, metavar=("CONFIG", "SDC"), help="a speed grade's flow settings and constraints")
    args = parser.parse_args()

    source = args.out / "src"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)

    # COPY AND PATCH
    for folder in COPIED:
        shutil.copytree(folder, source / folder, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", str(source), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            sys.exit(f"eco source: {patch} does not apply\n{result.stderr}")
    rejects = list(source.rglob("*.rej"))
    if rejects:
        sys.exit(f"eco source: rejected hunks in {rejects[0]}")

    # CASES
    # The bench's cases are generated from the model, so they are written again from the patched generator.
    cases = source / "tests" / "cases"
    shutil.rmtree(cases)
    subprocess.run([sys.executable, str(source / "tests" / "gen_cases.py"), "--out", str(cases)], check=True)

    # DESIGN FILE AND FILE LIST
    def moved(path):
        head = Path(path).parts[0]
        return str(source / path) if head in COPIED else path

    design = json.loads(args.design.read_text())
    for setting in args.period:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"eco source: no single clock {port} for --period {setting}")
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)
    if args.flow:
        design["flow"] = {"config": args.flow[0], "sdc": [args.flow[1]]}
    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]

    # The bench reads its cases from the working folder unless a run names the patched ones.
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    design["model"] = moved(design["model"])
    (args.out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    listed = (source / "rtl" / "files.f").read_text().split()
    (args.out / "files.f").write_text("".join(f"{moved(path)}\n" for path in listed))
    print(f"eco source: {len(args.patch)} patches applied in {source}")


if __name__ == "__main__":
    main()
