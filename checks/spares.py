import os
import re
import sys

import odb

# targets of the specification's spare cells
clusters_min = 87
distance_max_um = 30.0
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
cluster_cells = {}
cluster_boxes = {}
faults = []
function_cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    match = spare_name.match(inst.getName())
    if not match:
        if master.getType() == "CORE" or master.getType().startswith("CORE_TIE"):
            box = inst.getBBox()
            function_cells.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
        continue
    column, row, kind, _ = match.groups()
    if kind not in kinds:
        faults.append(f"{inst.getName()} is of no spare kind")
        continue
    if master.getName() != kinds[kind][0]:
        faults.append(f"{inst.getName()} is {master.getName()}, not {kinds[kind][0]}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
        faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
    box = inst.getBBox()
    spares[kind].append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    cluster_cells.setdefault((column, row), {}).setdefault(kind, 0)
    cluster_cells[(column, row)][kind] += 1
    cluster_boxes.setdefault((column, row), []).append(box)

    # connections
    if kind != "dff" and not inst.isDoNotTouch():
        faults.append(f"{inst.getName()} is not dont_touch")
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            if iterm.getNet() is None:
                faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} has no supply")
            continue
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if kind == "tielo":
                if net is None or not tie_net_name.match(net.getName()) or not net.isDoNotTouch():
                    faults.append(f"{inst.getName()}/{pin} drives no dont_touch spare tie net")
            elif kind != "dff" and net is not None:
                faults.append(f"{inst.getName()}/{pin} is not open")
            continue
        if kind == "dff" and pin == "CLK":
            if source_port(net) != "clk":
                faults.append(f"{inst.getName()}/CLK is not on the ungated clk tree")
        elif kind == "dff" and pin == "SE":
            if source_port(net) != "scan_en":
                faults.append(f"{inst.getName()}/SE is not on scan_en")
        elif kind == "dff" and pin == "SI":
            if net is None:
                faults.append(f"{inst.getName()}/SI is open")
        else:
            tie = driver(net) if net is not None else None
            if tie is None or not tie.getName().startswith(f"eco_spare_{column}_{row}_tielo_") or \
                    not tie.getMaster().getName().startswith("TIELO"):
                faults.append(f"{inst.getName()}/{pin} is not tied low by a spare tie")
            elif len([load for load in net.getITerms() if load.isInputSignal()]) > 8:
                faults.append(f"{net.getName()} ties more than 8 inputs")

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

# distance from every function cell to the nearest spare of each kind, by buckets of 10 um
if not function_cells:
    print("spares: no function cells in the database")
    sys.exit(1)
bucket = 10 * dbu
for kind in kinds:
    if kind == "tielo":
        continue
    if not spares[kind]:
        verdict(False, f"reach {kind}", "no spare of this kind", f"at most {distance_max_um:.0f} um")
        continue
    buckets = {}
    for x, y in spares[kind]:
        buckets.setdefault((x // bucket, y // bucket), []).append((x, y))
    worst = 0
    worst_cell = None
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
        if best > worst:
            worst = best
            worst_cell = (x, y)
    verdict(worst <= distance_max_um * dbu, f"reach {kind}",
            f"{worst / dbu:.1f} um, at {worst_cell[0] / dbu:.1f} {worst_cell[1] / dbu:.1f}",
            f"at most {distance_max_um:.0f} um")

area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
           for inst in block.getInsts() if spare_name.match(inst.getName())) / dbu / dbu
print(f"spares: {sum(len(cells) for cells in spares.values())} cells, {area:.1f} um2, "
      f"{len(function_cells)} function cells")
if failures:
    print(f"spares: {len(failures)} failed")
    sys.exit(1)
print("spares: all met")
