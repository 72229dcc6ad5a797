#!/usr/bin/env python3
import argparse
import pathlib
import sys

CRC6_TAPS = [0, 0, 1, 1, 0, 1]           # x^5 .. x^0 of x^6 + x^3 + x^2 + 1
CRC9_TAPS = [0, 0, 0, 0, 0, 1, 1, 0, 1]  # x^8 .. x^0 of x^9 + x^3 + x^2 + 1

# Inverted C bits, C1 first, for each change of Table D.3
INVERTED = {"inc1": [1, 3, 5, 7, 9], "dec1": [1, 4, 6, 7, 10], "inc2": [2, 4, 5, 8, 10], "dec2": [2, 3, 6, 8, 9]}
INDICATION = {"none": (0, 0), "inc1": (1, 0), "dec1": (0, 1), "inc2": (1, 0), "dec2": (0, 1), "new": (1, 1)}
DELTA = {"none": 0, "inc1": 1, "dec1": -1, "inc2": 2, "dec2": -2}

# Bits flipped in a good codeword, as octet number and bit number (bit 1 the most
# significant), and whether the sink still accepts it. Both RES bits flipped leave OP good.
FLIPS = {
    "D8": ([(1, 1)], False),
    "D9": ([(1, 2)], False),
    "D17": ([(2, 1)], False),
    "D18": ([(2, 2)], False),
    "JC3 CRC-9 x^1": ([(3, 1)], False),
    "JC6 CRC-9 x^5": ([(6, 5)], False),
    "JC4 RES": ([(4, 1)], False),
    "JC6 OP": ([(6, 1)], False),
    "JC4 and JC5 RES": ([(4, 1), (5, 1)], True),
}


