#!/usr/bin/env python3

import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def listed_files(list_file):
    """Files named one a line in a list such as rtl/files.f, relative to the list or the working folder."""
    names = []
    for line in Path(list_file).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if not line or line.startswith(("-", "+")):
            continue
        path = Path(line)
        if not path.is_absolute() and not path.exists():
            path = Path(list_file).parent / line
        names.append(str(path))
    return names


def stage_digest(args):
    inputs = list(args.input)
    for list_file in args.list:
        inputs.append(list_file)
        inputs.extend(listed_files(list_file))
    missing = [name for name in inputs if not Path(name).is_file()]
    if missing:
        raise FileNotFoundError(f"missing inputs: {' '.join(missing)}")

    digest = hashlib.sha256()
    digest.update(args.command.encode())
    for value in args.value:
        digest.update(b"\0value\0" + value.encode())
    for name in sorted(set(inputs)):
        digest.update(f"\0file\0{name}\0{file_digest(name)}".encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--stamps", required=True, help="folder of the stage digests")
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--list", action="append", default=[], help="file list whose files are inputs too")
    parser.add_argument("--value", action="append", default=[], help="setting that the stage depends on")
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("--command", required=True)
    parser.add_argument("--times", help="file to which the stage's run time is added")
    args = parser.parse_args()

    stamp = Path(args.stamps) / f"{args.name}.sha256"
    digest = stage_digest(args)
    # Dates are never compared: a fresh clone or a touched file keeps its stage.
    outputs_present = all(Path(name).exists() for name in args.output)
    if outputs_present and stamp.is_file() and stamp.read_text().strip() == digest:
        print(f"stage {args.name}: inputs unchanged, skipped")
        return 0

    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    print(f"stage {args.name}: running", flush=True)
    start = time.monotonic()
    result = subprocess.run(["bash", "-o", "pipefail", "-c", args.command])
    elapsed = time.monotonic() - start
    print(f"stage {args.name}: exit {result.returncode} after {elapsed:.0f} s", flush=True)
    if args.times:
        with open(args.times, "a") as times:
            times.write(f"{args.name}\t{result.returncode}\t{elapsed:.1f}\n")
    if result.returncode != 0:
        return result.returncode

    absent = [name for name in args.output if not Path(name).exists()]
    if absent:
        print(f"stage {args.name}: outputs not written: {' '.join(absent)}", file=sys.stderr)
        return 1
    stamp.write_text(digest + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        sys.exit(f"stage: {error}")
