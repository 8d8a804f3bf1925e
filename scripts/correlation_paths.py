#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# correlation_paths.py : path splits and tables of the correlation cases
# ------------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys

SYNTHESIZED = re.compile(r"^_\d+_$")
BUFFERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_dlyb")
TIME_LINE = re.compile(r"(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
EDGE_LINE = re.compile(r"(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)")
EXTERNAL_LINE = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\S\s+input external delay")


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Reading paths
# ------------------------------------------------------------------------------

def read_json(path):
    with open(path) as stream:
        text = "".join(line for line in stream if not line.startswith("["))
    if not text.strip():
        return None
    data = json.loads(text)
    checks = data.get("checks", [])
    return checks[0] if checks else None


# Times of the text report, in order, as (pin, time in ns). The first block
# is the launch side up to the data arrival, the second the capture clock.
# Clock edges and a port's external delay are kept apart.
def read_times(path):
    launch, capture, edges = [], [], []
    external = None
    side = launch
    with open(path) as stream:
        for line in stream:
            if "data arrival time" in line and side is launch:
                side = capture
                continue
            edge = EDGE_LINE.search(line)
            if edge:
                edges.append(float(edge.group(1)))
                continue
            delay = EXTERNAL_LINE.search(line)
            if delay and side is launch:
                external = (float(delay.group(1)), float(delay.group(2)))
                continue
            match = TIME_LINE.search(line)
            if match:
                side.append((match.group(3), float(match.group(1))))
    return launch, capture, edges, external


def is_repair_buffer(point):
    return point["cell"].startswith(BUFFERS) and not SYNTHESIZED.match(point["instance"])


# One path as a dict of its parts in ns, with the stages of its data path.
# A path from a register starts at its clock pin; one from a port starts at
# the port, whose arrival is the external delay on top of the reference
# clock arrival.
def split_path(json_path):
    check = read_json(json_path)
    if check is None:
        return None
    launch, capture, edges, external = read_times(json_path[:-5] + ".rpt")
    source_clock = check.get("source_clock_path", [])
    data = check["source_path"]
    target = check.get("target_clock_path", [])
    if source_clock:
        first = 0
    else:
        names = [pin for pin, _ in launch]
        if data[0]["pin"] not in names:
            fail(f"{json_path}: {data[0]['pin']} is not in the text report")
        first = names.index(data[0]["pin"])
    points = source_clock + data
    if len(launch) < first + len(points):
        fail(f"{json_path}: the text report has fewer points than the JSON")
    times = {}
    for offset, point in enumerate(points):
        pin, time = launch[first + offset]
        if pin != point["pin"]:
            fail(f"{json_path}: point {offset} is {point['pin']} in JSON and {pin} in text")
        times[offset] = time
    clock_count = len(source_clock)

    launch_latency = None
    if source_clock:
        if not edges:
            fail(f"{json_path}: no launch clock edge")
        launch_latency = times[clock_count - 1] - edges[0]
    capture_latency = None
    if len(edges) >= 2 and len(capture) >= len(target) > 0:
        capture_latency = capture[len(target) - 1][1] - edges[1]

    parts = {"clock_to_q": 0.0, "port": 0.0, "logic": 0.0, "buffers": 0.0, "wire": 0.0}
    stages = []
    previous = source_clock[-1] if source_clock else None
    previous_time = times[clock_count - 1] if source_clock else 0.0
    for offset, point in enumerate(data):
        time = times[clock_count + offset]
        delta = time - previous_time
        if previous is None:
            kind = "port"
        elif offset == 0:
            kind = "clock_to_q"
        elif point["instance"] and point["instance"] == previous["instance"]:
            kind = "buffers" if is_repair_buffer(point) else "logic"
        else:
            kind = "wire"
        parts[kind] += delta
        stages.append({"pin": point["pin"], "cell": point["cell"], "net": point.get("net", ""),
                       "kind": kind, "delay": delta, "x": point.get("x", 0) * 1e6,
                       "y": point.get("y", 0) * 1e6, "cap": point.get("capacitance", 0) * 1e15,
                       "slew": point.get("slew", 0) * 1e9})
        previous, previous_time = point, time

    arrival = times[clock_count + len(data) - 1]
    return {
        "start": check["startpoint"], "end": check["endpoint"], "group": check["path_group"],
        "launch_clock_pin": source_clock[-1]["pin"] if source_clock else check["startpoint"],
        "launch_latency": launch_latency, "capture_latency": capture_latency,
        "external": external, "arrival": arrival, "slack": check["slack"] * 1e9,
        "margin": check.get("margin", 0) * 1e9, "required": check["required_time"] * 1e9,
        "stages": stages, **parts,
    }


# ------------------------------------------------------------------------------
# Reference table
# ------------------------------------------------------------------------------

# Index, launch clock pin, endpoint, and the output pin of every logic cell
def reference(case):
    rows = []
    for path in sorted(glob.glob(os.path.join(case, "paths", "worst_*.json"))):
        index = os.path.basename(path)[6:8]
        split = split_path(path)
        if split is None:
            fail(f"{path} holds no path")
        through = [stage["pin"] for stage in split["stages"]
                   if stage["kind"] == "logic" and stage["pin"] != split["end"]]
        rows.append("\t".join([index, split["launch_clock_pin"], split["end"], *through]))
    if not rows:
        fail(f"no paths under {case}/paths")
    print(f"# written by scripts/correlation_paths.py reference from {case}")
    print("\n".join(rows))


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def read_summary(case):
    summary = {}
    with open(os.path.join(case, "summary.tsv")) as stream:
        for line in stream:
            key, _, value = line.rstrip("\n").partition("\t")
            summary[key] = value
    return summary


def paths_of(case, kind):
    found = {}
    for path in sorted(glob.glob(os.path.join(case, "paths", f"{kind}_*.json"))):
        index = os.path.basename(path)[len(kind) + 1:len(kind) + 3]
        found[index] = split_path(path)
    return found


def row(cells, widths):
    return "  ".join(str(cell).ljust(width) if n == 0 else str(cell).rjust(width)
                     for n, (cell, width) in enumerate(zip(cells, widths)))


def table(header, rows):
    widths = [max(len(str(line[n])) for line in [header] + rows) for n in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, row(header, widths), rule] + [row(line, widths) for line in rows] + [rule]
    return "\n".join(lines)


def short(name):
    return name.replace("$_DFFE_PN0P_", "").replace("$_DFF_PN0_", "")


def fmt(value):
    return "" if value is None else f"{value:.3f}"


# Slack per method, the split of the same path, and per-stage detail
def tables(out, cases, reference_case):
    lines = []
    summaries = {case: read_summary(os.path.join(out, case)) for case in cases}
    header = ["case", "database", "worst setup", "failing", "TNS setup", "worst max"]
    rows = []
    for case in cases:
        summary = summaries[case]
        rows.append([case, os.path.basename(summary["database"]), summary.get("worst_setup", ""),
                     summary.get("failing_setup", ""), summary.get("tns_setup", ""),
                     summary.get("worst_max_slow", "")])
    lines += ["Worst slack by case (ns)", "", table(header, rows), ""]

    reference = paths_of(os.path.join(out, reference_case), "worst")
    same = {case: paths_of(os.path.join(out, case), "same") for case in cases}
    worst = {case: paths_of(os.path.join(out, case), "worst") for case in cases}

    header = ["#", "endpoint"] + [f"{case}" for case in cases]
    rows = []
    for index, path in sorted(reference.items()):
        cells = [index, short(path["end"])]
        for case in cases:
            here = same[case].get(index) if case != reference_case else path
            end = worst[case].get(index) if case != reference_case else path
            text = fmt(here["slack"]) if here else "-"
            if end and (not here or abs(end["slack"] - here["slack"]) > 0.0005):
                text += f" ({fmt(end['slack'])})"
            cells.append(text)
        rows.append(cells)
    lines += ["Slack of the same path by case, worst path to the endpoint in parentheses where it differs",
              "", table(header, rows), ""]

    parts = ["launch_latency", "capture_latency", "clock_to_q", "logic", "buffers", "wire", "arrival", "slack"]
    for index, path in sorted(reference.items()):
        header = ["case"] + parts + ["stages"]
        rows = []
        for case in cases:
            here = same[case].get(index) if case != reference_case else path
            if here is None:
                rows.append([case] + ["-"] * (len(parts) + 1))
                continue
            rows.append([case] + [fmt(here[part]) for part in parts] + [len(here["stages"])])
        lines += [f"Path {index}: {short(path['start'])} to {short(path['end'])}", "", table(header, rows), ""]
    print("\n".join(lines))


# Per stage of one reference path: delay and driver load in every case
def stages(out, cases, reference_case, index):
    reference = split_path(os.path.join(out, reference_case, "paths", f"worst_{index}.json"))
    found = {}
    for case in cases:
        kind = "worst" if case == reference_case else "same"
        path = os.path.join(out, case, "paths", f"{kind}_{index}.json")
        found[case] = split_path(path) if os.path.exists(path) else None
    header = ["pin", "kind"] + [f"{case} ns" for case in cases] + [f"{case} fF" for case in cases]
    rows = []
    for stage in reference["stages"]:
        cells = [stage["pin"], stage["kind"]]
        loads = []
        for case in cases:
            match = None
            if found[case]:
                match = next((item for item in found[case]["stages"] if item["pin"] == stage["pin"]), None)
            cells.append(fmt(match["delay"]) if match else "-")
            loads.append(f"{match['cap']:.1f}" if match and match["cap"] else "")
        rows.append(cells + loads)
    print(f"Path {index}: {reference['start']} to {reference['end']}")
    print(table(header, rows))


# Nets of the data paths of a case, one a line
def nets(case):
    seen = []
    for path in sorted(glob.glob(os.path.join(case, "paths", "worst_*.json"))):
        split = split_path(path)
        for stage in split["stages"]:
            if stage["kind"] == "wire" and stage["net"] and stage["net"] not in seen:
                seen.append(stage["net"])
    print("\n".join(seen))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("reference")
    command.add_argument("case")
    command = commands.add_parser("nets")
    command.add_argument("case")
    command = commands.add_parser("tables")
    command.add_argument("out")
    command.add_argument("reference_case")
    command.add_argument("cases", nargs="*")
    command = commands.add_parser("stages")
    command.add_argument("out")
    command.add_argument("reference_case")
    command.add_argument("index")
    command.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    if arguments.command == "reference":
        reference(arguments.case)
    elif arguments.command == "nets":
        nets(arguments.case)
    elif arguments.command == "tables":
        tables(arguments.out, [arguments.reference_case] + arguments.cases, arguments.reference_case)
    else:
        stages(arguments.out, [arguments.reference_case] + arguments.cases, arguments.reference_case,
               arguments.index)


if __name__ == "__main__":
    main()
