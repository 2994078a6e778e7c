import argparse
import re
import statistics
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (fF) and summed segment resistance (ohm) of every net."""
    scale_c = {"PF": 1e3, "FF": 1.0}
    scale_r = {"OHM": 1.0, "KOHM": 1e3}
    names = {}
    cap = {}
    res = {}
    unit_c = unit_r = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                unit_c = float(value) * scale_c[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                unit_r = float(value) * scale_r[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = plain(names.get(key, key))
                cap[net] = float(total) * unit_c
                res[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    res[net] += float(fields[3]) * unit_r
            elif line.startswith("*") and net is None:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    if unit_c is None or unit_r is None:
        sys.exit(f"{path}: no *C_UNIT or *R_UNIT line")
    if not cap:
        sys.exit(f"{path}: no *D_NET")
    return cap, res


def read_def_lengths(path):
    """Routed length (um) per metal layer and cut count per via of every regular net."""
    lengths = {}
    vias = {}
    units = None
    in_nets = False
    net = None
    text = []

    def finish(name, body):
        layer_length = {}
        via_count = {}
        tokens = body.replace("(", " ( ").replace(")", " ) ").split()
        layer = None
        last = None
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[i + 1]
                last = None
                i += 2
                continue
            if token == "(":
                close = tokens.index(")", i)
                point = tokens[i + 1:close]
                x = last[0] if point[0] == "*" else int(point[0])
                y = last[1] if point[1] == "*" else int(point[1])
                if last is not None and layer is not None:
                    layer_length[layer] = layer_length.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
                i = close + 1
                continue
            if token in ("RECT", "VIRTUAL"):
                close = tokens.index(")", i)
                i = close + 1
                continue
            if token in ("MASK", "TAPERRULE", "STYLE", "SHAPE", "USE", "SOURCE", "WEIGHT"):
                i += 2
                continue
            if token in ("TAPER", "+", ";"):
                i += 1
                continue
            if layer is not None and last is not None and re.match(r"^[A-Za-z]", token):
                via_count[token] = via_count.get(token, 0) + 1
            i += 1
        lengths[name] = layer_length
        vias[name] = via_count

    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = plain(stripped.split()[1])
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                body = " ".join(text)
                start = body.find("+ ROUTED")
                finish(net, body[start + 2:] if start >= 0 else "")
                net = None
    if units is None or not lengths:
        sys.exit(f"{path}: no UNITS or NETS section")
    return lengths, vias


def fit_layers(nets, lengths, vias, values, via_ohms, layer_names):
    """Least-squares per-um value of every layer, after the known via resistance is taken off."""
    rows = []
    targets = []
    for net in nets:
        if net not in values or net not in lengths:
            continue
        row = [lengths[net].get(layer, 0.0) for layer in layer_names]
        if sum(row) < 2.0:
            continue
        offset = sum(count * via_ohms.get(name, 0.0) for name, count in vias[net].items()) if via_ohms else 0.0
        rows.append(row)
        targets.append(values[net] - offset)
    matrix = numpy.array(rows)
    solution, *_ = numpy.linalg.lstsq(matrix, numpy.array(targets), rcond=None)
    total = matrix.sum(axis=0)
    return {layer: (solution[k], total[k]) for k, layer in enumerate(layer_names)}


def ratios(nets, estimate, reference, floor):
    values = [estimate[n] / reference[n] for n in nets if n in estimate and reference.get(n, 0) > floor]
    if not values:
        return float("nan"), float("nan"), 0
    summed = sum(estimate[n] for n in nets if n in estimate and reference.get(n, 0) > floor)
    summed /= sum(reference[n] for n in nets if n in estimate and reference.get(n, 0) > floor)
    return statistics.median(values), summed, len(values)


def read_arrivals(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            clock, pin, time = line.split()
            found.setdefault(clock, {})[pin] = float(time)
    if not found:
        sys.exit(f"{path}: no clock arrivals")
    return found


def read_slacks(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            pin, slack = line.split()
            found[pin] = float(slack)
    if not found:
        sys.exit(f"{path}: no endpoint slacks")
    return found


cache = {}


def read_slacks_cache(folder, source):
    if source not in cache:
        cache[source] = read_slacks(f"{folder}/{source}_slacks.txt")
    return cache[source]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--set-rc", required=True)
    parser.add_argument("--sources", default="placement global_route")
    parser.add_argument("--paths", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=10.0)
    options = parser.parse_args()
    sources = options.sources.split()
    folder = options.dir

    # nets
    kinds = {}
    with open(f"{folder}/nets.txt") as stream:
        for line in stream:
            name, kind = line.split()
            kinds[plain(name)] = kind
    clock_nets = [n for n, k in kinds.items() if k == "CLOCK"]
    signal_nets = [n for n, k in kinds.items() if k == "SIGNAL"]
    signoff_c, signoff_r = read_spef(options.spef)
    missing = [n for n in kinds if n not in signoff_c]
    print(f"nets: {len(clock_nets)} clock, {len(signal_nets)} signal, {len(missing)} without a *D_NET in the sign-off SPEF")

    # flow RC in effect, from the estimate session
    flow_rc = {}
    with open(options.layer_rc) as stream:
        for line in stream:
            name, r, c = line.split()
            flow_rc[name] = (float(r), float(c))

    # per-layer fit
    lengths, vias = read_def_lengths(f"{folder}/routed.def")
    used = [layer for layer in LAYERS if sum(lengths[n].get(layer, 0.0) for n in lengths) > 100.0]
    via_names = sorted({name for counts in vias.values() for name in counts})
    cut_ohms = {}
    with open(options.set_rc) as stream:
        for line in stream:
            found = re.match(r"set_layer_rc -via (V\d) -resistance (\S+)", line)
            if found:
                cut_ohms[found.group(1)] = float(found.group(2)) * 1e3
    via_ohms = {}
    for name in via_names:
        cut = re.search(r"(\d)(\d)", name)
        if not cut or f"V{cut.group(1)}" not in cut_ohms:
            sys.exit(f"via {name} has no cut resistance in {options.set_rc}")
        via_ohms[name] = cut_ohms[f"V{cut.group(1)}"]
    print()
    print("per-layer wire RC, sign-off SPEF fit against the flow's set_layer_rc (R ohm/um, C fF/um)")
    print(f"{'layer':6} {'nets':6} {'length um':>11} {'fit R':>8} {'flow R':>8} {'fit C':>8} {'flow C':>8}")
    for kind, nets in (("clock", clock_nets), ("signal", signal_nets)):
        fit_c = fit_layers(nets, lengths, vias, signoff_c, None, used)
        fit_r = fit_layers(nets, lengths, vias, signoff_r, via_ohms, used)
        for layer in used:
            if fit_c[layer][1] < 50.0:
                continue
            r, c = flow_rc.get(layer, (float("nan"), float("nan")))
            print(f"{layer:6} {kind:6} {fit_c[layer][1]:11.0f} {fit_r[layer][0]:8.4f} {r:8.4f} {fit_c[layer][0]:8.4f} {c:8.4f}")
    for kind in ("clock", "signal"):
        if kind in flow_rc:
            r, c = flow_rc[kind]
            print(f"set_wire_rc -{kind}: R {r:.4f} ohm/um, C {c:.4f} fF/um")
    for kind, nets in (("clock", clock_nets), ("signal", signal_nets)):
        total = sum(sum(lengths[n].values()) for n in nets if n in lengths)
        c = sum(signoff_c[n] for n in nets if n in signoff_c and n in lengths)
        r = sum(signoff_r[n] for n in nets if n in signoff_r and n in lengths)
        print(f"sign-off {kind} nets: {total:.0f} um routed, {c / total:.4f} fF/um, {r / total:.4f} ohm/um with vias")

    # net by net
    print()
    print("net-by-net estimate over sign-off SPEF (median ratio, ratio of sums)")
    print(f"{'source':13} {'nets':6} {'count':>6} {'C median':>9} {'C sums':>7} {'R median':>9} {'R sums':>7}")
    for source in sources:
        estimate_c, estimate_r = read_spef(f"{folder}/{source}_SS.spef")
        for kind, nets in (("clock", clock_nets), ("signal", signal_nets)):
            c_median, c_sums, count = ratios(nets, estimate_c, signoff_c, 0.1)
            r_median, r_sums, _ = ratios(nets, estimate_r, signoff_r, 1.0)
            print(f"{source:13} {kind:6} {count:6d} {c_median:9.3f} {c_sums:7.3f} {r_median:9.3f} {r_sums:7.3f}")

    # clock arrivals
    failures = []
    reference_arrivals = read_arrivals(f"{folder}/spef_arrivals.txt")
    reference_slacks = read_slacks(f"{folder}/spef_slacks.txt")
    print()
    print("clock arrival at the registers, SS (ps)")
    print(f"{'source':13} {'clock':9} {'sinks':>6} {'mean':>7} {'skew':>7} {'d mean':>7} {'d skew':>7} {'max |d|':>8}")
    for source in ["spef"] + sources:
        arrivals = read_arrivals(f"{folder}/{source}_arrivals.txt")
        for clock in sorted(reference_arrivals):
            times = arrivals.get(clock, {})
            reference = reference_arrivals[clock]
            if not times:
                failures.append(f"{source}: no arrivals for {clock}")
                continue
            mean = statistics.fmean(times.values())
            skew = max(times.values()) - min(times.values())
            reference_mean = statistics.fmean(reference.values())
            reference_skew = max(reference.values()) - min(reference.values())
            shared = [p for p in reference if p in times]
            worst = max(abs(times[p] - reference[p]) for p in shared)
            print(f"{source:13} {clock:9} {len(times):6d} {mean:7.1f} {skew:7.1f} {mean - reference_mean:7.1f} "
                  f"{skew - reference_skew:7.1f} {worst:8.1f}")
            if source != "spef" and clock == "clk":
                if abs(mean - reference_mean) > options.tolerance:
                    failures.append(f"{source}: clk mean arrival {mean - reference_mean:+.1f} ps from the SPEF")
                if abs(skew - reference_skew) > options.tolerance:
                    failures.append(f"{source}: clk skew {skew - reference_skew:+.1f} ps from the SPEF")

    # worst setup endpoints
    worst = sorted(reference_slacks, key=reference_slacks.get)[:options.paths]
    print()
    print(f"setup slack at the sign-off SPEF's worst {options.paths} endpoints, SS (ps)")
    print(f"{'source':13} {'WNS':>7} {'mean':>7} {'d mean':>7} {'max |d|':>8}")
    reference_mean = statistics.fmean(reference_slacks[p] for p in worst)
    for source in ["spef"] + sources:
        slacks = read_slacks(f"{folder}/{source}_slacks.txt")
        absent = [p for p in worst if p not in slacks]
        if absent:
            failures.append(f"{source}: no slack at {len(absent)} of the worst endpoints, first {absent[0]}")
            continue
        differences = [slacks[p] - reference_slacks[p] for p in worst]
        mean = statistics.fmean(slacks[p] for p in worst)
        print(f"{source:13} {min(slacks.values()):7.1f} {mean:7.1f} {mean - reference_mean:7.1f} "
              f"{max(abs(d) for d in differences):8.1f}")
        if source != "spef" and abs(mean - reference_mean) > options.tolerance:
            failures.append(f"{source}: worst {options.paths} endpoints {mean - reference_mean:+.1f} ps from the SPEF on average")
    print()
    for endpoint in worst:
        row = " ".join(f"{read_slacks_cache(folder, source).get(endpoint, float('nan')):7.1f}" for source in ["spef"] + sources)
        print(f"{row}  {endpoint}")

    print()
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    print(f"pass: clk arrivals and the worst {options.paths} endpoints within {options.tolerance:g} ps of the SPEF")


if __name__ == "__main__":
    main()
