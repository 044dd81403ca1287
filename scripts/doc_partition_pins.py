#!/usr/bin/env python3
"""Place of the partition in the chip and its signal pins by edge, from the final DEFs of both levels."""

import argparse
import re
import sys

EDGES = ("west", "south", "east", "north")


def die_area(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not area:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    return scale, [int(value) / scale for value in area.groups()]


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not found:
        raise ValueError(f"{path}: no {name} section")
    return found.group(1)


def group_name(pin):
    port = re.match(r"(igr|egr)(\d)_", pin)
    if port:
        return f"port {port.group(2)}"
    return re.sub(r"\[\d+\]$", "", pin)


def partition_pins(path):
    text = open(path).read()
    scale, (x0, y0, x1, y1) = die_area(text, path)
    side = x1 - x0
    pins = {edge: [] for edge in EDGES}
    for entry in section(text, "PINS", path).split("\n    - ")[1:]:
        head = re.match(r"(\S+) \+ NET \S+(.*?)(?:;|$)", entry, re.S)
        if not head or "+ SPECIAL" in entry:
            continue
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if not place or not layer:
            raise ValueError(f"{path}: pin {head.group(1)} without a place or layer")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > 1.0:
            raise ValueError(f"{path}: pin {head.group(1)} at ({x}, {y}) lies on no edge")
        along = y if edge in ("west", "east") else x
        pins[edge].append((head.group(1), along, layer.group(1)))
    return side, pins


def chip_place(path, instance):
    text = open(path).read()
    scale, _ = die_area(text, path)
    found = re.search(rf"^\s+- {re.escape(instance)} (\S+) \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;",
                      section(text, "COMPONENTS", path), re.M)
    if not found:
        raise ValueError(f"{path}: no component {instance}")
    master, status, x, y, orient = found.groups()
    return master, status, int(x) / scale, int(y) / scale, orient


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--instance", default="u_swcore")
    parser.add_argument("--pin", action="append", default=[], help="a pin whose place is printed")
    args = parser.parse_args()

    side, pins = partition_pins(args.partition_def)
    master, status, x, y, orient = chip_place(args.chip_def, args.instance)
    print(f"{args.instance} ({master}) {status} {orient} at ({x:.2f}, {y:.2f}) um, "
          f"to ({x + side:.2f}, {y + side:.2f}) um, side {side:.2f} um")
    if orient != "N":
        print(f"FAIL: orientation {orient}; the edges below are the partition's own, not the chip's")
        return 1

    print(f"{'edge':6} {'pins':>5} {'from':>9} {'to':>9} {'width':>7} {'chip from':>10} {'chip to':>9}  layers, groups")
    total = 0
    for edge in EDGES:
        if not pins[edge]:
            print(f"{edge:6} {0:5}")
            continue
        along = [place for _, place, _ in pins[edge]]
        low, high = min(along), max(along)
        offset = y if edge in ("west", "east") else x
        layers = sorted({layer for _, _, layer in pins[edge]})
        groups = []
        for name, _, _ in sorted(pins[edge], key=lambda pin: pin[1]):
            group = group_name(name)
            if group not in groups:
                groups.append(group)
        total += len(pins[edge])
        print(f"{edge:6} {len(pins[edge]):5} {low:9.2f} {high:9.2f} {high - low:7.2f} {low + offset:10.2f} "
              f"{high + offset:9.2f}  {'/'.join(layers)}; {', '.join(groups)}")
    print(f"signal pins: {total}")

    for wanted in args.pin:
        found = [(edge, place) for edge in EDGES for name, place, _ in pins[edge] if name == wanted]
        if not found:
            print(f"FAIL: no signal pin {wanted}")
            return 1
        edge, place = found[0]
        along = (x if edge in ("south", "north") else y) + place
        across = {"west": x, "east": x + side, "south": y, "north": y + side}[edge]
        where = (along, across) if edge in ("south", "north") else (across, along)
        print(f"{wanted}: {edge} edge, {place:.2f} um along it, chip ({where[0]:.2f}, {where[1]:.2f}) um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
