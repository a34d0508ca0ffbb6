"""Header error control, DBRu CRC-8 and BIP-32."""

HEC_POLY = 0x1539  # x^12+x^10+x^8+x^5+x^4+x^3+1
CRC_POLY = 0x107   # x^8+x^2+x+1


def hec(data, width):
    """13-bit HEC of a width-bit field: BCH remainder in [12:1], even parity in [0]."""
    remainder = data << 12
    for bit in range(width + 11, 11, -1):
        if remainder & (1 << bit):
            remainder ^= HEC_POLY << (bit - 12)
    parity = (bin(data).count("1") + bin(remainder).count("1")) & 1
    return (remainder << 1) | parity


def hec_ok(word, width):
    return hec(word >> 13, width) == word & 0x1FFF


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLY) if crc & 0x80 else crc << 1
    return crc & 0xFF


def bip32(data):
    value = 0
    for i in range(0, len(data), 4):
        value ^= int.from_bytes(data[i:i + 4], "big")
    return value
