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
    sys.exit(f"FAIL fill coupling: {message}")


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


def shapes_in(layer, datatype, area, cells=None):
    layout, top = job["layout"], job["top"]
    index = layout.find_layer(GDS_NUMBER[layer], datatype)
    if index is None or (isinstance(area, db.Region) and area.is_empty()):
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, top, index, area, False)
    if cells is not None:
        shapes.unselect_all_cells()
        shapes.select_cells(cells)
    return db.Region(shapes)


def drawn_near(layer, region):
    return shapes_in(layer, DRAWN, region)


# fill by its source: the kit's filler, the project's fill, and whatever else the GDS holds on the datatype
def fill_regions(layer, area):
    kit = shapes_in(layer, FILLER, area, KIT_FILL_CELLS[layer])
    project = shapes_in(layer, FILLER, area, PROJECT_FILL_CELLS[layer]) if layer in PROJECT_FILL_CELLS else db.Region()
    whole = shapes_in(layer, FILLER, area).merged()
    return kit, project, whole - kit - project, whole


def box_region(rows, nets=True):
    region = db.Region()
    for x0, y0, x1, y1, net in rows.tolist():
        if nets:
            region.insert(db.PolygonWithProperties(db.Polygon(db.Box(x0, y0, x1, y1)), {0: net + 1}))
        else:
            region.insert(db.Box(x0, y0, x1, y1))
    region.merged_semantics = False
    return region


def touching(boxes, box):
    return boxes[(boxes[:, 2] >= box.left) & (boxes[:, 0] <= box.right) & (boxes[:, 3] >= box.bottom) & (boxes[:, 1] <= box.top)]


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


def pair_rows(pairs, source):
    rows = np.zeros((pairs.count(), 10), dtype=np.int64)
    for k, pair in enumerate(pairs.each()):
        first, second = pair.first, pair.second
        rows[k] = (source, first.x1, first.y1, first.x2, first.y2, second.x1, second.y1, second.x2, second.y2, pair.distance())
    return rows


