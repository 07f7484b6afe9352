#!/usr/bin/env python3
"""Test vector generator"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import ldpc_model as model  # noqa: E402
from model.messages import LLR_MAX, check_lane, pack, zero_message  # noqa: E402
from model.profiles import (  # noqa: E402
    CIRCULANT, LAYER_COLUMNS, PROFILES, Edge, Profile, make_profile, search_code,
)

# Chain profile

# In the default order only layers 1 and 2, and 3 and 0, share columns, so
# the reads of columns 0, 1, 6 and 7 never wait for posteriors. This profile
# has its own lift and runs its layers in the order 0, 2, 1, 3, so that every
# layer change passes two columns on, and each layer first reads a column that
# the layer before writes in one of its last two slots. Layer 3 (the last in
# that order) reads column 6 at the layer-1 shift minus 4: its first group
# reads the positions that the last group of layer 1 has just written. The
# gap of 2 must act as 3.
CHAIN_SEED = 3
CHAIN_SLOTS = ((3, 2, 1, 0), (5, 4, 7, 6), (1, 0, 5, 4), (6, 7, 3, 2))
CHAIN_ORDER = (0, 2, 1, 3)
CHAIN_GAP = 2


def tie_chain(shifts):
    tied = LAYER_COLUMNS[3].index(6)
    shifts[3][tied] = (shifts[1][LAYER_COLUMNS[1].index(6)] - 4) % CIRCULANT


def chain_profile():
    shifts, coefficients = search_code(CHAIN_SEED, tie_chain)
    lift = make_profile("chain", CHAIN_SLOTS, CHAIN_GAP, shifts, coefficients)
    layers = tuple(lift.layers[layer] for layer in CHAIN_ORDER)
    return Profile(lift.name, layers, lift.gap, lift.shifts, lift.coefficients)


# Twin profile

# Layer 0 of the default code reads column 1 twice in a row at the same shift,
# with another coefficient the second time, and leaves column 3 out. Both reads
# of a group take the same posterior words of banks 4 to 7 before either write
# returns, and the later slot's write lands last, as in the sequential model.
# The repeated reads show a bank that writes when it should only read.
def twin_profile():
    base = PROFILES["default"]
    first = base.layers[0][1]
    twin = Edge(first.column, first.shift, base.layers[0][3].coefficient, 1)
    layer = (base.layers[0][0], first, twin, base.layers[0][2])
    return Profile("twin", (layer,) + base.layers[1:], base.gap, base.shifts, base.coefficients)


# Codeword sets

# Each run is (codewords, Eb/N0 in dB, seed, LLR gain). The noise levels were
# picked with the model: at 4.5 dB most words decode in two to four
# iterations, and at 2.0 dB no word decodes. A gain of 3 stands for a
# demapper that scales its LLRs three times higher, so that most of them clip
# at 15 and the messages grow until their sums saturate at 63.
#
# The margin words sit at the decoding threshold. The first four were picked
# from single-word seeds because a layer of them has a zero syndrome on every
# check and still changes a symbol, so the changed-symbol part of the clean
# rule decides when they stop or whether they fail. The last four fail with
# strong LLRs, and their output after eight iterations follows small changes
# in any message.
SETS = (
    ("default_es", "default", True, 8, ((16, 4.5, 101, 1),)),
    ("default_noes", "default", False, 8, ((16, 4.5, 202, 1),)),
    ("default_fail", "default", True, 8, ((2, 2.0, 303, 1), (1, 6.0, 304, 1), (2, 2.0, 305, 1))),
    ("stress_es", "stress", True, 8, ((8, 4.5, 404, 1),)),
    ("margin_es", "default", True, 8, ((1, 3.5, 1010, 1), (1, 3.5, 1014, 1), (1, 3.0, 3014, 1),
                                        (1, 3.5, 1056, 1), (1, 2.0, 4004, 3), (1, 2.0, 4009, 3),
                                        (1, 2.0, 4008, 3), (1, 2.0, 4011, 3))),
    ("strong_noes", "default", False, 8, ((1, 4.0, 4301, 3), (1, 4.0, 4305, 3))),
    ("chain_es", "chain", True, 8, ((2, 4.5, 606, 1), (1, 2.0, 607, 1))),
    ("twin_noes", "twin", False, 8, ((2, 4.5, 707, 1),)),
    ("pause_es", "default", True, 4, ((1, 3.0, 10304, 1), (1, 3.5, 10598, 1), (1, 4.0, 11097, 1),
                                      (1, 4.0, 13296, 1))),
    ("pause_long_es", "default", True, 8, ((1, 3.0, 10157, 1), (1, 3.5, 10462, 1), (1, 4.0, 12046, 1))),
    ("pause_stress_es", "stress", True, 4, ((1, 4.5, 11699, 1), (1, 4.5, 10045, 1), (1, 4.5, 10010, 1))),
)

# Pause words

# A pause is a layer read with three clean layers counted before it that is
# not clean itself, so the count restarts and the word goes on. A sequencer
# that waits at that layer boundary for the layer's writes adds about 20
# cycles to the iteration, which matters most in the last one, the longest.
# The words were picked from single-word seeds with the model: at 3.0 to
# 4.0 dB about one default word in 600 meets a pause in the last of four
# iterations, and one in 3000 meets it at layer 0. pause_es meets it at
# layer 0 of the last of four iterations, so every word fails after three
# more layers. pause_long_es meets it before the last of eight iterations,
# and pause_stress_es in the last of four iterations of the stress table.
PAUSE_RULES = {
    "pause_es": lambda pause, iterations: pause == (iterations - 1, 0),
    "pause_long_es": lambda pause, iterations: pause[0] < iterations - 1,
    "pause_stress_es": lambda pause, iterations: pause[0] == iterations - 1 and pause[1] < 3,
}

MARGIN_THRESHOLD_WORDS = 4

LANE_SEED = 505
LANE_FIRST_REAL = 70
LANE_LATER_REAL = 150
LANE_RANDOM = 80


def write_lines(path, header, lines):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for line in lines:
            handle.write(line + "\n")


def hex64(value):
    return "%016x" % value


# Tables

def table_lines(profile):
    lines = ["%04x" % value for value in profile.table_values()]
    lines.append("%x" % profile.gap)
    return lines


# Codeword sets

def run_set(name, profile, early_stop, max_iterations, runs, nm, trace_factory=None):
    records = []
    for count, ebn0_db, seed, gain in runs:
        rng = random.Random(seed)
        for _ in range(count):
            information = [rng.randrange(16) for _ in range(model.INFORMATION_SYMBOLS)]
            codeword = model.encode(information, profile)
            llrs = [max(-16, min(15, gain * llr)) for llr in model.transmit(codeword, ebn0_db, rng)]
            channel = model.channel_messages(llrs, nm)
            trace = None
            if trace_factory:
                trace = trace_factory(records[-1]["result"] if records else None)
            result = model.decode(profile, channel, nm, early_stop, max_iterations, trace)
            decoded = result.information()
            errors = sum(bin(a ^ b).count("1") for a, b in zip(decoded, information))
            records.append({
                "ebn0_db": ebn0_db,
                "llrs": llrs,
                "channel": channel,
                "result": result,
                "bit_errors": errors,
            })
            print("  %s %2d: %4.1f dB, %2d layers, %s, %d bit errors" % (
                name, len(records) - 1, ebn0_db, result.layers_run,
                "ok" if result.success else "FAIL", errors))
    return records


def write_set(directory, header, name, records, pauses=None):
    llr_lines = []
    out_lines = []
    channel_lines = []
    info_lines = ["# codeword ebn0_db layers_run success bit_errors"]
    if pauses:
        info_lines = ["# pauses: iteration.layer, both from 0, of each layer read with three clean",
                      "# layers counted that is not clean itself",
                      info_lines[0] + " pauses"]
    for index, record in enumerate(records):
        result = record["result"]
        llr_lines += ["%040x" % beat for beat in model.beats(record["llrs"])]
        out_lines += [hex64(word) for word in result.output_words()]
        out_lines.append(hex64(0 if result.success else 1))
        channel_lines += [hex64(word) for word in model.bank_order_words(record["channel"])]
        line = "%d %.1f %d %d %d" % (
            index, record["ebn0_db"], result.layers_run, int(result.success), record["bit_errors"])
        if pauses:
            line += " " + (",".join("%d.%d" % pause for pause in pauses(index)) or "-")
        info_lines.append(line)

    write_lines(os.path.join(directory, name + "_llr.hex"), header, llr_lines)
    write_lines(os.path.join(directory, name + "_out.hex"), header, out_lines)
    write_lines(os.path.join(directory, name + "_ch.hex"), header, channel_lines)
    write_lines(os.path.join(directory, name + "_info.txt"), header.replace("//", "#", 1), info_lines)


# Lane vectors

def lane_case_lines(first, coefficients, posteriors, checks, nm):
    new_posteriors, new_checks, changed, syndrome_ok = check_lane(first, coefficients, posteriors, checks, nm)
    flags = sum(1 << e for e in range(4) if changed[e]) | int(syndrome_ok) << 4
    lines = [hex64(int(first))]
    lines += [hex64(h) for h in coefficients]
    lines += [hex64(pack(m)) for m in posteriors + checks + new_posteriors + new_checks]
    lines.append(hex64(flags))
    return lines


def random_message(rng, nm):
    symbols = rng.sample(range(16), nm)
    style = rng.randrange(3)
    if style == 0:
        llrs = sorted(rng.randrange(LLR_MAX + 1) for _ in range(nm - 1))
    elif style == 1:
        # draw from few values to get long runs of equal LLRs
        llrs = sorted(rng.choice((1, 2, 5, 9)) for _ in range(nm - 1))
    else:
        llrs = sorted(rng.randrange(40, LLR_MAX + 1) for _ in range(nm - 1))
    return list(zip(symbols, [0] + llrs))


def lane_vectors(pools, nm):
    rng = random.Random(LANE_SEED)
    cases = []

    # draw real checks, half of them with a syndrome or a change
    for (busy, quiet), total in ((pools[True], LANE_FIRST_REAL), (pools[False], LANE_LATER_REAL)):
        take_busy = min(len(busy), total // 2)
        chosen = rng.sample(busy, take_busy) + rng.sample(quiet, min(len(quiet), total - take_busy))
        cases += chosen

    # add random valid lists
    while len(cases) < LANE_FIRST_REAL + LANE_LATER_REAL + LANE_RANDOM:
        first = len(cases) % 2 == 0
        coefficients = [rng.randrange(1, 16) for _ in range(4)]
        posteriors = [random_message(rng, nm) for _ in range(4)]
        checks = [random_message(rng, nm) for _ in range(4)]
        cases.append((first, coefficients, posteriors, checks))

    rng.shuffle(cases)
    lines = []
    for case in cases:
        lines += lane_case_lines(*case, nm)
    return cases, lines


def collect_lane_pools(nm):
    """Trace factory that sorts the checks of each codeword into pools.

    Iteration 0 reads the check messages left by the previous codeword. The
    lane must ignore them, so they are kept in the vectors as read.
    """
    pools = {True: ([], []), False: ([], [])}

    def factory(previous):
        stale = previous.checks if previous else None

        def trace(iteration, layer, check, first, coefficients, posteriors, checks, result):
            if first:
                checks = [stale[layer][slot][check] if stale else zero_message(nm) for slot in range(4)]
            busy = not result[3] or any(result[2])
            pools[first][0 if busy else 1].append((first, coefficients, posteriors, checks))

        return trace

    return pools, factory


def collect_silent_changes():
    """Trace factory that counts, for each codeword, the layers with a zero
    syndrome on every check and at least one changed symbol."""
    counts = []

    def factory(previous):
        layers = {}
        counts.append(layers)

        def trace(iteration, layer, check, first, coefficients, posteriors, checks, result):
            syndromes_zero, changed = layers.get((iteration, layer), (True, False))
            layers[(iteration, layer)] = (syndromes_zero and result[3], changed or any(result[2]))

        return trace

    def silent(index):
        return sum(1 for zero, changed in counts[index].values() if zero and changed)

    return silent, factory


def collect_pauses():
    """Trace factory that finds, for each codeword, the layers read with
    three clean layers counted that are not clean themselves."""
    words = []

    def factory(previous):
        layers = {}
        words.append(layers)

        def trace(iteration, layer, check, first, coefficients, posteriors, checks, result):
            _, _, changed, syndrome_ok = result
            layers[(iteration, layer)] = layers.get((iteration, layer), True) and syndrome_ok and not any(changed)

        return trace

    def pauses(index):
        found = []
        count = 0
        for key in sorted(words[index]):
            clean = words[index][key]
            if count == 3 and not clean:
                found.append(key)
            count = count + 1 if clean else 0
        return found

    return pauses, factory


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nm", type=int, default=5, choices=(4, 5, 6))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    nm = arguments.nm
    os.makedirs(arguments.out, exist_ok=True)
    header = "// generated by scripts/gen_cases.py --nm %d" % nm

    print("writing tables")
    profiles = dict(PROFILES, chain=chain_profile(), twin=twin_profile())
    for name in ("default", "stress", "chain", "twin"):
        write_lines(os.path.join(arguments.out, "table_%s.hex" % name), header, table_lines(profiles[name]))

    problems = []
    for name, profile_name, early_stop, max_iterations, runs in SETS:
        print("decoding %s" % name)
        factory = None
        if name == "default_es":
            pools, factory = collect_lane_pools(nm)
        if name == "margin_es":
            silent, factory = collect_silent_changes()
        pauses = None
        if name in PAUSE_RULES:
            pauses, factory = collect_pauses()
        records = run_set(name, profiles[profile_name], early_stop, max_iterations, runs, nm, factory)
        write_set(arguments.out, header, name, records, pauses)

        if pauses:
            for index, record in enumerate(records):
                found = pauses(index)
                print("  %s %d: pauses at %s" % (name, index, ", ".join(
                    "iteration %d layer %d" % pause for pause in found) or "none"))
                if not any(PAUSE_RULES[name](pause, max_iterations) for pause in found):
                    problems.append("%s %d meets no pause of its kind" % (name, index))
                if name == "pause_es" and record["result"].success:
                    problems.append("pause_es %d decodes, expected a failure" % index)

        if name == "default_es":
            cases, lines = lane_vectors(pools, nm)
            write_lines(os.path.join(arguments.out, "lane_vectors.hex"), header, lines)
            print("wrote %d lane cases, %d with in_first, from pools of %s checks" % (
                len(cases), sum(1 for case in cases if case[0]),
                ", ".join(str(len(pool)) for key in (True, False) for pool in pools[key])))

        if name == "default_fail":
            outcomes = [record["result"].success for record in records]
            if outcomes != [False, False, True, False, False]:
                problems.append("default_fail outcomes %s, expected fail, fail, success, fail, fail" % outcomes)

        if name == "margin_es":
            for index in range(len(records)):
                threshold = index < MARGIN_THRESHOLD_WORDS
                print("  margin_es %d: %d layers with zero syndromes and a changed symbol" % (index, silent(index)))
                if threshold and silent(index) == 0:
                    problems.append("margin_es %d has no layer with zero syndromes and a changed symbol" % index)
                if not threshold and records[index]["result"].success:
                    problems.append("margin_es %d decodes, expected a failure" % index)

    for problem in problems:
        print("ERROR: " + problem)
    print("done" if not problems else "done with %d errors" % len(problems))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
