"""Bit-true reference model of the kedougou-trf road finder."""

from dataclasses import dataclass

# SIZES
LANES = 3
ROADS = 48
WORDS = ROADS // LANES
SL = 5
BINS = 256
BEATS = 8
BEAT_BINS = BINS // BEATS
QUADS = 4
SEEDS = BINS // QUADS
OVERLAP = 16
SLICE_BINS = SEEDS + 2 * OVERLAP
SECTORS = 8
SECTOR_SEEDS = SEEDS // SECTORS
CANDS = QUADS * SECTORS
MEMS = QUADS * LANES
MEM_WORDS = 256
PAGE_WORDS = 64
PAGES = MEM_WORDS // PAGE_WORDS
TRACKS = 8
TRACK_W = 24
TRK_W = 64
TRK_BEATS = TRACKS * TRACK_W // TRK_W
TAG_MODULO = 16
COUNTER_MODULO = 1 << 16

# REGISTER MAP
ROAD_BASE = 0x0000
ROAD_LANE_BASE = 0x1000
PAGE = 0x2000
SL_MASK = 0x2001
SECTOR_MASK = 0x2002
FRAMES = 0x2003
DROPPED = 0x2004

ROAD_OFF = 3
SEED_ALL = (1 << SEEDS) - 1


# SEGMENT MAP AND BEATS
def map_to_beats(layers):
    beats = []
    for k in range(BEATS):
        beat = 0
        for s in range(SL):
            part = (layers[s] >> (BEAT_BINS * k)) & ((1 << BEAT_BINS) - 1)
            beat |= part << (BEAT_BINS * s)
        beats.append(beat)
    return beats


def beats_to_map(beats):
    layers = [0] * SL
    for k in range(BEATS):
        for s in range(SL):
            part = (beats[k] >> (BEAT_BINS * s)) & ((1 << BEAT_BINS) - 1)
            layers[s] |= part << (BEAT_BINS * k)
    return layers


def set_bin(layers, layer, phi):
    layers[layer] |= 1 << (phi % BINS)


# QUADRANT SLICE
def quadrant_slots(q):
    """Return (beat, first bin kept, bins kept) for slots 0 to 3 of quadrant q."""
    half = BEAT_BINS // 2
    return [((2 * q - 1) % BEATS, half, half),
            (2 * q, 0, BEAT_BINS),
            (2 * q + 1, 0, BEAT_BINS),
            ((2 * q + 2) % BEATS, 0, half)]


def quadrant_slice(beats, q):
    """Slice bit i of a layer is global phi bin 64q - 16 + i (modulo 256)."""
    layers = [0] * SL
    position = 0
    for beat, first, count in quadrant_slots(q):
        for s in range(SL):
            part = (beats[beat] >> (BEAT_BINS * s + first)) & ((1 << count) - 1)
            layers[s] |= part << position
        position += count
    return layers


# ROAD DEFINITION
@dataclass(frozen=True)
class Road:
    offsets: tuple
    widths: tuple
    threshold: int

    @classmethod
    def decode(cls, word):
        offsets = []
        widths = []
        for s in range(SL):
            field = (word >> (6 * s)) & 0x3F
            offset = field & 0xF
            offsets.append(offset - 16 if offset & 0x8 else offset)
            widths.append(field >> 4)
        return cls(tuple(offsets), tuple(widths), (word >> 30) & 0x3)

    def encode(self):
        word = (self.threshold & 0x3) << 30
        for s in range(SL):
            if not -8 <= self.offsets[s] <= 7 or not 0 <= self.widths[s] <= 3:
                raise ValueError(f"superlayer {s} field out of range: {self}")
            word |= ((self.widths[s] << 4) | (self.offsets[s] & 0xF)) << (6 * s)
        return word

    @property
    def needed(self):
        return None if self.threshold == ROAD_OFF else 3 + self.threshold


def road_word(offsets, widths=(0,) * SL, threshold=0):
    return Road(tuple(offsets), tuple(widths), threshold).encode()


OFF_WORD = road_word((0,) * SL, (0,) * SL, ROAD_OFF)


# ROAD LANE
def seed_hits(slice_layers, road, sl_mask):
    """Per superlayer, a 64-bit vector with bit k set when seed k of the slice is hit."""
    hits = []
    for s in range(SL):
        if (sl_mask >> s) & 1:
            hits.append(SEED_ALL)
            continue
        widened = 0
        for delta in range(-road.widths[s], road.widths[s] + 1):
            widened |= slice_layers[s] >> (OVERLAP + road.offsets[s] + delta)
        hits.append(widened & SEED_ALL)
    return hits


