import argparse
import bisect
import multiprocessing
import os
import re
import sys
import time

import numpy as np

import klayout.db as db

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GDS_NUMBER = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
STACK = METALS + ["TopMetal1"]
DRAWN, FILLER = 0, 22

# the kit's filler macro and the project's fill script name their cells so
KIT_FILL_CELLS = {"Metal1": "Met1_*_FILL_CELL", "Metal2": "Met2_*_FILL_CELL", "Metal3": "Met3_*_FILL_CELL",
                  "Metal4": "Met4_*_FILL_CELL", "Metal5": "Met5_*_FILL_CELL", "TopMetal1": "TM1_FILL_CELL"}
PROJECT_FILL_CELLS = {metal: f"FILL_{metal.upper()}_*" for metal in METALS}

# Fill on the layer above or below is counted over the wire's outline grown by the dielectric gap between
# metals (0.55 um in the technology LEF), since the fringe field reaches about that far beside the wire
FRINGE_REACH = 0.55

# Drawn metal of the GDS that is not a net wire of either DEF (cell pins and bodies, pads, the SRAMs, power)
# shields wires from fill. The DEF wires are grown a little before they are taken off, so that a rounding
# difference between this script's wires and the GDS writer's leaves no sliver along a wire
SLIVER = 0.01

DISTANCE_BINS = [0.42, 0.5, 0.6, 0.8, 1.0, 1.5, 2.0, 2.6]

job = {}


def fail(message):
    sys.exit(f"fill coupling: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        return handle.read()


# extraction rules: per layer and context, rows of distance, coupling, fringe and resistance per um
def read_rules(path):
    tables = {}
    context = None
    lines = iter(read_text(path).splitlines())
    for line in lines:
        header = re.match(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|RESOVER) (\d+)(?: UNDER (\d+))?\s*$", line)
        if header:
            metal, kind, first, second = header.groups()
            context = (int(metal), kind, int(first)) if second is None else (int(metal), "OVERUNDER", int(first), int(second))
            continue
        found = re.match(r"^DIST count (\d+) width (\S+)", line)
        if not found:
            continue
        if context is None:
            fail(f"{path}: a DIST table without a context: {line}")
        rows = []
        for _ in range(int(found.group(1))):
            fields = next(lines).split()
            if len(fields) != 4:
                fail(f"{path}: unparsed row in {context}: {' '.join(fields)}")
            rows.append(tuple(float(field) for field in fields))
        tables[context] = rows
        context = None
    for index in range(1, len(METALS) + 1):
        if not tables.get((index, "OVER", 0)):
            fail(f"{path}: no Metal {index} OVER 0 table")
    return tables


def constants(tables):
    lateral, plane = {}, {}
    for index, metal in enumerate(METALS, 1):
        rows = tables[(index, "OVER", 0)]
        isolated = rows[-1][2] + 2 * rows[-1][1]
        # pattern rows carry a neighbour on each side, so one side takes half of the rise over the isolated wire
        lateral[metal] = ([row[0] for row in rows], [max(0.0, (row[2] + 2 * row[1] - isolated) / 2) for row in rows])
        for step in (1, 2, -1, -2):
            other = index + step
            if other < 1 or other > len(STACK):
                continue
            key = (index, "UNDER", other) if step > 0 else (index, "OVER", other)
            if not tables.get(key):
                fail(f"no rules table {key} for {metal} under or over fill")
            last = tables[key][-1]
            plane[(metal, step)] = max(0.0, last[2] + 2 * last[1] - isolated)
    return lateral, plane


def lateral_per_um(table, distance):
    distances, values = table
    if distance >= distances[-1]:
        return 0.0
    if distance <= distances[0]:
        return values[0]
    k = bisect.bisect_right(distances, distance)
    share = (distance - distances[k - 1]) / (distances[k] - distances[k - 1])
    return values[k - 1] + share * (values[k] - values[k - 1])


def read_lef_widths(path):
    text = read_text(path)
    widths = {}
    for metal in METALS:
        block = re.search(rf"^LAYER {metal}\s*$(.*?)^END {metal}", text, re.M | re.S)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M) if block else None
        if not width:
            fail(f"{path}: no default WIDTH of {metal}")
        widths[metal] = float(width.group(1))
    return widths


