#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

RMII_TRANSMIT = "rmii_txd[*] rmii_tx_en[*]"
RMII_RECEIVE = "rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*]"
NORMAL_MODES = ("func", "bist")
SHIFT_MODES = ("shift",)

# kinds of figure, each in ns from the clock edge at its pad
DEFINITIONS = {
    "valid": "output valid: data arrival at the output pin, less the launching edge of the clock at its pad",
    "held": "output held: earliest data arrival at the output pin, less the launching edge of the clock at its pad",
    "setup": "input set-up: time before the capturing edge at the pad that the chip needs the data stable, that is "
             "the board's window (capture edge less launch edge and -max input delay) less the slack without clock uncertainty",
    "hold": "input hold: time after the capturing edge at the pad that the chip needs the data held, that is "
            "the board's window (launch edge and -min input delay less capture edge) less the slack without clock uncertainty",
}


@dataclass(frozen=True)
class Target:
    name: str
    title: str
    kind: str
    modes: tuple
    clock: str
    ports: str
    limit: float

    @property
    def side(self):
        return "max" if self.kind in ("valid", "setup") else "min"

    @property
    def way(self):
        return "to" if self.kind in ("valid", "held") else "from"

    @property
    def at_least(self):
        return self.kind == "held"


# the select reaches the SPI registers only as their asynchronous clear, so its set-up and hold are the
# recovery and removal of that clear against the rising SCK edge
TARGETS = [
    Target("rmii_tx_valid", "RMII transmit valid after clk_ref, 10 pF", "valid", NORMAL_MODES, "clk_ref", RMII_TRANSMIT, 12.0),
    Target("rmii_tx_held", "RMII transmit held after clk_ref, 10 pF", "held", NORMAL_MODES, "clk_ref", RMII_TRANSMIT, 2.0),
    Target("rmii_rx_setup", "RMII receive set-up to clk_ref", "setup", NORMAL_MODES, "clk_ref", RMII_RECEIVE, 4.0),
    Target("rmii_rx_hold", "RMII receive hold after clk_ref", "hold", NORMAL_MODES, "clk_ref", RMII_RECEIVE, 2.0),
    Target("spi_miso_valid", "MISO valid after falling SCK, 10 pF", "valid", NORMAL_MODES, "spi_sck", "spi_miso", 40.0),
    Target("spi_mosi_setup", "MOSI set-up to rising SCK", "setup", NORMAL_MODES, "spi_sck", "spi_mosi", 10.0),
    Target("spi_mosi_hold", "MOSI hold after rising SCK", "hold", NORMAL_MODES, "spi_sck", "spi_mosi", 10.0),
    Target("spi_cs_n_setup", "select set-up to rising SCK", "setup", NORMAL_MODES, "spi_sck", "spi_cs_n", 10.0),
    Target("spi_cs_n_hold", "select hold after rising SCK", "hold", NORMAL_MODES, "spi_sck", "spi_cs_n", 10.0),
    Target("scan_in_setup", "scan_in set-up to clk_core, shift", "setup", SHIFT_MODES, "clk_core", "scan_in[*]", 30.0),
    Target("scan_in_hold", "scan_in hold after clk_core, shift", "hold", SHIFT_MODES, "clk_core", "scan_in[*]", 0.0),
    Target("scan_en_setup", "scan_en set-up to clk_core, shift", "setup", SHIFT_MODES, "clk_core", "scan_en", 30.0),
    Target("scan_en_hold", "scan_en hold after clk_core, shift", "hold", SHIFT_MODES, "clk_core", "scan_en", 0.0),
    Target("scan_out_valid", "scan_out valid after clk_core, shift, 10 pF", "valid", SHIFT_MODES, "clk_core", "scan_out[*]", 30.0),
    Target("scan_out_held", "scan_out held after clk_core, shift, 10 pF", "held", SHIFT_MODES, "clk_core", "scan_out[*]", 0.0),
]

