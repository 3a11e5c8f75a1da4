#!/usr/bin/env python3
"""Print the fields of a design file that the flow reads, for its stamps.

The flow reads the RTL file list, the top, the clocks, the reset, the
macros, the platform and the flow section. The bench, the specification,
the model, the goal and the lineage are read by the sign-off alone, so a
change there redoes no stage of the flow.
"""
import json
import sys

FLOW_FIELDS = ("top", "files", "inc", "clocks", "reset", "macros", "platform", "flow")

if len(sys.argv) != 2:
    sys.exit("usage: flow_fields.py DESIGN_JSON")
with open(sys.argv[1]) as handle:
    design = json.load(handle)
missing = [field for field in FLOW_FIELDS if field not in design]
if missing:
    sys.exit(f"{sys.argv[1]} has no {', '.join(missing)}")
print(json.dumps({field: design[field] for field in FLOW_FIELDS}, sort_keys=True))
