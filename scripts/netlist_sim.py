# Netlist reading and Icarus runs for the simulation checks

import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = sorted((ROOT / "models").glob("*.v"))

# Flip-flop outputs change 10 ps after the clock edge. With zero-delay cells, a flop
# behind a clock buffer or a clock gate would otherwise sample its neighbour's new value.
CLOCK_TO_Q_NS = 0.01


class CheckError(Exception):
    pass


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def need_tools(*names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise CheckError("missing tool " + ", ".join(missing))


def need_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"missing {what} {path}")


def run(command, log, tag, timeout, env=None):
    """Run one tool with its output in a log, and fail on a non-zero exit."""
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    seconds = time.time() - start
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        for line in tail:
            print(f"  {line}")
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    say(tag, f"{Path(command[0]).name} done in {seconds:.0f} s")
    return seconds


def write_netlist(odb, netlist, tag):
    """Write the Verilog netlist of an OpenROAD database."""
    need_tools("openroad")
    need_file(odb, "database")
    netlist = Path(netlist)
    netlist.parent.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, NETLIST_ODB=str(Path(odb).resolve()), NETLIST_V=str(netlist.resolve()))
    say(tag, f"writing the netlist of {odb}")
    run(["openroad", "-no_init", "-exit", str(ROOT / "scripts/write_netlist.tcl")],
        netlist.with_suffix(".log"), tag, 600, env)
    need_file(netlist, "netlist")


def add_run_arguments(parser, required):
    """The level, where its netlists come from (as level_netlists reads them), and the run's name, folder and seed."""
    parser.add_argument("--level", choices=["bank", "top"], required=True)
    source = parser.add_mutually_exclusive_group(required=required)
    source.add_argument("--odb", help="database to write the netlist from")
    source.add_argument("--netlist", help="netlist to simulate as it is")
    bank = parser.add_mutually_exclusive_group()
    bank.add_argument("--bank-odb", help="the bank's database, for a top netlist")
    bank.add_argument("--bank-netlist", help="the bank's netlist, for a top netlist")
    parser.add_argument("--label", help="name of the run in the result line")
    parser.add_argument("--work", help="build folder")
    parser.add_argument("--seed", type=int, default=1)


def work_folder(work):
    """The run's build folder, below the project's root unless absolute, created if missing."""
    work = Path(work)
    if not work.is_absolute():
        work = ROOT / work
    work.mkdir(parents=True, exist_ok=True)
    return work


def level_netlists(arguments, work, tag):
    """Write or take the level's netlist, and at the top the bank's, and read their modules."""
    netlist = Path(arguments.netlist) if arguments.netlist else work / f"tl1_{arguments.level}.v"
    if arguments.odb:
        write_netlist(arguments.odb, netlist, tag)
    need_file(netlist, "netlist")
    netlists = [netlist]
    if arguments.level == "top":
        bank_netlist = Path(arguments.bank_netlist) if arguments.bank_netlist else work / "tl1_bank.v"
        if arguments.bank_odb:
            write_netlist(arguments.bank_odb, bank_netlist, tag)
        elif not arguments.bank_netlist:
            raise CheckError("a top netlist needs --bank-odb or --bank-netlist")
        need_file(bank_netlist, "bank netlist")
        netlists.append(bank_netlist)
    modules = {}
    for path in netlists:
        say(tag, f"reading {path}")
        modules.update(parse_netlist(path))
    return netlists, modules


