#!/usr/bin/env python3
# Okra-BEVP reference model

import argparse
import math
import sys
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"

LANES_ACCEPTED = (2, 3, 4)
LANES_PLANNED = 4

KIND_HEADER = 0b01
KIND_PAIRS = 0b10

KIND_ERROR = 1 << 0
ORPHAN_ERROR = 1 << 1
SHORT_ERROR = 1 << 2

COUNT_MAX = (1 << 15) - 1
MASK32 = (1 << 32) - 1


class ModelError(Exception):
    pass


# Requantizer

def wrap32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def shift_round(total, shift):
    if not 0 <= shift <= 31:
        raise ValueError(f"SHIFT {shift} out of range")
    total = wrap32(total)
    quotient = total >> shift
    if shift:
        remainder = total & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    return quotient


def requantize(total, shift):
    return max(-128, min(127, shift_round(total, shift)))


# List words

@dataclass(frozen=True)
class Header:
    cell: int
    group: int
    count: int


@dataclass(frozen=True)
class PairWord:
    slots: tuple


@dataclass(frozen=True)
class ReservedWord:
    kind: int
    word: int


def encode_header(cell, group, count):
    if not (0 <= cell <= 0xFFFF and 0 <= group <= 3 and 0 <= count <= COUNT_MAX):
        raise ValueError(f"header field out of range: cell {cell} group {group} count {count}")
    return (KIND_HEADER << 62) | (count << 18) | (group << 16) | cell


def encode_pairs(slots):
    if len(slots) > 4:
        raise ValueError("a pair word holds at most four slots")
    word = KIND_PAIRS << 62
    for slot, pair in enumerate(slots):
        if pair is None:
            continue
        pixel, depth_bin = pair
        if not (0 <= pixel <= 255 and 0 <= depth_bin <= 63):
            raise ValueError(f"pair out of range: pixel {pixel} bin {depth_bin}")
        word |= ((1 << 14) | (pixel << 6) | depth_bin) << (15 * slot)
    return word


def decode_word(word):
    kind = (word >> 62) & 0b11
    if kind == KIND_HEADER:
        return Header(cell=word & 0xFFFF, group=(word >> 16) & 0b11, count=(word >> 18) & COUNT_MAX)
    if kind == KIND_PAIRS:
        slots = []
        for slot in range(4):
            bits = (word >> (15 * slot)) & 0x7FFF
            slots.append(((bits >> 6) & 0xFF, bits & 0x3F) if bits >> 14 else None)
        return PairWord(tuple(slots))
    return ReservedWord(kind, word)


# Offline sort

def feature_bank(pixel):
    return pixel % 4


def depth_bank(depth_bin):
    return depth_bin % 4


def conflict(first, second):
    (pixel_a, bin_a), (pixel_b, bin_b) = first, second
    if pixel_a == pixel_b:
        return False
    return feature_bank(pixel_a) == feature_bank(pixel_b) or depth_bank(bin_a) == depth_bank(bin_b)


def word_conflicts(pairs):
    return any(conflict(a, b) for i, a in enumerate(pairs) for b in pairs[i + 1:])


def pack_cell(pairs):
    bins_of_pixel = defaultdict(list)
    for pixel, depth_bin in pairs:
        bins_of_pixel[pixel].append(depth_bin)

    # cut each pixel's bins into runs of four
    full_words = []
    pieces = []
    for pixel in sorted(bins_of_pixel):
        bins = sorted(bins_of_pixel[pixel])
        for start in range(0, len(bins), 4):
            piece = [(pixel, depth_bin) for depth_bin in bins[start:start + 4]]
            (full_words if len(piece) == 4 else pieces).append(piece)

    # merge short runs first fit
    partial_words = []
    for piece in sorted(pieces, key=len, reverse=True):
        for word in partial_words:
            if len(word) + len(piece) <= 4 and not any(conflict(a, b) for a in word for b in piece):
                word.extend(piece)
                break
        else:
            partial_words.append(list(piece))

    return full_words + partial_words


def sort_pairs(triples):
    pairs_of_cell = defaultdict(list)
    for cell, pixel, depth_bin in triples:
        pairs_of_cell[cell].append((pixel, depth_bin))
    return [(cell, pack_cell(pairs_of_cell[cell])) for cell in sorted(pairs_of_cell)]


