# =============================================================================
# image.py
# Annotated layout picture of a stage DEF with KLayout
# =============================================================================

import glob
import os
import re

import pya

platform  = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_lefs = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    platform + "/lef/sg13g2_io.lef",
    platform + "/lef/bondpad_70x70.lef",
] + sorted(glob.glob(sram_lefs + "/RM_IHPSG13_*_256x*_c2_bm_bist.lef"))

mode   = globals().get("mode", "routed")
target = globals().get("target", "klayout")
if mode not in ("routed", "units"):
    raise SystemExit("image.py: mode must be routed or units, not " + mode)

# -----------------------------------------------------------------------------
# Masters from the LEF files
# -----------------------------------------------------------------------------

master_class = {}
master_size  = {}
for lef in lef_files:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and words[:1] == ["CLASS"]:
            master_class[name] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[:1] == ["SIZE"]:
            master_size[name] = (float(words[1]), float(words[3]))

# -----------------------------------------------------------------------------
# Components, pins, nets and regions from the DEF
# -----------------------------------------------------------------------------

def statements(handle):
    text = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            return
        text.extend(words)
        if words[-1] == ";":
            yield text
            text = []


def connections(words):
    pairs = []
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        pairs.append((words[index + 1], words[index + 2]))
        index += 4
    return pairs


def wire_points(words):
    segments = []
    points = []
    index = words.index("ROUTED") + 1 if "ROUTED" in words else len(words)
    while index < len(words):
        word = words[index]
        if word in ("NEW", "+", ";"):
            if len(points) >= 2:
                segments.append(points)
            points = []
        if word == "RECT":
            index = words.index(")", index)
        elif word == "(":
            x, y = words[index + 1], words[index + 2]
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            index = words.index(")", index)
        index += 1
    return segments


trunk_pattern = re.compile(r"clock_trunk_net_\d+$")
components = {}
pin_of_net = {}
net_terms  = {}
net_use    = {}
net_wires  = {}
regions    = {}
with open(definput) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "UNITS":
            dbu_per_micron = float(words[3])
        elif words[0] == "DIEAREA":
            die = pya.DBox(float(words[2]), float(words[3]), float(words[6]), float(words[7]))
        elif words[0] == "REGIONS":
            for words in statements(handle):
                values = [float(word) for word in words if word.lstrip("-").isdigit()]
                regions[words[1]] = [pya.DBox(*values[index:index + 4]) for index in range(0, len(values), 4)]
        elif words[0] == "COMPONENTS":
            for words in statements(handle):
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
                        components[words[1]] = (words[2], x, y, orient)
        elif words[0] == "PINS":
            for words in statements(handle):
                pin_of_net[words[words.index("NET") + 1]] = words[1]
        elif words[0] in ("SPECIALNETS", "NETS"):
            for words in statements(handle):
                net_terms[words[1]] = connections(words)
                net_use[words[1]] = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                if trunk_pattern.match(words[1]):
                    net_wires[words[1]] = wire_points(words)

die = pya.DBox(die.left / dbu_per_micron, die.bottom / dbu_per_micron,
               die.right / dbu_per_micron, die.top / dbu_per_micron)


def placed_box(name):
    master, x, y, orient = components[name]
    size = master_size[master]
    if orient in ("E", "W", "FE", "FW"):
        size = (size[1], size[0])
    x /= dbu_per_micron
    y /= dbu_per_micron
    return pya.DBox(x, y, x + size[0], y + size[1])


macros = sorted(name for name, item in components.items() if master_class.get(item[0]) == "BLOCK")
pads   = sorted(name for name, item in components.items()
                if master_class.get(item[0], "").startswith("PAD") and master_class[item[0]] != "PAD SPACER")
covers = [name for name, item in components.items() if master_class.get(item[0]) == "COVER"]

spare_pattern = re.compile(r"spare_(\d{3})_[a-z0-9]+_\d+$")
spare_clusters = {}
for name in components:
    match = spare_pattern.match(name)
    if match:
        spare_clusters.setdefault(match.group(1), []).append(name)

# -----------------------------------------------------------------------------
# Pad ports
# -----------------------------------------------------------------------------

# Supply pads have no pad pin of their own in the DEF, so a pad without one
# takes the net of the bond pad that abuts it
net_of_term = {}
for net, terms in net_terms.items():
    for instance, pin in terms:
        net_of_term[(instance, pin)] = net

pad_port = {}
for pad in pads:
    net = net_of_term.get((pad, "pad"))
    if net is None:
        box = placed_box(pad)
        for cover in covers:
            if placed_box(cover).touches(box):
                net = net_of_term.get((cover, "pad"))
    pad_port[pad] = pin_of_net.get(net, net or "?")

# -----------------------------------------------------------------------------
# Clock trunk
# -----------------------------------------------------------------------------

