"""Gate netlist reader and simulation runner"""

import os
import re
import shlex
import shutil
import signal
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
]
SRAM_FOLDER = KIT / "sg13g2_sram" / "verilog"
SRAM_CORES = {
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}
MACRO_OUTPUTS = {"A_DOUT", "B_DOUT"}
PROGRESS = ("scan:", "reset:")

SCAN_FLOP = re.compile(r"sg13g2_sdf\w*")
PLAIN_FLOP = re.compile(r"sg13g2_df\w*")
LATCH = re.compile(r"sg13g2_dl[lh]\w*")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv\w*")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp\w*")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.=:])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}

    def net(self, pin):
        nets = self.pins.get(pin)
        return nets[0] if nets and len(nets) == 1 else None


class Netlist:
    """Flat netlist of one module: instances, ports, aliases and drivers"""

    def __init__(self, path, cell_outputs):
        self.path = Path(path)
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.drivers = {}
        self.loads = {}
        self.module = None
        self.port_widths = {}
        self.parse(self.path.read_text(), cell_outputs)

    def parse(self, text, cell_outputs):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = [(match.lastgroup, match.group()) for match in TOKEN.finditer(text)]
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position][1] != value:
                raise NetlistError(f"expected '{value}' near token {position}: {tokens[position][1]}")
            position += 1

        def statement_end():
            nonlocal position
            while tokens[position][1] != ";":
                position += 1
            position += 1

        def net_list():
            nonlocal position
            kind, value = tokens[position]
            if value == "{":
                position += 1
                nets = []
                while tokens[position][1] != "}":
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    nets.extend(net_list())
                position += 1
                return nets
            if value == ")":
                return []
            position += 1
            if kind == "constant":
                bits = constant_bits(value)
                return [f"1'b{bit}" for bit in bits]
            if kind == "name" and position < len(tokens) and tokens[position][1] == "[":
                position += 1
                high = int(tokens[position][1])
                position += 1
                low = high
                if tokens[position][1] == ":":
                    low = int(tokens[position + 1][1])
                    position += 2
                expect("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            high, low = self.port_widths.get(value, (0, 0))
            if kind == "name" and high != low:
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]

        while position < len(tokens):
            kind, value = tokens[position]
            if value == "module":
                self.module = tokens[position + 1][1]
                statement_end()
            elif value in ("input", "output", "wire", "inout"):
                position += 1
                high = low = None
                if tokens[position][1] == "[":
                    high = int(tokens[position + 1][1])
                    low = int(tokens[position + 3][1])
                    position += 5
                while tokens[position][1] != ";":
                    if tokens[position][1] != ",":
                        name = tokens[position][1]
                        if high is None:
                            bits = [name]
                        else:
                            bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                        if value != "wire":
                            self.port_widths[name] = (high, low) if high is not None else (0, 0)
                        if value == "input":
                            self.inputs.update(bits)
                        elif value == "output":
                            self.outputs.update(bits)
                    position += 1
                position += 1
            elif value == "assign":
                position += 1
                left = net_list()
                expect("=")
                right = net_list()
                expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif value == "endmodule":
                position += 1
            elif kind in ("name", "escaped"):
                instance = Instance(value, tokens[position + 1][1])
                position += 2
                if tokens[position][1] == "#":
                    raise NetlistError(f"parameters on {instance.name}")
                expect("(")
                while tokens[position][1] != ")":
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    instance.pins[pin] = net_list()
                    expect(")")
                position += 1
                expect(";")
                self.instances[instance.name] = instance
            else:
                raise NetlistError(f"unexpected '{value}' near token {position}")

        # Index drivers and loads
        for instance in self.instances.values():
            outputs = cell_outputs.get(instance.cell)
            if outputs is None and instance.cell.startswith("RM_IHPSG13"):
                outputs = MACRO_OUTPUTS
            if outputs is None:
                raise NetlistError(f"no model of cell {instance.cell} ({instance.name})")
            for pin, nets in instance.pins.items():
                for bit, net in enumerate(nets):
                    if pin in outputs:
                        self.drivers[net] = (instance, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, bit))

    def source(self, net):
        """Follow aliases to the net that carries the value"""
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def follow(netlist, net):
    """Walk back from a net through buffers, inverters and lockup latches.

    Return the net reached, the number of inversions mod 2 and the driving
    instance with its pin, or None where a port or nothing drives the net.
    """
    inverted = 0
    for _ in range(10000):
        net = netlist.source(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return net, inverted, None, None
        instance, pin, _ = driver
        if BUFFER.match(instance.cell):
            net = instance.net("A")
        elif INVERTER.match(instance.cell):
            net = instance.net("A")
            inverted ^= 1
        elif LATCH.match(instance.cell) and pin == "Q":
            net = instance.net("D")
        else:
            return net, inverted, instance, pin
    raise NetlistError(f"loop of buffers at {net}")


def constant_bits(text):
    width, value = text.split("'")
    base = value[1].lower() if value[0] in "sS" else value[0].lower()
    digits = value[2:] if value[0] in "sS" else value[1:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    width = int(width) if width else len(bits)
    return bits.rjust(width, "0")[-width:]


def cell_outputs(models=CELL_MODELS):
    """Output pins of every cell in the kit's models"""
    outputs = {}
    for path in models:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]*);", match[3], re.M):
                names.update(name.strip() for name in declaration[1].split(","))
            outputs[match[1]] = names
    return outputs


