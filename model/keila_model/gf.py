"""GF(2^10) arithmetic"""

import numpy as np

PRIMITIVE = 0x409
ORDER = 1023
ALPHA = 0x002

# Build power and log tables
EXP = np.zeros(2 * ORDER, dtype=np.int64)
LOG = np.full(1024, -1, dtype=np.int64)
_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x400:
        _value ^= PRIMITIVE
EXP[ORDER:] = EXP[:ORDER]
del _value, _power


def alpha(power):
    return int(EXP[power % ORDER])


def log(value):
    if value == 0:
        raise ZeroDivisionError("log of zero")
    return int(LOG[value])


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return int(EXP[LOG[a] + LOG[b]])


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero")
    return int(EXP[(ORDER - LOG[a]) % ORDER])


def div(a, b):
    return mul(a, inv(b))


def mul_alpha(a, power):
    """Multiply by the constant alpha^power"""
    if a == 0:
        return 0
    return int(EXP[(LOG[a] + power) % ORDER])


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest term first"""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    result = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai == 0:
            continue
        for j, bj in enumerate(b):
            result[i + j] ^= mul(ai, bj)
    return result


def mul_slow(a, b):
    """Shift-and-add multiply, kept as an independent check of the tables"""
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if a & 0x400:
            a ^= PRIMITIVE
    return result
