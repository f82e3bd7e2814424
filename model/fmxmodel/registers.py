"""Register values and the counters' rules."""

RELEASES = ("1.0", "1.1", "2.0", "2.1", "3.0")
RELEASE = "3.0"

ID_RELEASE_1_0 = 0x464D5801
ID_RELEASE_1_1 = 0x464D5802
ID_RELEASE_2_0 = 0x464D5803
ID_RELEASE_2_1 = 0x464D5804
ID_RELEASE_3_0 = 0x464D5805
IDS = {"1.0": ID_RELEASE_1_0, "1.1": ID_RELEASE_1_1, "2.0": ID_RELEASE_2_0, "2.1": ID_RELEASE_2_1,
       "3.0": ID_RELEASE_3_0}
ID = IDS[RELEASE]

ADDR_STATUS = 0x05
ADDR_CNT_LOCK_LOSS = 0x19
COUNTER_MAX = 0xFFFF
STATUS_LOCK_LOST = 1 << 2


def from_release(release, first):
    return RELEASES.index(release) >= RELEASES.index(first)


class Counter:
    """A clear-on-read counter: it saturates, and a read subtracts the value it took,
    so that counts during the frame stay for the next read."""

    def __init__(self):
        self.value = 0
        self.taken = None

    def count(self, step=1):
        self.value = min(self.value + step, COUNTER_MAX)

    def capture(self):
        self.taken = self.value
        return self.taken

    def commit(self):
        if self.taken is not None:
            self.value -= self.taken
            self.taken = None

    def read(self):
        value = self.capture()
        self.commit()
        return value


class Status:
    """STATUS, core cycle by core cycle. From release 2.1 bit 2 is lock_lost, which every
    counted loss sets and a write with bit 2 at 1 clears. A loss in the cycle of a
    clearing write wins. Only rst_n resets it."""

    def __init__(self, release=RELEASE):
        self.release = release
        self.has_flag = from_release(release, "2.1")
        self.lock_lost = False

    def reset(self):
        self.lock_lost = False

    def read(self, locked=False, searching=False):
        value = int(searching) << 1 | int(locked)
        if self.lock_lost:
            value |= STATUS_LOCK_LOST
        return value

    def clock(self, loss=False, write=None):
        """End one core cycle with a counted loss and a write of STATUS, either optional."""
        if not self.has_flag:
            return
        clear = write is not None and bool(write & STATUS_LOCK_LOST)
        self.lock_lost = loss or (self.lock_lost and not clear)
