# =============================================================================
# topmetal2_check.py
# The kit's recommended rule TM2.bR, measured on the chip's GDS
# =============================================================================
#
# TM2.bR: the space beside a TopMetal2 line wider than 5.0 um, over a
# parallel run of more than 50.0 um, is at least 5.0 um. The sign-off's DRC
# does not report it. The kit's own deck derives the wide parts of
# TopMetal2 and checks the separation between TopMetal2 and those parts;
# under KLayout 0.30.8 that two-layer check gives no marker for two wide
# lines facing each other (two 10 um lines 3 um apart over 200 um give
# none), which is the case of the core ring. This script therefore measures
# the rule itself:
#   1. TopMetal2 drawing, less the inductor layer as in the kit's deck, is
#      flattened and merged.
#   2. Its wide parts are what survives shrinking by half the width bar and
#      growing back, so a line of exactly 5.0 um is not wide.
#   3. Every space or notch of TopMetal2 under 5.0 um whose edges project
#      onto each other by more than 50.0 um (projection metrics, the kit's
#      run length) is a marker if either of its edges lies on a wide part.
# The three values are read from the kit's rule table. Every marker fails,
# with its position, space and run. A missing GDS, top cell, rule value or
# TopMetal2 shape fails.
#
# Run with $PYTHON_EXE (the KLayout module):
#   $PYTHON_EXE scripts/topmetal2_check.py build/final/teesta_acq.gds

import argparse
import json
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"


def fail(message):
    print(f"TOPMETAL2 CHECK FAIL: {message}")
    sys.exit(1)


def rule_values():
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), RULES)
    try:
        with open(path) as handle:
            rules = json.load(handle)["drc_rules"]
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read TM2_bR, TM2_bR_w and TM2_bR_cr from {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="teesta_acq")
    args = parser.parse_args()

    space, width, run = rule_values()

    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for index, info in enumerate((TOPMETAL2, INDUCTOR)):
        options.layer_map.map(db.LayerInfo(*info), index)
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(args.gds, options)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")

    def region(info):
        index = layout.find_layer(db.LayerInfo(*info))
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(TOPMETAL2) - region(INDUCTOR)
    metal.merge()
    if metal.is_empty():
        fail(f"no TopMetal2 shape in {args.top}")
    dbu = layout.dbu
    half = round(width / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(round(space / dbu), False, db.Metrics.Projection, None,
                              round(run / dbu) + 1, None)
    wide_edges = wide.edges()

    markers = []
    for pair in pairs.each():
        on_wide = any(not db.Edges([edge]).interacting(wide_edges).is_empty()
                      for edge in (pair.first, pair.second))
        if on_wide:
            box = pair.bbox()
            length = max(pair.first.length(), pair.second.length()) * dbu
            markers.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu, length))

    print(f"TopMetal2 in {args.top}: {metal.count()} merged shapes, {wide.count()} wide parts "
          f"(wider than {width} um), {pairs.count()} spaces under {space} um over a run of more "
          f"than {run} um")
    for x, y, distance, length in markers:
        print(f"  TM2.bR at ({x:.2f}, {y:.2f}): space {distance:.3f} um over {length:.1f} um")
    if markers:
        fail(f"{len(markers)} markers of TM2.bR (space {space} um beside a line wider than "
             f"{width} um over a run of more than {run} um)")
    print(f"TOPMETAL2 CHECK PASS: 0 markers of TM2.bR (space {space} um beside a line wider "
          f"than {width} um over a run of more than {run} um)")


if __name__ == "__main__":
    main()
