"""CRC-32C (Castagnoli): reflected polynomial 0x82F63B78, init and final XOR 0xFFFFFFFF."""

POLY_REFLECTED = 0x82F63B78

TABLE = []
for _byte in range(256):
    _crc = _byte
    for _ in range(8):
        _crc = (_crc >> 1) ^ (POLY_REFLECTED if _crc & 1 else 0)
    TABLE.append(_crc)


def crc32c(data, crc=0):
    crc ^= 0xFFFFFFFF
    for byte in data:
        crc = TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def segment_crc(words):
    """CRC of one 256-byte segment given as eight 32-byte words (byte i of word w is segment byte 32w+i)."""
    return crc32c(b"".join(words))
