"""Comparison of a Liberty timing model of cotillion_mc with the flat values of checks/timing_models.tcl."""

import argparse
import re
import sys
from pathlib import Path

# The timer keeps times in single precision, about 0.0003 ps at the 5,000 ps shift period, and the
# model prints 5 decimals, so 0.01 ps covers rounding.
ROUNDING = 0.01
KINDS = ("setup", "hold", "clock_tree_path", "clock_to_output", "transition")
# The flat side's earliest arrival at each output, which a Liberty model does not hold. It is
# reported beside the model's clock-to-output, which must not lie before it.
EARLY = "clock_to_output_early"

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$')
CLOSE = re.compile(r'^\s*\}\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall",
          "rise_transition": "rise", "fall_transition": "fall"}
CHECKS = {"setup_rising": "setup_rise", "hold_rising": "hold_rise",
          "setup_falling": "setup_fall", "hold_falling": "hold_fall"}
EDGE_TABLES = {"cell_rise": "clock_to_output", "cell_fall": "clock_to_output",
               "rise_transition": "transition", "fall_transition": "transition"}


def kind(arc):
    for family in ("setup", "hold"):
        if arc.startswith(family):
            return family
    return "clock_tree_path" if arc.endswith("clock_tree_path") else arc


def load_key(text):
    return "-" if text == "-" else "%.4f" % float(text)


def key_text(key):
    pin, clock, arc, rf, load = key
    return f"{pin} {clock} {arc} {rf} {'-' if load == '-' else '%g' % float(load)}"


class Model:
    """The cell's arcs as {(pin, clock, arc, rf, load): ps}, the pins' capacitance and the lines not understood."""

    def __init__(self, path):
        self.arcs = {}
        self.capacitance = {}
        self.errors = []
        self.cell = None
        stack = []
        pin = timing = table = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            if not line.strip():
                continue
            group = GROUP.match(line)
            if group:
                name, argument = group.group(1), group.group(2).strip().strip('"')
                stack.append(name)
                if name == "cell":
                    self.cell = argument
                elif name == "pin" and stack[:-1] in (["library", "cell"], ["library", "cell", "bus"]):
                    pin = argument
                elif name == "timing" and pin:
                    timing = {"line": number, "tables": {}}
                elif timing is not None and stack[-2] == "timing":
                    if name not in TABLES:
                        self.errors.append(f"line {number}: table {name} is not compared")
                    table = {"name": name, "index": None, "values": None}
                continue
            if CLOSE.match(line):
                if not stack:
                    self.errors.append(f"line {number}: unbalanced brace")
                    continue
                name = stack.pop()
                if name == "timing" and timing is not None:
                    self.add(pin, timing)
                    timing = None
                elif name == "pin":
                    pin = None
                elif table is not None and name == table["name"]:
                    timing["tables"][name] = table
                    table = None
                continue
            attribute = COMPLEX.match(line)
            if attribute:
                name, argument = attribute.groups()
                if table is not None and name in ("index_1", "values"):
                    try:
                        table["index" if name == "index_1" else "values"] = [
                            float(item) for item in argument.replace('"', "").split(",")]
                    except ValueError:
                        self.errors.append(f"line {number}: {name} is not a list of numbers")
                elif table is not None or timing is not None:
                    self.errors.append(f"line {number}: attribute {name} of an arc is not compared")
                continue
            attribute = SIMPLE.match(line)
            if attribute:
                name, value = attribute.groups()
                if timing is not None:
                    if name in ("related_pin", "timing_type", "timing_sense") and table is None:
                        timing[name] = value.strip('"')
                    else:
                        self.errors.append(f"line {number}: attribute {name} of an arc is not compared")
                elif pin and stack[-1] == "pin" and name == "capacitance":
                    self.capacitance[pin] = float(value)
                continue
            self.errors.append(f"line {number}: not parsed: {line.strip()}")
        if stack:
            self.errors.append(f"the file ends inside {' '.join(stack)}")
        if not self.cell:
            self.errors.append("no cell")

    def add(self, pin, timing):
        where = f"line {timing['line']}, pin {pin}"
        arc_type = timing.get("timing_type", "combinational")
        clock = timing.get("related_pin", pin)
        if arc_type in CHECKS:
            arcs = {"rise_constraint": CHECKS[arc_type], "fall_constraint": CHECKS[arc_type]}
        elif arc_type == "rising_edge":
            arcs = EDGE_TABLES
        elif arc_type in ("min_clock_tree_path", "max_clock_tree_path") \
                and timing.get("timing_sense") == "positive_unate":
            arcs = {"cell_rise": arc_type, "cell_fall": arc_type}
        else:
            self.errors.append(f"{where}: {arc_type} arc from {clock} is not compared")
            return
        for name, table in timing["tables"].items():
            if name not in arcs:
                self.errors.append(f"{where}: table {name} of a {arc_type} arc is not compared")
                continue
            values = table["values"] or []
            loads = table["index"] if table["index"] is not None else ["-"]
            if len(values) != len(loads):
                self.errors.append(f"{where}: {name} has {len(values)} values for {len(loads)} loads")
                continue
            for load, value in zip(loads, values):
                key = (pin, clock, arcs[name], TABLES[name], load_key(str(load)))
                if key in self.arcs:
                    self.errors.append(f"{where}: {key_text(key)} given twice")
                self.arcs[key] = value


