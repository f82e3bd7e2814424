"""RS(255,239) encoder and decoder."""

from dataclasses import dataclass, field

from . import gf

N = 255
K = 239
PARITY = N - K
T = PARITY // 2
FIRST_ROOT = 0
WORDS_IN = 80
WORDS_OUT = 85


def _generator():
    poly = [1]
    for i in range(PARITY):
        poly = gf.poly_mul(poly, [gf.alpha_power(FIRST_ROOT + i), 1])
    return poly


# Lowest order first, monic, degree 16
GENERATOR = _generator()


def encode(data):
    """Return the 255 codeword symbols for 239 data symbols, symbol 0 first."""
    if len(data) != K:
        raise ValueError(f"need {K} data symbols, got {len(data)}")
    remainder = [0] * PARITY

    # Divide data * x^16 by g, highest order first
    for symbol in data:
        feedback = symbol ^ remainder[PARITY - 1]
        for i in range(PARITY - 1, 0, -1):
            remainder[i] = remainder[i - 1] ^ gf.mul(feedback, GENERATOR[i])
        remainder[0] = gf.mul(feedback, GENERATOR[0])

    # Send parity highest order first
    parity = [remainder[i] for i in range(PARITY - 1, -1, -1)]
    return list(data) + parity


def syndromes(codeword):
    """Return S_j = r(alpha^j) for j = 0..15."""
    result = []
    for j in range(PARITY):
        root = gf.alpha_power(FIRST_ROOT + j)
        value = 0
        for symbol in codeword:
            value = gf.mul(value, root) ^ symbol
        result.append(value)
    return result


def berlekamp_massey(syndrome):
    """Return the error locator polynomial (lowest order first) and its length L."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    last_discrepancy = 1

    for n in range(PARITY):
        discrepancy = syndrome[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf.mul(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue

        scale = gf.div(discrepancy, last_discrepancy)
        update = [0] * shift + [gf.mul(scale, c) for c in previous]
        candidate = locator + [0] * max(0, len(update) - len(locator))
        for i, c in enumerate(update):
            candidate[i] ^= c

        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate

    # Trim high zero terms
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def evaluator(syndrome, locator):
    """Return Omega = S * Lambda mod x^16."""
    product = gf.poly_mul(syndrome, locator)
    return product[:PARITY]


def derivative(poly):
    """Formal derivative in characteristic 2."""
    return [poly[i] if i % 2 == 1 else 0 for i in range(1, len(poly))] or [0]


def position_locator(position):
    """X for codeword symbol `position` (symbol 0 is the x^254 term)."""
    return gf.alpha_power(N - 1 - position)


@dataclass
class DecodeResult:
    codeword: list
    nerr: int
    fail: bool
    positions: list = field(default_factory=list)
    values: list = field(default_factory=list)

    @property
    def data(self):
        return self.codeword[:K]


def decode(received):
    """Correct up to 8 symbol errors. A failed codeword is returned as received, with nerr 0."""
    if len(received) != N:
        raise ValueError(f"need {N} symbols, got {len(received)}")
    received = list(received)
    syndrome = syndromes(received)
    if not any(syndrome):
        return DecodeResult(received, 0, False)

    locator, length = berlekamp_massey(syndrome)
    degree = len(locator) - 1
    if length > T or degree != length:
        return DecodeResult(received, 0, True)

    # Chien search over all 255 positions
    positions = []
    for position in range(N):
        x_inverse = gf.inv(position_locator(position))
        if gf.poly_eval(locator, x_inverse) == 0:
            positions.append(position)
    if len(positions) != length:
        return DecodeResult(received, 0, True)

    # Forney, first root alpha^0: e = X * Omega(X^-1) / Lambda'(X^-1)
    omega = evaluator(syndrome, locator)
    locator_derivative = derivative(locator)
    corrected = list(received)
    values = []
    for position in positions:
        x = position_locator(position)
        x_inverse = gf.inv(x)
        numerator = gf.mul(x, gf.poly_eval(omega, x_inverse))
        denominator = gf.poly_eval(locator_derivative, x_inverse)
        if denominator == 0:
            return DecodeResult(received, 0, True)
        value = gf.div(numerator, denominator)
        values.append(value)
        corrected[position] ^= value

    if any(syndromes(corrected)):
        return DecodeResult(received, 0, True)
    return DecodeResult(corrected, length, False, positions, values)


def word_to_symbols(word):
    return [(word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF]


def symbols_to_word(symbols):
    return (symbols[0] << 16) | (symbols[1] << 8) | symbols[2]


def words_to_symbols(words):
    symbols = []
    for word in words:
        symbols.extend(word_to_symbols(word))
    return symbols


def symbols_to_words(symbols):
    return [symbols_to_word(symbols[i:i + 3]) for i in range(0, len(symbols), 3)]


def encode_words(words):
    """Encode 80 input words (word 79 bits [7:0] ignored) into 85 line words."""
    if len(words) != WORDS_IN:
        raise ValueError(f"need {WORDS_IN} words, got {len(words)}")
    data = words_to_symbols(words)[:K]
    return symbols_to_words(encode(data))


def decode_words(words):
    """Decode 85 words into 80 output words (word 79 keeps parity symbol 0 in [7:0])."""
    if len(words) != WORDS_OUT:
        raise ValueError(f"need {WORDS_OUT} words, got {len(words)}")
    result = decode(words_to_symbols(words))
    return symbols_to_words(result.codeword)[:WORDS_IN], result
