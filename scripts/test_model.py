#!/usr/bin/env python3
"""Reference model self-test"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import gf16, ldpc_model as model, profiles  # noqa: E402
from model.messages import (  # noqa: E402
    channel_message, check_lane, ecn, ecn_pairs, is_valid, lookup, pack,
    subtract, unpack, update_posterior, zero_message,
)

CASES = os.path.join(ROOT, "tests", "cases")


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


def expect_equal(actual, expected, what):
    expect(actual == expected, "%s: got %s, expected %s" % (what, actual, expected))


# GF(16)

def test_gf_tables():
    # rebuild the field from powers of alpha = x
    power = [1]
    for _ in range(14):
        value = power[-1] << 1
        if value & 0x10:
            value ^= 0x13
        power.append(value)
    expect_equal(sorted(power), list(range(1, 16)), "powers of alpha")
    log = {value: exponent for exponent, value in enumerate(power)}

    for a in range(16):
        for b in range(16):
            expected = 0 if a == 0 or b == 0 else power[(log[a] + log[b]) % 15]
            expect_equal(gf16.MUL[a][b], expected, "%d * %d" % (a, b))
    for a in range(1, 16):
        expect_equal(gf16.MUL[a][gf16.inverse(a)], 1, "%d * inverse" % a)

    expect_equal(gf16.MUL[2][8], 3, "alpha^4")
    expect_equal(gf16.MUL[8][8], 12, "alpha^6")
    expect_equal(gf16.inverse(2), 9, "alpha^-1")


def test_gf_inverse_matrix():
    rng = random.Random(3)
    size = 12
    while True:
        matrix = [[rng.randrange(16) for _ in range(size)] for _ in range(size)]
        inverse = gf16.invert(matrix)
        if inverse is not None:
            break
    for row in range(size):
        column_planes = [gf16.row_from_symbols([matrix[k][c] for k in range(size)]) for c in range(size)]
        product = [gf16.row_dot(inverse[row], column_planes[c]) for c in range(size)]
        expect_equal(product, [int(c == row) for c in range(size)], "inverse row %d" % row)
    singular = [row[:] for row in matrix]
    singular[5] = [gf16.MUL[7][value] for value in singular[2]]
    expect(gf16.invert(singular) is None, "singular matrix was inverted")


# Messages

def test_pack():
    message = [(10, 0), (8, 2), (11, 3), (9, 5), (2, 15), (14, 63)]
    word = pack(message)
    expect_equal(word & 0x3FF, 10, "entry 0 field")
    expect_equal(word >> 50 & 0x3FF, 14 | 63 << 4, "entry 5 field")
    expect_equal(word >> 60, 0, "bits above 10 NM")
    expect_equal(unpack(word, 6), message, "unpack")


def test_lookup():
    message = [(3, 0), (7, 4), (3, 9), (1, 12)]
    expect_equal(lookup(message, 3), 0, "first match")
    expect_equal(lookup(message, 1), 12, "last entry")
    expect_equal(lookup(message, 5), 12, "missing symbol")
    expect_equal([lookup(zero_message(6), a) for a in range(16)], [0] * 16, "zero message")


def test_channel_message():
    # hard value 1010, magnitudes 3, 2, 15, 15 (bit 0 first)
    expect_equal(channel_message([3, -2, 15, -16], 6),
                 [(10, 0), (8, 2), (11, 3), (9, 5), (2, 15), (14, 15)], "channel message")
    expect_equal(channel_message([0, 0, 0, 0], 4), [(0, 0), (1, 0), (2, 0), (3, 0)], "all zero LLRs")


def test_subtract():
    expect_equal(subtract([(3, 0), (5, 2), (9, 2), (12, 40)], [(5, 0), (3, 4), (12, 1), (1, 10)]),
                 [(9, 0), (3, 4), (5, 10), (12, 47)], "subtraction")
    expect_equal(subtract([(1, 0), (2, 63), (3, 63), (4, 63)], [(2, 0), (1, 63), (5, 0), (6, 0)]),
                 [(1, 0), (2, 63), (3, 63), (4, 63)], "subtraction saturation")


def test_update():
    expect_equal(update_posterior([(9, 0), (3, 4), (5, 10), (12, 47)], [(3, 0), (9, 2), (7, 5), (5, 30)]),
                 [(9, 0), (3, 2), (5, 38), (7, 50)], "posterior update")
    expect_equal(update_posterior([(1, 0), (2, 1), (3, 1), (4, 5)], [(3, 0), (1, 1), (2, 0), (4, 0)]),
                 [(1, 0), (2, 0), (3, 0), (4, 4)], "posterior update ties")


# Worked ECN examples

# Candidate 3 and the last i = 3 candidate both give symbol 8 at LLR 5, so
# the lower number must win, and equal LLRs must come out in number order.
ECN_EXAMPLES = {
    4: ([(1, 0), (6, 4), (4, 5), (8, 5)],
        [(0, 0), (3, 2), (6, 4), (9, 5)],
        [(1, 0), (2, 2), (7, 4), (6, 4)]),
    5: ([(1, 0), (6, 4), (4, 5), (8, 5), (3, 7)],
        [(0, 0), (3, 2), (6, 4), (9, 5), (12, 6)],
        [(1, 0), (2, 2), (7, 4), (6, 4), (8, 5)]),
    6: ([(1, 0), (6, 4), (4, 5), (8, 5), (3, 7), (10, 60)],
        [(0, 0), (3, 2), (6, 4), (9, 5), (12, 6), (15, 63)],
        [(1, 0), (2, 2), (7, 4), (6, 4), (8, 5), (4, 5)]),
}


def test_ecn():
    for nm, count in ((4, 8), (5, 10), (6, 14)):
        expect_equal(len(ecn_pairs(nm)), count, "candidates for NM %d" % nm)
    for nm, (first, second, expected) in ECN_EXAMPLES.items():
        expect_equal(ecn(first, second, nm), expected, "ECN example NM %d" % nm)
    expect_equal(ecn([(0, 0), (1, 40), (2, 50), (3, 60)], [(0, 0), (4, 30), (5, 62), (6, 63)], 4),
                 [(0, 0), (4, 30), (1, 40), (2, 50)], "ECN with saturated candidates")


# Profiles

def test_profiles():
    shifts, coefficients = profiles.search_code(profiles.SEARCH_SEED)
    expect_equal(tuple(map(tuple, shifts)), profiles.SHIFTS, "shifts against the search")
    expect_equal(tuple(map(tuple, coefficients)), profiles.COEFFICIENTS, "coefficients against the search")
    shifts, coefficients = profiles.search_code(profiles.STRESS_SEED, profiles.tie_stress, True)
    expect_equal(tuple(map(tuple, shifts)), profiles.STRESS_SHIFTS, "stress shifts against the search")
    expect_equal(tuple(map(tuple, coefficients)), profiles.STRESS_COEFFICIENTS,
                 "stress coefficients against the search")
    expect(not profiles.has_four_cycle(profiles.SHIFTS), "4-cycle in the default lift")
    for profile in profiles.PROFILES.values():
        expect(model.parity_inverse(profile) is not None, "%s parity part singular" % profile.name)

    for profile in profiles.PROFILES.values():
        values = profile.table_values()
        expect_equal(len(values), 16, "%s table length" % profile.name)
        for layer, edges in enumerate(profile.layers):
            expect_equal(sorted(e.column for e in edges), list(profiles.LAYER_COLUMNS[layer]),
                         "%s layer %d columns" % (profile.name, layer))
            for slot, edge in enumerate(edges):
                value = values[4 * layer + slot]
                expect_equal((value & 7, value >> 3 & 63, value >> 9 & 15, value >> 13),
                             (edge.column, edge.shift, edge.coefficient, edge.q), "table field")
                expect(value < 1 << 14, "table value width")
            for parity in (0, 1):
                expect_equal([e.q for e in edges if e.column % 2 == parity], [0, 1], "q order")
    expect_equal((profiles.DEFAULT.gap, profiles.STRESS.gap), (5, 3), "gaps")

    # shared columns early before a layer change, late after it
    order = [[e.column for e in edges] for edges in profiles.DEFAULT.layers]
    expect_equal(sorted(order[1][:2]), [4, 5], "layer 1 writes 4, 5 first")
    expect_equal(sorted(order[2][2:]), [4, 5], "layer 2 reads 4, 5 last")
    expect_equal(sorted(order[3][:2]), [2, 3], "layer 3 writes 2, 3 first")
    expect_equal(sorted(order[0][2:]), [2, 3], "layer 0 reads 2, 3 last")


# Numbering

def test_numbering():
    symbols = [model.bank_order_symbol(i) for i in range(model.SYMBOLS)]
    expect_equal(sorted(symbols), list(range(model.SYMBOLS)), "bank order is a permutation")
    for i, symbol in enumerate(symbols):
        column, position = divmod(symbol, 64)
        expect_equal(i % 8, 4 * (column % 2) + position % 4, "bank of message %d" % i)
        expect_equal(i // 8, 16 * (column // 2) + position // 4, "word of message %d" % i)

    information = list(range(16)) * 16
    words = model.output_words(information)
    expect_equal(words[0], 0xFEDCBA9876543210, "output word 0")
    expect_equal([model.information_symbol(i) for i in (0, 63, 64, 255)], [0, 63, 128, 447],
                 "information symbols")

    llrs = [0] * 2048
    llrs[33] = -1
    llrs[2047] = 15
    beats = model.beats(llrs)
    expect_equal(beats[1], 0x1F << 5, "beat 1 LLR 1")
    expect_equal(beats[63], 15 << 155, "beat 63 LLR 31")


# Encoder and decoder

def test_encoder():
    rng = random.Random(11)
    for trial in range(4):
        profile = list(profiles.PROFILES.values())[trial % 2]
        information = [rng.randrange(16) for _ in range(model.INFORMATION_SYMBOLS)]
        codeword = model.encode(information, profile)
        expect_equal(model.failed_checks(codeword, profile), [], "checks of codeword %d" % trial)
        expect_equal([codeword[model.information_symbol(i)] for i in range(256)], information,
                     "systematic part of codeword %d" % trial)

        # change one symbol: both checks on it must fail
        broken = list(codeword)
        symbol = rng.randrange(model.SYMBOLS)
        broken[symbol] ^= 1 + rng.randrange(15)
        expect_equal(len(model.failed_checks(broken, profile)), 2, "checks after changing symbol %d" % symbol)


def test_noiseless_decode():
    rng = random.Random(12)
    information = [rng.randrange(16) for _ in range(model.INFORMATION_SYMBOLS)]
    for nm in (4, 5, 6):
        for profile in profiles.PROFILES.values():
            codeword = model.encode(information, profile)
            channel = model.channel_messages(model.noiseless_llrs(codeword), nm)
            result = model.decode(profile, channel, nm, early_stop=True, max_iterations=8)
            what = "noiseless %s NM %d" % (profile.name, nm)
            expect_equal((result.layers_run, result.success), (4, True), what)
            expect_equal(result.output_words(), model.output_words(information), what + " output")
            expect(all(is_valid(p) for p in result.posteriors), what + " posteriors valid")


def test_fail_rule():
    rng = random.Random(13)
    information = [rng.randrange(16) for _ in range(model.INFORMATION_SYMBOLS)]
    codeword = model.encode(information)
    llrs = model.transmit(codeword, 0.0, rng)

    # at 0 dB no word decodes: every iteration runs and fail is set
    channel = model.channel_messages(llrs, 4)
    result = model.decode(profiles.DEFAULT, channel, 4, early_stop=True, max_iterations=3)
    expect_equal((result.layers_run, result.success), (12, False), "undecodable word")


def test_first_ignores_checks():
    posteriors = [
        [(1, 0), (2, 5), (3, 6), (4, 7)],
        [(4, 0), (5, 2), (6, 2), (7, 9)],
        [(8, 0), (9, 1), (10, 6), (11, 30)],
        [(12, 0), (13, 5), (14, 5), (15, 5)],
    ]
    stale = [[(k, 0), ((k + 1) % 16, 9), ((k + 2) % 16, 9), ((k + 3) % 16, 20)] for k in (2, 6, 9, 0)]
    with_stale = check_lane(True, [3, 5, 7, 9], posteriors, stale, 4)
    with_zero = check_lane(True, [3, 5, 7, 9], posteriors, [zero_message(4)] * 4, 4)
    expect_equal(with_stale, with_zero, "in_first ignores stored check messages")
    expect(with_stale != check_lane(False, [3, 5, 7, 9], posteriors, stale, 4), "stale messages have no effect")


# Generated vectors

def test_lane_vectors():
    path = os.path.join(CASES, "lane_vectors.hex")
    if not os.path.exists(path):
        print("    (no %s)" % os.path.relpath(path, ROOT))
        return
    with open(path) as handle:
        header = handle.readline()
        lines = [int(line, 16) for line in handle if line.strip()]
    nm = int(header.split("--nm")[1].split()[0])
    expect_equal(len(lines), 300 * 22, "lane vector lines")
    firsts = set()
    for case in range(300):
        words = lines[22 * case:22 * case + 22]
        first = words[0] == 1
        firsts.add(first)
        posteriors = [unpack(w, nm) for w in words[5:9]]
        checks = [unpack(w, nm) for w in words[9:13]]
        expect(all(is_valid(p) for p in posteriors), "case %d posterior input" % case)
        new_posteriors, new_checks, changed, syndrome_ok = check_lane(first, words[1:5], posteriors, checks, nm)
        flags = sum(1 << e for e in range(4) if changed[e]) | int(syndrome_ok) << 4
        expected = [pack(m) for m in new_posteriors + new_checks] + [flags]
        expect_equal(["%016x" % w for w in words[13:22]], ["%016x" % w for w in expected],
                     "lane case %d, file against model" % case)
    expect_equal(firsts, {False, True}, "in_first values")


def test_tables():
    for profile in profiles.PROFILES.values():
        path = os.path.join(CASES, "table_%s.hex" % profile.name)
        if not os.path.exists(path):
            print("    (no %s)" % os.path.relpath(path, ROOT))
            continue
        with open(path) as handle:
            lines = [int(line, 16) for line in handle if not line.startswith("//")]
        expect_equal(lines, profile.table_values() + [profile.gap], path)


TESTS = (
    test_gf_tables, test_gf_inverse_matrix, test_pack, test_lookup, test_channel_message,
    test_subtract, test_update, test_ecn, test_profiles, test_numbering, test_encoder,
    test_noiseless_decode, test_fail_rule, test_first_ignores_checks, test_lane_vectors,
    test_tables,
)


def main():
    passed = failed = 0
    for test in TESTS:
        name = test.__name__[len("test_"):]
        print("running %s" % name, flush=True)
        try:
            test()
        except Failure as failure:
            failed += 1
            print("  FAIL %s: %s" % (name, failure))
        else:
            passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
