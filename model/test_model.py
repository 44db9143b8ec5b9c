"""Self-checks of the reference model and of the generated cases."""

import argparse
import random
import re
import shutil
import sys
import tempfile
from pathlib import Path

import gen_cases
import trf_model as model
from trf_model import (BEATS, BINS, CANDS, DROPPED, FRAMES, MEMS, MEM_WORDS, OFF_WORD, PAGE,
                       QUADS, ROAD_LANE_BASE, ROADS, SECTOR_MASK, SECTOR_SEEDS, SEEDS, SL, SL_MASK,
                       WORDS, Candidate, Road, RoadFinder, cand_data, direct_masks, map_to_beats,
                       merge, quadrant_slice, road_word, seed_masks, set_bin, sweep_partition)

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "trf_pkg.sv"
CASES = ROOT / "tests" / "cases"


class CheckFailed(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailed(message)


# SIZES
def check_sizes():
    values = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    for name, expression in pattern.findall(PACKAGE.read_text()):
        values[name] = eval(expression.replace("/", "//"), {"__builtins__": {}}, values)
    pairs = {
        "LANES": model.LANES, "ROADS": ROADS, "WORDS": WORDS, "SL": SL, "BINS": BINS,
        "BEATS": BEATS, "BEAT_BINS": model.BEAT_BINS, "QUADS": QUADS, "SEEDS": SEEDS,
        "OVERLAP": model.OVERLAP, "SLICE_BINS": model.SLICE_BINS, "SECTORS": model.SECTORS,
        "SECTOR_SEEDS": SECTOR_SEEDS, "TRACK_W": model.TRACK_W, "TRACKS": model.TRACKS,
        "TRK_W": model.TRK_W, "TRK_BEATS": model.TRK_BEATS, "CANDS": CANDS, "MEMS": MEMS,
        "CAND_W": 15, "THR_LSB": 30, "OFFSET_W": 4, "HALF_W": 2, "TAG_W": 4,
    }
    for name, value in pairs.items():
        require(name in values, f"{name} missing from the package")
        require(values[name] == value, f"{name} is {values[name]} in the package, {value} here")
    require(1 << values["PAGE_W"] == model.PAGES, "page count")
    require(1 << (values["WORD_W"] + values["PAGE_W"]) == MEM_WORDS, "memory words")


# MAP, SLICES AND ROADS
def check_beats():
    layers = [0] * SL
    set_bin(layers, 3, 70)
    beats = map_to_beats(layers)
    require(beats[2] == 1 << (32 * 3 + 6) and sum(beats) == beats[2], "superlayer 3 bin 70")
    rng = random.Random(1)
    layers = [rng.getrandbits(BINS) for _ in range(SL)]
    require(model.beats_to_map(map_to_beats(layers)) == layers, "beat round trip")


def check_road_word():
    word = road_word((-8, 7, 0, -1, 3), (3, 0, 1, 2, 0), 2)
    require(word == 0x83BD01F8, f"encoded {word:08x}")
    require(Road.decode(word) == Road((-8, 7, 0, -1, 3), (3, 0, 1, 2, 0), 2), "decode")
    require(Road.decode(OFF_WORD).needed is None, "threshold 3")


def check_slices():
    rng = random.Random(2)
    for _ in range(20):
        layers = [rng.getrandbits(BINS) & rng.getrandbits(BINS) & rng.getrandbits(BINS)
                  for _ in range(SL)]
        beats = map_to_beats(layers)
        road = Road(tuple(rng.randint(-8, 7) for _ in range(SL)),
                    tuple(rng.randint(0, 3) for _ in range(SL)), rng.randint(0, 3))
        sl_mask = rng.choice((0, 0, 0x04, 0x11, 0x1F))
        for q in range(QUADS):
            masks = seed_masks(quadrant_slice(beats, q), road, sl_mask)
            for k in range(SEEDS):
                direct = direct_masks(layers, road, sl_mask, SEEDS * q + k)
                matched = road.needed is not None and bin(direct).count("1") >= road.needed
                require(masks[k] == (direct if matched else None),
                        f"quadrant {q} seed {k}: slice {masks[k]} direct {direct}")


def check_sector_order():
    rng = random.Random(3)
    for _ in range(10):
        layers = [rng.getrandbits(BINS) & rng.getrandbits(BINS) for _ in range(SL)]
        beats = map_to_beats(layers)
        words = [[road_word([rng.randint(-8, 7) for _ in range(SL)],
                            [rng.randint(0, 1) for _ in range(SL)], rng.choice((1, 1, 2, 3)))
                  for _ in range(model.LANES)] for _ in range(WORDS)]
        q = rng.randrange(QUADS)
        found = sweep_partition(quadrant_slice(beats, q), words, 0)
        for t in range(model.SECTORS):
            wanted = None
            for number in range(ROADS):
                road = Road.decode(words[number // model.LANES][number % model.LANES])
                for j in range(SECTOR_SEEDS):
                    mask = direct_masks(layers, road, 0, SEEDS * q + SECTOR_SEEDS * t + j)
                    if road.needed is not None and bin(mask).count("1") >= road.needed:
                        wanted = Candidate(number, j, mask)
                        break
                if wanted:
                    break
            require(found[t] == wanted, f"sector {t}: {found[t]} against {wanted}")


def check_merge():
    candidates = [None] * CANDS
    candidates[31] = Candidate(5, 7, 0x1F)
    candidates[0] = Candidate(5, 0, 0x1F)
    candidates[4] = Candidate(2, 6, 0x0F)
    candidates[5] = Candidate(2, 1, 0x0F)
    candidates[9] = Candidate(3, 5, 0x07)
    candidates[10] = Candidate(3, 0, 0x07)
    _, ranked = merge(candidates, 0)
    require(ranked == [(2, 38, 0x0F), (3, 77, 0x07), (3, 80, 0x07), (5, 255, 0x1F)],
            f"merge {ranked}")
    _, ranked = merge(candidates, 1 << 4)
    require(ranked == [(2, 41, 0x0F), (3, 77, 0x07), (3, 80, 0x07), (5, 255, 0x1F)],
            f"masked sector 4 {ranked}")
    require(cand_data([Candidate(47, 7, 0x15)] + [None] * 6 + [Candidate(1, 2, 0x03)])
            == (0x6FF5 | (0x4143 << 105)), "cand_data layout")
    many = [Candidate(7, 0, 0x1F)] * CANDS
    _, ranked = merge(many, 0)
    require([phi for _, phi, _ in ranked[:8]] == list(range(0, 64, 8)), "ranking by phi")


# HAND-WORKED FRAME
def hand_frame_model():
    finder = RoadFinder()
    for address in range(WORDS):
        for lane in range(model.LANES):
            finder.write(ROAD_LANE_BASE + 0x100 * lane + address, OFF_WORD)
    finder.write(ROAD_LANE_BASE + 0x000, 0x40000000)    # road 0: straight, no window, 4 of 5
    finder.write(ROAD_LANE_BASE + 0x201, 0x1141041F)    # road 5: -1 0 0 0 +1, window 1, 3 of 5
    return finder


def hand_frame_map():
    layers = [0] * SL
    for s in range(SL):
        set_bin(layers, s, 100)             # road 0 at 100, all five
    for s in range(4):
        set_bin(layers, s, 130)             # road 0 at 130 without superlayer 4
    set_bin(layers, 0, 255)                 # road 5 across the wrap
    set_bin(layers, 1, 0)
    set_bin(layers, 2, 0)
    set_bin(layers, 0, 63)                  # road 5 across the quadrant 0 to 1 edge
    set_bin(layers, 1, 64)
    set_bin(layers, 2, 64)
    return layers


def hand_frame_errors(finder, layers, wanted):
    result = None
    for cycle in range(2):
        finder.clock(False)
    for beat in map_to_beats(layers):
        result = finder.clock(True, beat) or result
    if result is None:
        return ["frame not accepted"]
    return [f"beat {b}: {got:016x} against {want:016x}"
            for b, (got, want) in enumerate(zip(result.beats, wanted)) if got != want]


def check_hand_frame():
    # Road 0 is word 0 of lane 0, road 5 word 1 of lane 2.
    # Sector 12 seed 4: road 0 hits all five superlayers (0xB201F0).
    # Sector 16 seed 2: road 0 with four hits wins over road 5 at seed 1 (0xC100F0).
    # Sector 7 seed 7 and sector 8 seed 0: road 5, 3 of 5, sector 8 removed (0x9F8A70).
    # Sector 31 seed 7 and sector 0 seed 0: road 5, 3 of 5, sector 0 removed (0xFF8A70).
    tracks = [0xB201F0, 0xC100F0, 0x9F8A70, 0xFF8A70]
    vector = sum(track << (24 * i) for i, track in enumerate(tracks))
    require(vector & ((1 << 64) - 1) == 0x8A70C100F0B201F0, "hand packing of beat 0")
    wanted = [0x8A70C100F0B201F0, 0x00000000FF8A709F, 0x0000000000000000]
    errors = hand_frame_errors(hand_frame_model(), hand_frame_map(), wanted)
    require(not errors, "; ".join(errors))


def check_hand_frame_detects():
    wanted = [0x8A70C100F0B201F0, 0x00000000FF8A709F, 0x0000000000000000]
    layers = hand_frame_map()
    layers[4] |= 1 << 130                   # road 0 at 130 now has five hits
    errors = hand_frame_errors(hand_frame_model(), layers, wanted)
    require(errors == ["beat 0: 8a70c101f0b201f0 against 8a70c100f0b201f0"],
            f"wrong map gave {errors}")

    finder = hand_frame_model()
    finder.write(ROAD_LANE_BASE + 0x101, 0x1141041F)    # the same word in lane 1 is road 4
    errors = hand_frame_errors(finder, hand_frame_map(), wanted)
    require(errors and errors[0].startswith("beat 0: 8870"), f"road in lane 1 gave {errors}")


# REGISTER MAP
def check_registers():
    finder = RoadFinder()
    require(finder.read(0x0305) is None, "memory starts unknown")
    finder.write(0x0305, 0x12345678)
    require(finder.read(0x0305) == 0x12345678 and finder.memory[3][5] == 0x12345678, "ROAD")
    finder.write(0x100 * (MEMS - 1) + 0xFF, 0x0BADCAFE)
    require(finder.memory[MEMS - 1][0xFF] == 0x0BADCAFE, "ROAD of the last memory")
    for lane in range(model.LANES):
        finder.write(ROAD_LANE_BASE + 0x100 * lane + 0x47, 0xCAFEF000 + lane)
        written = [m for m in range(MEMS) if finder.memory[m][0x47] == 0xCAFEF000 + lane]
        require(written == [q * model.LANES + lane for q in range(QUADS)],
                f"ROAD_LANE broadcast of lane {lane} reached memories {written}")
    last_lane = ROAD_LANE_BASE + 0x100 * (model.LANES - 1) + 0x47
    require(finder.read(last_lane) == 0xCAFEF000 + model.LANES - 1,
            "ROAD_LANE read of the last lane")
    finder.write(0x100 * model.LANES + 0x47, 0x11111111)    # quadrant 1, lane 0
    require(finder.read(ROAD_LANE_BASE + 0x47) == 0xCAFEF000, "ROAD_LANE read of quadrant 0")
    finder.write(0x0047, 0x22222222)
    require(finder.read(ROAD_LANE_BASE + 0x47) == 0x22222222, "ROAD_LANE read of memory 0")
    finder.write(PAGE, 0xFFFFFFFF)
    finder.write(SL_MASK, 0xFFFFFFFF)
    finder.write(SECTOR_MASK, 0xFFFFFFFF)
    require((finder.read(PAGE), finder.read(SL_MASK), finder.read(SECTOR_MASK))
            == (3, 0x1F, 0xFFFFFFFF), "unused bits read 0")
    finder.write(FRAMES, 7)
    finder.write(DROPPED, 7)
    require(finder.read(FRAMES) == 0 and finder.read(DROPPED) == 0, "counters are read-only")
    unmapped = (0x100 * MEMS, ROAD_LANE_BASE + 0x100 * model.LANES, 0x2005, 0xFFFF)
    for address in unmapped:
        finder.write(address, 1)
    require(all(finder.memory[m][0] is None for m in range(MEMS)), "unmapped writes ignored")
    require(all(finder.read(a) == 0 for a in unmapped), "unmapped reads")
    finder.reset()
    require((finder.read(PAGE), finder.read(SL_MASK), finder.memory[3][5]) == (0, 0, 0x12345678),
            "reset keeps the memories")


# FRAMING
def frame_events(finder, pattern):
    """pattern: string of '.' (idle) and 'v' (valid) cycles; returns accepted frame count."""
    accepted = 0
    for symbol in pattern:
        if finder.clock(symbol == "v", 0) is not None:
            accepted += 1
    return accepted


def framing_model():
    finder = RoadFinder()
    for m in range(MEMS):
        for a in range(WORDS):
            finder.memory[m][a] = OFF_WORD
    return finder


def check_framing():
    full = "v" * BEATS
    spaced = "." * (WORDS - BEATS)
    close = "." * (WORDS - BEATS - 1)
    cases = [
        ("." + full + spaced + full + ".", 2, 0),
        ("." + full + close + full + ".", 1, 1),
        ("." + full + spaced + "vvv" + "." + full + ".", 2, 1),
        ("." + full + close + full + "." + full + ".", 2, 1),
        ("." + full + spaced + "v" + "." + full + ".", 2, 1),
        ("." + "v" * 11 + ".", 1, 0),
        ("vvvv." + full + ".", 1, 0),
    ]
    for pattern, accepted, dropped in cases:
        finder = framing_model()
        got = frame_events(finder, pattern)
        require((got, finder.dropped) == (accepted, dropped),
                f"{pattern}: {got} accepted, {finder.dropped} dropped")

    finder = framing_model()
    tags = []
    for _ in range(18):
        for _ in range(16):
            finder.clock(False)
        for _ in range(8):
            result = finder.clock(True, 0)
        tags.append(result.tag)
        require(result.beats == [0, 0, 0], "empty frame gives three zero beats")
    require(tags == [i % 16 for i in range(18)], f"tags {tags}")
    finder.frames = 0xFFFF
    frame_events(finder, "." * 16 + "v" * 8 + ".")
    require(finder.read(FRAMES) == 0, "FRAMES wraps")


def check_off_roads():
    finder = framing_model()
    finder.write(SL_MASK, 0x1F)
    result = finder.evaluate(map_to_beats([(1 << BINS) - 1] * SL), 0)
    require(result.tracks == [], "threshold 3 never matches")
    finder.memory[2 * model.LANES + 41 % model.LANES][41 // model.LANES] = \
        road_word((0,) * SL, (0,) * SL, 2)
    result = finder.evaluate(map_to_beats([0] * SL), 0)
    require(result.tracks == [(41, 128 + 8 * t, 0x1F) for t in range(8)], f"{result.tracks}")


# REGISTER CHANGES BETWEEN FRAMES
def schedule(*frames):
    """frames: (gap, changes) pairs after a first frame with the reset values."""
    values = {"page": 0, "sl_mask": 0, "sector_mask": 0}
    result = [dict(values, gap=gen_cases.FIRST_GAP, beats=BEATS)]
    for gap, changes in frames:
        values.update(changes)
        result.append(dict(values, gap=gap, beats=BEATS))
    return result


def check_write_timing():
    spacing = gen_cases.MIN_GAP
    require(spacing + BEATS == WORDS and gen_cases.TOO_CLOSE_GAP == spacing - 1, "frame spacing")
    several = {"page": 1, "sl_mask": 4, "sector_mask": 0x100}
    least = [
        ("PAGE", [], {"page": 1}, gen_cases.PAGE_GAP),
        ("SL_MASK", [], {"sl_mask": 4}, gen_cases.SL_MASK_GAP),
        ("SL_MASK again", [(gen_cases.SL_MASK_GAP, {"sl_mask": 4})], {"sl_mask": 8},
         gen_cases.SL_MASK_AGAIN_GAP),
        ("SECTOR_MASK", [], {"sector_mask": 0x100}, gen_cases.SECTOR_MASK_GAP),
        ("three registers", [], several, gen_cases.SEVERAL_GAP),
    ]
    for name, before, changes, gap in least:
        frames = [(spacing, {})] * 4 + before
        require(not gen_cases.schedule_errors(schedule(*frames, (gap, changes))),
                f"{name} at gap {gap} breaks the write timing")
        require(gen_cases.schedule_errors(schedule(*frames, (gap - 1, changes))),
                f"{name} at gap {gap - 1} passes the rules")
        timely = not gen_cases.write_problems(schedule(*frames, (gap - 1, changes)))
        require(timely == (gap == spacing), f"{name} at gap {gap - 1} "
                f"{'passes' if timely else 'fails'} the write timing")

    # a change needs the port, however long ago the frame before it ran
    busy = schedule((gen_cases.SEVERAL_GAP, several), (spacing, {}), (spacing, {"sl_mask": 0}))
    require(gen_cases.write_problems(busy), "a write queued behind three others passes")
    require(gen_cases.schedule_errors(schedule((spacing, {"sector_mask": 1}))),
            "SECTOR_MASK change at the frame spacing passes the gap rules")
    first = schedule()
    first[0]["page"] = 2
    require(gen_cases.schedule_errors(first), "a first frame off the reset values passes")


# GENERATED CASES
def read_case(folder):
    roads = (folder / "roads.hex").read_text().split()
    writes = [line.split() for line in (folder / "roads_used.txt").read_text().splitlines()]
    frames = (folder / "frames.hex").read_text().split()
    schedule = [line.split() for line in (folder / "sched.txt").read_text().splitlines()]
    expect = [line.split() for line in (folder / "expect.txt").read_text().splitlines()]
    return roads, writes, frames, schedule, expect


def case_errors(folder):
    roads, writes, frames, schedule, expect = read_case(folder)
    errors = []
    if len(roads) != MEMS * MEM_WORDS or any(len(word) != 8 for word in roads):
        errors.append("roads.hex shape")
    if len(frames) != BEATS * len(schedule) or any(len(beat) != 40 for beat in frames):
        errors.append("frames.hex shape")

    finder = RoadFinder()
    for fields in writes:
        if len(fields) != 2 or len(fields[0]) != 4 or len(fields[1]) != 8:
            errors.append(f"roads_used line {fields}")
            continue
        finder.write(int(fields[0], 16), int(fields[1], 16))
    for m in range(MEMS):
        for a in range(MEM_WORDS):
            value = finder.memory[m][a]
            if int(roads[m * MEM_WORDS + a], 16) != (0 if value is None else value):
                errors.append(f"roads.hex memory {m} word {a}")

    sequence = []
    for index, fields in enumerate(schedule):
        if len(fields) != 5 or len(fields[3]) != 2 or len(fields[4]) != 8:
            errors.append(f"sched line {index}")
            continue
        sequence.append({"gap": int(fields[0]), "beats": int(fields[1]), "page": int(fields[2]),
                         "sl_mask": int(fields[3], 16), "sector_mask": int(fields[4], 16),
                         "data": [int(beat, 16) for beat in frames[8 * index:8 * index + 8]]})
    if errors:
        return errors
    errors = gen_cases.schedule_errors(sequence)
    if errors:
        return errors
    try:
        outputs = finder.run_schedule(sequence)
    except ValueError as error:
        return [str(error)]
    lines = [[str(index)] + [f"{beat:016x}" for beat in result.beats] for index, result in outputs]
    lines.append(["counts", str(finder.frames), str(finder.dropped)])
    if lines != expect:
        first = next(i for i, (a, b) in enumerate(zip(lines + [[]], expect + [[]])) if a != b)
        errors.append(f"expect.txt line {first + 1}")
    return errors


def check_cases(root):
    folders = sorted(path.parent for path in Path(root).glob("*/expect.txt"))
    require(len(folders) >= 6, f"only {len(folders)} cases under {root}")
    for folder in folders:
        errors = case_errors(folder)
        require(not errors, f"{folder.name}: {'; '.join(errors[:3])}")


def corrupt_copy(folder, name, corrupt):
    scratch = tempfile.TemporaryDirectory()
    copy = Path(scratch.name) / folder.name
    shutil.copytree(folder, copy)
    lines = (copy / name).read_text().splitlines()
    (copy / name).write_text("\n".join(corrupt(lines)) + "\n")
    return scratch, copy


def first_change(lines):
    """Index of the first schedule line whose register values differ from the line before."""
    values = [line.split()[2:] for line in lines]
    return next((i for i in range(1, len(lines)) if values[i] != values[i - 1]), None)


def check_cases_detect(root):
    folders = sorted(path.parent for path in Path(root).glob("*/expect.txt"))
    corruptions = {
        "expect.txt": lambda lines: [lines[0][:-1] + ("1" if lines[0][-1] == "0" else "0")]
        + lines[1:],
        "frames.hex": lambda lines: lines[:3] + ["f" * 40] + lines[4:],
        "roads_used.txt": lambda lines: [lines[0][:5] + f"{OFF_WORD:08x}"] + lines[1:],
    }
    for name, corrupt in corruptions.items():
        scratch, copy = corrupt_copy(folders[0], name, corrupt)
        with scratch:
            require(case_errors(copy), f"a changed {name} went unnoticed")

    # a register change moved one cycle earlier leaves the tracks alone
    def earlier(lines):
        index = first_change(lines)
        fields = lines[index].split()
        fields[0] = str(int(fields[0]) - 1)
        return lines[:index] + [" ".join(fields)] + lines[index + 1:]

    folder = next(f for f in folders if first_change((f / "sched.txt").read_text().splitlines()))
    scratch, copy = corrupt_copy(folder, "sched.txt", earlier)
    with scratch:
        errors = case_errors(copy)
        require(errors and "gap" in errors[0], f"a register change one cycle early gave {errors}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=str(CASES))
    args = parser.parse_args()
    checks = [check_sizes, check_beats, check_road_word, check_slices, check_sector_order,
              check_merge, check_hand_frame, check_hand_frame_detects, check_registers,
              check_framing, check_off_roads, check_write_timing, check_cases,
              check_cases_detect]
    passed = failed = 0
    for check in checks:
        name = check.__name__
        try:
            check(args.cases) if check in (check_cases, check_cases_detect) else check()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
