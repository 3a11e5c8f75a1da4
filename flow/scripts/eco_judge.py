#!/usr/bin/env python3
# =============================================================================
# eco_judge.py
# Keep or drop an ECO round on the sign-off extraction
# =============================================================================
#
# Usage: eco_judge.py BEFORE_REPORT AFTER_REPORT
#        eco_judge.py --met SETUP_MARGIN HOLD_MARGIN REPORT
#
# Both reports come from signoff run --only parasitics,slack,electrical on
# the round's start and end databases. Exits 0 to keep the round, 1 to drop
# it, and 2 when a report cannot be read or lacks a figure or item. With
# --met it exits 0 when the round's start leaves the repair nothing to do
# (every setup and hold figure at its margin or above, every slack and
# electrical item passed), and 1 otherwise.

import json
import re
import sys

TOLERANCE_NS = 0.001


def fail(message):
    print(f"ECO JUDGE ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict):
        fail(f"{path}: no checks")
    for name in ("slack", "electrical"):
        if not isinstance(checks.get(name), dict) or not checks[name].get("items"):
            fail(f"{path}: no items of the {name} check")
    slacks = {name: value for name, value in report.get("figures", {}).items()
              if re.fullmatch(r"(setup|hold)_slack_[a-z]+_.+_ns", name)}
    if not slacks:
        fail(f"{path}: no setup or hold figure of a mode and corner")
    return report, slacks


def pins_over(item, path):
    match = re.match(r"(\d+) pins? over", item.get("text", ""))
    if not match:
        fail(f"{path}: cannot read {item.get('name')}: {item.get('text')!r}")
    return int(match.group(1))


def met(setup_margin, hold_margin, path):
    report, slacks = load(path)
    misses = []
    for name, value in sorted(slacks.items()):
        margin = setup_margin if name.startswith("setup") else hold_margin
        if value < margin:
            misses.append(f"{name} {value:.4f} ns, below {margin:.4f} ns")
    for check in ("slack", "electrical"):
        for item in report["checks"][check]["items"]:
            if item.get("status") != "pass":
                misses.append(f"{item.get('name')} {item.get('status')}: {item.get('text', '')}")
    for miss in misses:
        print(f"to repair: {miss}")
    if misses:
        print(f"ECO ROUND NEEDED: {len(misses)} figures or items to repair")
        sys.exit(1)
    print(f"ECO ROUND NOT NEEDED: every slack at its margin, {len(slacks)} figures, every item passed")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--met":
        try:
            setup_margin, hold_margin = float(sys.argv[2]), float(sys.argv[3])
        except ValueError:
            fail(f"margins must be numbers: {sys.argv[2:4]}")
        met(setup_margin, hold_margin, sys.argv[4])
        return
    if len(sys.argv) != 3:
        fail("usage: eco_judge.py BEFORE_REPORT AFTER_REPORT")
    before_path, after_path = sys.argv[1:]
    before, before_slacks = load(before_path)
    after, after_slacks = load(after_path)
    losses = []

    # Slack counts only below zero
    for name in sorted(set(before_slacks) | set(after_slacks)):
        if name not in before_slacks or name not in after_slacks:
            fail(f"{name} is in only one report")
        was = min(before_slacks[name], 0.0)
        now = min(after_slacks[name], 0.0)
        print(f"{name:44s} {before_slacks[name]:10.4f} {after_slacks[name]:10.4f}")
        if now < was - TOLERANCE_NS:
            losses.append(f"{name} {now:.4f} ns, was {was:.4f} ns")

    # Slack items such as recovery and removal, and electrical pin counts
    before_items = {item["name"]: item for item in before["checks"]["slack"]["items"]}
    for item in after["checks"]["slack"]["items"]:
        old = before_items.get(item["name"])
        if old is not None and old["status"] == "pass" and item["status"] != "pass":
            losses.append(f"{item['name']} failed: {item.get('text', '')}")

    before_items = {item["name"]: item for item in before["checks"]["electrical"]["items"]}
    for item in after["checks"]["electrical"]["items"]:
        if not re.match(r"(slew|capacitance|fanout)/", item["name"]):
            continue
        old = before_items.get(item["name"])
        if old is None:
            fail(f"{item['name']} is only in {after_path}")
        was, now = pins_over(old, before_path), pins_over(item, after_path)
        print(f"{item['name']:44s} {was:10d} {now:10d} pins over")
        if now > was:
            losses.append(f"{item['name']} {now} pins over, was {was}")

    if losses:
        for loss in losses:
            print(f"worse: {loss}")
        print(f"ECO JUDGE DROP: {len(losses)} figures worse on the extraction")
        sys.exit(1)
    print("ECO JUDGE KEEP: no figure worse on the extraction")


if __name__ == "__main__":
    main()
