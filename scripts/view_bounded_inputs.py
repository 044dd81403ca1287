# usage: view_bounded_inputs.py MODEL LATENCIES OUT
import re
import sys

LATE = ("setup_rising", "recovery_rising")


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("FAIL bounded inputs: an unclosed group in the model")


def main():
    model_path, latencies_path, out_path = sys.argv[1:4]
    latencies = {}
    for number, line in enumerate(open(latencies_path), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"FAIL bounded inputs: {latencies_path}:{number} is not pin and latency")
        try:
            latencies[fields[0]] = float(fields[1])
        except ValueError:
            sys.exit(f"FAIL bounded inputs: {latencies_path}:{number} has no latency")
    text = open(model_path).read()
    for pin, latency in latencies.items():
        if not 0.0 <= latency < 5.0:
            sys.exit(f"FAIL bounded inputs: {pin} takes {latency} ns of latency")
        start = text.find(f'pin("{pin}")')
        if start < 0:
            sys.exit(f"FAIL bounded inputs: the model has no pin {pin}")
        end = group_end(text, text.index("{", start))
        body = text[start:end]
        moved = 0

        def timing(match):
            nonlocal moved
            group = match.group(0)
            if re.search(r"timing_type : (\w+);", group).group(1) not in LATE:
                return group
            moved += 1
            return re.sub(r"values\(([^)]*)\)", lambda values: "values(" + re.sub(
                r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + latency:.5g}",
                values.group(1)) + ")", group)

        body = re.sub(r"timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", timing, body)
        if not moved:
            sys.exit(f"FAIL bounded inputs: {pin} has no setup or recovery check")
        text = text[:start] + body + text[end:]
        print(f"bounded inputs: {pin} setup and recovery checks take {latency:.4f} ns of inner clock latency")
    with open(out_path, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
