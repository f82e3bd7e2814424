"""Codeword and superframe building and parsing."""

from dataclasses import dataclass, field

from . import rs
from . import scrambler

MARKER = scrambler.MARKER
IDLE_PAYLOAD = 0x000000
IDLE_LINE = 0x555555
CODEWORDS = 8
BLOCK_CODEWORDS = 4
BLOCK_WORDS = BLOCK_CODEWORDS * rs.WORDS_OUT
SUPERFRAME_WORDS = CODEWORDS * rs.WORDS_OUT
TAIL_WORD = 79
COUNT_BITS = 13


def capacity(codeword):
    """Payload words after the header."""
    return 77 if codeword == 0 else 78


def header_slot(codeword):
    return 1 if codeword == 0 else 0


@dataclass
class Header:
    n_pix_a: int = 0
    n_run: int = 0
    n_pix_b: int = 0
    n_aud: int = 0
    n_aux: int = 0

    def pack(self):
        return ((self.n_pix_a << 17) | (self.n_run << 10) | (self.n_pix_b << 3)
                | (self.n_aud << 1) | self.n_aux)

    @classmethod
    def unpack(cls, word):
        return cls((word >> 17) & 0x7F, (word >> 10) & 0x7F, (word >> 3) & 0x7F,
                   (word >> 1) & 0x3, word & 0x1)

    def total(self):
        return self.n_pix_a + self.n_run + self.n_pix_b + self.n_aud + self.n_aux

    def valid(self, codeword):
        if self.total() > capacity(codeword):
            return False
        return codeword != 0 or self.n_aux == 1


@dataclass
class Payload:
    pix_a: list = field(default_factory=list)
    run: list = field(default_factory=list)
    pix_b: list = field(default_factory=list)
    aud: list = field(default_factory=list)
    aux: list = field(default_factory=list)

    def header(self):
        return Header(len(self.pix_a), len(self.run), len(self.pix_b), len(self.aud), len(self.aux))

    def words(self):
        return self.pix_a + self.run + self.pix_b + self.aud + self.aux


def tail(superframe_count, codeword):
    """Word 79 before scrambling, bits [7:0] left for parity symbol 0."""
    count = superframe_count & ((1 << COUNT_BITS) - 1)
    return ((count << 3) | (codeword & 0x7)) << 8


def split_tail(word):
    value = (word >> 8) & 0xFFFF
    return value >> 3, value & 0x7


def run_word(length, hs, vs):
    if not 1 <= length <= 64:
        raise ValueError(f"run length {length} out of 1..64")
    return (vs << 7) | (hs << 6) | (length - 1)


def split_run(word):
    """Return (length, hs, vs) of a run word."""
    return (word & 0x3F) + 1, (word >> 6) & 1, (word >> 7) & 1


def aux_word(gpio_valid, gpio, usb_valid, usb_msg):
    return ((gpio_valid & 1) << 23) | ((gpio & 0x7) << 20) | ((usb_valid & 1) << 19) | (usb_msg & 0x7FFFF)


def split_aux(word):
    """Return (gpio_valid, gpio, usb_valid, usb_msg)."""
    return (word >> 23) & 1, (word >> 20) & 0x7, (word >> 19) & 1, word & 0x7FFFF


def plain_codeword(codeword, superframe_count, payload):
    """Return the 80 data words of a codeword before scrambling."""
    header = payload.header()
    if not header.valid(codeword):
        raise ValueError(f"invalid header {header} for codeword {codeword}")
    body = payload.words()
    body += [IDLE_PAYLOAD] * (capacity(codeword) - len(body))
    words = ([MARKER] if codeword == 0 else []) + [header.pack()] + body
    words.append(tail(superframe_count, codeword))
    assert len(words) == rs.WORDS_IN
    return words


def encoder_input(codeword, superframe_count, payload):
    """Return the 80 scrambled words that the multiplexer hands to the encoder."""
    return scrambler.scramble_codeword(plain_codeword(codeword, superframe_count, payload), codeword)


def build_superframe(superframe_count, payloads):
    """Return the 8 encoded codewords (85 words each) of one superframe."""
    if len(payloads) != CODEWORDS:
        raise ValueError("a superframe has 8 codewords")
    return [rs.encode_words(encoder_input(c, superframe_count, payloads[c])) for c in range(CODEWORDS)]


def interleave_block(codewords):
    """Return the 340 line words of a block of 4 encoded codewords."""
    return [codewords[j % BLOCK_CODEWORDS][j // BLOCK_CODEWORDS] for j in range(BLOCK_WORDS)]


def deinterleave_block(line_words):
    """Return the 4 codewords (85 words each) of a block of 340 line words."""
    codewords = [[0] * rs.WORDS_OUT for _ in range(BLOCK_CODEWORDS)]
    for j, word in enumerate(line_words):
        codewords[j % BLOCK_CODEWORDS][j // BLOCK_CODEWORDS] = word
    return codewords


def superframe_line(codewords):
    """Return the 680 line words of a superframe's encoded codewords."""
    return interleave_block(codewords[:4]) + interleave_block(codewords[4:])


@dataclass
class ParsedCodeword:
    codeword: int
    header: Header
    header_valid: bool
    payload: Payload
    superframe_count: int
    tail_codeword: int
    marker_ok: bool


def parse_codeword(decoded, codeword):
    """Descramble and parse the 80 decoded words of codeword `codeword`."""
    words = scrambler.scramble_codeword(list(decoded[:rs.WORDS_IN]), codeword)
    start = header_slot(codeword)
    header = Header.unpack(words[start])
    valid = header.valid(codeword)
    payload = Payload()
    if valid:
        body = words[start + 1:TAIL_WORD]
        cursor = 0
        for name, count in (("pix_a", header.n_pix_a), ("run", header.n_run), ("pix_b", header.n_pix_b),
                            ("aud", header.n_aud), ("aux", header.n_aux)):
            setattr(payload, name, body[cursor:cursor + count])
            cursor += count
    count, index = split_tail(words[TAIL_WORD])
    marker_ok = codeword != 0 or words[0] == MARKER
    return ParsedCodeword(codeword, header, valid, payload, count, index, marker_ok)


def parse_superframe(line_words):
    """Deinterleave, decode and parse 680 line words starting at a marker."""
    codewords = deinterleave_block(line_words[:BLOCK_WORDS]) + deinterleave_block(line_words[BLOCK_WORDS:])
    parsed = []
    results = []
    for c, received in enumerate(codewords):
        decoded, result = rs.decode_words(received)
        results.append(result)
        parsed.append(parse_codeword(decoded, c))
    return parsed, results
