"""SerDes line words of a burst: preamble, delimiter at a bit offset, data, fill and guard."""

DELIMITER = 0xB2C50FA1
PREAMBLE = 0xAAAAAAAA


def encode(data, offset, preamble_words=3, guard_words=2):
    """Strobe-high words of one burst, first line bit at [31] of the first word."""
    stream = 0
    for _ in range(preamble_words):
        stream = (stream << 32) | PREAMBLE
    if offset:
        stream = (stream << offset) | (PREAMBLE >> (32 - offset))
    stream = (stream << 32) | DELIMITER
    stream = (stream << (8 * len(data))) | int.from_bytes(data, "big")
    bits = 32 * preamble_words + offset + 32 + 8 * len(data)

    # fill and guard keep the alternating pattern of the preamble
    fill = (-bits) % 32
    if fill:
        stream = (stream << fill) | (PREAMBLE & ((1 << fill) - 1))
        bits += fill
    for _ in range(guard_words):
        stream = (stream << 32) | PREAMBLE
        bits += 32

    count = bits // 32
    return [(stream >> (32 * (count - 1 - i))) & 0xFFFFFFFF for i in range(count)]


def _bit_string(words):
    return "".join(format(word, "032b") for word in words)


def find_delimiter(words):
    """Bit position of the first delimiter in the strobe-high words, or None."""
    position = _bit_string(words).find(format(DELIMITER, "032b"))
    return None if position < 0 else position


def burst_bits(words, position):
    """Bytes after the delimiter as the front end packs them, the last partial word padded with 0."""
    bits = _bit_string(words)[position + 32:]
    bits += "0" * ((-len(bits)) % 64)
    if not bits:
        return b""
    return int(bits, 2).to_bytes(len(bits) // 8, "big")
