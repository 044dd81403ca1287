#!/usr/bin/env python3
"""Stand-in LEF and slow-corner Liberty of the swcore partition, used until its own flow writes them."""
import argparse
import json
import re

SIDE_OF_PORT = {0: "W", 1: "W", 2: "S", 3: "S", 4: "E", 5: "E", 6: "N", 7: "N"}

# each port pair uses the middle half of its side, the lower port index nearer the side's start
PORT_SPAN = {0: (0.25, 0.5), 1: (0.5, 0.75), 2: (0.25, 0.5), 3: (0.5, 0.75),
             4: (0.25, 0.5), 5: (0.5, 0.75), 6: (0.25, 0.5), 7: (0.5, 0.75)}

PIN_DEPTH = 1.0
MANUFACTURING_GRID = 0.005


def snap(value):
    return round(round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID, 3)


def placement_group(name):
    match = re.match(r"(igr|egr)(\d)_", name)
    if match:
        port = int(match.group(2))
        return SIDE_OF_PORT[port], PORT_SPAN[port]
    if name == "clk_core":
        return "N", (0.49, 0.51)
    if name.startswith(("reg_", "bist_", "igr_ready")):
        return "E", (0.78, 0.95)
    return "S", (0.05, 0.2)


def read_ports(path, top):
    ports = json.load(open(path))["modules"][top]["ports"]
    bits = []
    for name, port in ports.items():
        width = len(port["bits"])
        for index in range(width):
            label = f"{name}[{index}]" if width > 1 or port.get("upto") is not None else name
            bits.append((name, label, port["direction"], width))
    return ports, bits


def spread(pins, side, span, size, pitch):
    low, high = span[0] * size, span[1] * size
    count = len(pins)
    step = max(pitch, (high - low) / max(count, 1))
    step = round(step / pitch) * pitch
    start = (low + high) / 2 - step * (count - 1) / 2
    return [(pin, side, snap(start + i * step)) for i, pin in enumerate(pins)]


