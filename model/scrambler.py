"""Upstream scrambler x^58 + x^39 + 1, additive, preset per burst from the grant."""

MASK = (1 << 58) - 1


def preset(onu_id, alloc_id, start_time, seed):
    return ((onu_id & 0x3FF) << 48) | ((alloc_id & 0x3FFF) << 34) | ((start_time & 0x3FFF) << 20) \
        | (0x5A << 12) | (seed & 0xFFF)


def keystream_bits(state, count):
    """Reference form, one bit a step: key = S[57], S = {S[56:0], S[57]^S[38]}."""
    bits = []
    for _ in range(count):
        key = (state >> 57) & 1
        bits.append(key)
        state = ((state << 1) | (key ^ ((state >> 38) & 1))) & MASK
    return bits, state


def keystream(state, length):
    """Keystream bytes, 32 bits a step.

    Stepping 32 bits at once is exact because the feedback taps are 19 apart and every tap used
    within the 32 steps still holds a bit of the starting state.
    """
    out = bytearray()
    while len(out) < length:
        key = state >> 26
        feedback = key ^ ((state >> 7) & 0xFFFFFFFF)
        state = ((state << 32) | feedback) & MASK
        out += key.to_bytes(4, "big")
    return bytes(out[:length])


def scramble(data, state):
    key = keystream(state, len(data))
    return bytes(a ^ b for a, b in zip(data, key))
