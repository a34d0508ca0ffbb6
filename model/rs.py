"""RS(248,232) over GF(2^8): systematic encoder and a reference decoder."""

from model import gf256

N = 248
K = 232
PARITY = N - K
T = PARITY // 2


def _generator():
    # lowest degree first, roots alpha^0 .. alpha^15
    poly = [1]
    for i in range(PARITY):
        poly = gf256.poly_mul(poly, [gf256.alpha_power(i), 1])
    return poly


GENERATOR = _generator()


def encode(data):
    """232 data bytes -> 248-byte codeword, byte 0 first on the line (coefficient of x^247)."""
    if len(data) != K:
        raise ValueError("RS encoder needs %d bytes, got %d" % (K, len(data)))
    # long division of data(x) * x^16 by the monic generator, highest degree first
    remainder = [0] * PARITY
    top = GENERATOR[::-1][1:]
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(PARITY):
                remainder[i] ^= gf256.mul(feedback, top[i])
    return bytes(data) + bytes(remainder)


def syndromes(codeword):
    result = []
    for j in range(PARITY):
        x = gf256.alpha_power(j)
        value = 0
        for byte in codeword:
            value = gf256.mul(value, x) ^ byte
        result.append(value)
    return result


def berlekamp_massey(syndrome):
    """Shortest LFSR for the syndromes: (locator lowest degree first, length L)."""
    locator = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(PARITY):
        discrepancy = syndrome[n]
        for i in range(1, length + 1):
            discrepancy ^= gf256.mul(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf256.div(discrepancy, previous_discrepancy)
        update = list(locator)
        for i in range(PARITY + 1 - shift):
            update[i + shift] ^= gf256.mul(scale, previous[i])
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = update
    return locator, length


class DecodeResult:
    def __init__(self, data, corrected, uncorrectable, errors):
        self.codeword = corrected
        self.data = data
        self.uncorrectable = uncorrectable
        self.errors = errors


def decode(received):
    """Correct up to 8 byte errors. An uncorrectable word comes back unchanged."""
    received = bytes(received)
    syndrome = syndromes(received)
    if not any(syndrome):
        return DecodeResult(received[:K], received, False, 0)

    locator, length = berlekamp_massey(syndrome)
    degree = max(i for i, c in enumerate(locator) if c)
    if length > T or degree != length:
        return DecodeResult(received[:K], received, True, 0)

    # Chien search over the 248 valid positions (position p is the coefficient of x^p)
    positions = []
    for p in range(N):
        if gf256.poly_eval(locator, gf256.alpha_power(-p)) == 0:
            positions.append(p)
    if len(positions) != degree:
        return DecodeResult(received[:K], received, True, 0)

    # Forney with first consecutive root alpha^0
    evaluator = gf256.poly_mul(syndrome, locator)[:PARITY]
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    corrected = bytearray(received)
    for p in positions:
        x_inverse = gf256.alpha_power(-p)
        numerator = gf256.mul(gf256.alpha_power(p), gf256.poly_eval(evaluator, x_inverse))
        denominator = gf256.poly_eval(derivative, x_inverse)
        corrected[N - 1 - p] ^= gf256.div(numerator, denominator)
    corrected = bytes(corrected)
    return DecodeResult(corrected[:K], corrected, False, len(positions))