# the timer keeps single-precision times, about 8e-6 ns at 100 ns
AGREEMENT_NS = 2e-5
WINDOW_NS = 2e-5


class CheckError(Exception):
    pass


@dataclass
class PathReport:
    start: str
    start_text: str
    end_text: str
    end: str
    end_pin: str
    check: str
    launch_clock: str
    launch_time: float
    capture_time: float
    external: float
    uncertainty: float
    arrival: float
    required: float
    slack: float


# sign-off's run: its configuration, the inputs of its sessions and its facts
def read_config(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    modes = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
    corners = [corner["name"] for corner in config.get("corner", [])]
    if not modes or not corners:
        raise CheckError(f"{path} names no mode or no corner")
    return modes, corners


# the committed constraints go into a folder of their own, since the SDC files source each other by path
def stage_constraints(root, commit, stage):
    shutil.rmtree(stage, ignore_errors=True)
    listing = subprocess.run(["git", "ls-tree", "-r", "--name-only", commit, "constraints"], cwd=root,
                             capture_output=True, text=True)
    if listing.returncode != 0 or not listing.stdout.split():
        raise CheckError(f"git lists no constraints at {commit}: {listing.stderr.strip()}")
    for name in listing.stdout.split():
        shown = subprocess.run(["git", "show", f"{commit}:{name}"], cwd=root, capture_output=True)
        if shown.returncode != 0:
            raise CheckError(f"git cannot show {name} at {commit}")
        (stage / name).parent.mkdir(parents=True, exist_ok=True)
        (stage / name).write_bytes(shown.stdout)


def run_inputs(signoff):
    report = signoff / "report.json"
    if not report.is_file():
        raise CheckError(f"{report} is missing")
    return json.loads(report.read_text()).get("inputs", {})


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# a library that has been rebuilt since the run is read from a kept copy of the run's file, found by its hash
def run_libraries(root, libraries, inputs, copies):
    chosen = []
    for library in libraries:
        name = str(Path(library).relative_to(root)) if Path(library).is_relative_to(root) else library
        if name not in inputs or digest(library) == inputs[name]:
            chosen.append(library)
            continue
        kept = [copy for folder in copies for copy in [folder.resolve() / Path(library).name]
                if copy.is_file() and digest(copy) == inputs[name]]
        if not kept:
            raise CheckError(f"{name} has changed since sign-off's run, and no folder given by --views keeps the run's copy")
        chosen.append(str(kept[0]))
    return chosen


def check_inputs(stage, inputs, modes, commit):
    for files in modes.values():
        for name in files:
            if name not in inputs:
                raise CheckError(f"{report} gives no hash of {name}")
            if not (stage / name).is_file():
                raise CheckError(f"{name} is not committed at {commit}")
            if digest(stage / name) != inputs[name]:
                raise CheckError(f"{name} at {commit} is not the file of sign-off's run, so its reports do not describe it")


def session_inputs(script):
    if not script.is_file():
        raise CheckError(f"{script} is missing")
    text = script.read_text()
    found = {}
    for key in ("odb", "spef"):
        match = re.search(rf'^set ::so::{key} "([^"]+)"$', text, re.MULTILINE)
        if not match:
            raise CheckError(f"{script}: no {key} line")
        found[key] = match.group(1)
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.MULTILINE)
    if not match:
        raise CheckError(f"{script}: no libs line")
    found["libs"] = re.findall(r'"([^"]+)"', match.group(1))
    for path in [found["odb"], found["spef"], *found["libs"]]:
        if not Path(path).is_file():
            raise CheckError(f"{path}, read by {script}, is missing")
    return found


