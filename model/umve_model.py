# Caserta-UMVE reference model

from collections import deque
from dataclasses import dataclass, field

CANDIDATES = 65
UMVE_CANDIDATES = 40
COST_NONE = (1 << 22) - 1
PLANE_COLUMNS = 24
PLANE_ROWS = 32
PLANE_TRANSFERS = 512
SOURCE_STORE_WORDS = 64
HISTORY_ENTRIES = 8
COUNT_MODULUS = 256
COUNTER_MASK = (1 << 32) - 1
TRUNCATED_UNARY = (1, 2, 3, 4, 4)
HADAMARD = ((1, 1, 1, 1), (1, 1, -1, -1), (1, -1, -1, 1), (1, -1, 1, -1))

# APB error flag bits
PLANE_FRAME = 1
SOURCE_FRAME = 2
COUNT_PASSED = 4


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def clamp16(value):
    return max(-32768, min(32767, value))


def round_to_resolution(value, resolution):
    if resolution == 0:
        return value
    magnitude = ((abs(value) + (1 << (resolution - 1))) >> resolution) << resolution
    return -magnitude if value < 0 else magnitude


def source_words(width, height):
    return (width * height + 5) // 6


def index_bits(index):
    if index < UMVE_CANDIDATES:
        step = (index % 20) // 4
        return 1 + TRUNCATED_UNARY[step] + 2
    resolution, k = divmod(index - UMVE_CANDIDATES, 5)
    return TRUNCATED_UNARY[resolution] + (1 if k == 0 else 3)


@dataclass
class Descriptor:
    wide: bool = True
    tall: bool = True
    clear: bool = False
    spatial_valid: bool = False
    dec_count: int = 0
    lambda_value: int = 0
    search: tuple = (0, 0)
    spatial: tuple = (0, 0)
    origin: tuple = (0, 0)

    @property
    def width(self):
        return 16 if self.wide else 8

    @property
    def height(self):
        return 16 if self.tall else 8

    def pack(self):
        fields = [
            (0, 1, int(self.wide)),
            (1, 1, int(self.tall)),
            (2, 1, int(self.clear)),
            (3, 1, int(self.spatial_valid)),
            (8, 8, self.dec_count),
            (16, 16, self.lambda_value),
            (32, 16, self.search[0]),
            (48, 16, self.search[1]),
            (64, 16, self.spatial[0]),
            (80, 16, self.spatial[1]),
            (96, 16, self.origin[0]),
            (112, 16, self.origin[1]),
        ]
        word = 0
        for low, width, value in fields:
            word |= (value & ((1 << width) - 1)) << low
        return word

    @classmethod
    def unpack(cls, word):
        def take(low, width=16):
            return (word >> low) & ((1 << width) - 1)
        return cls(
            wide=bool(take(0, 1)),
            tall=bool(take(1, 1)),
            clear=bool(take(2, 1)),
            spatial_valid=bool(take(3, 1)),
            dec_count=take(8, 8),
            lambda_value=take(16),
            search=(signed16(take(32)), signed16(take(48))),
            spatial=(signed16(take(64)), signed16(take(80))),
            origin=(signed16(take(96)), signed16(take(112))),
        )


@dataclass
class Decision:
    vector: tuple = (0, 0)
    inter: bool = False
    clear: bool = False
    save: bool = False
    restore: bool = False

    def pack(self):
        return ((self.vector[0] & 0xFFFF)
                | (self.vector[1] & 0xFFFF) << 16
                | int(self.inter) << 32
                | int(self.clear) << 33
                | int(self.save) << 34
                | int(self.restore) << 35)

    @classmethod
    def unpack(cls, word):
        return cls(
            vector=(signed16(word), signed16(word >> 16)),
            inter=bool(word >> 32 & 1),
            clear=bool(word >> 33 & 1),
            save=bool(word >> 34 & 1),
            restore=bool(word >> 35 & 1),
        )


@dataclass
class Result:
    vector: tuple = (0, 0)
    cost: int = COST_NONE
    index: int = 0
    found: bool = False

    def pack(self):
        return ((self.vector[0] & 0xFFFF)
                | (self.vector[1] & 0xFFFF) << 16
                | (self.cost & COST_NONE) << 32
                | (self.index & 0x7F) << 54
                | int(self.found) << 61)

    @classmethod
    def unpack(cls, word):
        return cls(
            vector=(signed16(word), signed16(word >> 16)),
            cost=word >> 32 & COST_NONE,
            index=word >> 54 & 0x7F,
            found=bool(word >> 61 & 1),
        )


class History:
    def __init__(self):
        self.entries = []
        self.snapshot = []

    def clear(self):
        self.entries = []

    def apply(self, decision):
        # every step reads the state from before the edge
        before = list(self.entries)
        snapshot = list(self.snapshot)
        if decision.save:
            self.snapshot = before
        entries = snapshot if decision.restore else before
        if decision.clear:
            entries = []
        if decision.inter:
            vector = tuple(decision.vector)
            if vector in entries:
                entries.remove(vector)
            else:
                entries = entries[:HISTORY_ENTRIES - 1]
            entries = [vector] + entries
        self.entries = entries


def skip_bases(descriptor, entries):
    skip = []
    if descriptor.spatial_valid:
        skip.append(tuple(descriptor.spatial))
    for vector in entries:
        if vector not in skip:
            skip.append(vector)
    skip += [(0, 0), (0, 0)]
    return skip[0], skip[1]


def directions(step):
    return ((step, 0), (-step, 0), (0, step), (0, -step))


