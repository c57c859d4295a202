"""Link words, payload bits and codeword contents"""

from dataclasses import dataclass

from . import flits, rs

ACK_NONE = 0
ACK = 1
NAK = 2
RESTART = 3

LINK_BITS = 20
FLITS_PER_CODEWORD = 10
PAYLOAD_BITS = rs.K * 10


@dataclass(frozen=True)
class LinkWord:
    first_seq: int = 0
    ack_kind: int = ACK_NONE
    ack_seq: int = 0
    null: bool = False
    reply: bool = False

    def pack(self):
        if not 0 <= self.first_seq < 256 or not 0 <= self.ack_seq < 256:
            raise ValueError("sequence number out of range")
        if not 0 <= self.ack_kind < 4:
            raise ValueError("ack kind out of range")
        if self.reply and self.ack_kind != RESTART:
            raise ValueError("reply is set only with a restart")
        word = self.first_seq
        word |= self.ack_kind << 8
        word |= self.ack_seq << 10
        word |= int(self.null) << 18
        word |= int(self.reply) << 19
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            first_seq=word & 0xFF,
            ack_kind=(word >> 8) & 0x3,
            ack_seq=(word >> 10) & 0xFF,
            null=bool((word >> 18) & 1),
            reply=bool((word >> 19) & 1),
        )


def compare(first, expected):
    """Classify F against E modulo 256: 'equal', 'above' or 'below'"""
    difference = (first - expected) % 256
    if difference == 0:
        return "equal"
    if difference < 128:
        return "above"
    return "below"


def payload_to_symbols(payload):
    """Payload bit n is bit n mod 10 of symbol c(n / 10)"""
    return [(payload >> (10 * k)) & 0x3FF for k in range(rs.K)]


def symbols_to_payload(symbols):
    payload = 0
    for k, symbol in enumerate(symbols[:rs.K]):
        payload |= symbol << (10 * k)
    return payload


def build_payload(link_word, flit_list):
    """Link word in bits 19 to 0, flit f at bit 20 + 512 f"""
    if len(flit_list) != FLITS_PER_CODEWORD:
        raise ValueError("a codeword holds ten flits")
    word = link_word.pack() if isinstance(link_word, LinkWord) else link_word
    payload = word
    for f, flit in enumerate(flit_list):
        payload |= (flit & flits.FLIT_MASK) << (LINK_BITS + flits.FLIT_BITS * f)
    return payload


def split_payload(payload):
    word = payload & ((1 << LINK_BITS) - 1)
    flit_list = [
        (payload >> (LINK_BITS + flits.FLIT_BITS * f)) & flits.FLIT_MASK
        for f in range(FLITS_PER_CODEWORD)
    ]
    return LinkWord.unpack(word), flit_list


def build_codeword(link_word, flit_list):
    """Encode a link word and ten link flits (numbers already XORed in)"""
    return rs.encode(payload_to_symbols(build_payload(link_word, flit_list)))


def split_codeword(symbols):
    return split_payload(symbols_to_payload(symbols))


def null_codeword_payload(link_word):
    return build_payload(link_word, [flits.NULL_FLIT] * FLITS_PER_CODEWORD)
