#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from ir_files import RAILS, Unusable, read_cells, run_text, supply_volts

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import mlse  # noqa: E402

# the enable of each SRAM port in the kit's views
PORTS = {"fakeram_256x64": [("ce_in", "read or write"), ("we_in", "write")],
         "fakeram7_256x32": [("ce_in", "read or write"), ("we_in", "write")],
         "fakeregfile_128x64": [("wen_in", "write port"), ("ren_in", "read port")]}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
WINDOW = re.compile(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)")


def report(run):
    path = Path(run) / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError):
        raise Unusable(f"no readable {path}") from None


def figure(data, name, run):
    try:
        return float(data["figures"][name])
    except (KeyError, TypeError, ValueError):
        raise Unusable(f"{run}/report.json has no figure {name}") from None


def counted(run):
    """(from, to, length of the run) in ns over which the power check counted activity, or None for the whole run."""
    notes = report(run).get("checks", {}).get("power", {}).get("notes", [])
    for note in notes:
        if match := WINDOW.search(note):
            return tuple(float(value) for value in match.groups())
    return None


def activities(run, wanted):
    """{pin: (toggles per second, share of time high)} of the pins wanted, from a sign-off run's activity file."""
    path = Path(run) / "activity" / "activity.tcl"
    if not path.is_file():
        raise Unusable(f"no activity file {path}")
    found = {}
    with open(path) as stream:
        for line in stream:
            match = ACTIVITY.match(line.strip())
            if match:
                pin = match[1].replace("\\", "")
                if wanted(pin):
                    found[pin] = (float(match[2]), float(match[3]))
    return found


def rail_power(run, net):
    path = Path(run) / "ir" / f"{net}.log"
    try:
        match = re.search(r"Total power\s*:\s*(\S+) W", path.read_text())
    except OSError:
        match = None
    if not match:
        raise Unusable(f"{path} states no total power")
    return float(match[1])


def case_words(folder):
    folder = Path(folder)
    try:
        beats = [mlse.Beat.unpack(int(line, 16)) for line in (folder / "in.hex").read_text().splitlines()
                 if line.strip() and not line.startswith("//")]
        config = [int(line, 16) for line in (folder / "cfg.hex").read_text().splitlines()
                  if line.strip() and not line.startswith("//")]
    except (OSError, ValueError):
        raise Unusable(f"no readable case in {folder}") from None
    if not beats or len(config) < 4:
        raise Unusable(f"the case in {folder} is empty")
    lane_a = [sample for beat in beats for sample in beat.lane_a]
    lane_b = [sample for beat in beats for sample in beat.lane_b]
    steps = len(lane_a) - 1
    flips = sum(1 for lane in (lane_a, lane_b) for one, two in zip(lane, lane[1:]) if {one, two} == {-32, 31})
    repeated = sum(1 for one, two in zip(beats, beats[1:]) if one.lane_a == two.lane_a and one.lane_b == two.lane_b)
    # a 6-bit sample and its bitwise inverse add up to -1
    inverted = sum(1 for one, two in zip(beats, beats[1:])
                   if all(x + y == -1 for x, y in zip(one.lane_a + one.lane_b, two.lane_a + two.lane_b)))
    return [f"case {folder}: {len(beats)} beats, {len(lane_a)} pairs, {config[1]} tap set, deskew {config[2]} and {config[3]}",
            f"samples: lane a {', '.join(map(str, lane_a[:10]))} ..., lane b {', '.join(map(str, lane_b[:10]))} ...; "
            f"{100 * flips / (2 * steps):.1f}% of steps swing from one extreme to the other",
            f"beats: {inverted} of {len(beats) - 1} invert every sample bit of the word before them, "
            f"{repeated} repeat it"]


def main():
    parser = argparse.ArgumentParser(description="the power-virus load as the sign-off runs ran it")
    parser.add_argument("--engine", required=True, help="the engine's sign-off folder")
    parser.add_argument("--cluster", required=True, help="the cluster's sign-off folder")
    parser.add_argument("--engine-cells", required=True, help="checks/layout_cells.tcl list of the engine")
    parser.add_argument("--limits", required=True, help="the engine's limits file, with its SRAM power")
    parser.add_argument("--case", required=True, help="the test case that the power run plays")
    parser.add_argument("--out", help="file for the report")
    arguments = parser.parse_args()
    try:
        lines = describe(arguments)
    except Unusable as error:
        print(f"FAIL virus_load: not read, {error}")
        return 1
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        Path(arguments.out).write_text(text)
    return 0


