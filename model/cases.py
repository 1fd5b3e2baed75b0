# Okra-BEVP test case generator

import random
import shutil
from dataclasses import dataclass, field
from pathlib import Path

from bevp_model import (
    LANES_ACCEPTED,
    LANES_PLANNED,
    BevpModel,
    encode_header,
    encode_pairs,
    feature_address,
    list_bound,
    list_words,
    pack_cell,
    packed_issue_cycles,
    shift_round,
    sort_pairs,
    write_hex,
)

GENERATOR_COMMAND = "python3 model/bevp_model.py cases"

SATURATION_LIMIT = 0.10
REQUANT_CAP = 1 << 24

CLASH_CELLS = 8
CLASH_LEAD = 16


@dataclass
class Part:
    fill: list
    words: list
    shift: int = None


@dataclass
class Case:
    name: str
    summary: str
    parts: list
    outputs: list = field(default_factory=list)
    cycles: bool = False


# Tile data

def random_tile(rng):
    # Give each channel its own mean so that the sums spread widely and a few saturate.
    means = [rng.gauss(0, 30) for _ in range(64)]
    features = [[max(-128, min(127, round(rng.gauss(means[channel], 32)))) for channel in range(64)]
                for _ in range(256)]
    weights = [[rng.randrange(256) for _ in range(64)] for _ in range(256)]
    return features, weights


def pack_bytes(values):
    return int.from_bytes(bytes(value & 0xFF for value in values), "little")


def tile_fill(features, weights):
    beats = []
    for bank in range(4):
        for address in range(256):
            group = address >> 6
            pixel = ((address & 0x3F) << 2) | bank
            beats.append((bank, address, pack_bytes(features[pixel][16 * group:16 * group + 16])))
    for bank in range(4):
        for pixel in range(256):
            beats.append((4 + bank, pixel, pack_bytes(weights[pixel][bank::4])))
    return beats


def far_field_triples(rng, cells, pixels):
    triples = []
    for index, cell in enumerate(cells):
        for pixel in pixels[16 * index:16 * index + 16]:
            start = rng.randrange(61)
            triples += [(cell, pixel, start + k) for k in range(4)]
    return triples


def random_triples(rng, cells, pairs_per_cell):
    triples = []
    for cell in cells:
        for code in rng.sample(range(256 * 64), pairs_per_cell):
            triples.append((cell, code >> 6, code & 0x3F))
    return triples


def cell_indices(rng, count):
    return sorted(rng.sample(range(1 << 16), count))


# Cases

def workload_case():
    rng = random.Random(0x5701)
    features, weights = random_tile(rng)
    pixels = list(range(256))
    rng.shuffle(pixels)
    triples = far_field_triples(rng, cell_indices(rng, 16), pixels)
    part = Part(tile_fill(features, weights), list_words(sort_pairs(triples)))
    return Case("workload", "16 far-field cells of 16 pixels by four consecutive bins, the whole tile", [part])


def nearfield_case():
    rng = random.Random(0x5702)
    features, weights = random_tile(rng)
    triples = []
    for cell in cell_indices(rng, 6):
        start = rng.randrange(63)
        for pixel in rng.sample(range(256), 32):
            triples += [(cell, pixel, start), (cell, pixel, start + 1)]
    part = Part(tile_fill(features, weights), list_words(sort_pairs(triples)))
    return Case("nearfield", "6 near-field cells of 32 pixels by the same two bins", [part])


def random_case():
    rng = random.Random(0x5703)
    features, weights = random_tile(rng)
    triples = random_triples(rng, cell_indices(rng, 8), 64)
    part = Part(tile_fill(features, weights), list_words(sort_pairs(triples)))
    return Case("random", "8 cells of 64 random pairs", [part])


