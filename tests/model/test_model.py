# Reference model tests

import filecmp
import random
import shutil
import sys
from collections import Counter
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import bevp_model as bevp  # noqa: E402
import cases  # noqa: E402


def reference_requantize(total, shift):
    total = (total + (1 << 31)) % (1 << 32) - (1 << 31)
    return max(-128, min(127, round(Fraction(total, 1 << shift))))


# Requantizer

@pytest.mark.parametrize("total, shift, expected", [
    (3, 1, 2),
    (1, 1, 0),
    (-1, 1, 0),
    (-3, 1, -2),
    (5, 1, 2),
    (7, 2, 2),
    (6, 2, 2),
    (10, 2, 2),
    (255, 1, 127),
    (-257, 1, -128),
    (-259, 1, -128),
    (128, 0, 127),
    (-129, 0, -128),
    ((1 << 31) - 1, 31, 1),
    (-(1 << 31), 31, -1),
    (1 << 30, 31, 0),
    (-(1 << 30), 31, 0),
    ((1 << 30) + 1, 31, 1),
    (1 << 31, 25, -64),
    ((1 << 32) + 5, 0, 5),
])
def test_requantize_corners(total, shift, expected):
    assert bevp.requantize(total, shift) == expected


def test_requantize_against_integer_reference():
    rng = random.Random(11)
    checked = 0
    for shift in range(32):
        unit = 1 << shift
        totals = [0, 1, -1, (1 << 31) - 1, -(1 << 31), 1 << 31, -(1 << 31) - 1]
        for whole in (-130, -129, -128, -3, -2, -1, 0, 1, 2, 3, 126, 127, 128):
            for offset in (0, unit // 2 - 1, unit // 2, unit // 2 + 1, unit - 1):
                totals.append(whole * unit + offset)
        totals += [rng.randrange(-(1 << 32), 1 << 32) for _ in range(200)]
        for total in totals:
            assert bevp.requantize(total, shift) == reference_requantize(total, shift), (total, shift)
            checked += 1
    print(f"{checked} requantizer values checked")


# List words

def test_word_bit_positions():
    assert bevp.encode_header(0x1234, 2, 5) == 0x4000_0000_0016_1234
    assert bevp.encode_header(0xFFFF, 3, 32767) == 0x4000_0001_FFFF_FFFF
    assert bevp.encode_pairs([None, (0xAB, 0x2C)]) == 0x8000_0000_3576_0000
    assert bevp.encode_pairs([(255, 63)] * 4) == 0x8FFF_FFFF_FFFF_FFFF
    assert bevp.encode_pairs([]) == 0x8000_0000_0000_0000


def test_word_round_trip():
    rng = random.Random(12)
    for _ in range(2000):
        cell, group, count = rng.randrange(1 << 16), rng.randrange(4), rng.randrange(1 << 15)
        word = bevp.encode_header(cell, group, count)
        assert bevp.decode_word(word) == bevp.Header(cell, group, count)

        slots = [(rng.randrange(256), rng.randrange(64)) if rng.random() < 0.7 else None for _ in range(4)]
        word = bevp.encode_pairs(slots)
        decoded = bevp.decode_word(word)
        assert decoded == bevp.PairWord(tuple(slots))
        assert bevp.encode_pairs(decoded.slots) == word

    for kind in (0b00, 0b11):
        word = (kind << 62) | rng.getrandbits(62)
        assert isinstance(bevp.decode_word(word), bevp.ReservedWord)


def test_encoder_rejects_out_of_range():
    with pytest.raises(ValueError):
        bevp.encode_header(0, 0, 1 << 15)
    with pytest.raises(ValueError):
        bevp.encode_pairs([(256, 0)])
    with pytest.raises(ValueError):
        bevp.encode_pairs([(0, 64)])


# Offline sort

def sample_cells(rng):
    yield [(rng.randrange(256), rng.randrange(64)) for _ in range(64)]
    yield [(pixel, start + k) for pixel in rng.sample(range(256), 16) for start in [rng.randrange(61)] for k in range(4)]
    start = rng.randrange(63)
    yield [(pixel, start + k) for pixel in rng.sample(range(256), 32) for k in range(2)]
    yield [(rng.randrange(8), rng.randrange(8)) for _ in range(rng.randrange(1, 90))]
    yield [(rng.randrange(256), rng.randrange(64))] * rng.randrange(1, 40)


def test_sort_never_packs_a_conflict():
    rng = random.Random(13)
    words = 0
    for _ in range(300):
        for pairs in sample_cells(rng):
            packed = bevp.pack_cell(pairs)
            assert Counter(pair for word in packed for pair in word) == Counter(pairs)
            for word in packed:
                assert 1 <= len(word) <= 4
                assert not bevp.word_conflicts(word), word
            words += len(packed)
    print(f"{words} packed words checked")


def test_sort_keeps_far_field_pixels_whole():
    rng = random.Random(14)
    pairs = [(pixel, start + k) for pixel in rng.sample(range(256), 16) for start in [rng.randrange(61)] for k in range(4)]
    packed = bevp.pack_cell(pairs)
    assert len(packed) == 16
    assert all(len({pixel for pixel, _ in word}) == 1 for word in packed)


def test_list_is_sorted_and_replayed_per_group():
    triples = [(9, 1, 2), (3, 4, 5), (9, 6, 7), (3, 4, 6)]
    words = bevp.list_words(bevp.sort_pairs(triples))
    headers = [item for item in map(bevp.decode_word, words) if isinstance(item, bevp.Header)]
    assert [(header.cell, header.group) for header in headers] == [
        (3, 0), (9, 0), (3, 1), (9, 1), (3, 2), (9, 2), (3, 3), (9, 3)]


# Issue-slot bound

def test_plan_bound_figures():
    rng = random.Random(15)
    far_field = [(pixel, start + k) for pixel in rng.sample(range(256), 16) for start in [rng.randrange(61)] for k in range(4)]
    near_field = [(pixel, 20 + k) for pixel in rng.sample(range(256), 32) for k in range(2)]
    single_bin = [(pixel, 33) for pixel in rng.sample(range(256), 64)]
    assert bevp.cell_bound(far_field, 4) == 17
    assert bevp.cell_bound(near_field, 4) == 33
    assert bevp.cell_bound(single_bin, 4) == 65
    assert bevp.cell_bound(far_field, 2) == 33
    assert bevp.cell_bound(far_field, 3) == 23
    assert bevp.cell_bound([], 4) == 1


def test_bound_counts_feature_banks():
    same_feature_bank = [(4 * index, index % 64) for index in range(20)]
    assert bevp.cell_bound(same_feature_bank, 4) == 21


def test_random_cell_bound_near_plan():
    rng = random.Random(16)
    bounds = [bevp.cell_bound(next(sample_cells(rng)), 4) for _ in range(200)]
    mean = sum(bounds) / len(bounds)
    print(f"mean bound of a 64-pair random cell: {mean:.1f} slots")
    assert 20 <= mean <= 24


# Block model

def test_model_sums_match_direct_arithmetic():
    rng = random.Random(17)
    features, weights = cases.random_tile(rng)
    triples = cases.random_triples(rng, [5, 70, 900], 64)
    model = bevp.BevpModel()
    for beat in cases.tile_fill(features, weights):
        model.fill(*beat)
    for word in bevp.list_words(bevp.sort_pairs(triples)):
        model.accept(word)
    assert len(model.results) == 12
    for result in model.results:
        pairs = [(pixel, depth_bin) for cell, pixel, depth_bin in triples if cell == result.cell]
        for channel in range(16):
            expected = sum(weights[pixel][depth_bin] * features[pixel][16 * result.group + channel]
                           for pixel, depth_bin in pairs)
            assert result.totals[channel] == expected


def test_model_malformed_sequences():
    model = bevp.BevpModel()
    for bank in range(4):
        for address in range(256):
            model.fill(bank, address, int.from_bytes(bytes([1] * 16), "little"))
            model.fill(4 + bank, address, int.from_bytes(bytes([2] * 16), "little"))

    pair = (8, 3)
    words = [
        bevp.encode_pairs([pair]),
        bevp.encode_header(1, 0, 2),
        bevp.encode_pairs([pair, pair]),
        0,
        bevp.encode_header(2, 1, 0),
        bevp.encode_header(3, 2, 2),
        bevp.encode_pairs([]),
        3 << 62,
        bevp.encode_pairs([None, pair, None, pair]),
        bevp.encode_header(4, 3, 1),
    ]
    for word in words:
        model.accept(word)

    assert model.status == bevp.KIND_ERROR | bevp.ORPHAN_ERROR | bevp.SHORT_ERROR
    assert [(result.cell, result.group, result.data[0]) for result in model.results] == [(1, 0, 4), (2, 1, 0), (3, 2, 4)]
    assert (model.words, model.pairs, model.cells) == (10, 4, 3)
    assert model.current is not None and model.current.cell == 4

    model.accept(bevp.encode_pairs([pair] * 4))
    assert model.results[-1].data == (8,) * 16
    assert (model.words, model.pairs, model.cells) == (11, 8, 4)


def test_model_rejects_unfilled_read():
    model = bevp.BevpModel()
    model.accept(bevp.encode_header(1, 0, 1))
    with pytest.raises(bevp.ModelError):
        model.accept(bevp.encode_pairs([(0, 0)]))


# Generated cases

def test_requant_sums_hit_targets():
    case = cases.requant_case()
    outputs = cases.run_case(case)
    for shift, output in enumerate(outputs):
        totals = Counter(total for result in output["results"] for total in result.totals)
        targets = Counter(bevp.wrap32(target) for target in cases.requant_targets(shift))
        assert not targets - totals, shift
    covered = Counter()
    for output in outputs:
        for result in output["results"]:
            for total in result.totals:
                covered["saturate high"] += bevp.shift_round(total, output["shift"]) > 127
                covered["saturate low"] += bevp.shift_round(total, output["shift"]) < -128
                remainder = total & ((1 << output["shift"]) - 1)
                tie = output["shift"] and remainder == 1 << (output["shift"] - 1)
                covered["tie down"] += bool(tie) and not (total >> output["shift"]) & 1
                covered["tie up"] += bool(tie) and (total >> output["shift"]) & 1
    print(dict(covered))
    assert all(covered[key] for key in ("saturate high", "saturate low", "tie down", "tie up"))


def test_case_files_replay():
    names = bevp.case_names()
    assert len(names) == 10
    for name in names:
        mismatches = bevp.check_case(bevp.CASES_DIR / name)
        print(f"{name}: {len(mismatches)} mismatches")
        assert not mismatches, mismatches[:5]


def test_case_files_regenerate_exactly(tmp_path):
    cases.generate(tmp_path, progress=lambda line: None)
    comparison = filecmp.dircmp(bevp.CASES_DIR, tmp_path)
    differences = []

    def collect(node, prefix):
        differences.extend(prefix + name for name in node.left_only + node.right_only + node.diff_files)
        for name, child in node.subdirs.items():
            collect(child, prefix + name + "/")

    collect(comparison, "")
    assert not differences, differences[:10]
    print("tests/cases matches a fresh generation")


# Issue schedule

def no_pixel_exception(first, second):
    return bevp.feature_bank(first[0]) == bevp.feature_bank(second[0]) or bevp.depth_bank(first[1]) == bevp.depth_bank(second[1])


def cell_list(pairs_of_words):
    return [bevp.encode_header(1, 0, len(pairs_of_words))] + [bevp.encode_pairs(slots) for slots in pairs_of_words]


def test_issue_schedule_meets_plan_figures():
    rng = random.Random(18)
    far_field = bevp.pack_cell([(pixel, start + k) for pixel in rng.sample(range(256), 16)
                                for start in [rng.randrange(61)] for k in range(4)])
    near_field = bevp.pack_cell([(pixel, 20 + k) for pixel in rng.sample(range(256), 32) for k in range(2)])
    single_bin = bevp.pack_cell([(pixel, 33) for pixel in rng.sample(range(256), 64)])
    assert bevp.determined_issue_cycles(cell_list(far_field), 4) == [17]
    assert bevp.determined_issue_cycles(cell_list(far_field), 2) == [33]
    assert bevp.determined_issue_cycles(cell_list(near_field), 4) == [33]
    assert bevp.determined_issue_cycles(cell_list(single_bin), 4) == [65]
    assert bevp.determined_issue_cycles([bevp.encode_header(1, 0, 0)], 4) == [1]


def test_issue_schedule_shares_a_pixel_across_words():
    # Pixels 4, 8 and 12 share feature bank 0, so the head takes two cycles and pixel 8 issues
    # from both words in the second. Without the same-pixel exception the next word needs two.
    words = cell_list([[(4, 0), (8, 1)], [(8, 6), (12, 3)]])
    for lanes in (2, 3, 4):
        assert bevp.determined_issue_cycles(words, lanes) == [4]
        assert bevp.issue_cycles(words, lanes, clash=no_pixel_exception) == [5]


def test_issue_schedule_reports_an_open_count():
    # Two short words in other banks issue together only if the head sees the next word at once
    words = cell_list([[(0, 0), (1, 1)], [(2, 2), (3, 3)]])
    assert bevp.issue_cycles(words, 4, next_in_first_cycle=False) == [3]
    assert bevp.issue_cycles(words, 4, next_in_first_cycle=True, retire_both=True) == [2]
    assert bevp.determined_issue_cycles(words, 4) is None
    with pytest.raises(bevp.ModelError):
        bevp.packed_issue_cycles(words)
    with pytest.raises(bevp.ModelError):
        bevp.issue_cycles([bevp.encode_pairs([(0, 0)])], 4)


def test_samepixel_case_needs_the_exception():
    part = cases.samepixel_case().parts[0]
    for lanes in (2, 3, 4):
        counts = bevp.determined_issue_cycles(part.words, lanes)
        assert counts == [1] + [4] * 24
        assert bevp.issue_cycles(part.words, lanes, clash=no_pixel_exception) == [1] + [5] * 24
    pairs = {(head_slot, next_slot) for cell in bevp.cell_words(part.words) if cell
             for head_slot, head_pair in enumerate(cell[0]) for next_slot, next_pair in enumerate(cell[1])
             if head_pair and next_pair and head_pair[0] == next_pair[0]}
    assert pairs == {(head_slot, next_slot) for head_slot in range(1, 4) for next_slot in range(4)}


def test_clash_case_aims_at_head_slot_zero():
    # Every pair of a next word meets head slot 0 and no other head pair, and a lane is left for it
    part = cases.clash_case().parts[0]
    kinds = set()
    for cell in bevp.cell_words(part.words):
        for head, following in zip(cell[0::2], cell[1::2]):
            head_pairs = [pair for pair in head if pair]
            assert not bevp.word_conflicts(head_pairs) and len(head_pairs) < 4
            assert not bevp.word_conflicts([pair for pair in following if pair])
            for slot, pair in enumerate(following):
                if pair:
                    assert bevp.conflict(head[0], pair)
                    assert not any(bevp.conflict(other, pair) for other in head_pairs[1:])
                    kinds.add((slot, bevp.feature_bank(head[0][0]) == bevp.feature_bank(pair[0]),
                               bevp.depth_bank(head[0][1]) == bevp.depth_bank(pair[1])))
    assert {(slot, feature, depth) for slot in range(4) for feature, depth in ((1, 0), (0, 1), (1, 1))} == kinds


def test_check_flags_a_wrong_cycle_count(tmp_path):
    case_dir = tmp_path / "samepixel"
    shutil.copytree(bevp.CASES_DIR / "samepixel", case_dir)
    assert not bevp.check_case(case_dir)
    lines = (case_dir / "cycles.hex").read_text().splitlines()
    lines[-1] = f"{int(lines[-1], 16) + (1 << 32):012x}"
    (case_dir / "cycles.hex").write_text("\n".join(lines) + "\n")
    assert any("cycles.hex" in line for line in bevp.check_case(case_dir))
