#!/usr/bin/env python3
"""usage: scripts/scan_shift_trace.py CHIP_NETLIST PARTITION_NETLIST LENGTHS_FILE [CAPTURE_FILE]"""
import re
import sys
from collections import defaultdict

CHAINS = 2
PARTITION = "swcore"
PARTITION_INSTANCE = "u_swcore"
TEST_MODE_PINS = {"test_mode": 1, "scan_en": 1, "rst_n": 1}

PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^\s()]+)?\s*\)")
DECLARATION = re.compile(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.loads = defaultdict(list)


def net_name(text):
    return text.strip()


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        body = match.group(2)
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                direction, high, low, names = declared.groups()
                for name in names.split(","):
                    name = name.strip()
                    if high is None:
                        module.ports[name] = direction
                    else:
                        module.widths[name] = (int(high), int(low))
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            module.ports[f"{name}[{bit}]"] = direction
                continue
            if statement.startswith("assign"):
                alias = re.match(r"assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*$", statement)
                if not alias:
                    raise SystemExit(f"scan trace: FAIL, {path}: unparsed statement ({statement[:60]})")
                target, source = alias.groups()
                module.cells[f"assign {target}"] = ("assign", {"A": source, "X": target})
                continue
            if statement.startswith(("wire", "reg", "supply")):
                continue
            head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
            if not head:
                raise SystemExit(f"scan trace: FAIL, {path}: unparsed statement ({statement[:60]})")
            master, instance = head.group(1), net_name(head.group(2))
            pins = {}
            for pin, expression in PIN.findall(statement[head.end() - 1:]):
                if expression.startswith("{"):
                    pins[pin] = [net_name(part) for part in expression[1:-1].split(",")]
                elif expression:
                    pins[pin] = net_name(expression)
            module.cells[instance] = (master, pins)
        modules[module.name] = module
    return modules


def expand_buses(module, partition):
    for instance, (master, pins) in module.cells.items():
        if master != partition.name:
            continue
        for pin, nets in list(pins.items()):
            if isinstance(nets, list):
                high, low = partition.widths[pin]
                bits = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                del pins[pin]
                for bit, net in zip(bits, nets):
                    pins[f"{pin}[{bit}]"] = net


def index_loads(module):
    for instance, (master, pins) in module.cells.items():
        for pin, net in pins.items():
            if isinstance(net, str):
                module.loads[net].append((instance, pin))


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_buffer(master):
    return master == "assign" or re.match(r"sg13g2_(buf|dlygate)", master) is not None


# test mode values of the nets that select clocks, from the pins through buffers, inverters and tie cells
def constants(module, known):
    values = dict(known)
    for instance, (master, pins) in module.cells.items():
        if master == "sg13g2_tiehi":
            values[pins["L_HI"]] = 1
        elif master == "sg13g2_tielo":
            values[pins["L_LO"]] = 0
        elif master == "assign" and pins["A"] in ("1'b0", "1'b1"):
            values[pins["X"]] = int(pins["A"][-1])
    work = list(values)
    while work:
        net = work.pop()
        for instance, pin in module.loads.get(net, []):
            master, pins = module.cells[instance]
            output = None
            if is_buffer(master) and pin == "A":
                output, value = pins.get("X"), values[net]
            elif master.startswith("sg13g2_inv_") and pin == "A":
                output, value = pins.get("Y"), 1 - values[net]
            elif master.startswith("sg13g2_IOPadIn") and pin == "pad":
                output, value = pins.get("p2c"), values[net]
            if output and output not in values:
                values[output] = value
                work.append(output)
    return values


# the edge that clocks each register and the phase in which each latch is open, with the clock taken high at
# the rising edge of the clock pin
def clock_phases(module, root, values, partition_name):
    phases = {}
    partition_clock = {}
    seen = set()
    work = [(root, 0)]
    while work:
        net, inverted = work.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for instance, pin in module.loads.get(net, []):
            master, pins = module.cells[instance]
            follow = None
            if pin == "CLK" and is_scan_flop(master):
                phases[instance] = "fall" if inverted else "rise"
            elif master.startswith("sg13g2_dllrq") and pin == "GATE_N":
                phases[instance] = "open_high" if inverted else "open_low"
            elif master == partition_name:
                partition_clock[pin] = inverted
            elif is_buffer(master) and pin == "A":
                follow = (pins.get("X"), inverted)
            elif master.startswith("sg13g2_inv_") and pin == "A":
                follow = (pins.get("Y"), 1 - inverted)
            elif master.startswith("sg13g2_slgcp") and pin == "CLK":
                follow = (pins.get("GCLK"), inverted)
            elif master.startswith("sg13g2_mux2") and pin in ("A0", "A1"):
                select = values.get(pins.get("S"))
                if select is None:
                    raise SystemExit(f"scan trace: FAIL, clock multiplexer {instance} has no known select in test mode")
                if (pin == "A1") == (select == 1):
                    follow = (pins.get("X"), inverted)
            if follow and follow[0]:
                work.append(follow)
    return phases, partition_clock


# the next element of a chain on a net, seen through the buffers and inverter pairs that repair puts on long wires
def chain_next(module, net, partition_name):
    found = []
    seen = set()
    work = [(net, 0)]
    while work:
        net, inverted = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if module.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for instance, pin in module.loads.get(net, []):
            master, pins = module.cells[instance]
            if pin == "SCD" and is_scan_flop(master):
                found.append(("flop", instance, inverted))
            elif master.startswith("sg13g2_dllrq") and pin == "D":
                found.append(("latch", instance, inverted))
            elif master == partition_name and pin.startswith("scan_in["):
                found.append(("partition", pin, inverted))
            elif master.startswith("sg13g2_IOPadOut") and pin == "c2p" and pins.get("pad", "").startswith("scan_out["):
                found.append(("pad", pins.get("pad"), inverted))
            elif is_buffer(master) and pin == "A" and pins.get("X"):
                work.append((pins["X"], inverted))
            elif master.startswith("sg13g2_inv_") and pin == "A" and pins.get("Y"):
                work.append((pins["Y"], 1 - inverted))
    return found


# quarter periods: rising edge of cycle c at 4c, falling edge at 4c+2, scan_in driven and scan_out strobed at 4c-1
def next_time(time, phase):
    if phase in ("rise", "fall"):
        edge = 0 if phase == "rise" else 2
        time += 1
        while time % 4 != edge:
            time += 1
        return time
    opens = 2 if phase == "open_low" else 0
    if (time - opens) % 4 in (0, 1):
        return time
    while time % 4 != opens:
        time += 1
    return time


def trace_segment(module, net, phases, partition_name, elements):
    while True:
        found = chain_next(module, net, partition_name)
        if len(found) != 1:
            return None, f"net {net} leads to {len(found)} chain elements"
        kind, name, inverted = found[0]
        elements.append((kind, module.name, name, phases.get(name), inverted))
        if kind in ("port", "pad", "partition"):
            return (kind, name), None
        net = module.cells[name][1].get("Q")
        if not net:
            return None, f"{name} has no Q net"


OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}

