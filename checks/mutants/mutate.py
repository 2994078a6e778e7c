#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# name: (RTL file, module, line, text on that line, replacement)
MUTANTS = {
    # survivor 0: bit 0 of n_offset[above_slot] stuck at 0 in the comparison of above_start
    "offset_bit0": ("job_queue.v", "job_queue", 683,
                    "({1'b0, n_offset[above_slot]} > {1'b0, quadrant_col})",
                    "({1'b0, n_offset[above_slot][7:1], 1'b0} > {1'b0, quadrant_col})"),
    # bit 3 of the same operand stuck at 0, which moves an aligned offset of 8
    "offset_bit3": ("job_queue.v", "job_queue", 683,
                    "({1'b0, n_offset[above_slot]} > {1'b0, quadrant_col})",
                    "({1'b0, n_offset[above_slot][7:4], 1'b0, n_offset[above_slot][2:0]} > {1'b0, quadrant_col})"),
    # survivor 107: bit 0 of readers - 1 stuck at 1 in the Cr above bank, span 11
    "readers_cr_above": ("scoreboard.v", "scoreboard", 126,
                         "readers <= readers - 4'd1;",
                         "readers <= ((b == 4) && (s == 11)) ? ((readers - 4'd1) | 4'd1) : (readers - 4'd1);"),
    # the same change in the Cb left bank, span 2, whose reader count can be 2 or 4
    "readers_cb_left": ("scoreboard.v", "scoreboard", 126,
                        "readers <= readers - 4'd1;",
                        "readers <= ((b == 3) && (s == 2)) ? ((readers - 4'd1) | 4'd1) : (readers - 4'd1);"),
    # chroma above spans given two readers, which the reader proof must reject
    "readers_two": ("job_queue.v", "job_queue", 978,
                    "4'd4 : 4'd2) : 4'd1;",
                    "4'd4 : 4'd2) : 4'd2;"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--keep-name", action="store_true")
    args = parser.parse_args()

    file_name, module, line_number, text, replacement = MUTANTS[args.mutant]
    lines = (ROOT / "rtl" / file_name).read_text().splitlines(keepends=True)

    # the text must be found exactly once, on its line
    line = lines[line_number - 1]
    if line.count(text) != 1 or sum(other.count(text) for other in lines) != 1:
        sys.exit(f"mutate: '{text}' is not found once on {file_name}:{line_number}")
    lines[line_number - 1] = line.replace(text, replacement)

    # the copy is a module of its own, beside the original in the miter
    source = "".join(lines)
    renamed = module if args.keep_name else f"{module}_mutant"
    source, count = re.subn(rf"^module {module} \(", f"module {renamed} (", source, flags=re.M)
    if count != 1:
        sys.exit(f"mutate: module {module} not found in {file_name}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(source)
    print(f"mutate: {args.mutant} written to {args.output}")


if __name__ == "__main__":
    main()
