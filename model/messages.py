"""Message lists and the check-node lane"""

from .gf16 import MUL, INV

LLR_MAX = 63


def zero_message(nm):
    return [(0, 0)] * nm


def pack(message):
    word = 0
    for index, (symbol, llr) in enumerate(message):
        word |= (symbol | llr << 4) << (10 * index)
    return word


def unpack(word, nm):
    return [((word >> (10 * i)) & 0xF, (word >> (10 * i + 4)) & 0x3F) for i in range(nm)]


def is_valid(message):
    symbols = [symbol for symbol, _ in message]
    llrs = [llr for _, llr in message]
    return (len(set(symbols)) == len(symbols) and llrs[0] == 0
            and llrs == sorted(llrs) and all(0 <= llr <= LLR_MAX for llr in llrs))


def lookup(message, symbol):
    for entry_symbol, llr in message:
        if entry_symbol == symbol:
            return llr
    return message[-1][1]


def stable_sort(entries):
    return sorted(entries, key=lambda entry: entry[1])


def scale(message, coefficient):
    return [(MUL[coefficient][symbol], llr) for symbol, llr in message]


# Channel message

def channel_message(bit_llrs, nm):
    """NM most likely values of one symbol from its four 5-bit LLRs (bit 0 first)."""
    hard = 0
    magnitudes = []
    for bit, llr in enumerate(bit_llrs):
        if llr < 0:
            hard |= 1 << bit
        magnitudes.append(min(abs(llr), 15))

    costs = []
    for value in range(16):
        flips = value ^ hard
        costs.append((sum(magnitudes[bit] for bit in range(4) if flips >> bit & 1), value))
    costs.sort()
    return [(value, cost) for cost, value in costs[:nm]]


# Check node steps

def subtract(posterior, check):
    differences = [llr - lookup(check, symbol) for symbol, llr in posterior]
    floor = min(differences)
    entries = [(symbol, min(LLR_MAX, d - floor)) for (symbol, _), d in zip(posterior, differences)]
    return stable_sort(entries)


def ecn_pairs(nm):
    return [(i, j) for i in range(nm) for j in range(nm) if (i + 1) * (j + 1) <= nm]


def ecn(first, second, nm):
    best = {}
    for number, (i, j) in enumerate(ecn_pairs(nm)):
        symbol = first[i][0] ^ second[j][0]
        llr = min(LLR_MAX, first[i][1] + second[j][1])
        if symbol not in best or llr < best[symbol][0]:
            best[symbol] = (llr, number)
    kept = sorted((llr, number, symbol) for symbol, (llr, number) in best.items())
    return [(symbol, llr) for llr, _, symbol in kept[:nm]]


def update_posterior(extrinsic, check):
    candidates = [(symbol, min(LLR_MAX, llr + lookup(check, symbol))) for symbol, llr in extrinsic]
    candidates += [(symbol, min(LLR_MAX, lookup(extrinsic, symbol) + llr)) for symbol, llr in check]
    best = {}
    for number, (symbol, llr) in enumerate(candidates):
        if symbol not in best or llr < best[symbol][0]:
            best[symbol] = (llr, number)
    kept = sorted((llr, number, symbol) for symbol, (llr, number) in best.items())[:len(extrinsic)]
    floor = kept[0][0]
    return [(symbol, llr - floor) for llr, _, symbol in kept]


def check_lane(first, coefficients, posteriors, checks, nm):
    """One degree-4 check, edges in slot order.

    Returns new posteriors, new check messages, changed flags and syndrome_ok.
    With first set the stored check messages are ignored and taken as zero.
    """
    if first:
        checks = [zero_message(nm)] * 4

    syndrome = 0
    for coefficient, posterior in zip(coefficients, posteriors):
        syndrome ^= MUL[coefficient][posterior[0][0]]

    extrinsic = [subtract(p, c) for p, c in zip(posteriors, checks)]
    weighted = [scale(v, h) for v, h in zip(extrinsic, coefficients)]

    e01 = ecn(weighted[0], weighted[1], nm)
    e23 = ecn(weighted[2], weighted[3], nm)
    outgoing = [
        ecn(weighted[1], e23, nm),
        ecn(weighted[0], e23, nm),
        ecn(e01, weighted[3], nm),
        ecn(e01, weighted[2], nm),
    ]

    new_checks = [scale(w, INV[h]) for w, h in zip(outgoing, coefficients)]
    new_posteriors = [update_posterior(v, c) for v, c in zip(extrinsic, new_checks)]
    changed = [new[0][0] != old[0][0] for new, old in zip(new_posteriors, posteriors)]
    return new_posteriors, new_checks, changed, syndrome == 0