def match_vector(hits, needed):
    """Bit k set when seed k has at least needed hit superlayers."""
    if needed is None:
        return 0
    at_least = [SEED_ALL] + [0] * SL
    for vector in hits:
        for count in range(SL, 0, -1):
            at_least[count] |= at_least[count - 1] & vector
    return at_least[needed]


def hit_mask(hits, seed):
    return sum(((hits[s] >> seed) & 1) << s for s in range(SL))


def seed_masks(slice_layers, road, sl_mask):
    """Hit mask of each of the 64 seeds, or None where the road does not match."""
    hits = seed_hits(slice_layers, road, sl_mask)
    matches = match_vector(hits, road.needed)
    return [hit_mask(hits, k) if (matches >> k) & 1 else None for k in range(SEEDS)]


# SECTOR MATCH
@dataclass(frozen=True)
class Candidate:
    road: int
    seed: int
    hit: int

    def bits(self):
        return (1 << 14) | (self.road << 8) | (self.seed << 5) | self.hit


def candidate_bits(candidate):
    return 0 if candidate is None else candidate.bits()


def sweep_partition(slice_layers, words, sl_mask):
    """Sweep one partition: words[w][lane] is the definition of road w*LANES + lane."""
    found = [None] * SECTORS
    for word in range(WORDS):
        for lane in range(LANES):
            road = Road.decode(words[word][lane])
            hits = seed_hits(slice_layers, road, sl_mask)
            matches = match_vector(hits, road.needed)
            for t in range(SECTORS):
                sector = (matches >> (t * SECTOR_SEEDS)) & ((1 << SECTOR_SEEDS) - 1)
                if found[t] is None and sector:
                    seed = (sector & -sector).bit_length() - 1
                    found[t] = Candidate(word * LANES + lane, seed,
                                         hit_mask(hits, t * SECTOR_SEEDS + seed))
    return found


def cand_data(candidates):
    value = 0
    for t, candidate in enumerate(candidates):
        value |= candidate_bits(candidate) << (15 * t)
    return value


# MERGE
def merge(candidates, sector_mask):
    """Sector mask, duplicate removal and ranking of the 32 sector candidates."""
    masked = [None if (sector_mask >> g) & 1 else c for g, c in enumerate(candidates)]
    kept = []
    for g, candidate in enumerate(masked):
        if candidate is None:
            continue
        previous = masked[(g - 1) % CANDS]
        if (previous is not None and previous.road == candidate.road
                and candidate.seed in (0, 1)
                and previous.seed in (SECTOR_SEEDS - 2, SECTOR_SEEDS - 1)):
            continue
        kept.append((candidate.road, g * SECTOR_SEEDS + candidate.seed, candidate.hit))
    kept.sort(key=lambda track: (track[0], track[1]))
    return masked, kept


def track_word(road, phi, hit, tag):
    return (1 << 23) | (phi << 15) | (road << 9) | (hit << 4) | (tag % TAG_MODULO)


def track_beats(tracks, tag):
    vector = 0
    for i, (road, phi, hit) in enumerate(tracks[:TRACKS]):
        vector |= track_word(road, phi, hit, tag) << (TRACK_W * i)
    return [(vector >> (TRK_W * b)) & ((1 << TRK_W) - 1) for b in range(TRK_BEATS)]


@dataclass
class FrameResult:
    tag: int
    page: int
    sl_mask: int
    sector_mask: int
    partitions: list      # per quadrant, 8 candidates (None when not found)
    candidates: list      # 32 global candidates after the sector mask
    tracks: list          # (road, phi, hit) in rank order, at most 8
    ranked: list          # every candidate left after duplicate removal
    beats: list           # three 64-bit track beats


