#!/usr/bin/env python3
# Top cells by unit

import argparse
import gzip
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")

# slow-corner RVT cells, as the top's synthesis maps them
CELL_LIBS = [
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
]
MACRO_LIBS = ["fakeregfile_64x64.lib", "fakeregfile_128x64.lib"]
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4*"]

# units kept as modules, everything below them is flattened into them
UNITS = [
    ("request buffers", "tl1_request_pair"),
    ("credit counters", "tl1_credit_counter"),
    ("crossbar", "tl1_crossbar"),
    ("join", "tl1_join"),
    ("miss table", "tl1_miss_table"),
    ("fill receiver", "tl1_fill_receiver"),
    ("miss sender", "tl1_miss_sender"),
    ("staging buffer", "tl1_staging_buffer"),
    ("replay walker", "tl1_replay_walker"),
    ("install sequencer", "tl1_install_sequencer"),
    ("reset pipeline", "tl1_reset_pipe"),
]
MACROS = ("fakeregfile_64x64", "fakeregfile_128x64", "tl1_bank")


def unpack_libs(work):
    """Write plain copies of the compressed Liberty files, which ABC cannot read."""
    paths = []
    for name in CELL_LIBS:
        source = os.path.join(LIB_DIR, name)
        target = os.path.join(work, name[:-3] if name.endswith(".gz") else name)
        if not os.path.exists(source):
            sys.exit(f"units: missing Liberty file {source}")
        opener = gzip.open if name.endswith(".gz") else open
        with opener(source, "rt") as src, open(target, "w") as dst:
            dst.write(src.read())
        paths.append(target)
    return paths


def rtl_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    skip = re.compile(r"rtl/(tl1_bank.*|tl1_sram_tag|tl1_sram_data)\.sv$")
    return [os.path.join(ROOT, f) for f in files if not skip.search(f)]


def yosys_script(work, cell_libs, bank_lib):
    macro_libs = [os.path.join(LIB_DIR, name) for name in MACRO_LIBS]
    liberty_args = " ".join(f"-liberty {lib}" for lib in cell_libs)
    dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
    boxes = " ".join(f"--blackboxed-module {name}" for name in MACROS + ("ICGx1_ASAP7_75t_R",))
    lines = []
    for lib in cell_libs + macro_libs + [bank_lib]:
        lines.append(f"read_liberty -lib {lib}")
    lines.append(f"read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions "
                 f"--top tl1_top {boxes} {' '.join(rtl_files())}")
    lines.append("setattr -unset init")
    lines.append("hierarchy -check -top tl1_top")
    for _, module in UNITS:
        lines.append(f"setattr -mod -set keep_hierarchy 1 {module}$*")
    lines.append("synth -top tl1_top -flatten")
    lines.append(f"dfflibmap {liberty_args} {dont_use}")
    lines.append(f"abc -D 937 {liberty_args} {dont_use}")
    lines.append("opt_clean -purge")
    lines.append(f"tee -q -o {work}/stat.json stat -json -top tl1_top {liberty_args}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Synthesize the top by unit and count its cells.")
    parser.add_argument("--bank-lib", required=True, help="the bank's slow Liberty view")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/units"))
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    if not os.path.exists(args.bank_lib):
        sys.exit(f"units: missing bank view {args.bank_lib}")

    print("units: unpacking the slow-corner Liberty files", flush=True)
    cell_libs = unpack_libs(args.work)
    script = os.path.join(args.work, "units.ys")
    with open(script, "w") as handle:
        handle.write(yosys_script(args.work, cell_libs, args.bank_lib))

    print("units: synthesizing tl1_top with its units kept", flush=True)
    log = os.path.join(args.work, "units.log")
    with open(log, "w") as handle:
        status = subprocess.call(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        sys.exit(f"units: yosys failed with status {status}, see {log}")

    with open(os.path.join(args.work, "stat.json")) as handle:
        stat = json.load(handle)
    modules = {}
    for name, module in stat["modules"].items():
        by_type = {}
        for cell_type, count in module["num_cells_by_type"].items():
            by_type[cell_type.lstrip("\\")] = by_type.get(cell_type.lstrip("\\"), 0) + count
        modules[name.lstrip("\\")] = {"num_cells_by_type": by_type}
    if "tl1_top" not in modules:
        sys.exit("units: the statistics hold no tl1_top")

    # count instances of each module below the top
    def children(name):
        found = {}
        for cell_type, count in modules[name]["num_cells_by_type"].items():
            if cell_type in modules:
                found[cell_type] = found.get(cell_type, 0) + count
        return found

    instances = {}
    pending = [("tl1_top", 1)]
    while pending:
        name, times = pending.pop()
        instances[name] = instances.get(name, 0) + times
        for child, count in children(name).items():
            pending.append((child, times * count))

    def own_cells(name):
        by_type = modules[name]["num_cells_by_type"]
        cells = sum(n for t, n in by_type.items() if t not in modules and t not in MACROS)
        flops = sum(n for t, n in by_type.items() if re.match(r"(DFF|SDF|DHL|DLL)", t))
        return cells, flops

    rows = []
    counted = set()
    for label, prefix in UNITS:
        names = [m for m in modules if m == prefix or m.startswith(prefix + "$")]
        if not names:
            sys.exit(f"units: no module for {label} ({prefix})")
        cells = 0
        flops = 0
        copies = 0
        for name in names:
            own, own_flops = own_cells(name)
            cells += own * instances.get(name, 0)
            flops += own_flops * instances.get(name, 0)
            copies += instances.get(name, 0)
            counted.add(name)
        rows.append((label, copies, cells, flops))
    glue = [m for m in instances if m not in counted]
    glue_cells = sum(own_cells(m)[0] * instances[m] for m in glue)
    glue_flops = sum(own_cells(m)[1] * instances[m] for m in glue)
    rows.append(("top and miss-path glue", 1, glue_cells, glue_flops))

    total = sum(row[2] for row in rows)
    total_flops = sum(row[3] for row in rows)
    print(f"units: {'unit':<24} {'copies':>6} {'cells':>8} {'flip-flops':>10}")
    for label, copies, cells, flops in rows:
        print(f"units: {label:<24} {copies:>6} {cells:>8} {flops:>10}")
    print(f"units: {'total':<24} {'':>6} {total:>8} {total_flops:>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