def signoff_slacks(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    slacks = {}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("end"):
                ended = True
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise CheckError(f"{path} line {number}: {len(fields)} fields, 7 expected")
            _, side, _, _, slack, end, start = fields
            try:
                slacks[(side, end)] = (float(slack), start)
            except ValueError:
                raise CheckError(f"{path} line {number}: slack '{slack}' is not a number") from None
    if not ended:
        raise CheckError(f"{path} is cut short (no end line)")
    return slacks


def constraint_lines(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    text = path.read_text().replace("\\\n", " ")
    return sorted(" ".join(line.split()) for line in text.splitlines() if line.strip() and not line.startswith("#"))


# one openroad session for each mode and corner
def session_settings(root, stage, reports, sdc, inputs, targets):
    lines = [
        "set libraries [list " + " ".join(f'"{library}"' for library in inputs["libs"]) + "]",
        f'set layout "{inputs["odb"]}"',
        f'set parasitics "{inputs["spef"]}"',
        f'set sdc "{sdc}"',
        f'set root "{stage}"',
        f'set reports "{reports}"',
        "set targets [list " + " ".join(
            "{" + f"{target.name} {target.side} {target.way} {target.clock} {{{target.ports}}}" + "}" for target in targets) + "]",
        f'source "{root}/scripts/board_timing.tcl"',
    ]
    return "\n".join(lines) + "\n"


def run_session(root, stage, sessions, signoff, inputs_of_run, copies, mode, corner, sdc_files, targets, timeout):
    folder = sessions / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.rpt"):
        old.unlink()
    if len(sdc_files) != 1:
        raise CheckError(f"mode {mode}: {len(sdc_files)} SDC files, one expected")
    inputs = session_inputs(signoff / "timing" / mode / corner / "sta.tcl")
    inputs["libs"] = run_libraries(root, inputs["libs"], inputs_of_run, copies)
    settings = folder / "session.tcl"
    settings.write_text(session_settings(root, stage, folder, sdc_files[0], inputs, targets))
    log = folder / "session.log"
    with open(log, "w") as stream:
        try:
            status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(settings)],
                                    cwd=root, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{mode} {corner}: openroad ran past {timeout} s (see {log})") from None
    last = log.read_text().strip().splitlines()[-1:] or [""]
    if status != 0 or not last[0].startswith("done"):
        raise CheckError(f"{mode} {corner}: openroad exited {status}: {last[0]} (see {log})")
    print(f"{mode} {corner}: {last[0]}", flush=True)


# report_checks -format full_clock_expanded, one or more paths
NUMBER = r"-?\d+\.\d+"
ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v] )?(.*?)\s*$")
TOTAL = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")
CLOCK = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
LABELS = ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
          "clock reconvergence pessimism", "time borrowed from endpoint", "time given to startpoint")