def write_lef(out, top, size, placed, strap_width, strap_pitch):
    w = out.write
    w("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n")
    w(f"MACRO {top}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN {top} 0 0 ;\n")
    w(f"  SIZE {size:.3f} BY {size:.3f} ;\n  SYMMETRY X Y ;\n")
    for (name, label, direction, _), side, offset in placed:
        layer = "Metal3" if side in "WE" else "Metal2"
        half = 0.1
        if side == "W":
            rect = (0, offset - half, PIN_DEPTH, offset + half)
        elif side == "E":
            rect = (size - PIN_DEPTH, offset - half, size, offset + half)
        elif side == "S":
            rect = (offset - half, 0, offset + half, PIN_DEPTH)
        else:
            rect = (offset - half, size - PIN_DEPTH, offset + half, size)
        use = "CLOCK" if name == "clk_core" else "SIGNAL"
        w(f"  PIN {label}\n    DIRECTION {direction.upper()} ;\n    USE {use} ;\n    PORT\n")
        w(f"      LAYER {layer} ;\n        RECT {' '.join(f'{snap(v):.3f}' for v in rect)} ;\n")
        w(f"    END\n  END {label}\n")
    for net, use, first in (("VDD", "POWER", strap_pitch / 4), ("VSS", "GROUND", 3 * strap_pitch / 4)):
        w(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n")
        x = first
        while x + strap_width / 2 < size - 5:
            w("    PORT\n      LAYER TopMetal1 ;\n")
            w(f"        RECT {snap(x - strap_width / 2):.3f} 0.000 {snap(x + strap_width / 2):.3f} "
              f"{size:.3f} ;\n    END\n")
            x += strap_pitch
        w(f"  END {net}\n")
    w("  OBS\n")
    for layer in ("Metal1", "Metal4", "Metal5"):
        w(f"    LAYER {layer} ;\n      RECT 0.000 0.000 {size:.3f} {size:.3f} ;\n")
    inset = PIN_DEPTH + 0.5
    for layer in ("Metal2", "Metal3"):
        w(f"    LAYER {layer} ;\n      RECT {inset:.3f} {inset:.3f} {size - inset:.3f} {size - inset:.3f} ;\n")
    w("  END\nEND " + top + "\n\nEND LIBRARY\n")


def write_liberty(out, top, ports, setup, hold, clock_to_output, capacitance):
    w = out.write
    w(f"library ({top}) {{\n  delay_model : table_lookup;\n  time_unit : \"1ns\";\n")
    w("  voltage_unit : \"1V\";\n  current_unit : \"1mA\";\n  capacitive_load_unit (1, pf);\n")
    w("  pulling_resistance_unit : \"1kohm\";\n  leakage_power_unit : \"1nW\";\n")
    for edge in ("rise", "fall"):
        w(f"  input_threshold_pct_{edge} : 50;\n  output_threshold_pct_{edge} : 50;\n")
        w(f"  slew_lower_threshold_pct_{edge} : 20;\n  slew_upper_threshold_pct_{edge} : 80;\n")
    w("  nom_process : 1;\n  nom_voltage : 1.08;\n  nom_temperature : 125;\n")
    w("  operating_conditions (slow) {\n    process : 1;\n    voltage : 1.08;\n    temperature : 125;\n  }\n")
    w("  default_operating_conditions : slow;\n")
    widths = sorted({len(p["bits"]) for p in ports.values() if len(p["bits"]) > 1})
    for width in widths:
        w(f"  type (bus{width}) {{\n    base_type : array;\n    data_type : bit;\n    bit_width : {width};\n")
        w(f"    bit_from : {width - 1};\n    bit_to : 0;\n    downto : true;\n  }}\n")
    w(f"  cell ({top}) {{\n    area : 0;\n    dont_touch : true;\n    dont_use : true;\n")
    w("    interface_timing : true;\n")
    for name, port in ports.items():
        width = len(port["bits"])
        direction = port["direction"]
        head = f"    bus ({name}) {{\n      bus_type : bus{width};\n" if width > 1 else f"    pin ({name}) {{\n"
        w(head)
        w(f"      direction : {direction};\n")
        if direction == "input":
            w(f"      capacitance : {capacitance};\n")
        if name == "clk_core":
            w("      clock : true;\n")
        elif direction == "input":
            for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
                w(f"      timing () {{\n        related_pin : \"clk_core\";\n        timing_type : {kind};\n")
                w(f"        rise_constraint (scalar) {{ values (\"{value}\"); }}\n")
                w(f"        fall_constraint (scalar) {{ values (\"{value}\"); }}\n      }}\n")
        else:
            w("      timing () {\n        related_pin : \"clk_core\";\n        timing_type : rising_edge;\n")
            w(f"        cell_rise (scalar) {{ values (\"{clock_to_output}\"); }}\n")
            w(f"        cell_fall (scalar) {{ values (\"{clock_to_output}\"); }}\n")
            w("        rise_transition (scalar) { values (\"0.2\"); }\n")
            w("        fall_transition (scalar) { values (\"0.2\"); }\n      }\n")
        w("    }\n")
    w("  }\n}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--top", default="swcore")
    parser.add_argument("--size", type=float, default=1200.0)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    args = parser.parse_args()

    ports, bits = read_ports(args.ports, args.top)
    groups = {}
    for bit in bits:
        groups.setdefault(placement_group(bit[0]), []).append(bit)
    placed = []
    for (side, span), members in sorted(groups.items()):
        pitch = 0.84 if side in "WE" else 0.96
        placed += spread(members, side, span, args.size, pitch)

    # the partition's registers sit at its pins, so its views are one register stage on each side
    with open(args.lef, "w") as out:
        write_lef(out, args.top, args.size, placed, strap_width=4.0, strap_pitch=75.6)
    with open(args.lib, "w") as out:
        write_liberty(out, args.top, ports, setup=0.25, hold=0.05, clock_to_output=0.8, capacitance=0.005)


if __name__ == "__main__":
    main()