# the kit's logic functions, as in its Liberty, for the cones behind gate enables and register inputs
LOGIC = {
    "and2": lambda p: p["A"] & p["B"],
    "and3": lambda p: p["A"] & p["B"] & p["C"],
    "and4": lambda p: p["A"] & p["B"] & p["C"] & p["D"],
    "nand2": lambda p: 1 - (p["A"] & p["B"]),
    "nand2b": lambda p: 1 - ((1 - p["A_N"]) & p["B"]),
    "nand3": lambda p: 1 - (p["A"] & p["B"] & p["C"]),
    "nand3b": lambda p: 1 - ((1 - p["A_N"]) & p["B"] & p["C"]),
    "nand4": lambda p: 1 - (p["A"] & p["B"] & p["C"] & p["D"]),
    "or2": lambda p: p["A"] | p["B"],
    "or3": lambda p: p["A"] | p["B"] | p["C"],
    "or4": lambda p: p["A"] | p["B"] | p["C"] | p["D"],
    "nor2": lambda p: 1 - (p["A"] | p["B"]),
    "nor2b": lambda p: 1 - (p["A"] | (1 - p["B_N"])),
    "nor3": lambda p: 1 - (p["A"] | p["B"] | p["C"]),
    "nor4": lambda p: 1 - (p["A"] | p["B"] | p["C"] | p["D"]),
    "xor2": lambda p: p["A"] ^ p["B"],
    "xnor2": lambda p: 1 - (p["A"] ^ p["B"]),
    "a21o": lambda p: (p["A1"] & p["A2"]) | p["B1"],
    "a21oi": lambda p: 1 - ((p["A1"] & p["A2"]) | p["B1"]),
    "a22oi": lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "a221oi": lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"]) | p["C1"]),
    "o21ai": lambda p: 1 - ((p["A1"] | p["A2"]) & p["B1"]),
    "mux2": lambda p: p["A1"] if p["S"] else p["A0"],
}
CONE_DEPTH = 3
CONE_LEAVES = 12
REGISTERS_TRIED = 4


