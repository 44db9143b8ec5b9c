#!/usr/bin/env python3
"""Top floorplan of kedougou_trf with the memories in two banks and both pairs facing a hub band."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_budget as base  # noqa: E402

from floorplan_budget import Box, ROW_HEIGHT, SITE_WIDTH, up, down, sram_top, sram_top_below  # noqa: E402

# MARGINS
# The plan's own stretches, in um. Any of them can be replaced on the
# command line with --set NAME=VALUE.
DEFAULTS = {
    "bank_box": 8.0e6,           # the box, in um2: the width follows from the height
    "bank_strip": 80.0,          # rows beyond a lone port-0 edge
    "bank_shared_strip": 90.0,   # two port-0 edges and their controllers
    "bank_word_channel": 60.0,   # two dout1 edges facing each other, northwest
    "bank_se_word_channel": 76.0,  # the same in the southeast bank, with four memories' words
    "bank_se_shared_strip": 83.1,  # the same in the southeast bank, one memory step less than the northwest's
    "bank_top_channel": 34.6,    # one dout1 edge under the notch's line, with its capture registers
    "bank_north_gap": 40.0,      # northwest bank's lowest dout1 over the northwest pair's back
    "bank_east_gap": 220.0,      # notch's line to the southeast bank
    "bank_north_shift": -42.0,   # the northwest pair west of the quarter's middle
    "bank_north_channel": 22.0,  # inside the northwest pair, with both partitions' port-1 address
    "bank_nw_gap": 70.0,         # between the northwest columns, with both columns' port-0 side pins
    "bank_west_spare": 116.0,    # west of the northwest bank: the west column's words and port 0
    "bank_pin_channel": 50.0,    # free of cells along both pairs' pin edges
    "bank_place_density": 0.50,  # the hub's rows, in the band and east of the southeast pair
    "bank_waypoint_offset": 25.0,  # the top row's repeater boxes east of the bank's traffic line
    "bank_waypoint_pitch": 12.88,  # one repeater and its share of the box, four to a row
}
base.REQUIRED_SETTINGS = ["margin_x", "margin_y", "memory_gap", "pair_channel"]

# MEMORY SLOTS
# The northwest bank, two columns of three memories, fills the northwest
# quarter: u_quadrant0's memories in the west column, u_quadrant1's in the
# east one. The southeast bank fills the west part of the southeast
# quarter. Both pairs stand in the southwest quarter, the northwest pair
# facing south over the hub band, the southeast pair on the south edge
# facing north. u_quadrant2 and u_quadrant3 both stand mirrored, so that
# their road pins lie at their east ends, towards the southeast bank.
SLOT = {
    (0, 0): "northwest bank, bottom west",
    (0, 1): "northwest bank, middle west",
    (0, 2): "northwest bank, top west",
    (1, 0): "northwest bank, bottom east",
    (1, 1): "northwest bank, middle east",
    (1, 2): "northwest bank, top east",
    (2, 0): "southeast bank, bottom west",
    (2, 1): "southeast bank, middle west",
    (2, 2): "southeast bank, top west",
    (3, 0): "southeast bank, bottom east",
    (3, 1): "southeast bank, middle east",
    (3, 2): "southeast bank, top east",
}

# In the northwest bank the bottom and top memories face down, so that the
# bottom one's words leave over the pair's back and the top one's meet the
# middle one's in the channel between them. The west column is mirrored,
# so that both columns show their port-1 side pins to the channels beside
# the bank, where the addresses come up from the pair's sides, and their
# port-0 side pins to each other. In the southeast bank the bottom and
# middle memories face each other across a channel level with the
# southeast pair's pins, and the east column is mirrored, so that the
# columns show each other the side pins of port 1.
ORIENT = {
    "northwest bank, bottom west": "R180",
    "northwest bank, middle west": "MY",
    "northwest bank, top west": "R180",
    "northwest bank, bottom east": "MX",
    "northwest bank, middle east": "R0",
    "northwest bank, top east": "MX",
    "southeast bank, bottom west": "R0",
    "southeast bank, middle west": "MX",
    "southeast bank, top west": "R0",
    "southeast bank, bottom east": "MY",
    "southeast bank, middle east": "R180",
    "southeast bank, top east": "MY",
}
PARTITION_ORIENT = {0: "MX", 1: "R180", 2: "MY", 3: "MY"}


def setting(s, name):
    return s.get(name, DEFAULTS[name])


def derive(s, sram, partition, lanes):
    """Every macro, region and pin anchor. The southeast bank's column sets
    the notch's line, the box's area its width, and the hub band gets what
    the west half has left between the pairs."""
    if lanes != 3:
        base.fail("the slot table covers LANES = 3, the package sets %d" % lanes)
    sram_width, sram_height = sram
    part_width, part_height = partition
    x0, y0 = s["margin_x"], s["margin_y"]
    gap = s["memory_gap"]
    strip = setting(s, "bank_strip")
    shared = setting(s, "bank_shared_strip")
    words = setting(s, "bank_word_channel")

    # HEIGHT
    # Southeast bank, south to north: strip, bottom row, word channel,
    # middle row, shared strip, top row, top channel.
    se_bottom = sram_top(y0 + strip + sram_height)
    se_middle = sram_top(se_bottom + setting(s, "bank_se_word_channel") + sram_height)
    se_top = sram_top(se_middle + setting(s, "bank_se_shared_strip") + sram_height)
    notch_y = y0 + up(se_top + setting(s, "bank_top_channel") - y0, ROW_HEIGHT)
    core_y1 = round(2 * notch_y - y0, 4)

    # WIDTH
    notch_x = down(setting(s, "bank_box") / (4 * notch_y), SITE_WIDTH)
    core_x1 = round(2 * notch_x - x0, 4)

    # Northwest bank, hanging from the core's top edge: strip, top row,
    # word channel, middle row, shared strip, bottom row.
    nw_top = sram_top_below(core_y1 - strip)
    nw_middle = sram_top_below(nw_top - sram_height - words)
    nw_bottom = sram_top_below(nw_middle - sram_height - shared)
    north_top = nw_bottom - sram_height - setting(s, "bank_north_gap")
    north_y = y0 + ((north_top - part_height - y0) // ROW_HEIGHT) * ROW_HEIGHT

    # The northwest bank leaves a narrow column at its west and a wide one
    # at its east, which also takes the bank's port 0 and the track pins of
    # the notch's west edge. Its lower west memory then stands nearer the
    # pair's west side than the channel inside the pair.
    nw_west = up(x0 + setting(s, "bank_west_spare"), SITE_WIDTH)
    nw_east = up(nw_west + sram_width + setting(s, "bank_nw_gap"), SITE_WIDTH)
    se_west = up(notch_x + setting(s, "bank_east_gap"), SITE_WIDTH)
    se_east = up(se_west + sram_width + gap, SITE_WIDTH)

    # The northwest pair sits west of the quarter's middle, since its east
    # side also carries the bank's port 0 to the register file, its clock,
    # reset and scan, and half the track pins.
    centre = (x0 + notch_x) / 2
    north_centre = centre + setting(s, "bank_north_shift")
    q0_x = base.partition_x(north_centre, setting(s, "bank_north_channel"), part_width, "west")
    q1_x = base.partition_x(north_centre, setting(s, "bank_north_channel"), part_width, "east")
    q2_x = base.partition_x(centre, s["pair_channel"], part_width, "west")
    q3_x = base.partition_x(centre, s["pair_channel"], part_width, "east")
    # A mirrored partition keeps its far edge on the pin grid: both of the
    # southeast pair are mirrored, so the west one moves to the grid too.
    q2_x = round(base.down(q2_x + part_width, base.PIN_GRID) - part_width, 4)

    slot_place = {
        "northwest bank, bottom west": (nw_west, nw_bottom),
        "northwest bank, middle west": (nw_west, nw_middle),
        "northwest bank, top west": (nw_west, nw_top),
        "northwest bank, bottom east": (nw_east, nw_bottom),
        "northwest bank, middle east": (nw_east, nw_middle),
        "northwest bank, top east": (nw_east, nw_top),
        "southeast bank, bottom west": (se_west, se_bottom),
        "southeast bank, middle west": (se_west, se_middle),
        "southeast bank, top west": (se_west, se_top),
        "southeast bank, bottom east": (se_east, se_bottom),
        "southeast bank, middle east": (se_east, se_middle),
        "southeast bank, top east": (se_east, se_top),
    }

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
    g["place_density"] = setting(s, "bank_place_density")
    g["channels"] = channels(g, s)
    g["waypoints"] = waypoints(g, s)
    return g


def waypoints(g, s):
    """The top row's words come down between the pair and the bank. Each
    of the two memories gets a box of repeaters there, east of the line
    that counts the bank's traffic and under the northwest pair's pin
    channel, so that no word can take the shorter way down the northwest
    pair's east side, whose corridor the plan fills with that pair's own
    traffic. A box holds eight rows of four repeaters, at about 60% of its
    rows."""
    p = g["by_name"]
    m = g["by_slot"]
    gap_x = (p["u_quadrant3"].right + m["southeast bank, bottom west"].x) / 2
    x0 = up(gap_x + setting(s, "bank_waypoint_offset"), SITE_WIDTH)
    x1 = x0 + 4 * setting(s, "bank_waypoint_pitch")
    top = p["u_quadrant0"].y - setting(s, "bank_pin_channel") - ROW_HEIGHT
    boxes = []
    for slot in ("southeast bank, top west", "southeast bank, top east"):
        y1 = down(top, ROW_HEIGHT)
        y0 = y1 - 8 * ROW_HEIGHT
        boxes.append((m[slot].name, round(x0, 4), round(y0, 4), round(x1, 4), round(y1, 4)))
        top = y0 - ROW_HEIGHT
    return boxes


def channels(g, s):
    """Soft blockages: the channels beside the northwest pair and its bank,
    the strips along both pairs' pin edges, the word channels and the gaps
    between columns carry wires and the router's buffers only. The band,
    the strips and the southeast quarter's free columns keep their rows,
    but for the band's east end beyond the line that counts the southeast
    bank's traffic: the hub's logic, placed there, put up to 900 of its
    own nets across that line, and the bank's nets then passed 60% of its
    tracks."""
    m = g["by_slot"]
    p = g["by_name"]
    core_x0, core_y0, core_x1, core_y1 = g["core"]
    notch_x, notch_y = g["notch"]
    q0, q1, q2, q3 = (p["u_quadrant%d" % q] for q in range(4))
    nbw, nmw, ntw = (m["northwest bank, %s west" % r] for r in ("bottom", "middle", "top"))
    nbe = m["northwest bank, bottom east"]
    sbw, smw, stw = (m["southeast bank, %s west" % r] for r in ("bottom", "middle", "top"))
    sbe = m["southeast bank, bottom east"]
    boxes = [
        ("west of the northwest pair", core_x0, q0.y, q0.x, q0.top),
        ("east of the northwest pair", q1.right, q1.y, notch_x, q1.top),
        ("over the northwest pair", core_x0, q0.top, notch_x, nbw.y),
        ("northwest pair channel", q0.right, q0.y, q1.x, q0.top),
        ("northwest word channel", core_x0, nmw.top, notch_x, ntw.y),
        ("west of the northwest bank", core_x0, nbw.y, nbw.x, core_y1),
        ("east of the northwest bank", nbe.right, nbe.y, notch_x, core_y1),
        ("northwest bank gap", nbw.right, nbw.y, nbe.x, ntw.top),
        ("southeast pair channel", q2.right, core_y0, q3.x, q2.top),
        ("northwest pin channel", q0.x, q0.y - setting(s, "bank_pin_channel"), q1.right, q0.y),
        ("southeast pin channel", q2.x, q2.top, q3.right, q2.top + setting(s, "bank_pin_channel")),
        ("southeast word channel", sbw.x, sbw.top, core_x1, smw.y),
        ("southeast bank gap", sbw.right, sbw.y, sbe.x, stw.top),
        ("southeast top channel", sbw.x, stw.top, core_x1, notch_y),
        ("southeast corridor", (q3.right + sbw.x) / 2, q2.top, sbw.x, q0.y),
    ]
    return [(name, round(a, 4), round(b, 4), round(c, 4), round(d, 4))
            for name, a, b, c, d in boxes if c - a > 1.0 and d - b > 1.0]


def pin_anchors(g):
    """The segment bus enters the hub band from the west. Clocks, register
    port and scan come up on the wider stretch of the south edge that no
    macro covers: between the southeast pair and the bank, or east of the
    bank."""
    p = g["by_name"]
    m = g["by_slot"]
    core_x1 = g["core"][2]
    low = p["u_quadrant2"].top + 5.0
    high = p["u_quadrant0"].y - 5.0
    spans = [(p["u_quadrant3"].right, m["southeast bank, bottom west"].x),
             (m["southeast bank, bottom east"].right, core_x1)]
    west, east = max(spans, key=lambda span: span[1] - span[0])
    return {
        "segment_y": (low + high) / 2,
        "segment_span": (low, high),
        "south_x": (west + east) / 2,
        "south_span": (west, east),
    }


def quarter_faults(g):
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
    return [
        ["northwest pair channel", "%.2f" % (p["u_quadrant1"].x - p["u_quadrant0"].right)],
        ["southeast pair channel", "%.2f" % (p["u_quadrant3"].x - p["u_quadrant2"].right)],
        ["hub band, between the pairs", "%.2f" % (p["u_quadrant0"].y - p["u_quadrant2"].top)],
        ["west of the northwest pair", "%.2f" % (p["u_quadrant0"].x - core[0])],
        ["east of the northwest pair", "%.2f" % (notch_x - p["u_quadrant1"].right)],
        ["northwest pair's back to the bank", "%.2f" % (m["northwest bank, bottom west"].y - p["u_quadrant0"].top)],
        ["west of the northwest bank", "%.2f" % (m["northwest bank, bottom west"].x - core[0])],
        ["east of the northwest bank", "%.2f" % (notch_x - m["northwest bank, bottom east"].right)],
        ["southeast pair to the bank", "%.2f" % (m["southeast bank, bottom west"].x - p["u_quadrant3"].right)],
        ["east of the southeast bank", "%.2f" % (core[2] - m["southeast bank, bottom east"].right)],
    ]


def cuts(g, settings, groups, counts, sram_pins, package):
    """Lines across the channels, with the nets planned across them. The
    hub band is the hub itself: both pairs' windows open into it and its
    rows hold the logic that they feed, so global routing judges it.

    The register file ORs each memory's read word behind its valid bit,
    and decodes each memory's requests from the held address, so with that
    logic beside a bank the bank's port 0 is the held request and one read
    word. The register file stands at the band's east end, beside the
    south pins, so the northwest bank's port 0 passes the pair on its east
    side or down the channel inside it."""
    p = g["by_name"]
    m = g["by_slot"]
    notch_x, notch_y = g["notch"]
    core_x0, core_y0, core_x1, core_y1 = g["core"]
    word = package["DEF_W"]
    road_port = 1 + package["PAGE_W"] + package["WORD_W"]
    write_bus = 1 + package["PAGE_W"] + package["WORD_W"] + word
    status = 4
    tracks = 1 + package["TRK_W"]
    # Two clock branches (each memory's clk0 and clk1), the controllers'
    # reset and a scan chain in and out
    bank_service = 5
    signal = [pin for pin in sram_pins.values() if pin["use"] not in ("POWER", "GROUND")]
    east = max(r[3] for pin in signal for r in pin["rects"])
    side0 = sum(1 for pin in signal if any(r[0] == "met3" and r[1] <= 0.0 for r in pin["rects"]))
    side1 = sum(1 for pin in signal if any(r[0] == "met3" and r[3] >= east for r in pin["rects"]))
    q0, q1, q2, q3 = (p["u_quadrant%d" % q] for q in range(4))
    nbw, nmw, ntw = (m["northwest bank, %s west" % r] for r in ("bottom", "middle", "top"))
    nme = m["northwest bank, middle east"]
    sbw, smw, stw = (m["southeast bank, %s west" % r] for r in ("bottom", "middle", "top"))
    sme = m["southeast bank, middle east"]
    result = []

    def port0(count):
        return write_bus + (word + status) * count if count else 0

    def merged():
        return write_bus + word

    def add(name, line, demand):
        axis, value, low, high = line
        segments = base.segments_along(g, axis, value, low, high)
        direction = "v" if axis == "y" else "h"
        capacity_ = base.capacity(direction, segments, settings["straps"])
        nets = sum(n for _, n in demand)
        result.append(dict(name=name, line=line, segments=segments, demand=demand, nets=nets,
                           tracks=capacity_, use=nets / capacity_ if capacity_ else float("inf")))

    # NORTH
    # Every net between the northwest bank and the hub passes the
    # northwest pair: each column's words on its own side, both
    # partitions' port-1 addresses up the channel inside the pair, since
    # their pins stand at the partitions' inner ends, and on the east
    # side, towards the register file, the bank's port 0, its clock, reset
    # and scan, and the track pins of the notch's west edge. The first
    # line counts them all against the tracks of the three channels
    # beside and inside the pair.
    middle = (q0.y + q0.top) / 2
    west_fixed = [("road_def of u_quadrant0", 3 * word)]
    middle_fixed = [("port-1 address of u_quadrant0", road_port), ("port-1 address of u_quadrant1", road_port)]
    east_fixed = [("road_def of u_quadrant1", 3 * word),
                  ("track pins on the notch's west edge", tracks // 2 + 1), ("port 0 of the northwest bank", merged()),
                  ("clock, reset and scan of the bank", bank_service)]
    add("past the northwest pair", ("y", middle, core_x0, notch_x), west_fixed + middle_fixed + east_fixed)
    add("west of the northwest pair", ("y", middle, core_x0, q0.x), west_fixed)
    add("northwest pair channel", ("y", middle, q0.right, q1.x), middle_fixed)
    add("east of the northwest pair", ("y", middle, q1.right, notch_x), east_fixed)
    # Beside the bank the words of the middle and top rows and the top
    # row's port 0 come down. The bottom row's words leave over the pair's
    # back, and the port 0 of the two lower rows leaves by their shared strip.
    bank_middle = (nmw.y + nmw.top) / 2
    add("west of the northwest bank", ("y", bank_middle, core_x0, nmw.x),
        [("road_def of the middle and top rows", 2 * word), ("port 0 of the top row", port0(1))])
    add("east of the northwest bank", ("y", bank_middle, nme.right, notch_x),
        [("road_def of the middle and top rows", 2 * word), ("port 0 of the top row", port0(1))])
    add("northwest bank gap", ("y", bank_middle, nmw.right, nme.x), [("port-0 side pins", 2 * side0)])
    add("over the northwest pair", ("x", nbw.x, q0.top, nbw.top),
        [("road_def of the bottom west memory", word)])

    # SOUTHEAST
    # The bank's traffic leaves westwards, across the hub rows between the
    # pair's east end and the bank. The words of the two lower rows run
    # along their channel and over the memories.
    add("southeast pair to the bank", ("x", (q3.right + sbw.x) / 2, core_y0, notch_y),
        [("road_def of the southeast bank", 6 * word), ("port 0 of the southeast bank", merged()),
         ("port-1 addresses of the southeast pair", 2 * road_port), ("track pins", tracks // 2)])
    # The line stands west of the dout1 spans and east of the port-0 side
    # pins on the bank's west edge.
    add("southeast word channel", ("x", sbw.x + 100.0, sbw.y, smw.top),
        [("road_def of the two lower rows", 4 * word)])
    add("southeast bank gap", ("y", (smw.y + smw.top) / 2, smw.right, sme.x), [("port-1 side pins", 2 * side1)])
    add("southeast top channel", ("x", stw.x + 100.0, stw.y, notch_y), [("road_def of the top row", 2 * word)])
    return result


def road_lengths(g, groups, sram_pins):
    """Each word from the middle of its dout1 span to the middle of its
    lane's pins. Northwest words come down the side of the pair nearer
    their column. Southeast words of the bottom and middle rows run west
    along their channel, those of the top row come down between the pair
    and the bank."""
    p = g["by_name"]
    core_x0 = g["core"][0]
    notch_x = g["notch"][0]
    dout1 = [x for n, pin in sram_pins.items() if n.startswith("dout1") for r in pin["rects"] for x in (r[1], r[3])]
    m = g["by_slot"]
    sides = {0: (core_x0 + p["u_quadrant0"].x) / 2, 1: (p["u_quadrant1"].right + notch_x) / 2}
    gap_x = (p["u_quadrant3"].right + m["southeast bank, bottom west"].x) / 2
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
        if memory.slot.startswith("northwest bank"):
            side = sides[memory.quadrant]
            length = abs(source_x - side) + abs(sink_y - source_y) + abs(side - sink_x)
            route = "down the pair's side"
        elif memory.slot.endswith(("top west", "top east")):
            channel_y = (memory.top + g["notch"][1]) / 2
            length = abs(source_x - gap_x) + (channel_y - source_y) + (channel_y - sink_y) + abs(gap_x - sink_x)
            route = "down between pair and bank"
        else:
            length = direct
            route = "along the word channel"
        rows.append(dict(memory=memory, part=part, spots=(spots[0], spots[-1]), pins=(pins[0], pins[-1]),
                         route=route, detour=length - direct, length=length))
    return rows


def ir_estimate(g, settings):
    """Static drop on met5 alone, for a uniform load in each region: the
    northwest quarter holds only its bank and is fed from the die's west
    edge, and south of the notch the straps run the die's width, fed at
    both ends, under all four partitions."""
    width5, pitch5 = settings["straps"]["met5"]
    die_x1, die_y1 = g["die"][2], g["die"][3]
    notch_x, notch_y = g["notch"]
    resistance = base.SHEET_MET5 / width5
    north = [box for box in g["partitions"] + g["memories"] if box.y >= notch_y]
    north_parts = sum(1 for box in north if box.name.startswith("u_quadrant"))
    north_memories = len(north) - north_parts
    north_mw = north_parts * base.PARTITION_MW + north_memories * base.SRAM_MW + 0.1 * base.HUB_MW
    south_mw = ((len(g["partitions"]) - north_parts) * base.PARTITION_MW
                + (len(g["memories"]) - north_memories) * base.SRAM_MW + 0.9 * base.HUB_MW)
    rows = []
    strap_current = north_mw / 1000 / base.SUPPLY_V * pitch5 / (die_y1 - notch_y)
    rows.append(("northwest quarter, fed from the west", north_mw, notch_x,
                 strap_current * resistance * notch_x / 2))
    strap_current = south_mw / 1000 / base.SUPPLY_V * pitch5 / notch_y
    rows.append(("south of the notch, fed from both ends", south_mw, die_x1,
                 strap_current * resistance * die_x1 / 8))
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
    base.PORT0_STRIP_MIN = values["bank_strip"]
    base.derive = derive
    base.channels = channels
    base.pin_anchors = pin_anchors
    base.quarter_faults = quarter_faults
    base.channel_widths = channel_widths
    base.cuts = cuts
    base.road_lengths = road_lengths
    base.ir_estimate = ir_estimate
    return base.main()


if __name__ == "__main__":
    sys.exit(main())
