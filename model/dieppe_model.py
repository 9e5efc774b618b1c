#!/usr/bin/env python3
# Dieppe-MCDI reference model

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

VX_LIMIT = 252
VY_LIMIT = 52

WINDOW_COLUMNS = 256
WINDOW_ROWS = 32
STRIPE_COLUMNS = 144
STRIPE_ROWS = 6
STRIPE_WORDS = 108
WINDOW_TILES = 512
LOAD_BEATS = 1 + 2 * WINDOW_TILES + STRIPE_WORDS // 2

FIELD_SIZE_RESET = 0x870F
INTRA_THRESHOLD_RESET = 0x300

BIST_BACKGROUND = 0x0F0F0F0F_33333333_55555555_00FF00FF
MISR_POLYNOMIAL = 0x04C11DB7
MACRO_SHAPES = [(128, 256)] * 8 + [(64, 256)] * 2 + [(32, 256)] * 2 + [(64, 128)]


# Field size register

def field_size_word(windows, rows):
    return (rows << 8) | windows


def field_size_fields(word):
    return word & 0xF, (word >> 8) & 0xFF


def seeds_per_field(windows, rows):
    return (rows + 1) // 2 * 8 * windows


# Windows

@dataclass
class Window:
    previous: list
    next: list
    stripe: list


def picture_area(picture, first_column, first_row, columns, rows):
    picture = np.asarray(picture)
    height, width = picture.shape

    # Replicate edge pixels outside the picture
    column_index = np.clip(np.arange(first_column, first_column + columns), 0, width - 1)
    row_index = np.clip(np.arange(first_row, first_row + rows), 0, height - 1)
    return picture[np.ix_(row_index, column_index)].astype(int).tolist()


def cut_window(previous, current, next_field, window, block_row):
    left = 128 * window
    return Window(
        previous=picture_area(previous, left - 64, 4 * block_row - 14, WINDOW_COLUMNS, WINDOW_ROWS),
        next=picture_area(next_field, left - 64, 4 * block_row - 14, WINDOW_COLUMNS, WINDOW_ROWS),
        stripe=picture_area(current, left - 8, 4 * block_row - 1, STRIPE_COLUMNS, STRIPE_ROWS),
    )


# Bilinear sample

def sample(area, qx, qy):
    x0 = qx >> 2
    fx = qx & 3
    y0 = qy >> 2
    fy = qy & 3
    if x0 < 0 or y0 < 0 or x0 + 1 > WINDOW_COLUMNS - 1 or y0 + 1 > WINDOW_ROWS - 1:
        raise ValueError(f"sample at ({qx}, {qy}) leaves the window")
    total = ((4 - fx) * (4 - fy) * area[y0][x0]
             + fx * (4 - fy) * area[y0][x0 + 1]
             + (4 - fx) * fy * area[y0 + 1][x0]
             + fx * fy * area[y0 + 1][x0 + 1])
    return (total + 8) >> 4


def project(window, k, parity, vector):
    vx, vy = vector
    opposite = 1 - parity
    previous = [[0] * 8 for _ in range(8)]
    following = [[0] * 8 for _ in range(8)]
    for j in range(8):
        qy = 56 + 2 * (j - opposite)
        for x in range(8):
            qx = 4 * (64 + 8 * k + x)
            previous[j][x] = sample(window.previous, qx - vx, qy - vy)
            following[j][x] = sample(window.next, qx + vx, qy + vy)
    return previous, following


def current_line(window, k, m):
    return window.stripe[m + 1][8 + 8 * k:16 + 8 * k]


# Costs

@dataclass(frozen=True)
class Costs:
    sad_b: int
    sad_p: int
    sad_n: int


def candidate_costs(window, k, parity, vector):
    previous, following = project(window, k, parity, vector)
    sad_b = 0
    for j in range(8):
        for x in range(8):
            sad_b += abs(previous[j][x] - following[j][x])

    sad_p = 0
    sad_n = 0
    for m in range(4):
        j = parity + 2 * m
        current = current_line(window, k, m)
        for x in range(8):
            sad_p += abs(previous[j][x] - current[x])
            sad_n += abs(following[j][x] - current[x])
    return Costs(sad_b, sad_p, sad_n)