def list_words(sorted_cells, groups=(0, 1, 2, 3)):
    words = []
    for group in groups:
        for cell, packed in sorted_cells:
            words.append(encode_header(cell, group, len(packed)))
            words.extend(encode_pairs(pairs) for pairs in packed)
    return words


# Issue-slot bound

def cell_bound(pairs, lanes):
    depth_pixels = [set() for _ in range(4)]
    feature_pixels = [set() for _ in range(4)]
    for pixel, depth_bin in pairs:
        depth_pixels[depth_bank(depth_bin)].add(pixel)
        feature_pixels[feature_bank(pixel)].add(pixel)
    busiest_depth = max(len(pixels) for pixels in depth_pixels)
    busiest_feature = max(len(pixels) for pixels in feature_pixels)
    return 1 + max(math.ceil(len(pairs) / lanes), busiest_depth, busiest_feature)


@dataclass
class ListBound:
    cells: int
    pairs: int
    slots: dict

    def rate(self, lanes):
        return self.pairs / (lanes * self.slots[lanes]) if self.slots[lanes] else 0.0


def list_bound(words, lanes_set=LANES_ACCEPTED):
    reader = ListReader()
    for word in words:
        reader.accept(word)
    cells = list(reader.closed)
    if reader.current is not None:
        cells.append(reader.current)
    slots = {lanes: sum(cell_bound(cell.pairs, lanes) for cell in cells) for lanes in lanes_set}
    return ListBound(cells=len(cells), pairs=sum(len(cell.pairs) for cell in cells), slots=slots)


# Issue schedule

def cell_words(words):
    items = [decode_word(word) for word in words]
    cells = []
    position = 0
    while position < len(items):
        header = items[position]
        body = items[position + 1:position + 1 + (header.count if isinstance(header, Header) else 0)]
        if not isinstance(header, Header) or len(body) < header.count or \
                not all(isinstance(item, PairWord) for item in body):
            raise ModelError(f"word {position} does not start a whole cell; the issue schedule needs a well-formed list")
        cells.append([item.slots for item in body])
        position += 1 + header.count
    return cells


def cell_issue_cycles(words, lanes, next_in_first_cycle, retire_both, clash=conflict):
    # Replay the issue rule cycle by cycle on one cell's pair words, header cycle included
    done = [set() for _ in words]

    def finished(index):
        return all(pair is None or slot in done[index] for slot, pair in enumerate(words[index]))

    cycles = 1
    head = 0
    first = True
    while head < len(words):
        cycles += 1
        visible = [head]
        if head + 1 < len(words) and (next_in_first_cycle or not first):
            visible.append(head + 1)

        # Take pairs in slot order, skipping any that meet a taken pair in a bank at another address
        taken = []
        for index in visible:
            for slot, pair in enumerate(words[index]):
                if pair is None or slot in done[index] or len(taken) == lanes:
                    continue
                if any(clash(other, pair) for other in taken):
                    continue
                taken.append(pair)
                done[index].add(slot)

        # Retire the head once every valid slot is issued
        first = False
        if finished(head):
            head += 1
            first = True
            if retire_both and head in visible and finished(head):
                head += 1
    return cycles


def issue_cycles(words, lanes, next_in_first_cycle=False, retire_both=False, clash=conflict):
    return [cell_issue_cycles(cell, lanes, next_in_first_cycle, retire_both, clash) for cell in cell_words(words)]


def determined_issue_cycles(words, lanes, clash=conflict):
    # The issue rule leaves open whether a head word sees the next word in its first cycle, and whether
    # a next word issued in full retires with the head. Return the counts only where neither matters.
    readings = {tuple(issue_cycles(words, lanes, first, both, clash)) for first in (False, True) for both in (False, True)}
    return list(readings.pop()) if len(readings) == 1 else None


