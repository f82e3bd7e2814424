"""Register values and the counters' rules."""

ID_RELEASE_1_0 = 0x464D5801
ID_RELEASE_1_1 = 0x464D5802
ID = ID_RELEASE_1_1

ADDR_CNT_LOCK_LOSS = 0x19
COUNTER_MAX = 0xFFFF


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
