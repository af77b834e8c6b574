# Port budgets of the hand-off constraints

import re
import sys
from pathlib import Path

spec_file, sdc_files = sys.argv[1], sys.argv[2:]
TABLE = ".. list-table:: Port delays"
TOLERANCE_PS = 0.05


def fail(message):
    print(f"budgets: ERROR {message}")
    sys.exit(1)


# Read the specification's table of port delays, one row a list of cells
def read_table(path):
    lines = Path(path).read_text().splitlines()
    starts = [number for number, line in enumerate(lines) if line.strip() == TABLE]
    if len(starts) != 1:
        fail(f"{path} has {len(starts)} tables titled '{TABLE[len('.. list-table:: '):]}', not one")
    rows = []
    for line in lines[starts[0] + 1:]:
        text = line.strip()
        if not text or text.startswith(":"):
            continue
        if not line.startswith("   "):
            break
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        else:
            fail(f"unparsed line in the port delay table: {line}")
    header, *body = rows
    if header != ["Level", "Mode", "Direction", "Ports", "Delay outside (ps)"]:
        fail(f"the port delay table's columns are {header}")
    budgets = []
    for cells in body:
        if len(cells) != 5:
            fail(f"a row of the port delay table has {len(cells)} cells: {cells}")
        level, mode, direction, ports, delay = cells
        patterns = re.findall(r"``([^`]+)``", ports)
        if direction not in ("in", "out") or not patterns:
            fail(f"unparsed row of the port delay table: {cells}")
        budgets.append({"level": level, "mode": mode, "direction": direction, "patterns": patterns,
                        "delay": float(delay.replace(",", "")), "used": 0})
    return budgets


# Read the port delays, drivers and loads of one written SDC
def read_sdc(path):
    inputs, outputs, clocks = set(), set(), set()
    delays = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        ports = re.findall(r"\[get_ports \{([^}]*)\}\]", line)
        names = ports[-1].split() if ports else []
        if line.startswith("create_clock"):
            clocks.update(names)
        elif line.startswith("set_driving_cell"):
            inputs.update(names)
        elif line.startswith("set_load"):
            outputs.update(names)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            found = re.match(r"set_(input|output)_delay (-?[0-9.]+) .*-(max|min)\b", line)
            if not found or not names:
                fail(f"{path}:{number} unparsed: {line}")
            direction = "in" if found.group(1) == "input" else "out"
            for name in names:
                entry = delays.setdefault((direction, name), {})
                entry[found.group(3)] = float(found.group(2))
                entry["mean"] = entry.get("mean", True) and "-reference_pin" in line
    return inputs - clocks, outputs, delays


# Match a port name to a pattern in which only * is a wildcard, so that bus brackets are literal
def matches_pattern(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


budgets = read_table(spec_file)
print(f"budgets: {len(budgets)} rows in the port delay table of {spec_file}")
if not sdc_files:
    fail("no SDC file given")
errors = []
for sdc in sdc_files:
    found = re.match(r"tl1_(bank|top)_(func|shift)\.sdc$", Path(sdc).name)
    if not found:
        fail(f"{sdc} is not named tl1_LEVEL_MODE.sdc")
    level, mode = found.groups()
    if not Path(sdc).is_file():
        fail(f"missing input {sdc}")
    inputs, outputs, delays = read_sdc(sdc)
    if not inputs or not outputs:
        fail(f"{sdc} drives {len(inputs)} inputs and loads {len(outputs)} outputs")
    rows = [row for row in budgets if row["level"] == level and row["mode"] == mode]
    if not rows:
        errors.append(f"{sdc}: the specification gives no port delay for {level} in {mode}")
    checked = 0
    for direction, ports in (("in", inputs), ("out", outputs)):
        for port in sorted(ports):
            matches = [row for row in rows if row["direction"] == direction
                       and any(matches_pattern(port, pattern) for pattern in row["patterns"])]
            if len(matches) != 1:
                errors.append(f"{sdc}: {port} ({direction}) matches {len(matches)} rows of the table")
                continue
            row = matches[0]
            row["used"] += 1
            entry = delays.get((direction, port), {})
            if "max" not in entry or "min" not in entry:
                errors.append(f"{sdc}: {port} has no -{'max' if 'max' not in entry else 'min'} delay")
                continue
            if abs(entry["max"] - row["delay"]) > TOLERANCE_PS:
                errors.append(f"{sdc}: {port} -max {entry['max']:.1f} ps, the specification's budget {row['delay']:.1f} ps")
            if abs(entry["min"]) > TOLERANCE_PS:
                errors.append(f"{sdc}: {port} -min {entry['min']:.1f} ps, not 0")
            if not entry["mean"]:
                errors.append(f"{sdc}: {port} has a delay that does not count from a reference pin")
            checked += 1
    for direction, port in delays:
        if port not in (inputs if direction == "in" else outputs):
            errors.append(f"{sdc}: {port} has a {direction}put delay but is no driven input or loaded output")
    print(f"budgets: {Path(sdc).name} {len(inputs)} inputs and {len(outputs)} outputs, {checked} ports checked against {len(rows)} rows")
for row in budgets:
    if not row["used"] and any(Path(sdc).name == f"tl1_{row['level']}_{row['mode']}.sdc" for sdc in sdc_files):
        errors.append(f"the row {row['level']} {row['mode']} {row['direction']} {' '.join(row['patterns'])} matches no port")

for error in errors[:30]:
    print(f"budgets: MISS {error}")
if len(errors) > 30:
    print(f"budgets: and {len(errors) - 30} more")
if errors:
    print(f"budgets: FAIL, {len(errors)} differences from the specification")
    sys.exit(1)
print("budgets: PASS, every port delay is the specification's")
