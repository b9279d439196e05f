# Reference model checks

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from umve_model import (  # noqa: E402
    COST_NONE, CodingUnit, Decision, Descriptor, Engine, History, Result, block_satd,
    candidate_vectors, index_bits, placement, round_to_resolution, search, skip_bases,
)

CASES = Path(__file__).resolve().parent / "cases"


def flat_plane(phase, column, row):
    return 100


def test_clamping_vectors():
    descriptor = Descriptor(search=(32764, 0))
    vectors = candidate_vectors(descriptor, (32760, 0), (-32768, 0))
    assert vectors[16] == (32767, 0)
    assert vectors[37] == (-32768, 0)
    assert vectors[40 + 5 * 3] == (32767, 0)
    assert vectors[40 + 5 * 4] == (32767, 0)
    assert vectors[40 + 5 * 4 + 1] == (32767, 0)
    assert vectors[40 + 5 * 4 + 2] == (32767 - 16, 0)


def test_rounding_halves_away_from_zero():
    assert round_to_resolution(5, 0) == 5
    assert round_to_resolution(5, 1) == 6
    assert round_to_resolution(-5, 1) == -6
    assert round_to_resolution(-2, 2) == -4
    assert round_to_resolution(1, 2) == 0
    assert round_to_resolution(-6, 2) == -8
    assert round_to_resolution(-6, 4) == 0
    assert round_to_resolution(-8, 4) == -16
    assert round_to_resolution(32764, 3) == 32768


def test_index_bits():
    assert [index_bits(4 * step) for step in range(5)] == [4, 5, 6, 7, 7]
    assert index_bits(20 + 4 * 2 + 3) == 6
    assert [index_bits(40 + 5 * r) for r in range(5)] == [2, 3, 4, 5, 5]
    assert [index_bits(40 + 5 * r + 1) for r in range(5)] == [4, 5, 6, 7, 7]


def test_window_edges():
    descriptor = Descriptor(wide=True, tall=False, origin=(-3, 5))
    assert placement(descriptor, (-12, 20)) == (0, 0, 0, True)
    assert placement(descriptor, (-13, 20)) == (3, -1, 0, False)
    assert placement(descriptor, (4 * 5 + 3, 4 * 29 + 1)) == (7, 8, 24, True)
    assert placement(descriptor, (4 * 6, 4 * 29)) == (0, 9, 24, False)
    assert placement(descriptor, (4 * 5, 4 * 30)) == (0, 8, 25, False)


def test_hand_satd():
    assert block_satd([[0] * 4] * 4) == 0
    assert block_satd([[1, 0, 0, 0], [0] * 4, [0] * 4, [0] * 4]) == 8
    assert block_satd([[2] * 4] * 4) == 16
    # rows of H * D are all (1, 2, 3, 4); times H gives (10, -4, 0, -2)
    assert block_satd([[1, 2, 3, 4], [0] * 4, [0] * 4, [0] * 4]) == 32


def test_tie_goes_to_lower_index():
    descriptor = Descriptor(wide=False, tall=False, lambda_value=0, origin=(-8, -12))
    outcome = search(descriptor, (0, 0), (0, 0), flat_plane, [100] * 64)
    assert outcome.invalid == 0
    assert outcome.result == Result(vector=(1, 0), cost=0, index=0, found=True)

    # with lambda 16 the rate is the bit count, lowest for index 40
    descriptor.lambda_value = 16
    outcome = search(descriptor, (0, 0), (0, 0), flat_plane, [100] * 64)
    assert outcome.result == Result(vector=(0, 0), cost=2, index=40, found=True)

    # source 1 above the plane: 8 per 4x4 block, four blocks
    outcome = search(descriptor, (0, 0), (0, 0), flat_plane, [101] * 64)
    assert outcome.result.cost == 32 + 2


def bent_plane(phase, column, row):
    return 1023 if 0x6CA0 >> (4 * (row & 3) + (column & 3)) & 1 else 0


def test_largest_cost():
    # differences of +-1023 in a bent pattern give the largest block sum at every offset
    for shift_x in range(4):
        for shift_y in range(4):
            block = [[1023 - 2 * bent_plane(0, x + shift_x, y + shift_y) for x in range(4)]
                     for y in range(4)]
            assert block_satd(block) == 32736

    # only step 4 in +x from base 0 is in the window, and its code has 7 bits
    descriptor = Descriptor(lambda_value=0xFFFF, search=(-120, 64), origin=(504, -388))
    source = [1023 - bent_plane(6, x, 13 + y) for y in range(16) for x in range(16)]
    outcome = search(descriptor, (2002, -1499), (0, 0), bent_plane, source)
    assert outcome.invalid == 64
    assert outcome.result == Result(vector=(2018, -1499), cost=16 * 32736 + 28671, index=16,
                                    found=True)
    assert outcome.result.cost == 0x86DFF


def test_cases_check_a_wide_cost():
    # a result cost at or above 2**19 exposes a cost sum cut to 18 or 19 bits
    costs = []
    for line in (CASES / "shapes.txt").read_text().splitlines():
        if line.startswith("cu "):
            result = Result.unpack(int(line.split()[9], 16))
            if result.found:
                costs.append(result.cost)
    print(f"shapes: {len(costs)} results, largest cost {max(costs)}")
    assert max(costs) >= 1 << 19


def test_no_valid_candidate():
    descriptor = Descriptor(origin=(100, 100), search=(8, 8))
    outcome = search(descriptor, (4, 4), (0, 0), flat_plane, [0] * 256)
    assert outcome.invalid == 65
    assert outcome.result == Result(vector=(5, 4), cost=COST_NONE, index=0, found=False)
    assert outcome.result.pack() == 0x003F_FFFF_0004_0005