def bits_of(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def value_of(bits):
    value = 0
    for bit in bits:
        value = value << 1 | bit
    return value


def lfsr_remainder(message, taps):
    """Divides message * x^n by the generator, one bit a clock, highest power first."""
    register = [0] * len(taps)
    for bit in message + [0] * len(taps):
        carry = register[0]
        register = register[1:] + [bit]
        if carry:
            register = [r ^ t for r, t in zip(register, taps)]
    return register


# Octets and CRCs from the bit layout of ITU-T G.709, Annex D, clause D.4.2. Each octet is a
# dict from bit number (1 to 8, bit 1 the most significant) to bit.
def encode(c, ii, di, sigma):
    jc = {n: {} for n in range(1, 7)}
    d = [None] + bits_of(sigma, 18)
    cm = [None] + bits_of(c, 10)

    # Cm and its CRC-6
    for k in range(1, 7):
        jc[1][k + 2] = cm[k]
    for k in range(7, 11):
        jc[2][k - 4] = cm[k]
    jc[2][7] = ii
    jc[2][8] = di
    crc6 = lfsr_remainder([jc[1][b] for b in range(3, 9)] + [jc[2][b] for b in range(3, 9)], CRC6_TAPS)
    for k in range(6):
        jc[3][k + 3] = crc6[k]

    # Sigma C8D
    for k in range(1, 8):
        jc[4][k + 1] = d[k]
    jc[1][1], jc[1][2] = d[8], d[9]
    for k in range(10, 17):
        jc[5][k - 8] = d[k]
    jc[2][1], jc[2][2] = d[17], d[18]

    # CRC-9 over JC4, JC1, JC5 and JC2 in that order
    message = ([jc[4][b] for b in range(2, 9)] + [jc[1][1], jc[1][2]]
               + [jc[5][b] for b in range(2, 9)] + [jc[2][1], jc[2][2]])
    crc9 = lfsr_remainder(message, CRC9_TAPS)
    for k in range(7):
        jc[6][k + 2] = crc9[k]
    jc[3][1], jc[3][2] = crc9[7], crc9[8]

    # RES in bit 1 of JC4 and JC5, and OP, their odd parity, in bit 1 of JC6
    jc[4][1] = 0
    jc[5][1] = 0
    jc[6][1] = 1 - (jc[4][1] + jc[5][1]) % 2
    return jc


def octets(jc):
    return [value_of([jc[n][b] for b in range(1, 9)]) for n in range(1, 7)]


def sink_sigma_good(jc):
    """The sink's view: the 27 bits with the CRC leave remainder 0, and bit 1 of JC4 to JC6 holds an odd count."""
    block = ([jc[4][b] for b in range(2, 9)] + [jc[1][1], jc[1][2]] + [jc[5][b] for b in range(2, 9)]
             + [jc[2][1], jc[2][2]] + [jc[6][b] for b in range(2, 9)] + [jc[3][1], jc[3][2]])
    remainder = [0] * 9
    for bit in block:
        carry = remainder[0]
        remainder = remainder[1:] + [bit]
        if carry:
            remainder = [r ^ t for r, t in zip(remainder, CRC9_TAPS)]
    op_good = (jc[4][1] + jc[5][1] + jc[6][1]) % 2 == 1
    return not any(remainder) and op_good


def c_bits(base, change):
    if change == "new":
        return base
    bits = bits_of(base, 10)
    for k in INVERTED.get(change, []):
        bits[k - 1] ^= 1
    return value_of(bits)


def hex48(values):
    word = 0
    for value in values:
        word = word << 8 | value
    return f"{word:012x}"


def case_line(name, ref_cm, base, change, sigma, prev_sigma, flips=(), good=True):
    """Reference codeword, test codeword and what the registers hold after the test codeword."""
    reference = encode(ref_cm, 0, 0, prev_sigma)
    assert sink_sigma_good(reference)
    ii, di = INDICATION[change]
    test = encode(c_bits(base, change), ii, di, sigma)
    assert sink_sigma_good(test)
    for octet, bit in flips:
        test[octet][bit] ^= 1
    assert sink_sigma_good(test) == good

    # Synchronized on the reference, so a change is applied to its Cm
    expected_cm = base if change == "new" else ref_cm + DELTA[change]
    synced = expected_cm <= 952
    if not synced:
        expected_cm = ref_cm
    if sink_sigma_good(test):
        expected_sigma = sigma
        step = (sigma - prev_sigma) % (1 << 18)
        cnd = step if step < 2 else 0
        crc9_errors = 0
    else:
        expected_sigma = prev_sigma
        cnd = 0
        crc9_errors = 1
    expected = synced << 43 | expected_cm << 33 | expected_sigma << 15 | cnd << 8 | 0 << 4 | crc9_errors
    return f"{hex48(octets(reference))} {hex48(octets(test))} {expected:012x} // {name}"


# Base Cm, change and sigma C8D of each good codeword, the same cases as jc_vectors.memh
CASES = [
    (454, "none", 0x00000), (455, "inc1", 0x00001), (500, "inc1", 0x3FFFF), (501, "dec1", 0x15555),
    (951, "none", 0x2AAAA), (951, "inc1", 0x00007), (952, "none", 0x03039), (950, "inc2", 0x00050),
    (952, "dec2", 0x20000), (0, "none", 0x00000), (476, "dec1", 0x00FF0), (100, "new", 0x00003),
    (1023, "new", 0x3FFFF), (953, "new", 0x00001), (600, "inc2", 0x0F0F0), (321, "dec2", 0x12345),
]


def layout_lines():
    lines = []
    for n, (base, change, sigma) in enumerate(CASES):
        ref_cm = 600 if change == "new" else base
        # Every other case follows a sigma one lower, so that CnD is 1
        prev_sigma = (sigma - 1) % (1 << 18) if n % 2 else (sigma + 0x100) % (1 << 18)
        lines.append(case_line(f"{change} from Cm {base}, sigma {sigma:05x}", ref_cm, base, change, sigma, prev_sigma))
    for name, (flips, good) in FLIPS.items():
        lines.append(case_line(f"{name} flipped", 700, 700, "none", 0x2D2D2, 0x2D2D1, flips, good))
    for k in (1, 7, 8, 9, 10, 17, 18):
        sigma = 1 << (18 - k)
        lines.append(case_line(f"D{k} alone", 800, 800, "none", sigma, (sigma - 1) % (1 << 18)))
    return lines


def check_vectors(path):
    """Encodes the fields of each vector line and compares the six octets."""
    agree = 0
    total = 0
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        word = int(line, 16)
        fields = word >> 48
        c, ii, di, sigma = fields >> 20 & 0x3FF, fields >> 19 & 1, fields >> 18 & 1, fields & 0x3FFFF
        mine = hex48(octets(encode(c, ii, di, sigma)))
        theirs = f"{word & (1 << 48) - 1:012x}"
        if total < len(CASES):
            base, change, case_sigma = CASES[total]
            ii_case, di_case = INDICATION[change]
            listed = hex48(octets(encode(c_bits(base, change), ii_case, di_case, case_sigma)))
        else:
            listed = None
        total += 1
        if mine == theirs and listed == theirs:
            agree += 1
        else:
            print(f"C {c} II {ii} DI {di} sigma {sigma:05x}: {mine} here, {listed} from the case list, "
                  f"{theirs} in {path}")
    print(f"{agree} of {total} vectors agree, {len(CASES)} cases listed here")
    return total == len(CASES) and agree == total


# With --check FILE the octets are compared with another generator's vectors, one line of
# {2'b0, C1..C10, II, DI, D1..D18, JC1..JC6} each, instead of writing jc_layout.memh.
parser = argparse.ArgumentParser()
parser.add_argument("--check", metavar="FILE")
args = parser.parse_args()
if args.check:
    sys.exit(0 if check_vectors(args.check) else 1)
out = pathlib.Path(__file__).with_name("jc_layout.memh")
out.write_text("// Generated by gen_jc_layout.py\n" + "\n".join(layout_lines()) + "\n")