def read_flat(path):
    """{(pin, clock, arc, rf, load): (flat ps, driver ps or None, detail)} and the latency-free bounds."""
    lines = Path(path).read_text().splitlines()
    if len(lines) < 3 or lines[-1] != "# complete":
        raise ValueError(f"{path} does not end with '# complete', so its session did not finish")
    values = {}
    bounds = {}
    for line in lines[2:-1]:
        fields = line.split("\t")
        if len(fields) != 8:
            raise ValueError(f"{path}: not parsed: {line}")
        pin, clock, arc, rf, load, flat, driver, detail = fields
        key = (pin, clock, arc, rf, load_key(load))
        if arc == "setup_bound":
            bounds[key] = (float(flat), detail)
        else:
            values[key] = (float(flat), float(driver) if driver else None, detail)
    return values, bounds


def limits(flat):
    """Lowest and highest model value that flat timing allows: the flat value, within rounding."""
    return flat - ROUNDING, flat + ROUNDING


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("flat")
    parser.add_argument("--out", help="TSV of every compared value")
    parser.add_argument("--derated", help="flat values with the derates kept, for their distance from the model")
    args = parser.parse_args()
    name = Path(args.model).stem
    failures = 0

    model = Model(args.model)
    for error in model.errors:
        print(f"{name}: FAIL model {error}")
    failures += len(model.errors)
    try:
        flat, bounds = read_flat(args.flat)
    except (OSError, ValueError) as error:
        print(f"{name}: FAIL {error}")
        print(f"timing_models: {name} FAIL")
        return 1

    early = {key: flat.pop(key) for key in [key for key in flat if key[2] == EARLY]}
    early_rows = []
    for key in sorted(set(key for key in model.arcs if key[2] == "clock_to_output")
                      | set(key[:2] + ("clock_to_output",) + key[3:] for key in early)):
        model_value = model.arcs.get(key)
        earliest, _, startpoint = early.get(key[:2] + (EARLY,) + key[3:], (None, None, None))
        if model_value is None:
            result = "no arc in the model"
        elif earliest is None:
            result = "no earliest flat value"
        else:
            result = "pass" if earliest <= model_value + ROUNDING else "model before the earliest arrival"
        early_rows.append((key, model_value, earliest, startpoint, result))
    failures += sum(1 for row in early_rows if row[-1] != "pass")

    rows = []
    for key in sorted(set(model.arcs) | set(flat)):
        model_value = model.arcs.get(key)
        flat_value, driver, _ = flat.get(key, (None, None, None))
        low = high = None
        if model_value is None:
            result = "no arc in the model"
        elif flat_value is None:
            result = "no flat value"
        else:
            low, high = limits(flat_value)
            result = "pass" if low <= model_value <= high else "beyond tolerance"
        rows.append((key, model_value, flat_value, low, high, result))
    failures += sum(1 for row in rows if row[-1] != "pass")

    if args.out:
        with open(args.out, "w") as out:
            print("\t".join(["model", "pin", "clock", "arc", "rf", "load", "model_ps", "flat_ps", "difference_ps",
                             "lowest_ps", "highest_ps", "result"]), file=out)
            for key, model_value, flat_value, low, high, result in rows:
                difference = None if model_value is None or flat_value is None else model_value - flat_value
                print("\t".join([name, *key] + ["" if item is None else f"{item:.5f}"
                                                for item in (model_value, flat_value, difference, low, high)]
                                + [result]), file=out)
            for key, model_value, earliest, startpoint, result in early_rows:
                difference = None if model_value is None or earliest is None else model_value - earliest
                print("\t".join([name, key[0], key[1], EARLY, *key[3:]]
                                + ["" if item is None else f"{item:.5f}" for item in (model_value, earliest, difference)]
                                + ["", "", result]), file=out)

    # worst difference of each kind, and the least room left inside the tolerance
    for family in KINDS:
        compared = [row for row in rows if kind(row[0][2]) == family and row[3] is not None]
        if not compared:
            print(f"{name}: {family:16s}     0 values")
            continue
        worst = max(compared, key=lambda row: abs(row[1] - row[2]))
        room = min(compared, key=lambda row: min(row[1] - row[3], row[4] - row[1]))
        print(f"{name}: {family:16s} {len(compared):5d} values, model less flat worst {worst[1] - worst[2]:+9.3f} ps"
              f" ({key_text(worst[0])}), least room in tolerance "
              f"{min(room[1] - room[3], room[4] - room[1]):+.3f} ps ({key_text(room[0])})")

    # coverage both ways, and every value outside its tolerance
    print(f"{name}: {sum(1 for row in rows if row[-1] == 'no flat value')} model values without a flat value, "
          f"{sum(1 for row in rows if row[-1] == 'no arc in the model')} flat values without an arc")
    for key, model_value, flat_value, low, high, result in rows:
        if result == "beyond tolerance":
            print(f"{name}: FAIL {key_text(key)}: model {model_value:.3f} ps, flat {flat_value:.3f} ps, "
                  f"allowed {low:.3f} to {high:.3f} ps")
        elif result != "pass":
            print(f"{name}: FAIL {key_text(key)}: {result}")

    # the model's clock-to-output, the latest arrival, against the earliest flat arrival
    compared = [row for row in early_rows if row[-1] == "pass"]
    if compared:
        widest = max(compared, key=lambda row: row[1] - row[2])
        least = min(float(row[0][4]) for row in compared)
        first = min((row for row in compared if float(row[0][4]) == least), key=lambda row: row[2])
        print(f"{name}: {EARLY:16s} {len(compared):5d} values, model less earliest flat largest "
              f"{widest[1] - widest[2]:+9.3f} ps ({key_text(widest[0])}, earliest from {widest[3]}), "
              f"smallest {min(row[1] - row[2] for row in compared):+.3f} ps; earliest at {least:g} fF "
              f"{first[2]:.3f} ps ({key_text(first[0])}, from {first[3]})")
    else:
        print(f"{name}: {EARLY:16s}     0 values")
    for key, model_value, earliest, startpoint, result in early_rows:
        if result == "model before the earliest arrival":
            print(f"{name}: FAIL {key_text(key)} earliest: model {model_value:.3f} ps before the earliest flat arrival "
                  f"{earliest:.3f} ps (from {startpoint})")
        elif result != "pass":
            print(f"{name}: FAIL {key_text(key)} earliest: {result}")

    # set_max_delay -ignore_clock_latency bounds, which a Liberty check cannot carry
    for key, (value, endpoint) in sorted(bounds.items()):
        setup = (key[0], key[1], "setup_rise", key[3], "-")
        print(f"{name}: bound {key[0]} {key[3]}: data and setup {value:.3f} ps to {endpoint} against "
              f"set_max_delay -ignore_clock_latency, model setup "
              + (f"{model.arcs[setup]:.3f} ps from the {key[1]} pin" if setup in model.arcs else "none"))

    if args.derated:
        try:
            derated, _ = read_flat(args.derated)
        except (OSError, ValueError) as error:
            print(f"{name}: FAIL {error}")
            failures += 1
        else:
            for family in KINDS:
                gaps = sorted((derated[key][0] - value, key) for key, value in model.arcs.items()
                              if key in derated and kind(key[2]) == family)
                if gaps:
                    print(f"{name}: derated {family:16s} flat less model {gaps[0][0]:+9.3f} ps "
                          f"({key_text(gaps[0][1])}) to {gaps[-1][0]:+9.3f} ps ({key_text(gaps[-1][1])})")

    print(f"timing_models: {name} " + ("PASS" if not failures else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