def parse_report(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    paths = []
    block = None
    heading = None
    for number, line in enumerate(lines, 1):
        where = f"{path} line {number}"
        stripped = line.strip()
        if not stripped or set(stripped) == {"-"} or stripped.split() == ["Delay", "Time", "Description"]:
            continue
        if stripped == "No paths found.":
            raise CheckError(f"{path}: no path found")
        if line.startswith("Startpoint: "):
            if block is not None:
                raise CheckError(f"{where}: a path starts before the last one ends")
            block = {"rows": [], "totals": {}, "clocks": []}
            block["start"] = line.split()[1]
            block["start_text"] = line
            heading = "start"
            continue
        if block is None:
            raise CheckError(f"{where}: unparsed line '{stripped}'")
        if line.startswith("Endpoint: "):
            block["end"] = line.split()[1]
            block["end_text"] = line
            heading = "end"
            continue
        if line.startswith(("Path Group: ", "Path Type: ")):
            heading = None
            continue
        if heading and line.startswith(" ") and stripped.startswith("(") and stripped.endswith(")"):
            block[f"{heading}_text"] += " " + stripped
            continue
        match = TOTAL.match(line)
        if match:
            value, label = float(match.group(1)), match.group(2).split(" (")[0]
            if label in block["totals"] and abs(abs(value) - abs(block["totals"][label])) > WINDOW_NS:
                raise CheckError(f"{where}: {label} differs from the one above")
            block["totals"].setdefault(label, value)
            if label == "slack":
                paths.append(finish_path(block, path))
                block = None
            continue
        match = ROW.match(line)
        if not match:
            raise CheckError(f"{where}: unparsed line '{stripped}'")
        delay, time, text = float(match.group(1)), float(match.group(2)), match.group(3)
        clock = CLOCK.match(text)
        if clock:
            block["clocks"].append((clock.group(1), clock.group(2), time, len(block["rows"])))
        elif not (text in LABELS or text.startswith(("input external delay", "output external delay", "clock uncertainty",
                                                     "library ", "max_delay", "min_delay")) or re.search(r" \(\S+\)$", text)):
            raise CheckError(f"{where}: unparsed line '{stripped}'")
        block["rows"].append((delay, time, text, "data arrival time" in block["totals"]))
    if block is not None:
        raise CheckError(f"{path}: the last path is cut short (no slack line)")
    if not paths:
        raise CheckError(f"{path}: no path")
    return paths


def finish_path(block, path):
    for label in ("data arrival time", "data required time", "slack"):
        if label not in block["totals"]:
            raise CheckError(f"{path}: a path from {block['start']} has no {label}")
    if "end" not in block:
        raise CheckError(f"{path}: a path from {block['start']} has no endpoint")
    if len(block["clocks"]) != 2:
        raise CheckError(f"{path}: a path from {block['start']} gives {len(block['clocks'])} clock edges, two expected")
    arriving = [row for row in block["rows"] if not row[3]]
    requiring = [row for row in block["rows"] if row[3]]
    pins = [text for _, _, text, _ in arriving if re.search(r" \(\S+\)$", text)]
    if not pins:
        raise CheckError(f"{path}: a path from {block['start']} has no data pins")
    external = [delay for delay, _, text, _ in block["rows"] if text.endswith("external delay")]
    uncertainty = [delay for delay, _, text, _ in requiring if text == "clock uncertainty"]
    library = [text for _, _, text, _ in requiring if text.startswith("library ")]
    if library:
        check = library[0].split()[1]
    elif "output port" in block["end_text"]:
        check = "output"
    else:
        raise CheckError(f"{path}: the path to {block['end']} names no check")
    if len(external) > 1 or len(uncertainty) > 1:
        raise CheckError(f"{path}: the path to {block['end']} is not one plain check")
    launch, capture = block["clocks"]
    return PathReport(
        start=block["start"],
        start_text=block["start_text"],
        end_text=block["end_text"],
        end=block["end"],
        end_pin=pins[-1].rsplit(" (", 1)[0],
        check=check,
        launch_clock=f"{launch[0]} {launch[1]}",
        launch_time=launch[2],
        capture_time=capture[2],
        external=external[0] if external else 0.0,
        uncertainty=uncertainty[0] if uncertainty else 0.0,
        arrival=block["totals"]["data arrival time"],
        required=block["totals"]["data required time"],
        slack=block["totals"]["slack"],
    )


# the figure of one path, and the window that the constraints give the board
def figure(target, path):
    port_text = path.end_text if target.way == "to" else path.start_text
    side = "output" if target.way == "to" else "input"
    if f"({side} port clocked by {target.clock})" not in port_text:
        raise CheckError(f"{target.name}: the path from {path.start} to {path.end} is not timed at an {side} against {target.clock}")
    if target.kind in ("valid", "held"):
        if path.check != "output":
            raise CheckError(f"{target.name}: the worst path ends in a {path.check} check, not at an output")
        value = path.arrival - path.launch_time
        window = path.capture_time - path.launch_time + path.external
    else:
        expected = ("setup", "recovery") if target.side == "max" else ("hold", "removal")
        if path.check not in expected:
            raise CheckError(f"{target.name}: the worst path ends in a {path.check} check")
        slack = path.slack + abs(path.uncertainty)
        if target.side == "max":
            window = path.capture_time - path.launch_time - path.external
        else:
            window = path.launch_time + path.external - path.capture_time
        value = window - slack
    if target.name == "spi_miso_valid" and path.launch_clock not in ("spi_sck' rise", "spi_sck fall"):
        raise CheckError(f"{target.name}: launched by {path.launch_clock}, not the falling SCK edge")
    return value, window


def check_path(target, path, mode, corner):
    sign = -1 if target.side == "min" else 1
    if abs(sign * (path.required - path.arrival) - path.slack) > WINDOW_NS:
        raise CheckError(f"{target.name} {mode} {corner}: slack {path.slack} is not required less arrival")
    value, window = figure(target, path)
    if abs(window - target.limit) > WINDOW_NS:
        raise CheckError(f"{target.name} {mode} {corner}: the constraints give the board {window:.6f} ns, "
                         f"not the specification's {target.limit} ns")
    return value


def measure(target, folder, mode, corner, slacks, failures):
    paths = parse_report(folder / f"{target.name}.rpt")
    ports = [pattern.replace("[*]", "[") for pattern in target.ports.split()]
    worst = None
    for path in paths:
        port = path.start if target.way == "from" else path.end
        if not any(port == prefix or (prefix.endswith("[") and port.startswith(prefix)) for prefix in ports):
            raise CheckError(f"{folder / (target.name + '.rpt')}: a path from {path.start} to {path.end} is not one of {target.name}'s")
        value = check_path(target, path, mode, corner)
        if worst is None or (value < worst[0] if target.at_least else value > worst[0]):
            worst = (value, path)
    value, path = worst

    # the same path in sign-off's own session
    key = (target.side, path.end_pin)
    if key not in slacks:
        failures.append(f"{target.name} {mode} {corner}: sign-off's facts hold no {target.side} slack at {path.end_pin}")
    else:
        recorded, start = slacks[key]
        same = path.start in (start, start.rsplit("/", 1)[0])
        if same and abs(recorded - path.slack) > AGREEMENT_NS:
            failures.append(f"{target.name} {mode} {corner}: slack {path.slack:.6f} ns here, {recorded:.6f} ns in sign-off's run")
        elif not same and recorded > path.slack + AGREEMENT_NS:
            failures.append(f"{target.name} {mode} {corner}: sign-off's worst slack at {path.end_pin} is {recorded:.6f} ns, "
                            f"above this path's {path.slack:.6f} ns")
    return value, path


def summarize(targets, sessions, signoff, modes, corners, failures):
    rows = []
    details = ["target\tmode\tcorner\tmeasured_ns\tslack_ns\tstart\tend"]
    slack_cache = {}
    for target in targets:
        worst = None
        for mode in target.modes:
            if mode not in modes:
                raise CheckError(f"{target.name}: sign-off has no mode {mode}")
            for corner in corners:
                folder = sessions / mode / corner
                if (mode, corner) not in slack_cache:
                    slack_cache[(mode, corner)] = signoff_slacks(signoff / "timing" / mode / corner / "sta.tsv")
                value, path = measure(target, folder, mode, corner, slack_cache[(mode, corner)], failures)
                details.append(f"{target.name}\t{mode}\t{corner}\t{value:.4f}\t{path.slack:.4f}\t{path.start}\t{path.end_pin}")
                if worst is None or (value < worst[0] if target.at_least else value > worst[0]):
                    worst = (value, mode, corner, path)
        value, mode, corner, path = worst
        beyond = value < target.limit if target.at_least else value > target.limit
        if beyond:
            failures.append(f"{target.name}: {value:.3f} ns in {mode} at {corner}, beyond the limit of "
                            f"{'at least' if target.at_least else 'at most'} {target.limit:g} ns")
        rows.append((target, value, mode, corner, path, beyond))
    return rows, details


def table(rows, corners, source):
    headings = ("Target", "Limit (ns)", "Measured (ns)", "Corner", "Mode", "Start", "End")
    lines = [[target.title, f"{'>=' if target.at_least else '<='} {target.limit:g}", f"{value:.3f}" + (" OVER" if beyond else ""),
              corner, mode, path.start, path.end_pin] for target, value, mode, corner, path, beyond in rows]
    widths = [max(len(row[column]) for row in [headings, *lines]) for column in range(len(headings))]
    text = [f"Board timing at the pads, worst of {', '.join(corners)}, from {source}", ""]
    for row in [headings, ["-" * width for width in widths], *lines]:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text += ["", "Each figure is in ns from the clock's edge at its pad, where the SDC defines the clock, with the board's "
             "driver and 10 pF load, 5% derates and propagated clocks as sign-off times them.", ""]
    text += [f"- {DEFINITIONS[kind]}" for kind in ("valid", "held", "setup", "hold")]
    text += ["- The select reaches the SPI registers only as their clear, so its figures are the clear's recovery and removal.",
             "- Clock uncertainty is sign-off's margin and is left out of the figures; the slack in figures.tsv keeps it."]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/bombarral"))
    parser.add_argument("--config", type=Path, default=Path("signoff/bombarral.toml"))
    parser.add_argument("--out", type=Path, default=Path("build/board_timing"))
    parser.add_argument("--reports", type=Path, help="read these session reports (MODE/CORNER/TARGET.rpt) instead of running openroad")
    parser.add_argument("--sessions-only", action="store_true")
    parser.add_argument("--commit", default="HEAD", help="the constraints are read as committed here")
    parser.add_argument("--views", type=Path, nargs="*", default=[], help="folders with kept copies of the run's libraries")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    root = Path.cwd().resolve()
    failures = []

    try:
        modes, corners = read_config(arguments.config)
        sessions = arguments.reports or arguments.out / "sessions"
        stage = (root / arguments.out / "constraints_root").resolve()
        stage_constraints(root, arguments.commit, stage)
        inputs_of_run = run_inputs(arguments.signoff)
        check_inputs(stage, inputs_of_run, modes, arguments.commit)
        used = sorted({mode for target in TARGETS for mode in target.modes})

        if arguments.reports is None:
            (sessions / "done").unlink(missing_ok=True)
            jobs = []
            with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                for mode in used:
                    chosen = [target for target in TARGETS if mode in target.modes]
                    for corner in corners:
                        jobs.append(pool.submit(run_session, root, stage, (root / sessions).resolve(), arguments.signoff.resolve(),
                                                inputs_of_run, arguments.views,
                                                mode, corner, modes[mode], chosen, arguments.timeout))
            errors = [str(job.exception()) for job in jobs if job.exception()]
            if errors:
                raise CheckError("; ".join(errors))
            (sessions / "done").write_text("")
        if arguments.sessions_only:
            return 0

        # the constraints as read must be sign-off's own
        for mode in used:
            for corner in corners:
                ours = constraint_lines(sessions / mode / corner / "effective.sdc")
                theirs = constraint_lines(arguments.signoff / "timing" / mode / corner / "effective.sdc")
                if ours != theirs:
                    extra = len(set(ours) ^ set(theirs))
                    failures.append(f"{mode} {corner}: the constraints as read differ from sign-off's in {extra} lines")

        rows, details = summarize(TARGETS, sessions, arguments.signoff, modes, corners, failures)
    except CheckError as error:
        print(f"FAIL board timing: {error}")
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    report = table(rows, corners, f"OpenSTA sessions on sign-off's layout and SPEF in {arguments.signoff}, reports in {sessions}")
    (arguments.out / "board_timing.txt").write_text(report)
    (arguments.out / "figures.tsv").write_text("\n".join(details) + "\n")
    print(report, end="")
    for failure in failures:
        print(f"FAIL board timing: {failure}")
    if failures:
        return 1
    print(f"board timing: {len(rows)} figures within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