def describe(arguments):
    engine, cluster = report(arguments.engine), report(arguments.cluster)
    supply, corner = supply_volts(arguments.cluster)
    lines = ["power-virus load of the sign-off runs", ""]

    # the run
    runs = {}
    for level, run in (("mlse_engine", arguments.engine), ("mlse_cluster", arguments.cluster)):
        total = run_text(run, "power", "total")
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total)
        if not match:
            raise Unusable(f"{run}/report.json names no run in its power total")
        runs[level] = match[1]
        lines.append(f"{level}: {total}; annotated pins {run_text(run, 'power', 'annotated')}")
    if len(set(runs.values())) != 1:
        raise Unusable(f"the levels ran different workloads: {runs}")
    windows = {level: counted(run) for level, run in (("mlse_engine", arguments.engine), ("mlse_cluster", arguments.cluster))}
    if len(set(windows.values())) != 1:
        raise Unusable(f"the levels counted activity over different spans: {windows}")
    window = windows["mlse_cluster"]
    workload_ns = figure(cluster, "workload_ns", arguments.cluster)
    period = figure(cluster, "period_clk_ns", arguments.cluster)
    span = f"from {window[0]:g} to {window[1]:g} ns of the run's {window[2]:g}" if window else "over the whole run"
    lines.append(f"bench run {runs['mlse_cluster']}: activity counted {span}, {workload_ns:.1f} ns or "
                 f"{workload_ns / period:.0f} cycles of clk at {period:g} ns")
    lines += case_words(arguments.case)
    feed = activities(arguments.cluster, lambda pin: re.fullmatch(r"feed_lane_[ab]\[\d+\]", pin) is not None)
    if not feed:
        raise Unusable("the cluster's activity file has no feed_lane pin")
    toggles = [rate * workload_ns * 1e-9 for rate, _ in feed.values()]
    cycles = workload_ns / period
    lines.append(f"feed_lane pins in the cluster's activity: each toggles {min(toggles):.0f} to {max(toggles):.0f} times, "
                 f"{min(toggles) / cycles:.3f} to {max(toggles) / cycles:.3f} times a cycle")
    lines.append("")

    # SRAM enables
    cells = read_cells(arguments.engine_cells)
    srams = {name: master for name, (master, _) in cells.macros.items() if master in PORTS}
    if not srams:
        raise Unusable(f"{arguments.engine_cells} lists no SRAM")
    pins = {f"{name.replace('/', '.')}.{port}": (name, master, port, use)
            for name, master in srams.items() for port, use in PORTS[master]}
    found = activities(arguments.engine, lambda pin: pin in pins)
    missing = sorted(set(pins) - set(found))
    if missing:
        raise Unusable(f"the engine's activity file has no {missing[0]}")
    lines.append("SRAM enables in the engine's activity, share of the counted time with the enable high")
    rule = "{:<36} {:<20} {:<8} {:<14} {:>7}"
    lines.append(rule.format("macro", "master", "pin", "access", "share"))
    accesses = 0.0
    for pin, (name, master, port, use) in sorted(pins.items()):
        share = found[pin][1]
        lines.append(rule.format(name, master, port, use, f"{100 * share:.1f}%"))
        if port in ("ce_in", "wen_in", "ren_in"):
            accesses += share
    ports = sum(1 for pin in pins.values() if pin[2] in ("ce_in", "wen_in", "ren_in"))
    lines.append(f"accesses per cycle: {accesses:.2f} of the {ports} that the {len(srams)} SRAMs can make "
                 f"({100 * accesses / ports:.0f}%); sign-off counts every SRAM as accessed on every cycle")

    # SRAM power
    try:
        macro_mw = tomllib.loads(Path(arguments.limits).read_text())["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError):
        raise Unusable(f"{arguments.limits} gives no power.macro_mw") from None
    specified = sum(macro_mw.get(master, 0.0) for master in srams.values())
    instances = Path(arguments.engine) / "power" / "instances.tsv"
    liberty = 0.0
    try:
        with open(instances) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] in srams:
                    liberty += 1e3 * float(fields[5])
    except (OSError, ValueError, IndexError):
        raise Unusable(f"no readable {instances}") from None
    engine_mw = figure(engine, "power_mw", arguments.engine)
    macro_total = figure(engine, "macro_power_mw", arguments.engine)
    lines.append(f"engine: {engine_mw:.2f} mW = cells {engine_mw - macro_total:.2f} + SRAM clock pins in Liberty "
                 f"{liberty:.2f} + SRAM accesses as specified {specified:.2f} (every cycle)")
    if abs(liberty + specified - macro_total) > 0.05:
        lines.append(f"note: the engine's macro power {macro_total:.2f} mW is not the sum of the two SRAM figures")

    # cluster and rails
    cluster_mw = figure(cluster, "power_mw", arguments.cluster)
    blocks = figure(cluster, "macro_power_mw", arguments.cluster)
    lines.append(f"cluster: {cluster_mw:.2f} mW = engines {blocks:.2f} ({blocks / engine_mw:.0f} x {engine_mw:.2f}) "
                 f"+ the top's own cells {cluster_mw - blocks:.2f}")
    for net in RAILS:
        watts = rail_power(arguments.cluster, net)
        if abs(1e3 * watts - cluster_mw) > 0.01 * cluster_mw:
            raise Unusable(f"the {net} drop analysis ran at {1e3 * watts:.1f} mW, not at {cluster_mw:.1f} mW")
        lines.append(f"{net}: {cluster_mw / supply:.1f} mA at {supply:g} V ({corner}), the drop analysis at "
                     f"{1e3 * watts:.0f} mW; at 1.25 times the virus load {1.25 * cluster_mw:.1f} mW, "
                     f"{1.25 * cluster_mw / supply:.1f} mA")
    return lines


if __name__ == "__main__":
    sys.exit(main())
