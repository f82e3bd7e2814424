"""GF(2^8) arithmetic."""

PRIMITIVE = 0x11D
ALPHA = 0x02

EXP = [0] * 512
LOG = [0] * 256

# Build log and antilog tables
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]
del _value, _power


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def inv(a):
    return div(1, a)


def power(a, n):
    if a == 0:
        return 0 if n > 0 else 1
    return EXP[(LOG[a] * n) % 255]


def alpha_power(n):
    return EXP[n % 255]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest order first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(p, q):
    """Multiply polynomials given lowest order first."""
    product = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        if a == 0:
            continue
        for j, b in enumerate(q):
            product[i + j] ^= mul(a, b)
    return product
