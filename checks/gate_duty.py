#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
PERIOD_NS = 0.889
DUTY_LINE = re.compile(r"^DUTY (gate|sram) (\S+) (\d+) (\d+)$")


def fail(message):
    print(f"gate_duty: {message}", file=sys.stderr)
    sys.exit(1)


def sram_models(build):
    text = []
    for name in ("fakeram_256x128.v", "fakeram_256x64.v"):
        path = KIT / name
        if not path.is_file():
            fail(f"missing {path}")
        source = path.read_text()

        # The kit's model ORs the write data into the old word, so a write is made plain. The
        # specify blocks hold timing only and are dropped.
        plain = source.replace("<= (wd_in) | (mem[addr_in]);", "<= wd_in;")
        if plain == source:
            fail(f"write statement not found in {path}")
        plain = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", plain, flags=re.S | re.M)
        text.append(plain)
    models = build / "sram_models.v"
    models.write_text("\n".join(text))
    return models


def build_bench(build, threads):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"] + design["bench"]["files"]]
    probe = ROOT / "checks/gate_duty_probe.sv"
    binary = build / "obj/bench"
    newest = max(path.stat().st_mtime for path in sources + [probe, Path(__file__)])
    if binary.is_file() and binary.stat().st_mtime > newest:
        return binary
    models = sram_models(build)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}",
               "-j", str(threads), "--Mdir", str(build / "obj"), "-o", "bench",
               str(models), str(probe)] + [str(path) for path in sources]
    with open(build / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"verilator failed, see {build / 'build.log'}")
    return binary


def run_test(binary, build, test):
    log_path = build / f"run.{test}.log"
    command = [str(binary), "+verilator+seed+1", f"+test={test}", f"+period_ns={PERIOD_NS}"]
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    text = log_path.read_text()
    if result.returncode != 0 or "BENCH PASS" not in text.splitlines():
        fail(f"+test={test} did not pass, see {log_path}")
    counts = {}
    for line in text.splitlines():
        match = DUTY_LINE.match(line)
        if match:
            kind, path, cycles, open_cycles = match.groups()
            path = path.removeprefix("cotillion_mc_tb.dut.").removesuffix(".u_duty")
            if kind == "gate" and int(cycles) == 0:
                fail(f"+test={test}: no cycles counted at {path}")
            counts[path] = (kind, int(cycles), int(open_cycles))
    if not any(kind == "sram" for kind, _, _ in counts.values()):
        fail(f"+test={test}: no probe reported")
    return counts


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="clock gate and SRAM enable duty on bench runs")
    parser.add_argument("--build", default=str(ROOT / "build/gate_duty"))
    parser.add_argument("--tests", default="workload,obmc,backpressure")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    start = time.time()
    binary = build_bench(build, arguments.threads)
    built = time.time()
    tests = arguments.tests.split(",")
    runs = {test: run_test(binary, build, test) for test in tests}
    finished = time.time()

    paths = list(runs[tests[0]])
    for test in tests[1:]:
        if list(runs[test]) != paths:
            fail(f"+test={test} reported other probes than +test={tests[0]}")

    # the core clock has the most cycles of a run
    core_cycles = {test: max(cycles for _, cycles, _ in runs[test].values()) for test in tests}

    # An SRAM's clock is gated by its enable, so its probe counts only the edges that reach it, and
    # its duty is taken against the core clock's cycles.
    def clock_of(path):
        kind, cycles, _ = runs[tests[0]][path]
        return "clk" if kind == "sram" or cycles == core_cycles[tests[0]] else "axil_clk"

    def cells(path):
        row = []
        for test in tests:
            kind, cycles, open_cycles = runs[test][path]
            if kind == "sram":
                cycles = core_cycles[test]
            row.append(f"{100.0 * open_cycles / cycles:.2f}")
        return row

    heading = [f"+test={test} (%)" for test in tests]
    cycle_rows = [[test, str(core_cycles[test])] for test in tests]
    sram_rows = [[path, clock_of(path)] + cells(path) for path in paths if runs[tests[0]][path][0] == "sram"]
    gate_rows = [[path, clock_of(path)] + cells(path) for path in paths if runs[tests[0]][path][0] == "gate"]

    print(list_table("Counted clk cycles", ["run", "clk cycles"], cycle_rows))
    print(list_table("SRAM enable duty", ["SRAM", "clock"] + heading, sram_rows))
    print(list_table("Clock gate duty (enable or test enable)", ["clock gate", "clock"] + heading, gate_rows))
    print(f"build {built - start:.0f} s, runs {finished - built:.1f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