def model_files(netlist):
    """Kit models that a netlist needs, cells first"""
    files = list(CELL_MODELS)
    macros = sorted({instance.cell for instance in netlist.instances.values()
                     if instance.cell.startswith("RM_IHPSG13")})
    cores = set()
    for macro in macros:
        files.append(SRAM_FOLDER / f"{macro}.v")
        cores.add(SRAM_FOLDER / SRAM_CORES[macro[:13]])
    files.extend(sorted(cores))
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise NetlistError(f"missing kit model {', '.join(missing)}")
    return files


# The benches instantiate the main line's block. Another product's netlist
# is simulated with a copy of the bench that names that netlist's module.
BENCH_BLOCK = "rosefinch"


def bench_for(bench, netlist_path, work):
    """The bench itself, or a copy in work that instantiates the netlist's own top"""
    found = re.search(r"^\s*module\s+(\w+)", Path(netlist_path).read_text(), re.M)
    if found is None or found[1] == BENCH_BLOCK:
        return Path(bench)
    text = Path(bench).read_text()
    instance = re.compile(rf"^(\s*){BENCH_BLOCK}(\s+dut\s*\()", re.M)
    if len(instance.findall(text)) != 1:
        raise NetlistError(f"{bench} holds no single {BENCH_BLOCK} dut to rename")
    copy = Path(work).resolve() / Path(bench).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(instance.sub(rf"\g<1>{found[1]}\g<2>", text))
    return copy


def simulate(template, top, files, plusargs, work, log_name, timeout, extra="", quiet=False):
    """Run the simulator command template on a file list, with a time limit.

    Return the exit code and the output. A missing command, a crash or a
    time-out gives a non-zero code. Lines that start with one of the benches'
    progress tags are echoed as they arrive.
    """
    work = Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / f"{log_name}.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    command = template.format(top=top, files=file_list, args=" ".join(plusargs), extra=extra)
    words = shlex.split(command)
    log_path = work / f"{log_name}.log"
    if not words or shutil.which(words[0]) is None:
        message = f"simulator command not found: {words[0] if words else '(empty)'}\n"
        log_path.write_text(message)
        return 127, message
    deadline = time.monotonic() + timeout
    with open(log_path, "w") as log:
        process = subprocess.Popen(words, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
    shown = 0
    timed_out = False
    while True:
        finished = process.poll() is not None
        lines = log_path.read_text(errors="replace").splitlines()
        for line in lines[shown:]:
            if line.startswith(PROGRESS) and not quiet:
                print(f"  {line}", flush=True)
        shown = len(lines)
        if finished:
            break
        if time.monotonic() > deadline:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            timed_out = True
            break
        time.sleep(0.5)
    output = log_path.read_text(errors="replace")
    if timed_out:
        return 124, output + f"\nsimulation timed out after {timeout} s\n"
    return process.returncode, output
