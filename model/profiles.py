"""Code profiles"""

import random
from dataclasses import dataclass

from .gf16 import invert

CIRCULANT = 64
LAYER_COLUMNS = ((0, 1, 2, 3), (4, 5, 6, 7), (0, 1, 4, 5), (2, 3, 6, 7))

# Shifts and coefficients, in LAYER_COLUMNS order

# Found by search_code(SEARCH_SEED). The search rejects any lift with a
# 4-cycle and any whose odd-column part is singular, because the encoder
# needs that part inverted.
SEARCH_SEED = 1
SHIFTS = ((17, 8, 32, 15), (63, 57, 60, 48), (26, 12, 62, 3), (49, 55, 0, 57))
COEFFICIENTS = ((5, 12, 13, 4), (10, 2, 15, 6), (1, 1, 1, 11), (9, 1, 15, 7))


def check_edges(shifts, coefficients, layer, check):
    """(symbol, coefficient) of every edge of a check, in base-matrix order."""
    edges = []
    for column, shift, coefficient in zip(LAYER_COLUMNS[layer], shifts[layer], coefficients[layer]):
        edges.append((CIRCULANT * column + (check + shift) % CIRCULANT, coefficient))
    return edges


def parity_matrix(shifts, coefficients):
    """Odd-column part of H, parity symbol 64 (c / 2) + v for column c."""
    matrix = []
    for layer in range(4):
        for check in range(CIRCULANT):
            row = [0] * (4 * CIRCULANT)
            for symbol, coefficient in check_edges(shifts, coefficients, layer, check):
                column, position = divmod(symbol, CIRCULANT)
                if column % 2:
                    row[CIRCULANT * (column // 2) + position] = coefficient
            matrix.append(row)
    return matrix


def has_four_cycle(shifts):
    for first in range(4):
        for second in range(first + 1, 4):
            shared = [c for c in LAYER_COLUMNS[first] if c in LAYER_COLUMNS[second]]
            for a in range(len(shared)):
                for b in range(a + 1, len(shared)):
                    ia = LAYER_COLUMNS[first].index(shared[a])
                    ib = LAYER_COLUMNS[first].index(shared[b])
                    ja = LAYER_COLUMNS[second].index(shared[a])
                    jb = LAYER_COLUMNS[second].index(shared[b])
                    loop = shifts[first][ia] - shifts[first][ib] + shifts[second][jb] - shifts[second][ja]
                    if loop % CIRCULANT == 0:
                        return True
    return False


def search_code(seed, tie=None, four_cycles=False):
    """tie, if given, adjusts the drawn shifts in place before the tests."""
    rng = random.Random(seed)
    while True:
        shifts = [[rng.randrange(CIRCULANT) for _ in columns] for columns in LAYER_COLUMNS]
        coefficients = [[rng.randrange(1, 16) for _ in columns] for columns in LAYER_COLUMNS]
        if tie:
            tie(shifts)
        if has_four_cycle(shifts) and not four_cycles:
            continue
        if invert(parity_matrix(shifts, coefficients)) is None:
            continue
        return shifts, coefficients


# Profiles

@dataclass(frozen=True)
class Edge:
    column: int
    shift: int
    coefficient: int
    q: int


@dataclass(frozen=True)
class Profile:
    name: str
    layers: tuple
    gap: int
    shifts: tuple
    coefficients: tuple

    def table_values(self):
        """TABLE register values, entry 4 * layer + slot."""
        values = []
        for edges in self.layers:
            for edge in edges:
                values.append(edge.column | edge.shift << 3 | edge.coefficient << 9 | edge.q << 13)
        return values


def make_profile(name, slot_columns, gap, shifts=SHIFTS, coefficients=COEFFICIENTS):
    layers = []
    for layer, order in enumerate(slot_columns):
        assert sorted(order) == sorted(LAYER_COLUMNS[layer])
        edges = []
        for column in order:
            index = LAYER_COLUMNS[layer].index(column)
            same_parity = [c for c in order if c % 2 == column % 2]
            edges.append(Edge(column, shifts[layer][index], coefficients[layer][index],
                              same_parity.index(column)))
        layers.append(tuple(edges))
    return Profile(name, tuple(layers), gap, tuple(map(tuple, shifts)), tuple(map(tuple, coefficients)))


# Default slot order

# Layer 1 writes 4 and 5 first and layer 2 reads them last, and layer 3
# writes 2 and 3 first for layer 0 of the next iteration to read last. The
# columns passed on are then the first writes to drain, so the layer changes
# rarely wait.
DEFAULT = make_profile("default", ((0, 1, 2, 3), (4, 5, 6, 7), (0, 1, 4, 5), (2, 3, 6, 7)), 5)

# Stress code

# The second code profile has its own lift. Layer 2 reads columns 4 and 5 at
# the layer-1 shift minus 4, so its first group reads the positions that
# layer 1 wrote in its last group, while those writes are still in the spill
# registers: the reads are served by the bypass. Tying both shared columns
# closes a 4-cycle through layers 1 and 2, which costs decoding strength; the
# profile exists to load the bank ports, not to be used on air. With gap 3 a
# group takes 7 cycles, its four writes cannot fit in the gap, and writes
# meet reads in long runs and spill.
# Found by search_code(STRESS_SEED, tie_stress, four_cycles=True).
STRESS_SEED = 2


def tie_stress(shifts):
    for column in (4, 5):
        shifts[2][LAYER_COLUMNS[2].index(column)] = (shifts[1][LAYER_COLUMNS[1].index(column)] - 4) % CIRCULANT


STRESS_SHIFTS = ((7, 11, 10, 46), (21, 39, 32, 27), (4, 20, 17, 35), (47, 56, 34, 4))
STRESS_COEFFICIENTS = ((14, 1, 6, 8), (15, 6, 15, 7), (7, 15, 15, 9), (3, 9, 3, 4))
STRESS = make_profile("stress", ((3, 2, 1, 0), (5, 7, 4, 6), (5, 1, 4, 0), (7, 6, 3, 2)), 3,
                      STRESS_SHIFTS, STRESS_COEFFICIENTS)

PROFILES = {profile.name: profile for profile in (DEFAULT, STRESS)}