# The pad's core side net joins the trunk nets in case it is not one of them
clock_pad = next((pad for pad, port in pad_port.items() if port == "clk"), None)
trunk_nets = sorted(net_wires, key=lambda net: (len(net), net))
for net, terms in net_terms.items():
    if net in trunk_nets or net == net_of_term.get((clock_pad, "pad")):
        continue
    if any(instance == clock_pad for instance, _ in terms):
        trunk_nets.append(net)
        net_wires[net] = []
trunk_segments = [segment for net in trunk_nets for segment in net_wires[net]]

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = platform + "/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_cell_outlines = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_routing = mode == "routed"
options.lefdef_config.produce_special_routing = mode == "routed"
options.lefdef_config.produce_via_geometry = mode == "routed"

view = pya.LayoutView()
view.load_layout(definput, options, True)
view.load_layer_props(platform + "/sg13g2.lyp")
layout = view.active_cellview().layout()
top = view.active_cellview().cell

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")

# -----------------------------------------------------------------------------
# Subdued routing
# -----------------------------------------------------------------------------

def dimmed(color, share):
    return (int(((color >> 16) & 255) * share) << 16) | (int(((color >> 8) & 255) * share) << 8) \
        | int((color & 255) * share)


layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if mode == "routed":
        node.fill_color  = dimmed(node.eff_fill_color(True), 0.25)
        node.frame_color = dimmed(node.eff_frame_color(True), 0.25)
    else:
        node.visible = False
    layer.next()

# -----------------------------------------------------------------------------
# Marks
# -----------------------------------------------------------------------------

def mark_layer(name, number, color, fill, line_width=1):
    index = layout.layer(number, 0, name)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if fill else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
    return top.shapes(index)


def label(shapes, text, x, y, size, vertical=False, halign=1, plate=None):
    shape = pya.DText(text, pya.DTrans(pya.DTrans.R90 if vertical else pya.DTrans.R0, pya.DVector(x, y)))
    shape.size = size
    shape.font = 2
    shape.halign = halign
    shape.valign = 1
    shapes.insert(shape)
    if plate is not None:
        length = len(text) * size * text_advance + size / 2
        left = x - size / 4 - length / 2 * halign
        plate.insert(pya.DBox(left, y - size * 0.8, left + length, y + size * 0.8))


text_size = die.width() / 130

# Width of one character of the stroke font, as a share of its height
text_advance = 0.8

# -----------------------------------------------------------------------------
# Cells by unit
# -----------------------------------------------------------------------------

# Registers carry their unit in their name. Each unnamed gate takes the unit
# of most of its named neighbours over signal nets of at most 40 cells,
# repeated until nothing changes, as fences.tcl assigns them.
units = [
    ("engine",    "engine",        0xff8c1a),
    ("detect",    "detection",     0x3ccf4e),
    ("sequencer", "sequencer",     0xd04ce0),
    ("capture",   "capture",       0x3b82f6),
    ("registers", "register file", 0xf2e02a),
    ("spi",       "SPI",           0xff8fd0),
    ("",          "rest",          0x8a8a8a),
]
unit_notes = [
    "Registers take the unit in their instance name, other cells the unit of most of their",
    "named neighbours. The rest are the sample receiver, clocks and unassigned cells.",
]

if mode == "units":
    spares = set(name for members in spare_clusters.values() for name in members)
    cells = [name for name, item in components.items()
             if master_class.get(item[0]) == "CORE" and name not in spares]
    unit_of = {}
    for name in cells:
        parts = name.split(".")
        if parts[0] == "core" and len(parts) >= 3:
            unit_of[name] = parts[1]

    cell_nets = {}
    for net, terms in net_terms.items():
        if net_use[net] != "SIGNAL" or len(terms) > 40:
            continue
        for instance, _ in terms:
            cell_nets.setdefault(instance, []).append(net)

    for _ in range(20):
        found = {}
        for name in cells:
            if name in unit_of:
                continue
            votes = {}
            for net in cell_nets.get(name, []):
                for instance, _ in net_terms[net]:
                    if instance in unit_of:
                        votes[unit_of[instance]] = votes.get(unit_of[instance], 0) + 1
            if votes:
                found[name] = max(votes, key=votes.get)
        if not found:
            break
        unit_of.update(found)

    known = [key for key, _, _ in units if key]
    unit_shapes = {}
    for key, name, color in reversed(units):
        unit_shapes[key] = mark_layer("unit " + name, 1100 + len(unit_shapes), color, True)
    counts = {}
    for name in cells:
        key = unit_of.get(name, "")
        key = key if key in known else ""
        counts[key] = counts.get(key, 0) + 1
        unit_shapes[key].insert(placed_box(name))

    pad_outline = mark_layer("pad", 1010, 0x606060, False)
    pad_outline.insert(die)
    for pad in pads:
        pad_outline.insert(placed_box(pad))

# -----------------------------------------------------------------------------
# Spare clusters
# -----------------------------------------------------------------------------

