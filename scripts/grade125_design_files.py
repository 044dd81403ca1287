#!/usr/bin/env python3
"""Write designs/bombarral_125.json and designs/swcore_125.json, the 125 MHz grade's design files, from the
release's (designs/bombarral.json and designs/swcore.json): the same design read from the grade's copy under
build/grade125/src, with clk_core at 8.0 ns. Every other clock, the bench runs and the resets stay as released.

The grade's JSON files are generated: run this script after design_files.py. With --check it rewrites nothing
and exits 1 when a grade file is out of date.
"""
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RELEASE_SOURCE = "build/src"
GRADE_SOURCE = "build/grade125/src"
GRADE_PERIOD_NS = 8.0


def grade(entry):
    """The release's design entry, read from the grade's copy at the grade's core period."""
    def moved(path):
        if path == RELEASE_SOURCE:
            return GRADE_SOURCE
        return GRADE_SOURCE + path[len(RELEASE_SOURCE):] if path.startswith(RELEASE_SOURCE + "/") else path
    entry = json.loads(json.dumps(entry))
    moves = 0
    for key in ("files",):
        entry[key] = [moved(path) for path in entry[key]]
    entry["model"] = moved(entry["model"])
    for key in ("files", "inc"):
        entry["bench"][key] = [moved(path) for path in entry["bench"][key]]
    for clock in entry["clocks"]:
        if clock["port"] == "clk_core":
            clock["period_ns"] = GRADE_PERIOD_NS
            clock["target_ns"] = GRADE_PERIOD_NS
            moves += 1
    if moves != 1:
        raise SystemExit("the release's design file names clk_core %d times, not once" % moves)
    left = [p for p in entry["files"] + entry["bench"]["files"] if p.startswith(RELEASE_SOURCE)]
    if left:
        raise SystemExit("release paths left in the grade's design: %s" % left[:3])
    return entry


def main():
    check = "--check" in sys.argv[1:]
    stale = False
    for level in ("bombarral", "swcore"):
        release = json.loads((ROOT / "designs" / f"{level}.json").read_text())
        path = ROOT / "designs" / f"{level}_125.json"
        text = json.dumps(grade(release), indent=2) + "\n"
        if path.exists() and path.read_text() == text:
            continue
        stale = True
        if check:
            print(f"{path.relative_to(ROOT)} is out of date with the release's design file")
        else:
            path.write_text(text)
            print(f"wrote {path.relative_to(ROOT)}")
    return 1 if check and stale else 0


if __name__ == "__main__":
    sys.exit(main())
