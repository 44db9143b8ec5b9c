"""Generates the testbench cases under tests/cases from the reference model."""

import argparse
import filecmp
import math
import random
import sys
import tempfile
from fractions import Fraction
from pathlib import Path

from trf_model import (BEATS, BINS, CANDS, LANES, MEMS, MEM_WORDS, OFF_WORD, PAGE_WORDS, PAGES,
                       QUADS, ROADS, SECTOR_SEEDS, SEEDS, SECTORS, SL, TRACKS, WORDS, Candidate,
                       Road, RoadFinder, direct_masks, map_to_beats, merge, road_word, set_bin)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# FRAME SPACING
MIN_GAP = WORDS - BEATS          # idle cycles after a full frame, WORDS cycles start to start
TOO_CLOSE_GAP = MIN_GAP - 1
FIRST_GAP = 2
MOST_FRAMES = 120        # in one case, to keep its run short

# REGISTER WRITE TIMING, clk cycles after the previous frame's last beat
CLK_PERIOD = Fraction(1000, 108)                   # ns
CFG_PERIOD = Fraction(25)                          # ns
REGISTERS = ("page", "sl_mask", "sector_mask")     # order of the bench's writes
WRITE_START = {"page": 5, "sl_mask": 5, "sector_mask": 36}     # bench starts the write
READ_CYCLE = {"page": 4, "sl_mask": 2, "sector_mask": 25}      # frame takes the value
TAKE_DELAY = 2 * CFG_PERIOD / CLK_PERIOD           # raise on a cfg_clk edge, taken at the next
PORT_BUSY = 18 * CFG_PERIOD / CLK_PERIOD           # 12 to cfg_ack, 2 to drop both, 4 with it low
WRITE_DELAY = 8                                    # clk cycles from the taking edge

# LEAST GAPS FOR REGISTER CHANGES, from the timing above with the port idle beforehand
PAGE_GAP = MIN_GAP       # taken by 11.4, held from 19, read in gap + 12, so the spacing rules
SL_MASK_GAP = 9          # taken by 11.4, held from 19, read in gap + 10
SL_MASK_AGAIN_GAP = 41   # after SL_MASK at gap 9, taken by 43.0, held from 51, read in gap + 10
SECTOR_MASK_GAP = 17     # taken by 42.4, held from 50, read in gap + 33
SEVERAL_GAP = 83         # third write taken by 108.6, held from 116, read in gap + 33