def packed_issue_cycles(words):
    # Pack each cell's issue cycles at LANES 2, 3 and 4, 16 bits each from the bottom
    counts = {}
    for lanes in LANES_ACCEPTED:
        counts[lanes] = determined_issue_cycles(words, lanes)
        if counts[lanes] is None:
            raise ModelError(f"the issue rule leaves the cycle count of this list open at LANES {lanes}")
    return [sum(counts[lanes][index] << (16 * position) for position, lanes in enumerate(LANES_ACCEPTED))
            for index in range(len(counts[LANES_PLANNED]))]


# List reader

@dataclass
class Cell:
    cell: int
    group: int
    remaining: int
    pairs: list = field(default_factory=list)


class ListReader:
    def __init__(self):
        self.current = None
        self.closed = []
        self.status = 0
        self.words = 0
        self.pairs = 0
        self.cells = 0

    def accept(self, word):
        self.words = (self.words + 1) & MASK32
        item = decode_word(word)

        if isinstance(item, Header):
            if self.current is not None:
                self.status |= SHORT_ERROR
                self._close()
            self.current = Cell(item.cell, item.group, item.count)
            self.open_cell(self.current)
            if item.count == 0:
                self._close()
            return

        if isinstance(item, ReservedWord):
            self.status |= KIND_ERROR
            return

        if self.current is None:
            self.status |= ORPHAN_ERROR
            return
        for pair in item.slots:
            if pair is not None:
                self.current.pairs.append(pair)
                self.pairs = (self.pairs + 1) & MASK32
                self.take_pair(*pair)
        self.current.remaining -= 1
        if self.current.remaining == 0:
            self._close()

    def _close(self):
        self.close_cell(self.current)
        self.closed.append(self.current)
        self.cells = (self.cells + 1) & MASK32
        self.current = None

    def open_cell(self, cell):
        pass

    def take_pair(self, pixel, depth_bin):
        pass

    def close_cell(self, cell):
        pass


# Block model

@dataclass(frozen=True)
class Result:
    cell: int
    group: int
    data: tuple
    totals: tuple

    def packed(self):
        data = sum((byte & 0xFF) << (8 * k) for k, byte in enumerate(self.data))
        return (self.cell << 144) | (self.group << 136) | data


def feature_address(pixel, group):
    return (group << 6) | (pixel >> 2)


class BevpModel(ListReader):
    def __init__(self):
        super().__init__()
        self.feature_banks = [[None] * 256 for _ in range(4)]
        self.depth_banks = [[None] * 256 for _ in range(4)]
        self.shift = 0
        self.results = []
        self.sums = None

    def write_shift(self, shift):
        self.shift = shift & 0x1F

    def fill(self, bank, address, data):
        raw = data.to_bytes(16, "little")
        if bank < 4:
            self.feature_banks[bank][address] = tuple(byte - 256 if byte > 127 else byte for byte in raw)
        elif bank < 8:
            self.depth_banks[bank - 4][address] = tuple(raw)
        else:
            raise ValueError(f"fill bank {bank} out of range")

    def clear_status(self, bits=0b111):
        self.status &= ~bits

    def open_cell(self, cell):
        self.sums = [0] * 16

    def take_pair(self, pixel, depth_bin):
        features = self.feature_banks[feature_bank(pixel)][feature_address(pixel, self.current.group)]
        weights = self.depth_banks[depth_bank(depth_bin)][pixel]
        if features is None or weights is None:
            raise ModelError(f"pair ({pixel}, {depth_bin}) of group {self.current.group} reads an unfilled word")
        weight = weights[depth_bin >> 2]
        self.sums = [total + weight * feature for total, feature in zip(self.sums, features)]

    def close_cell(self, cell):
        totals = tuple(wrap32(total) for total in self.sums)
        data = tuple(requantize(total, self.shift) for total in totals)
        self.results.append(Result(cell.cell, cell.group, data, totals))
        self.sums = None


# Case files

