"""Copy of a timing model with one setup and one clock-to-output value moved, a bad input for checks/timing_models.py."""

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
    args = parser.parse_args()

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
    return 0


if __name__ == "__main__":
    sys.exit(main())
