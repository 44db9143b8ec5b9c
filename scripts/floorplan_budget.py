#!/usr/bin/env python3
"""Derive the top floorplan of kedougou_trf and hold it to its wire budget."""

import argparse
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOORPLAN_TCL = os.path.join(ROOT, "flow", "kedougou_trf", "floorplan.tcl")
PDN_TCL = os.path.join(ROOT, "flow", "kedougou_trf", "pdn.tcl")
PACKAGE = os.path.join(ROOT, "rtl", "trf_pkg.sv")
PARTITION_VIEWS = [
    os.path.join(ROOT, "build", "trf_quadrant", "trf_quadrant.lef"),
    os.path.join(ROOT, "build", "trf_quadrant", "floorplan.def"),
]
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"

# KIT
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
PIN_GRID = 0.92           # a partition's met2 and met4 pins stay on the top's tracks
GRID = 0.005
SRAM_STEP = 6.9           # a memory's top edge sits 0.8 um above a multiple of this
SRAM_LIFT = 0.8
SRAM_GAP_MIN = 60.0       # between two memories
PAIR_CHANNEL_MAX = 40.0   # plain channel between partitions
PORT0_STRIP_MIN = 80.0    # rows beyond a memory's port-0 edge for its controller
SUPPLY_V = 1.8
TOP_IR_SHARE = 0.012      # of the supply, for each rail

# ROUTING
# Pitch, spacing and least wire width of each layer, and the share that the
# global router holds back on it
LAYERS = {
    "met1": dict(pitch=0.34, spacing=0.14, width=0.14, adjust=0.60),
    "met2": dict(pitch=0.46, spacing=0.14, width=0.14, adjust=0.45),
    "met3": dict(pitch=0.68, spacing=0.30, width=0.30, adjust=0.20),
    "met4": dict(pitch=0.92, spacing=0.30, width=0.30, adjust=0.15),
    "met5": dict(pitch=3.40, spacing=1.60, width=1.60, adjust=0.15),
}
SHEET_MET5 = 0.0285       # ohm per square
USE_LIMIT = 0.60          # nets over tracks left after the adjustments

# ROAD WORDS
# The longest word that the second budget version was measured on (R16:
# 2,125 um arrived at 70.7% of the period against 80%). A longer one needs
# a flat timing run before it can be placed.
WORD_LIMIT = 2125.0

# POWER ESTIMATE
# Planning figures, replaced by the measured ones once the layouts exist
SRAM_MW = 6.0
PARTITION_MW = 25.0
HUB_MW = 20.0

# MEMORY SLOTS
# Lane l of partition q takes one slot. Each memory sits where its
# partition's pins for that lane are: the lane-0 memories face the lane-0
# pins across the pin channel, and the others stand near the outer end of
# their partition. The northwest quarter holds its pair over two rows of
# memories, u_quadrant0's at the west and u_quadrant1's at the east, with
# the pair's corridor between them. The third memory of each stands under
# them in the southwest quarter. The southeast quarter holds its pair, a
# row of three memories over its pin channel and one memory beside
# u_quadrant3. The southwest quarter holds the two other memories of
# u_quadrant2, whose outer end is at the quarter's east edge, and the hub.
SLOT = {
    (0, 0): "northwest upper row, west",
    (1, 0): "northwest upper row, east",
    (0, 1): "northwest lower row, west",
    (1, 1): "northwest lower row, east",
    (0, 2): "southwest top, west",
    (1, 2): "southwest top, east",
    (2, 0): "southeast row, west",
    (3, 0): "southeast row, middle",
    (3, 2): "southeast row, east",
    (3, 1): "beside u_quadrant3",
    (2, 2): "southwest bottom, west",
    (2, 1): "southwest bottom, east",
}
SLOT_LANES = 3

# Every dout1 edge faces the channel that leads to its partition's road
# pins: north in the west columns of the L, south over the southeast pin
# channel. Side pins of the same port face each other across a gap, and
# the port-0 side pins of the stacked memories face the outer columns.
ORIENT = {
    "northwest upper row, west": "R0",
    "northwest upper row, east": "MY",
    "northwest lower row, west": "R0",
    "northwest lower row, east": "MY",
    "southwest top, west": "R0",
    "southwest top, east": "MY",
    "southeast row, west": "MX",
    "southeast row, middle": "R180",
    "southeast row, east": "MX",
    "beside u_quadrant3": "R0",
    "southwest bottom, west": "R0",
    "southwest bottom, east": "MY",
}
PARTITION_ORIENT = {0: "MX", 1: "R180", 2: "R0", 3: "MY"}
# Words that climb an outer column past the memories above them
VIA_COLUMN = ("northwest lower row, west", "northwest lower row, east", "southwest top, west", "southwest top, east")


# Margins that the floorplan script must set for this plan
REQUIRED_SETTINGS = ["margin_x", "margin_y", "west_column", "east_column", "east_edge", "corridor", "memory_gap",
                     "beside_gap", "pair_channel", "north_pin_channel", "south_pin_channel", "port0_band", "row_band",
                     "bottom_band", "bottom_west_column", "southeast_west_gap"]


def fail(message):
    sys.exit("floorplan_budget: " + message)


# INPUTS

def read_settings(path):
    """Every plain numeric 'set NAME VALUE' in a Tcl script."""
    values = {}
    pattern = re.compile(r"^\s*set\s+(\w+)\s+(-?\d+(?:\.\d+)?)\s*(?:;.*)?$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def need(values, names, path):
    missing = [name for name in names if name not in values]
    if missing:
        fail("%s sets no %s" % (path, ", ".join(missing)))
    return [values[name] for name in names]


def read_package(path):
    values = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    with open(path) as handle:
        for name, expression in pattern.findall(handle.read()):
            expression = expression.replace("/", "//")
            try:
                values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
            except (NameError, SyntaxError) as error:
                fail("cannot evaluate %s in %s: %s" % (name, path, error))
    for name in ("LANES", "QUADS", "DEF_W", "PAGE_W", "WORD_W", "SEG_W", "TRK_W", "CFG_ADDR_W", "CFG_DATA_W", "CHAINS"):
        if name not in values:
            fail("%s defines no %s" % (path, name))
    return values


def lef_macro(path, name):
    """Size and pins (use, rectangles as layer, x0, y0, x1, y1) of one LEF macro."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    inside = False
    size = None
    pins = {}
    pin = layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == name
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            break
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = dict(rects=[], use="SIGNAL")
        elif words[0] == "OBS":
            pin = None
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["rects"].append((layer,) + tuple(float(v) for v in words[1:5]))
    if size is None:
        fail("%s has no macro %s" % (path, name))
    return size[0], size[1], pins


def def_block(path):
    """Die size and pin rectangles of a block's own DEF, in the LEF form."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = {}
    for entry in re.split(r"\n\s*-\s+", section)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        rects = []
        if place:
            px, py = (float(v) / units for v in place.groups())
            for layer, x0, y0, x1, y1 in re.findall(r"LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                rects.append((layer, px + float(x0) / units, py + float(y0) / units,
                              px + float(x1) / units, py + float(y1) / units))
        pins[name] = dict(rects=rects, use=use.group(1) if use else "SIGNAL")
    return die[2] - die[0], die[3] - die[1], pins


