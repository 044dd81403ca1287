# usage: view_match.py RUN TOLERANCE MODE:CORNER ...
import re
import sys


def read_slacks(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL view match: {error}")
    if not lines or lines[0].split("\t") != ["pin", "direction", "max", "min"]:
        sys.exit(f"FAIL view match: {path} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"FAIL view match: {path}:{number} is not pin, direction, max, min")
        pin, direction, *values = fields
        try:
            slacks[pin] = (direction, [None if value == "none" else float(value) for value in values])
        except ValueError:
            sys.exit(f"FAIL view match: {path}:{number} has a slack that is no number")
    if not slacks:
        sys.exit(f"FAIL view match: {path} lists no pin")
    return slacks


def group(pin):
    return re.sub(r"\[\d+\]$", "", re.sub(r"^(igr|egr)\d", r"\1N", pin))


def main():
    run, tolerance = sys.argv[1], float(sys.argv[2])
    failures = []
    lines = []
    for scene in sys.argv[3:]:
        mode, corner = scene.split(":")
        flat = read_slacks(f"{run}/{mode}/{corner}/flat.tsv")
        views = read_slacks(f"{run}/{mode}/{corner}/views.tsv")
        if set(flat) != set(views):
            failures.append(f"{mode} {corner}: pins differ, flat only {sorted(set(flat) - set(views))[:5]}, "
                            f"views only {sorted(set(views) - set(flat))[:5]}")
        groups = {}
        compared = 0
        untimed = 0
        for pin in sorted(set(flat) & set(views)):
            direction, flat_slacks = flat[pin]
            for side, flat_slack, view_slack in zip(("setup", "hold"), flat_slacks, views[pin][1]):
                if flat_slack is None and view_slack is None:
                    untimed += 1
                    continue
                if flat_slack is None or view_slack is None:
                    failures.append(f"{mode} {corner} {pin} {side}: timed at one level only "
                                    f"(flat {flat_slack}, views {view_slack})")
                    continue
                compared += 1
                difference = view_slack - flat_slack
                key = (direction, group(pin), side)
                low, high = groups.get(key, ((difference, pin), (difference, pin)))
                groups[key] = (min(low, (difference, pin)), max(high, (difference, pin)))
                if difference > tolerance:
                    failures.append(f"{mode} {corner} {pin} {side}: views {view_slack:.4f} ns, flat {flat_slack:.4f} ns, "
                                    f"{difference:+.4f} ns optimistic")
        lines.append(f"{mode} {corner}: {compared} pin slacks compared, {untimed} untimed at both levels")
        for (direction, name, side), (low, high) in sorted(groups.items()):
            lines.append(f"  {direction:<6} {name:<16} {side:<5} views - flat {low[0]:+.4f} ({low[1]}) "
                         f"to {high[0]:+.4f} ({high[1]})")
    print("\n".join(lines))
    if failures:
        print("\n".join(f"FAIL {failure}" for failure in failures[:40]))
        if len(failures) > 40:
            print(f"FAIL and {len(failures) - 40} more")
        sys.exit(1)
    print(f"PASS view match: at every partition pin the views are at most {tolerance} ns more optimistic than flat timing")


if __name__ == "__main__":
    main()