# DEF nets: the wires of every signal net as boxes on each metal
def read_def(path, widths, units_out):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if not units or not die or start < 0 or end < 0:
        fail(f"{path}: no UNITS, DIEAREA or NETS section")
    scale = units_out / int(units.group(1))
    placements = {name: (int(x), int(y), orient) for name, x, y, orient in
                  re.findall(r"^\s+- (\S+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)}
    half = {metal: round(widths[metal] * units_out / 2) for metal in METALS}
    names, boxes = [], {metal: [] for metal in METALS}
    expected = int(re.match(r"NETS (\d+)", text[start + 1:]).group(1))

    for statement in text[start:end].split(";"):
        try:
            net_boxes(statement, names, boxes, half, scale)
        except (ValueError, IndexError) as error:
            fail(f"{path}: unparsed net {names[-1] if names else ''}: {error}")
    if len(names) != expected:
        fail(f"{path}: {len(names)} nets read of the {expected} that the NETS line gives")
    arrays = {}
    for metal, found in boxes.items():
        array = np.array(found, dtype=np.float64).reshape(-1, 5)
        array[:, :4] *= scale
        arrays[metal] = array
    die_box = [int(value) * scale for value in die.groups()]
    return names, arrays, placements, die_box, scale


def net_boxes(statement, names, boxes, half, scale):
    tokens = statement.split()
    if "-" not in tokens:
        return
    tokens = tokens[tokens.index("-"):]
    net = len(names)
    names.append(tokens[1].replace("\\", ""))
    position = 2
    layer = point = None
    while position < len(tokens):
        token = tokens[position]
        if token == "NEW" or (token == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")):
            position += 1 if token == "NEW" else 2
            layer = tokens[position]
            point = None
            position += 1
            if layer not in half:
                if not layer.startswith("TopMetal"):
                    raise ValueError(f"net {names[-1]} has a wire on {layer}")
                layer = "skip"
            continue
        if token == "(" and layer is not None:
            close = tokens.index(")", position)
            fields = tokens[position + 1:close]
            if layer == "skip":
                position = close + 1
                continue
            if len(fields) not in (2, 3):
                raise ValueError(f"unparsed point in net {names[-1]}: {' '.join(fields)}")
            x = point[0] if fields[0] == "*" else int(fields[0])
            y = point[1] if fields[1] == "*" else int(fields[1])
            extension = half[layer] / scale if len(fields) == 2 else int(fields[2])
            new = (x, y, extension)
            if point is not None:
                (x0, y0, e0), (x1, y1, e1) = sorted([point, new])
                w = half[layer] / scale
                if x0 == x1:
                    boxes[layer].append((x0 - w, y0 - e0, x1 + w, y1 + e1, net))
                elif y0 == y1:
                    boxes[layer].append((x0 - e0, y0 - w, x1 + e1, y1 + w, net))
                else:
                    raise ValueError(f"net {names[-1]} has a diagonal wire")
            point = new
            position = close + 1
            continue
        if token == "RECT" and layer is not None:
            if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                raise ValueError(f"unparsed RECT in net {names[-1]}")
            if layer != "skip":
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[position + 2:position + 6])
                boxes[layer].append((point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1, net))
            position += 7
            continue
        if token == "(" and layer is None:
            # the net's pin list
            position = tokens.index(")", position) + 1
            continue
        if token == "+" and tokens[position + 1] in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE"):
            position += 3
            continue
        if layer is not None and re.match(r"^[A-Za-z]\w*$", token) and token not in ("MASK", "VIRTUAL", "SHAPE", "STYLE", "TAPER", "TAPERRULE"):
            # a via at the last point
            position += 1
            continue
        raise ValueError(f"unparsed token {token} in net {names[-1]}")


# DEF orientations as klayout transformations
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FW": db.Trans.M135, "FS": db.Trans.M0, "FE": db.Trans.M45}


def placement_trans(placement, die_box, scale):
    x, y, orient = placement
    if orient not in ORIENTATIONS:
        fail(f"unknown orientation {orient}")
    rotate = db.Trans(ORIENTATIONS[orient], 0, 0)
    moved = db.Box(*[round(value) for value in die_box]).transformed(rotate)
    return db.Trans(ORIENTATIONS[orient], round(x * scale) - moved.left, round(y * scale) - moved.bottom)


def transform_boxes(array, trans):
    out = array.copy()
    for row in out:
        box = db.Box(round(row[0]), round(row[1]), round(row[2]), round(row[3])).transformed(trans)
        row[:4] = (box.left, box.bottom, box.right, box.top)
    return out


def gds_region(layer, datatype, cells=None):
    layout, top = job["layout"], job["top"]
    index = layout.find_layer(GDS_NUMBER[layer], datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    if cells is not None:
        shapes.unselect_all_cells()
        shapes.select_cells(cells)
    return db.Region(shapes)


def drawn_near(layer, region):
    layout, top = job["layout"], job["top"]
    index = layout.find_layer(GDS_NUMBER[layer], DRAWN)
    if index is None or region.is_empty():
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, top, index, region, True))


# fill by its source: the kit's filler, the project's fill, and whatever else the GDS holds on the datatype
def fill_regions(layer):
    kit = gds_region(layer, FILLER, KIT_FILL_CELLS[layer])
    project = gds_region(layer, FILLER, PROJECT_FILL_CELLS[layer]) if layer in PROJECT_FILL_CELLS else db.Region()
    whole = gds_region(layer, FILLER).merged()
    other = whole - kit - project if whole.count() != kit.count() + project.count() else db.Region()
    return kit, project, other, whole


# The first edge of a pair lies on an edge of one of the net's own wire boxes, with the same outward side
def edge_index(boxes):
    if len(boxes) and boxes[:, :4].min() < 0:
        fail("a wire reaches below the die's origin")
    x0, y0, x1, y1, net = (boxes[:, k] for k in range(5))
    sides = [(0, x0, y0, y1), (1, y1, x0, x1), (2, x1, y0, y1), (3, y0, x0, x1)]
    code = np.concatenate([np.full(len(boxes), side) for side, *_ in sides]).astype(np.int64)
    line = np.concatenate([value for _, value, _, _ in sides]).astype(np.int64)
    low = np.concatenate([value for _, _, value, _ in sides]).astype(np.int64)
    high = np.concatenate([value for _, _, _, value in sides]).astype(np.int64)
    nets = np.tile(net.astype(np.int64), 4)
    key = (code << 56) + (line << 28) + low
    order = np.argsort(key, kind="stable")
    return key[order], high[order], nets[order], code[order], line[order]


def find_nets(index, code, line, middle):
    key, high, nets, codes, lines = index
    query = (code << 56) + (line << 28) + middle
    found = np.full(len(query), -1, dtype=np.int64)
    position = np.searchsorted(key, query, side="right") - 1
    for _ in range(16):
        open_rows = (found < 0) & (position >= 0)
        if not open_rows.any():
            break
        rows = np.where(open_rows)[0]
        at = position[rows]
        same = (codes[at] == code[rows]) & (lines[at] == line[rows])
        hit = same & (high[at] >= middle[rows])
        found[rows[hit]] = nets[at[hit]]
        position[rows[~same]] = -1
        position[rows[same & ~hit]] -= 1
    return found


def pair_table(pairs):
    count = pairs.count()
    values = np.zeros((count, 6), dtype=np.int64)
    for k, pair in enumerate(pairs.each()):
        edge = pair.first
        values[k] = (edge.x1, edge.y1, edge.x2, edge.y2, pair.distance(), 0)
    x1, y1, x2, y2 = (values[:, k] for k in range(4))
    # klayout's polygon hulls run clockwise: up is a left side, right a top, down a right side, left a bottom
    code = np.where(y2 > y1, 0, np.where(x2 > x1, 1, np.where(y2 < y1, 2, 3)))
    line = np.where((code == 0) | (code == 2), x1, y1)
    middle = np.where((code == 0) | (code == 2), (y1 + y2) // 2, (x1 + x2) // 2)
    length = np.abs(x2 - x1) + np.abs(y2 - y1)
    return code, line, middle, length, values[:, 4]


def measure_layer(metal):
    started = time.time()
    dbu = job["dbu"]
    boxes = job["boxes"][metal]
    nets = job["net_count"]
    wires, plain = db.Region(), db.Region()
    for x0, y0, x1, y1, net in boxes.astype(np.int64).tolist():
        wires.insert(db.PolygonWithProperties(db.Polygon(db.Box(x0, y0, x1, y1)), {0: net + 1}))
        plain.insert(db.Box(x0, y0, x1, y1))
    # Each wire box is checked on its own: the merged wires of a long net have outlines so large that the
    # check spends its time on fill far from any wire. Same-net overlaps count twice, which errs high
    wires.merged_semantics = False
    plain.merge()
    reach = round(job["lateral"][metal][0][-1] / dbu)
    near = plain.sized(reach + 1)

    # the DEF wires must be the GDS's own, or the two are not one layout
    drawn = drawn_near(metal, near)
    missing = (plain - drawn).area()
    if missing > 0.005 * plain.area():
        fail(f"{metal}: {missing * dbu ** 2:.0f} um2 of the DEF wires are not drawn in the GDS")

    kit, project, other, fill = fill_regions(metal)
    residue = drawn - plain.sized(round(SLIVER / dbu))
    stats = {"wire_um": plain.area() * dbu ** 2 / job["widths"][metal], "fill_kit_um2": kit.area() * dbu ** 2,
             "fill_project_um2": project.area() * dbu ** 2, "fill_other_um2": other.area() * dbu ** 2}

    # lateral: wire edges facing fill on the same layer, through no other drawn metal
    obstacles = fill + wires + residue
    obstacles.merged_semantics = False
    pairs = wires.separation_check(obstacles, reach, False, db.Region.Projection, None, None, None, True,
                                   db.Region.NoOppositeFilter, db.Region.NoRectFilter, False,
                                   db.Region.DifferentPropertiesConstraint, db.Region.NeverIncludeZeroDistance)
    lateral = np.zeros(nets)
    index = edge_index(boxes.astype(np.int64))
    for source, region in (("kit", kit), ("project", project), ("other", other)):
        if region.is_empty():
            stats[f"facing_{source}_um"] = 0.0
            continue
        code, line, middle, length, distance = pair_table(pairs.interacting(region))
        owner = find_nets(index, code, line, middle)
        if (owner < 0).any():
            fail(f"{metal}: {int((owner < 0).sum())} wire edges facing fill belong to no net's wire")
        table = job["lateral"][metal]
        per_um = np.array([lateral_per_um(table, value * dbu) for value in distance])
        np.add.at(lateral, owner, per_um * length * dbu)
        stats[f"facing_{source}_um"] = length.sum() * dbu
        bins = np.bincount(np.digitize(distance * dbu, DISTANCE_BINS), weights=length * dbu, minlength=len(DISTANCE_BINS) + 1)
        stats[f"facing_{source}_bins"] = [float(value) for value in bins]
        stats[f"pairs_{source}"] = len(distance)
    stats["lateral_fF"] = lateral.sum() * 1e3

    # above and below: fill over the wire's grown outline, one or two layers away with nothing drawn between
    grown = wires.sized(round(FRINGE_REACH / dbu)).merged()
    width = job["widths"][metal] + 2 * FRINGE_REACH
    vertical = {}
    layer_index = STACK.index(metal)
    for step in (1, -1, 2, -2):
        other_index = layer_index + step
        if (metal, step) not in job["plane"] or not 0 <= other_index < len(STACK):
            continue
        overlap = grown.and_(gds_region(STACK[other_index], FILLER).merged(), db.Region.NoPropertyConstraint)
        if abs(step) == 2:
            between = STACK[layer_index + step // 2]
            overlap = overlap.not_(drawn_near(between, overlap) + gds_region(between, FILLER), db.Region.NoPropertyConstraint)
        added = np.zeros(nets)
        for polygon in overlap.each():
            added[polygon.properties()[0] - 1] += polygon.area()
        added *= dbu ** 2 / width * job["plane"][(metal, step)]
        vertical[step] = added
        stats[f"cover_{step:+d}_um"] = added.sum() / job["plane"][(metal, step)] if job["plane"][(metal, step)] else 0.0
        stats[f"vertical_{step:+d}_fF"] = added.sum() * 1e3
    stats["seconds"] = time.time() - started
    return metal, lateral, vertical, stats


def run_layer(metal):
    return measure_layer(metal)


# SPEF: each net's added capacitance spread over its ground capacitances, in the file's own unit
def patch_spef(source, target, added):
    text = read_text(source)
    if "*D_NET" not in text or "*NAME_MAP" not in text:
        fail(f"{source}: no *NAME_MAP or *D_NET")
    header = text[:text.index("*NAME_MAP")]
    unit = re.search(r"^\*C_UNIT (\S+) (PF|FF)", header, re.M)
    if not unit:
        fail(f"{source}: no *C_UNIT")
    # Added capacitance is written in the file's unit as if extracted, so that sign-off's corner factor in
    # C_UNIT (0.88, 1 or 1.12 PF) scales it as it scales the extracted capacitance
    to_file = 1.0 if unit.group(2) == "PF" else 1e3
    names = {}
    map_end = text.index("\n*D_NET")
    for index, name in re.findall(r"^\*(\d+) (\S+)$", text[text.index("*NAME_MAP"):map_end], re.M):
        names["*" + index] = name.replace("\\", "")
    out = [text[:map_end + 1]]
    matched, total = set(), 0.0
    for block in re.split(r"(?m)^(?=\*D_NET )", text[map_end + 1:]):
        if not block.startswith("*D_NET "):
            out.append(block)
            continue
        head, rest = block.split("\n", 1)
        _, reference, value = head.split()
        name = names.get(reference, reference)
        extra = added.get(name, 0.0) * to_file
        if extra <= 0:
            out.append(block)
            continue
        matched.add(name)
        total += extra
        cap_start, cap_end = rest.find("*CAP\n"), rest.find("*RES")
        if cap_start < 0:
            fail(f"{source}: net {name} has no *CAP section")
        cap_end = cap_end if cap_end >= 0 else rest.find("*END")
        lines = rest[cap_start + 5:cap_end].splitlines()
        grounded = [k for k, line in enumerate(lines) if len(line.split()) == 3]
        if not grounded:
            fail(f"{source}: net {name} has no ground capacitance to spread over")
        weights = [float(lines[k].split()[2]) for k in grounded]
        weight_sum = sum(weights)
        for k, weight in zip(grounded, weights):
            number, node, old = lines[k].split()
            share = weight / weight_sum if weight_sum > 0 else 1 / len(grounded)
            lines[k] = f"{number} {node} {float(old) + extra * share:.6g}"
        out.append(f"*D_NET {reference} {float(value) + extra:.6g}\n" + rest[:cap_start + 5] + "\n".join(lines) + "\n"
                   + rest[cap_end:])
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target + ".new", "w") as handle:
        handle.write("".join(out))
    os.replace(target + ".new", target)
    return matched, total, float(unit.group(1))


def measure(args):
    started = time.time()
    tables = read_rules(args.rules)
    lateral, plane = constants(tables)
    widths = read_lef_widths(args.lef)

    # both levels' wires in the chip's coordinates, in nm as the GDS's database unit
    units = 1000
    chip_names, chip_boxes, placements, chip_die, _ = read_def(args.chip_def, widths, units)
    part_names, part_boxes, _, part_die, part_scale = read_def(args.partition_def, widths, units)

    layout = db.Layout()
    if not os.path.isfile(args.gds):
        fail(f"missing input {args.gds}")
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    if round(1 / dbu) != units:
        fail(f"{args.gds} has a database unit of {dbu} um, not 1 nm")
    job.update(layout=layout, top=top, dbu=dbu, widths=widths, lateral=lateral, plane=plane)
    if args.instance not in placements:
        fail(f"{args.chip_def} places no {args.instance}")
    trans = placement_trans(placements[args.instance], part_die, part_scale)
    cell = layout.cell(args.partition_cell)
    if cell is None:
        fail(f"{args.gds} has no cell {args.partition_cell}")
    placed = [instance.trans for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if placed != [trans]:
        fail(f"{args.partition_cell} is placed at {placed} in the GDS, at {trans} by the DEF")
    if db.Box(*[round(value) for value in chip_die]) != top.bbox():
        fail(f"the chip DEF's die {chip_die} is not the GDS's outline {top.bbox()}")
    offset = len(chip_names)
    boxes = {}
    for metal in METALS:
        moved = transform_boxes(part_boxes[metal], trans)
        moved[:, 4] += offset
        boxes[metal] = np.vstack([chip_boxes[metal], moved])
    job.update(boxes=boxes, net_count=offset + len(part_names))
    print(f"fill coupling: {len(chip_names)} chip and {len(part_names)} partition nets, "
          f"{sum(len(array) for array in boxes.values())} wire boxes, read in {time.time() - started:.0f} s", flush=True)

    for layer in METALS:
        if gds_region(layer, FILLER).is_empty():
            fail(f"{args.gds} has no fill on {layer} ({GDS_NUMBER[layer]}/{FILLER})")

    context = multiprocessing.get_context("fork")
    results = {}
    with context.Pool(min(args.workers, len(METALS))) as pool:
        for metal, lateral_cap, vertical, stats in pool.imap_unordered(run_layer, METALS):
            results[metal] = (lateral_cap, vertical, stats)
            print(f"fill coupling: {metal} in {stats['seconds']:.0f} s", flush=True)

    total = np.zeros(job["net_count"])
    lateral_total = np.zeros(job["net_count"])
    vertical_total = np.zeros(job["net_count"])
    for metal, (lateral_cap, vertical, stats) in results.items():
        lateral_total += lateral_cap
        for added in vertical.values():
            vertical_total += added
    total = lateral_total + vertical_total
    names = chip_names + part_names
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "nets.tsv"), "w") as handle:
        handle.write("level\tnet\tlateral_fF\tvertical_fF\tadded_fF\n")
        for k in np.argsort(-total):
            level = "chip" if k < offset else "partition"
            handle.write(f"{level}\t{names[k]}\t{lateral_total[k] * 1e3:.5f}\t{vertical_total[k] * 1e3:.5f}\t{total[k] * 1e3:.5f}\n")

    lines = ["constants from the extraction rules, fF per um of a minimum-width wire", ""]
    lines.append(f"{'layer':8s} " + " ".join(f"{'d=' + format(d, 'g'):>8s}" for d in (0.42, 0.6, 0.84, 1.05, 1.5, 2.0))
                 + f" {'above':>8s} {'below':>8s} {'2 above':>8s} {'2 below':>8s}")
    for metal in METALS:
        row = f"{metal:8s} " + " ".join(f"{lateral_per_um(lateral[metal], d) * 1e3:8.4f}" for d in (0.42, 0.6, 0.84, 1.05, 1.5, 2.0))
        for step in (1, -1, 2, -2):
            row += f" {plane[(metal, step)] * 1e3:8.4f}" if (metal, step) in plane else f" {'-':>8s}"
        lines.append(row)
    lines += ["", "lateral per side at distance d, over the isolated wire of the OVER 0 table; above and below for a whole plane",
              f"one or two layers away, counted over the wire grown by {FRINGE_REACH} um", ""]
    lines.append(f"{'layer':8s} {'wire um':>10s} {'kit fill':>10s} {'own fill':>10s} {'other':>8s} {'faces kit':>10s} "
                 f"{'faces own':>10s} {'lateral fF':>10s} {'above fF':>9s} {'below fF':>9s} {'2 away fF':>9s} {'s':>4s}")
    for metal in METALS:
        stats = results[metal][2]
        two = stats.get("vertical_+2_fF", 0.0) + stats.get("vertical_-2_fF", 0.0)
        lines.append(f"{metal:8s} {stats['wire_um']:10.0f} {stats['fill_kit_um2']:10.0f} {stats['fill_project_um2']:10.0f} "
                     f"{stats['fill_other_um2']:8.0f} {stats['facing_kit_um']:10.0f} {stats['facing_project_um']:10.0f} "
                     f"{stats['lateral_fF']:10.1f} {stats.get('vertical_+1_fF', 0.0):9.1f} {stats.get('vertical_-1_fF', 0.0):9.1f} "
                     f"{two:9.1f} {stats['seconds']:4.0f}")
    lines += ["", "wire edge length facing fill, um, by distance (um)"]
    labels = [f"<{DISTANCE_BINS[0]:g}"] + [f"{low:g}-{high:g}" for low, high in zip(DISTANCE_BINS, DISTANCE_BINS[1:])]
    lines.append(f"{'layer':8s} {'source':8s} " + " ".join(f"{label:>9s}" for label in labels))
    for metal in METALS:
        stats = results[metal][2]
        for source in ("kit", "project"):
            bins = stats.get(f"facing_{source}_bins")
            if bins:
                lines.append(f"{metal:8s} {source:8s} " + " ".join(f"{value:9.0f}" for value in bins[:len(labels)]))
    for level, first, last in (("chip", 0, offset), ("partition", offset, len(names))):
        part = total[first:last] * 1e3
        lines.append("")
        lines.append(f"{level}: {int((part > 0).sum())} of {last - first} nets gain fill capacitance, {part.sum():.0f} fF in all, "
                     f"most {part.max():.2f} fF, 99th percentile {np.percentile(part, 99):.3f} fF")

    # patched SPEF of both levels
    lines.append("")
    for level, directory, first, last in (("bombarral", args.chip_spef_dir, 0, offset),
                                          ("swcore", args.partition_spef_dir, offset, len(names))):
        added = {names[k]: total[k] for k in range(first, last) if total[k] > 0}
        for corner in args.corners:
            source = os.path.join(directory, f"{corner}.spef")
            target = os.path.join(args.out, "spef", level, f"{corner}.spef")
            matched, written, unit = patch_spef(source, target, added)
            missing = set(added) - matched
            if missing:
                fail(f"{source}: {len(missing)} nets with fill capacitance are not in the SPEF ({sorted(missing)[:3]})")
            lines.append(f"{target}: {len(matched)} nets, {written * 1e3:.0f} fF added in units of {unit} pF")
    lines.append(f"{time.time() - started:.0f} s on {args.workers} workers")
    with open(os.path.join(args.out, "fill_coupling.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# endpoint slacks of two flat timing runs
def read_endpoints(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}: unparsed line {line.strip()}")
            kind, slack, end, _ = fields
            slacks[(kind, end)] = float(slack)
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def compare(args):
    lines = [f"{'mode':6s} {'corner':16s} {'check':6s} {'without':>8s} {'with':>8s} {'change':>8s} {'worst 50':>9s} "
             f"{'losses under limit':>19s}  endpoint of the largest loss"]
    worst = {}
    for mode in args.modes:
        for corner in args.corners:
            base = read_endpoints(os.path.join(args.base, mode, corner, "endpoints.tsv"))
            filled = read_endpoints(os.path.join(args.filled, mode, corner, "endpoints.tsv"))
            if set(base) != set(filled):
                fail(f"{mode} {corner}: the two runs time different endpoints")
            for kind, limit in (("setup", args.setup_limit), ("hold", args.hold_limit)):
                ends = sorted((slack, end) for (found, end), slack in base.items() if found == kind)
                if not ends:
                    fail(f"{mode} {corner}: no {kind} endpoint")
                new = {end: filled[(kind, end)] for _, end in ends}
                worst_new = min(new.values())
                top = [base_slack - new[end] for base_slack, end in ends[:50]]
                near = [(base_slack - new[end], end) for base_slack, end in ends if base_slack < limit]
                loss, where = max(near) if near else (0.0, "-")
                worst.setdefault(kind, []).append((loss, mode, corner, where))
                lines.append(f"{mode:6s} {corner:16s} {kind:6s} {ends[0][0]:8.4f} {worst_new:8.4f} {worst_new - ends[0][0]:+8.4f} "
                             f"{max(top):9.4f} {loss:9.4f} ({len(near):6d})  {where}")
    lines.append("")
    lines.append("worst 50: largest slack loss among the 50 worst endpoints without fill; losses under limit: largest loss on "
                 f"any endpoint with hold slack under {args.hold_limit} ns or setup slack under {args.setup_limit} ns (count)")
    for kind in ("hold", "setup"):
        loss, mode, corner, where = max(worst[kind])
        lines.append(f"largest {kind} loss: {loss * 1e3:.1f} ps ({mode} {corner}, {where})")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("measure")
    step.add_argument("--gds", required=True)
    step.add_argument("--chip-def", required=True)
    step.add_argument("--partition-def", required=True)
    step.add_argument("--instance", default="u_swcore")
    step.add_argument("--partition-cell", default="swcore")
    step.add_argument("--lef", required=True)
    step.add_argument("--rules", required=True)
    step.add_argument("--chip-spef-dir", required=True)
    step.add_argument("--partition-spef-dir", required=True)
    step.add_argument("--corners", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--workers", type=int, default=4)
    step = commands.add_parser("compare")
    step.add_argument("--base", required=True)
    step.add_argument("--filled", required=True)
    step.add_argument("--modes", nargs="+", required=True)
    step.add_argument("--corners", nargs="+", required=True)
    step.add_argument("--hold-limit", type=float, default=0.2)
    step.add_argument("--setup-limit", type=float, default=1.0)
    step.add_argument("--report", required=True)
    args = parser.parse_args()
    measure(args) if args.command == "measure" else compare(args)


if __name__ == "__main__":
    main()
