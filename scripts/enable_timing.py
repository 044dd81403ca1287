#!/usr/bin/env python3
# usage: enable_timing.py LEVEL:SIGNOFF_RUN:GATES ... [--corners CORNER ...]
import argparse
import os
import re
import sys

GATE_PIN = re.compile(r"\.u_cell/SCE$")
FLOP_PIN = re.compile(r"\$_[A-Z0-9_]+/SCE$")


def read_table(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise ValueError(f"{path}:{number}: slack line with {len(fields)} fields")
            kind, side, check, _, slack, pin, start = fields[:7]
            rows.append((side, check, float(slack), pin, start))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    parser.add_argument("--mode", default="shift")
    args = parser.parse_args()

    failures = []
    print(f"{'level':<16}{'corner':<18}{'ends':<8}{'count':>6}{'setup':>10}{'hold':>10}  worst hold at")
    for entry in args.levels:
        level, run, gates = entry.split(":")
        gates = int(gates)
        for corner in args.corners:
            path = os.path.join(run, "timing", args.mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                failures.append(f"{level} {corner}: no timing table {path}")
                continue
            try:
                rows = read_table(path)
            except ValueError as error:
                failures.append(str(error))
                continue
            for ends, pattern in (("gates", GATE_PIN), ("flops", FLOP_PIN)):
                worst = {}
                pins = {}
                for side, check, slack, pin, start in rows:
                    if check not in ("setup", "hold") or not pattern.search(pin):
                        continue
                    if ends == "gates" and start != "scan_en":
                        failures.append(f"{level} {corner}: {pin} {check} is timed from {start}, not scan_en")
                    if ends == "flops" and start != "scan_en":
                        continue
                    pins.setdefault(check, set()).add(pin)
                    if check not in worst or slack < worst[check][0]:
                        worst[check] = (slack, pin)
                if ends == "gates":
                    for check in ("setup", "hold"):
                        found = len(pins.get(check, ()))
                        if found != gates:
                            failures.append(f"{level} {corner}: {found} gate test enables with a {check} check, {gates} expected")
                if "setup" not in worst or "hold" not in worst:
                    failures.append(f"{level} {corner}: no setup or hold of scan_en at the {ends}")
                    continue
                for check in ("setup", "hold"):
                    if worst[check][0] < 0:
                        failures.append(f"{level} {corner}: {check} {worst[check][0]:.3f} ns at {worst[check][1]}")
                count = len(pins["setup"])
                print(f"{level:<16}{corner:<18}{ends:<8}{count:>6}{worst['setup'][0]:>10.3f}{worst['hold'][0]:>10.3f}  {worst['hold'][1]}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL enable timing" if failures else "PASS enable timing: every gate's test enable is timed from scan_en and met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