def partition_view(path):
    if path.endswith(".lef"):
        return lef_macro(path, "trf_quadrant")
    return def_block(path)


# GEOMETRY

def up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 4)


def down(value, step):
    return round(math.floor(round(value / step, 6)) * step, 4)


def sram_top(value):
    """The lowest allowed top edge of a memory at or above value."""
    return round(up(value - SRAM_LIFT, SRAM_STEP) + SRAM_LIFT, 4)


def sram_top_below(value):
    """The highest allowed top edge of a memory at or below value."""
    return round(down(value - SRAM_LIFT, SRAM_STEP) + SRAM_LIFT, 4)


def on_grid(value):
    return abs(value / GRID - round(value / GRID)) < 1e-6


class Box:
    def __init__(self, name, x, y, width, height, orient="R0"):
        self.name, self.x, self.y = name, round(x, 4), round(y, 4)
        self.width, self.height, self.orient = width, height, orient

    @property
    def right(self):
        return round(self.x + self.width, 4)

    @property
    def top(self):
        return round(self.y + self.height, 4)

    @property
    def middle(self):
        return (self.x + self.right) / 2

    def place_x(self, x):
        """Die x of a point at x in the master's own frame."""
        if self.orient in ("R180", "MY"):
            return self.x + self.width - x
        return self.x + x

    def place_y(self, y):
        if self.orient in ("R180", "MX"):
            return self.y + self.height - y
        return self.y + y


def partition_x(centre, channel, width, side):
    """Partitions of a pair sit on either side of its centre. A partition
    keeps its pins on the top's tracks when its origin (R0, MX) or its far
    edge (R180, MY) is on the 0.92 um grid."""
    if side == "west":
        return up(centre - channel / 2 - width, PIN_GRID)
    return down(centre + channel / 2 + width, PIN_GRID) - width


def derive(s, sram, partition, lanes):
    """Every macro, region and pin anchor of the top. The notch is the box's
    northeast quarter, so the die is twice the notch's corner in each
    direction, and the corner is the smallest one at which both outer
    quarters hold what they must."""
    if lanes != SLOT_LANES:
        fail("the slot table covers LANES = %d, the package sets %d" % (SLOT_LANES, lanes))
    sram_width, sram_height = sram
    part_width, part_height = partition
    x0, y0 = s["margin_x"], s["margin_y"]

    # NORTHWEST COLUMNS
    # u_quadrant0's memories, the corridor and u_quadrant1's memories, west
    # to east, with an outer column on either side for the words of the
    # lower memories
    west_x = up(x0 + s["west_column"], SITE_WIDTH)
    east_x = up(west_x + sram_width + s["corridor"], SITE_WIDTH)
    centre_north = (west_x + sram_width + east_x) / 2
    north_need = east_x + sram_width + s["east_column"]

    # SOUTHEAST WIDTH
    # The pair starts just east of the notch's corner line, with the memory
    # beside u_quadrant3 at the quarter's east end. The row over the pin
    # channel is narrower than that.
    def southeast(notch_x):
        q2_x = up(notch_x + s["southeast_west_gap"], PIN_GRID)
        centre = q2_x + part_width + s["pair_channel"] / 2
        q3_x = partition_x(centre, s["pair_channel"], part_width, "east")
        beside_x = up(q3_x + part_width + s["beside_gap"], SITE_WIDTH)
        row_west = down(centre - s["memory_gap"] / 2 - sram_width, SITE_WIDTH)
        row_middle = up(centre + s["memory_gap"] / 2, SITE_WIDTH)
        row_east = up(row_middle + sram_width + s["memory_gap"], SITE_WIDTH)
        right = max(beside_x + sram_width + s["east_edge"], row_east + sram_width + s["east_edge"])
        return dict(q2_x=q2_x, q3_x=q3_x, centre=centre, beside_x=beside_x, row_west=row_west,
                    row_middle=row_middle, row_east=row_east, right=right)

    # The die is 2 x the corner, less the margin on the far side.
    notch_x = up(max(north_need, x0), SITE_WIDTH)
    while True:
        se = southeast(notch_x)
        if round(2 * notch_x - x0, 4) >= se["right"] - 1e-6:
            break
        notch_x = round(notch_x + SITE_WIDTH, 4)
    core_x1 = round(2 * notch_x - x0, 4)

    # HEIGHTS
    # South of the notch: the southeast pair on the core's edge, its pin
    # channel, which is the pair's corridor to the hub, the row over it and
    # the port-0 band under the notch's line. North of it: the lower row on
    # the notch's line, the band of the upper row, the upper row, the pin
    # channel and the pair on the core's edge. The corner is the lowest row
    # boundary at which both fit.
    south_top = y0 + part_height
    south_row_top = sram_top(south_top + s["south_pin_channel"] + sram_height)
    notch_y = round(y0 + up(south_row_top + s["southeast_band"] - y0, ROW_HEIGHT), 4)
    while True:
        lower_top = sram_top(notch_y + sram_height)
        upper_top = sram_top(lower_top + s["row_band"] + sram_height)
        north_y = round(y0 + up(upper_top + s["north_pin_channel"] - y0, ROW_HEIGHT), 4)
        if north_y + part_height + y0 <= 2 * notch_y + 1e-6:
            break
        notch_y = round(notch_y + ROW_HEIGHT, 4)
    core_y1 = round(2 * notch_y - y0, 4)
    north_y = round(core_y1 - part_height, 4)
    south_row_top = sram_top_below(notch_y - s["southeast_band"])
    southwest_top = sram_top_below(lower_top - sram_height - s["port0_band"])
    bottom_top = sram_top(y0 + s["bottom_band"] + sram_height)
    beside_top = sram_top(south_top)

    slot_x = {
        "northwest upper row, west": west_x,
        "northwest upper row, east": east_x,
        "northwest lower row, west": west_x,
        "northwest lower row, east": east_x,
        "southwest top, west": west_x,
        "southwest top, east": east_x,
        "southeast row, west": se["row_west"],
        "southeast row, middle": se["row_middle"],
        "southeast row, east": se["row_east"],
        "beside u_quadrant3": se["beside_x"],
        "southwest bottom, west": up(x0 + s["bottom_west_column"], SITE_WIDTH),
    }
    slot_x["southwest bottom, east"] = up(slot_x["southwest bottom, west"] + sram_width + s["memory_gap"], SITE_WIDTH)
    slot_top = {}
    for slot in SLOT.values():
        if slot.startswith("northwest upper"):
            slot_top[slot] = upper_top
        elif slot.startswith("northwest lower"):
            slot_top[slot] = lower_top
        elif slot.startswith("southwest top"):
            slot_top[slot] = southwest_top
        elif slot.startswith("southwest bottom"):
            slot_top[slot] = bottom_top
        elif slot.startswith("beside"):
            slot_top[slot] = beside_top
        else:
            slot_top[slot] = south_row_top

    g = {"lanes": lanes}
    q0_x = partition_x(centre_north, s["pair_channel"], part_width, "west")
    q1_x = partition_x(centre_north, s["pair_channel"], part_width, "east")
    partitions = []
    for quadrant, x, y in ((0, q0_x, north_y), (1, q1_x, north_y), (2, se["q2_x"], y0), (3, se["q3_x"], y0)):
        box = Box("u_quadrant%d" % quadrant, x, y, part_width, part_height, PARTITION_ORIENT[quadrant])
        box.quadrant = quadrant
        partitions.append(box)
    memories = []
    for (quadrant, lane), slot in sorted(SLOT.items()):
        box = Box("u_road_ram_q%d_l%d" % (quadrant, lane), slot_x[slot], slot_top[slot] - sram_height,
                  sram_width, sram_height, ORIENT[slot])
        box.quadrant, box.lane, box.slot = quadrant, lane, slot
        memories.append(box)
    g["partitions"], g["memories"] = partitions, memories
    g["by_name"] = {box.name: box for box in partitions + memories}
    g["by_slot"] = {box.slot: box for box in memories}
    g["die"] = (0.0, 0.0, round(core_x1 + x0, 4), round(core_y1 + y0, 4))
    g["core"] = (x0, y0, core_x1, core_y1)
    g["notch"] = (notch_x, notch_y)
    g["centre"] = {"north": centre_north, "south": se["centre"]}
    g["channels"] = channels(g, s)
    return g


