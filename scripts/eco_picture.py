# usage: eco_picture.py DEF NETS_REPORT OUT.png
# the nets that an ECO routed again, drawn over the die outline, from the nets named 'net NAME fanout N' in the report
import re
import sys

import klayout.db as db

from path_picture import COLOURS, LAYERS, read_routes, render


def main():
    def_path, report, out = sys.argv[1:4]
    nets = [line.split()[1] for line in open(report) if re.match(r"net \S+ fanout \d+$", line)]
    if not nets:
        sys.exit(f"FAIL ECO picture: no touched nets in {report}")
    die = None
    for line in open(def_path):
        found = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if found:
            die = [int(value) / 1000 for value in found.groups()]
            break
    if die is None:
        sys.exit(f"FAIL ECO picture: no DIEAREA in {def_path}")
    routes = read_routes(def_path, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    outline = layout.layer(1, 0)
    top.shapes(outline).insert(db.DBox(*die))
    wire_layers = {name: layout.layer(*number) for name, number in LAYERS.items()}
    total = 0.0
    for net, segments in routes.items():
        for name, points in segments:
            top.shapes(wire_layers[name]).insert(db.DPath([db.DPoint(*point) for point in points], 8.0))
            total += abs(points[1][0] - points[0][0]) + abs(points[1][1] - points[0][1])
    layer_map = {"die": ((1, 0), 0x000000, False)}
    layer_map.update({name: (number, COLOURS[name], True) for name, number in LAYERS.items()})
    render(layout, top, layer_map, out, db.DBox(*die), 1200)
    print(f"ECO picture: {len(routes)} nets, {total:.0f} um of wire, in {out}")


if __name__ == "__main__":
    main()
