# =============================================================================
# antenna_strict.py
# Judges the report of the stricter antenna deck on the chip's GDS
# =============================================================================
#
# The kit's antenna deck counts a net as protected when any diode joins it,
# even one that only a higher metal reaches. antenna_strict.sh derives, at
# run time, a deck in which a diode protects a net only at the levels where
# it is already joined, and runs it on the GDS. This script reads its report.
#
# Bars:
#   Ant.b and Ant.e (cumulative metal ratio): the deck's 200 with the 10%
#   that the sign-off tool's closing guide (section ihp-sg13g2) lets stand,
#   220, since the derived deck also counts diodes that the kit accepts.
#   Every other marker (polysilicon, contact, via ratios, diode size and
#   wells) fails at the deck's own value.
# A missing report, a marker of an unknown rule or a marker without its
# ratio fails.

import argparse
import re
import sys
import xml.etree.ElementTree as ET

METAL_KEYS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
BOX = re.compile(r"^polygon: \(([-\d.]+),([-\d.]+);")


def fail(message):
    print(f"ANTENNA STRICT FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--metal-limit", type=float, default=220.0)
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {args.report}: {error}")
    items = root.find("items")
    if items is None or root.find("categories") is None:
        fail(f"{args.report} has no categories or items section")

    worst = 0.0
    failures = []
    count = 0
    for item in items:
        count += 1
        category = (item.findtext("category") or "").strip("'")
        values = {}
        where = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = BOX.match(text)
            if match:
                where = f"({match.group(1)}, {match.group(2)})"
                continue
            fail(f"unparsed value in {category}: {text[:80]}")
        if where is None:
            fail(f"marker of {category} without a polygon")
        rule = re.match(r"^Ant\.([be])_(\w+)$", category)
        if rule and rule.group(2) in METAL_KEYS:
            key = METAL_KEYS[rule.group(2)]
            if key not in values:
                fail(f"marker of {category} at {where} without {key}")
            ratio = values[key]
            worst = max(worst, ratio)
            verdict = "ok  " if ratio <= args.metal_limit else "FAIL"
            print(f"  {verdict} {category:18s} {where:26s} ratio {ratio:8.1f}"
                  f" (limit {args.metal_limit:g})")
            if ratio > args.metal_limit:
                failures.append(category)
        elif re.match(r"^Ant\.[a-i](_\w+)?$", category):
            print(f"  FAIL {category:18s} {where:26s} at the deck's own value")
            failures.append(category)
        else:
            fail(f"marker of an unknown rule {category!r}")

    print(f"Markers: {count}; worst cumulative metal ratio {worst:.1f}")
    if failures:
        fail(f"{len(failures)} markers over their bar")
    print("ANTENNA STRICT PASS")


if __name__ == "__main__":
    main()