def channels(g, s):
    """Soft blockages: plain channels that take the router's buffers but no
    logic. The rest of the free core keeps its rows for the hub, the input
    stage at the west edge and the port-0 controllers."""
    m = g["by_slot"]
    p = g["by_name"]
    core_x0, core_y0, core_x1, core_y1 = g["core"]
    notch_x, notch_y = g["notch"]
    q0, q1, q2, q3 = (p["u_quadrant%d" % q] for q in range(4))
    up_w, up_e = m["northwest upper row, west"], m["northwest upper row, east"]
    lo_w, lo_e = m["northwest lower row, west"], m["northwest lower row, east"]
    sw_w, sw_e = m["southwest top, west"], m["southwest top, east"]
    bot_w, bot_e = m["southwest bottom, west"], m["southwest bottom, east"]
    se_w, se_m, se_e = m["southeast row, west"], m["southeast row, middle"], m["southeast row, east"]
    beside = m["beside u_quadrant3"]
    boxes = [
        ("northwest pair channel", q0.right, q0.y, q1.x, core_y1),
        ("west of u_quadrant0", core_x0, q0.y, q0.x, core_y1),
        ("east of u_quadrant1", q1.right, q1.y, notch_x, core_y1),
        ("northwest pin channel", core_x0, up_w.top, notch_x, q0.y),
        ("northwest corridor", up_w.right, sw_w.y, up_e.x, up_w.top),
        ("northwest west column", core_x0, sw_w.y, up_w.x, up_w.top),
        ("northwest east column", up_e.right, lo_e.y, notch_x, up_e.top),
        ("southeast pair channel", q2.right, core_y0, q3.x, q2.top),
        ("southeast pin channel", notch_x, q2.top, core_x1, se_w.y),
        ("west of u_quadrant2", notch_x, core_y0, q2.x, q2.top),
        ("beside gap", q3.right, core_y0, beside.x, q3.top),
        ("east of the beside memory", beside.right, core_y0, core_x1, q3.top),
        ("southeast memory gap, west", se_w.right, se_w.y, se_m.x, se_m.top),
        ("southeast memory gap, east", se_m.right, se_m.y, se_e.x, se_e.top),
        ("southeast east column", se_e.right, se_e.y, core_x1, se_e.top),
        ("southwest bottom column", core_x0, bot_w.y, bot_w.x, bot_w.top),
        ("southwest bottom gap", bot_w.right, bot_w.y, bot_e.x, bot_e.top),
    ]
    return [(name, round(a, 4), round(b, 4), round(c, 4), round(d, 4))
            for name, a, b, c, d in boxes if c - a > 1.0 and d - b > 1.0]


def pin_anchors(g):
    """Where each pin group of the top goes."""
    m = g["by_slot"]
    p = g["by_name"]
    bot_e = m["southwest bottom, east"]
    sw_w = m["southwest top, west"]
    low = m["southwest bottom, west"].top
    high = sw_w.y - 80.0
    return {
        # The segment bus enters the hub band between the bottom row and
        # the port-0 band of the top row, where the input stage sits.
        "segment_y": (low + high) / 2,
        "segment_span": (low, high),
        # Clocks, register port and scan come up into the hub between the
        # bottom row and u_quadrant2.
        "south_x": (bot_e.right + p["u_quadrant2"].x) / 2,
        "south_span": (bot_e.right, p["u_quadrant2"].x),
    }


# CHECKS OF THE GEOMETRY

def overlap(a, b):
    return a.x < b.right and b.x < a.right and a.y < b.top and b.y < a.top