def bigcell_case():
    rng = random.Random(0x5706)
    features, weights = random_tile(rng)
    cell = rng.randrange(1 << 16)
    pixels = rng.sample(range(256), 130)
    triples = []
    for pixel in pixels[:70]:
        start = rng.randrange(49)
        triples += [(cell, pixel, start + k) for k in range(16)]
    for _ in range(60):
        triples.append((cell, rng.choice(pixels[70:]), rng.randrange(64)))
    sorted_cells = sort_pairs(triples)
    assert len(sorted_cells[0][1]) > 255
    part = Part(tile_fill(features, weights), list_words(sorted_cells))
    return Case("bigcell", f"one cell of {len(sorted_cells[0][1])} pair words", [part])


def twotile_case():
    rng = random.Random(0x5707)
    parts = []
    for _ in range(2):
        features, weights = random_tile(rng)
        cells = cell_indices(rng, 10)
        pixels = rng.sample(range(256), 128)
        triples = far_field_triples(rng, cells[:8], pixels)
        triples += random_triples(rng, cells[8:], 64)
        parts.append(Part(tile_fill(features, weights), list_words(sort_pairs(triples))))
    return Case("twotile", "two tiles, each with 8 far-field and 2 random cells", parts)


def counters_case():
    rng = random.Random(0x5708)
    features, weights = random_tile(rng)
    sorted_cells = []
    for cell, full_words in zip(cell_indices(rng, 5), (0, 2, 4, 6, 8)):
        pixels = rng.sample(range(256), full_words + 1)
        pairs = []
        for pixel in pixels[:-1]:
            start = rng.randrange(61)
            pairs += [(pixel, start + k) for k in range(4)]
        pairs.append((pixels[-1], rng.randrange(64)))
        packed = pack_cell(pairs)
        assert len(packed) % 2 == 1 and len(pairs) % 2 == 1
        sorted_cells.append((cell, packed))
    part = Part(tile_fill(features, weights), list_words(sorted_cells))
    return Case("counters", "5 cells of 1 to 9 pair words and 1 to 33 pairs, both odd", [part])


def malformed_case():
    rng = random.Random(0x5705)
    features, weights = random_tile(rng)

    def pairs(count):
        return encode_pairs([(rng.randrange(256), rng.randrange(64)) for _ in range(count)])

    words = [
        pairs(2),
        encode_header(0x0100, 0, 3),
        pairs(2),
        (0b00 << 62) | rng.getrandbits(62),
        pairs(4),
        (0b11 << 62) | rng.getrandbits(62),
        encode_pairs([None, (rng.randrange(256), rng.randrange(64)), None, (rng.randrange(256), rng.randrange(64))]),
        pairs(3),
        encode_header(0x0101, 1, 4),
        pairs(4),
        pairs(2),
        encode_header(0x0102, 2, 2),
        encode_pairs([]),
        pairs(3),
        encode_header(0x0103, 3, 0),
        encode_header(0x0104, 0, 2),
        pairs(4),
        pairs(1),
    ]
    part = Part(tile_fill(features, weights), words)
    return Case("malformed", "reserved kinds, orphan pair words, a short cell, a count of zero, an empty pair word", [part])


# Cross-word clashes

def bank_pixel(rng, bank, avoid=()):
    return rng.choice([pixel for pixel in range(bank, 256, 4) if pixel not in avoid])


def bank_bin(rng, bank):
    return rng.choice(range(bank, 64, 4))


def clash_words(rng, aim, kind, extra):
    # Build a head word and a next word whose slot aim meets head slot 0 in the feature bank
    # (kind 0), the depth bank (1) or both (2), at another address. The head's other pairs use
    # banks of their own, and every pair of the next word is one pixel in one depth bank, so
    # that only head slot 0 can hold the aimed slot back.
    head_pixel = rng.randrange(256)
    head_bin = rng.randrange(64)
    head = [(head_pixel, head_bin), None, None, None]
    feature_banks = [head_pixel % 4]
    depth_banks = [head_bin % 4]
    for slot in rng.sample(range(1, 4), extra):
        feature_bank = rng.choice([bank for bank in range(4) if bank not in feature_banks])
        depth_bank = rng.choice([bank for bank in range(4) if bank not in depth_banks])
        head[slot] = (bank_pixel(rng, feature_bank), bank_bin(rng, depth_bank))
        feature_banks.append(feature_bank)
        depth_banks.append(depth_bank)

    if kind == 1:
        pixel = bank_pixel(rng, rng.choice([bank for bank in range(4) if bank not in feature_banks]))
    else:
        pixel = bank_pixel(rng, head_pixel % 4, avoid=(head_pixel,))
    if kind == 0:
        depth_bank = rng.choice([bank for bank in range(4) if bank not in depth_banks])
    else:
        depth_bank = head_bin % 4

    bins = rng.sample(range(depth_bank, 64, 4), 4)
    following = [None] * 4
    for slot in range(4):
        if slot == aim or rng.random() < (0.5 if slot < aim else 0.3):
            following[slot] = (pixel, bins[slot])
    return [head, following]


