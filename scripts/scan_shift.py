# Scan shift simulation through every chain

import argparse
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim as sim  # noqa: E402

MAX_CHAIN = {"bank": 800, "top": 890}
TAG = "scan-shift"


def package_value(name):
    text = (sim.ROOT / "rtl/tl1_pkg.sv").read_text()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        raise sim.CheckError(f"{name} not found in rtl/tl1_pkg.sv")
    return int(match.group(1))


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def is_inverter(cell):
    return cell.startswith("INV")


def is_scan_flop(cell):
    return cell.startswith("SDFH")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.parts = []
        self.length = 0
        self.inverts = False
        self.complete = False


class Walker:
    """Follows the chains of one module from scan_in[i] through SI and QN to scan_out[i]."""

    def __init__(self, module, outputs, blocks):
        self.module = module
        self.connectivity = sim.Connectivity(module, outputs)
        self.blocks = blocks
        self.faults = []

    def fault(self, text):
        self.faults.append(f"{self.module.name}: {text}")

    def endpoints(self, net, parity, seen):
        """Scan inputs and scan ports that a net reaches through buffers and inverters."""
        if net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.connectivity.loads.get(net, []):
            if pin == "A" and is_buffer(instance.cell):
                found += self.endpoints(self.module.net(instance.pins.get("Y", "")), parity, seen)
            elif pin == "A" and is_inverter(instance.cell):
                found += self.endpoints(self.module.net(instance.pins.get("Y", "")), parity ^ 1, seen)
            elif pin == "SI" and is_scan_flop(instance.cell):
                found.append(("flop", instance, pin, parity))
            elif instance.cell in self.blocks and pin.startswith("scan_in["):
                found.append(("block", instance, pin, parity))
        for port in self.connectivity.output_ports.get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", None, port, parity))
        return found

    def walk(self, index):
        chain = Chain(index)
        net = self.module.net(f"scan_in[{index}]")
        parity = 0
        visited = set()
        while True:
            ends = self.endpoints(net, 0, set())
            where = f"after {chain.flops[-1]}" if chain.flops else "at its scan_in"
            if not ends:
                self.fault(f"chain {index} stops {where}, {chain.length} flip-flops in: "
                           "the net reaches no scan input and no scan_out")
                break
            if len(ends) > 1:
                names = ", ".join(end[2] if end[0] == "port" else f"{end[1].name}/{end[2]}" for end in ends[:4])
                self.fault(f"chain {index} branches {where} to {len(ends)} scan inputs ({names})")
                break
            kind, instance, pin, path_parity = ends[0]
            parity ^= path_parity
            if kind == "port":
                if pin != f"scan_out[{index}]":
                    self.fault(f"chain {index} ends on {pin}, not on scan_out[{index}]")
                else:
                    chain.complete = True
                break
            if instance.name in visited:
                self.fault(f"chain {index} loops back to {instance.name} after {chain.length} flip-flops")
                break
            visited.add(instance.name)
            if kind == "flop":
                chain.flops.append(instance.name)
                chain.length += 1
                parity ^= 1
                net = self.module.net(instance.pins.get("QN", ""))
            else:
                inner = int(pin[len("scan_in["):-1])
                part = self.blocks[instance.cell].get(inner)
                if part is None or not part.complete:
                    self.fault(f"chain {index} enters {instance.name} chain {inner}, which is broken")
                    break
                chain.parts.append((instance.name, inner, part.length))
                chain.length += part.length
                parity ^= int(part.inverts)
                net = self.module.net(instance.pins.get(f"scan_out[{inner}]", ""))
        chain.inverts = bool(parity)
        return chain

    def check_enables(self):
        """Every scan flip-flop, clock gate and block takes scan_en through buffers only."""
        known = {}

        def source(net, depth=0):
            if net in known:
                return known[net]
            if self.module.ports.get(net) == "input":
                result = net if net == "scan_en" else f"port {net}"
            else:
                drivers = self.connectivity.drivers.get(net, [])
                if len(drivers) != 1:
                    result = f"{len(drivers)} drivers on {net}"
                elif depth > 64:
                    result = f"a buffer path deeper than 64 at {net}"
                else:
                    instance, pin = drivers[0]
                    if is_buffer(instance.cell) and pin == "Y":
                        result = source(self.module.net(instance.pins.get("A", "")), depth + 1)
                    else:
                        result = f"{instance.cell} {instance.name}"
            known[net] = result
            return result

        checked = 0
        for instance in self.module.instances.values():
            if is_scan_flop(instance.cell) or instance.cell.startswith("ICG"):
                pin = "SE"
            elif instance.cell in self.blocks:
                pin = "scan_en"
            else:
                continue
            checked += 1
            found = source(self.module.net(instance.pins.get(pin, "")))
            if found != "scan_en":
                self.fault(f"{instance.name} {pin} comes from {found}, not from scan_en")
        return checked