def write_hex(path, command, values, digits, notes=()):
    lines = [f"// generated by: {command}"]
    lines += [f"// {note}" for note in notes]
    lines += [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def case_parts(case_dir):
    case_dir = Path(case_dir)
    if (case_dir / "meta.hex").exists():
        return [case_dir]
    parts = []
    while (case_dir / f"tile{len(parts)}" / "meta.hex").exists():
        parts.append(case_dir / f"tile{len(parts)}")
    return parts


def case_names(cases_dir=CASES_DIR):
    return sorted(path.name for path in Path(cases_dir).iterdir() if path.is_dir() and case_parts(path))


def check_case(case_dir):
    model = BevpModel()
    mismatches = []
    for part in case_parts(case_dir):
        label = part.relative_to(Path(case_dir).parent)
        fill = read_hex(part / "fill.hex")
        words = read_hex(part / "list.hex")
        expect = read_hex(part / "expect.hex")
        meta = read_hex(part / "meta.hex")

        # replay the part as the testbench does
        model.write_shift(meta[3])
        model.clear_status()
        for beat in fill:
            model.fill(beat >> 136, (beat >> 128) & 0xFF, beat & ((1 << 128) - 1))
        start_words, start_pairs, start_results = model.words, model.pairs, len(model.results)
        for word in words:
            model.accept(word)
        results = [result.packed() for result in model.results[start_results:]]

        # compare against the stored files
        bound = list_bound(words, (LANES_PLANNED,))
        observed = [len(fill), len(words), len(results), meta[3], model.pairs - start_pairs,
                    model.status, bound.slots[LANES_PLANNED], bound.cells]
        if observed != meta:
            mismatches.append(f"{label}: meta {observed} against {meta}")
        if model.words - start_words != len(words):
            mismatches.append(f"{label}: WORDS moved by {model.words - start_words}")
        if (part / "cycles.hex").exists() and read_hex(part / "cycles.hex") != packed_issue_cycles(words):
            mismatches.append(f"{label}: cycles.hex differs from the issue schedule")
        for index, (got, want) in enumerate(zip(results, expect)):
            if got != want:
                mismatches.append(f"{label}: result {index} is {got:040x}, expected {want:040x}")
        if len(results) != len(expect):
            mismatches.append(f"{label}: {len(results)} results, expected {len(expect)}")
    return mismatches


def bound_rows(cases_dir=CASES_DIR):
    rows = []
    for name in case_names(cases_dir):
        for part in case_parts(Path(cases_dir) / name):
            label = name if part.name == name else f"{name}/{part.name}"
            rows.append((label, list_bound(read_hex(part / "list.hex"))))
    return rows


def format_bound_table(rows):
    header = f"{'list':<16} {'cells':>6} {'pairs':>7}"
    for lanes in LANES_ACCEPTED:
        header += f" {'slots@' + str(lanes):>9} {'rate@' + str(lanes):>7}"
    lines = [header]
    for label, bound in rows:
        line = f"{label:<16} {bound.cells:>6} {bound.pairs:>7}"
        for lanes in LANES_ACCEPTED:
            line += f" {bound.slots[lanes]:>9} {bound.rate(lanes):>7.3f}"
        lines.append(line)
    return "\n".join(lines)


# Command line

def command_cases(arguments):
    import cases
    cases.generate(CASES_DIR, progress=print)
    print()
    print(format_bound_table(bound_rows(CASES_DIR)))
    return 0


def command_bound(arguments):
    print(format_bound_table(bound_rows(arguments.cases)))
    return 0


def command_check(arguments):
    names = arguments.names or case_names(arguments.cases)
    failed = 0
    for name in names:
        mismatches = check_case(Path(arguments.cases) / name)
        print(f"{name}: {'ok' if not mismatches else 'FAIL'}")
        for line in mismatches[:10]:
            print(f"  {line}")
        failed += bool(mismatches)
    return 1 if failed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="bevp_model.py", description="Okra-BEVP reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    cases_parser = commands.add_parser("cases", help="regenerate tests/cases")
    cases_parser.set_defaults(handler=command_cases)

    bound_parser = commands.add_parser("bound", help="print the issue-slot bound of every case list")
    bound_parser.add_argument("--cases", default=CASES_DIR, type=Path, help="case folder (default tests/cases)")
    bound_parser.set_defaults(handler=command_bound)

    check_parser = commands.add_parser("check", help="replay case files through the model and compare")
    check_parser.add_argument("names", nargs="*", help="case names (default all)")
    check_parser.add_argument("--cases", default=CASES_DIR, type=Path, help="case folder (default tests/cases)")
    check_parser.set_defaults(handler=command_check)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