# A cluster is one row high, under two pixels at this scale, so its box is
# grown by 8 um. The layer goes in ahead of the label plate to keep macro
# names readable where a box reaches a macro.
spare_mark = mark_layer("spare cluster", 1008, 0xa6ff00, True)
spare_margin = 8.0
for cluster in sorted(spare_clusters):
    box = pya.DBox()
    for name in spare_clusters[cluster]:
        box += placed_box(name)
    spare_mark.insert(box.enlarged(spare_margin, spare_margin))

# -----------------------------------------------------------------------------
# Clock trunk, fence, macros and pads
# -----------------------------------------------------------------------------

plate = mark_layer("label plate", 1002, 0x000000, True)

trunk = mark_layer("clock trunk", 1004, 0xff2d2d, True)
trunk_width = die.width() / 400
for segment in trunk_segments:
    points = [pya.DPoint(x / dbu_per_micron, y / dbu_per_micron) for x, y in segment]
    trunk.insert(pya.DPath(points, trunk_width, trunk_width / 2, trunk_width / 2))

fence = mark_layer("fence", 1003, 0x22e5ff, False, 3)
for name, boxes in regions.items():
    for box in boxes:
        box = box * (1 / dbu_per_micron)
        fence.insert(box)
        label(fence, name, box.left + text_size, box.bottom + text_size, text_size, halign=0, plate=plate)

macro_outline = mark_layer("macro", 1001, 0xffffff, False, 2)
for name in macros:
    box = placed_box(name)
    macro_outline.insert(box)
    parts = name.split(".")
    lines = [".".join(parts[:-2]) + ".", ".".join(parts[-2:])]
    size = min(text_size, 0.85 * box.width() / (max(len(line) for line in lines) * text_advance))
    label(macro_outline, lines[0], box.center().x, box.center().y + size * 0.8, size, plate=plate)
    label(macro_outline, lines[1], box.center().x, box.center().y - size * 0.8, size, plate=plate)

signal_text = mark_layer("signal pad", 1005, 0xffe14d, False)
supply_text = mark_layer("supply pad", 1006, 0xb0b0b0, False)
for pad in pads:
    box = placed_box(pad)
    port = pad_port[pad]
    shapes = supply_text if master_class[components[pad][0]] == "PAD POWER" else signal_text
    label(shapes, port, box.center().x, box.center().y, text_size * 0.85, vertical=box.height() > box.width())

# -----------------------------------------------------------------------------
# Title and legend
# -----------------------------------------------------------------------------

notes = mark_layer("notes", 1007, 0xffffff, False)
title = "%s  %s  (drawn by make %s from flow/scripts/image.py)" % (design, definput, target)
label(notes, title, die.left, die.top + 2 * text_size, text_size * 1.1, halign=0)

trunk_note = "clock trunk from %s, %s to %s" % (clock_pad, trunk_nets[0], trunk_nets[-1]) \
    if trunk_segments else "clock trunk, not routed in this database"
if mode == "routed":
    legend = [
        (macro_outline, "SRAM macro, DEF instance name"),
        (fence, "fence region, " + ", ".join(regions)),
        (trunk, trunk_note),
        (signal_text, "signal pad, port name"),
        (supply_text, "supply pad, rail"),
    ]
else:
    legend = [(unit_shapes[key], "%s  %d cells" % (name, counts.get(key, 0))) for key, name, _ in units]
    legend += [(macro_outline, "SRAM macro"), (fence, "fence region"), (trunk, trunk_note)]

# Spares go ahead of the trunk, whose long entry needs the space to its right
spare_cells = sum(len(members) for members in spare_clusters.values())
if spare_clusters:
    spare_note = "spare cluster (%d)" % len(spare_clusters)
    if mode == "units":
        spare_note += "  %d cells, in no unit" % spare_cells
    legend.insert(legend.index((trunk, trunk_note)), (spare_mark, spare_note))

if mode == "units":
    legend += [(None, note) for note in unit_notes]

columns = 2 if mode == "routed" else 3
column_width = die.width() / columns
row = 0
for shapes, text in legend:
    if shapes is None:
        row += -row % columns
        y = die.bottom - 2 * text_size - (row // columns) * 2.2 * text_size
        label(notes, text, die.left, y, text_size, halign=0)
        row += columns
        continue
    x = die.left + (row % columns) * column_width
    y = die.bottom - 2 * text_size - (row // columns) * 2.2 * text_size
    shapes.insert(pya.DBox(x, y - text_size / 2, x + 2 * text_size, y + text_size / 2))
    label(notes, text, x + 3 * text_size, y, text_size, halign=0)
    row += 1

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

view.max_hier()
rows = (row + columns - 1) // columns
frame = pya.DBox(die.left - text_size, die.bottom - (rows * 2.2 + 1.5) * text_size,
                 die.right + text_size, die.top + 3.5 * text_size)
view.zoom_box(frame)
width = 1600
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(pngoutput, width, height, 0, 2, 0, frame, False)
print("Picture %s, %d x %d, %d macros, %d pads, %d trunk segments, %d spare clusters of %d cells" %
      (pngoutput, width, height, len(macros), len(pads), len(trunk_segments), len(spare_clusters), spare_cells))
