"""RS(544,514) encoder and decoder"""

from dataclasses import dataclass, field

import numpy as np

from . import gf

N = 544
K = 514
PARITY = N - K
T = 15
LAMBDA_TERMS = 16


def _generator():
    poly = [1]
    for j in range(PARITY):
        poly = gf.poly_mul(poly, [gf.alpha(j), 1])
    return poly


# g(x), lowest term first, monic
GENERATOR = _generator()

# Exponent of alpha^(543-i) for every position, used by the syndromes
_POSITION_POWER = np.arange(N - 1, -1, -1, dtype=np.int64)


def to_bus(values, width=10):
    """Pack a list of symbols, element k in bits width*k+width-1 to width*k"""
    word = 0
    for k, value in enumerate(values):
        word |= (int(value) & ((1 << width) - 1)) << (width * k)
    return word


def from_bus(word, count, width=10):
    mask = (1 << width) - 1
    return [(word >> (width * k)) & mask for k in range(count)]


def encode(payload):
    """Return the 544 symbols c(0) to c(543) for 514 payload symbols"""
    if len(payload) != K:
        raise ValueError("payload must hold %d symbols" % K)
    remainder = [0] * PARITY
    for symbol in payload:
        if not 0 <= symbol < 1024:
            raise ValueError("symbol out of range")

        # Shift the division register by one symbol
        feedback = symbol ^ remainder[PARITY - 1]
        for k in range(PARITY - 1, 0, -1):
            remainder[k] = remainder[k - 1] ^ gf.mul(feedback, GENERATOR[k])
        remainder[0] = gf.mul(feedback, GENERATOR[0])

    # Parity c(514) holds x^29, c(543) holds x^0
    parity = [remainder[k] for k in range(PARITY - 1, -1, -1)]
    return list(payload) + parity


def syndromes(received):
    """S(j) = r(alpha^j) for j = 0 to 29"""
    if len(received) != N:
        raise ValueError("codeword must hold %d symbols" % N)
    symbols = np.asarray(received, dtype=np.int64)
    nonzero = symbols != 0
    logs = gf.LOG[symbols[nonzero]]
    powers = _POSITION_POWER[nonzero]
    result = []
    for j in range(PARITY):
        terms = gf.EXP[(logs + j * powers) % gf.ORDER]
        result.append(int(np.bitwise_xor.reduce(terms)) if terms.size else 0)
    return result


def berlekamp_massey(synd):
    """Return (Lambda, L) with Lambda(0) = 1; Lambda may exceed 16 terms when L > 15"""
    lam = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    shift = 1
    last_discrepancy = 1
    for k in range(PARITY):
        discrepancy = synd[k]
        for i in range(1, length + 1):
            discrepancy ^= gf.mul(lam[i], synd[k - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf.div(discrepancy, last_discrepancy)
        updated = list(lam)
        for i in range(PARITY + 1 - shift):
            updated[i + shift] ^= gf.mul(scale, previous[i])
        if 2 * length <= k:
            previous = lam
            length = k + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        lam = updated
    return lam, length


def evaluator(synd, lam):
    """Omega(x) = S(x) Lambda(x) mod x^30, lowest term first"""
    product = gf.poly_mul(list(synd), list(lam))
    return (product + [0] * PARITY)[:PARITY]


def normalize(poly):
    """Scale a polynomial so that its constant term is 1"""
    if poly[0] == 0:
        raise ValueError("constant term is zero")
    scale = gf.inv(poly[0])
    return [gf.mul(scale, c) for c in poly]


def odd_part(poly):
    return [c if i % 2 else 0 for i, c in enumerate(poly)]


def chien(lam):
    """Positions i (0 to 543) where Lambda has a root at alpha^-(543-i)"""
    total = np.zeros(N, dtype=np.int64)
    for k, coefficient in enumerate(lam):
        if coefficient == 0:
            continue
        powers = (gf.LOG[coefficient] - k * _POSITION_POWER) % gf.ORDER
        total ^= gf.EXP[powers]
    return [int(i) for i in np.nonzero(total == 0)[0]]


def forney(lam, omega, position):
    x_inverse = gf.alpha(-(N - 1 - position))
    denominator = gf.poly_eval(odd_part(lam), x_inverse)
    if denominator == 0:
        return None
    return gf.div(gf.poly_eval(omega, x_inverse), denominator)


@dataclass
class DecodeResult:
    corrected: list
    syndromes: list
    lam: list
    degree: int
    omega: list
    positions: list = field(default_factory=list)
    values: list = field(default_factory=list)
    fail: bool = False

    @property
    def errors(self):
        return len(self.positions)

    @property
    def payload(self):
        return self.corrected[:K]


def decode(received):
    """Correct up to 15 symbol errors

    The codeword fails when L > 15 or when the roots found in c(0) to c(543)
    differ from L. Without a failure by L, every error found is applied to
    the returned symbols, as the correction pass does it.
    """
    synd = syndromes(received)
    lam_full, degree = berlekamp_massey(synd)
    lam = (lam_full + [0] * LAMBDA_TERMS)[:LAMBDA_TERMS]
    omega = evaluator(synd, lam_full)
    corrected = list(received)
    if degree > T:
        return DecodeResult(corrected, synd, lam, degree, omega, fail=True)

    positions = chien(lam)
    values = []
    fail = len(positions) != degree
    for position in positions:
        value = forney(lam, omega, position)
        if value is None:
            fail = True
            value = 0
        values.append(value)
        corrected[position] ^= value
    return DecodeResult(corrected, synd, lam, degree, omega, positions, values, fail)
