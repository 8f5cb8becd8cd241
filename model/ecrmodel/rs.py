"""Reed-Solomon RS(16,12) over GF(2^8) with Cauchy parity rows.

Shards 0..11 are data and 12..15 parity. Parity shard 12 + j is, byte by byte,

    parity[j] = XOR over i of C[j][i] * data[i],  C[j][i] = 1 / ((12 + j) XOR i)

for j = 0..3 and i = 0..11, with the inverse and product in GF(2^8), polynomial 0x11D.
This is a Cauchy matrix with x_j = 12 + j and y_i = i, so each parity row is indexed by its
own shard number. The x and y values are
16 distinct field elements, so every square submatrix of C is nonsingular and the
generator [I; C] is MDS: any 12 of the 16 shards give back the data.

Decode matrix for an erasure mask (bit s set = shard s erased, at most four shards):
columns are the 12 lowest-numbered shards that are not erased, ascending (survivor
positions 0..11); rows are the erased data shards, ascending (at most four, unused rows
zero). Row r gives erased data shard d_r = XOR over p of coef[r][p] * survivor[p]. In the
384-bit entry (job_coef, MTX_COEF) byte (r, p) sits at bits [8(12r+p)+7 : 8(12r+p)].
"""

from . import gf

DATA_SHARDS = 12
PARITY_SHARDS = 4
SHARDS = 16
MAX_ERASURES = 4
ROWS = 4
ENTRY_BITS = 384


def cauchy_coefficient(j, i):
    return gf.inv((DATA_SHARDS + j) ^ i)


CAUCHY = [[cauchy_coefficient(j, i) for i in range(DATA_SHARDS)] for j in range(PARITY_SHARDS)]

GENERATOR = [[1 if c == r else 0 for c in range(DATA_SHARDS)] for r in range(DATA_SHARDS)] + CAUCHY


def encode(data):
    """data: 12 equal-length byte strings. Returns the 16 shards."""
    if len(data) != DATA_SHARDS:
        raise ValueError("need 12 data shards")
    length = len(data[0])
    if any(len(d) != length for d in data):
        raise ValueError("data shards differ in length")
    parity = []
    for j in range(PARITY_SHARDS):
        out = bytearray(length)
        for i in range(DATA_SHARDS):
            table = gf.MUL_TABLE[CAUCHY[j][i]]
            shard = data[i]
            for n in range(length):
                out[n] ^= table[shard[n]]
        parity.append(bytes(out))
    return [bytes(d) for d in data] + parity


def erased_shards(mask):
    return [s for s in range(SHARDS) if mask >> s & 1]


def check_mask(mask):
    if not 0 <= mask < 1 << SHARDS:
        raise ValueError("mask must be 16 bits")
    if len(erased_shards(mask)) > MAX_ERASURES:
        raise ValueError("more than four erasures cannot be decoded")


def survivors(mask):
    """The 12 lowest-numbered shards not in the mask, ascending."""
    check_mask(mask)
    return [s for s in range(SHARDS) if not mask >> s & 1][:DATA_SHARDS]


def erased_data(mask):
    return [s for s in erased_shards(mask) if s < DATA_SHARDS]


def decode_matrix(mask):
    """4 x 12 coefficient rows for the mask; rows past the erased data shards are zero."""
    columns = survivors(mask)
    inverse = gf.mat_inv([GENERATOR[s] for s in columns])
    rows = [list(inverse[d]) for d in erased_data(mask)]
    while len(rows) < ROWS:
        rows.append([0] * DATA_SHARDS)
    return rows


def pack_entry(rows):
    """384-bit integer with byte (r, p) at bits [8(12r+p)+7 : 8(12r+p)]."""
    value = 0
    for r in range(ROWS):
        for p in range(DATA_SHARDS):
            value |= rows[r][p] << (8 * (DATA_SHARDS * r + p))
    return value


def unpack_entry(value):
    return [[value >> (8 * (DATA_SHARDS * r + p)) & 0xFF for p in range(DATA_SHARDS)] for r in range(ROWS)]


def entry_words(value):
    """The twelve 32-bit MTX_COEF words of an entry (word i holds bytes 4i..4i+3)."""
    return [value >> (32 * i) & 0xFFFFFFFF for i in range(ENTRY_BITS // 32)]


def apply_rows(rows, survivor_data, count=None):
    """Rebuild rows from survivor byte strings (position order). count limits the rows used."""
    length = len(survivor_data[0])
    used = rows if count is None else rows[:count]
    out = []
    for row in used:
        acc = bytearray(length)
        for p, coef in enumerate(row):
            if coef == 0:
                continue
            table = gf.MUL_TABLE[coef]
            shard = survivor_data[p]
            for n in range(length):
                acc[n] ^= table[shard[n]]
        out.append(bytes(acc))
    return out


def decode(shards, mask):
    """shards: list of 16 byte strings or None. Returns the erased data shards by number."""
    rows = decode_matrix(mask)
    columns = survivors(mask)
    if any(shards[s] is None for s in columns):
        raise ValueError("a survivor is missing")
    rebuilt = apply_rows(rows, [shards[s] for s in columns], len(erased_data(mask)))
    return dict(zip(erased_data(mask), rebuilt))
