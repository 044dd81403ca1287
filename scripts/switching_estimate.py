#!/usr/bin/env python3
"""Simultaneous-switching estimate for the 24 RMII transmit outputs.

Every transmit output switches in the same direction into 10 pF at once. Each
output draws a triangular current pulse (peak 1.1 C V / t_r over a base of
1.8 t_r), so its current rises at i_peak / (0.9 t_r). The I/O supply noise is
the package inductance of one supply connection times the summed di/dt of the
outputs that return through it. Exits 1 when a figure exceeds the budget.
"""

import argparse
import math
import sys

LOAD_PF = 10.0
OUTPUTS = 24
OUTPUTS_PER_SIDE = 6

# package: 3 mm bond wire at about 1 nH/mm, lead and board land 0.5 nH
SUPPLY_INDUCTANCE_NH = 3.5

# quiet-output glitch budget: half of the 0.8 V input-low threshold of a 3.3 V receiver
BUDGET_MV = 400.0

# I/O supply pads per rail: one per side, plus IOVDD east and IOVSS north
PADS_PER_RAIL = 5
PADS_PER_SIDE_USED = 1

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


def noise_mv(didt_ma_per_ns, outputs, pads, inductance_nh):
    return inductance_nh * outputs * didt_ma_per_ns / pads


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cell", default="sg13g2_IOPadOut16mA", choices=sorted(CELLS))
    parser.add_argument("--inductance-nh", type=float, default=SUPPLY_INDUCTANCE_NH)
    parser.add_argument("--pads", type=int, default=PADS_PER_RAIL, help="I/O supply pads per rail")
    parser.add_argument("--load-pf", type=float, default=LOAD_PF)
    parser.add_argument("--budget-mv", type=float, default=BUDGET_MV)
    args = parser.parse_args()

    if args.pads < 4:
        print(f"FAIL: {args.pads} pads per rail leaves a side without its own I/O supply pad")
        return 1

    print(f"cell {args.cell}, {OUTPUTS} outputs into {args.load_pf:g} pF, "
          f"{args.inductance_nh:g} nH per supply connection, {args.pads} pads per rail, "
          f"budget {args.budget_mv:g} mV")
    print(f"{'view':8} {'edge':5} {'t_r ns':>7} {'i_pk mA':>8} {'di/dt mA/ns':>12} "
          f"{'ring mV':>8} {'side mV':>8} {'delay ns':>9}")

    worst = 0.0
    for view, table in CELLS[args.cell].items():
        delay = at_load(table["loads"], table["delay"], args.load_pf)
        charge_pc = args.load_pf * table["iovdd"]
        for edge, rail in (("rise", "IOVDD"), ("fall", "IOVSS")):
            edge_ns = at_load(table["loads"], table[edge], args.load_pf)
            peak_ma = 1.1 * charge_pc / edge_ns
            didt = peak_ma / (0.9 * edge_ns)
            ring = noise_mv(didt, OUTPUTS, args.pads, args.inductance_nh)
            side = noise_mv(didt, OUTPUTS_PER_SIDE, PADS_PER_SIDE_USED, args.inductance_nh)
            worst = max(worst, ring, side)
            print(f"{view:8} {edge:5} {edge_ns:7.2f} {peak_ma:8.1f} {didt:12.2f} "
                  f"{ring:8.0f} {side:8.0f} {delay:9.2f}   {rail}")

    needed = math.ceil(OUTPUTS * max(
        1.1 * args.load_pf * t["iovdd"] / (0.9 * at_load(t["loads"], t[e], args.load_pf) ** 2)
        for t in CELLS[args.cell].values() for e in ("rise", "fall")) * args.inductance_nh / args.budget_mv)
    print(f"worst noise {worst:.0f} mV against {args.budget_mv:g} mV; "
          f"pads per rail needed by the shared-ring figure: {needed}, by the side figure: 4")

    if worst > args.budget_mv:
        print("FAIL: switching noise exceeds the budget")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