def trace(module, outputs, blocks, expected_chains, max_chain):
    walker = Walker(module, outputs, blocks)
    width = sum(1 for port in module.ports if port.startswith("scan_in["))
    if width != expected_chains:
        walker.fault(f"{width} scan_in ports, tl1_pkg has {expected_chains} chains")
    chains = {index: walker.walk(index) for index in range(width)}
    flops = {name for name, instance in module.instances.items() if is_scan_flop(instance.cell)}
    chained = {name for chain in chains.values() for name in chain.flops}
    left = sorted(flops - chained)
    if left:
        walker.fault(f"{len(left)} of {len(flops)} scan flip-flops are on no chain, e.g. {', '.join(left[:3])}")
    unscanned = [name for name, instance in module.instances.items()
                 if re.match(r"(DFF|DHL|DLL|ASYNC)", instance.cell)]
    if unscanned:
        walker.fault(f"{len(unscanned)} flip-flops or latches without scan, e.g. {unscanned[0]}")
    enables = walker.check_enables()
    for chain in chains.values():
        if chain.length > max_chain:
            walker.fault(f"chain {chain.index} has {chain.length} flip-flops, more than {max_chain}")
        if chain.complete and not chain.inverts:
            walker.fault(f"chain {chain.index} does not invert, and the specification says every chain does")
    sim.say(TAG, f"{module.name}: {len(chains)} chains, {len(chained)} of {len(flops)} scan flip-flops "
                 f"on them, {enables} scan enables traced")
    return chains, walker.faults


def compare_record(chains, record, faults, label):
    """Hold the chains to the flow's own record of them (length, first and last flip-flop)."""
    sim.need_file(record, "chain record")
    rows = [line.rstrip("\n").split("\t") for line in Path(record).read_text().splitlines()[1:] if line.strip()]
    seen = {}
    for row in rows:
        if len(row) < 4 or not (row[0].isdigit() and row[1].isdigit()):
            faults.append(f"{label}: unreadable line in {record}: {row}")
            continue
        index, length, first, last = int(row[0]), int(row[1]), row[2].replace("\\", ""), row[3].replace("\\", "")
        seen[index] = length
        chain = chains.get(index)
        if chain is None:
            faults.append(f"{label}: {record} lists chain {index}, which the netlist lacks")
            continue
        if chain.length != length:
            faults.append(f"{label}: chain {index} has {chain.length} flip-flops in the netlist, {length} in {record}")
        if chain.flops and (chain.flops[0] != first or chain.flops[-1] != last):
            faults.append(f"{label}: chain {index} runs {chain.flops[0]} to {chain.flops[-1]}, "
                          f"{record} has {first} to {last}")
    own = {index for index, chain in chains.items() if not chain.parts}
    for index in sorted(own - set(seen)):
        faults.append(f"{label}: chain {index} is missing from {record}")
    sim.say(TAG, f"{label}: {len(rows)} chains compared with {record}")
    return seen


def make_pattern(width, cycles, seed):
    """A walking one and a walking zero across the chains, then pseudo-random bits."""
    generator = random.Random(seed)
    bits = [[0] * cycles for _ in range(width)]
    for index in range(width):
        for cycle in range(cycles):
            if cycle < width:
                bits[index][cycle] = int(cycle == index)
            elif cycle < 2 * width:
                bits[index][cycle] = int(cycle - width != index)
            else:
                bits[index][cycle] = generator.getrandbits(1)
    return bits


def judge(length, inverts, sent, received, cycles):
    """Every bit must leave after exactly the chain's length, in order and with its polarity."""
    flip = int(inverts)
    wrong = [cycle for cycle in range(length, cycles) if received[cycle] != str(sent[cycle - length] ^ flip)]
    if not wrong:
        return None
    unknown = sum(1 for cycle in wrong if received[cycle] not in "01")
    return (f"{len(wrong)} of {cycles - length} bits wrong ({unknown} unknown), first at cycle {wrong[0]}; "
            f"the chain {observed(sent, received, cycles)}")


def observed(sent, received, cycles):
    """What the chain does instead: the latency and polarity at which every bit matches."""
    for latency in range(0, cycles - 16):
        for polarity in (0, 1):
            if all(received[cycle] == str(sent[cycle - latency] ^ polarity) for cycle in range(latency, cycles)):
                return f"shifts in {latency} cycles, {'inverting' if polarity else 'not inverting'}"
    unknown = sum(1 for bit in received if bit not in "01")
    return f"never shifts the pattern through ({unknown} of {cycles} samples unknown)"


def load(arguments, work):
    """Write or take the netlists, read them, and build the cell models they need."""
    netlists, modules = sim.level_netlists(arguments, work, TAG)
    cells = sim.build_cell_library(work / "cells", sim.flavours_of(modules), TAG)
    outputs = sim.kit_outputs()
    for path in netlists:
        outputs.update(sim.cell_outputs([path]))
    return netlists, modules, cells, outputs