# Candidates

def clamp(vector):
    vx, vy = vector
    return (max(-VX_LIMIT, min(VX_LIMIT, vx)), max(-VY_LIMIT, min(VY_LIMIT, vy)))


def seed_candidates(seed_pair, neighbours):
    (s0x, s0y), (s1x, s1y) = seed_pair
    left, upper, upper_right, upper_left = neighbours
    return [
        (0, 0),
        clamp((2 * s0x, 2 * s0y)),
        clamp((2 * s1x, 2 * s1y)),
        left,
        upper,
        upper_right,
        upper_left,
        clamp((s0x + s1x, s0y + s1y)),
    ]


def step_candidates(best, step):
    vx, vy = best
    return [
        clamp((vx + step, vy)),
        clamp((vx - step, vy)),
        clamp((vx, vy + step)),
        clamp((vx, vy - step)),
    ]


def is_better(costs, best_costs):
    return costs.sad_b < best_costs.sad_b


# Mode decision

def decide_mode(costs, threshold):
    bi = costs.sad_b
    pc = 2 * costs.sad_p
    nc = 2 * costs.sad_n
    if bi <= threshold and bi <= pc and bi <= nc:
        return 0
    if min(pc, nc) <= threshold:
        return 1 if pc <= nc else 2
    return 3


# Interpolation

def edge_direction(upper, lower, s):
    best = 0
    best_difference = abs(upper[s] - lower[s])
    for e in (-1, 1):
        difference = abs(upper[s + e] - lower[s - e])
        if difference < best_difference:
            best = e
            best_difference = difference
    return best


def intra_pixel(window, k, parity, m, x):
    upper = window.stripe[m + 1 - parity]
    lower = window.stripe[m + 2 - parity]
    s = 8 + 8 * k + x
    e = edge_direction(upper, lower, s)
    return (upper[s + e] + lower[s - e] + 1) >> 1


def missing_lines(window, k, parity, vector, mode):
    previous, following = project(window, k, parity, vector)
    lines = []
    for m in range(4):
        j = 1 - parity + 2 * m
        if mode == 0:
            line = [(p + n + 1) >> 1 for p, n in zip(previous[j], following[j])]
        elif mode == 1:
            line = list(previous[j])
        elif mode == 2:
            line = list(following[j])
        else:
            line = [intra_pixel(window, k, parity, m, x) for x in range(8)]
        lines.append(line)
    return lines


# Block refinement

@dataclass
class BlockResult:
    vector: tuple
    mode: int
    costs: Costs
    lines: list
    candidates: list


def refine_block(window, k, parity, seed_pair, neighbours, threshold):
    candidates = []
    best_vector = None
    best_costs = None

    # Run the seeds, then steps of 2 and 1 around the best so far
    for step in (None, 2, 1):
        if step is None:
            vectors = seed_candidates(seed_pair, neighbours)
        else:
            vectors = step_candidates(best_vector, step)
        for vector in vectors:
            costs = candidate_costs(window, k, parity, vector)
            candidates.append((vector, costs))
            if best_costs is None or is_better(costs, best_costs):
                best_vector = vector
                best_costs = costs

    mode = decide_mode(best_costs, threshold)
    lines = missing_lines(window, k, parity, best_vector, mode)
    return BlockResult(best_vector, mode, best_costs, lines, candidates)


@dataclass
class FieldResult:
    windows: int
    rows: int
    parity: int
    blocks: list

    def block_list(self):
        return [block for row in self.blocks for block in row]

    def missing_field(self):
        picture = np.zeros((4 * self.rows, 128 * self.windows), dtype=np.uint8)
        for by, row in enumerate(self.blocks):
            for bx, block in enumerate(row):
                picture[4 * by:4 * by + 4, 8 * bx:8 * bx + 8] = block.lines
        return picture


def neighbour_vector(vectors, bx, by):
    if by < 0 or bx < 0 or bx >= len(vectors[0]):
        return (0, 0)
    return vectors[by][bx]


