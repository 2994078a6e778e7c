import os
import re
import sys

import odb

# targets of the specification's spare cells
clusters_min = 87
distance_max_um = 30.0
distance_fixed_um = 50.0
pitch_um = 20.0
cluster_width_um = 3.402
kinds = {
    "dff": ("SDFHx1_ASAP7_75t_R", 1),
    "nand2": ("NAND2x1_ASAP7_75t_R", 2),
    "nor2": ("NOR2x1_ASAP7_75t_R", 2),
    "inv": ("INVx1_ASAP7_75t_R", 2),
    "aoi21": ("AOI21x1_ASAP7_75t_R", 1),
    "oai21": ("OAI21x1_ASAP7_75t_R", 1),
    "xnor2": ("XNOR2x1_ASAP7_75t_R", 1),
    "buf": ("BUFx2_ASAP7_75t_R", 1),
    "tielo": ("TIELOx1_ASAP7_75t_R", 3),
}
spare_name = re.compile(r"^eco_spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")
tie_net_name = re.compile(r"^eco_spare_\d+_\d+_tie_\d+$")

failures = []


def verdict(ok, target, figure, limit):
    print(f"{target:<14} {figure:<58} {limit:<34} {'PASS' if ok else 'FAIL'}")
    if not ok:
        failures.append(target)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# the port behind a net through buffers and pairs of inverters; None where a gate drives it or
# the inverters are odd
def source_port(net):
    inversions = 0
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName() if inversions % 2 == 0 else None
        inst = driver(net)
        if inst is None:
            return None
        name = inst.getMaster().getName()
        if re.match(r"^(INV|CKINV)", name):
            inversions += 1
        elif not re.match(r"^(BUF|HB)", name):
            return None
        net = inst.findITerm("A").getNet()
    return None


# the place of a net on a spare's input: its own cluster's tie, another tie, open, undriven or a
# functional net
def input_state(net, column, row):
    if net is None:
        return "open"
    tie = driver(net)
    if tie is not None and tie.getName().startswith(f"eco_spare_{column}_{row}_tielo_") and \
            tie.getMaster().getName().startswith("TIELO"):
        return "tied"
    if tie_net_name.match(net.getName()) or (tie is not None and spare_name.match(tie.getName())
                                             and tie.getMaster().getName().startswith("TIELO")):
        return "on another cluster's tie"
    if tie is None and not net.getBTerms():
        return "on an undriven net"
    return "functional"


def pin_nets(inst):
    return ", ".join(f"{iterm.getMTerm().getName()} {iterm.getNet().getName() if iterm.getNet() else 'open'}"
                     for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND"))


if len(sys.argv) != 2 or not os.path.exists(sys.argv[1]):
    print(f"spares: no database {sys.argv[1:]}")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"spares: {sys.argv[1]}")

# spares by kind and cluster
spares = {kind: [] for kind in kinds}
free = {kind: [] for kind in kinds}
used = []
cluster_cells = {}
cluster_boxes = {}
faults = []
used_faults = []
function_cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    center = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    match = spare_name.match(inst.getName())
    if not match:
        if master.getType() == "CORE" or master.getType().startswith("CORE_TIE"):
            function_cells.append(center)
        continue
    column, row, kind, _ = match.groups()
    if kind not in kinds:
        faults.append(f"{inst.getName()} is of no spare kind")
        continue
    spares[kind].append(center)
    cluster_cells.setdefault((column, row), {}).setdefault(kind, 0)
    cluster_cells[(column, row)][kind] += 1
    cluster_boxes.setdefault((column, row), []).append(box)

    # free or in use
    # A gate is in use once its output has a net or an input has left its cluster's ties, and a
    # flip-flop once its D has.
    inputs = {}
    output = None
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isOutputSignal():
            output = iterm
        else:
            inputs[iterm.getMTerm().getName()] = input_state(iterm.getNet(), column, row)
    if kind == "dff":
        in_use = inputs.get("D") != "tied"
    elif kind == "tielo":
        in_use = False
    else:
        in_use = output.getNet() is not None or any(state != "tied" for state in inputs.values())
    if in_use:
        used.append((inst, kind))
        function_cells.append(center)
    else:
        free[kind].append(center)
    cell_faults = used_faults if in_use else faults

    # cell and place
    if master.getName() != kinds[kind][0]:
        cell_faults.append(f"{inst.getName()} is {master.getName()}, not {kinds[kind][0]}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
        cell_faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
    if kind != "dff" and not inst.isDoNotTouch():
        cell_faults.append(f"{inst.getName()} is not dont_touch")
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            cell_faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} has no supply")

    # output
    net = output.getNet() if output is not None else None
    if kind == "tielo":
        if net is None or not tie_net_name.match(net.getName()) or not net.isDoNotTouch():
            faults.append(f"{inst.getName()}/{output.getMTerm().getName()} drives no dont_touch spare tie net")
        elif len([load for load in net.getITerms() if load.isInputSignal()]) > 8:
            faults.append(f"{net.getName()} ties more than 8 inputs")
    elif kind != "dff" and in_use:
        if net is None:
            used_faults.append(f"{inst.getName()}/{output.getMTerm().getName()} is open")
        elif tie_net_name.match(net.getName()):
            used_faults.append(f"{inst.getName()}/{output.getMTerm().getName()} drives a tie net")
        elif not [load for load in net.getITerms() if load.isInputSignal()] and not net.getBTerms():
            used_faults.append(f"{inst.getName()}/{output.getMTerm().getName()} drives no load")

    # inputs
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.isOutputSignal():
            continue
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        state = inputs[pin]
        if kind == "dff" and pin == "CLK":
            if source_port(net) != "clk":
                cell_faults.append(f"{inst.getName()}/CLK is not on the ungated clk tree")
        elif kind == "dff" and pin == "SE":
            if source_port(net) != "scan_en":
                cell_faults.append(f"{inst.getName()}/SE is not on scan_en")
        elif kind == "dff" and pin == "SI":
            if net is None:
                cell_faults.append(f"{inst.getName()}/SI is open")
        elif state not in ("tied", "functional"):
            cell_faults.append(f"{inst.getName()}/{pin} is {state}")