# INPUT STAGE
class InputStage:
    """Frame boundaries, acceptance and dropping, one call per clk cycle."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.armed = False
        self.run = 0
        self.start = None
        self.last_start = None
        self.cycle = 0
        self.data = []

    def clock(self, valid, data=0):
        """Return ("accept", beats), ("drop", None) or None for this cycle."""
        event = None
        if not self.armed:
            if not valid:
                self.armed = True
        elif valid:
            if self.run == 0:
                self.start = self.cycle
                self.data = []
            self.run += 1
            if self.run <= BEATS:
                self.data.append(data)
            if self.run == BEATS:
                if self.last_start is None or self.start - self.last_start >= WORDS:
                    self.last_start = self.start
                    event = ("accept", list(self.data))
                else:
                    event = ("drop", None)
        else:
            if 0 < self.run < BEATS:
                event = ("drop", None)
            self.run = 0
        self.cycle += 1
        return event


# CHIP
class RoadFinder:
    def __init__(self):
        self.memory = [[None] * MEM_WORDS for _ in range(MEMS)]
        self.input = InputStage()
        self.reset()

    def reset(self):
        """Reset of the clk domain: memories are kept."""
        self.page = 0
        self.sl_mask = 0
        self.sector_mask = 0
        self.frames = 0
        self.dropped = 0
        self.input.reset()

    # REGISTER PORT
    def write(self, address, data):
        address &= 0xFFFF
        data &= 0xFFFFFFFF
        index = address & 0xFF
        if ROAD_BASE <= address < ROAD_BASE + 0x100 * MEMS:
            self.memory[(address - ROAD_BASE) >> 8][index] = data
        elif ROAD_LANE_BASE <= address < ROAD_LANE_BASE + 0x100 * LANES:
            lane = (address - ROAD_LANE_BASE) >> 8
            for q in range(QUADS):
                self.memory[q * LANES + lane][index] = data
        elif address == PAGE:
            self.page = data & (PAGES - 1)
        elif address == SL_MASK:
            self.sl_mask = data & ((1 << SL) - 1)
        elif address == SECTOR_MASK:
            self.sector_mask = data

    def read(self, address):
        """Register read; a memory word never written reads as None (unknown)."""
        address &= 0xFFFF
        index = address & 0xFF
        if ROAD_BASE <= address < ROAD_BASE + 0x100 * MEMS:
            return self.memory[(address - ROAD_BASE) >> 8][index]
        if ROAD_LANE_BASE <= address < ROAD_LANE_BASE + 0x100 * LANES:
            return self.memory[(address - ROAD_LANE_BASE) >> 8][index]
        return {PAGE: self.page, SL_MASK: self.sl_mask, SECTOR_MASK: self.sector_mask,
                FRAMES: self.frames, DROPPED: self.dropped}.get(address, 0)

    # SWEEP
    def partition_words(self, q, page):
        words = []
        for word in range(WORDS):
            row = []
            for lane in range(LANES):
                value = self.memory[q * LANES + lane][page * PAGE_WORDS + word]
                if value is None:
                    raise ValueError(f"sweep reads unknown word {page * PAGE_WORDS + word} "
                                     f"of memory {q * LANES + lane}")
                row.append(value)
            words.append(row)
        return words

    def evaluate(self, beats, tag):
        partitions = []
        for q in range(QUADS):
            slice_layers = quadrant_slice(beats, q)
            partitions.append(sweep_partition(slice_layers, self.partition_words(q, self.page),
                                              self.sl_mask))
        flat = [c for partition in partitions for c in partition]
        masked, ranked = merge(flat, self.sector_mask)
        tracks = ranked[:TRACKS]
        return FrameResult(tag, self.page, self.sl_mask, self.sector_mask, partitions, masked,
                           tracks, ranked, track_beats(tracks, tag))

    # INPUT
    def clock(self, valid, data=0):
        """One clk cycle of the segment bus; returns a FrameResult for an accepted frame."""
        event = self.input.clock(valid, data)
        if event is None:
            return None
        kind, beats = event
        if kind == "drop":
            self.dropped = (self.dropped + 1) % COUNTER_MODULO
            return None
        result = self.evaluate(beats, self.frames % TAG_MODULO)
        self.frames = (self.frames + 1) % COUNTER_MODULO
        return result

    def run_schedule(self, schedule):
        """Send frames, each a dict with gap, beats, data, page, sl_mask, sector_mask.

        Register values are written in the gap before the frame. Returns a list of
        (frame index, FrameResult) in output order.
        """
        outputs = []
        for index, frame in enumerate(schedule):
            self.write(PAGE, frame["page"])
            self.write(SL_MASK, frame["sl_mask"])
            self.write(SECTOR_MASK, frame["sector_mask"])
            for _ in range(frame["gap"]):
                self.clock(False)
            for k in range(frame["beats"]):
                result = self.clock(True, frame["data"][k])
                if result is not None:
                    outputs.append((index, result))
        self.clock(False)
        return outputs


# DIRECT REFERENCE
def direct_masks(layers, road, sl_mask, phi):
    """Hit mask at global seed phi straight from the map, with the wrap done modulo 256."""
    mask = 0
    for s in range(SL):
        if (sl_mask >> s) & 1:
            mask |= 1 << s
            continue
        low = phi + road.offsets[s] - road.widths[s]
        for bin_number in range(low, low + 2 * road.widths[s] + 1):
            if (layers[s] >> (bin_number % BINS)) & 1:
                mask |= 1 << s
                break
    return mask
