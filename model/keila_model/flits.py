"""Flits and their CRC-16"""

FLIT_BITS = 512
DATA_BITS = 496
CRC_POLY = 0x1021
CRC_INIT = 0xFFFF
FLIT_MASK = (1 << FLIT_BITS) - 1
DATA_MASK = (1 << DATA_BITS) - 1


def crc16(data, bits=DATA_BITS):
    """CRC of data bits 0 to bits-1, bit 0 first, register bit 15 fed back"""
    register = CRC_INIT
    for n in range(bits):
        feedback = ((register >> 15) ^ (data >> n)) & 1
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= CRC_POLY
    return register


def crc_field(flit):
    return (flit >> DATA_BITS) & 0xFFFF


def with_crc(data):
    """Build a flit from bits 495 to 0 and its CRC field"""
    data &= DATA_MASK
    return data | (crc16(data) << DATA_BITS)


NULL_FIELD = crc16(0) ^ 0xFFFF
NULL_FLIT = NULL_FIELD << DATA_BITS


def is_null(flit):
    return flit == NULL_FLIT


def crc_ok(flit):
    return crc16(flit & DATA_MASK) == crc_field(flit)


def apply_seq(flit, seq):
    """XOR a sequence number into bits 503 to 496, as on the link"""
    return flit ^ ((seq & 0xFF) << DATA_BITS)


def check(link_flit, expected_seq):
    """Remove the expected number and check; return (ok, flit as the core wrote it)"""
    flit = apply_seq(link_flit, expected_seq)
    return crc_ok(flit), flit
