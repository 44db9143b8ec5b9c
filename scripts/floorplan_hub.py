#!/usr/bin/env python3
"""Candidate top floorplan of kedougou_trf with both partition pairs facing a central hub."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_budget as base  # noqa: E402

from floorplan_budget import Box, ROW_HEIGHT, SITE_WIDTH, PIN_GRID, up, sram_top, sram_top_below  # noqa: E402

# MARGINS
# The candidate's own stretches, in um. Any of them can be replaced on the
# command line with --set NAME=VALUE.
DEFAULTS = {
    "hub_corridor": 430.0,     # between the lane-0 memories under the northwest pair
    "hub_strip": 40.0,         # rows beyond a memory's port-0 edge for its controller
    "hub_word_channel": 48.0,  # level channel for the words of two memories
    "hub_north_pins": 130.0,   # under the northwest pair: its words and the block's port 0
    "hub_south_pins": 80.0,    # over the southeast pair: u_quadrant2's words to its west end
    "hub_band": 150.0,         # at least, between the southeast pins and the lane-0 strips
    "hub_east_gap": 140.0,     # southeast pair to the memory block: words and port 0
    "hub_notch_clear": 10.0,   # macros to the notch's edges
    "hub_stack_gap": 44.0,     # least gap between memories stacked in a column
    "hub_place_density": 0.50, # the hub's rows are fewer than the release's
    "hub_fences": 0.0,         # 1 keeps each controller's registers in its strip
}
base.REQUIRED_SETTINGS = ["margin_x", "margin_y", "memory_gap", "pair_channel"]

# MEMORY SLOTS
# The northwest pair faces south onto the hub, with a block of two by two
# memories above it and its lane-0 memories under its outer ends. The
# southeast pair stands on the south edge west of the notch's line and
# faces north onto the hub. A block of two by three memories fills the
# southeast quarter. u_quadrant2's road pins lie at the pair's far end, so
# its memories take the three lowest slots nearest the pair.
SLOT = {
    (0, 0): "under the northwest pair, west",
    (1, 0): "under the northwest pair, east",
    (0, 1): "northwest block, lower west",
    (0, 2): "northwest block, upper west",
    (1, 1): "northwest block, lower east",
    (1, 2): "northwest block, upper east",
    (2, 0): "southeast block, bottom west",
    (2, 1): "southeast block, middle west",
    (2, 2): "southeast block, bottom east",
    (3, 0): "southeast block, top west",
    (3, 1): "southeast block, middle east",
    (3, 2): "southeast block, top east",
}

# dout1 faces the channel that its words leave by, and neighbours show each
# other the side pins of the same port.
ORIENT = {
    "under the northwest pair, west": "R0",
    "under the northwest pair, east": "MY",
    "northwest block, lower west": "MX",
    "northwest block, upper west": "R0",
    "northwest block, lower east": "R180",
    "northwest block, upper east": "MY",
    "southeast block, bottom west": "R0",
    "southeast block, middle west": "MX",
    "southeast block, top west": "R0",
    "southeast block, bottom east": "MY",
    "southeast block, middle east": "R180",
    "southeast block, top east": "MY",
}
PARTITION_ORIENT = {0: "MX", 1: "R180", 2: "R0", 3: "MY"}


def setting(s, name):
    return s.get(name, DEFAULTS[name])


def derive(s, sram, partition, lanes):
    """Every macro, region and pin anchor. The corner is the smallest at
    which the northwest quarter holds the lane-0 memories with the hub
    corridor between them, and at which the west half holds both pairs,
    the hub and the northwest memories."""
    if lanes != 3:
        base.fail("the slot table covers LANES = 3, the package sets %d" % lanes)
    sram_width, sram_height = sram
    part_width, part_height = partition
    x0, y0 = s["margin_x"], s["margin_y"]
    gap = s["memory_gap"]
    strip = setting(s, "hub_strip")
    channel = setting(s, "hub_word_channel")
    clear = setting(s, "hub_notch_clear")

    # WIDTH
    # Northwest: lane-0 memory, hub corridor, lane-0 memory, clearance to
    # the notch. Southeast: the gap east of the pair and two columns. The
    # block stands next to the gap, since u_quadrant2's words come from it
    # to the pair's far end, and what the quarter has left beyond it is
    # closed to logic, whose nets would otherwise cross the memories.
    north_need = x0 + 2 * sram_width + setting(s, "hub_corridor") + clear
    notch_x = up(north_need, SITE_WIDTH)
    while True:
        block_x = up(notch_x + setting(s, "hub_east_gap") - clear, SITE_WIDTH)
        east_x = up(block_x + sram_width + gap, SITE_WIDTH)
        if east_x + sram_width + clear <= 2 * notch_x - x0 + 1e-6:
            break
        notch_x = round(notch_x + SITE_WIDTH, 4)
    core_x1 = round(2 * notch_x - x0, 4)

    # HEIGHT
    # West half, south to north: southeast pair, its pin channel, the hub
    # band, the lane-0 strips and memories, the northwest pin channel, the
    # northwest pair and its block. The southeast block must fit under the
    # notch's line.
    south_top = y0 + part_height
    lane0_floor = south_top + setting(s, "hub_south_pins") + setting(s, "hub_band") + strip
    lane0_top = sram_top(lane0_floor + sram_height)
    north_y = y0 + up(lane0_top + setting(s, "hub_north_pins") - y0, ROW_HEIGHT)
    lower_top = sram_top(north_y + part_height + channel + sram_height)
    upper_top = sram_top(lower_top + strip + sram_height)
    top_need = upper_top + channel
    block_bottom_top = sram_top(y0 + strip + sram_height)
    block_middle_top = sram_top(block_bottom_top + channel + sram_height)
    block_top_top = sram_top(block_middle_top + strip + sram_height)
    notch_y = y0 + up(max((top_need + y0) / 2, block_top_top + channel) - y0, ROW_HEIGHT)
    core_y1 = round(2 * notch_y - y0, 4)

    # The northwest stack hangs from the core's top edge, so that its slack
    # goes to the hub band.
    upper_top = sram_top_below(core_y1 - channel)
    lower_top = sram_top_below(upper_top - sram_height - strip)
    north_y = y0 + ((lower_top - sram_height - channel - part_height - y0) // ROW_HEIGHT) * ROW_HEIGHT
    lane0_top = sram_top_below(north_y - setting(s, "hub_north_pins"))

    centre_north = (x0 + notch_x) / 2
    q0_x = base.partition_x(centre_north, s["pair_channel"], part_width, "west")
    q1_x = base.partition_x(centre_north, s["pair_channel"], part_width, "east")
    # The southeast pair ends at the notch's line. A mirrored partition keeps
    # its far edge on the pin grid, a plain one its origin.
    q3_right = round(int((notch_x - clear) / PIN_GRID) * PIN_GRID, 4)
    q3_x = round(q3_right - part_width, 4)
    q2_x = up(q3_x - s["pair_channel"] - part_width, PIN_GRID)

    slot_place = {
        "under the northwest pair, west": (x0, lane0_top),
        "under the northwest pair, east": (notch_x - clear - sram_width, lane0_top),
        "northwest block, lower west": (x0, lower_top),
        "northwest block, upper west": (x0, upper_top),
        "northwest block, lower east": (notch_x - clear - sram_width, lower_top),
        "northwest block, upper east": (notch_x - clear - sram_width, upper_top),
        "southeast block, bottom west": (block_x, block_bottom_top),
        "southeast block, middle west": (block_x, block_middle_top),
        "southeast block, top west": (block_x, block_top_top),
        "southeast block, bottom east": (east_x, block_bottom_top),
        "southeast block, middle east": (east_x, block_middle_top),
        "southeast block, top east": (east_x, block_top_top),
    }
    slot_place = {k: (round(up(x, SITE_WIDTH), 4) if not k.endswith("east") or k.startswith("southeast")
                      else round(int(x / SITE_WIDTH) * SITE_WIDTH, 4), y) for k, (x, y) in slot_place.items()}

    g = {"lanes": lanes}
    partitions = []
    for quadrant, x, y in ((0, q0_x, north_y), (1, q1_x, north_y), (2, q2_x, y0), (3, q3_x, y0)):
        box = Box("u_quadrant%d" % quadrant, x, y, part_width, part_height, PARTITION_ORIENT[quadrant])
        box.quadrant = quadrant
        partitions.append(box)
    memories = []
    for (quadrant, lane), slot in sorted(SLOT.items()):
        x, top = slot_place[slot]
        box = Box("u_road_ram_q%d_l%d" % (quadrant, lane), x, top - sram_height, sram_width, sram_height,
                  ORIENT[slot])
        box.quadrant, box.lane, box.slot = quadrant, lane, slot
        memories.append(box)
    g["partitions"], g["memories"] = partitions, memories
    g["by_name"] = {box.name: box for box in partitions + memories}
    g["by_slot"] = {box.slot: box for box in memories}
    g["die"] = (0.0, 0.0, round(core_x1 + x0, 4), round(core_y1 + y0, 4))
    g["core"] = (x0, y0, core_x1, core_y1)
    g["notch"] = (notch_x, notch_y)
    g["settings"] = s
    g["place_density"] = setting(s, "hub_place_density")
    g["channels"] = channels(g, s)
    g["fences"] = fences(g, s) if setting(s, "hub_fences") else []
    return g


def fences(g, s):
    """Each memory's controller registers stay in the strip beyond its
    port-0 edge, where its read data arrive half a cycle after the clock."""
    strip = setting(s, "hub_strip")
    result = []
    for memory in g["memories"]:
        if memory.orient in ("MX", "R180"):
            y0, y1 = memory.top, memory.top + strip
        else:
            y0, y1 = memory.y - strip, memory.y
        name = "u_mem_ctrl_q%d_l%d" % (memory.quadrant, memory.lane)
        result.append((name, memory.x, round(y0, 4), memory.right, round(y1, 4)))
    return result


def channels(g, s):
    """Soft blockages: the corridors and channels take the router's buffers
    but no logic. The hub band, the southwest corner and the strips keep
    their rows."""
    m = g["by_slot"]
    p = g["by_name"]
    core_x0, core_y0, core_x1, core_y1 = g["core"]
    notch_x, notch_y = g["notch"]
    q0, q1, q2, q3 = (p["u_quadrant%d" % q] for q in range(4))
    lane_w, lane_e = m["under the northwest pair, west"], m["under the northwest pair, east"]
    low_w, up_w = m["northwest block, lower west"], m["northwest block, upper west"]
    bw, mw, tw = (m["southeast block, %s west" % r] for r in ("bottom", "middle", "top"))
    be = m["southeast block, bottom east"]
    strip = setting(s, "hub_strip")
    boxes = [
        ("hub corridor", lane_w.right, lane_w.y - strip, lane_e.x, q0.y),
        ("northwest pin channel", core_x0, lane_w.top, notch_x, q0.y),
        ("northwest pair channel", q0.right, q0.y, q1.x, q0.top),
        ("west of u_quadrant0", core_x0, q0.y, q0.x, low_w.y),
        ("east of u_quadrant1", q1.right, q1.y, notch_x, low_w.y),
        ("over the northwest pair", core_x0, q0.top, notch_x, low_w.y),
        ("northwest block gap", low_w.right, low_w.y, m["northwest block, lower east"].x, up_w.top),
        ("over the northwest block", core_x0, up_w.top, notch_x, core_y1),
        ("southeast pair channel", q2.right, core_y0, q3.x, q2.top),
        ("southeast pin channel", q2.x, q2.top, q3.right, q2.top + setting(s, "hub_south_pins")),
        ("southeast block gap", bw.right, core_y0, be.x, tw.top),
        ("southeast block channel", bw.x, bw.top, core_x1, mw.y),
        ("southeast gap", q3.right, core_y0, bw.x, notch_y),
        ("under the notch", bw.x, tw.top, core_x1, notch_y),
        ("east of the southeast block", be.right, core_y0, core_x1, notch_y),
    ]
    return [(name, round(a, 4), round(b, 4), round(c, 4), round(d, 4))
            for name, a, b, c, d in boxes if c - a > 1.0 and d - b > 1.0]


def pin_anchors(g):
    """The segment bus enters the southwest corner under the west lane-0
    strip, beside the southeast pair, where the input stage sits. Clocks,
    register port and scan come up into the same corner."""
    p = g["by_name"]
    m = g["by_slot"]
    core_x0, core_y0 = g["core"][:2]
    low = core_y0 + 5.0
    high = m["under the northwest pair, west"].y - setting(g["settings"], "hub_strip") - 5.0
    return {
        "segment_y": (low + high) / 2,
        "segment_span": (low, high),
        "south_x": (core_x0 + p["u_quadrant2"].x) / 2,
        "south_span": (core_x0, p["u_quadrant2"].x),
    }


def quarter_faults(g):
    """Both pairs face the hub: the northwest pair over it facing south,
    the southeast pair under it facing north."""
    p = g["by_name"]
    faults = []
    if p["u_quadrant0"].y <= p["u_quadrant2"].top:
        faults.append("the northwest pair does not stand over the southeast pair")
    return faults


def channel_widths(g):
    m = g["by_slot"]
    p = g["by_name"]
    core = g["core"]
    notch_x, notch_y = g["notch"]
    lane_w, lane_e = m["under the northwest pair, west"], m["under the northwest pair, east"]
    return [
        ["northwest pair channel", "%.2f" % (p["u_quadrant1"].x - p["u_quadrant0"].right)],
        ["southeast pair channel", "%.2f" % (p["u_quadrant3"].x - p["u_quadrant2"].right)],
        ["hub corridor", "%.2f" % (lane_e.x - lane_w.right)],
        ["northwest pin channel", "%.2f" % (p["u_quadrant0"].y - lane_w.top)],
        ["west of u_quadrant0", "%.2f" % (p["u_quadrant0"].x - core[0])],
        ["east of u_quadrant1", "%.2f" % (notch_x - p["u_quadrant1"].right)],
        ["hub band, southeast pair to the lane-0 memories",
         "%.2f" % (lane_w.y - p["u_quadrant2"].top)],
        ["southwest corner, west of u_quadrant2", "%.2f" % (p["u_quadrant2"].x - core[0])],
        ["southeast gap", "%.2f" % (m["southeast block, bottom west"].x - p["u_quadrant3"].right)],
        ["over the southeast block", "%.2f" % (notch_y - m["southeast block, top west"].top)],
    ]


def cuts(g, settings, groups, counts, sram_pins, package):
    """Lines across the corridors, with the nets planned across them."""
    p = g["by_name"]
    m = g["by_slot"]
    notch_x, notch_y = g["notch"]
    core_x0, core_y0, core_x1, core_y1 = g["core"]
    word = package["DEF_W"]
    pair_nets = counts["shared"] + 2 * counts["own"]
    road_port = 1 + package["PAGE_W"] + package["WORD_W"]
    write_bus = 1 + package["PAGE_W"] + package["WORD_W"] + word
    status = 4
    tracks = 1 + package["TRK_W"]
    q0, q1, q2, q3 = (p["u_quadrant%d" % q] for q in range(4))
    lane_w, lane_e = m["under the northwest pair, west"], m["under the northwest pair, east"]
    bw, mw, tw = (m["southeast block, %s west" % r] for r in ("bottom", "middle", "top"))
    result = []

    def port0(count):
        return write_bus + (word + status) * count if count else 0

    def add(name, line, demand):
        axis, value, low, high = line
        segments = base.segments_along(g, axis, value, low, high)
        direction = "v" if axis == "y" else "h"
        capacity_ = base.capacity(direction, segments, settings["straps"])
        nets = sum(n for _, n in demand)
        result.append(dict(name=name, line=line, segments=segments, demand=demand, nets=nets,
                           tracks=capacity_, use=nets / capacity_ if capacity_ else float("inf")))

    half_tracks = tracks - tracks // 2
    # NORTH
    # The northwest pair's window nets drop straight into the hub between its
    # lane-0 memories, with the port 0 of the block above it and the track
    # pins of the notch's west edge.
    add("hub corridor, lane-0 row", ("y", (lane_w.y + lane_w.top) / 2, lane_w.right, lane_e.x),
        [("window nets of the northwest pair", pair_nets), ("port-1 addresses", 2 * road_port),
         ("port 0 of the northwest block", port0(4)), ("track pins on the notch's west edge", half_tracks)])
    add("west of u_quadrant0", ("y", (q0.y + q0.top) / 2, core_x0, q0.x),
        [("road_def of u_quadrant0's block memories", 2 * word), ("port 0 of the west column", port0(2))])
    add("east of u_quadrant1", ("y", (q1.y + q1.top) / 2, q1.right, notch_x),
        [("road_def of u_quadrant1's block memories", 2 * word), ("port 0 of the east column", port0(2)),
         ("track pins on the notch's west edge", half_tracks)])
    add("northwest pin channel, west", ("x", lane_w.right - 1.0, lane_w.top, q0.y),
        [("port 0 of the west column", port0(2))])
    add("northwest pin channel, east", ("x", lane_e.x + 1.0, lane_e.top, q1.y),
        [("port 0 of the east column", port0(2)), ("track pins on the notch's west edge", half_tracks)])

    # SOUTH
    # The southeast block's words and port 0 come west through the gap
    # between the pair and the block. u_quadrant2's words run along the
    # pair's pin channel to its far end.
    add("southeast block into the hub", ("x", (q3.right + bw.x) / 2, core_y0, notch_y),
        [("road_def of the southeast block", 6 * word), ("port 0 of the southeast block", port0(6)),
         ("track pins on the notch's south edge", tracks // 2)])
    add("southeast gap, middle row", ("y", (mw.y + mw.top) / 2, q3.right, bw.x),
        [("road_def of the top row", 2 * word), ("port 0 of the bottom row", port0(2))])
    add("southeast pin channel, over u_quadrant2", ("x", (q2.x + q2.right) / 2, core_y0,
                                                       q2.top + setting(settings, "hub_south_pins")),
        [("road_def of u_quadrant2", 3 * word)])
    return result


def road_lengths(g, groups, sram_pins):
    """Each word from the middle of its dout1 span to the middle of its
    lane's pins: block words by the column beside the northwest pair or by
    the gap west of the southeast block, lane-0 words straight up."""
    p = g["by_name"]
    core_x0 = g["core"][0]
    notch_x = g["notch"][0]
    dout1 = [x for n, pin in sram_pins.items() if n.startswith("dout1") for r in pin["rects"] for x in (r[1], r[3])]
    m = g["by_slot"]
    via = {0: (core_x0 + p["u_quadrant0"].x) / 2, 1: (p["u_quadrant1"].right + notch_x) / 2}
    gap_x = (p["u_quadrant3"].right + m["southeast block, bottom west"].x) / 2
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
        if memory.slot.startswith("northwest block"):
            column = via[memory.quadrant]
            length = abs(source_x - column) + abs(sink_y - source_y) + abs(column - sink_x)
            route = "down the pair's side"
        elif memory.slot.startswith("southeast block"):
            length = abs(source_x - gap_x) + abs(sink_y - source_y) + abs(gap_x - sink_x)
            route = "west through the gap"
        else:
            length = direct
            route = "straight"
        rows.append(dict(memory=memory, part=part, spots=(spots[0], spots[-1]), pins=(pins[0], pins[-1]),
                         route=route, detour=length - direct, length=length))
    return rows


def main():
    base.SLOT = SLOT
    base.ORIENT = ORIENT
    base.PARTITION_ORIENT = PARTITION_ORIENT
    values = dict(DEFAULTS)
    for index, item in enumerate(sys.argv[:-1]):
        if item == "--set":
            name, _, value = sys.argv[index + 1].partition("=")
            if name in values:
                values[name] = float(value)
    # The strips and stacking gaps are the candidate's own, below the 60 um
    # and 80 um that the release's plan keeps.
    base.PORT0_STRIP_MIN = values["hub_strip"]
    base.SRAM_GAP_MIN = values["hub_stack_gap"]
    base.derive = derive
    base.channels = channels
    base.pin_anchors = pin_anchors
    base.quarter_faults = quarter_faults
    base.channel_widths = channel_widths
    base.cuts = cuts
    base.road_lengths = road_lengths
    return base.main()


if __name__ == "__main__":
    sys.exit(main())