# clusters: two rows, no wider than the wider cluster row, within half a pitch of the grid point
core = block.getCoreArea()
pitch = pitch_um * dbu
row_height = block.getRows()[0].getSite().getHeight()
for (column, row), boxes in sorted(cluster_boxes.items()):
    x_min = min(box.xMin() for box in boxes)
    y_min = min(box.yMin() for box in boxes)
    width = max(box.xMax() for box in boxes) - x_min
    height = max(box.yMax() for box in boxes) - y_min
    point_x = core.xMin() + pitch // 2 + int(column) * pitch
    point_y = core.yMin() + pitch // 2 + int(row) * pitch
    if width > round(cluster_width_um * dbu) or height > 2 * row_height:
        faults.append(f"cluster {column}_{row} spreads over {width / dbu:.2f} x {height / dbu:.2f} um")
    if abs(x_min - point_x) + abs(y_min - point_y) > pitch // 2:
        faults.append(f"cluster {column}_{row} lies {(abs(x_min - point_x) + abs(y_min - point_y)) / dbu:.1f} um "
                      f"from its grid point")
complete = sum(1 for cells in cluster_cells.values()
               if all(cells.get(kind, 0) == count for kind, (_, count) in kinds.items()))
verdict(len(cluster_cells) >= clusters_min and complete == len(cluster_cells), "clusters",
        f"{len(cluster_cells)}, {complete} complete", f"at least {clusters_min}, each complete")
for kind, (master_name, count) in kinds.items():
    verdict(len(spares[kind]) >= clusters_min * count, f"count {kind}",
            f"{len(spares[kind])} of {master_name}", f"at least {clusters_min * count}")
verdict(not faults, "connections", f"{len(faults)} faults {faults[:3]}", "tied, open, FIRM, dont_touch")
for inst, kind in sorted(used, key=lambda spare: spare[0].getName()):
    print(f"{'in use':<14} {inst.getName():<24} {kind:<6} {pin_nets(inst)}")
in_use_clusters = {spare_name.match(inst.getName()).group(1, 2) for inst, _ in used}
verdict(not used_faults, "spares in use", f"{len(used)} in {len(in_use_clusters)} clusters, "
        f"{len(used_faults)} faults {used_faults[:3]}", "connected, FIRM, dont_touch")

# distance from every function cell to the nearest free spare of each kind, by buckets of 10 um
# A fix empties the clusters next to its logic of the kinds it takes, so a cell may lie up to one
# pitch farther from a free spare, to the next cluster along the grid, where a spare of that kind in
# use is nearer to it than any free one. Every other cell keeps the bound of a block with no spare
# in use.
if not function_cells:
    print("spares: no function cells in the database")
    sys.exit(1)
bucket = 10 * dbu


def nearest_distances(places):
    buckets = {}
    for x, y in places:
        buckets.setdefault((x // bucket, y // bucket), []).append((x, y))
    distances = []
    for x, y in function_cells:
        home_x, home_y = x // bucket, y // bucket
        best = None
        ring = 0
        while best is None or best > (ring - 1) * bucket:
            for bx in range(home_x - ring, home_x + ring + 1):
                for by in range(home_y - ring, home_y + ring + 1):
                    if max(abs(bx - home_x), abs(by - home_y)) != ring:
                        continue
                    for sx, sy in buckets.get((bx, by), ()):
                        distance = abs(sx - x) + abs(sy - y)
                        if best is None or distance < best:
                            best = distance
            ring += 1
        distances.append(best)
    return distances


bound = f"at most {distance_max_um:.0f} um, or {distance_fixed_um:.0f} um beside a spare in use"
for kind in kinds:
    if kind == "tielo":
        continue
    if not free[kind]:
        verdict(False, f"reach {kind}", "no free spare of this kind", bound)
        continue
    to_free = nearest_distances(free[kind])
    to_any = nearest_distances(spares[kind]) if len(free[kind]) < len(spares[kind]) else to_free
    worst = 0
    worst_cell = None
    over = 0
    for index, (distance, distance_any) in enumerate(zip(to_free, to_any)):
        beside_use = distance_any < distance
        if distance > distance_fixed_um * dbu or (distance > distance_max_um * dbu and not beside_use):
            over += 1
        if distance > worst:
            worst = distance
            worst_cell = function_cells[index]
    verdict(over == 0, f"reach {kind}",
            f"{worst / dbu:.1f} um, at {worst_cell[0] / dbu:.1f} {worst_cell[1] / dbu:.1f}, {over} cells over", bound)

area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
           for inst in block.getInsts() if spare_name.match(inst.getName())) / dbu / dbu
print(f"spares: {sum(len(cells) for cells in spares.values())} cells, {len(used)} in use, {area:.1f} um2, "
      f"{len(function_cells)} function cells")
if failures:
    print(f"spares: {len(failures)} failed")
    sys.exit(1)
print("spares: all met")
