"""Ennis-LDPC reference model"""

import math
from dataclasses import dataclass

from .gf16 import MUL, invert, row_dot, row_from_symbols
from .messages import channel_message, check_lane, pack, zero_message
from .profiles import CIRCULANT, DEFAULT, check_edges, parity_matrix

COLUMNS = 8
SYMBOLS = COLUMNS * CIRCULANT
INFORMATION_SYMBOLS = SYMBOLS // 2
WORDS = 16
BEATS = 64
BEAT_LLRS = 32
LLR_SCALE = 4


# Symbol numbering

def information_symbol(index):
    """Codeword symbol of information symbol index (columns 0, 2, 4, 6)."""
    return CIRCULANT * 2 * (index // CIRCULANT) + index % CIRCULANT


def bank_order_symbol(index):
    """Codeword symbol carried by channel message index in bank order."""
    column = 2 * (index // 128) + (index // 4) % 2
    position = 4 * ((index // 8) % 16) + index % 4
    return CIRCULANT * column + position


def slot_symbols(edges, check):
    return [CIRCULANT * edge.column + (check + edge.shift) % CIRCULANT for edge in edges]


# Encoder

_parity_inverses = {}


def parity_inverse(profile):
    if profile.name not in _parity_inverses:
        _parity_inverses[profile.name] = invert(parity_matrix(profile.shifts, profile.coefficients))
    return _parity_inverses[profile.name]


def encode(information, profile=DEFAULT):
    """Systematic codeword, information on the even columns."""
    codeword = [0] * SYMBOLS
    for index, value in enumerate(information):
        codeword[information_symbol(index)] = value

    # sum the information part of every check
    syndrome = []
    for layer in range(4):
        for check in range(CIRCULANT):
            total = 0
            for symbol, coefficient in check_edges(profile.shifts, profile.coefficients, layer, check):
                total ^= MUL[coefficient][codeword[symbol]]
            syndrome.append(total)

    # solve for the parity on the odd columns
    syndrome_planes = row_from_symbols(syndrome)
    for index, row in enumerate(parity_inverse(profile)):
        column = 2 * (index // CIRCULANT) + 1
        codeword[CIRCULANT * column + index % CIRCULANT] = row_dot(row, syndrome_planes)
    return codeword


def failed_checks(codeword, profile=DEFAULT):
    failed = []
    for layer in range(4):
        for check in range(CIRCULANT):
            total = 0
            for symbol, coefficient in check_edges(profile.shifts, profile.coefficients, layer, check):
                total ^= MUL[coefficient][codeword[symbol]]
            if total:
                failed.append((layer, check))
    return failed


def codeword_bits(codeword):
    return [symbol >> bit & 1 for symbol in codeword for bit in range(4)]


# Channel

def transmit(codeword, ebn0_db, rng):
    """BPSK over AWGN at rate 1/2, quantised to 5-bit bit LLRs."""
    sigma = math.sqrt(1.0 / (2 * 0.5 * 10 ** (ebn0_db / 10)))
    llrs = []
    for bit in codeword_bits(codeword):
        # draw with Box-Muller on rng.random so the stream never depends on gauss()
        radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
        noise = radius * math.cos(2.0 * math.pi * rng.random())
        received = (1.0 - 2.0 * bit) + sigma * noise
        llrs.append(max(-16, min(15, math.floor(LLR_SCALE * received + 0.5))))
    return llrs


def noiseless_llrs(codeword):
    return [LLR_SCALE * (1 - 2 * bit) for bit in codeword_bits(codeword)]


def beats(llrs):
    """llr_data of the 64 beats of a codeword."""
    words = []
    for beat in range(BEATS):
        word = 0
        for j in range(BEAT_LLRS):
            word |= (llrs[BEAT_LLRS * beat + j] & 0x1F) << (5 * j)
        words.append(word)
    return words


def channel_messages(llrs, nm):
    return [channel_message(llrs[4 * n:4 * n + 4], nm) for n in range(SYMBOLS)]


def bank_order_words(messages):
    return [pack(messages[bank_order_symbol(i)]) for i in range(SYMBOLS)]


# Decoder

@dataclass
class DecodeResult:
    posteriors: list
    checks: list
    layers_run: int
    success: bool

    def decisions(self):
        return [posterior[0][0] for posterior in self.posteriors]

    def information(self):
        decisions = self.decisions()
        return [decisions[information_symbol(i)] for i in range(INFORMATION_SYMBOLS)]

    def output_words(self):
        return output_words(self.information())


def output_words(information):
    words = []
    for w in range(WORDS):
        word = 0
        for u in range(16):
            word |= information[16 * w + u] << (4 * u)
        words.append(word)
    return words


def decode(profile, channel, nm, early_stop=True, max_iterations=8, trace=None):
    """Sequential layered schedule on one codeword.

    channel holds the channel message of every symbol. trace, if given, is
    called for every check with (iteration, layer, check, first,
    coefficients, posteriors in, checks in, lane result).
    """
    posteriors = list(channel)
    checks = [[[zero_message(nm)] * CIRCULANT for _ in range(4)] for _ in range(4)]
    clean_count = 0
    layers_run = 0

    for iteration in range(max(1, max_iterations)):
        first = iteration == 0
        for layer, edges in enumerate(profile.layers):
            coefficients = [edge.coefficient for edge in edges]
            clean = True
            for check in range(CIRCULANT):
                symbols = slot_symbols(edges, check)
                posteriors_in = [posteriors[n] for n in symbols]
                checks_in = [checks[layer][slot][check] for slot in range(4)]
                result = check_lane(first, coefficients, posteriors_in, checks_in, nm)
                new_posteriors, new_checks, changed, syndrome_ok = result
                for slot, n in enumerate(symbols):
                    posteriors[n] = new_posteriors[slot]
                    checks[layer][slot][check] = new_checks[slot]
                if not syndrome_ok or any(changed):
                    clean = False
                if trace:
                    trace(iteration, layer, check, first, coefficients, posteriors_in, checks_in, result)

            layers_run += 1
            clean_count = clean_count + 1 if clean else 0
            if early_stop and clean_count == 4:
                return DecodeResult(posteriors, checks, layers_run, True)

    return DecodeResult(posteriors, checks, layers_run, clean_count >= 4)