def index_drivers(module, partition=None):
    drivers = {}
    for instance, (master, pins) in module.cells.items():
        for pin, net in pins.items():
            if not isinstance(net, str):
                continue
            if pin in OUTPUTS or (partition and master == partition.name and partition.ports.get(pin) == "output"):
                drivers[net] = (instance, pin)
    return drivers


# the logic behind a net down to scan flops and tie cells, through the partition's ports: a tree of
# ("flop", (level, name), inverted), ("const", value), ("not", node) and ("cell", function, {pin: node})
def cone(levels, partition_pins, level, net, depth=0):
    module, drivers = levels[level]
    if net in ("1'b0", "1'b1"):
        return ("const", int(net[-1]))
    if level == PARTITION and module.ports.get(net) == "input":
        chip_name = next(name for name in levels if name != PARTITION)
        return cone(levels, partition_pins, chip_name, partition_pins.get(net), depth)
    if net not in drivers:
        return None
    instance, pin = drivers[net]
    master, pins = module.cells[instance]
    family = re.match(r"sg13g2_([a-z0-9]+?)_\d+$", master)
    if master == PARTITION:
        return cone(levels, partition_pins, PARTITION, pin, depth)
    if is_scan_flop(master) and pin in ("Q", "Q_N"):
        return ("flop", (level, instance), int(pin == "Q_N"))
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return ("const", int(master == "sg13g2_tiehi"))
    if is_buffer(master):
        return cone(levels, partition_pins, level, pins.get("A"), depth)
    if master.startswith("sg13g2_inv_"):
        inner = cone(levels, partition_pins, level, pins.get("A"), depth)
        return inner and ("not", inner)
    if family and family.group(1) in LOGIC and depth < CONE_DEPTH:
        inputs = {}
        for name, inner_net in pins.items():
            if name not in OUTPUTS:
                inputs[name] = cone(levels, partition_pins, level, inner_net, depth + 1)
                if inputs[name] is None:
                    return None
        return ("cell", family.group(1), inputs)
    return None


def leaves(node):
    if node[0] == "flop":
        return {node[1]}
    if node[0] == "not":
        return leaves(node[1])
    if node[0] == "cell":
        return set().union(*(leaves(inner) for inner in node[2].values()))
    return set()


def evaluate(node, values):
    if node[0] == "flop":
        return values[node[1]] ^ node[2]
    if node[0] == "const":
        return node[1]
    if node[0] == "not":
        return 1 - evaluate(node[1], values)
    return LOGIC[node[1]]({pin: evaluate(inner, values) for pin, inner in node[2].items()})


def gated_flops(module, net):
    found = []
    seen = set()
    work = [net]
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in module.loads.get(net, []):
            master, pins = module.cells[instance]
            if pin == "CLK" and is_scan_flop(master):
                found.append(instance)
            elif pin == "A" and (is_buffer(master) or master.startswith("sg13g2_inv_")):
                work.append(pins.get("X", pins.get("Y")))
    return sorted(found)


