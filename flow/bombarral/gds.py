import argparse
import re
import sys

import klayout.db as db

# markers that keep the kit's fill scripts out of an area: all metals, then Activ, GatPoly and the top metals
NO_FILL = [(160, 0), (1, 23), (5, 23), (126, 23), (134, 23)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tech")
    parser.add_argument("layer_map")
    parser.add_argument("top")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--partition", nargs="+", default=[])
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    # LEF paths are given whole, since the technology's own list counts from the DEF's folder
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.map_file = args.layer_map
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"chip gds: no cell {args.top} in {args.def_file}")

    # abstracts give way to the kit's layouts; vias made from the LEF stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # A partition's GDS holds its own copies of the kit's cells and of the vias. They replace the cells of the
    # same name instead of adding to them, which would draw every shape twice
    partition_options = db.LoadLayoutOptions()
    partition_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.partition:
        layout.read(path, partition_options)

    # the keep-out is the DEF's placement blockage
    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.findall(r"- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if len(found) != 1:
        sys.exit(f"chip gds: {len(found)} placement blockages in {args.def_file}, where the keep-out alone was expected")
    x0, y0, x1, y1 = (round(int(value) / units / layout.dbu) for value in found[0])
    for layer, datatype in NO_FILL:
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(x0, y0, x1, y1))

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = []
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            faults.append(f"cell {cell.name} has no layout")
        if cell.name != args.top and cell.parent_cells() == 0:
            faults.append(f"cell {cell.name} is placed nowhere")
    if faults:
        sys.exit("chip gds: " + "\n".join(faults))

    merged.write(args.out)
    box = merged.top_cell().dbbox()
    print(f"chip gds: {args.out}, {merged.cells()} cells, {box.width():.3f} x {box.height():.3f} um")


if __name__ == "__main__":
    main()
