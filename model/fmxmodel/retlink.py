"""Return-link frame."""

SYNC = 0xE8B4
FRAME_BITS = 56
CRC_POLY = 0x1021
CRC_INIT = 0xFFFF
GOOD_TO_ALIGN = 2
FAILS_TO_HUNT = 4


def crc16(value, bits=24):
    """CRC-16 over `bits` bits of `value`, MSB first, no reflection or final XOR."""
    crc = CRC_INIT
    for i in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> i)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def frame(aux):
    """Return the 56-bit frame for a 24-bit aux word."""
    aux &= 0xFFFFFF
    return (SYNC << 40) | (aux << 16) | crc16(aux)


def frame_bits(aux):
    value = frame(aux)
    return [(value >> i) & 1 for i in range(FRAME_BITS - 1, -1, -1)]


def pin_pairs(bits):
    """Pair bits for the two pins: (ret_data[1], ret_data[0]), earlier bit on [1]."""
    if len(bits) % 2:
        raise ValueError("odd bit count")
    return [(bits[i], bits[i + 1]) for i in range(0, len(bits), 2)]


def check_frame(value):
    """Return the aux word of a 56-bit frame, or None when SYNC or CRC fails."""
    if (value >> 40) != SYNC:
        return None
    aux = (value >> 16) & 0xFFFFFF
    if crc16(aux) != value & 0xFFFF:
        return None
    return aux


class Receiver:
    """Bit-level return-link receiver: hunt, align, drop failed frames."""

    def __init__(self):
        self.window = 0
        self.seen = 0
        self.aligned = False
        self.good = 0
        self.fails = 0
        self.since_frame = 0
        self.frames = []
        self.dropped = 0

    def push(self, bit):
        self.window = ((self.window << 1) | (bit & 1)) & ((1 << FRAME_BITS) - 1)
        self.seen += 1
        if self.seen < FRAME_BITS:
            return None

        if not self.aligned:
            aux = check_frame(self.window)
            if aux is None:
                if self.good and self.since_frame + 1 >= FRAME_BITS:
                    self.good = 0
                self.since_frame += 1
                return None
            if self.good and self.since_frame + 1 != FRAME_BITS:
                self.good = 0
            self.good += 1
            self.since_frame = 0
            if self.good == GOOD_TO_ALIGN:
                self.aligned = True
                self.fails = 0
                self.frames.append(aux)
                return aux
            return None

        self.since_frame += 1
        if self.since_frame < FRAME_BITS:
            return None
        self.since_frame = 0
        aux = check_frame(self.window)
        if aux is None:
            self.dropped += 1
            self.fails += 1
            if self.fails == FAILS_TO_HUNT:
                self.aligned = False
                self.good = 0
            return None
        self.fails = 0
        self.frames.append(aux)
        return aux

    def push_all(self, bits):
        for bit in bits:
            self.push(bit)
        return self.frames
