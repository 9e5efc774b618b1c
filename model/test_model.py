#!/usr/bin/env python3
# Dieppe-MCDI reference model checks

import argparse
import sys
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import dieppe_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


class CheckFailure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailure(message)


def textured_canvas(rng, height, width):
    # Smooth the noise a little so that neighbouring vectors still differ
    noise = rng.integers(0, 256, (height + 2, width + 2)).astype(float)
    smooth = (noise[1:-1, 1:-1] * 4 + noise[:-2, 1:-1] + noise[2:, 1:-1] + noise[1:-1, :-2] + noise[1:-1, 2:]) / 8
    return np.clip(smooth, 0, 255).astype(np.uint8)


def zero_seeds(windows, rows, pair=((0, 0), (0, 0))):
    return [[pair] * (8 * windows) for _ in range((rows + 1) // 2)]


# Bilinear sample

def check_weights_sum_to_16():
    for fx in range(4):
        for fy in range(4):
            weights = [(4 - fx) * (4 - fy), fx * (4 - fy), (4 - fx) * fy, fx * fy]
            expect(sum(weights) == 16, f"weights at ({fx}, {fy}) sum to {sum(weights)}")
    area = [[77] * model.WINDOW_COLUMNS for _ in range(model.WINDOW_ROWS)]
    for qx in range(0, 20):
        for qy in range(0, 20):
            expect(model.sample(area, qx, qy) == 77, f"flat area sampled at ({qx}, {qy}) is not 77")


def check_rounding():
    area = [[0, 1] + [0] * 254 for _ in range(model.WINDOW_ROWS)]
    expect(model.sample(area, 2, 0) == 1, "a half step between 0 and 1 must round up to 1")
    expect(model.sample(area, 1, 0) == 0, "a quarter step between 0 and 1 must round down to 0")
    area = [[200, 201] + [0] * 254, [202, 203] + [0] * 254] + [[0] * 256 for _ in range(30)]
    expect(model.sample(area, 2, 2) == 202, "the centre of 200, 201, 202, 203 must be 202")


def check_separable():
    rng = np.random.default_rng(1)
    for _ in range(200):
        a, b, c, d = (int(value) for value in rng.integers(0, 256, 4))
        area = [[a, b] + [0] * 254, [c, d] + [0] * 254] + [[0] * 256 for _ in range(30)]
        for fx in range(4):
            for fy in range(4):
                top = (4 - fx) * a + fx * b
                bottom = (4 - fx) * c + fx * d
                separable = ((4 - fy) * top + fy * bottom + 8) >> 4
                expect(model.sample(area, fx, fy) == separable, f"separable sum differs at ({fx}, {fy})")


# Candidates

def check_clamp_limits():
    expect(model.clamp((1000, -1000)) == (252, -52), "clamp of (1000, -1000)")
    expect(model.clamp((-253, 53)) == (-252, 52), "clamp of (-253, 53)")
    expect(model.clamp((252, -52)) == (252, -52), "clamp at the limits must keep the vector")
    neighbours = ((1, 2), (3, 4), (5, 6), (7, 8))
    seeds = model.seed_candidates(((32767, -32768), (-32768, 32767)), neighbours)
    expect(seeds == [(0, 0), (252, -52), (-252, 52), (1, 2), (3, 4), (5, 6), (7, 8), (-1, -1)],
           f"round 1 of extreme seeds is {seeds}")
    steps = model.step_candidates((252, -52), 2)
    expect(steps == [(252, -52), (250, -52), (252, -50), (252, -52)], f"round 2 at the corner is {steps}")

    # Sample every pixel of every block position at the four corner vectors
    window = model.Window([[0] * 256 for _ in range(32)], [[0] * 256 for _ in range(32)],
                          [[0] * 144 for _ in range(6)])
    for vector in ((252, 52), (252, -52), (-252, 52), (-252, -52)):
        for k in (0, 15):
            for parity in (0, 1):
                model.project(window, k, parity, vector)


# Whole fields

def check_static_picture():
    rng = np.random.default_rng(2)
    windows, rows = 1, 2
    for parity in (0, 1):
        frame = textured_canvas(rng, 8 * rows, 128 * windows)
        current = frame[parity::2]
        opposite = frame[1 - parity::2]
        result = model.refine_field(opposite, current, opposite, zero_seeds(windows, rows),
                                    (windows, rows), parity, 768)
        for block in result.block_list():
            expect(block.vector == (0, 0), f"parity {parity}: static block moved to {block.vector}")
            expect(block.mode == 0, f"parity {parity}: static block in mode {block.mode}")
        expect(np.array_equal(result.missing_field(), opposite), f"parity {parity}: missing lines are not copies")


def shifted_fields(rng, windows, rows, dx, dy):
    height = 4 * rows
    width = 128 * windows
    margin = 16
    canvas = textured_canvas(rng, height + 2 * margin, width + 2 * margin)
    middle = canvas[margin:margin + height, margin:margin + width]
    previous = canvas[margin + dy:margin + dy + height, margin + dx:margin + dx + width]
    following = canvas[margin - dy:margin - dy + height, margin - dx:margin - dx + width]
    return previous, middle, following


def check_integer_shift():
    rng = np.random.default_rng(3)
    windows, rows = 1, 4
    dx, dy = 3, 1
    truth = (4 * dx, 4 * dy)
    for parity in (0, 1):
        for offset in ((0, 0), (1, 0)):
            previous, opposite, following = shifted_fields(rng, windows, rows, dx, dy)
            seeds = zero_seeds(windows, rows, ((2 * dx + offset[0], 2 * dy + offset[1]),) * 2)
            result = model.refine_field(previous, opposite, following, seeds, (windows, rows), parity, 768)

            # Judge only blocks whose projections stay inside the picture
            for by in range(1, rows - 1):
                for bx in range(1, 15):
                    block = result.blocks[by][bx]
                    expect(block.vector == truth, f"parity {parity}, seed offset {offset}: block ({bx}, {by}) "
                           f"found {block.vector}, not {truth}")
                    expect(block.costs.sad_b == 0 and block.mode == 0,
                           f"parity {parity}: block ({bx}, {by}) has SAD_b {block.costs.sad_b}, mode {block.mode}")
                    expected = opposite[4 * by:4 * by + 4, 8 * bx:8 * bx + 8]
                    expect(np.array_equal(np.array(block.lines), expected),
                           f"parity {parity}: block ({bx}, {by}) lines differ from the shifted field")


def check_earliest_wins_tie():
    windows, rows = 1, 1
    flat = np.full((4, 128), 93, dtype=np.uint8)
    seeds = zero_seeds(windows, rows, ((5, -3), (-7, 2)))
    result = model.refine_field(flat, flat, flat, seeds, (windows, rows), 0, 768)
    for block in result.block_list():
        expect(all(costs.sad_b == 0 for _, costs in block.candidates), "flat picture gave a cost")
        expect(block.vector == (0, 0), f"flat picture kept {block.vector}, not the first candidate")


def check_mode_table():
    cases = [
        ((768, 384, 384), 768, 0),
        ((769, 384, 384), 768, 1),
        ((100, 49, 60), 768, 1),
        ((100, 60, 49), 768, 2),
        ((800, 300, 300), 768, 1),
        ((800, 385, 384), 768, 2),
        ((800, 385, 385), 768, 3),
        ((0, 0, 0), 0, 0),
    ]
    for (sad_b, sad_p, sad_n), threshold, mode in cases:
        found = model.decide_mode(model.Costs(sad_b, sad_p, sad_n), threshold)
        expect(found == mode, f"costs ({sad_b}, {sad_p}, {sad_n}) with T {threshold} gave mode {found}, not {mode}")


def check_edge_direction():
    upper = [50, 50, 50, 50, 50]
    lower = [50, 50, 50, 50, 50]
    expect(model.edge_direction(upper, lower, 2) == 0, "e = 0 must win a three-way tie")
    upper = [40, 170, 40, 170, 40]
    lower = [170, 170, 170, 170, 170]
    expect(model.edge_direction(upper, lower, 2) == -1, "e = -1 must win a tie against e = +1")
    upper = [0, 10, 20, 40, 0]
    lower = [0, 25, 35, 99, 0]
    expect(model.edge_direction(upper, lower, 2) == 0, "e = 0 must win a tie against e = +1")
    upper = [0, 0, 100, 200, 0]
    lower = [0, 190, 0, 50, 0]
    expect(model.edge_direction(upper, lower, 2) == 1, "the lowest difference must win")


# Streams and registers

def check_stream_round_trip():
    rng = np.random.default_rng(4)
    picture = rng.integers(0, 256, (8, 128)).astype(np.uint8)
    window = model.cut_window(picture, picture[::-1], picture[:, ::-1], 0, 1)
    beats = model.window_load_beats(window, 1, 1)
    expect(len(beats) == 1079, f"a window load has {len(beats)} beats")
    parsed, field_start, parity = model.parse_window_load(beats)
    expect(parsed == window and field_start == 1 and parity == 1, "window load does not round-trip")
    expect(beats[1] & 0xFF == window.previous[0][0] and (beats[1] >> 64) & 0xFF == window.previous[1][0],
           "tile pixel (0, 1) is not in bits [71:64]")

    seeds = [[((1, -2), (-32768, 32767))] + [((0, 5), (7, -8))] * 7]
    beats = model.seed_beats(seeds)
    expect(beats[0] >> 64 == 2 and beats[7] >> 64 == 1 and beats[6] >> 64 == 0, "seed tuser and tlast misplaced")
    expect(beats[0] & 0xFFFFFFFF == 0xFFFE0001, "seed s0 packing")
    expect(model.parse_seed_beats(beats, 1, 1) == seeds, "seeds do not round-trip")

    block = model.BlockResult((-3, -2), 2, model.Costs(1000, 0, 0), [], [])
    word = model.vector_word(block)
    expect(word == (0xFFD | (0xFE << 12) | (2 << 20) | (62 << 22)), f"vector word {word:08x}")
    expect(model.field_size_word(15, 135) == model.FIELD_SIZE_RESET, "FIELD_SIZE reset value")


def check_bist():
    signatures = model.bist_signatures()
    expect(len(set(signatures[0:8])) == 1 and len(set(signatures[8:10])) == 1 and len(set(signatures[10:12])) == 1,
           "macros of the same shape give different signatures")
    expect(signatures[12] != signatures[8], "the seed macro must read only 128 words")
    clean, fail = model.march_c_minus(64, 128)
    expect(not fail and clean == signatures[12], "fault-free seed macro fails")
    for cell in ({5: [(3, 1)]}, {127: [(63, 0)]}):
        faulty, fail = model.march_c_minus(64, 128, cell)
        expect(fail and faulty != clean, f"stuck cell {cell} not detected")


def check_case_files():
    folders = sorted(path.parent for path in (ROOT / "tests" / "cases").glob("*/params.hex"))
    expect(folders, "no case folders under tests/cases")
    for folder in folders:
        expect(model.check_case(folder), f"{folder.name} differs from the model")


CHECKS = [
    check_weights_sum_to_16,
    check_rounding,
    check_separable,
    check_clamp_limits,
    check_static_picture,
    check_integer_shift,
    check_earliest_wins_tie,
    check_mode_table,
    check_edge_direction,
    check_stream_round_trip,
    check_bist,
    check_case_files,
]


# Deliberately wrong models

def truncating_sample(area, qx, qy):
    x0, fx, y0, fy = qx >> 2, qx & 3, qy >> 2, qy & 3
    total = ((4 - fx) * (4 - fy) * area[y0][x0] + fx * (4 - fy) * area[y0][x0 + 1]
             + (4 - fx) * fy * area[y0 + 1][x0] + fx * fy * area[y0 + 1][x0 + 1])
    return total >> 4


def later_wins_tie(costs, best_costs):
    return costs.sad_b <= best_costs.sad_b


def right_wins_tie(upper, lower, s):
    differences = {e: abs(upper[s + e] - lower[s - e]) for e in (0, 1, -1)}
    return min(differences, key=lambda e: differences[e])


def same_parity_project(window, k, parity, vector):
    return original_project(window, k, 1 - parity, vector)


original_project = model.project

MUTANTS = {
    "rounding": ("sample", truncating_sample),
    "tie": ("is_better", later_wins_tie),
    "edge": ("edge_direction", right_wins_tie),
    "parity": ("project", same_parity_project),
}


def run_checks(label):
    passed = 0
    failed = 0
    for check in CHECKS:
        name = check.__name__.removeprefix("check_")
        try:
            check()
        except (CheckFailure, ValueError, IndexError) as error:
            failed += 1
            print(f"{label}FAIL {name}: {error}")
        else:
            passed += 1
            print(f"{label}pass {name}")
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the Dieppe-MCDI reference model")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="run the checks on a deliberately wrong model")
    parser.add_argument("--all-mutants", action="store_true", help="confirm that the checks catch every mutant")
    arguments = parser.parse_args()

    if arguments.all_mutants:
        caught = 0
        for name, (attribute, replacement) in sorted(MUTANTS.items()):
            original = getattr(model, attribute)
            setattr(model, attribute, replacement)
            print(f"mutant {name}")
            _, failed = run_checks("  ")
            setattr(model, attribute, original)
            caught += failed > 0
            print(f"mutant {name}: {'caught' if failed else 'NOT caught'} by {failed} checks")
        print(f"{caught} passed, {len(MUTANTS) - caught} failed")
        return 0 if caught == len(MUTANTS) else 1

    if arguments.mutant:
        attribute, replacement = MUTANTS[arguments.mutant]
        setattr(model, attribute, replacement)
        print(f"running on the {arguments.mutant} mutant, so checks are expected to fail")
    passed, failed = run_checks("")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