def pair_table(rows):
    x1, y1, x2, y2 = (rows[:, k] for k in range(1, 5))
    # klayout's polygon hulls run clockwise: up is a left side, right a top, down a right side, left a bottom
    code = np.where(y2 > y1, 0, np.where(x2 > x1, 1, np.where(y2 < y1, 2, 3)))
    line = np.where((code == 0) | (code == 2), x1, y1)
    middle = np.where((code == 0) | (code == 2), (y1 + y2) // 2, (x1 + x2) // 2)
    length = np.abs(x2 - x1) + np.abs(y2 - y1)
    return code, line, middle, length, rows[:, 9]


# Each wire box belongs to the tile that holds its centre, which checks the whole box against all that is drawn
# within the lateral reach plus the fringe growth of it, so that every box meets the same fill, wires and shields
# as in one run over the die. One run reports a pair that two boxes of a net share once, so pairs are made unique
# over the tiles. Above and below, each tile counts grown wire over fill within its own bounds only
def measure_tile(task):
    metal, column, row = task
    started = time.time()
    dbu, size = job["dbu"], job["tile"]
    layer = job["layers"][metal]
    boxes = layer["boxes"]
    reach = round(job["lateral"][metal][0][-1] / dbu)
    fringe = round(FRINGE_REACH / dbu)
    sliver = round(SLIVER / dbu)
    halo = reach + fringe
    die = job["die"]
    core = db.Box(die.left + column * size, die.bottom + row * size,
                  min(die.right, die.left + (column + 1) * size), min(die.top, die.bottom + (row + 1) * size))
    tile = column * job["rows"] + row
    owned = boxes[layer["order"][layer["starts"][tile]:layer["starts"][tile + 1]]]
    result = {"metal": metal, "pairs": np.zeros((0, 10), dtype=np.int64), "vertical": {}}

    # wires against the GDS
    plain = box_region(touching(boxes, core), nets=False).merged() & db.Region(core)
    result["wire_area"] = plain.area()
    result["missing_area"] = (plain - drawn_near(metal, core)).area()
    kit, project, other, _ = fill_regions(metal, core)
    result["fill_area"] = [(region & db.Region(core)).area() for region in (kit, project, other)]

    # lateral: wire edges facing fill on the same layer, through no other drawn metal
    if len(owned):
        window = db.Region()
        for x0, y0, x1, y1, _ in owned.tolist():
            window.insert(db.Box(x0 - halo, y0 - halo, x1 + halo, y1 + halo))
        window.merge()
        nearby = touching(boxes, window.bbox().enlarged(sliver, sliver))
        kit, project, other, fill = fill_regions(metal, window)

        # only boxes with fill within reach of a side, since no pair of any other box touches fill
        index = db.Shapes()
        index.insert(fill)
        facing = [any(True for _ in index.each_touching(db.Box(x0 - reach, y0, x1 + reach, y1)))
                  or any(True for _ in index.each_touching(db.Box(x0, y0 - reach, x1, y1 + reach)))
                  for x0, y0, x1, y1, _ in owned.tolist()]
        checked = owned[np.array(facing, dtype=bool)]

        # Each wire box is checked on its own: the merged wires of a long net have outlines so large that the
        # check spends its time on fill far from any wire. Same-net overlaps count twice, which errs high
        if len(checked):
            wires = box_region(nearby)
            residue = drawn_near(metal, window) - box_region(nearby, nets=False).merged().sized(sliver)
            obstacles = fill + wires + residue
            obstacles.merged_semantics = False
            pairs = box_region(checked).separation_check(
                obstacles, reach, False, db.Region.Projection, None, None, None, True, db.Region.NoOppositeFilter,
                db.Region.NoRectFilter, False, db.Region.DifferentPropertiesConstraint, db.Region.NeverIncludeZeroDistance)
            found = [pair_rows(pairs.interacting(region), source)
                     for source, region in enumerate((kit, project, other)) if not region.is_empty()]
            if found:
                result["pairs"] = np.vstack(found)
        result["checked"] = len(checked)

    # above and below: fill over the wire's grown outline, one or two layers away with nothing drawn between
    grown_from = touching(boxes, core.enlarged(fringe, fringe))
    if len(grown_from):
        grown = box_region(grown_from).sized(fringe).merged().and_(db.Region(core), db.Region.NoPropertyConstraint)
        layer_index = STACK.index(metal)
        for step in (1, -1, 2, -2):
            other_index = layer_index + step
            if (metal, step) not in job["plane"] or not 0 <= other_index < len(STACK):
                continue
            overlap = grown.and_(shapes_in(STACK[other_index], FILLER, core).merged(), db.Region.NoPropertyConstraint)
            if abs(step) == 2:
                between = STACK[layer_index + step // 2]
                overlap = overlap.not_(drawn_near(between, overlap) + shapes_in(between, FILLER, core), db.Region.NoPropertyConstraint)
            areas = {}
            for polygon in overlap.each():
                net = polygon.properties()[0] - 1
                areas[net] = areas.get(net, 0) + polygon.area()
            result["vertical"][step] = areas
    result["seconds"] = time.time() - started
    return result


def tile_tasks(boxes, die, size):
    columns, rows = -(-die.width() // size), -(-die.height() // size)
    job.update(tile=size, rows=rows, die=die)
    layers, tasks = {}, []
    for metal in METALS:
        array = boxes[metal].astype(np.int64)
        middle_x = np.clip(((array[:, 0] + array[:, 2]) // 2 - die.left) // size, 0, columns - 1)
        middle_y = np.clip(((array[:, 1] + array[:, 3]) // 2 - die.bottom) // size, 0, rows - 1)
        tile = middle_x * rows + middle_y
        order = np.argsort(tile, kind="stable")
        starts = np.searchsorted(tile[order], np.arange(columns * rows + 1))
        layers[metal] = {"boxes": array, "order": order, "starts": starts}
        tasks += [(int(starts[k + 1] - starts[k]), metal, k // rows, k % rows) for k in range(columns * rows)]
    job["layers"] = layers

    # the busiest tiles first, so that no long tile is left to the end
    tasks.sort(key=lambda task: -task[0])
    return [task[1:] for task in tasks]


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
        index = layout.find_layer(GDS_NUMBER[layer], FILLER)
        if index is None or top.begin_shapes_rec(index).at_end():
            fail(f"{args.gds} has no fill on {layer} ({GDS_NUMBER[layer]}/{FILLER})")

    # tiles on the worker pool
    nets = job["net_count"]
    tasks = tile_tasks(boxes, top.bbox(), round(args.tile / dbu))
    indexes = {metal: edge_index(job["layers"][metal]["boxes"]) for metal in METALS}
    totals = {}
    for metal in METALS:
        steps = [step for step in (1, -1, 2, -2) if (metal, step) in plane and 0 <= STACK.index(metal) + step < len(STACK)]
        totals[metal] = {"seconds": 0.0, "wire_area": 0, "missing_area": 0, "fill_area": [0, 0, 0], "pairs": [],
                         "checked": 0, "vertical": {step: np.zeros(nets) for step in steps}}
    context = multiprocessing.get_context("fork")
    with context.Pool(args.workers) as pool:
        for done, result in enumerate(pool.imap_unordered(measure_tile, tasks), 1):
            found = totals[result["metal"]]
            found["seconds"] += result["seconds"]
            found["wire_area"] += result["wire_area"]
            found["missing_area"] += result["missing_area"]
            found["fill_area"] = [sum(pair) for pair in zip(found["fill_area"], result["fill_area"])]
            found["checked"] += result.get("checked", 0)
            if len(result["pairs"]):
                found["pairs"].append(result["pairs"])
            for step, areas in result["vertical"].items():
                for net, area in areas.items():
                    found["vertical"][step][net] += area
            if done % 500 == 0 or done == len(tasks):
                print(f"fill coupling: {done} of {len(tasks)} tiles after {time.time() - started:.0f} s", flush=True)

    results = {}
    for metal in METALS:
        found = totals[metal]
        stats = {"wire_um": found["wire_area"] * dbu ** 2 / widths[metal], "fill_kit_um2": found["fill_area"][0] * dbu ** 2,
                 "fill_project_um2": found["fill_area"][1] * dbu ** 2, "fill_other_um2": found["fill_area"][2] * dbu ** 2,
                 "seconds": found["seconds"], "boxes": len(boxes[metal]), "checked": found["checked"]}

        # the DEF wires must be the GDS's own, or the two are not one layout
        if found["missing_area"] > 0.005 * found["wire_area"]:
            fail(f"{metal}: {found['missing_area'] * dbu ** 2:.0f} um2 of the DEF wires are not drawn in the GDS")

        lateral_cap = np.zeros(nets)
        rows = np.unique(np.vstack(found["pairs"]), axis=0) if found["pairs"] else np.zeros((0, 10), dtype=np.int64)
        for source, name in enumerate(("kit", "project", "other")):
            if not found["fill_area"][source]:
                stats[f"facing_{name}_um"] = 0.0
                continue
            code, line, middle, length, distance = pair_table(rows[rows[:, 0] == source])
            owner = find_nets(indexes[metal], code, line, middle)
            if (owner < 0).any():
                fail(f"{metal}: {int((owner < 0).sum())} wire edges facing fill belong to no net's wire")
            per_um = np.array([lateral_per_um(lateral[metal], value * dbu) for value in distance])
            np.add.at(lateral_cap, owner, per_um * length * dbu)
            stats[f"facing_{name}_um"] = length.sum() * dbu
            bins = np.bincount(np.digitize(distance * dbu, DISTANCE_BINS), weights=length * dbu, minlength=len(DISTANCE_BINS) + 1)
            stats[f"facing_{name}_bins"] = [float(value) for value in bins]
            stats[f"pairs_{name}"] = len(distance)
        stats["lateral_fF"] = lateral_cap.sum() * 1e3

        width = widths[metal] + 2 * FRINGE_REACH
        vertical = {}
        for step, added in found["vertical"].items():
            added *= dbu ** 2 / width * plane[(metal, step)]
            vertical[step] = added
            stats[f"cover_{step:+d}_um"] = added.sum() / plane[(metal, step)] if plane[(metal, step)] else 0.0
            stats[f"vertical_{step:+d}_fF"] = added.sum() * 1e3
        results[metal] = (lateral_cap, vertical, stats)

    lateral_total = np.zeros(nets)
    vertical_total = np.zeros(nets)
    for metal, (lateral_cap, vertical, stats) in results.items():
        lateral_total += lateral_cap
        for added in vertical.values():
            vertical_total += added
    total = lateral_total + vertical_total
    names = chip_names + part_names
    os.makedirs(args.out, exist_ok=True)

    # full precision, since the SPEF step reads the figures back
    with open(os.path.join(args.out, "nets.tsv.new"), "w") as handle:
        handle.write("level\tnet\tlateral_fF\tvertical_fF\tadded_fF\n")
        for k in np.argsort(-total, kind="stable"):
            level = "chip" if k < offset else "partition"
            handle.write(f"{level}\t{names[k]}\t{float(lateral_total[k] * 1e3)!r}\t{float(vertical_total[k] * 1e3)!r}\t"
                         f"{float(total[k] * 1e3)!r}\n")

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

    halo = max(lateral[metal][0][-1] for metal in METALS) + FRINGE_REACH
    lines += ["", f"{len(tasks)} tiles of {args.tile:g} um; each wire box is checked whole in the tile of its centre, against "
                  f"what lies within {halo:g} um of it; checked: the boxes with fill within reach of a side"]
    lines.append(f"{'layer':8s} {'boxes':>8s} {'checked':>8s} {'pairs':>8s} {'tile s':>8s}")
    for metal in METALS:
        stats = results[metal][2]
        pairs = sum(stats.get(f"pairs_{name}", 0) for name in ("kit", "project", "other"))
        lines.append(f"{metal:8s} {stats['boxes']:8d} {stats['checked']:8d} {pairs:8d} {stats['seconds']:8.0f}")
    lines.append(f"{time.time() - started:.0f} s on {args.workers} workers")
    with open(os.path.join(args.out, "fill_coupling.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(os.path.join(args.out, "nets.tsv.new"), os.path.join(args.out, "nets.tsv"))
    print("\n".join(lines))


def read_nets(path):
    added = {"chip": {}, "partition": {}}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["level", "net", "lateral_fF", "vertical_fF", "added_fF"]:
        fail(f"{path}: not a table of nets")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in added:
            fail(f"{path}: unparsed line {line}")
        added[fields[0]][fields[1]] = float(fields[4]) / 1e3
    return added


def patch_task(task):
    source, target, added = task
    matched, written, unit = patch_spef(source, target, added)
    return source, target, sorted(set(added) - matched), len(matched), written, unit


def patch(args):
    started = time.time()
    added = read_nets(args.nets)
    lines = []

    # A fault case: the fill capacitance of some nets, named as the flat timer names them, is enlarged
    if args.scale_nets:
        named = [line.strip() for line in read_text(args.scale_nets).splitlines() if line.strip()]
        if not named:
            fail(f"{args.scale_nets} names no net")
        for flat in named:
            flat = flat.replace("\\", "")
            level, name = ("partition", flat[len(args.instance) + 1:]) if flat.startswith(args.instance + "/") else ("chip", flat)
            if name not in added[level]:
                fail(f"{args.scale_nets}: {flat} is not a measured {level} net")
            lines.append(f"{level} {name}: {added[level][name] * 1e3:.3f} fF of fill taken {args.scale:g} times")
            added[level][name] *= args.scale

    tasks = []
    for level, directory, nets in (("bombarral", args.chip_spef_dir, added["chip"]),
                                   ("swcore", args.partition_spef_dir, added["partition"])):
        positive = {name: value for name, value in nets.items() if value > 0}
        for corner in args.corners:
            tasks.append((os.path.join(directory, f"{corner}.spef"), os.path.join(args.out, level, f"{corner}.spef"), positive))
    context = multiprocessing.get_context("fork")
    with context.Pool(min(args.workers, len(tasks))) as pool:
        for source, target, missing, matched, written, unit in pool.imap(patch_task, tasks):
            if missing:
                fail(f"{source}: {len(missing)} nets with fill capacitance are not in the SPEF ({missing[:3]})")
            lines.append(f"{target}: {matched} nets, {written * 1e3:.0f} fF added in units of {unit} pF")
    lines.append(f"{time.time() - started:.0f} s")
    with open(os.path.join(args.out, "patch.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# endpoint slacks and the summary of one flat timing session
def read_endpoints(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}: unparsed line {line.strip()}")
            kind, slack, end, start = fields
            slacks[(kind, end)] = (float(slack), start)
    return slacks


def read_summary(path):
    summary = {"check": {}, "count": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "check":
                summary["check"][fields[1]] = fields[2:]
            elif fields[0] == "count":
                summary["count"][fields[1]] = int(fields[2])
            elif fields[0] in ("error", "end"):
                summary[fields[0]] = fields[1:]
    return summary


def session(folder, mode, corner, problems, run):
    paths = [os.path.join(folder, mode, corner, name) for name in ("summary.tsv", "endpoints.tsv")]
    summary = read_summary(paths[0]) if os.path.isfile(paths[0]) else {}
    if "end" not in summary or not os.path.isfile(paths[1]):
        reason = summary["error"][0] if "error" in summary else f"no result, see {os.path.join(folder, mode, corner)}.log"
        problems.append(f"FAIL {mode} {corner}: flat timing {run} fill: {reason}")
        return None, None
    return summary, read_endpoints(paths[1])


def compare(args):
    lines = [f"{'mode':6s} {'corner':16s} {'check':8s} {'without':>8s} {'with':>8s} {'change':>8s} {'worst 50':>9s} "
             f"{'losses under limit':>19s}  endpoint of the largest loss"]
    limits = {"setup": args.setup_limit, "hold": args.hold_limit, "recovery": args.setup_limit, "removal": args.hold_limit}
    labels = {"unannotated": "loaded nets without parasitics", "partially_unannotated": "nets with parasitics to only some loads",
              "spef_warnings": "SPEF lines the timer could not place"}
    problems, worst = [], {}
    for mode in args.modes:
        for corner in args.corners:
            base_summary, base = session(args.base, mode, corner, problems, "without")
            filled_summary, filled = session(args.filled, mode, corner, problems, "with")
            if base is None or filled is None:
                lines.append(f"{mode:6s} {corner:16s} no result")
                continue
            if set(base) != set(filled):
                problems.append(f"FAIL {mode} {corner}: the runs with and without fill time different endpoints")
                continue

            # the patched SPEF must reach every net that the extracted one reaches
            for key, label in labels.items():
                before, after = base_summary["count"].get(key), filled_summary["count"].get(key)
                if before is None or after is None or after > before:
                    problems.append(f"FAIL {mode} {corner}: {after} {label} with fill, {before} without")

            for kind, limit in limits.items():
                ends = sorted((slack, end) for (found, end), (slack, _) in base.items() if found == kind)
                if not ends:
                    if kind in ("setup", "hold"):
                        problems.append(f"FAIL {mode} {corner}: no {kind} endpoint")
                    continue
                new = {end: filled[(kind, end)][0] for _, end in ends}
                worst_end = min(new, key=new.get)
                worst_new = new[worst_end]
                top = [base_slack - new[end] for base_slack, end in ends[:50]]
                near = [(base_slack - new[end], end) for base_slack, end in ends if base_slack < limit]
                loss, where = max(near) if near else (0.0, "-")
                worst.setdefault(kind, []).append((loss, mode, corner, where))
                lines.append(f"{mode:6s} {corner:16s} {kind:8s} {ends[0][0]:8.4f} {worst_new:8.4f} {worst_new - ends[0][0]:+8.4f} "
                             f"{max(top):9.4f} {loss:9.4f} ({len(near):6d})  {where}")
                if worst_new < 0:
                    negative = sum(slack < 0 for slack in new.values())
                    problems.append(f"FAIL {mode} {corner} {kind}: {worst_new:.4f} ns with fill at {worst_end} from "
                                    f"{filled[(kind, worst_end)][1]} ({base[(kind, worst_end)][0]:.4f} ns there without), "
                                    f"{negative} of {len(ends)} endpoints negative")
    lines.append("")
    lines.append("worst 50: largest slack loss among the 50 worst endpoints without fill; losses under limit: largest loss on "
                 f"any endpoint with hold or removal slack under {args.hold_limit} ns or setup or recovery slack under "
                 f"{args.setup_limit} ns (count)")
    for kind in limits:
        if kind in worst:
            loss, mode, corner, where = max(worst[kind])
            lines.append(f"largest {kind} loss: {loss * 1e3:.1f} ps ({mode} {corner}, {where})" if where != "-"
                         else f"largest {kind} loss: none under the limit")
    lines.append("")
    lines += problems
    checks = f"{len(args.modes)} modes at {len(args.corners)} corners"
    if problems:
        lines.append(f"FAIL fill coupling: {len(problems)} {'problem' if len(problems) == 1 else 'problems'} in {checks}")
    else:
        lines.append(f"PASS fill coupling: {checks} with fill, no negative setup, hold, recovery or removal slack")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        sys.exit(1)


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
    step.add_argument("--out", required=True)
    step.add_argument("--tile", type=float, default=100.0)
    step.add_argument("--workers", type=int, default=8)
    step = commands.add_parser("patch")
    step.add_argument("--nets", required=True)
    step.add_argument("--chip-spef-dir", required=True)
    step.add_argument("--partition-spef-dir", required=True)
    step.add_argument("--corners", nargs="+", required=True)
    step.add_argument("--instance", default="u_swcore")
    step.add_argument("--scale-nets")
    step.add_argument("--scale", type=float, default=1.0)
    step.add_argument("--out", required=True)
    step.add_argument("--workers", type=int, default=8)
    step = commands.add_parser("compare")
    step.add_argument("--base", required=True)
    step.add_argument("--filled", required=True)
    step.add_argument("--modes", nargs="+", required=True)
    step.add_argument("--corners", nargs="+", required=True)
    step.add_argument("--hold-limit", type=float, default=0.2)
    step.add_argument("--setup-limit", type=float, default=1.0)
    step.add_argument("--report", required=True)
    args = parser.parse_args()
    {"measure": measure, "patch": patch, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
