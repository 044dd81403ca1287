#!/usr/bin/env python3
"""Simultaneous-switching estimate for the 24 RMII transmit outputs.

Every transmit output switches in the same direction into 10 pF at once. Each
output draws a triangular current pulse (peak 1.1 C V / t_r over a base of
1.8 t_r), so its current rises at i_peak / (0.9 t_r). The I/O supply noise is
the inductance of a supply connection times the summed di/dt of the outputs
that return through it. Each connection is the bond wire from its pad on the
final die to its QFN-88 lead, plus the lead and board land. Exits 1 when a
figure exceeds the budget.
"""

import argparse
import math
import re
import sys

LOAD_PF = 10.0
OUTPUTS = 24
OUTPUTS_PER_SIDE = 6

# die and pad ring: bond pad centres 70 um seal-ring offset plus half the 70 um bond pad inside the die edge
DIE_MM = 2.88
BOND_PAD_INSET_MM = 0.105

# package, until its drawing is fixed: 22 leads a side at 0.4 mm, centred on the side, each wire bonded to the
# lead of its own slot; the bond lands on a square 8.3 mm across, 3 mm beyond the bond pads of the 2.5 mm die
# the estimate first assumed
LEADS_PER_SIDE = 22
LEAD_PITCH_MM = 0.4
LEAD_LANDING_MM = 4.15
# the loop's rise and fall over the straight span
WIRE_LOOP_FACTOR = 1.1
WIRE_NH_PER_MM = 1.0
LEAD_AND_LAND_NH = 0.5

PAD_POSITIONS = "doc/pad_positions.rst"
SIDES = ("west", "south", "east", "north")
# the extra IOVDD (east) and IOVSS (north) stand at the keep-out ends of their rows, away from the transmit groups,
# so the side figure leaves them out
SIDE_PADS = {"IOVDD": {side: f"u_pad_iovdd_{side[0]}" for side in SIDES},
             "IOVSS": {side: f"u_pad_iovss_{side[0]}" for side in SIDES}}

# quiet-output glitch budget: half of the 0.8 V input-low threshold of a 3.3 V receiver
BUDGET_MV = 400.0


# Liberty transition times (ns, 10% to 90%) at input slew 0.1 ns, at the two load
# points around 10 pF, taken from the pad library's typical, slow and fast views
CELLS = {
    "sg13g2_IOPadOut16mA": {
        "typical": {"iovdd": 3.3, "loads": (9.0, 12.0), "rise": (2.22655, 2.88481), "fall": (2.06615, 2.66231),
                    "delay": (2.49458, 2.82273)},
        "slow": {"iovdd": 3.0, "loads": (9.0, 12.0), "rise": (3.40974, 4.42523), "fall": (3.23076, 4.17368),
                 "delay": (4.10066, 4.60361)},
        "fast": {"iovdd": 3.6, "loads": (9.0, 12.0), "rise": (1.57732, 2.03654), "fall": (1.47291, 1.89508),
                 "delay": (1.76456, 1.99439)},
    },
    "sg13g2_IOPadOut30mA": {
        "typical": {"iovdd": 3.3, "loads": (6.0, 14.0), "rise": (1.16929, 2.07709), "fall": (1.31504, 2.02312),
                    "delay": (2.25586, 2.81856)},
        "slow": {"iovdd": 3.0, "loads": (6.0, 14.0), "rise": (1.74081, 3.13731), "fall": (1.97805, 3.1107),
                 "delay": (3.68656, 4.53397)},
        "fast": {"iovdd": 3.6, "loads": (6.0, 14.0), "rise": (0.860226, 1.50093), "fall": (0.973725, 1.46585),
                 "delay": (1.27775, 1.60974)},
    },
}


def at_load(loads, values, load):
    (x0, x1), (y0, y1) = loads, values
    if not x0 <= load <= x1:
        raise ValueError(f"load {load} pF outside the table points {x0} to {x1} pF")
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def supply_pads(path):
    """{pad: (side, slot, position um)} of the I/O supply pads in the generated pad table."""
    pads = {}
    side = None
    slot = None
    name = None
    for line in open(path):
        heading = re.match(r"(West|South|East|North) side$", line.strip())
        if heading:
            side = heading.group(1).lower()
            continue
        number = re.match(r"\s+\* - (\d+)$", line)
        if number:
            slot, name = int(number.group(1)), None
            continue
        pad = re.match(r"\s+- ``(u_pad_iov(?:dd|ss)_\w+)``$", line)
        if pad:
            name = pad.group(1)
            continue
        position = re.match(r"\s+- (\d+)$", line)
        if position and name:
            if side is None or slot is None:
                raise ValueError(f"{path}: pad {name} outside a side's table")
            pads[name] = (side, slot, float(position.group(1)))
            name = None
    if not pads:
        raise ValueError(f"{path}: no I/O supply pads found")
    return pads