# CASE BUILDER
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.roads = {}          # (memory, word address) -> definition
        self.extra = {}          # words outside the used part of a used page
        self.frames = []
        self.page = 0
        self.sl_mask = 0
        self.sector_mask = 0
        self.results = None

    # ROADS
    def set_road(self, q, page, road, word):
        self.roads[(q * LANES + road % LANES, page * PAGE_WORDS + road // LANES)] = word

    def set_page(self, page, definitions):
        """definitions[q][road], or a flat list of 48 words for every quadrant."""
        for q in range(QUADS):
            row = definitions[q] if len(definitions) == QUADS else definitions
            for road in range(ROADS):
                self.set_road(q, page, road, row[road])

    def road(self, q, page, road):
        key = (q * LANES + road % LANES, page * PAGE_WORDS + road // LANES)
        return Road.decode(self.roads[key])

    # FRAMES
    def add_frame(self, layers, gap=MIN_GAP, beats=BEATS, page=None, sl_mask=None,
                  sector_mask=None):
        if page is not None:
            self.page = page
        if sl_mask is not None:
            self.sl_mask = sl_mask
        if sector_mask is not None:
            self.sector_mask = sector_mask
        if not self.frames:
            gap = max(gap, FIRST_GAP)
        self.frames.append({"gap": gap, "beats": beats, "data": map_to_beats(layers),
                            "page": self.page, "sl_mask": self.sl_mask,
                            "sector_mask": self.sector_mask})
        return len(self.frames) - 1

    def change_gap(self, page=None, sl_mask=None, sector_mask=None):
        """Smallest gap, not below the rule for the changes, that the register writes allow."""
        frame = {"beats": BEATS, "page": self.page if page is None else page,
                 "sl_mask": self.sl_mask if sl_mask is None else sl_mask,
                 "sector_mask": self.sector_mask if sector_mask is None else sector_mask}
        gap = max(MIN_GAP, rule_gap(self.frames[-1], frame)) if self.frames else FIRST_GAP
        while write_problems(self.frames + [dict(frame, gap=gap)]):
            gap += 1
        return gap

    # TRACK PLACEMENT
    def place(self, layers, phi, road, page=None, mask=0x1F, jitter=True):
        """Set the bins of road at seed phi in the superlayers of mask."""
        definition = self.road((phi % BINS) // SEEDS, self.page if page is None else page, road)
        for s in range(SL):
            if not (mask >> s) & 1:
                continue
            width = definition.widths[s]
            delta = self.random.randint(-width, width) if jitter else 0
            set_bin(layers, s, phi + definition.offsets[s] + delta)

    def noise(self, layers, occupancy):
        for s in range(SL):
            for phi in range(BINS):
                if self.random.random() < occupancy:
                    set_bin(layers, s, phi)

    def inject(self, layers, count, page=None):
        """Tracks that really match an active road of the page, one superlayer missing at most."""
        page = self.page if page is None else page
        for _ in range(count):
            phi = self.random.randrange(BINS)
            active = [r for r in range(ROADS)
                      if self.road(phi // SEEDS, page, r).needed is not None]
            road = self.random.choice(active)
            needed = self.road(phi // SEEDS, page, road).needed
            mask = 0x1F
            if needed < SL and self.random.random() < 0.4:
                mask &= ~(1 << self.random.randrange(SL))
            self.place(layers, phi, road, page, mask)

    # OUTPUT
    def trial(self, layers, page=0, sl_mask=0, sector_mask=0):
        """Result of one map on the roads set so far, outside the schedule."""
        model = RoadFinder()
        for (m, a), value in self.roads.items():
            model.memory[m][a] = value
        model.page, model.sl_mask, model.sector_mask = page, sl_mask, sector_mask
        return model.evaluate(map_to_beats(layers), 0)

    def evaluate(self):
        model = RoadFinder()
        for address, data in self.used_words():
            model.write(address, data)
        self.model = model
        self.results = dict(model.run_schedule(self.frames))
        return self.results

    def used_words(self):
        pages = {frame["page"] for frame in self.frames}
        words = dict(self.extra)
        for m in range(MEMS):
            for page in pages:
                for word in range(WORDS):
                    key = (m, page * PAGE_WORDS + word)
                    words[key] = self.roads.get(key, OFF_WORD)
        for key, value in self.roads.items():
            if value != 0:
                words[key] = value
        return [(0x100 * m + a, words[(m, a)]) for m, a in sorted(words)]

    def check_schedule(self):
        errors = schedule_errors(self.frames)
        if errors:
            raise ValueError(f"{self.name}: {'; '.join(errors[:3])}")
        if len(self.frames) > MOST_FRAMES:
            raise ValueError(f"{self.name}: {len(self.frames)} frames")

    def write(self, root):
        self.check_schedule()
        if self.results is None:
            self.evaluate()
        folder = Path(root) / self.name
        folder.mkdir(parents=True, exist_ok=True)

        lines = []
        for m in range(MEMS):
            for a in range(MEM_WORDS):
                value = self.model.memory[m][a]
                lines.append(f"{0 if value is None else value:08x}")
        (folder / "roads.hex").write_text("\n".join(lines) + "\n")

        lines = [f"{address:04x} {data:08x}" for address, data in self.used_words()]
        (folder / "roads_used.txt").write_text("\n".join(lines) + "\n")

        lines = [f"{beat:040x}" for frame in self.frames for beat in frame["data"]]
        (folder / "frames.hex").write_text("\n".join(lines) + "\n")

        lines = [f"{f['gap']} {f['beats']} {f['page']} {f['sl_mask']:02x} {f['sector_mask']:08x}"
                 for f in self.frames]
        (folder / "sched.txt").write_text("\n".join(lines) + "\n")

        lines = [f"{index} " + " ".join(f"{beat:016x}" for beat in self.results[index].beats)
                 for index in sorted(self.results)]
        lines.append(f"counts {self.model.frames} {self.model.dropped}")
        (folder / "expect.txt").write_text("\n".join(lines) + "\n")


# SCHEDULE RULES
def rule_gap(previous, frame):
    changed = [name for name in REGISTERS if frame[name] != previous[name]]
    if len(changed) > 1:
        return SEVERAL_GAP
    if changed == ["page"]:
        return PAGE_GAP
    if changed == ["sl_mask"]:
        return SL_MASK_GAP
    if changed == ["sector_mask"]:
        return SECTOR_MASK_GAP
    return 1


def write_problems(frames):
    """Register writes that may miss their frame, taking every bound at its worst."""
    problems = []
    previous = {"page": 0, "sl_mask": 0, "sector_mask": 0}
    previous_last = None
    port_free = None
    last = -1
    for index, frame in enumerate(frames):
        last += frame["gap"] + frame["beats"]
        for name in REGISTERS:
            if index == 0 or frame[name] == previous[name]:
                continue
            if WRITE_START[name] <= READ_CYCLE[name]:
                problems.append(f"frame {index}: {name} may be written before the frame "
                                f"before it reads it")

            # from the end of the cycle in which the bench starts the write
            take = previous_last + WRITE_START[name] + 1 + TAKE_DELAY
            if port_free is not None:
                take = max(take, port_free)
            port_free = take + PORT_BUSY
            held = math.floor(take + WRITE_DELAY)
            if held > last + READ_CYCLE[name]:
                problems.append(f"frame {index}: {name} is held from cycle "
                                f"{held - previous_last} after the last beat before it, "
                                f"read in cycle {last + READ_CYCLE[name] - previous_last}")
        previous = frame
        previous_last = last
    return problems


def schedule_errors(frames):
    """Gap rules and write timing of a schedule, as listed in the Test cases note."""
    errors = []
    previous = {"page": 0, "sl_mask": 0, "sector_mask": 0}
    for index, frame in enumerate(frames):
        needed = FIRST_GAP if index == 0 else rule_gap(previous, frame)
        if index == 0 and any(frame[name] != previous[name] for name in REGISTERS):
            errors.append("frame 0 does not run with the reset values")
        if frame["gap"] < needed:
            errors.append(f"frame {index} gap {frame['gap']} is too short for its register "
                          f"changes (needs {needed})")
        if not 1 <= frame["beats"] <= BEATS:
            errors.append(f"frame {index} has {frame['beats']} beats")
        previous = frame
    return errors + write_problems(frames)


# ROAD SETS
def curvature_roads(rng, width_bias=0):
    """48 roads from straight to the largest curvature, both charges, lane 0 positive."""
    shape = (-1.0, -0.5, 0.0, 0.5, 1.0)
    words = []
    for road in range(ROADS):
        magnitude = (road // 2) * 7.0 / (ROADS // 2 - 1)
        sign = 1 if road % 2 == 0 else -1
        offsets = []
        for s in range(SL):
            value = round(sign * magnitude * shape[s]) + rng.choice((-1, 0, 0, 0, 1))
            offsets.append(max(-8, min(7, value)))
        base = 0 if road < 16 else 1 if road < 36 else 2
        widths = [max(0, min(3, base + width_bias + rng.choice((-1, 0, 0, 1)))) for _ in range(SL)]
        threshold = rng.choices((0, 1, 2, 3), weights=(10, 70, 15, 5))[0]
        words.append(road_word(offsets, widths, threshold))
    return words


def pattern_roads(rng, widths=0, threshold=0):
    """Roads with distinct random offsets, so sparse hits select exactly one road and seed."""
    words = []
    seen = set()
    while len(words) < ROADS:
        offsets = tuple(rng.randint(-8, 7) for _ in range(SL))
        if offsets in seen:
            continue
        seen.add(offsets)
        words.append(road_word(offsets, (widths,) * SL, threshold))
    return words


def empty_map():
    return [0] * SL


def expect_candidate(case, frame, sector, road, seed, hit):
    found = case.results[frame].candidates[sector]
    wanted = (road, seed, hit)
    if found is None or (found.road, found.seed, found.hit) != wanted:
        raise AssertionError(f"{case.name}: frame {frame} sector {sector} gives {found}, "
                             f"wanted {wanted}")


def expect_track(case, frame, road, phi, present=True):
    roads_and_phis = [(track[0], track[1]) for track in case.results[frame].tracks]
    if ((road, phi) in roads_and_phis) != present:
        raise AssertionError(f"{case.name}: frame {frame} track road {road} phi {phi} "
                             f"{'missing' if present else 'present'}")


# CASES
def case_random():
    case = Case("random", 101)
    for page in range(PAGES):
        case.set_page(page, [curvature_roads(case.random) for _ in range(QUADS)])

    # words the sweep must never read
    for m in range(MEMS):
        for page in range(PAGES):
            for word in range(WORDS, WORDS + 8):
                case.extra[(m, page * PAGE_WORDS + word)] = road_word((0,) * SL, (3,) * SL, 0)

    for index in range(60):
        page = sl_mask = sector_mask = None
        gap = case.random.choice([MIN_GAP] * 6 + [MIN_GAP + 1, MIN_GAP + 4, MIN_GAP + 15,
                                                  MIN_GAP + 29])
        if index > 0:
            roll = case.random.random()
            if roll < 0.12:
                page = case.random.randrange(PAGES)
            elif roll < 0.22:
                sl_mask = case.random.choice((0, 0, 1, 2, 4, 8, 16, 0x11))
            elif roll < 0.28:
                sector_mask = 0
                for _ in range(case.random.randint(1, 4)):
                    sector_mask |= 1 << case.random.randrange(CANDS)
            elif roll < 0.32:
                page = case.random.randrange(PAGES)
                sl_mask = case.random.choice((0, 2, 8))
                sector_mask = case.random.choice((0, 0x0000FF00, 0x80000001))
            gap = max(gap, case.change_gap(page, sl_mask, sector_mask))
            if gap >= SEVERAL_GAP:
                gap += case.random.randrange(30)
        layers = empty_map()
        case.noise(layers, case.random.uniform(0.02, 0.10))
        frame_page = case.page if page is None else page
        case.inject(layers, case.random.randint(1, 5), frame_page)
        case.add_frame(layers, gap, page=page, sl_mask=sl_mask, sector_mask=sector_mask)
    case.evaluate()
    return case


def case_workload():
    case = Case("workload", 202)
    case.set_page(0, [curvature_roads(case.random) for _ in range(QUADS)])
    for _ in range(40):
        layers = empty_map()
        case.noise(layers, case.random.uniform(0.03, 0.06))
        case.inject(layers, case.random.randint(4, 10))
        case.add_frame(layers, MIN_GAP)
    case.evaluate()
    busy = sum(1 for result in case.results.values() if len(result.tracks) >= 3)
    if busy < 30:
        raise AssertionError(f"workload: only {busy} frames with three or more tracks")
    return case


def case_framing():
    case = Case("framing", 303)
    case.set_page(0, [curvature_roads(case.random) for _ in range(QUADS)])
    spaced, close = MIN_GAP, TOO_CLOSE_GAP
    schedule = [
        (2, 8), (spaced, 8), (spaced, 8),
        (spaced, 3), (spaced, 8), (spaced, 8),      # broken frame, then minimum spacing
        (close, 8), (1, 8), (spaced, 8), (spaced, 8),   # spacing counts from the last accepted
        (spaced, 1), (1, 8), (spaced, 8),           # a one-beat frame does not restart the spacing
        (close, 8), (close, 8), (close, 8), (spaced, 8),
        (spaced, 8), (2, 4), (1, 8), (spaced, 8),   # too close and broken, counted once
        (1, 8), (1, 8), (1, 8), (spaced, 8),
        (spaced, 7), (spaced, 8), (spaced, 8), (spaced, 8), (spaced, 8), (spaced, 8),
    ]
    for gap, beats in schedule:
        layers = empty_map()
        case.noise(layers, 0.03)
        case.inject(layers, case.random.randint(3, 6))
        case.add_frame(layers, gap, beats)
    case.evaluate()

    accepted = sorted(case.results)
    wanted = [0, 1, 2, 4, 5, 7, 8, 9, 11, 12, 14, 16, 17, 20, 22, 24, 26, 27, 28, 29, 30]
    if accepted != wanted:
        raise AssertionError(f"framing: accepted {accepted}")
    if case.model.dropped != len(schedule) - len(wanted):
        raise AssertionError("framing: dropped count")
    return case


def case_hitmask():
    case = Case("hitmask", 404)
    three_of_five = (11, 17, 45)
    masks = [0b01111, 0b10111, 0b11011, 0b11101, 0b11110, 0b11111]
    sparse = [0b00111, 0b01110, 0b11100, 0b11001, 0b10011, 0b10101, 0b01011]

    def pool(road):
        return sparse if road in three_of_five else masks

    # ([(road, seed, hit mask) placed in one sector], expected (road, seed, hit mask))
    single = [
        ([(0, 3, 0b01111), (1, 3, 0b11110)], (0, 3, 0b01111)),
        ([(1, 2, 0b11101), (2, 2, 0b11111)], (1, 2, 0b11101)),
        ([(4, 6, 0b10111), (5, 0, 0b11111)], (4, 6, 0b10111)),
        ([(6, 1, 0b11011), (6, 4, 0b11111)], (6, 1, 0b11011)),
        ([(3, 0, 0b11111), (2, 7, 0b01111)], (2, 7, 0b01111)),
        ([(10, 2, 0b00111), (11, 2, 0b11001)], (11, 2, 0b11001)),
        ([(46, 4, 0b11110), (47, 4, 0b01111)], (46, 4, 0b11110)),
        ([(0, 5, 0b11111), (1, 0, 0b01111)], (0, 5, 0b11111)),
        ([(23, 7, 0b11101), (24, 7, 0b10111)], (23, 7, 0b11101)),
        ([(44, 6, 0b01011), (45, 6, 0b10101)], (45, 6, 0b10101)),
        ([(0, 3, 0b11110), (1, 3, 0b01111)], (0, 3, 0b11110)),
        ([(1, 2, 0b11111), (2, 2, 0b11101)], (1, 2, 0b11111)),
        ([(4, 6, 0b11111), (5, 0, 0b10111)], (4, 6, 0b11111)),
        ([(6, 1, 0b11111), (6, 4, 0b11011)], (6, 1, 0b11111)),
        ([(3, 0, 0b01111), (2, 7, 0b11111)], (2, 7, 0b11111)),
        ([(10, 2, 0b11110), (11, 2, 0b00111)], (10, 2, 0b11110)),
        ([(46, 4, 0b01111), (47, 4, 0b11110)], (46, 4, 0b01111)),
        ([(0, 5, 0b01111), (1, 0, 0b11111)], (0, 5, 0b01111)),
        ([(23, 7, 0b10111), (24, 7, 0b11101)], (23, 7, 0b10111)),
        ([(44, 6, 0b11110), (45, 6, 0b01011)], (44, 6, 0b11110)),
    ]

    # consecutive roads of consecutive words, the mask changing every road
    for first in (12, 20):
        for shift in (0, 3):
            for index in range(8):
                road = first + index
                mask = pool(road)[(index + shift) % len(pool(road))]
                seed = (3 * index + shift) % SECTOR_SEEDS
                single.append(([(road, seed, mask)], (road, seed, mask)))

    # consecutive roads at the two sides of a sector edge
    adjacent = []
    for index in range(8):
        group = []
        for side, seed in enumerate((SECTOR_SEEDS - 1, 0)):
            road = 6 + 2 * index + side
            mask = pool(road)[(index + 2 * side) % len(pool(road))]
            group.append(([(road, seed, mask)], (road, seed, mask)))
        adjacent.append(group)

    # frames of at most eight sectors, four sectors apart, so that every candidate is a track
    frames = []
    for start in range(0, len(single), 8):
        first_sector = (start // 8) % 4
        frames.append([(first_sector + 4 * i, placements, wanted)
                       for i, (placements, wanted) in enumerate(single[start:start + 8])])
    for start in range(0, len(adjacent), 4):
        first_sector = 3 + (start // 4) * 2
        frames.append([((first_sector + 8 * i + side) % CANDS, placements, wanted)
                       for i, group in enumerate(adjacent[start:start + 4])
                       for side, (placements, wanted) in enumerate(group)])

    def fill(layers, scenarios):
        for sector, placements, _ in scenarios:
            for road, seed, mask in placements:
                case.place(layers, sector * SECTOR_SEEDS + seed, road, 0, mask, jitter=False)

    def clean(scenarios):
        layers = empty_map()
        fill(layers, scenarios)
        result = case.trial(layers)
        wanted = {sector: Candidate(*wanted) for sector, _, wanted in scenarios}
        return all(result.candidates[g] == wanted.get(g) for g in range(CANDS))

    # first road set of a fixed sequence on which every directed frame is undisturbed
    for attempt in range(500):
        words = pattern_roads(random.Random(4040 + attempt), widths=0, threshold=1)
        for road in three_of_five:
            words[road] = road_word(Road.decode(words[road]).offsets, (0,) * SL, 0)
        case.set_page(0, words)
        if all(clean(frame) for frame in frames):
            break
    else:
        raise AssertionError("hitmask: no clean road set")

    # random pairs of nearby roads in one sector, redrawn until undisturbed
    for first_sector in range(3):
        frame = []
        for sector in range(first_sector, CANDS, 4):
            while True:
                first = case.random.randrange(ROADS - 3)
                second = first + case.random.randint(1, 3)
                seeds = [case.random.randrange(SECTOR_SEEDS) for _ in range(2)]
                hits = [case.random.choice(pool(road)) for road in (first, second)]
                scenario = (sector, [(first, seeds[0], hits[0]), (second, seeds[1], hits[1])],
                            (first, seeds[0], hits[0]))
                if clean([scenario]):
                    break
            frame.append(scenario)
        frames.append(frame)

    placed = []
    for frame in frames:
        layers = empty_map()
        fill(layers, frame)
        placed.append(case.add_frame(layers, MIN_GAP))
    patterns = pattern_frames(case) + mask_frames(case)
    case.evaluate()
    for index, tracks in patterns:
        if case.results[index].tracks != tracks:
            raise AssertionError(f"hitmask: frame {index} differs from its trial")
    for index, frame in zip(placed, frames):
        tracks = case.results[index].tracks
        for sector, _, (road, seed, mask) in frame:
            expect_candidate(case, index, sector, road, seed, mask)
            if (road, sector * SECTOR_SEEDS + seed, mask) not in tracks:
                raise AssertionError(f"hitmask: frame {index} sector {sector} is not a track")
    return case


def pattern_frames(case):
    """Every hit pattern at every threshold in every lane and partition, then each SL_MASK bit.

    Page 1 holds zero-width roads, road r with threshold (r // LANES) % 3, and page 2 only
    those of roads 0 to 17 that need four or five hits. A probe is a seed
    of one road whose hit mask is exactly the chosen subset. At most 7 probes of a frame
    match, each alone in its sector, so every candidate is a track and a probe that
    matched wrongly would add a track or move one.
    """
    rng = random.Random(4042)
    words = [road_word(Road.decode(word).offsets, (0,) * SL, (road // LANES) % 3)
             for road, word in enumerate(pattern_roads(rng))]
    case.set_page(1, words)
    sparse = [OFF_WORD] * ROADS
    for road in range(6 * LANES):
        if Road.decode(words[road]).threshold:
            sparse[road] = words[road]
    case.set_page(2, sparse)
    most = TRACKS - 1
    roads, by_kind, page = [], {}, 1

    def use_page(number, page_words):
        nonlocal page
        page = number
        roads[:] = [Road.decode(word) for word in page_words]
        by_kind.clear()
        for road in range(ROADS):
            if roads[road].needed is not None:
                by_kind.setdefault((road % LANES, roads[road].threshold), []).append(road)

    def build(probes, sl_mask):
        layers = empty_map()
        for road, phi, subset, _ in probes:
            for s in range(SL):
                if (subset >> s) & 1:
                    set_bin(layers, s, phi + roads[road].offsets[s])
        return layers

    def trial(probes, sl_mask):
        """Tracks of the frame, or None when a probe is disturbed or could go unseen."""
        layers = build(probes, sl_mask)
        result = case.trial(layers, page=page, sl_mask=sl_mask)
        wanted = [None] * CANDS
        for road, phi, subset, match in probes:
            if direct_masks(layers, roads[road], sl_mask, phi) != subset | sl_mask:
                return None
            if match:
                wanted[phi // SECTOR_SEEDS] = Candidate(road, phi % SECTOR_SEEDS, subset | sl_mask)
        if result.candidates != wanted or len(result.ranked) > most:
            return None
        for road, phi, subset, match in probes:
            if match:
                continue
            flipped = list(result.candidates)
            flipped[phi // SECTOR_SEEDS] = Candidate(road, phi % SECTOR_SEEDS, subset | sl_mask)
            if merge(flipped, 0)[1][:TRACKS] == result.tracks:
                return None
        return layers, result.tracks

    def try_add(probes, item, sl_mask, tries):
        """Place item (quadrant, lane, threshold, subset, match) in a free seed of its quadrant."""
        q, lane, threshold, subset, match = item
        matched = {phi // SECTOR_SEEDS for _, phi, _, m in probes if m}
        used = {phi // SECTOR_SEEDS if m else phi for _, phi, _, m in probes}
        for _ in range(tries):
            sector = q * SECTORS + rng.randrange(SECTORS)
            phi = sector * SECTOR_SEEDS + rng.randrange(SECTOR_SEEDS)
            if sector in matched or phi in used or (match and sector in
                                                     {p // SECTOR_SEEDS for p in used}):
                continue
            road = rng.choice(by_kind[(lane, threshold)])
            candidate = probes + [(road, phi, subset, match)]
            if trial(candidate, sl_mask) is not None:
                return candidate
        return None

    def fill(matches, others, sl_mask, budget):
        probes = []
        for item in list(matches[:most]):
            placed = try_add(probes, item, sl_mask, 40)
            if placed is None:
                raise AssertionError(f"hitmask: no room for {item}")
            probes = placed
            matches.remove(item)
        for item in list(others[:budget]):
            placed = try_add(probes, item, sl_mask, 3)
            if placed is not None:
                probes = placed
                others.remove(item)
        return probes

    # majority rule, SL_MASK clear
    use_page(1, words)
    matches, others = [], []
    for q in range(QUADS):
        for lane in range(LANES):
            for threshold in range(3):
                for subset in range(1 << SL):
                    match = bin(subset).count("1") >= 3 + threshold
                    (matches if match else others).append((q, lane, threshold, subset, match))
    rng.shuffle(matches)
    rng.shuffle(others)
    frames = []
    while matches or others:
        probes = fill(matches, others, 0, 48)
        layers, tracks = trial(probes, 0)
        gap = case.change_gap(page=1) if not frames else MIN_GAP
        frames.append((case.add_frame(layers, gap, page=1), tracks))

    # each SL_MASK bit alone, deciding the match of roads of every lane in partition 0
    # Page 2 leaves only roads needing four or five hits on, because a masked superlayer
    # gives every road a hit and two chance hits would then match a road needing three.
    use_page(2, sparse)
    for bit in range(SL):
        sl_mask = 1 << bit
        free = [s for s in range(SL) if s != bit]
        matches, others = [], []
        for lane in range(LANES):
            for threshold in (1, 2):
                needed = 3 + threshold
                hits = rng.sample(free, needed - 1)
                item = (0, lane, threshold, sum(1 << s for s in hits), True)
                matches.append(item)
                for q in range(QUADS):
                    hits = rng.sample(free, needed - 2)
                    others.append((q, lane, threshold, sum(1 << s for s in hits), False))
        rng.shuffle(others)
        probes = fill(matches, others, sl_mask, len(others))
        if matches:
            raise AssertionError(f"hitmask: SL_MASK bit {bit} probes left over")
        layers, tracks = trial(probes, sl_mask)
        page_change = 2 if bit == 0 else None
        gap = case.change_gap(page=page_change, sl_mask=sl_mask)
        frames.append((case.add_frame(layers, gap, page=page_change, sl_mask=sl_mask), tracks))
    return frames


def mask_frames(case):
    """Each SL_MASK bit forcing the hit at every seed of every lane in partition 0.

    Page 3 holds one zero-width road of each lane that needs all five hits, and every other
    road is off. A frame places one of them at the same seed in the eight sectors of
    partition 0, with bins only in the superlayers that SL_MASK leaves open, so each probe
    matches only while every masked superlayer gives its hit at that seed. The lane forms
    this hit separately for every seed and superlayer, so no seed can stand in for another.
    Two masks cover every bit: superlayers 2 to 4, then 0 and 1.
    """
    rng = random.Random(4043)
    masks = (0b11100, 0b00011)
    probe_seeds = [[t * SECTOR_SEEDS + seed for t in range(SECTORS)]
                   for seed in range(SECTOR_SEEDS)]

    def build(road, seeds, sl_mask):
        layers = empty_map()
        for phi in seeds:
            for s in range(SL):
                if not (sl_mask >> s) & 1:
                    set_bin(layers, s, phi + road.offsets[s])
        return layers

    def trial(road, number, seeds, sl_mask):
        """Tracks of the frame, or None when a probe is disturbed or needs no forced hit."""
        layers = build(road, seeds, sl_mask)
        open_layers = ((1 << SL) - 1) & ~sl_mask
        if any(direct_masks(layers, road, 0, phi) != open_layers for phi in seeds):
            return None
        result = case.trial(layers, page=3, sl_mask=sl_mask)
        wanted = [None] * CANDS
        for phi in seeds:
            wanted[phi // SECTOR_SEEDS] = Candidate(number, phi % SECTOR_SEEDS, 0x1F)
        if result.candidates != wanted or len(result.ranked) != SECTORS:
            return None
        return layers, result.tracks

    # first draw of roads on which every frame is undisturbed
    for attempt in range(100):
        numbers = [rng.randrange(WORDS) * LANES + lane for lane in range(LANES)]
        words = [OFF_WORD] * ROADS
        for number in numbers:
            words[number] = road_word(tuple(rng.randint(-8, 7) for _ in range(SL)), (0,) * SL, 2)
        case.set_page(3, words)
        planned = [(number, seeds, sl_mask) for sl_mask in masks for number in numbers
                   for seeds in probe_seeds]
        trials = [trial(Road.decode(words[number]), number, seeds, sl_mask)
                  for number, seeds, sl_mask in planned]
        if all(trials):
            break
    else:
        raise AssertionError("hitmask: no clean road set for the SL_MASK sweep")

    frames = []
    for (_, _, sl_mask), (layers, tracks) in zip(planned, trials):
        if sl_mask != case.sl_mask:
            gap = case.change_gap(page=3, sl_mask=sl_mask)
            frames.append((case.add_frame(layers, gap, page=3, sl_mask=sl_mask), tracks))
        else:
            frames.append((case.add_frame(layers, MIN_GAP), tracks))
    return frames


def case_masks():
    case = Case("masks", 505)
    rng = case.random
    page0 = curvature_roads(rng)
    for road in range(4):
        page0[road] = road_word((0,) * SL, (3,) * SL, 3)
    page0[4] = road_word(Road.decode(page0[4]).offsets, Road.decode(page0[4]).widths, 1)
    page0[8] = road_word(Road.decode(page0[8]).offsets, (0,) * SL, 1)
    page1 = pattern_roads(rng, widths=1, threshold=1)
    for road in range(6):
        page1[road] = road_word((0,) * SL, (3,) * SL, 3)
    page2 = [OFF_WORD] * ROADS
    page2[47] = road_word((7, -8, 0, 3, -3), (0,) * SL, 2)
    page3 = [OFF_WORD] * ROADS
    for page, words in enumerate((page0, page1, page2, page3)):
        case.set_page(page, words)

    def frame_map():
        layers = empty_map()
        case.noise(layers, 0.03)
        case.inject(layers, 3, page=0)
        case.inject(layers, 3, page=1)
        case.inject(layers, 2, page=2)
        return layers

    plan = [
        ({}, "base"),
        ({"sl_mask": 0x04}, None), ({}, None), ({"sl_mask": 0x00}, None),
        ({"sl_mask": 0x1F}, "all"),
        ({"page": 1}, "all1"), ({"sl_mask": 0x00}, None), ({"page": 0}, None),
        ({"page": 3}, "none"), ({"page": 2}, None), ({"sl_mask": 0x1F}, "road47"),
        ({"sl_mask": 0x10}, None), ({"page": 0}, None), ({}, None), ({}, None), ({}, None),
        ({"sl_mask": 0x01}, "short"), ({"sl_mask": 0x02}, "back to back"),
        ({"page": 1}, None), ({"page": 0}, None),
        ({"sector_mask": 0x0000FF00, "sl_mask": 0x00}, "quadrant1"), ({}, "quadrant1"),
        ({"sector_mask": 0x00000010}, "edge"),
        ({"sector_mask": 0xFFFFFFFF}, "none"),
        ({"sector_mask": 0x55555555, "sl_mask": 0x1F}, "odd"),
        ({"sector_mask": 0x00000000, "sl_mask": 0x00, "page": 1}, None),
        ({"sl_mask": 0x08}, None), ({"page": 0}, None),
    ]
    frames = []
    for changes, tag in plan:
        gap = case.change_gap(**changes)
        if tag == "edge":
            # sector 4 is masked and holds the same road at seed 7 as sector 5 at seed 0
            layers = empty_map()
            case.place(layers, 4 * SECTOR_SEEDS + 7, 8, 0, jitter=False)
            case.place(layers, 5 * SECTOR_SEEDS, 8, 0, jitter=False)
            case.place(layers, 20 * SECTOR_SEEDS + 7, 8, 0, jitter=False)
            case.place(layers, 21 * SECTOR_SEEDS, 8, 0, jitter=False)
        else:
            layers = frame_map()
        frames.append((case.add_frame(layers, gap, **changes), tag))
    case.evaluate()

    # two SL_MASK changes in a row, the first with the port idle
    gaps = {tag: case.frames[index]["gap"] for index, tag in frames}
    if (gaps["short"], gaps["back to back"]) != (SL_MASK_GAP, SL_MASK_AGAIN_GAP):
        raise AssertionError(f"masks: SL_MASK changes in a row at gaps {gaps['short']} and "
                             f"{gaps['back to back']}")

    for index, tag in frames:
        result = case.results[index]
        if tag == "none" and result.tracks:
            raise AssertionError(f"masks: frame {index} has tracks")
        if tag == "all":
            if result.tracks != [(4, 8 * g, 0x1F) for g in range(8)]:
                raise AssertionError(f"masks: frame {index} {result.tracks}")
        if tag == "all1":
            if [t[0] for t in result.tracks] != [6] * 8:
                raise AssertionError(f"masks: frame {index} {result.tracks}")
        if tag == "road47":
            if [(t[0], t[1]) for t in result.tracks] != [(47, 8 * g) for g in range(8)]:
                raise AssertionError(f"masks: frame {index} {result.tracks}")
        if tag == "quadrant1" and any(64 <= t[1] < 128 for t in result.ranked):
            raise AssertionError(f"masks: frame {index} quadrant 1 not masked")
        if tag == "odd" and [t[1] for t in result.tracks] != [8 * g for g in range(1, 16, 2)]:
            raise AssertionError(f"masks: frame {index} {result.tracks}")
        if tag == "edge":
            before, after = result.partitions[0][4], result.partitions[0][5]
            if (before, after) != (Candidate(8, 7, 0x1F), Candidate(8, 0, 0x1F)) \
                    or result.candidates[4] is not None:
                raise AssertionError(f"masks: frame {index} edge scenario not set up")
            expect_track(case, index, 8, 5 * SECTOR_SEEDS)
            expect_track(case, index, 8, 20 * SECTOR_SEEDS + 7)
            expect_track(case, index, 8, 21 * SECTOR_SEEDS, False)
    return case


def case_duplicates():
    case = Case("duplicates", 606)

    # (sector g-1, road, seed) and (sector g, road, seed), then whether the candidate of g is kept
    pairs = [
        [((2, 5, 7), (3, 5, 0), False), ((9, 7, 7), (10, 7, 2), True),
         ((17, 2, 7), (18, 3, 0), True), ((26, 1, 7), (27, 1, 1), False)],
        [((5, 6, 6), (6, 6, 1), False), ((12, 8, 5), (13, 8, 0), True),
         ((20, 1, 0), (21, 1, 0), True), ((28, 1, 6), (29, 2, 0), True)],
        [((7, 9, 7), (8, 9, 0), False), ((15, 11, 7), (16, 12, 1), True),
         ((23, 9, 6), (24, 9, 0), False), ((31, 4, 6), (0, 4, 1), False)],
        [((31, 5, 7), (0, 6, 0), True), ((7, 3, 6), (8, 3, 2), True),
         ((15, 3, 7), (16, 3, 0), False), ((23, 0, 7), (24, 0, 1), False)],
        [((31, 0, 7), (0, 0, 0), False), ((7, 0, 7), (8, 0, 1), False),
         ((15, 0, 6), (16, 0, 0), False), ((23, 0, 6), (24, 0, 1), False)],
        [((3, 2, 6), (4, 2, 0), False), ((10, 2, 4), (11, 2, 1), True),
         ((19, 2, 7), (20, 2, 0), False), ((25, 1, 7), (26, 1, 3), True)],
    ]
    frames = [[(sector, road, seed) for before, after, _ in frame
               for sector, road, seed in (before, after)] for frame in pairs]

    # a lower road in g-1 hides the same-road pair
    frames.append([(10, 1, 3), (11, 4, 0), (20, 6, 6), (21, 6, 1), (26, 3, 2), (27, 5, 1)])
    hidden_extra = [(10, 4, 7), (26, 5, 6)]

    def fill(layers, placements):
        for sector, road, seed in placements:
            case.place(layers, sector * SECTOR_SEEDS + seed, road, 0, jitter=False)

    def clean(placements, extra=()):
        layers = empty_map()
        fill(layers, list(placements) + list(extra))
        result = case.trial(layers)
        wanted = {sector: Candidate(road, seed, 0x1F) for sector, road, seed in placements}
        return all(result.candidates[g] == wanted.get(g) for g in range(CANDS))

    # first road set of a fixed sequence on which every directed frame is undisturbed
    for attempt in range(500):
        words = pattern_roads(random.Random(6060 + attempt), widths=0, threshold=1)
        for road in range(ROADS // 2, ROADS):
            words[road] = road_word(Road.decode(words[road]).offsets, (1,) * SL, 1)
        case.set_page(0, words)
        if all(clean(frame) for frame in frames[:-1]) and clean(frames[-1], hidden_extra):
            break
    else:
        raise AssertionError("duplicates: no clean road set")

    directed = []
    for frame in frames[:-1]:
        layers = empty_map()
        fill(layers, frame)
        directed.append(case.add_frame(layers, MIN_GAP))
    layers = empty_map()
    fill(layers, frames[-1] + hidden_extra)
    hidden = case.add_frame(layers, MIN_GAP)

    # wide roads: a track near a sector edge matches seeds on both sides
    wide = []
    for _ in range(5):
        while True:
            layers = empty_map()
            for sector in case.random.sample(range(0, CANDS, 2), 4):
                road = case.random.randrange(ROADS // 2, ROADS)
                phi = sector * SECTOR_SEEDS + case.random.choice((-1, 0, 0, 1))
                case.place(layers, phi, road, 0, jitter=False)
            result = case.trial(layers)
            if len([c for c in result.candidates if c]) <= 8:
                break
        wide.append(case.add_frame(layers, MIN_GAP))

    # many candidates of few roads, ties ranked by phi across the wrap
    crowded = []
    for sectors in ([29, 30, 31, 0, 1, 2, 8, 9, 15, 16, 17, 22],
                    case.random.sample(range(CANDS), 16), case.random.sample(range(CANDS), 20)):
        layers = empty_map()
        for sector in sectors:
            road = case.random.choice((0, 0, 0, 1, 2, 30))
            seed = case.random.choice((0, 1, 3, 6, 7))
            case.place(layers, sector * SECTOR_SEEDS + seed, road, 0, jitter=False)
        crowded.append(case.add_frame(layers, MIN_GAP))
    case.evaluate()

    for index, frame in zip(directed, pairs):
        for before, after, kept in frame:
            expect_candidate(case, index, before[0], before[1], before[2], 0x1F)
            expect_candidate(case, index, after[0], after[1], after[2], 0x1F)
            expect_track(case, index, before[1], before[0] * SECTOR_SEEDS + before[2])
            expect_track(case, index, after[1], after[0] * SECTOR_SEEDS + after[2], kept)
    expect_track(case, hidden, 4, 11 * SECTOR_SEEDS)
    expect_track(case, hidden, 6, 21 * SECTOR_SEEDS + 1, False)
    expect_track(case, hidden, 5, 27 * SECTOR_SEEDS + 1)
    removed = sum(len([c for c in case.results[i].candidates if c]) - len(case.results[i].ranked)
                  for i in wide)
    if removed < 5 or any(len(case.results[i].ranked) > 8 for i in wide):
        raise AssertionError(f"duplicates: {removed} wide-road duplicates")
    for index in crowded:
        if len(case.results[index].ranked) <= 8:
            raise AssertionError(f"duplicates: frame {index} has only "
                                 f"{len(case.results[index].ranked)} candidates")
    return case


CASES = [case_random, case_workload, case_framing, case_hitmask, case_masks, case_duplicates]


README = """\
Test cases
==========

Each folder holds one testbench case: the road memories, the segment frames
with their schedule and register values, and the tracks and counter values
that the reference model expects. Every file here, this note included, is
generated by ``model/gen_cases.py``. Change the generator and run
``python3 model/gen_cases.py`` rather than editing the files.

Files
-----

==================  ==========================================================
File                Contents
==================  ==========================================================
``roads.hex``       Road memories, word a of memory m on line ``m*256 + a``
``roads_used.txt``  ``ADDR DATA`` register writes in hexadecimal: words 0 to
                    15 of every page that a frame uses, in all 12 memories,
                    and every other word that the case sets
``frames.hex``      Eight ``seg_data`` beats per frame, dropped frames included
``sched.txt``       ``gap beats page sl_mask sector_mask`` per frame
``expect.txt``      ``frame beat0 beat1 beat2`` per accepted frame, then
                    ``counts FRAMES DROPPED``
==================  ==========================================================

Schedule
--------

The gap of a frame is the number of idle cycles before its first beat. At the
minimum spacing a full frame is followed by a gap of 8 cycles (16 cycles from
first beat to first beat), and a gap of 7 makes the next frame one cycle too
close.

The first frame of every case runs with ``PAGE``, ``SL_MASK`` and
``SECTOR_MASK`` at their reset values. For every later frame whose values
differ from those of the frame before, the testbench writes a changed ``PAGE``
and ``SL_MASK`` from cycle 5 after the last beat of the frame before, and a
changed ``SECTOR_MASK`` from cycle 36, one write at a time and in that order.
Each write must be performed after the cycle in which the frame before reads
the register (cycle 4, 2 and 25 after its last beat) and by the cycle in which
the next frame reads it. We take every bound of the register port at its
worst:

- the request is taken within two ``cfg_clk`` periods (5.4 cycles) after the
  end of the cycle in which the write is started, one period to raise
  ``cfg_req`` and one for the unknown phase of ``cfg_clk``,
- a write that follows another is taken at most 18 ``cfg_clk`` periods (48.6
  cycles) after it: 12 to ``cfg_ack``, one to lower ``cfg_req``, one to lower
  ``cfg_ack`` and 4 with ``cfg_ack`` low,
- the write is performed within 8 cycles after the edge that takes it.

With the port idle when the writes start, this gives the following least
gaps, with cycles counted from the last beat of the frame before:

====================================  ===  ==========  ====  ========
Change                                Gap  Last taken  Held  Read in
====================================  ===  ==========  ====  ========
``PAGE`` alone                        8    11.4        19    gap + 12
``SL_MASK`` alone                     9    11.4        19    gap + 10
``SL_MASK`` again in the next frame   41   43.0        51    gap + 10
``SECTOR_MASK`` alone                 17   42.4        50    gap + 33
More than one register                83   108.6       116   gap + 33
====================================  ===  ==========  ====  ========

A ``PAGE`` change alone needs no more than the frame spacing. The third row
follows an ``SL_MASK`` change at a gap of 9, so its write waits for the port.
The generator checks every schedule against this timing and lengthens a gap
where writes for earlier frames still hold the port.

Cases
-----

==============  ===============================================================
Case            Contents
==============  ===============================================================
``random``      Random roads on all four pages, maps 2 to 10% occupied with
                injected tracks, register changes now and then
``workload``    40 frames at the minimum spacing with several tracks each
``framing``     Broken frames, frames one cycle too close and frames after a
                dropped one
``hitmask``     Neighbouring roads with different hit masks on the matching
                seed, every subset of hit superlayers at every threshold in
                every lane and partition, each ``SL_MASK`` bit alone deciding
                the match of roads of every lane, and every ``SL_MASK`` bit
                forcing the hit at every seed of every lane in partition 0
``masks``       ``SL_MASK`` and ``PAGE`` changes at the least gaps, two
                ``SL_MASK`` changes in a row, masked sectors and roads
                switched off
``duplicates``  Candidates on sector, quadrant and wrap edges, and more than
                eight candidates
==============  ===============================================================
"""


def generate(root):
    root = Path(root)
    root.mkdir(parents=True, exist_ok=True)
    (root / "README.rst").write_text(README)
    for build in CASES:
        case = build()
        case.write(root)
        print(f"{case.name}: {len(case.frames)} frames, {len(case.results)} accepted, "
              f"{sum(len(r.tracks) for r in case.results.values())} tracks")


def compare(root):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        names = sorted(p.relative_to(scratch) for p in Path(scratch).rglob("*") if p.is_file())
        stale = [str(name) for name in names
                 if not (Path(root) / name).is_file()
                 or not filecmp.cmp(Path(scratch) / name, Path(root) / name, shallow=False)]
    for name in stale:
        print(f"stale: {name}")
    return not stale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(CASES_DIR))
    parser.add_argument("--check", action="store_true",
                        help="regenerate in a scratch folder and compare with --out")
    args = parser.parse_args()
    if args.check:
        sys.exit(0 if compare(args.out) else 1)
    generate(args.out)


if __name__ == "__main__":
    main()