# Verilog netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("//") or word.startswith("/*"):
            continue
        if word.startswith("\\"):
            word = word[1:]
        yield word


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        """Every bit of a net or port name, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def parse_netlist(path):
    """Read the modules of a structural netlist: ports, instances and their pins by bit."""
    words = list(tokens(Path(path).read_text()))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        word = words[position]
        position += 1
        if expected is not None and word != expected:
            raise CheckError(f"{path}: expected '{expected}' but read '{word}' at token {position}")
        return word

    def expression(module):
        """One connection: a net, a bit of a bus, a constant or a concatenation, as bits."""
        word = take()
        if word == "{":
            bits = []
            while True:
                bits.extend(expression(module))
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"{path}: unexpected '{separator}' in a concatenation")
        if "'" in word:
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search("[xXzZ]", digits):
                raise CheckError(f"{path}: unknown constant {word}")
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]
        if position < len(words) and words[position] == "[" and not word.endswith("]"):
            take("[")
            index = take()
            take("]")
            return [f"{word}[{index}]"]
        return module.bits(word)

    while position < len(words):
        word = take()
        if word != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                bus = None
                if words[position] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    bus = (msb, lsb)
                names = [take()]
                while take() == ",":
                    names.append(take())
                for name in names:
                    if bus:
                        module.ranges[name] = bus
                    if word != "wire":
                        for bit in module.bits(name):
                            module.ports[bit] = word
                continue
            if word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.aliases[target] = source
                continue
            instance = Instance(take(), word)
            take("(")
            while words[position] != ")":
                take(".")
                pin = take()
                take("(")
                bits = expression(module) if words[position] != ")" else []
                take(")")
                if not bits:
                    pass
                elif len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        instance.pins[f"{pin}[{index}]"] = bit
                if words[position] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances[instance.name] = instance
    return modules


class Connectivity:
    """Loads and drivers of every net of one module."""

    def __init__(self, module, outputs):
        self.module = module
        self.loads = {}
        self.drivers = {}
        for instance in module.instances.values():
            for pin, net in instance.pins.items():
                net = module.net(net)
                base = pin.split("[")[0]
                cell = instance.cell
                if cell not in outputs:
                    cell = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)
                if base in outputs.get(cell, ()):
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.output_ports = {}
        for port, direction in module.ports.items():
            if direction == "output":
                self.output_ports.setdefault(module.net(port), []).append(port)


# cell library

MODULE_HEAD = re.compile(r"^\s*module\s+(\S+?)\s*\(", re.M)


def cell_outputs(sources):
    """Output pin names of every module in a list of model files."""
    outputs = {}
    for source in sources:
        text = Path(source).read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;].*?\bendmodule\b", text, re.S):
            body = match.group(0)
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", body):
                for item in re.split(r"[,\s]+", re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ",
                                                       declaration.group(1))):
                    if re.fullmatch(r"\w+", item):
                        names.add(item)
            ports = re.search(r"\(([^;]*?)\)\s*;", body, re.S)
            if ports:
                for declaration in re.finditer(r"\boutput\b[^,)]*?(\w+)\s*(?=[,)])", ports.group(0)):
                    names.add(declaration.group(1))
            outputs[match.group(1)] = names
    return outputs


def kit_outputs():
    """Output pins of the kit's cells (any flavour, by their RVT name) and of the macros."""
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v")) + MACRO_MODELS
    for source in sources:
        need_file(source, "cell model")
    return cell_outputs(sources)


def build_cell_library(folder, flavours, tag):
    """Write the kit's cell models with a clock-to-output delay on every flip-flop, once for
    each threshold flavour that the netlists use (the kit ships only the RVT models)."""
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v")) + [CELL_MODELS / "empty.v"]
    for source in sources:
        need_file(source, "cell model")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    # Icarus must read each table primitive once and before its first use.
    primitive = re.compile(r"\bprimitive\s+(\w+).*?\bendprimitive\b", re.S)
    tables = {}
    for source in sources:
        for match in primitive.finditer(source.read_text(errors="replace")):
            tables.setdefault(match.group(1), match.group(0))
    files = [folder / "primitives.v"]
    files[0].write_text("`timescale 1ns/10ps\n" + "\n\n".join(tables.values()) + "\n")

    for flavour in sorted(flavours):
        for source in sources:
            text = primitive.sub("", source.read_text(errors="replace"))
            text = re.sub(r"(module\s+(?:DFF|SDF)\w+.*?)(\bbuf\s*)\((Q|QN),", _delay_output, text, flags=re.S)
            if flavour != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = folder / f"{source.stem}_{flavour}.v"
            target.write_text(text)
            files.append(target)
    say(tag, f"cell models for flavours {' '.join(sorted(flavours))} in {folder}")
    return files


def _delay_output(match):
    return f"{match.group(1)}{match.group(2)}#({CLOCK_TO_Q_NS}) ({match.group(3)},"


def flavours_of(modules):
    found = set()
    for module in modules.values():
        for instance in module.instances.values():
            match = re.search(r"_ASAP7_75t_(\w+)$", instance.cell)
            if match:
                found.add(match.group(1))
    found.add("R")
    return found


def compile_and_run(tag, work, sources, top, defines, plusargs, timeout):
    """Build a simulation with Icarus and run it, each with its log in work."""
    need_tools("iverilog", "vvp")
    work = Path(work)
    image = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-I", str(ROOT / "tb"), "-o", str(image), "-s", top]
    command += [f"-D{name}={value}" for name, value in defines.items()]
    command += [str(source) for source in sources]
    say(tag, f"compiling {len(sources)} files with Icarus")
    run(command, work / "iverilog.log", tag, timeout)
    say(tag, "simulating")
    log = work / "vvp.log"
    start = time.time()
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(["vvp", "-n", str(image)] + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, cwd=ROOT, text=True)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        try:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(("progress:", "error:", "result:")):
                    print(f"  {line.rstrip()}", flush=True)
        finally:
            process.wait()
            watchdog.cancel()
    if time.time() - start >= timeout:
        raise CheckError(f"vvp timed out after {timeout} s, see {log}")
    if process.returncode != 0:
        raise CheckError(f"vvp exited with {process.returncode}, see {log}")
    say(tag, f"vvp done in {time.time() - start:.0f} s")
    return lines


if __name__ == "__main__":
    sys.exit("netlist_sim.py is a module of scan_shift.py and reset_x.py")
