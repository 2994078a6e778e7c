#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

# fixed power that the sign-off command adds to every SRAM instance, in watts
SRAM_FIXED_W = {"fakeram_256x128": 4.0e-3, "fakeram_256x64": 2.5e-3}

# The SRAM Liberty's internal power is the clock pin's 1.345 pJ an edge, whatever ce_in is, and a
# few fJ on the other pins, so a macro's internal power is taken as its clock pin's.

# Clock tree cells are named by the tree builder, the leaf balance and the ECO. The names below
# select exactly the cells that a trace from the clock ports reaches in the run 029 layout.
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload\d+$|clk_root_buffer|shuffle_clock_buffer|leaf_delay_|eco_clock_delay_|"
                         r"axil_clk_delay)")
DELAY_NAMES = re.compile(r"(^|/)delaybuf_\d+_")
GATE_NAMES = re.compile(r"/u_icg(_part\d+)?$")
HOLD_NAMES = re.compile(r"^hold\d+$")
SEQUENTIAL_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
UNIT = re.compile(r"^(g_lane\[\d+\]\.u_[a-z_]+|u_[a-z_]+)")
BUFFER_PREFIX = re.compile(r"^clkbuf_(\d+_)*(_f_)?")


def group_of(name, cell):
    leaf = name.rsplit("/", 1)[-1]
    if cell in SRAM_FIXED_W:
        return "SRAM macros"
    if CLOCK_NAMES.match(name) or DELAY_NAMES.search(name) or GATE_NAMES.search(name) or cell.startswith("ICG"):
        return "clock network"
    if HOLD_NAMES.match(leaf) and "/" not in name:
        return "hold buffers"
    if SEQUENTIAL_CELLS.match(cell):
        return "sequential"
    if PHYSICAL_CELLS.match(cell):
        return "fill and tap"
    return "combinational"


def unit_of(name):
    # a gated branch buffer is named after the unit whose gate drives it
    match = UNIT.match(BUFFER_PREFIX.sub("", name))
    return match.group(1) if match else "top level"


def milliwatts(value):
    return f"{1e3 * value:.3f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="power by group and unit from the sign-off instance table")
    parser.add_argument("instances", help="power/instances.tsv of the sign-off command")
    arguments = parser.parse_args()

    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0.0])
    macros = []
    leakage = 0.0
    total = 0.0
    with open(arguments.instances, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            sys.exit(f"power_table: columns {reader.fieldnames}, expected {expected}")
        for row in reader:
            try:
                internal, switching, leaking, power = (float(row[key]) for key in expected[2:])
            except (TypeError, ValueError):
                sys.exit(f"power_table: unreadable line {reader.line_num}")
            name = row["instance"]
            cell = row["cell"]
            group = groups[group_of(name, cell)]
            group[0] += 1
            group[1] += internal
            group[2] += switching
            group[3] += leaking
            group[4] += power
            leakage += leaking
            total += power
            if cell in SRAM_FIXED_W:
                macros.append((name, cell, internal, switching, leaking, power))
            elif not PHYSICAL_CELLS.match(cell):
                unit = units[unit_of(name)]
                unit[0] += 1
                unit[1 if group_of(name, cell) == "clock network" else 2] += power
    if not macros:
        sys.exit("power_table: no SRAM macro in the table")

    fixed = sum(SRAM_FIXED_W[cell] for _, cell, *_ in macros)
    clock_pins = sum(internal for _, _, internal, *_ in macros)
    sram = groups["SRAM macros"]
    rows = [["SRAM fixed per-instance power, added by the sign-off command", str(len(macros)), "", "", "",
             milliwatts(fixed)],
            ["SRAM macros, clock pins (internal power)", str(len(macros)), milliwatts(clock_pins), "",
             "", milliwatts(clock_pins)],
            ["SRAM macros, rest", "", milliwatts(sram[1] - clock_pins), milliwatts(sram[2]), milliwatts(sram[3]),
             milliwatts(sram[4] - clock_pins)]]
    for name in ("clock network", "sequential", "combinational", "hold buffers", "fill and tap"):
        count, internal, switching, leaking, power = groups[name]
        rows.append([name, str(count), milliwatts(internal), milliwatts(switching), milliwatts(leaking),
                     milliwatts(power)])
    rows.append(["total of the table", "", "", "", "", milliwatts(total)])
    rows.append(["total with the fixed SRAM power", "", "", "", "", milliwatts(total + fixed)])
    rows.append(["leakage, all instances", "", "", "", milliwatts(leakage), ""])
    print(list_table("Power by group at TT (mW)",
                     ["group", "instances", "internal", "switching", "leakage", "total"], rows))

    macro_rows = [[name, cell, milliwatts(internal), milliwatts(switching), milliwatts(leaking), milliwatts(power),
                   milliwatts(SRAM_FIXED_W[cell])] for name, cell, internal, switching, leaking, power in macros]
    print(list_table("SRAM macros at TT (mW)",
                     ["instance", "cell", "internal", "switching", "leakage", "total", "fixed, added"], macro_rows))

    unit_rows = []
    for name in sorted(units, key=lambda key: (key == "top level", key)):
        count, clock, rest = units[name]
        unit_rows.append([name, str(count), milliwatts(clock), milliwatts(rest), milliwatts(clock + rest)])
    print(list_table("Power by unit at TT without the SRAM macros (mW)",
                     ["unit", "instances", "clock network", "other cells", "total"], unit_rows))


if __name__ == "__main__":
    main()
