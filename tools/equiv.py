#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "uakari_crw"
CLOCKS = ["clk", "reg_clk"]
SCAN_OUTPUTS = "scan_out"
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def read_list(path):
    words = []
    with open(path) as handle:
        for line in handle:
            word = os.path.expandvars(line.strip())
            if not word or word.startswith(("#", "//")):
                continue
            if not os.path.isabs(word):
                beside_root = os.path.join(ROOT, word)
                word = beside_root if os.path.exists(beside_root) else os.path.join(os.path.dirname(path), word)
            words.append(word)
    return words


def without_scan_outputs(text):
    header = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        raise ValueError(f"no module {TOP}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUTPUTS not in ports:
        raise ValueError(f"{TOP} has no port {SCAN_OUTPUTS}")
    kept = ", ".join(port for port in ports if port != SCAN_OUTPUTS)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?\[[^\]]*\])?\s+" + SCAN_OUTPUTS + r"\s*;", re.MULTILINE)
    text, count = declaration.subn(r"\1wire\2 " + SCAN_OUTPUTS + ";", text, count=1)
    if count != 1:
        raise ValueError(f"no output declaration of {SCAN_OUTPUTS}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist of uakari_crw equal to its RTL.")
    parser.add_argument("netlist")
    parser.add_argument("work", help="folder for the job; its inputs go one folder below")
    parser.add_argument("--stages", help="stages of the synthesis run (default: stages beside the netlist)")
    parser.add_argument("--files", default=os.path.join(ROOT, "rtl", "files.f"), help="RTL file list")
    parser.add_argument("--wall", type=int, default=3600, help="time budget in seconds")
    parser.add_argument("--register", action="append", default=[], metavar="INSTANCE=REGISTER",
                        help="a flop of the netlist, such as a spare taken by an ECO, that holds this RTL register")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    stages = args.stages or os.path.join(os.path.dirname(os.path.abspath(args.netlist)), "stages")
    if os.path.isdir(inputs):
        shutil.rmtree(inputs)
    os.makedirs(inputs)

    # REFERENCE
    liberty = read_list(os.path.join(ROOT, "tools", "liberty.f"))
    reference = [
        "gatesyn", "ref", "--top", TOP, "--remove-port", SCAN_OUTPUTS, "--threads", "4",
        "-o", "in/ref.v", "--findings", "in/ref.findings",
    ]
    for library in liberty:
        reference += ["--lib", library]
    subprocess.run(reference + read_list(args.files), cwd=work, check=True)

    # The RTL leaves x where a value is free, so the netlist may take any value there.
    with open(os.path.join(inputs, "ref.findings")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    golden_x = "dont_care" if kinds & X_FINDINGS else "free"

    # CANDIDATE
    with open(args.netlist) as handle:
        netlist = without_scan_outputs(handle.read())

    # A spare flop keeps its layout name, so it takes the name that synthesis gives its register here.
    # Without it the search had not paired the register after 13 minutes.
    with open(os.path.join(os.path.dirname(os.path.abspath(stages)), TOP + ".v")) as handle:
        synthesized = handle.read()
    for pair in args.register:
        instance, _, register = pair.partition("=")
        names = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S+)\s", synthesized)))
        if len(names) != 1:
            raise SystemExit(f"equivalence: register {register} is {len(names)} flops of the synthesized netlist, not one")
        netlist, count = re.subn(r"(?m)^(\s*\w+\s+)" + re.escape(instance) + r"(\s)", r"\g<1>\\" + names[0] + r" \2", netlist)
        if count != 1:
            raise SystemExit(f"equivalence: {count} instances named {instance} in the netlist, not one")
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)
    shutil.copytree(stages, os.path.join(inputs, "stages"))

    # JOB
    # Two asynchronous clocks need control_rule off; crossings are judged by sign-off.
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(liberty)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        "threads: 4",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Only exit 0 is a proof: 2 is no answer, which a real difference can give too.
    with open(os.path.join(work, "eqcheck.out"), "w") as output:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=output, stderr=subprocess.STDOUT)
    # The verdict is printed without the tool's name or words, which stay in the work folder.
    if result.returncode == 0:
        print("equivalence: PASS, proved")
    else:
        print(f"equivalence: FAIL, not proved (exit {result.returncode}), see {work}")
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
