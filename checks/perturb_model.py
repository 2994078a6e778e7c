"""Copy of a timing model with one setup and one clock-to-output value moved, and optionally a copy of
the flat values with one output's earliest arrival moved after the model's clock-to-output: bad
inputs for checks/timing_models.py."""

import argparse
import re
import sys
from pathlib import Path


def move(text, by):
    head, values, tail = re.match(r'(\s*values\(")([^"]*)("\);.*)', text).groups()
    numbers = values.split(",")
    numbers[0] = "%.5f" % (float(numbers[0]) + by)
    return head + ",".join(numbers) + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("out")
    parser.add_argument("--setup", required=True, help="input whose setup moves")
    parser.add_argument("--output", required=True, help="output whose clock-to-output moves")
    parser.add_argument("--by", type=float, required=True, help="ps")
    parser.add_argument("--flat", help="flat values of checks/timing_models.tcl")
    parser.add_argument("--flat-out", help="copy of the flat values with one earliest arrival moved")
    parser.add_argument("--early", help="output whose earliest rising arrival at the least load is put --by ps "
                        "after its latest")
    args = parser.parse_args()
    if bool(args.flat) != bool(args.flat_out) or bool(args.flat) != bool(args.early):
        print("perturb_model: --flat, --flat-out and --early go together")
        return 1

    # the rise constraint of the input's first setup arc and the first cell_rise entry of the
    # output's first clock-to-output arc, printed as checks/timing_models.py names them
    lines = Path(args.model).read_text().splitlines()
    targets = {args.setup: ("setup_rising", "rise_constraint", "setup_rise"),
               args.output: ("rising_edge", "cell_rise", "clock_to_output")}
    moved = []
    pin = None
    arc = None
    clock = None
    table = None
    load = "-"
    for number, line in enumerate(lines):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin, arc, table, load = found.group(1), None, None, "-"
            continue
        if pin not in targets or any(key[0] == pin for key in moved):
            continue
        timing_type, table_name, name = targets[pin]
        found = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if found:
            clock = found.group(1)
        found = re.match(r'\s*timing_type\s*:\s*(\w+)', line)
        if found:
            arc = found.group(1)
        if arc == timing_type and re.match(rf'\s*{table_name}\(', line):
            table = table_name
        if table:
            found = re.match(r'\s*index_1\("([^",]+)', line)
            if found:
                load = "%g" % float(found.group(1))
            if re.match(r'\s*values\(', line):
                lines[number] = move(line, args.by)
                moved.append((pin, clock, name, "rise", load))
                table = None

    if len(moved) != 2:
        print(f"perturb_model: found {len(moved)} of the 2 values in {args.model}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    for key in moved:
        print(" ".join(key))

    if args.flat:
        # the earliest arrival of the output's first clock at the least load, rise, is set to the
        # latest arrival of the same arc plus --by
        rows = Path(args.flat).read_text().splitlines()
        fields = [row.split("\t") for row in rows]
        early = [f for f in fields if len(f) == 8 and f[0] == args.early and f[2] == "clock_to_output_early"
                 and f[3] == "rise"]
        if not early:
            print(f"perturb_model: no earliest rising arrival of {args.early} in {args.flat}")
            return 1
        least = min(float(f[4]) for f in early)
        target = next(f for f in early if float(f[4]) == least)
        latest = [f for f in fields if len(f) == 8 and f[:2] == target[:2] and f[2] == "clock_to_output"
                  and f[3] == "rise" and f[4] == target[4]]
        if len(latest) != 1:
            print(f"perturb_model: {len(latest)} latest arrivals beside the earliest of {args.early}")
            return 1
        index = fields.index(target)
        target = list(target)
        target[5] = "%.5f" % (float(latest[0][5]) + args.by)
        rows[index] = "\t".join(target)
        Path(args.flat_out).write_text("\n".join(rows) + "\n")
        print(f"{target[0]} {target[1]} clock_to_output rise {least:g} earliest")
    return 0


if __name__ == "__main__":
    sys.exit(main())