def wire_mm(slot, position_um):
    """Bond wire from a pad to the landing of its slot's lead, with the loop."""
    pad_along = position_um / 1000.0 - DIE_MM / 2
    lead_along = (slot - (LEADS_PER_SIDE + 1) / 2) * LEAD_PITCH_MM
    across = LEAD_LANDING_MM - (DIE_MM / 2 - BOND_PAD_INSET_MM)
    return WIRE_LOOP_FACTOR * math.hypot(across, lead_along - pad_along)


def connections(path, uniform_nh):
    """{rail: {pad: (side, slot, position, wire mm, nH)}}."""
    rails = {"IOVDD": {}, "IOVSS": {}}
    for name, (side, slot, position) in sorted(supply_pads(path).items()):
        length = wire_mm(slot, position)
        inductance = uniform_nh if uniform_nh is not None else WIRE_NH_PER_MM * length + LEAD_AND_LAND_NH
        rails["IOVDD" if "iovdd" in name else "IOVSS"][name] = (side, slot, position, length, inductance)
    for rail, pads in rails.items():
        missing = [pad for pad in SIDE_PADS[rail].values() if pad not in pads]
        if missing:
            raise ValueError(f"{path}: {rail} has no pad on a side ({', '.join(missing)})")
    return rails


def parallel_nh(inductances):
    return 1.0 / sum(1.0 / value for value in inductances)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cell", default="sg13g2_IOPadOut16mA", choices=sorted(CELLS))
    parser.add_argument("--inductance-nh", type=float, help="one figure for every supply connection")
    parser.add_argument("--pad-positions", default=PAD_POSITIONS)
    parser.add_argument("--load-pf", type=float, default=LOAD_PF)
    parser.add_argument("--budget-mv", type=float, default=BUDGET_MV)
    args = parser.parse_args()

    rails = connections(args.pad_positions, args.inductance_nh)
    print(f"{'pad':16} {'side':6} {'slot':>4} {'at um':>6} {'wire mm':>8} {'L nH':>6}")
    for rail, pads in rails.items():
        for name, (side, slot, position, length, inductance) in pads.items():
            print(f"{name:16} {side:6} {slot:4} {position:6.0f} {length:8.2f} {inductance:6.2f}")
    ring_nh = {rail: parallel_nh([pad[4] for pad in pads.values()]) for rail, pads in rails.items()}
    side_nh = {rail: max((rails[rail][pad][4], side) for side, pad in SIDE_PADS[rail].items()) for rail in rails}
    for rail in rails:
        print(f"{rail}: {len(rails[rail])} pads, {ring_nh[rail]:.3f} nH in parallel; "
              f"side figure {side_nh[rail][0]:.2f} nH ({side_nh[rail][1]})")

    print(f"cell {args.cell}, {OUTPUTS} outputs into {args.load_pf:g} pF, budget {args.budget_mv:g} mV")
    print(f"{'view':8} {'edge':5} {'t_r ns':>7} {'i_pk mA':>8} {'di/dt mA/ns':>12} "
          f"{'ring mV':>8} {'side mV':>8} {'delay ns':>9}")

    worst = (0.0, "")
    for view, table in CELLS[args.cell].items():
        delay = at_load(table["loads"], table["delay"], args.load_pf)
        charge_pc = args.load_pf * table["iovdd"]
        for edge, rail in (("rise", "IOVDD"), ("fall", "IOVSS")):
            edge_ns = at_load(table["loads"], table[edge], args.load_pf)
            peak_ma = 1.1 * charge_pc / edge_ns
            didt = peak_ma / (0.9 * edge_ns)
            ring = ring_nh[rail] * OUTPUTS * didt
            side = side_nh[rail][0] * OUTPUTS_PER_SIDE * didt
            worst = max(worst, (ring, f"{view} {edge}, ring"), (side, f"{view} {edge}, {side_nh[rail][1]} side"))
            print(f"{view:8} {edge:5} {edge_ns:7.2f} {peak_ma:8.1f} {didt:12.2f} "
                  f"{ring:8.0f} {side:8.0f} {delay:9.2f}   {rail}")

    print(f"worst noise {worst[0]:.0f} mV ({worst[1]}) against {args.budget_mv:g} mV, "
          f"margin {args.budget_mv - worst[0]:.0f} mV")
    if worst[0] > args.budget_mv:
        print("FAIL: switching noise exceeds the budget")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