def refine_windows(window_at, seeds, field_size, parity, threshold):
    windows, rows = field_size
    columns = 16 * windows
    vectors = [[None] * columns for _ in range(rows)]
    blocks = [[None] * columns for _ in range(rows)]
    for by in range(rows):
        for bx in range(columns):
            neighbours = (
                neighbour_vector(vectors, bx - 1, by),
                neighbour_vector(vectors, bx, by - 1),
                neighbour_vector(vectors, bx + 1, by - 1),
                neighbour_vector(vectors, bx - 1, by - 1),
            )
            seed_pair = seeds[by >> 1][bx >> 1]
            block = refine_block(window_at(bx // 16, by), bx % 16, parity, seed_pair, neighbours, threshold)
            vectors[by][bx] = block.vector
            blocks[by][bx] = block
    return FieldResult(windows, rows, parity, blocks)


def refine_field(previous, current, next_field, seeds, field_size, parity, threshold=INTRA_THRESHOLD_RESET):
    """Refine one field.

    The fields are arrays of 4H rows by 128W pixels, the previous and next
    ones of parity 1 - parity. seeds[mby][mbx] is ((s0x, s0y), (s1x, s1y))
    in half-pel units, and field_size is (W, H).
    """
    windows, rows = field_size
    if np.shape(current) != (4 * rows, 128 * windows):
        raise ValueError(f"field of shape {np.shape(current)} does not match {windows} windows by {rows} block rows")
    cache = {}

    def window_at(window, block_row):
        if (window, block_row) not in cache:
            cache[(window, block_row)] = cut_window(previous, current, next_field, window, block_row)
        return cache[(window, block_row)]

    return refine_windows(window_at, seeds, field_size, parity, threshold)


# Window load stream

def window_load_beats(window, field_start, parity):
    beats = [(1 << 129) | (parity << 1) | field_start]

    # Pack previous and next field tiles, 8 pixels by 2 lines
    for area in (window.previous, window.next):
        for tr in range(16):
            for tc in range(32):
                data = 0
                for line in range(2):
                    for i in range(8):
                        data |= area[2 * tr + line][8 * tc + i] << (64 * line + 8 * i)
                beats.append(data)

    # Pack stripe words two to a beat
    words = []
    for row in window.stripe:
        for c in range(18):
            words.append(sum(row[8 * c + i] << (8 * i) for i in range(8)))
    for b in range(STRIPE_WORDS // 2):
        beats.append(words[2 * b] | (words[2 * b + 1] << 64))

    beats[-1] |= 1 << 128
    return beats


def parse_window_load(beats):
    if len(beats) != LOAD_BEATS:
        raise ValueError(f"window load of {len(beats)} beats")
    for index, beat in enumerate(beats):
        user = (beat >> 129) & 1
        last = (beat >> 128) & 1
        if user != (index == 0) or last != (index == LOAD_BEATS - 1):
            raise ValueError(f"window load beat {index} has tuser {user} and tlast {last}")
    descriptor = beats[0] & ((1 << 128) - 1)
    field_start = descriptor & 1
    parity = (descriptor >> 1) & 1

    # Unpack tiles of both fields
    areas = []
    for field in range(2):
        area = [[0] * WINDOW_COLUMNS for _ in range(WINDOW_ROWS)]
        for tr in range(16):
            for tc in range(32):
                data = beats[1 + WINDOW_TILES * field + 32 * tr + tc]
                for line in range(2):
                    for i in range(8):
                        area[2 * tr + line][8 * tc + i] = (data >> (64 * line + 8 * i)) & 0xFF
        areas.append(area)

    # Unpack stripe words
    stripe = [[0] * STRIPE_COLUMNS for _ in range(STRIPE_ROWS)]
    for b in range(STRIPE_WORDS // 2):
        data = beats[1 + 2 * WINDOW_TILES + b]
        for half in range(2):
            word = 2 * b + half
            t, c = divmod(word, 18)
            for i in range(8):
                stripe[t][8 * c + i] = (data >> (64 * half + 8 * i)) & 0xFF
    return Window(areas[0], areas[1], stripe), field_start, parity


# Seed stream

def signed16(value):
    if not -32768 <= value <= 32767:
        raise ValueError(f"seed component {value} does not fit 16 bits")
    return value & 0xFFFF


def unsigned16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def seed_beats(seeds):
    beats = []
    for row_index, row in enumerate(seeds):
        for index, ((s0x, s0y), (s1x, s1y)) in enumerate(row):
            data = (signed16(s0x) | (signed16(s0y) << 16)
                    | (signed16(s1x) << 32) | (signed16(s1y) << 48))
            user = int(row_index == 0 and index == 0)
            last = int(index == len(row) - 1)
            beats.append((user << 65) | (last << 64) | data)
    return beats


def parse_seed_beats(beats, windows, rows):
    per_row = 8 * windows
    if len(beats) != seeds_per_field(windows, rows):
        raise ValueError(f"{len(beats)} seeds for a field of {windows} windows by {rows} block rows")
    seeds = []
    for index, beat in enumerate(beats):
        user = (beat >> 65) & 1
        last = (beat >> 64) & 1
        if user != (index == 0) or last != (index % per_row == per_row - 1):
            raise ValueError(f"seed {index} has tuser {user} and tlast {last}")
        if index % per_row == 0:
            seeds.append([])
        seeds[-1].append(((unsigned16(beat), unsigned16(beat >> 16)),
                          (unsigned16(beat >> 32), unsigned16(beat >> 48))))
    return seeds


# Output streams

def luma_beats(result):
    beats = []
    columns = 16 * result.windows
    for by, row in enumerate(result.blocks):
        for bx, block in enumerate(row):
            packed = [sum(pixel << (8 * x) for x, pixel in enumerate(line)) for line in block.lines]
            for half in range(2):
                data = packed[2 * half] | (packed[2 * half + 1] << 64)
                user = int(by == 0 and bx == 0 and half == 0)
                last = int(bx == columns - 1 and half == 1)
                beats.append((user << 129) | (last << 128) | data)
    return beats


def vector_word(block):
    vx, vy = block.vector
    return (vx & 0xFFF) | ((vy & 0xFF) << 12) | (block.mode << 20) | ((block.costs.sad_b >> 4) << 22)


def vector_words(result):
    return [vector_word(block) for block in result.block_list()]


# Whole case from its streams

def refine_stream(window_stream, seed_stream, field_size, threshold, fields):
    windows, rows = field_size
    loads = windows * rows
    seeds = seeds_per_field(windows, rows)
    if len(window_stream) != fields * loads * LOAD_BEATS or len(seed_stream) != fields * seeds:
        raise ValueError("stream lengths do not match the field size and count")

    results = []
    for field in range(fields):
        parsed = []
        for load in range(loads):
            first = (field * loads + load) * LOAD_BEATS
            window, field_start, parity = parse_window_load(window_stream[first:first + LOAD_BEATS])
            if field_start != (load == 0):
                raise ValueError(f"field {field} load {load} has field_start {field_start}")
            if parsed and parity != parsed[0][1]:
                raise ValueError(f"field {field} load {load} changes parity")
            parsed.append((window, parity))
        field_seeds = parse_seed_beats(seed_stream[field * seeds:(field + 1) * seeds], windows, rows)

        def window_at(window, block_row, parsed=parsed):
            return parsed[block_row * windows + window][0]

        results.append(refine_windows(window_at, field_seeds, field_size, parsed[0][1], threshold))
    return results


# Memory BIST

MARCH_C_MINUS = (
    ("up", ("w0",)),
    ("up", ("r0", "w1")),
    ("up", ("r1", "w0")),
    ("down", ("r0", "w1")),
    ("down", ("r1", "w0")),
    ("up", ("r0",)),
)


def misr_step(signature, word):
    fold = 0
    for part in range(4):
        fold ^= (word >> (32 * part)) & 0xFFFFFFFF
    feedback = MISR_POLYNOMIAL if signature >> 31 else 0
    return ((signature << 1) & 0xFFFFFFFF) ^ feedback ^ fold


def march_c_minus(width, depth, stuck_cells=None):
    stuck_cells = stuck_cells or {}
    mask = (1 << width) - 1
    patterns = {"0": BIST_BACKGROUND & mask, "1": ~BIST_BACKGROUND & mask}
    memory = [0] * depth
    signature = 0xFFFFFFFF
    fail = False

    def stored(address, word):
        for bit, level in stuck_cells.get(address, ()):
            word = (word | (1 << bit)) if level else (word & ~(1 << bit))
        return word

    for order, operations in MARCH_C_MINUS:
        addresses = range(256) if order == "up" else range(255, -1, -1)
        for address in addresses:

            # Skip the addresses that a shallow macro lacks
            if address >= depth:
                continue
            for operation in operations:
                pattern = patterns[operation[1]]
                if operation[0] == "w":
                    memory[address] = stored(address, pattern)
                else:
                    word = memory[address]
                    fail |= word != pattern
                    signature = misr_step(signature, word)
    return signature, fail


def bist_signatures():
    return [march_c_minus(width, depth)[0] for width, depth in MACRO_SHAPES]


# Case folders

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def load_case(folder):
    folder = Path(folder)
    params = read_hex(folder / "params.hex")
    windows, rows, threshold, fields = params[:4]
    results = refine_stream(read_hex(folder / "win.hex"), read_hex(folder / "seed.hex"),
                            (windows, rows), threshold, fields)
    return params, results


def check_case(folder):
    folder = Path(folder)
    params, results = load_case(folder)
    luma = [beat for result in results for beat in luma_beats(result)]
    vectors = [word for result in results for word in vector_words(result)]
    expected_luma = read_hex(folder / "luma.hex")
    expected_vectors = read_hex(folder / "vec.hex")
    failures = 0
    if luma != expected_luma:
        failures += 1
        print(f"{folder.name}: luma.hex differs from the model")
    if vectors != expected_vectors:
        failures += 1
        print(f"{folder.name}: vec.hex differs from the model")
    if params[6:8] != [len(luma), len(vectors)] or field_size_fields(params[8]) != tuple(params[0:2]):
        failures += 1
        print(f"{folder.name}: params.hex differs from the model")
    modes = [0] * 4
    for result in results:
        for block in result.block_list():
            modes[block.mode] += 1
    print(f"{folder.name}: {len(results)} fields, {len(vectors)} blocks, modes {modes}, "
          f"{'PASS' if failures == 0 else 'FAIL'}")
    return failures == 0


def print_trace(folder, field, bx, by):
    _, results = load_case(folder)
    block = results[field].blocks[by][bx]
    print(f"field {field} block ({bx}, {by}) parity {results[field].parity}")
    for index, (vector, costs) in enumerate(block.candidates):
        print(f"  {index:2d}  v ({vector[0]:4d}, {vector[1]:3d})  "
              f"SAD_b {costs.sad_b:5d}  SAD_p {costs.sad_p:5d}  SAD_n {costs.sad_n:5d}")
    print(f"  v* ({block.vector[0]}, {block.vector[1]})  mode {block.mode}  word {vector_word(block):08x}")
    for m, line in enumerate(block.lines):
        print(f"  row {m}  " + " ".join(f"{pixel:3d}" for pixel in line))


def main():
    parser = argparse.ArgumentParser(description="Dieppe-MCDI reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("bist", help="print the fault-free BIST signatures")
    check = commands.add_parser("check", help="rerun case folders from their stimulus")
    check.add_argument("folders", nargs="+")
    trace = commands.add_parser("trace", help="print the candidates of one block")
    trace.add_argument("folder")
    trace.add_argument("field", type=int)
    trace.add_argument("bx", type=int)
    trace.add_argument("by", type=int)
    arguments = parser.parse_args()

    if arguments.command == "bist":
        for index, signature in enumerate(bist_signatures()):
            print(f"macro {index:2d}  {signature:08x}")
        return 0
    if arguments.command == "check":
        passed = [check_case(folder) for folder in arguments.folders]
        print(f"{sum(passed)} passed, {len(passed) - sum(passed)} failed")
        return 0 if all(passed) else 1
    print_trace(arguments.folder, arguments.field, arguments.bx, arguments.by)
    return 0


if __name__ == "__main__":
    sys.exit(main())
