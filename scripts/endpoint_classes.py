#!/usr/bin/env python3
# =============================================================================
# endpoint_classes.py
# Failing setup endpoints sorted by cause
# =============================================================================

import argparse
import re
import sys
from collections import OrderedDict

# Classes by start and end point, first match wins
CLASSES = [
    ("grid add", r"core\.detect\.(grid_bank\d\.read_data|bank_read_data|power)\[",
     r"core\.detect\.(candidate_key|write_clamped|write_sum|write_carry|grid_bank\d\.macro)"),
    ("detection compare", r"core\.detect\.(candidate_key|write_sum|write_carry)",
     r"core\.detect\.(semi_value|semi_output|semi_index)"),
    ("detection squares", None, r"core\.detect\.lane_squares"),
    ("lane multipliers", r"core\.engine\.lane\d\.multiply\.", None),
    ("lane multipliers", None, r"core\.engine\.lane\d\.multiply\."),
    ("product multiplier", r"core\.engine\.product\.multiply\.", None),
    ("product multiplier", None, r"core\.engine\.product\.multiply\."),
    ("lane add", None, r"core\.engine\.lane\d\.(high|low)\["),
    ("crossbar", r"core\.engine\.(crossbar_bank|bank_read_data|bank_write_data|bank_read_address|bank_write_address)", None),
    ("crossbar", None, r"core\.engine\.(crossbar_bank|bank_read_data|bank_write_data|bank_read_address|bank_write_address)"),
]
MACRO = re.compile(r"^(core\.[\w.]+\.macro)/")

PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
NET_LINE = re.compile(r"^\s+(\S+)\s+\(net\)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack\s+\((VIOLATED|MET)\)")


def fail(message):
    print(f"ENDPOINT CLASSES FAIL: {message}")
    sys.exit(1)


def cell_kind(instance, cell):
    """Logic from synthesis, buffers from repair, or a hold delay."""
    if instance.startswith("hold") or "dlygate" in cell:
        return "hold"
    if re.match(r"^_\d+_$", instance) or "." in instance:
        return "logic"
    return "buffers"


def parse(path):
    """One record for each path: start, end, slack, logic and wire delay, nets."""
    paths = []
    record = None
    in_data = False
    previous_instance = None
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text:
        if line.startswith("Startpoint:"):
            record = {"start": line.split()[1], "end": None, "slack": None,
                      "logic": 0.0, "buffers": 0.0, "hold": 0.0, "wire": 0.0, "nets": set(), "pins": [],
                      "arrived": False}
            in_data = False
            previous_instance = None
            continue
        if record is None:
            continue
        if line.startswith("Endpoint:"):
            record["end"] = line.split()[1]
            continue
        if line.startswith("-----") and not record["pins"] and not record["arrived"]:
            in_data = True
            continue
        if "data arrival time" in line:
            record["arrived"] = True
            in_data = False
            continue
        match = SLACK_LINE.match(line)
        if match:
            record["slack"] = float(match.group(1))
            paths.append(record)
            record = None
            continue
        if not in_data:
            continue
        match = NET_LINE.match(line)
        if match:
            record["nets"].add(match.group(1))
            continue
        match = PIN_LINE.match(line)
        if match:
            increment = float(match.group(1))
            pin = match.group(3)
            instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
            record["pins"].append(pin)
            if previous_instance is not None and instance == previous_instance:
                record[cell_kind(instance, match.group(4))] += increment
            else:
                record["wire"] += increment
            previous_instance = instance
    if record is not None:
        fail(f"{path}: the last path has no slack line")
    return paths


def classify(record, detoured):
    start, end = record["start"], record["end"]
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    first = record["pins"][0] if record["pins"] else start
    match = MACRO.match(first)
    if match:
        return f"from {match.group(1)}"
    last = record["pins"][-1] if record["pins"] else end
    match = MACRO.match(last)
    if match:
        return f"into {match.group(1)}"
    if record["nets"] & detoured:
        return "through a detoured net"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_checks -format full -fields {input_pins net} of the failing endpoints")
    parser.add_argument("--detours", help="detour report of scripts/route_detour.tcl")
    arguments = parser.parse_args()

    detoured = set()
    if arguments.detours:
        try:
            lines = open(arguments.detours).read().splitlines()
        except OSError as error:
            fail(f"cannot read {arguments.detours}: {error}")
        counted = [line for line in lines if re.match(r"^Detoured\s+\d+ nets", line)]
        if len(counted) != 1 or "Every detoured net by ratio, lengths in um" not in lines:
            fail(f"{arguments.detours} has no count or list of detoured nets")
        listing = lines.index("Every detoured net by ratio, lengths in um") + 3
        for line in lines[listing:]:
            if not line.strip():
                break
            detoured.add(line.split()[0])
        if len(detoured) != int(counted[0].split()[1]):
            fail(f"{arguments.detours} counts {counted[0].split()[1]} detoured nets and lists {len(detoured)}")

    paths = parse(arguments.report)
    if not paths and "No paths found." not in open(arguments.report).read():
        fail(f"{arguments.report} holds neither a path nor the timer's 'No paths found.'")
    starts = sum(1 for line in open(arguments.report) if line.startswith("Startpoint:"))
    if starts != len(paths):
        fail(f"{starts} paths in the report, {len(paths)} parsed")
    for record in paths:
        if record["end"] is None or not record["pins"]:
            fail(f"path to {record['end']} from {record['start']} has no data path")

    classes = OrderedDict()
    for record in paths:
        name = classify(record, detoured)
        entry = classes.setdefault(name, {"count": 0, "worst": 0.0, "tns": 0.0, "logic": 0.0, "buffers": 0.0,
                                          "hold": 0.0, "wire": 0.0, "detoured": 0})
        entry["count"] += 1
        entry["worst"] = min(entry["worst"], record["slack"])
        entry["tns"] += min(record["slack"], 0.0)
        for kind in ("logic", "buffers", "hold", "wire"):
            entry[kind] += record[kind]
        entry["detoured"] += 1 if record["nets"] & detoured else 0

    print(f"{len(paths)} failing endpoints in {arguments.report}, {len(detoured)} detoured nets listed")
    # Shares of the data path's delay, from the clock pin of the start to
    # the end point: synthesized cells, repair buffers, hold delay cells and
    # interconnect
    print(f"{'class':48} {'endpoints':>9} {'worst ns':>9} {'tns ns':>9} {'logic %':>8} {'buffers %':>9} "
          f"{'hold %':>7} {'wire %':>7} {'detoured':>8}")
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
        total = sum(entry[kind] for kind in ("logic", "buffers", "hold", "wire"))
        share = {kind: 100.0 * entry[kind] / total if total > 0 else 0.0 for kind in ("logic", "buffers", "hold", "wire")}
        print(f"{name:48} {entry['count']:>9} {entry['worst']:>9.3f} {entry['tns']:>9.2f} {share['logic']:>8.0f} "
              f"{share['buffers']:>9.0f} {share['hold']:>7.0f} {share['wire']:>7.0f} {entry['detoured']:>8}")

if __name__ == "__main__":
    main()