def candidate_vectors(descriptor, base0, base1):
    vectors = []
    for base in (base0, base1):
        for step in range(5):
            for dx, dy in directions(1 << step):
                vectors.append((clamp16(base[0] + dx), clamp16(base[1] + dy)))
    for resolution in range(5):
        centre = (clamp16(round_to_resolution(descriptor.search[0], resolution)),
                  clamp16(round_to_resolution(descriptor.search[1], resolution)))
        vectors.append(centre)
        for dx, dy in directions(1 << resolution):
            vectors.append((clamp16(centre[0] + dx), clamp16(centre[1] + dy)))
    return vectors


def placement(descriptor, vector):
    vx, vy = vector
    phase = 4 * (vy & 3) + (vx & 3)
    ox = (vx >> 2) - descriptor.origin[0]
    oy = (vy >> 2) - descriptor.origin[1]
    valid = (0 <= ox <= PLANE_COLUMNS - descriptor.width
             and 0 <= oy <= PLANE_ROWS - descriptor.height)
    return phase, ox, oy, valid


def block_satd(difference):
    rows = [[sum(HADAMARD[i][k] * difference[k][j] for k in range(4)) for j in range(4)]
            for i in range(4)]
    total = sum(abs(sum(rows[i][k] * HADAMARD[k][j] for k in range(4)))
                for i in range(4) for j in range(4))
    return (total + 1) >> 1


def satd(descriptor, plane, source, phase, ox, oy):
    width, height = descriptor.width, descriptor.height
    total = 0
    for block_y in range(0, height, 4):
        for block_x in range(0, width, 4):
            difference = [[source[(block_y + y) * width + block_x + x]
                           - plane(phase, ox + block_x + x, oy + block_y + y)
                           for x in range(4)] for y in range(4)]
            total += block_satd(difference)
    return total


@dataclass
class Search:
    result: Result
    invalid: int
    counted: int
    vectors: list
    costs: list


def search(descriptor, base0, base1, plane, source, framed=True):
    """Cost all candidates of one CU; plane(phase, column, row) gives a window sample."""
    vectors = candidate_vectors(descriptor, base0, base1)
    costs = []
    best = None
    for index, vector in enumerate(vectors):
        phase, ox, oy, valid = placement(descriptor, vector)
        if not (framed and valid):
            costs.append(None)
            continue
        rate = (descriptor.lambda_value * index_bits(index)) >> 4
        cost = satd(descriptor, plane, source, phase, ox, oy) + rate
        costs.append(cost)
        if best is None or cost < best[0]:
            best = (cost, index)
    invalid = costs.count(None)

    # Leave a misframed CU's candidates out of INVALID_COUNT, since ERROR reports the CU
    counted = invalid if framed else 0

    if best is None:
        result = Result(vector=vectors[0], cost=COST_NONE, index=0, found=False)
    else:
        result = Result(vector=vectors[best[1]], cost=best[0], index=best[1], found=True)
    return Search(result, invalid, counted, vectors, costs)


@dataclass
class CodingUnit:
    """One descriptor with its loads; prepare(unit, base0, base1) may fill them in late."""
    descriptor: Descriptor
    plane: object = None
    source: list = None
    plane_transfers: int = PLANE_TRANSFERS
    source_words: int = None
    prepare: object = None
    bases: tuple = None
    passed: bool = False
    outcome: Search = None

    @property
    def plane_framed(self):
        return self.plane_transfers == PLANE_TRANSFERS

    @property
    def source_framed(self):
        expected = source_words(self.descriptor.width, self.descriptor.height)
        words = expected if self.source_words is None else self.source_words
        return words == expected

    @property
    def errors(self):
        flags = 0
        if not self.plane_framed:
            flags |= PLANE_FRAME
        if not self.source_framed:
            flags |= SOURCE_FRAME
        if self.passed:
            flags |= COUNT_PASSED
        return flags


class Engine:
    """Stream-level behaviour from one core reset, driven in coding order."""

    def __init__(self):
        self.history = History()
        self.applied = 0
        self.waiting = deque()
        self.units = []
        self.errors = 0
        self.cu_count = 0
        self.invalid_count = 0
        self.decision_count = 0

    def descriptor(self, unit):
        self.units.append(unit)
        self.waiting.append(unit)
        self._read_bases()
        return unit

    def decision(self, decision):
        if self.blocked():
            raise RuntimeError("decision would pass a waiting descriptor")
        self.history.apply(decision)
        self.applied += 1
        self.decision_count = (self.decision_count + 1) & COUNTER_MASK
        self._read_bases()

    def blocked(self):
        return bool(self.waiting) and self._distance(self.waiting[0]) == 0

    def _distance(self, unit):
        return (self.applied - unit.descriptor.dec_count) % COUNT_MODULUS

    def _read_bases(self):
        while self.waiting:
            unit = self.waiting[0]
            distance = self._distance(unit)
            if distance >= COUNT_MODULUS // 2:
                return
            self.waiting.popleft()
            unit.passed = distance != 0
            if unit.descriptor.clear:
                self.history.clear()
            unit.bases = skip_bases(unit.descriptor, self.history.entries)
            self._search(unit)

    def _search(self, unit):
        if unit.prepare is not None:
            unit.prepare(unit, *unit.bases)
        framed = unit.plane_framed and unit.source_framed
        unit.outcome = search(unit.descriptor, unit.bases[0], unit.bases[1],
                              unit.plane, unit.source, framed)
        self.errors |= unit.errors
        self.cu_count = (self.cu_count + 1) & COUNTER_MASK
        self.invalid_count = (self.invalid_count + unit.outcome.counted) & COUNTER_MASK
