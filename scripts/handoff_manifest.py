# Hand-off manifest

import argparse
import datetime
import hashlib
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--bank-build", required=True)
parser.add_argument("--top-build", required=True)
parser.add_argument("--bank-run", default="")
parser.add_argument("--top-run", default="")
parser.add_argument("--runs", default="runs/index.rst")
arguments = parser.parse_args()
out = Path(arguments.out)
corners = ["SS", "TT", "FF"]
modes = ["func", "shift"]


def fail(message):
    print(f"handoff: ERROR {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Find a run's commit in the table of runs
def run_commit(run):
    if not run:
        return "run not named"
    lines = Path(arguments.runs).read_text().splitlines()
    for number, line in enumerate(lines):
        if line.strip() == f"* - :doc:`{run}`":
            commit = lines[number + 2].strip()
            if not re.fullmatch(r"- [0-9a-f]{7,40}", commit):
                fail(f"unparsed commit of run {run} in {arguments.runs}: {commit}")
            return f"run {run} at commit {commit[2:]}"
    fail(f"run {run} is not in {arguments.runs}")


# Describe the two routed databases
describe = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
if describe.returncode:
    fail(f"git describe failed: {describe.stderr.strip()}")
commit = describe.stdout.strip()
levels = {}
for level, build, run in (("bank", arguments.bank_build, arguments.bank_run),
                          ("top", arguments.top_build, arguments.top_run)):
    database = Path(build) / "final.odb"
    gds = Path(build) / "final.gds"
    for path in (database, gds):
        if not path.is_file():
            fail(f"missing input {path}")
    if gds.stat().st_mtime < database.stat().st_mtime:
        fail(f"{gds} is older than {database}, so it was not streamed from it")
    levels[level] = {"database": database.resolve(), "hash": digest(database), "run": run_commit(run),
                     "gds": gds.resolve()}
    print(f"handoff: {level} database {database} {levels[level]['hash'][:16]}, {levels[level]['run']}")

# List the views with what made each
views = [("tl1_bank.gds", "bank", f"the bank's GDS stage, streamed from the database's DEF ({levels['bank']['gds']})"),
         ("tl1_top.gds", "top", f"the top's GDS stage, streamed from the database's DEF ({levels['top']['gds']})"),
         ("tl1_bank.lef", "bank", "flow/bank/abstract.tcl")]
views += [(f"tl1_bank_{corner}.lib", "bank", "flow/bank/timing_model.tcl") for corner in corners]
for level in ("bank", "top"):
    views += [(f"tl1_{level}.v", level, "scripts/handoff_views.tcl, without fill and taps"),
              (f"tl1_{level}_physical.v", level, "scripts/handoff_views.tcl, every instance")]
    views += [(f"tl1_{level}_{corner}.spef", level, "scripts/handoff_views.tcl, one extraction for every corner")
              for corner in corners]
    views += [(f"tl1_{level}_{mode}.sdc", level, f"scripts/handoff_views.tcl from constraints/tl1_{level}_{mode}.sdc")
              for mode in modes]
rows = []
for name, level, maker in views:
    path = out / name
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing view {path}")
    rows.append((name, level, path.stat().st_size, digest(path), maker))

# Compare the bank views with those of the bank's own build, which the top was checked with
notes = []
for name in ["tl1_bank.lef"] + [f"tl1_bank_{corner}.lib" for corner in corners]:
    built = Path(arguments.bank_build) / name
    if not built.is_file():
        notes.append(f"{name}: the bank build has no {name} to compare with")
        continue
    ours = [line for line in (out / name).read_text().splitlines() if not re.match(r"\s*date\s*:", line)]
    theirs = [line for line in built.read_text().splitlines() if not re.match(r"\s*date\s*:", line)]
    same = "the same as" if ours == theirs else "different from"
    notes.append(f"{name}: {same} {built.resolve()}")
for note in notes:
    print(f"handoff: {note}")

# Write the manifest
width = max(len(name) for name, *_ in rows)
with open(out / "MANIFEST", "w") as manifest:
    manifest.write("Amarante-TL1 hand-off\n\n")
    manifest.write(f"Written by make handoff at {commit}, "
                   f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC.\n\n")
    manifest.write("Databases\n")
    for level, entry in levels.items():
        manifest.write(f"  {level:4}  {entry['database']}\n        sha256 {entry['hash']}\n        {entry['run']}\n")
    manifest.write("\nViews (level, bytes, sha256, made by)\n")
    for name, level, size, hash_value, maker in rows:
        manifest.write(f"  {name:{width}}  {level:4}  {size:>10}  {hash_value}\n    {maker}\n")
    manifest.write("\nThe views other than the GDS were written at the commit above from the database of their level.\n")
    manifest.write("The kit has one set of extraction rules, so the SS, TT and FF parasitics of a level are one extraction.\n")
    manifest.write("\nBank views against the bank build\n")
    for note in notes:
        manifest.write(f"  {note}\n")
print(f"handoff: {out / 'MANIFEST'} lists {len(rows)} views")
