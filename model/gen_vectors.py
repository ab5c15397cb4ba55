#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_vectors.py : tile testbench vectors from the reference model
# -----------------------------------------------------------------------------
# File format, read by the testbenches with $readmemh:
#   line 1        a // comment naming this generator
#   41 lines      format words, 3 hex digits, broadcast addresses 0 to 40
#   1024 lines    symbol records, 19 hex digits (76 bits):
#                 [75:73] 0, [72:49] sym_in, [48:42] dec_out, [41:0] llr_out
# Each record is one valid symbol demapped under the file's format.

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sdm_model as model

RECORDS = 1024
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")

COORD_MIN = -(1 << (model.COORD_W - 1))
COORD_MAX = (1 << (model.COORD_W - 1)) - 1
ALPHA_MIN = -(1 << (model.ALPHA_W - 1))
ALPHA_MAX = (1 << (model.ALPHA_W - 1)) - 1

# Near points: at most 3 input steps off, so metrics stay small
NOISE = 3


# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------

def random_alphabet(rng):
    points = set()
    while len(points) < model.POINTS:
        points.add((rng.randint(ALPHA_MIN, ALPHA_MAX), rng.randint(ALPHA_MIN, ALPHA_MAX)))
    alphabet = sorted(points)
    rng.shuffle(alphabet)
    return alphabet


def random_pairs(rng, valid_slots):
    choices = [(sx, sy) for sx in range(model.SUBSETS) for sy in range(model.SUBSETS)]
    chosen = rng.sample(choices, model.SLOTS)
    return [(int(c in valid_slots), sx, sy) for c, (sx, sy) in enumerate(chosen)]


def format_a(rng):
    return model.Format(random_alphabet(rng), random_alphabet(rng),
                        random_pairs(rng, set(range(model.SLOTS))), 2)


def has_empty_class_tree(valid_slots):
    for bit in range(3):
        if len({(c >> bit) & 1 for c in valid_slots}) == 1:
            return True
    return False


def format_b(rng):
    # The three valid slots share one class bit, so one class tree is
    # empty and carries 2^W - 1
    valid = set(rng.sample(range(model.SLOTS), 3))
    while not has_empty_class_tree(valid):
        valid = set(rng.sample(range(model.SLOTS), 3))
    return model.Format(random_alphabet(rng), random_alphabet(rng), random_pairs(rng, valid), 0)


def format_c(rng):
    # Three points per polarization, each used several times and at the
    # alphabet's extremes, and pairs listed twice, so subset argmins, slot
    # minima and tree minima tie on most symbols. The valid slots all have
    # class bit 1 at 0, so that tree is empty.
    point_a, point_b, point_c = (ALPHA_MIN, ALPHA_MAX), (ALPHA_MAX, ALPHA_MIN), (0, 0)
    point_d, point_e, point_f = (ALPHA_MAX, ALPHA_MAX), (ALPHA_MIN, ALPHA_MIN), (ALPHA_MIN, ALPHA_MAX)
    alpha_x = [point_a, point_a, point_b, point_b,
               point_b, point_a, point_b, point_a,
               point_c, point_c, point_a, point_b,
               point_c, point_b, point_c, point_a]
    alpha_y = [point_d, point_e, point_d, point_e,
               point_e, point_e, point_d, point_d,
               point_f, point_d, point_f, point_e,
               point_d, point_f, point_e, point_f]
    pairs = [(1, 0, 0), (1, 1, 1), (0, 2, 2), (0, 3, 3),
             (1, 0, 0), (1, 1, 2), (0, 2, 1), (0, 1, 1)]
    return model.Format(alpha_x, alpha_y, pairs, 7)


def format_d(rng):
    pairs = [(0, rng.randrange(4), rng.randrange(4)) for _ in range(model.SLOTS)]
    return model.Format(random_alphabet(rng), random_alphabet(rng), pairs, 5)


# -----------------------------------------------------------------------------
# Symbols
# -----------------------------------------------------------------------------

def clamp(value):
    return max(COORD_MIN, min(COORD_MAX, value))


def uniform_symbol(rng):
    return tuple(rng.randint(COORD_MIN, COORD_MAX) for _ in range(4))


def near_symbol(rng, fmt):
    """A valid label's X and Y points, or any points without a valid slot."""
    valid = [c for c in range(model.SLOTS) if fmt.pair[c][0]]
    if valid:
        _, subset_x, subset_y = fmt.pair[rng.choice(valid)]
        point_x = fmt.alpha_x[4 * subset_x + rng.randrange(4)]
        point_y = fmt.alpha_y[4 * subset_y + rng.randrange(4)]
    else:
        point_x = rng.choice(fmt.alpha_x)
        point_y = rng.choice(fmt.alpha_y)
    coordinates = (*point_x, *point_y)
    return tuple(clamp(2 * a + rng.randint(-NOISE, NOISE)) for a in coordinates)


def extreme_symbol(rng):
    return tuple(rng.choice((COORD_MIN, COORD_MIN + 1, COORD_MAX - 1, COORD_MAX)) for _ in range(4))


def symbol_mix(rng, fmt, kinds):
    """RECORDS symbols drawn in equal shares from the named kinds."""
    makers = {
        "uniform": lambda: uniform_symbol(rng),
        "near": lambda: near_symbol(rng, fmt),
        "extreme": lambda: extreme_symbol(rng),
    }
    symbols = [makers[kinds[index % len(kinds)]]() for index in range(RECORDS)]
    rng.shuffle(symbols)
    return symbols


CASES = {
    "a": (0x5D01A, format_a, ("uniform", "near")),
    "b": (0x5D01B, format_b, ("uniform", "near")),
    "c": (0x5D01C, format_c, ("extreme", "extreme", "near", "uniform")),
    "d": (0x5D01D, format_d, ("uniform", "near")),
}


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def record(symbol, fmt):
    result = model.demap(symbol, fmt)
    sym_in = model.pack_symbol(*symbol)
    return (sym_in << 49) | (result.dec_out << 42) | result.llr_out


def case_lines(case):
    seed, make_format, kinds = CASES[case]
    rng = random.Random(seed)
    fmt = make_format(rng)
    symbols = symbol_mix(rng, fmt, kinds)

    lines = [f"// tile_vec_{case}.mem : generated by model/gen_vectors.py at METRIC_W = {model.METRIC_W}, do not edit by hand"]
    lines += [f"{word:03x}" for word in model.format_to_words(fmt)]
    lines += [f"{record(symbol, fmt):019x}" for symbol in symbols]
    return lines


def case_text(case):
    return "\n".join(case_lines(case)) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the tile vector files.")
    parser.add_argument("--output-dir", default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()

    os.makedirs(arguments.output_dir, exist_ok=True)
    for case in CASES:
        path = os.path.join(arguments.output_dir, f"tile_vec_{case}.mem")
        with open(path, "w", encoding="ascii") as handle:
            handle.write(case_text(case))
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