# Scan flop values that give a cone the target value, on top of the values already chosen, and the bits that
# load them. A flop shares its shift-in bit with any stage of the same chain and depth, so those must agree.
# The registers under test change between the two captures and so can feed no cone
def justify(node, target, values, bits, stages_at, registers):
    inputs = sorted(leaves(node))
    if any(leaf in registers or leaf not in stages_at for leaf in inputs):
        return None
    free = [leaf for leaf in inputs if leaf not in values]
    if len(free) > CONE_LEAVES:
        return None
    for number in range(2 ** len(free)):
        trial = {leaf: (number >> index) & 1 for index, leaf in enumerate(free)}
        trial_bits = {}
        for leaf, value in trial.items():
            chain, time, inward, outward, cycles = stages_at[leaf]
            place = (chain, time // 4)
            if bits.get(place, trial_bits.get(place, value ^ inward)) != value ^ inward:
                break
            trial_bits[place] = value ^ inward
        else:
            if evaluate(node, {**values, **trial}) == target:
                return trial, trial_bits
    return None


# A gate whose enable is held low and one whose enable is held high at each level, each with a rising-edge
# register behind it whose data input is held at 1. A closed gate's register must keep what was shifted in
# through both captures, while the other must load the 1
def capture_plan(levels, partition_pins, stages_at, phases):
    values = {}
    bits = {}
    plan = []
    for level, (module, _) in levels.items():
        found = []
        for gate, (master, pins) in sorted(module.cells.items()):
            if not master.startswith("sg13g2_slgcp"):
                continue
            enable = cone(levels, partition_pins, level, pins.get("GATE"))
            registers = []
            for register in gated_flops(module, pins.get("GCLK")):
                if phases.get(register) == "rise" and (level, register) in stages_at:
                    data = cone(levels, partition_pins, level, module.cells[register][1].get("D"))
                    if data:
                        registers.append((register, data))
            if enable and registers:
                found.append((gate, enable, registers[:REGISTERS_TRIED]))

        def settle(closed, opened):
            for kept_register, kept_data in closed[2]:
                for loaded_register, loaded_data in opened[2]:
                    under_test = {(level, kept_register), (level, loaded_register)}
                    places = {(stages_at[name][0], stages_at[name][1] // 4) for name in under_test}
                    if len(places) < 2 or places & set(bits) or under_test & set(values):
                        continue
                    trial_values = dict(values)
                    trial_bits = {**bits, **{place: "register" for place in places}}
                    for node, target in ((closed[1], 0), (opened[1], 1), (kept_data, 1), (loaded_data, 1)):
                        found_values = justify(node, target, trial_values, trial_bits, stages_at, under_test)
                        if found_values is None:
                            break
                        trial_values.update(found_values[0])
                        trial_bits.update(found_values[1])
                    else:
                        values.update(trial_values)
                        bits.update(trial_bits)
                        return kept_register, loaded_register
            return None

        for closed in found:
            chosen = next(((opened, pair) for opened in found if opened is not closed
                           for pair in [settle(closed, opened)] if pair), None)
            if chosen:
                opened, (kept_register, loaded_register) = chosen
                plan.append((level, "kept", closed[0], kept_register))
                plan.append((level, "loaded", opened[0], loaded_register))
                break
    return plan, values


def main():
    chip_path, partition_path, lengths_path = sys.argv[1:4]
    modules = read_netlist(chip_path)
    partition_modules = read_netlist(partition_path)
    chip_name = next(name for name in modules if name != PARTITION)
    chip = modules[chip_name]
    partition = partition_modules[PARTITION]
    expand_buses(chip, partition)
    index_loads(chip)
    index_loads(partition)

    # every scan element of both levels, the bound of any chain's length
    scan_flops = [(module.name, name) for module in (chip, partition)
                  for name, (master, pins) in module.cells.items() if is_scan_flop(master)]
    latches = sum(1 for module in (chip, partition)
                  for master, pins in module.cells.values() if master.startswith("sg13g2_dllrq"))
    lengths = open(lengths_path, "w")
    print(f"elements {len(scan_flops) + latches}", file=lengths, flush=True)

    pad_nets = {}
    for instance, (master, pins) in chip.cells.items():
        if master.startswith("sg13g2_IOPadIn"):
            pad_nets[pins.get("pad")] = pins.get("p2c")
    chip_values = constants(chip, TEST_MODE_PINS)
    partition_pins = chip.cells[PARTITION_INSTANCE][1]
    partition_values = constants(partition, {
        port: chip_values[net] for port, net in partition_pins.items()
        if isinstance(net, str) and net in chip_values and partition.ports.get(port) == "input"})

    chip_phases, partition_clock = clock_phases(chip, pad_nets["clk_core"], chip_values, PARTITION)
    if set(partition_clock) != {"clk_core"}:
        raise SystemExit(f"scan trace: FAIL, the core clock reaches partition pins {sorted(partition_clock)}")
    partition_phases, _ = clock_phases(partition, "clk_core", partition_values, None)
    if partition_clock["clk_core"]:
        flip = {"rise": "fall", "fall": "rise", "open_low": "open_high", "open_high": "open_low"}
        partition_phases = {name: flip[phase] for name, phase in partition_phases.items()}
    phases = {**chip_phases, **partition_phases}

    failures = 0
    on_chain = defaultdict(int)
    stages_at = {}
    for chain in range(CHAINS):
        elements = []
        ended, problem = trace_segment(chip, pad_nets[f"scan_in[{chain}]"], phases, PARTITION, elements)
        if ended == ("partition", f"scan_in[{chain}]"):
            ended, problem = trace_segment(partition, f"scan_in[{chain}]", phases, None, elements)
            if ended == ("port", f"scan_out[{chain}]"):
                net = partition_pins.get(f"scan_out[{chain}]")
                ended, problem = trace_segment(chip, net, phases, PARTITION, elements)
            elif not problem:
                problem = f"the partition segment ends at {ended[1]}"
        elif not problem:
            problem = f"the chip segment reaches {ended[1]} before the partition"
        if not problem and ended != ("pad", f"scan_out[{chain}]"):
            problem = f"the chain ends at {ended[1]}"
        stages = [element for element in elements if element[0] in ("flop", "latch")]
        unclocked = [element[2] for element in stages if element[3] is None]
        if not problem and unclocked:
            problem = f"{len(unclocked)} elements are not clocked from clk_core in test mode, first {unclocked[0]}"
        if problem:
            print(f"scan trace: chain {chain} FAIL, {problem}")
            print(f"chain {chain} broken", file=lengths)
            failures += 1
            continue
        time = -1
        inward = 0
        placed = []
        for kind, level, name, phase, inverted in elements:
            inward ^= inverted
            if kind not in ("flop", "latch"):
                continue
            on_chain[(level, name)] += 1
            time = next_time(time, phase)
            placed.append(((level, name), time, inward))
        cycles = time // 4 + 1
        inversions = sum(element[4] for element in elements) % 2
        for place, at, inward in placed:
            stages_at[place] = (chain, at, inward, inversions ^ inward, cycles)
        flops = [element for element in stages if element[0] == "flop"]
        chip_flops = sum(1 for element in flops if element[1] == chip_name)
        falling = sum(1 for element in flops if element[3] == "fall")
        latches = len(stages) - len(flops)
        print(f"scan trace: chain {chain}, {len(flops)} flops ({chip_flops} chip, {len(flops) - chip_flops} "
              f"partition, {falling} on the falling edge), {latches} lockup latches, {cycles} shift cycles, "
              f"{'inverting' if inversions else 'not inverting'}")
        print(f"chain {chain} flops {len(flops)} cycles {cycles} inverted {inversions}", file=lengths)

    lengths.close()
    missing = [name for name in scan_flops if name not in on_chain]
    twice = [name for name, count in on_chain.items() if count > 1]
    if not failures:
        print(f"scan trace: {len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on a chain, "
              f"{len(twice)} on more than one")
        if missing or twice:
            first = (missing or twice)[0]
            print(f"scan trace: FAIL, {len(missing)} scan flops on no chain and {len(twice)} on more than one, "
                  f"first {first[1]} in {first[0]}")
            failures += 1

    # the capture cycle's registers and the flop values around them, for the bench
    if len(sys.argv) > 4 and not failures:
        levels = {chip_name: (chip, index_drivers(chip, partition)), PARTITION: (partition, index_drivers(partition))}
        plan, values = capture_plan(levels, partition_pins, stages_at, phases)
        with open(sys.argv[4], "w") as capture:
            for index, (level, role, gate, register) in enumerate(plan):
                chain, time, inward, outward, cycles = stages_at[(level, register)]
                print(f"register {index} {role} {level} {register} gate {gate}", file=capture)
                print(f"plusarg +capture_register{index}={int(role == 'loaded')},{chain},{time // 4},{inward},"
                      f"{cycles - time // 4},{outward}", file=capture)
                print(f"scan trace: capture, register {index} in {level} behind {gate}, enable "
                      f"{'high' if role == 'loaded' else 'low'}, must be {role}")
            for index, (name, value) in enumerate(sorted(values.items())):
                chain, time, inward, outward, cycles = stages_at[name]
                print(f"plusarg +capture_set{index}={chain},{time // 4},{value ^ inward}", file=capture)
            print(f"scan trace: capture, {len(values)} flops set for the enables and data inputs")
        missing = sorted(set(levels) - {level for level, role, gate, register in plan})
        if missing:
            print(f"scan trace: FAIL, no pair of clock gates in {', '.join(missing)} whose enables and registers' "
                  f"data inputs can be set from the chains")
            failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
