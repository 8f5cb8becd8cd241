"""GF(2^8) arithmetic with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D)."""

POLY = 0x11D

EXP = [0] * 512
LOG = [0] * 256

_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("0 has no inverse in GF(2^8)")
    return EXP[255 - LOG[a]]


def div(a, b):
    return mul(a, inv(b))


def mul_slow(a, b):
    """Shift-and-add product, kept as an independent check of the tables."""
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= POLY
    return product


MUL_TABLE = [[mul(a, b) for b in range(256)] for a in range(256)]


def mat_mul(a, b):
    rows = len(a)
    inner = len(b)
    cols = len(b[0])
    out = [[0] * cols for _ in range(rows)]
    for i in range(rows):
        row = out[i]
        for k in range(inner):
            coef = a[i][k]
            if coef == 0:
                continue
            table = MUL_TABLE[coef]
            other = b[k]
            for j in range(cols):
                row[j] ^= table[other[j]]
    return out


def mat_inv(matrix):
    """Gauss-Jordan inverse of a square matrix; raises ValueError if singular."""
    size = len(matrix)
    work = [list(row) + [1 if i == j else 0 for j in range(size)] for i, row in enumerate(matrix)]
    for col in range(size):
        pivot = next((r for r in range(col, size) if work[r][col]), None)
        if pivot is None:
            raise ValueError("matrix is singular")
        work[col], work[pivot] = work[pivot], work[col]
        scale = inv(work[col][col])
        work[col] = [mul(scale, v) for v in work[col]]
        for r in range(size):
            if r != col and work[r][col]:
                factor = work[r][col]
                table = MUL_TABLE[factor]
                work[r] = [v ^ table[p] for v, p in zip(work[r], work[col])]
    return [row[size:] for row in work]
