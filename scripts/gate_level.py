import re
import shlex
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
FLAVOUR = re.compile(r"_ASAP7_75t_(?:SL|L)\b")
STATEMENT = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}


class NetlistError(Exception):
    pass


def bare(name):
    """Net or instance name without the escape of a Verilog identifier."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else re.sub(r"\s+", "", name)


def verilog_name(name):
    """Hierarchical-reference form of a netlist name."""
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


class Netlist:
    """Cells, pins and nets of a flat netlist as the layout flow writes it."""

    def __init__(self, path):
        self.path = str(path)
        self.text = Path(path).read_text()
        self.top = None
        self.ports = {}                      # port bit: direction
        self.instances = {}                  # name: (cell, {pin: [nets]})
        self.drivers = {}                    # net: (instance, pin)
        self.aliases = {}                    # assigned net: source net
        self._parse()

    def _parse(self):
        body = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*)\bendmodule\b", self.text, re.S)
        if not body:
            raise NetlistError(f"{self.path}: no module")
        self.top = body.group(1)
        for statement in body.group(3).split(";"):
            if not statement.strip():
                continue
            port = PORT.match(statement)
            if port:
                direction, high, low, name = port.groups()
                name = bare(name)
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases[bare(assign.group(1))] = bare(assign.group(2))
                continue
            match = STATEMENT.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name, pins = match.group(1), bare(match.group(2)), match.group(3)
            connections = {}
            for pin, expression in CONNECTION.findall(pins):
                expression = expression.strip()
                if expression.startswith("{"):
                    nets = [bare(part) for part in expression[1:-1].split(",")]
                else:
                    nets = [bare(expression)] if expression else []
                connections[pin] = nets
                if pin in OUTPUT_PINS:
                    for net in nets:
                        self.drivers[net] = (name, pin)
            self.instances[name] = (cell, connections)
        if not self.instances:
            raise NetlistError(f"{self.path}: no cell instances")

    def cell(self, instance):
        return self.instances[instance][0]

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def matching(self, pattern, cell_pattern=None):
        expression = re.compile(pattern)
        cells = re.compile(cell_pattern) if cell_pattern else None
        return sorted(name for name, (cell, _) in self.instances.items()
                      if expression.search(name) and (cells is None or cells.match(cell)))

    def source(self, net):
        """Instance that drives a net, found back through buffers, inverters and assigns, and the net it drives.
        A net that no cell drives, such as an input port, gives no instance."""
        for _ in range(256):
            net = self.aliases.get(net, net)
            driver = self.drivers.get(net)
            if driver is None or not BUFFER.match(self.cell(driver[0])):
                return (driver[0] if driver else None), net
            net = self.net(driver[0], "A")
        raise NetlistError(f"{self.path}: a loop of buffers at {net}")

    def models_missing(self, model_text):
        """Cells of the simulation copy that no model file defines."""
        defined = set(re.findall(r"^\s*module\s+(\w+)", model_text, re.M))
        used = {FLAVOUR.sub("_ASAP7_75t_R", cell) for cell, _ in self.instances.values()}
        return sorted(used - defined)

    def write_simulation_copy(self, path, model_files):
        """The kit has behavioural models of the RVT cells only, so every flavour is mapped to its RVT twin."""
        model_text = "\n".join(Path(model).read_text(errors="replace") for model in model_files)
        missing = self.models_missing(model_text)
        if missing:
            raise NetlistError(f"no simulation model for {len(missing)} cells, such as {missing[0]}")
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(FLAVOUR.sub("_ASAP7_75t_R", self.text))


def register_flops(names, register, width=None):
    """Flops of an RTL register among instance names: the one flop, or bits 0 to width - 1 in order."""
    bits = [None] if width is None else range(width)
    found = []
    for bit in bits:
        stem = register if bit is None else f"{register}[{bit}]"
        pattern = re.compile("^" + re.escape(stem) + r"(\$|$)")
        matches = [name for name in names if pattern.match(name)]
        if len(matches) != 1:
            raise NetlistError(f"{len(matches)} flops found for {stem}")
        found.append(matches[0])
    return found


def flop_output(netlist, instance):
    """Bench expression of the value that a flop holds."""
    reference = f"dut.{verilog_name(instance)}"
    return f"~{reference}.QN" if "QN" in netlist.instances[instance][1] else f"{reference}.Q"


def origin_probe(netlist):
    """Bench lines that give the core's origin register as core_origin."""
    flops = register_flops(netlist.matching(r"^u_core_regs\.origin\[", r"^(SDF|DFF)"), "u_core_regs.origin", 32)
    lines = ["wire [31:0] core_origin;"]
    lines += [f"assign core_origin[{bit}] = {flop_output(netlist, flop)};" for bit, flop in enumerate(flops)]
    return lines


def simulation_files(netlist, work, models):
    """Simulation copy of the netlist in the work folder, with the cell and macro models before it."""
    copy = Path(work) / "netlist.v"
    netlist.write_simulation_copy(copy, models)
    return list(models) + [str(copy)]


def simulate(simulator, files, top, log, plusargs=(), options=(), bench_dir=ROOT / "tb"):
    """One run of the gate-level simulator; returns the exit code and the lines that the run printed."""
    command = shlex.split(simulator) + list(files) + ["--top", top, "--log", str(log), "--include", str(bench_dir)]
    command += list(options) + list(plusargs)
    Path(log).unlink(missing_ok=True)
    code = subprocess.run(command, cwd=ROOT).returncode
    try:
        lines = Path(log).read_text(errors="replace").splitlines()
    except OSError:
        lines = []
    return code, lines


def bench_passed(code, lines):
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    return code == 0 and verdicts == ["BENCH PASS"]


def bench_errors(lines, count=5):
    """The first errors that a bench printed, or its count of mismatches."""
    found = [line.strip() for line in lines if " ERROR " in line][:count]
    return found or [line.strip() for line in lines if re.fullmatch(r"\d+ (mismatches|errors)", line.strip())]