def trace_level(level, modules, outputs, faults):
    """The chains of the level, each bank chain inside the top counted as its bank's length."""
    bank_chains = package_value("BANK_CHAINS")
    top_chains = package_value("TOP_CHAINS")
    banks = package_value("BANKS")
    if "tl1_bank" not in modules:
        raise sim.CheckError("no module tl1_bank in the netlists")
    chains, found = trace(modules["tl1_bank"], outputs, {}, bank_chains, MAX_CHAIN["bank"])
    faults.extend(found)
    if level == "bank":
        return chains

    if "tl1_top" not in modules:
        raise sim.CheckError("no module tl1_top in the netlists")
    top = modules["tl1_top"]
    instances = [name for name, instance in top.instances.items() if instance.cell == "tl1_bank"]
    if len(instances) != banks:
        faults.append(f"tl1_top: {len(instances)} tl1_bank instances, not {banks}")
    chains, found = trace(top, outputs, {"tl1_bank": chains}, top_chains + banks * bank_chains, MAX_CHAIN["top"])
    faults.extend(found)
    for index, chain in chains.items():
        if index >= top_chains:
            bank, inner = divmod(index - top_chains, bank_chains)
            if [(name, part) for name, part, _ in chain.parts] != [(f"u_bank{bank}", inner)] or chain.flops:
                faults.append(f"tl1_top: chain {index} should pass through u_bank{bank} chain {inner} alone")
        elif chain.parts:
            faults.append(f"tl1_top: chain {index} is one of the top's own, but enters a bank")
    return chains


def shift(level, chains, sources, work, seed, recorded, faults):
    """Shift a pattern through every chain in simulation and judge each scan_out."""
    width = len(chains)
    longest = max(chain.length for chain in chains.values())
    cycles = 2 * longest + 64
    sent = make_pattern(width, cycles, seed)
    pattern_file = work / "pattern.txt"
    samples_file = work / "samples.txt"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sent[index][cycle]) for index in reversed(range(width))) + "\n")
    samples_file.unlink(missing_ok=True)
    sim.say(TAG, f"shifting {cycles} bits through {width} chains at 100 MHz")
    lines = sim.compile_and_run(TAG, work, sources, "tl1_scan_shift_tb",
                                {"SCAN_DUT": f"tl1_{level}", "SCAN_WIDTH": width},
                                [f"+pattern={pattern_file}", f"+samples={samples_file}", f"+cycles={cycles}"],
                                3600)
    if not any(line.startswith("result: shifted") for line in lines):
        raise sim.CheckError("the testbench did not finish its shift")
    sim.need_file(samples_file, "sample file")
    rows = samples_file.read_text().split()
    if len(rows) != cycles or any(len(row) != width for row in rows):
        raise sim.CheckError(f"{samples_file} has {len(rows)} rows, expected {cycles} of {width} bits")

    # The flow's record sets the expected length where it has the chain, so that a
    # reordered chain also fails in simulation. A broken chain is expected to invert.
    for index, chain in sorted(chains.items()):
        received = [row[width - 1 - index].lower() for row in rows]
        length = recorded.get(index, chain.length if chain.complete else None)
        if length is None:
            faults.append(f"chain {index}: broken, with no record of its length; "
                          f"at scan_out it {observed(sent[index], received, cycles)}")
            continue
        inverts = chain.inverts if chain.complete else True
        verdict = judge(length, inverts, sent[index], received, cycles)
        if verdict:
            faults.append(f"chain {index}: simulated against {length} flip-flops, {verdict}")
        else:
            sim.say(TAG, f"chain {index}: {cycles - length} bits out after exactly {length} cycles, in order")
    total = sum(chain.length for chain in chains.values())
    return f"{width} chains, {total} flip-flops, longest {longest}, every chain inverting, {cycles} shift cycles"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    sim.add_run_arguments(parser, True)
    parser.add_argument("--record", help="the flow's chain record (scan_chains.tsv) to compare with")
    arguments = parser.parse_args()

    label = arguments.label or arguments.level
    work = sim.work_folder(arguments.work or f"build/sim_checks/scan_{label.replace(' ', '_')}")
    start = time.time()
    faults = []
    summary = ""

    try:
        sim.need_tools("iverilog", "vvp")
        netlists, modules, cells, outputs = load(arguments, work)
        chains = trace_level(arguments.level, modules, outputs, faults)
        recorded = compare_record(chains, arguments.record, faults, label) if arguments.record else {}
        for index, chain in sorted(chains.items()):
            through = " through " + ", ".join(f"{name} chain {part}" for name, part, _ in chain.parts) \
                if chain.parts else ""
            state = "" if chain.complete else ", broken"
            sim.say(TAG, f"chain {index}: {chain.length} flip-flops{through}, "
                         f"{'inverting' if chain.inverts else 'not inverting'}{state}")
        sources = [sim.ROOT / "tb/tl1_scan_shift_tb.sv"] + netlists + sim.MACRO_MODELS + cells
        summary = shift(arguments.level, chains, sources, work, arguments.seed, recorded, faults)
    except sim.CheckError as error:
        faults.append(str(error))

    seconds = time.time() - start
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"{TAG} {label}: FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''} ({seconds:.0f} s)")
        return 1
    print(f"{TAG} {label}: PASS, {summary} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
