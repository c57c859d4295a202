#!/usr/bin/env python3
"""Vector generator for the decoder unit testbenches."""

import argparse
import os
import random
import sys

import numpy as np

N = 544
K = 514
PARITY = N - K
T = 15
LANES = 5
GROUPS = (K + LANES) // LANES
ORDER = 1023
POLY = 0x409

EXP = np.zeros(2 * ORDER, dtype=np.int64)
LOG = np.full(1024, -1, dtype=np.int64)
value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x400:
        value ^= POLY
EXP[ORDER:] = EXP[:ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return int(EXP[(LOG[a] + LOG[b]) % ORDER])


def inv(a):
    if a == 0:
        return 0
    return int(EXP[(ORDER - LOG[a]) % ORDER])


def alpha(e):
    return int(EXP[e % ORDER])


def poly_eval(coefficients, x):
    """Evaluate sum coefficients[i] * x^i."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


# Generator polynomial, coefficients lowest power first
GENERATOR = [1]
for root in range(PARITY):
    product = [0] * (len(GENERATOR) + 1)
    for i, coefficient in enumerate(GENERATOR):
        product[i + 1] ^= coefficient
        product[i] ^= mul(coefficient, alpha(root))
    GENERATOR = product


def encode(message):
    """Return c(0)..c(543) for 514 message symbols."""
    remainder = [0] * PARITY
    for symbol in message:
        feedback = symbol ^ remainder[PARITY - 1]
        for i in range(PARITY - 1, 0, -1):
            remainder[i] = remainder[i - 1] ^ mul(feedback, GENERATOR[i])
        remainder[0] = mul(feedback, GENERATOR[0])
    return list(message) + [remainder[i] for i in range(PARITY - 1, -1, -1)]


def syndromes(received):
    """S(j) = r(alpha^j), where c(i) is the coefficient of x^(543-i)."""
    symbols = np.array(received, dtype=np.int64)
    nonzero = symbols != 0
    powers = (N - 1 - np.arange(N))[nonzero]
    logs = LOG[symbols[nonzero]]
    result = []
    for j in range(PARITY):
        terms = EXP[(logs + j * powers) % ORDER]
        result.append(int(np.bitwise_xor.reduce(terms)) if terms.size else 0)
    return result


def berlekamp_massey(syndrome):
    """Return (Lambda with Lambda(0) = 1, L)."""
    locator = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    gap = 1
    last_discrepancy = 1
    for r in range(PARITY):
        discrepancy = syndrome[r]
        for i in range(1, length + 1):
            discrepancy ^= mul(locator[i], syndrome[r - i])
        if discrepancy == 0:
            gap += 1
            continue
        factor = mul(discrepancy, inv(last_discrepancy))
        updated = locator[:]
        for i in range(PARITY + 1 - gap):
            updated[i + gap] ^= mul(factor, previous[i])
        if 2 * length <= r:
            previous = locator
            length = r + 1 - length
            last_discrepancy = discrepancy
            gap = 1
        else:
            gap += 1
        locator = updated
    return locator, length


def evaluator(syndrome, locator):
    """Omega = S(x) Lambda(x) mod x^30, lowest power first."""
    omega = [0] * PARITY
    for i in range(PARITY):
        for k in range(min(i, len(locator) - 1) + 1):
            omega[i] ^= mul(locator[k], syndrome[i - k])
    return omega


def search(locator, omega, received):
    """Model the correction unit: roots in c(0..543), values applied to c(0..514)."""
    corrected = list(received)
    roots = 0
    for i in range(N):
        x_inverse = alpha(i - (N - 1))
        if poly_eval(locator, x_inverse) != 0:
            continue
        roots += 1
        if i <= K:
            odd = [c if n % 2 else 0 for n, c in enumerate(locator)]
            corrected[i] ^= mul(poly_eval(omega, x_inverse), inv(poly_eval(odd, x_inverse)))
    return corrected, roots


def random_codeword(rng):
    return encode([rng.randrange(1024) for _ in range(K)])


EDGE_POSITIONS = [0, 4, 5, 513, 514, 515, 519, 520, 539, 540, 543]


def add_errors(rng, codeword, count, burst=False):
    received = list(codeword)
    if burst == "edge":
        positions = EDGE_POSITIONS[:count]
    elif burst and count:
        first = rng.randrange(N - count + 1)
        positions = list(range(first, first + count))
    else:
        positions = rng.sample(range(N), count)
    for position in positions:
        received[position] ^= rng.randrange(1, 1024)
    return received, sorted(positions)


def pack(fields):
    """Pack (value, width) pairs, first pair in the top bits, as hex."""
    word = 0
    width = 0
    for field_value, field_width in fields:
        word = (word << field_width) | (field_value & ((1 << field_width) - 1))
        width += field_width
    return format(word, "0{}x".format((width + 3) // 4))


def symbols_word(symbols):
    word = 0
    for i, symbol in enumerate(symbols):
        word |= symbol << (10 * i)
    return word


def write_lines(folder, name, lines):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("  wrote {} ({} lines)".format(path, len(lines)))


def syndrome_vectors(rng, folder):
    """Four ports, back to back codewords, rows interleaved round robin."""
    print("syndrome vectors")
    ports = 4
    per_port = 6
    streams = []
    for port in range(ports):
        offset = (port + 1) % LANES
        codewords = [random_codeword(rng) for _ in range(per_port)]
        for index in range(per_port):
            if rng.random() < 0.5:
                codewords[index], _ = add_errors(rng, codewords[index], rng.randrange(1, 20))
        beats = []
        symbols = [rng.randrange(1024) for _ in range(offset)]
        starts = {}
        ends = set()
        aborts = set()
        for index, codeword in enumerate(codewords):
            starts[len(symbols)] = index
            # port 3 gives up its third codeword after 200 symbols
            if port == 3 and index == 2:
                symbols += codeword[:200]
                symbols += [0] * ((-len(symbols)) % LANES)
                aborts.add(len(symbols))
                continue
            symbols += codeword
            ends.add(len(symbols) - 1)
        symbols += [0] * ((-len(symbols)) % LANES)
        position = 0
        while position < len(symbols):
            if position in aborts:
                beats.append({"abort": True, "start": False, "ends": False})
                aborts.discard(position)
                continue
            beat = {"abort": False, "data": symbols_word(symbols[position:position + LANES]),
                    "start": False, "offset": 0, "ends": False, "codeword": None}
            for lane in range(LANES):
                if position + lane in starts:
                    beat["start"] = True
                    beat["offset"] = lane
                    beat["codeword"] = starts[position + lane]
                if position + lane in ends:
                    beat["ends"] = True
            beats.append(beat)
            position += LANES
        streams.append((codewords, beats))

    # cut each port's beats into rows and interleave them
    rows = []
    for port, (codewords, beats) in enumerate(streams):
        port_rows = []
        current = []
        for beat in beats:
            if beat["abort"]:
                if current:
                    port_rows.append(current)
                    current = []
                port_rows.append([beat])
                continue
            current.append(beat)
            if len(current) == LANES or beat["ends"]:
                port_rows.append(current)
                current = []
        if current:
            port_rows.append(current)
        rows.append(port_rows)

    lines = []
    expect = []
    open_record = [None] * ports
    open_codeword = [None] * ports
    row_number = 0
    longest = max(len(port_rows) for port_rows in rows)
    for row_index in range(longest):
        for port in range(ports):
            if row_index >= len(rows[port]):
                continue
            row = rows[port][row_index]
            this_row = 0 if row[0]["abort"] else row_number
            if not row[0]["abort"]:
                row_number = (row_number + 1) % 128
            for beat_index, beat in enumerate(row):
                codewords = streams[port][0]
                if beat["abort"]:
                    lines.append(pack([(0, 50), (port, 2), (0, 1), (0, 3), (1, 1), (0, 7), (0, 3)]))
                    record = open_record[port] | (this_row << 13)
                    expect.append(pack([(record, 20), (1, 1), (port, 2), (0, 300)]))
                    open_record[port] = None
                    continue
                lines.append(pack([(beat["data"], 50), (port, 2), (int(beat["start"]), 1),
                                   (beat["offset"], 3), (0, 1), (this_row, 7), (beat_index, 3)]))
                if beat["ends"] and open_record[port] is not None:
                    codeword = codewords[open_codeword[port]]
                    record = open_record[port] | (this_row << 13)
                    word = symbols_word(syndromes(codeword))
                    expect.append(pack([(record, 20), (0, 1), (port, 2), (word, 300)]))
                    open_record[port] = None
                if beat["start"]:
                    open_record[port] = this_row | (beat_index << 7) | (beat["offset"] << 10)
                    open_codeword[port] = beat["codeword"]
    write_lines(folder, "syndrome_beats.hex", lines)
    write_lines(folder, "syndrome_expect.hex", expect)


def key_vectors(rng, folder):
    print("key solver vectors")
    cases = []
    expect = []
    plan = [0, 1, 8, 15, 16, 20] * 4 + [rng.randrange(0, 25) for _ in range(16)]
    # sequences that no codeword with 15 or fewer errors gives, for L above 15
    crafted = [[0] * 29 + [1], [0] * 20 + [rng.randrange(1, 1024) for _ in range(10)]]
    crafted += [[0] * 15 + [rng.randrange(1, 1024) for _ in range(15)]]
    crafted += [[rng.randrange(1024) for _ in range(PARITY)] for _ in range(6)]
    for count in plan + [None] * len(crafted):
        if count is None:
            syndrome = crafted.pop()
        else:
            received, _ = add_errors(rng, random_codeword(rng), count, burst=rng.random() < 0.3)
            syndrome = syndromes(received)
        locator, length = berlekamp_massey(syndrome)
        omega = evaluator(syndrome, locator)
        fail = int(length > T)
        cases.append(pack([(symbols_word(syndrome), 300)]))
        expect.append(pack([(fail, 1), (min(length, 31), 5), (symbols_word(omega[:T]), 150),
                            (symbols_word(locator[:T + 1]), 160)]))
        label = "crafted" if count is None else "{:2d} errors".format(count)
        print("  {}: L = {:2d}, fail = {}".format(label, length, fail))
    write_lines(folder, "key_cases.hex", cases)
    write_lines(folder, "key_expect.hex", expect)


def chien_vectors(rng, folder):
    print("correction vectors")
    keys = []
    groups = []
    expect = []
    status = []
    plan = [(n, False) for n in range(16)] + [(n, True) for n in (2, 5, 9, 15)]
    plan += [(n, False) for n in (16, 17, 20, 25)] + [(16, True), (30, False), (20, None)]
    plan += [(len(EDGE_POSITIONS), "edge")]
    for count, burst in plan:
        codeword = random_codeword(rng)
        received, positions = add_errors(rng, codeword, count, burst if burst == "edge" else bool(burst))
        syndrome = syndromes(received)
        if burst is None:
            # a key whose length is above 15 arrives with its fail flag
            syndrome = [0] * 20 + syndrome[20:]
        locator, length = berlekamp_massey(syndrome)
        locator = locator[:T + 1]
        omega = evaluator(syndrome, locator)[:T]
        scale = rng.randrange(1, 1024)
        locator = [mul(c, scale) for c in locator]
        omega = [mul(c, scale) for c in omega]
        corrected, roots = search(locator, omega, received)
        fail = int(length > T or roots != length)
        if count <= T:
            assert not fail and corrected[:K + 1] == codeword[:K + 1], "model failed to correct"
        else:
            assert fail, "uncorrectable pattern not flagged"
        keys.append(pack([(int(length > T), 1), (min(length, 31), 5),
                          (symbols_word(omega), 150), (symbols_word(locator), 160)]))
        status.append(pack([(fail, 1), (min(roots, 31), 5)]))
        for group in range(GROUPS):
            groups.append(pack([(symbols_word(received[LANES * group:LANES * group + LANES]), 50)]))
            expect.append(pack([(symbols_word(corrected[LANES * group:LANES * group + LANES]), 50)]))
        kind = {True: " (burst)", False: "", None: " (long key)", "edge": " (edges)"}[burst]
        print("  {:2d} errors{}: L = {:2d}, roots = {:2d}, fail = {}".format(
            count, kind, length, roots, fail))
    write_lines(folder, "chien_keys.hex", keys)
    write_lines(folder, "chien_groups.hex", groups)
    write_lines(folder, "chien_expect.hex", expect)
    write_lines(folder, "chien_status.hex", status)


def self_check(rng):
    """Check the field, the code and the reference decoder against each other."""
    print("generator self-check")
    assert len(set(int(v) for v in EXP[:ORDER])) == ORDER, "x^10 + x^3 + 1 is not primitive"
    codeword = random_codeword(rng)
    assert not any(syndromes(codeword)), "encoder output has nonzero syndromes"
    received, positions = add_errors(rng, codeword, T)
    syndrome = syndromes(received)
    locator, length = berlekamp_massey(syndrome)
    assert length == T, "wrong locator length"
    corrected, roots = search(locator, evaluator(syndrome, locator)[:T], received)
    assert roots == T and corrected[:K + 1] == codeword[:K + 1], "reference decoder failed"
    print("  field, encoder and reference decoder agree")


def corrupt(folder, name):
    """Flip one bit of an expected vector to prove that a bench can fail."""
    path = os.path.join(folder, name)
    with open(path) as handle:
        lines = handle.read().split()
    digit = int(lines[1][-1], 16) ^ 1
    lines[1] = lines[1][:-1] + format(digit, "x")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("  corrupted the second line of {}".format(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/unit_decoder/vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit in every expect file")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    rng = random.Random(arguments.seed)
    self_check(rng)
    syndrome_vectors(rng, arguments.out)
    key_vectors(rng, arguments.out)
    chien_vectors(rng, arguments.out)
    if arguments.corrupt:
        for name in ("syndrome_expect.hex", "key_expect.hex", "chien_expect.hex"):
            corrupt(arguments.out, name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
