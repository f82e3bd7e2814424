"""Superframe scrambler, PRBS x^23 + x^18 + 1."""

from functools import lru_cache

STATE_BITS = 23
SEED = (1 << STATE_BITS) - 1
MARKER = 0xD29C35
DATA_SLOTS = 640
CODEWORD_SLOTS = 80
TAIL_MASK = 0xFFFF00


def step(state):
    """Advance the LFSR one bit and return (output bit, next state).

    The output is state[22] XOR state[17], and the same bit is shifted in at
    bit 0 while bit 22 falls out.
    """
    bit = ((state >> 22) ^ (state >> 17)) & 1
    state = ((state << 1) | bit) & SEED
    return bit, state


def stream(count, state=SEED):
    """Return the first `count` bits s[0], s[1], ... from `state`."""
    bits = []
    for _ in range(count):
        bit, state = step(state)
        bits.append(bit)
    return bits


@lru_cache(maxsize=1)
def slot_masks():
    """Return the 640 24-bit masks of one superframe, slot 0 first.

    Slot w takes s[24w] .. s[24w+23], and s[24w] lands in bit 23.
    """
    bits = stream(DATA_SLOTS * 24)
    masks = []
    for slot in range(DATA_SLOTS):
        mask = 0
        for bit in bits[24 * slot:24 * slot + 24]:
            mask = (mask << 1) | bit
        masks.append(mask)
    return tuple(masks)


def slot_mask(slot):
    """Return the XOR actually applied to data slot `slot` (0..639).

    The marker slot is sent as is, and slot 79 of each codeword keeps its
    parity byte, so only the tail bits [23:8] are scrambled there.
    """
    if slot == 0:
        return 0
    mask = slot_masks()[slot]
    if slot % CODEWORD_SLOTS == CODEWORD_SLOTS - 1:
        mask &= TAIL_MASK
    return mask


def slot_index(codeword, word):
    return CODEWORD_SLOTS * codeword + word


def scramble_word(word, codeword, word_index):
    """Scramble or descramble one data word of a superframe."""
    return word ^ slot_mask(slot_index(codeword, word_index))


def scramble_codeword(words, codeword):
    """Scramble or descramble the 80 data words of one codeword."""
    return [scramble_word(w, codeword, k) for k, w in enumerate(words)]
