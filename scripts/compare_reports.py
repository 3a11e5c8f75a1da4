#!/usr/bin/env python3
# =============================================================================
# compare_reports.py
# Compare the figures and check verdicts of two sign-off reports
# =============================================================================
#
# Usage: compare_reports.py REPORT_A REPORT_B [--tolerance FRACTION]
#
# Prints every check whose status differs and every figure whose value
# differs by more than the tolerance (relative, default 0), then a count.
# Exits 0 when the two reports agree, 1 when they differ, and 2 when a
# report cannot be read or lacks its "checks" or "figures" section.

import argparse
import json
import sys


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"COMPARE ERROR: {path}: {error}")
        sys.exit(2)
    for section in ("checks", "figures"):
        if not isinstance(report.get(section), dict) or not report[section]:
            print(f"COMPARE ERROR: {path}: no '{section}' section")
            sys.exit(2)
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tolerance", type=float, default=0.0)
    args = parser.parse_args()

    first, second = load(args.first), load(args.second)
    differences = 0

    for name in sorted(set(first["checks"]) | set(second["checks"])):
        a = first["checks"].get(name, {}).get("status", "missing")
        b = second["checks"].get(name, {}).get("status", "missing")
        if a != b:
            print(f"check   {name:40s} {a:>14s} {b:>14s}")
            differences += 1

    same = 0
    for name in sorted(set(first["figures"]) | set(second["figures"])):
        a = first["figures"].get(name)
        b = second["figures"].get(name)
        if isinstance(a, (int, float)) and isinstance(b, (int, float)):
            scale = max(abs(a), abs(b))
            if a == b or (scale > 0 and abs(a - b) <= args.tolerance * scale):
                same += 1
                continue
            print(f"figure  {name:40s} {a:14.6g} {b:14.6g}")
        elif a == b:
            same += 1
            continue
        else:
            print(f"figure  {name:40s} {str(a):>14s} {str(b):>14s}")
        differences += 1

    verdict = "AGREE" if differences == 0 else "DIFFER"
    print(f"COMPARE {verdict}: {differences} differences, {same} figures equal")
    sys.exit(0 if differences == 0 else 1)


if __name__ == "__main__":
    main()