def pooled_shift(words, fill):
    # Pick the smallest SHIFT at which at most 10% of the bytes of cells with pairs saturate
    model = BevpModel()
    for bank, address, data in fill:
        model.fill(bank, address, data)
    for word in words:
        model.accept(word)
    totals = [total for result in model.results if any(result.totals) for total in result.totals]
    for shift in range(32):
        if sum(1 for total in totals if not -128 <= shift_round(total, shift) <= 127) <= SATURATION_LIMIT * len(totals):
            return shift
    return 31


def clash_case():
    rng = random.Random(0x5709)
    features, weights = random_tile(rng)
    words = []
    for number in range(CLASH_CELLS):
        words += [encode_header(rng.randrange(1 << 16), rng.randrange(4), 0) for _ in range(CLASH_LEAD)]
        cell = []
        for index in range(4):
            cell += clash_words(rng, (number + index) % 4, (number + index) % 3, rng.randrange(3))
        words.append(encode_header(rng.randrange(1 << 16), rng.randrange(4), len(cell)))
        words += [encode_pairs(slots) for slots in cell]
    fill = tile_fill(features, weights)
    part = Part(fill, words, pooled_shift(words, fill))
    return Case("clash", f"{CLASH_CELLS} cells of four word pairs in which a slot of the next word meets head slot 0, "
                f"each behind {CLASH_LEAD} empty cells", [part])


def samepixel_cell(rng, head_slot, next_slot, shared_depth):
    # Make head slot head_slot and next slot next_slot one pixel with two bins. Head slot 0 and
    # another slot of the next word use other pixels of the same feature bank, so the head takes
    # two cycles and the shared pixel can issue from both words in the second.
    first, shared, other = rng.sample(range(rng.randrange(4), 256, 4), 3)
    shared_bins = rng.sample(range(64), 64)
    head_bin = shared_bins[0]
    next_bin = next(depth_bin for depth_bin in shared_bins[1:] if (depth_bin % 4 == head_bin % 4) == shared_depth)
    head = [(first, rng.randrange(64)), None, None, None]
    head[head_slot] = (shared, head_bin)
    following = [None] * 4
    following[next_slot] = (shared, next_bin)
    following[rng.choice([slot for slot in range(4) if slot != next_slot])] = (other, rng.randrange(64))
    return [head, following]


def samepixel_case():
    rng = random.Random(0x570A)
    features, weights = random_tile(rng)
    cells = rng.sample(range(1 << 16), 25)
    words = [encode_header(cells.pop(), rng.randrange(4), 0)]
    for shared_depth in (False, True):
        for head_slot in range(1, 4):
            for next_slot in range(4):
                pair_words = samepixel_cell(rng, head_slot, next_slot, shared_depth)
                words.append(encode_header(cells.pop(), rng.randrange(4), len(pair_words)))
                words += [encode_pairs(slots) for slots in pair_words]
    fill = tile_fill(features, weights)
    part = Part(fill, words, pooled_shift(words, fill))
    return Case("samepixel", "24 cells whose two words share a pixel across head slots 1 to 3 and next slots 0 to 3, "
                "with the bins in one or two depth banks", [part], cycles=True)


# Requantizer corners

