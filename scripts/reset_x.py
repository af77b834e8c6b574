# Four-state reset simulation

import argparse
import json
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim as sim  # noqa: E402

TAG = "reset-x"
DESIGNS = {"bank": "designs/tl1_bank.json", "top": "design.json"}
BENCHES = {"bank": "tb/tl1_bank_reset_tb.sv", "top": "tb/tl1_top_reset_tb.sv"}
KIT_CELLS = ["ICGx1_ASAP7_75t_R"]


def rtl_files(level, rtl_dir):
    """The level's RTL in the order of its design file, with any file of rtl_dir in its place."""
    design = json.loads((sim.ROOT / DESIGNS[level]).read_text())
    files = []
    for name in design["files"]:
        path = sim.ROOT / name
        if rtl_dir and (Path(rtl_dir) / path.name).is_file():
            path = Path(rtl_dir).resolve() / path.name
            sim.say(TAG, f"{path.name} taken from {rtl_dir}")
        sim.need_file(path, "RTL file")
        files.append(path)
    return design["top"], files


def elaborate(level, rtl_dir, work):
    """Elaborate the RTL with Yosys into Verilog that Icarus reads, keeping every register."""
    sim.need_tools("yosys")
    top, files = rtl_files(level, rtl_dir)
    stub = work / "cell_stubs.v"
    stub.write_text("".join(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\nendmodule\n"
                            for cell in KIT_CELLS))
    output = work / f"{top}_rtl.v"
    script = work / "elaborate.ys"
    script.write_text(
        f"read_verilog -lib {' '.join(str(model) for model in sim.MACRO_MODELS)} {stub}\n"
        f"read_slang --top {top} {' '.join(str(path) for path in files)}\n"
        f"hierarchy -top {top}\n"
        "proc\n"
        "bwmuxmap\n"
        f"write_verilog -noattr {output}\n")
    sim.say(TAG, f"elaborating {len(files)} RTL files of {top} with Yosys")
    sim.run(["yosys", "-q", "-s", str(script)], work / "yosys.log", TAG, 900)
    sim.need_file(output, "elaborated RTL")
    return output


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation")
    # without --odb or --netlist the RTL is simulated
    sim.add_run_arguments(parser, False)
    parser.add_argument("--rtl-dir", help="folder of RTL files that replace the project's own")
    arguments = parser.parse_args()

    gate_level = bool(arguments.odb or arguments.netlist)
    label = arguments.label or f"{arguments.level} {'netlist' if gate_level else 'RTL'}"
    work = sim.work_folder(arguments.work or f"build/sim_checks/reset_{label.replace(' ', '_')}")
    start = time.time()
    outcome = None

    try:
        sim.need_tools("iverilog", "vvp")
        if gate_level:
            design, modules = sim.level_netlists(arguments, work, TAG)
        else:
            design = [elaborate(arguments.level, arguments.rtl_dir, work)]
            modules = {}
        cells = sim.build_cell_library(work / "cells", sim.flavours_of(modules), TAG)
        sources = [sim.ROOT / BENCHES[arguments.level]] + design + sim.MACRO_MODELS + cells
        bench = Path(BENCHES[arguments.level]).stem
        lines = sim.compile_and_run(TAG, work, sources, bench, {}, [f"+seed={arguments.seed}"], 3600)
        results = [line for line in lines if line.startswith("result:")]
        if len(results) != 1:
            raise sim.CheckError("the testbench gave no result line")
        outcome = results[0][len("result: "):]
    except sim.CheckError as error:
        print(f"error: {error}", flush=True)
        outcome = f"FAIL, {error}"

    seconds = time.time() - start
    print(f"{TAG} {label}: {outcome} ({seconds:.0f} s)", flush=True)
    return 0 if outcome.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
