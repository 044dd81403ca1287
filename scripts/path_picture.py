# usage: path_picture.py CELLS DEF OUT.png [--gds GDS --zoom NET|longest --zoom-out OUT.png]
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
          "TopMetal1": (126, 0), "TopMetal2": (134, 0)}
COLOURS = {"Metal1": 0x3060ff, "Metal2": 0xff4040, "Metal3": 0x30c030, "Metal4": 0xff9020, "Metal5": 0xd040d0,
           "TopMetal1": 0x20c0c0, "TopMetal2": 0x808080}
FILL_DATATYPE = 22


def read_cells(path):
    boxes, cells = {}, []
    for line in open(path):
        number, name, master, *box, net = line.rstrip("\n").split("\t")
        box = [float(value) for value in box]
        if number == "0":
            boxes[name] = box
        else:
            cells.append((int(number), name, master, box, net))
    if "die" not in boxes or not cells:
        sys.exit(f"FAIL path picture: {path} has no die or no cells")
    return boxes, cells


def read_routes(path, nets):
    units, routes, current = 1000, {net: [] for net in nets}, None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("    - "):
                name = line.split()[1]
                current = name if name in routes else None
                continue
            if current is None:
                continue
            found = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*)", line)
            if not found or "RECT" in line:
                continue
            layer, rest = found.groups()
            points, last = [], None
            for x, y in point.findall(rest):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            if len(points) == 2 and layer in LAYERS:
                routes[current].append((layer, [(x / units, y / units) for x, y in points]))
    missing = [net for net, segments in routes.items() if not segments]
    if missing:
        sys.exit(f"FAIL path picture: no routed wire for {missing}")
    return routes


def render(layout, top, layer_map, out, box, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (layer, colour, fill) in layer_map.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer[0]}/{layer[1]}@1"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = 1 if fill else 2
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(box)
    view.save_image(out, width, width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("def_path")
    parser.add_argument("out")
    parser.add_argument("--gds")
    parser.add_argument("--zoom")
    parser.add_argument("--zoom-out")
    parser.add_argument("--zoom-size", type=float, default=20.0)
    arguments = parser.parse_args()

    boxes, cells = read_cells(arguments.cells)
    nets = [net for *_, net in cells if net != "-"]
    routes = read_routes(arguments.def_path, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("path")
    outline = layout.layer(1, 0)
    partition = layout.layer(2, 0)
    marks = layout.layer(3, 0)
    texts = layout.layer(4, 0)
    for name, layer in (("die", outline), ("partition", partition)):
        if name in boxes:
            top.shapes(layer).insert(db.DBox(*boxes[name]))
    wire_layers = {name: layout.layer(*number) for name, number in LAYERS.items()}
    length = {}
    for net, segments in routes.items():
        for name, points in segments:
            top.shapes(wire_layers[name]).insert(db.DPath([db.DPoint(*point) for point in points], 2.0))
            length[net] = length.get(net, 0.0) + abs(points[1][0] - points[0][0]) + abs(points[1][1] - points[0][1])
    for number, name, master, box, net in cells:
        top.shapes(marks).insert(db.DBox(box[0] - 8, box[1] - 8, box[2] + 8, box[3] + 8))
        label = db.DText(str(number), box[2] + 12, box[3] + 12)
        label.size = 40
        top.shapes(texts).insert(label)
        print(f"{number:3d} {name} ({master}) at {box[0]:.1f} {box[1]:.1f}, drives {net}"
              + (f", {length[net]:.0f} um of wire" if net in length else ""))

    layer_map = {"die": ((1, 0), 0x000000, False), "partition": ((2, 0), 0xb0c8e0, True),
                 "cells": ((3, 0), 0x000000, True), "numbers": ((4, 0), 0x000000, False)}
    layer_map.update({name: (number, COLOURS[name], True) for name, number in LAYERS.items()})
    die = boxes["die"]
    render(layout, top, layer_map, arguments.out, db.DBox(*die), 1600)

    # the zoom shows the layout's own wires and fill, with the path's net drawn thin over them
    if arguments.gds and arguments.zoom:
        if arguments.zoom == "longest":
            arguments.zoom = max(length, key=length.get)
        segments = routes.get(arguments.zoom)
        if not segments:
            sys.exit(f"FAIL path picture: {arguments.zoom} is not a net of the path")
        name, points = max(segments, key=lambda item: abs(item[1][1][0] - item[1][0][0]) + abs(item[1][1][1] - item[1][0][1]))
        centre = db.DPoint((points[0][0] + points[1][0]) / 2, (points[0][1] + points[1][1]) / 2)
        half = arguments.zoom_size / 2
        window = db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        zoom = db.Layout()
        zoom.dbu = 0.001
        zoom_top = zoom.create_cell("zoom")
        chip = db.Layout()
        chip.read(arguments.gds)
        chip_top = chip.top_cell()
        zoom_map = {}
        counts = {}
        for metal, (layer, _) in LAYERS.items():
            if metal != name:
                continue
            for datatype, kind in ((0, "wires"), (FILL_DATATYPE, "fill")):
                source = chip.find_layer(layer, datatype)
                if source is None:
                    continue
                target = zoom.layer(layer, datatype)
                for shape in chip_top.begin_shapes_rec_touching(source, window):
                    zoom_top.shapes(target).insert(shape.shape().dpolygon.transformed(shape.dtrans()))
                    counts[kind] = counts.get(kind, 0) + 1
                zoom_map[f"{metal} {kind}"] = ((layer, datatype), COLOURS[metal], kind == "wires")
        outline = zoom.layer(5, 0)
        for metal, points in segments:
            if metal == name:
                zoom_top.shapes(outline).insert(db.DPath([db.DPoint(*point) for point in points], 0.05))
        zoom_map["path"] = ((5, 0), 0x000000, True)
        print(f"zoom on {arguments.zoom}: {name} wire at {centre.x:.1f} {centre.y:.1f}, {counts.get('wires', 0)} wire "
              f"and {counts.get('fill', 0)} fill shapes in {arguments.zoom_size:.0f} um")
        render(zoom, zoom_top, zoom_map, arguments.zoom_out, window, 800)

if __name__ == "__main__":
    main()