def unit_ladder(targets):
    most_positive = max(max(targets), 0)
    most_negative = max(-min(targets), 0)
    need = max(1, -(-most_positive // 127), -(-most_negative // 128))
    units = []
    total = 0
    while total < need:
        unit = min(255 * total + 1, need - total)
        units.append(unit)
        total += unit
    return units


def ladder_digits(target, units):
    digits = [0] * len(units)
    rest = target
    for level in reversed(range(len(units))):
        below = sum(units[:level])
        digit = max(-128, -((127 * below - rest) // units[level]))
        digits[level] = digit
        rest -= digit * units[level]
    assert rest == 0 and all(-128 <= digit <= 127 for digit in digits)
    return digits


def requant_targets(shift):
    unit = 1 << shift
    half = unit >> 1
    values = set()
    for whole in (0, 1, 2, 5, 126, 127, 128, 1000, -1, -2, -3, -7, -128, -129, -1000):
        base = whole * unit
        candidates = [base, base + unit - 1]
        if shift:
            candidates += [base + half, base + half - 1, base + half + 1]
        for value in candidates:
            if -(1 << 31) <= value < (1 << 31) and (abs(value) <= REQUANT_CAP or abs(value) <= half + 1):
                values.add(value)
    if shift == 31:
        values |= {(1 << 31) - 1, -(1 << 31), (1 << 31) + 5, -(1 << 31) - 5}
    return sorted(values, key=lambda value: (abs(value), value))


def requant_cell(targets, group, first_pixel):
    # Build every channel sum from signed digits on a ladder of units.
    # Each ladder level is one pixel whose bin 0 weighs 255 and bin 1 weighs the remainder.
    targets = list(targets) + [0] * (16 - len(targets))
    units = unit_ladder(targets)
    digits = [ladder_digits(target, units) for target in targets]
    fill = []
    pairs = []
    for level, unit in enumerate(units):
        pixel = first_pixel + level
        full, extra = divmod(unit, 255)
        pairs += [(pixel, 0)] * full + [(pixel, 1)] * bool(extra)
        channel_digits = [digits[channel][level] for channel in range(16)]
        fill.append((pixel % 4, feature_address(pixel, group), pack_bytes(channel_digits)))
        fill.append((4, pixel, pack_bytes([255] + [0] * 15)))
        fill.append((5, pixel, pack_bytes([extra] + [0] * 15)))
    return fill, pack_cell(pairs), len(units)


def requant_case():
    parts = []
    for shift in range(32):
        targets = requant_targets(shift)
        fill = []
        words = []
        pixel = 0
        for number, start in enumerate(range(0, len(targets), 16)):
            cell = (shift << 8) | number
            group = number % 4
            cell_fill, packed, levels = requant_cell(targets[start:start + 16], group, pixel)
            fill += cell_fill
            words.append(encode_header(cell, group, len(packed)))
            words += [encode_pairs(pairs) for pairs in packed]
            pixel += levels
        parts.append(Part(fill, words, shift))
    return Case("requant", "SHIFT 0 to 31 in turn, with ties, saturation and sums near the 32-bit limits", parts)


# Expected results

def run_case(case, shift=None):
    model = BevpModel()
    outputs = []
    for part in case.parts:
        model.write_shift(part.shift if part.shift is not None else shift or 0)
        model.clear_status()
        for bank, address, data in part.fill:
            model.fill(bank, address, data)
        start_pairs = model.pairs
        start_results = len(model.results)
        for word in part.words:
            model.accept(word)
        outputs.append({
            "shift": model.shift,
            "results": model.results[start_results:],
            "pairs": model.pairs - start_pairs,
            "status": model.status,
        })
    return outputs


def choose_shift(case):
    # Pick the smallest SHIFT at which at most 10% of the result bytes saturate.
    totals = [total for output in run_case(case, 0) for result in output["results"] for total in result.totals]
    for shift in range(32):
        saturated = sum(1 for total in totals if not -128 <= shift_round(total, shift) <= 127)
        if saturated <= SATURATION_LIMIT * len(totals):
            return shift, saturated, len(totals)
    return 31, 0, len(totals)


# Files

def write_part(folder, label, part, output, cycles=False):
    folder.mkdir(parents=True, exist_ok=True)
    bound = list_bound(part.words, (LANES_PLANNED,))
    note = f"{label}, SHIFT {output['shift']}"
    if cycles:
        write_hex(folder / "cycles.hex", GENERATOR_COMMAND, packed_issue_cycles(part.words), 12,
                  [note, "issue cycles of each cell in the order cells close, [15:0] at LANES 2, [31:16] at 3, [47:32] at 4"])

    fill = [(bank << 136) | (address << 128) | data for bank, address, data in part.fill]
    write_hex(folder / "fill.hex", GENERATOR_COMMAND, fill, 36, [note])
    write_hex(folder / "list.hex", GENERATOR_COMMAND, part.words, 16, [note])
    write_hex(folder / "expect.hex", GENERATOR_COMMAND, [result.packed() for result in output["results"]], 40, [note])

    meta = [len(fill), len(part.words), len(output["results"]), output["shift"], output["pairs"],
            output["status"], bound.slots[LANES_PLANNED], bound.cells]
    write_hex(folder / "meta.hex", GENERATOR_COMMAND, meta, 8,
              [note, "fill beats, list words, results, SHIFT, pairs, STATUS[2:0], bound slots at LANES 4, cells"])


def write_case(out_dir, case):
    case_dir = out_dir / case.name
    if case_dir.exists():
        shutil.rmtree(case_dir)
    for index, (part, output) in enumerate(zip(case.parts, case.outputs)):
        if len(case.parts) == 1:
            write_part(case_dir, case.name, part, output, case.cycles)
        else:
            write_part(case_dir / f"tile{index}", f"{case.name} tile{index}", part, output, case.cycles)


def readme_text(cases):
    lines = [
        ".. generated by: " + GENERATOR_COMMAND,
        "",
        "Test cases",
        "==========",
        "",
        "Every case in this folder is produced by the reference model and its offline sort.",
        "You regenerate all of them from the repository root with the command below.",
        "The seeds are fixed, so the files come out exactly the same each time.",
        "",
        ".. code-block:: sh",
        "",
        "   " + GENERATOR_COMMAND,
        "",
        "Files",
        "-----",
        "",
        "Each case folder contains four files for ``$readmemh``, and a fifth (``cycles.hex``) where the",
        "issue rule alone fixes the number of issue cycles.",
        "Every value is hexadecimal, one a line, after ``//`` comment lines that name the generator.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Line",
        "     - Fields",
        "   * - ``fill.hex``",
        "     - one fill beat, 144 bits, in the order sent",
        "     - [143:136] bank (0 to 3 feature, 4 to 7 depth), [135:128] address, [127:0] data",
        "   * - ``list.hex``",
        "     - one list word, 64 bits",
        "     - the four passes of the list in order",
        "   * - ``expect.hex``",
        "     - one result, 160 bits, in the order cells close",
        "     - [159:144] cell, [143:136] group, [135:128] zero, [127:0] data (byte k is channel 16 x group + k)",
        "   * - ``meta.hex``",
        "     - eight 32-bit values",
        "     - fill beats, list words, results, SHIFT, valid pairs (PAIRS), STATUS[2:0],"
        " bound issue slots at LANES = 4 (header slots included), cells (headers)",
        "   * - ``cycles.hex``",
        "     - issue cycles of one cell, header cycle included, in the order cells close",
        "     - [15:0] at LANES = 2, [31:16] at LANES = 3, [47:32] at LANES = 4",
        "",
        "Run a part by programming SHIFT, sending every fill beat, then sending every list word.",
        "A case with more than one part keeps them in ``tile0``, ``tile1`` and so on, to be run in that order",
        "without a reset between them.",
        "Each case starts from reset with no cell open and ends with every cell closed.",
        "The STATUS value in ``meta.hex`` is what the part sets when STATUS is cleared before it,",
        "and WORDS moves by the number of list words.",
        "",
        "The parts of ``twotile`` share one SHIFT, so the first fill beat of ``tile1`` can be offered",
        "in the same cycle as the last list word of ``tile0``.",
        "The parts of ``requant`` each have their own SHIFT, so every result of a part must have left",
        "before you write SHIFT for the next one.",
        "The ``requant`` parts fill only the words that their lists read.",
        "",
        "The issue rule leaves two things open: whether a head word sees the next word in its first cycle,",
        "and whether a next word whose pairs have all been issued retires in the same cycle as the head.",
        "The model replays the rule under each of the four readings, and ``cycles.hex`` is written only",
        "when all four give the same count for every cell, with the list sent without gaps.",
        "With ``result_ready`` held high, the count of a cell is then the number of cycles between",
        "its result and the one before it.",
        "",
        "``clash`` and ``samepixel`` apply the SHIFT rule below to the cells that hold pairs only,",
        "so that the many empty cells of ``clash`` do not pull SHIFT down to 0 and hide wrong sums in saturation.",
        "",
        "Cases",
        "-----",
        "",
        "Unless a case sets its own, SHIFT is the smallest value at which at most 10% of the result",
        "bytes saturate.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Content",
        "     - Parts",
        "     - SHIFT",
        "     - List words",
        "     - Results",
        "     - Pairs",
        "     - STATUS",
    ]
    for case in cases:
        shifts = sorted({output["shift"] for output in case.outputs})
        shift_text = str(shifts[0]) if len(shifts) == 1 else f"{shifts[0]} to {shifts[-1]}"
        status = 0
        for output in case.outputs:
            status |= output["status"]
        lines += [
            f"   * - ``{case.name}``",
            f"     - {case.summary}",
            f"     - {len(case.parts)}",
            f"     - {shift_text}",
            f"     - {sum(len(part.words) for part in case.parts)}",
            f"     - {sum(len(output['results']) for output in case.outputs)}",
            f"     - {sum(output['pairs'] for output in case.outputs)}",
            f"     - {status:03b}",
        ]
    lines += [
        "",
        "Issue-slot bound",
        "----------------",
        "",
        "A cell needs at least one issue slot for its header plus the largest of three counts:",
        "its pairs divided by LANES and rounded up, the most distinct pixels it asks of one depth bank,",
        "and the most distinct pixels it asks of one feature bank.",
        "The rate below is pairs divided by LANES times the bound slots, summed over the list.",
        "A measured rate cannot exceed it.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - List",
        "     - Cells",
        "     - Pairs",
    ]
    for lanes in LANES_ACCEPTED:
        lines += [f"     - Slots at {lanes}", f"     - Rate at {lanes}"]
    for case in cases:
        for index, part in enumerate(case.parts):
            if case.name == "requant" and index not in (0, 24, 30, 31):
                continue
            label = case.name if len(case.parts) == 1 else f"{case.name}/tile{index}"
            bound = list_bound(part.words)
            lines += [f"   * - ``{label}``", f"     - {bound.cells}", f"     - {bound.pairs}"]
            for lanes in LANES_ACCEPTED:
                lines += [f"     - {bound.slots[lanes]}", f"     - {bound.rate(lanes):.3f}"]
    lines += [
        "",
        "Only four of the 32 ``requant`` parts are listed. You can print every list with the command below.",
        "",
        ".. code-block:: sh",
        "",
        "   python3 model/bevp_model.py bound",
        "",
    ]
    return "\n".join(lines)


def build_cases():
    return [
        workload_case(),
        nearfield_case(),
        random_case(),
        requant_case(),
        malformed_case(),
        bigcell_case(),
        twotile_case(),
        counters_case(),
        clash_case(),
        samepixel_case(),
    ]


def generate(out_dir, progress=print):
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    cases = build_cases()
    for case in cases:
        shift = None
        if any(part.shift is None for part in case.parts):
            shift, saturated, total = choose_shift(case)
            progress(f"{case.name}: SHIFT {shift}, {saturated} of {total} result bytes saturate")
        case.outputs = run_case(case, shift)
        write_case(out_dir, case)
        words = sum(len(part.words) for part in case.parts)
        results = sum(len(output["results"]) for output in case.outputs)
        progress(f"{case.name}: {len(case.parts)} part(s), {words} list words, {results} results written")
    (out_dir / "README.rst").write_text(readme_text(cases))
    progress(f"README.rst written to {out_dir}")
    return cases