def quarter_faults(g):
    """Each pair stays in the quarter that the plan gives it."""
    p = g["by_name"]
    notch_x, notch_y = g["notch"]
    faults = []
    for name in ("u_quadrant0", "u_quadrant1"):
        if p[name].y < notch_y - 1e-6 or p[name].right > notch_x + 1e-6:
            faults.append("%s lies outside the northwest quarter" % name)
    for name in ("u_quadrant2", "u_quadrant3"):
        if p[name].x < notch_x - 1e-6 or p[name].top > notch_y + 1e-6:
            faults.append("%s lies outside the southeast quarter" % name)
    return faults


def geometry_faults(g):
    faults = []
    core_x0, core_y0, core_x1, core_y1 = g["core"]
    notch_x, notch_y = g["notch"]
    boxes = g["partitions"] + g["memories"]
    for box in boxes:
        for value in (box.x, box.y, box.right, box.top):
            if not on_grid(value):
                faults.append("%s: %.4f is off the manufacturing grid" % (box.name, value))
        if box.x < core_x0 or box.y < core_y0 or box.right > core_x1 or box.top > core_y1:
            faults.append("%s lies outside the core" % box.name)
        if box.right > notch_x and box.top > notch_y:
            faults.append("%s reaches into the notch" % box.name)
    for index, a in enumerate(boxes):
        for b in boxes[index + 1:]:
            if overlap(a, b):
                faults.append("%s overlaps %s" % (a.name, b.name))
    memories = g["memories"]
    for memory in memories:
        lift = (memory.top - SRAM_LIFT) / SRAM_STEP
        if abs(lift - round(lift)) > 1e-6:
            faults.append("%s: top edge %.2f is not 0.8 um above a multiple of 6.9 um" % (memory.name, memory.top))
        # Rows beyond the port-0 edge, up to the next macro or the core's edge
        if memory.orient in ("MX", "R180"):
            edge = memory.top
            limit = notch_y if memory.right > notch_x else core_y1
            for other in boxes:
                if other is not memory and other.x < memory.right and memory.x < other.right and other.y >= edge:
                    limit = min(limit, other.y)
            room = limit - edge
        else:
            edge = memory.y
            limit = core_y0
            for other in boxes:
                if other is not memory and other.x < memory.right and memory.x < other.right and other.top <= edge:
                    limit = max(limit, other.top)
            room = edge - limit
        if room < PORT0_STRIP_MIN - 1e-6:
            faults.append("%s: %.2f um beyond its port-0 edge" % (memory.name, room))
    for index, a in enumerate(memories):
        for b in memories[index + 1:]:
            if a.y < b.top and b.y < a.top:
                gap = max(b.x - a.right, a.x - b.right)
            elif a.x < b.right and b.x < a.right:
                gap = max(b.y - a.top, a.y - b.top)
            else:
                continue
            if gap < SRAM_GAP_MIN - 1e-6:
                faults.append("%s and %s are %.2f um apart" % (a.name, b.name, gap))
    p = g["by_name"]
    for west, east in (("u_quadrant0", "u_quadrant1"), ("u_quadrant2", "u_quadrant3")):
        channel = p[east].x - p[west].right
        if channel > PAIR_CHANNEL_MAX + 1e-6 or channel < 0:
            faults.append("channel between %s and %s is %.2f um" % (west, east, channel))
    faults += quarter_faults(g)
    # The notch is the box's northeast quarter: its corner halves the die
    # in both directions, within one site and one row.
    die_x1, die_y1 = g["die"][2], g["die"][3]
    if abs(notch_x - die_x1 / 2) > SITE_WIDTH / 2 or abs(notch_y - die_y1 / 2) > ROW_HEIGHT / 2:
        faults.append("the notch's corner (%.2f, %.2f) is not the middle of the %.2f x %.2f box"
                      % (notch_x, notch_y, die_x1, die_y1))
    return faults


# WIRES

def pin_groups(pins, word_bits, lanes):
    """Signal pins of the partition by group, with their x in its own frame."""
    groups = {"lane%d" % lane: [] for lane in range(lanes)}
    groups.update({"clock": [], "window": [], "own": []})
    shared = re.compile(r"^(map_data|map_last|sl_mask|rst_n|test_mode|scan_en|clk)(\[|$)")
    counts = {"shared": 0, "own": 0}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        x = sum(r[1] + r[3] for r in pin["rects"]) / (2 * len(pin["rects"]))
        road = re.match(r"road_def\[(\d+)\]$", name)
        if road:
            lane = int(road.group(1)) // word_bits
            if lane >= lanes:
                fail("the partition view has %s, beyond %d lanes" % (name, lanes))
            groups["lane%d" % lane].append(x)
            continue
        if name == "clk":
            groups["clock"].append(x)
        else:
            groups["window"].append(x)
            if not shared.match(name):
                groups["own"].append(x)
        counts["shared" if shared.match(name) else "own"] += 1
    for key, values in groups.items():
        if not values:
            fail("the partition view has no %s pins" % key)
    for lane in range(lanes):
        if len(groups["lane%d" % lane]) != word_bits:
            fail("the partition view has %d lane-%d road pins" % (len(groups["lane%d" % lane]), lane))
    return groups, counts


def tracks_per_um(layer, straps):
    """Routing tracks across one micron of a cut on a layer, after the
    router's adjustment, the rails and the supply straps."""
    spec = LAYERS[layer]
    count = (1.0 - spec["adjust"]) / spec["pitch"]
    if layer == "met1":
        count *= 1.0 - 2.0 / (ROW_HEIGHT / spec["pitch"])
    if layer in straps:
        width, pitch = straps[layer]
        blocked = math.ceil((width + 2 * spec["spacing"] + spec["width"]) / spec["pitch"])
        count *= 1.0 - 2.0 * blocked / (pitch / spec["pitch"])
    return count


# Layers a top net can use across a stretch of a cut, by what lies there:
# a plain channel, rows of the hub (met1 and met2 taken by the cells), or a
# macro (met5 alone, level)
USABLE = {
    ("h", "channel"): ("met1", "met3", "met5"),
    ("h", "hub"): ("met3", "met5"),
    ("h", "macro"): ("met5",),
    ("v", "channel"): ("met2", "met4"),
    ("v", "hub"): ("met4",),
    ("v", "macro"): (),
}


