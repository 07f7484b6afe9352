"""GF(16) arithmetic and linear algebra"""

POLYNOMIAL = 0x13


def _multiply_slow(a, b):
    product = 0
    for bit in range(4):
        if b >> bit & 1:
            product ^= a << bit
    for bit in (6, 5, 4):
        if product >> bit & 1:
            product ^= POLYNOMIAL << (bit - 4)
    return product


MUL = [[_multiply_slow(a, b) for b in range(16)] for a in range(16)]
INV = [0] + [next(b for b in range(1, 16) if MUL[a][b] == 1) for a in range(1, 16)]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("GF(16) inverse of 0")
    return INV[a]


# Bit-sliced rows

# A row of n symbols is held as four Python ints, plane t holding bit t of
# every symbol, so one row operation costs a handful of big-int XORs.

def row_from_symbols(symbols):
    planes = [0, 0, 0, 0]
    for index, value in enumerate(symbols):
        for bit in range(4):
            if value >> bit & 1:
                planes[bit] |= 1 << index
    return planes


def row_symbol(planes, index):
    return (planes[0] >> index & 1) | (planes[1] >> index & 1) << 1 \
        | (planes[2] >> index & 1) << 2 | (planes[3] >> index & 1) << 3


def row_scale(planes, factor):
    scaled = [0, 0, 0, 0]
    for source in range(4):
        image = MUL[factor][1 << source]
        for bit in range(4):
            if image >> bit & 1:
                scaled[bit] ^= planes[source]
    return scaled


def row_dot(planes, vector_planes):
    """Inner product of two bit-sliced rows."""
    total = 0
    for a in range(4):
        for b in range(4):
            if (planes[a] & vector_planes[b]).bit_count() & 1:
                total ^= MUL[1 << a][1 << b]
    return total


# Gauss-Jordan elimination

def invert(matrix):
    """Inverse of a square matrix (list of symbol rows), or None if singular.

    The result is a list of bit-sliced rows.
    """
    size = len(matrix)
    rows = []
    for index, symbols in enumerate(matrix):
        planes = row_from_symbols(symbols)
        planes[0] |= 1 << (size + index)
        rows.append(planes)

    for column in range(size):
        pivot = next((r for r in range(column, size) if row_symbol(rows[r], column)), None)
        if pivot is None:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        rows[column] = row_scale(rows[column], INV[row_symbol(rows[column], column)])
        for r in range(size):
            if r == column:
                continue
            value = row_symbol(rows[r], column)
            if value:
                update = row_scale(rows[column], value)
                rows[r] = [rows[r][bit] ^ update[bit] for bit in range(4)]

    return [[planes[bit] >> size for bit in range(4)] for planes in rows]