def test_misframed_cu_not_counted():
    # the search block is on the window's top-left corner: every UMVE candidate about (400, 0) and
    # every -x and -y AMVR neighbour is outside
    descriptor = Descriptor(wide=False, tall=False, search=(64, 64), origin=(16, 16))
    framed = search(descriptor, (400, 0), (400, 0), flat_plane, [100] * 64)
    assert framed.invalid == framed.counted == 40 + 10
    misframed = search(descriptor, (400, 0), (400, 0), flat_plane, [100] * 64, framed=False)
    assert misframed.invalid == 65 and misframed.counted == 0
    assert misframed.result == Result(vector=(401, 0), cost=COST_NONE, index=0, found=False)


def test_invalid_count_over_framing():
    engine = Engine()
    descriptor = Descriptor(wide=False, tall=False, spatial_valid=True, spatial=(400, 0),
                            search=(64, 64), origin=(16, 16))
    loads = ({"plane_transfers": 300}, {}, {}, {"source_words": 10})
    units = [engine.descriptor(CodingUnit(descriptor=descriptor, plane=flat_plane, source=[0] * 64,
                                          **load))
             for load in loads]
    assert [unit.outcome.invalid for unit in units] == [65, 50, 50, 65]
    assert [unit.outcome.counted for unit in units] == [0, 50, 50, 0]
    assert engine.invalid_count == 100
    assert engine.errors == 3


def test_cases_run_misframed_and_framed_cus_back_to_back():
    # a CU whose descriptor waits for the next CU's loads runs directly before that CU
    units = []
    for line in (CASES / "frames.txt").read_text().splitlines():
        if line.startswith("cu "):
            fields = line.split()
            invalid, counted, errors = (int(field) for field in fields[10:13])
            assert counted == (0 if errors & 3 else invalid)
            units.append((bool(errors & 3), counted, int(fields[17])))
    orders = []
    for index, (misframed, counted, gate_loads) in enumerate(units[:-1]):
        if gate_loads == index + 2:
            next_misframed, next_counted, _ = units[index + 1]
            assert misframed != next_misframed and counted + next_counted > 0
            orders.append("misframed first" if misframed else "framed first")
    print(f"frames: CUs back to back, {', '.join(orders)}")
    assert sorted(orders) == ["framed first", "misframed first"]


def test_history_steps():
    history = History()
    for x in range(10):
        history.apply(Decision(vector=(x, 0), inter=True))
    assert history.entries == [(x, 0) for x in range(9, 1, -1)]
    history.apply(Decision(vector=(5, 0), inter=True))
    assert history.entries[:5] == [(5, 0), (9, 0), (8, 0), (7, 0), (6, 0)]
    assert len(history.entries) == 8

    history.apply(Decision(vector=(1, 1), inter=True, save=True))
    history.apply(Decision(vector=(2, 2), inter=True))
    saved = [(5, 0), (9, 0), (8, 0), (7, 0), (6, 0), (4, 0), (3, 0), (2, 0)]
    assert history.snapshot == saved
    history.apply(Decision(restore=True))
    assert history.entries == saved

    history.apply(Decision(vector=(3, 3), inter=True, clear=True))
    assert history.entries == [(3, 3)]
    history.apply(Decision(save=True, restore=True))
    assert history.entries == saved
    assert history.snapshot == [(3, 3)]


def test_skip_list():
    descriptor = Descriptor(spatial_valid=True, spatial=(4, 4))
    assert skip_bases(descriptor, [(4, 4), (8, 0)]) == ((4, 4), (8, 0))
    descriptor.spatial_valid = False
    assert skip_bases(descriptor, [(4, 4)]) == ((4, 4), (0, 0))
    assert skip_bases(descriptor, []) == ((0, 0), (0, 0))


def test_decision_count():
    engine = Engine()
    units = [CodingUnit(descriptor=Descriptor(dec_count=count, origin=(100, 100)),
                        plane=flat_plane, source=[0] * 256) for count in (1, 1, 0)]
    engine.descriptor(units[0])
    assert engine.blocked() is False and units[0].bases is None
    engine.decision(Decision(vector=(12, 0), inter=True))
    assert units[0].bases == ((12, 0), (0, 0))
    engine.descriptor(units[1])
    assert units[1].bases == ((12, 0), (0, 0)) and not units[1].passed
    engine.decision(Decision(vector=(16, 0), inter=True))
    engine.descriptor(units[2])
    assert units[2].passed and units[2].bases == ((16, 0), (12, 0))

    # 128 behind waits, 127 behind has passed
    waiting = CodingUnit(descriptor=Descriptor(dec_count=(2 - 128) % 256), plane=flat_plane,
                         source=[0] * 256)
    engine.descriptor(waiting)
    assert waiting.bases is None and engine.blocked() is False
    late = Engine()
    for _ in range(127):
        late.decision(Decision())
    unit = late.descriptor(CodingUnit(descriptor=Descriptor(dec_count=0), plane=flat_plane,
                                      source=[0] * 256))
    assert unit.passed and late.errors == 4


def test_field_packing():
    descriptor = Descriptor(wide=True, tall=False, clear=True, spatial_valid=True, dec_count=200,
                            lambda_value=0xABCD, search=(-1, 2), spatial=(-32768, 32767),
                            origin=(-5, 6))
    word = descriptor.pack()
    assert word & 0xFF == 0b1101
    assert word >> 8 & 0xFF == 200
    assert word >> 32 & 0xFFFF == 0xFFFF
    assert Descriptor.unpack(word) == descriptor
    decision = Decision(vector=(-2, 3), inter=True, restore=True)
    assert decision.pack() == 0x09_0003_FFFE
    assert Decision.unpack(decision.pack()) == decision