def segments_along(g, axis, value, low, high):
    """Stretches of a cut line by what lies there. A level line ("y") is
    crossed by upright wires, an upright one ("x") by level wires."""
    macros = [(b.x, b.y, b.right, b.top) for b in g["partitions"] + g["memories"]]
    plain = [c[1:] for c in g["channels"]]
    edges = {low, high}
    for x0, y0, x1, y1 in macros + plain:
        for edge in ((x0, x1) if axis == "y" else (y0, y1)):
            if low < edge < high:
                edges.add(edge)
    edges = sorted(edges)
    result = []
    for a, b in zip(edges, edges[1:]):
        mid = (a + b) / 2
        x, y = (mid, value) if axis == "y" else (value, mid)
        inside = lambda box: box[0] <= x <= box[2] and box[1] <= y <= box[3]
        kind = "macro" if any(map(inside, macros)) else "channel" if any(map(inside, plain)) else "hub"
        if result and result[-1][1] == kind:
            result[-1] = (result[-1][0] + b - a, kind)
        else:
            result.append((b - a, kind))
    return result


def capacity(direction, segments, straps):
    total = 0.0
    for length, where in segments:
        for layer in USABLE[(direction, where)]:
            total += length * tracks_per_um(layer, straps)
    return total


def cuts(g, settings, groups, counts, sram_pins, package):
    """Lines across each corridor and channel, with the nets planned across
    them."""
    p = g["by_name"]
    m = g["by_slot"]
    notch_x, notch_y = g["notch"]
    core_x0, core_y0, core_x1, core_y1 = g["core"]
    word = package["DEF_W"]
    pair_nets = counts["shared"] + 2 * counts["own"]            # the clock among the shared
    road_port = 1 + package["PAGE_W"] + package["WORD_W"]       # csb1 and addr1 of a partition
    write_bus = 1 + package["PAGE_W"] + package["WORD_W"] + word
    status = 4                                                  # requests, busy, valid
    # Side pins on met3: port 0 at the west edge in R0, port 1 at the east
    signal = [pin for pin in sram_pins.values() if pin["use"] not in ("POWER", "GROUND")]
    east = max(r[3] for pin in signal for r in pin["rects"])
    side0 = sum(1 for pin in signal if any(r[0] == "met3" and r[1] <= 0.0 for r in pin["rects"]))
    side1 = sum(1 for pin in signal if any(r[0] == "met3" and r[3] >= east for r in pin["rects"]))
    tracks = 1 + package["TRK_W"]
    register_port = 3 + 2 * package["CFG_DATA_W"] + package["CFG_ADDR_W"]   # held request, read data
    q0, q1, q2, q3 = (p["u_quadrant%d" % q] for q in range(4))
    up_w, up_e = m["northwest upper row, west"], m["northwest upper row, east"]
    lo_w, lo_e = m["northwest lower row, west"], m["northwest lower row, east"]
    sw_w, sw_e = m["southwest top, west"], m["southwest top, east"]
    bot_w, bot_e = m["southwest bottom, west"], m["southwest bottom, east"]
    se_w, se_m, se_e = m["southeast row, west"], m["southeast row, middle"], m["southeast row, east"]
    beside = m["beside u_quadrant3"]
    result = []

    # The register port's memory traffic beyond a cut: the write bus once,
    # and the read word and a request and status group for each memory,
    # since each controller registers its own word and the register file
    # in the hub ORs them
    def port0(count):
        return write_bus + (word + status) * count if count else 0

    def add(name, line, demand):
        axis, value, low, high = line
        segments = segments_along(g, axis, value, low, high)
        direction = "v" if axis == "y" else "h"
        capacity_ = capacity(direction, segments, settings["straps"])
        nets = sum(n for _, n in demand)
        result.append(dict(name=name, line=line, segments=segments, demand=demand, nets=nets,
                           tracks=capacity_, use=nets / capacity_ if capacity_ else float("inf")))

    half_tracks = tracks - tracks // 2 + 0      # valid and the lower half on the notch's west edge
    # NORTHWEST
    # The pair's window nets and its port-1 addresses run down the corridor
    # into the hub. The upper row's port 0 joins them from its band. The
    # words of the lower and southwest memories climb the outer columns,
    # and the track pins on the notch's west edge the east one.
    upper_mid = (up_w.y + up_w.top) / 2
    lower_mid = (lo_w.y + lo_w.top) / 2
    window = [("window nets of the pair", pair_nets), ("port-1 addresses", 2 * road_port)]
    add("northwest corridor, upper row", ("y", upper_mid, up_w.right, up_e.x), window)
    add("northwest corridor, lower row", ("y", lower_mid, lo_w.right, lo_e.x),
        window + [("port 0 of the upper row", port0(2))])
    add("northwest corridor, southwest top row", ("y", (sw_w.y + sw_w.top) / 2, sw_w.right, sw_e.x),
        window + [("port 0 of both northwest rows", port0(4)), ("port-1 side pins", 2 * side1)])
    add("northwest west column", ("y", upper_mid, core_x0, up_w.x),
        [("road_def of the lower and southwest memories", 2 * word), ("port-0 side pins", side0)])
    add("northwest east column", ("y", upper_mid, up_e.right, notch_x),
        [("road_def of the lower and southwest memories", 2 * word), ("port-0 side pins", side0),
         ("track pins on the notch's west edge", half_tracks)])
    add("northwest pin channel, under u_quadrant0", ("x", q0.x + 2.0, up_w.top, core_y1),
        [("road_def of u_quadrant0's lower and southwest memories", 2 * word)])
    add("northwest pin channel, under u_quadrant1", ("x", q1.right - 2.0, up_e.top, core_y1),
        [("road_def of u_quadrant1's lower and southwest memories", 2 * word)])
    add("northwest arm, lower row", ("y", lower_mid, core_x0, notch_x),
        window + [("port 0 of the upper row", port0(2)), ("road_def of the southwest top row", 2 * word),
                  ("port-0 side pins", 4 * side0), ("track pins on the notch's west edge", half_tracks)])

    # SOUTHEAST
    # The pin channel is the pair's shared corridor: the window nets run
    # west along it into the hub, with the words of u_quadrant2's southwest
    # memories on their way east. The row's port 0 runs west in the band
    # under the notch, with the track pins of the notch's south edge.
    own_east = sum(1 for v in groups["own"] if q2.place_x(v) > se_w.middle)
    add("southeast pin channel, over u_quadrant2", ("x", se_w.middle, core_y0, notch_y),
        [("shared window nets", counts["shared"]), ("u_quadrant3's own window nets", counts["own"]),
         ("u_quadrant2's own window pins east of the line", own_east),
         ("port-1 address of u_quadrant3", road_port), ("port 0 of u_quadrant3's memories", port0(3)),
         ("track pins on the notch's south edge", tracks // 2)])
    add("southeast pair into the hub", ("x", q2.x - 1.0, core_y0, notch_y),
        [("window nets of the pair", pair_nets),
         ("road_def of u_quadrant2's southwest memories", 2 * word),
         ("port-1 addresses", 2 * road_port), ("port 0 of the southeast memories", port0(4)),
         ("track pins on the notch's south edge", tracks // 2)])
    add("southeast port-0 band, between the lane-0 memories", ("x", (se_w.right + se_m.x) / 2, se_m.top, notch_y),
        [("port 0 of the middle and east memories", port0(2))])
    add("beside gap", ("y", (beside.y + beside.top) / 2, q3.right, beside.x),
        [("port 0 of the beside memory", port0(1)), ("port-0 side pins", side0)])
    add("southeast memory gap, west", ("y", (se_w.y + se_w.top) / 2, se_w.right, se_m.x), [("port-1 side pins", 2 * side1)])
    add("southeast memory gap, east", ("y", (se_m.y + se_m.top) / 2, se_m.right, se_e.x), [("port-0 side pins", 2 * side0)])

    # SOUTHWEST
    add("southwest bottom gap", ("y", (bot_w.y + bot_w.top) / 2, bot_w.right, bot_e.x), [("port-1 side pins", 2 * side1)])
    add("bottom port-0 band, into the hub", ("x", bot_e.middle, core_y0, bot_e.y),
        [("port 0 of the bottom row", port0(2))])
    return result


# ROAD WORDS

def road_lengths(g, groups, sram_pins):
    """Length of each memory's road words, from the middle of its dout1
    span to the middle of its lane's pins. Most run straight along the
    channel that both face. The lower and southwest memories of the
    northwest pair climb the outer column on their partition's side."""
    p = g["by_name"]
    dout1 = [x for n, pin in sram_pins.items() if n.startswith("dout1") for r in pin["rects"] for x in (r[1], r[3])]
    core_x0, core_y0, core_x1, core_y1 = g["core"]
    m = g["by_slot"]
    columns = {0: (core_x0 + m["northwest upper row, west"].x) / 2,
               1: (m["northwest upper row, east"].right + g["notch"][0]) / 2}
    rows = []
    for memory in g["memories"]:
        part = p["u_quadrant%d" % memory.quadrant]
        spots = sorted(memory.place_x(v) for v in dout1)
        pins = sorted(part.place_x(v) for v in groups["lane%d" % memory.lane])
        source_x = (spots[0] + spots[-1]) / 2
        sink_x = (pins[0] + pins[-1]) / 2
        source_y = memory.top if memory.orient in ("R0", "MY") else memory.y
        sink_y = part.y if part.orient in ("MX", "R180") else part.top
        direct = abs(source_x - sink_x) + abs(sink_y - source_y)
        if memory.slot in VIA_COLUMN:
            column = columns[memory.quadrant]
            length = abs(source_x - column) + abs(sink_y - source_y) + abs(column - sink_x)
            route = "up the outer column"
        else:
            length = direct
            route = "straight" if max(spots[0] - pins[-1], pins[0] - spots[-1]) <= 0 else "along the channel"
        rows.append(dict(memory=memory, part=part, spots=(spots[0], spots[-1]), pins=(pins[0], pins[-1]),
                         route=route, detour=length - direct, length=length))
    return rows


# POWER

def ir_estimate(g, settings):
    """Static drop on met5 alone, for a uniform load in each region. The
    northwest quarter is fed from the die's west edge only. South of the
    notch the straps run the die's width, fed at both ends."""
    width5, pitch5 = settings["straps"]["met5"]
    die_x1, die_y1 = g["die"][2], g["die"][3]
    notch_x, notch_y = g["notch"]
    resistance = SHEET_MET5 / width5            # ohm per um of one strap
    north_memories = sum(1 for m in g["memories"] if m.y >= notch_y)
    south_memories = len(g["memories"]) - north_memories
    north_mw = 2 * PARTITION_MW + north_memories * SRAM_MW + 0.1 * HUB_MW
    south_mw = 2 * PARTITION_MW + south_memories * SRAM_MW + 0.9 * HUB_MW
    rows = []
    strap_current = north_mw / 1000 / SUPPLY_V * pitch5 / (die_y1 - notch_y)
    rows.append(("northwest quarter, fed from the west", north_mw, notch_x,
                 strap_current * resistance * notch_x / 2))
    strap_current = south_mw / 1000 / SUPPLY_V * pitch5 / notch_y
    rows.append(("south of the notch, fed from both ends", south_mw, die_x1,
                 strap_current * resistance * die_x1 / 8))
    return rows


# DEF COMPARISON

def def_faults(path, g):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    faults = []
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    if any(abs(a - b) > 1e-3 for a, b in zip(die, g["die"])):
        faults.append("die %s, derived %s" % (die, g["die"]))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = {}
    for name, status, x, y, orient in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        placed[name.replace("\\", "")] = (status, float(x) / units, float(y) / units, orient)
    names = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY"}
    for box in g["partitions"] + g["memories"]:
        # A memory stands in its wrapper, whose other cells (the road
        # words' waypoints) may already be placed.
        found = [key for key in placed if key in (box.name, box.name + ".u_sram", box.name + "/u_sram")]
        if len(found) != 1:
            faults.append("%s: %d placed instances match" % (box.name, len(found)))
            continue
        status, x, y, orient = placed[found[0]]
        if status != "FIXED" or abs(x - box.x) > 1e-3 or abs(y - box.y) > 1e-3 or names.get(orient, orient) != box.orient:
            faults.append("%s is %s at (%.3f, %.3f) %s, derived (%.3f, %.3f) %s"
                          % (box.name, status, x, y, names.get(orient, orient), box.x, box.y, box.orient))
    return faults


def read_measured(path, budget):
    """Net counts per cut, as 'count name' lines from the router's count."""
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\d+)\s+(.+?)\s*$", line)
            if match:
                counts[match.group(2)] = int(match.group(1))
    missing = [cut["name"] for cut in budget if cut["name"] not in counts]
    if missing:
        fail("%s has no count for %s" % (path, ", ".join(missing)))
    return counts


def channel_widths(g):
    """Widths of the plan's channels, for the report."""
    core = g["core"]
    notch_x, notch_y = g["notch"]
    p = g["by_name"]
    m = g["by_slot"]
    return [
        ["northwest pair channel", "%.2f" % (p["u_quadrant1"].x - p["u_quadrant0"].right)],
        ["southeast pair channel", "%.2f" % (p["u_quadrant3"].x - p["u_quadrant2"].right)],
        ["northwest corridor", "%.2f" % (m["northwest upper row, east"].x - m["northwest upper row, west"].right)],
        ["northwest west column", "%.2f" % (m["northwest upper row, west"].x - core[0])],
        ["northwest east column", "%.2f" % (notch_x - m["northwest upper row, east"].right)],
        ["northwest pin channel", "%.2f" % (p["u_quadrant0"].y - m["northwest upper row, west"].top)],
        ["band between the northwest rows", "%.2f" % (m["northwest upper row, west"].y - m["northwest lower row, west"].top)],
        ["lower row's port-0 band", "%.2f" % (m["northwest lower row, west"].y - m["southwest top, west"].top)],
        ["southeast pin channel", "%.2f" % (m["southeast row, west"].y - p["u_quadrant2"].top)],
        ["southeast port-0 band", "%.2f" % (notch_y - m["southeast row, west"].top)],
        ["hub band, bottom row to the top row's port-0 band",
         "%.2f" % (m["southwest top, west"].y - m["southwest bottom, west"].top)],
        ["hub beside u_quadrant2", "%.2f" % (p["u_quadrant2"].x - m["southwest bottom, east"].right)],
        ["northwest quarter height", "%.2f" % (core[3] - notch_y)],
    ]


# OUTPUT

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_tcl(path, g, anchors):
    """The plan as Tcl for the floorplan stage."""
    with open(path, "w") as out:
        out.write("set plan_die {%.4f %.4f %.4f %.4f}\n" % g["die"])
        out.write("set plan_core {%.4f %.4f %.4f %.4f}\n" % g["core"])
        out.write("set plan_notch {%.4f %.4f}\n" % g["notch"])
        out.write("set plan_macros {\n")
        for box in g["partitions"] + g["memories"]:
            out.write("  {%s %s %.4f %.4f}\n" % (box.name, box.orient, box.x, box.y))
        out.write("}\n")
        out.write("set plan_channels {\n")
        for name, x0, y0, x1, y1 in g["channels"]:
            out.write("  {{%s} %.4f %.4f %.4f %.4f}\n" % (name, x0, y0, x1, y1))
        out.write("}\n")
        out.write("set plan_segment_y %.4f\n" % anchors["segment_y"])
        out.write("set plan_segment_span {%.4f %.4f}\n" % anchors["segment_span"])
        out.write("set plan_south_x %.4f\n" % anchors["south_x"])
        out.write("set plan_south_span {%.4f %.4f}\n" % anchors["south_span"])
        if "place_density" in g:
            out.write("set plan_place_density %.2f\n" % g["place_density"])
        if g.get("waypoints"):
            out.write("set plan_waypoints {\n")
            for name, x0, y0, x1, y1 in g["waypoints"]:
                out.write("  {%s %.4f %.4f %.4f %.4f}\n" % (name, x0, y0, x1, y1))
            out.write("}\n")
        if g.get("fences"):
            out.write("set plan_fences {\n")
            for name, x0, y0, x1, y1 in g["fences"]:
                out.write("  {%s %.4f %.4f %.4f %.4f}\n" % (name, x0, y0, x1, y1))
            out.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", default=FLOORPLAN_TCL, help="the floorplan script, for its margins")
    parser.add_argument("--pdn", default=PDN_TCL, help="the power-grid script, for its straps")
    parser.add_argument("--package", default=PACKAGE, help="the package of shared sizes")
    parser.add_argument("--partition", help="the partition's LEF abstract or floorplan DEF")
    parser.add_argument("--sram-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A", "libs.ref", "sky130_sram_macros", "lef", SRAM + ".lef"))
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="replace one margin of the floorplan script")
    parser.add_argument("--tcl", metavar="FILE", help="write the plan for the floorplan stage")
    parser.add_argument("--def", dest="def_file", help="a placed floorplan to compare")
    parser.add_argument("--write-cuts", metavar="FILE", help="write the cut lines for the router's count")
    parser.add_argument("--measured", metavar="FILE", help="nets that global routing took across each cut")
    parser.add_argument("--pending", help="the pending list, whose listed corridor faults do not fail the run")
    args = parser.parse_args()

    settings = read_settings(args.floorplan)
    for item in args.set:
        name, _, value = item.partition("=")
        settings[name] = float(value)
    need(settings, REQUIRED_SETTINGS, args.floorplan)
    power = read_settings(args.pdn)
    width4, pitch4, width5, pitch5 = need(power, ["strap4_width", "strap4_pitch", "strap5_width", "strap5_pitch"], args.pdn)
    settings["straps"] = {"met4": (width4, pitch4), "met5": (width5, pitch5)}
    package = read_package(args.package)
    lanes = package["LANES"]

    partition_path = args.partition or next((p for p in PARTITION_VIEWS if os.path.exists(p)), None)
    if not partition_path or not os.path.exists(partition_path):
        fail("no partition view: give --partition, or build the partition's floorplan first")
    part_width, part_height, part_pins = partition_view(partition_path)
    sram_width, sram_height, sram_pins = lef_macro(args.sram_lef, SRAM)
    groups, counts = pin_groups(part_pins, package["DEF_W"], lanes)

    g = derive(settings, (sram_width, sram_height), (part_width, part_height), lanes)
    anchors = pin_anchors(g)
    faults = geometry_faults(g)
    # The floorplan stage stops on a geometry fault only. The wire and drop
    # budgets below fail this script's own run.
    if args.tcl:
        if faults:
            fail("; ".join(faults))
        write_tcl(args.tcl, g, anchors)

    print("Partition view: %s (%.2f x %.2f um, %d signal pins)"
          % (os.path.relpath(partition_path, ROOT), part_width, part_height,
             sum(1 for pin in part_pins.values() if pin["use"] not in ("POWER", "GROUND"))))
    print("Memory: %s (%.2f x %.2f um), %d lanes, %d memories\n"
          % (SRAM, sram_width, sram_height, lanes, len(g["memories"])))

    die, core = g["die"], g["core"]
    notch_x, notch_y = g["notch"]
    print("Box\n")
    print(table(["item", "x0", "y0", "x1", "y1"], [
        ["die", "%.2f" % die[0], "%.2f" % die[1], "%.2f" % die[2], "%.2f" % die[3]],
        ["core", "%.2f" % core[0], "%.2f" % core[1], "%.2f" % core[2], "%.2f" % core[3]],
        ["notch", "%.2f" % notch_x, "%.2f" % notch_y, "%.2f" % die[2], "%.2f" % die[3]],
    ]))
    die_area = die[2] * die[3] - (die[2] - notch_x) * (die[3] - notch_y)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - notch_x) * (core[3] - notch_y)
    macro_area = sum(b.width * b.height for b in g["partitions"] + g["memories"])
    quarters = []
    for name, test in (("northwest", lambda b: b.y >= notch_y), ("southeast", lambda b: b.y < notch_y and b.x >= notch_x),
                       ("southwest", lambda b: b.y < notch_y and b.x < notch_x)):
        held = [b for b in g["partitions"] + g["memories"] if test(b)]
        quarters.append([name, sum(1 for b in held if b.name.startswith("u_quadrant")),
                         sum(1 for b in held if b.name.startswith("u_road_ram")),
                         "%.3f" % (sum(b.width * b.height for b in held) / 1e6)])
    print("\nL of the die %.3f mm2, of the core %.3f mm2; macros %.3f mm2 (%.0f%% of the core)"
          % (die_area / 1e6, core_area / 1e6, macro_area / 1e6, 100 * macro_area / core_area))
    print("\nHard objects by quarter\n")
    print(table(["quarter", "partitions", "memories", "mm2"], quarters))
    print("\nMacros (lower-left corner after orientation)\n")
    print(table(["instance", "orient", "slot", "x", "y", "x1", "y1"],
                [[b.name, b.orient, getattr(b, "slot", "partition"), "%.2f" % b.x, "%.2f" % b.y,
                  "%.2f" % b.right, "%.2f" % b.top] for b in g["partitions"] + g["memories"]]))

    lengths = road_lengths(g, groups, sram_pins)
    print("\nroad_def: dout1 against the lane's pins (x, um) and the planned length\n")
    print(table(["memory", "partition", "lane", "dout1", "pins", "route", "detour", "length"],
                [[r["memory"].name, r["part"].name, r["memory"].lane, "%.0f-%.0f" % r["spots"],
                  "%.0f-%.0f" % r["pins"], r["route"], "%.0f" % r["detour"], "%.0f" % r["length"]]
                 for r in lengths]))
    longest = max(lengths, key=lambda r: r["length"])
    print("\nLongest road_def: %.0f um (%s), limit %.0f um" % (longest["length"], longest["memory"].name, WORD_LIMIT))
    if longest["length"] > WORD_LIMIT:
        faults.append("%s: road_def of %.0f um, over %.0f um" % (longest["memory"].name, longest["length"], WORD_LIMIT))

    widths = channel_widths(g)
    print("\nChannels (um)\n")
    print(table(["channel", "width"], widths))

    budget = cuts(g, settings, groups, counts, sram_pins, package)
    if args.write_cuts:
        with open(args.write_cuts, "w") as handle:
            for cut in budget:
                handle.write("{%s} %s %.3f %.3f %.3f\n" % ((cut["name"],) + cut["line"]))
        # The cuts are written for the router's count, which the budget is
        # held to afterwards; the model's own verdict comes with --measured.
        if not args.measured:
            return 0
    measured = read_measured(args.measured, budget) if args.measured else {}
    rows = []
    for cut in budget:
        span = " + ".join("%.0f %s" % (length, where) for length, where in cut["segments"])
        row = [cut["name"], span, cut["nets"], "%.0f" % cut["tracks"], "%.0f%%" % (100 * cut["use"])]
        if cut["use"] > USE_LIMIT:
            faults.append("%s: %d nets on %.0f tracks (%.0f%%)" % (cut["name"], cut["nets"], cut["tracks"], 100 * cut["use"]))
        if measured:
            routed = measured[cut["name"]]
            row += [routed, "%.0f%%" % (100 * routed / cut["tracks"])]
            if routed / cut["tracks"] > USE_LIMIT:
                faults.append("%s: the router took %d nets across %.0f tracks (%.0f%%)"
                              % (cut["name"], routed, cut["tracks"], 100 * routed / cut["tracks"]))
        rows.append(row)
    print("\nCorridors: nets against tracks left after the adjustments\n")
    header = ["cut", "stretch (um)", "nets", "tracks", "use"]
    if measured:
        header += ["routed", "use"]
    print(table(header, rows))
    print("\nNets by corridor\n")
    detail = []
    for cut in budget:
        for index, (what, nets) in enumerate(cut["demand"]):
            detail.append([cut["name"] if index == 0 else "", what, nets])
    print(table(["cut", "group", "nets"], detail))

    print("\nTracks per um of cut\n")
    per_um = []
    for direction, label in (("v", "upright"), ("h", "level")):
        for where in ("channel", "hub", "macro"):
            layers = USABLE[(direction, where)]
            if layers:
                value = sum(tracks_per_um(layer, settings["straps"]) for layer in layers)
                per_um.append([label, where, " ".join(layers), "%.3f" % value])
    print(table(["wires", "over", "layers", "tracks/um"], per_um))

    print("\nStatic drop on met5 (estimate, uniform load)\n")
    drops = []
    limit = TOP_IR_SHARE * SUPPLY_V * 1000
    for name, mw, length, drop in ir_estimate(g, settings):
        drops.append([name, "%.0f" % mw, "%.0f" % length, "%.1f" % (drop * 1000)])
        if drop * 1000 > limit:
            faults.append("%s drops %.1f mV against %.1f" % (name, drop * 1000, limit))
    print(table(["region", "mW", "strap length (um)", "drop (mV)"], drops))
    print("\nLimit for each rail: %.1f mV (1.2%% of %.1f V)" % (limit, SUPPLY_V))

    if args.def_file:
        faults += def_faults(args.def_file, g)
        print("\nCompared with %s" % args.def_file)

    # A corridor over its share stays listed in the pending file, under the
    # key floorplan/kedougou_trf/corridors with the cut's name in its reason.
    listed = []
    if args.pending and os.path.exists(args.pending):
        rows = [line.split(None, 1) for line in open(args.pending) if line.strip() and not line.startswith("#")]
        reasons = " ".join(row[1] for row in rows if row[0] == "floorplan/kedougou_trf/corridors" and len(row) > 1)
        listed = [fault for fault in faults if fault.split(":")[0] in reasons]
    if faults:
        print()
        for fault in faults:
            print(("listed: " if fault in listed else "over budget: " if args.tcl else "FAIL: ") + fault)
        return 0 if args.tcl or len(listed) == len(faults) else 1
    print("\nAll rules hold.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
