"""In-place block interleaver addressing and offset Gray code."""

from . import line

BLOCK_WORDS = line.BLOCK_WORDS
MODULUS = BLOCK_WORDS - 1
TX_STEP = 85
RX_STEP = 4
GRAY_OFFSET = 86
GRAY_BITS = 9


def line_to_stream(j):
    """Stream index (codeword * 85 + word) carried by line word j of a block."""
    return 85 * (j % 4) + j // 4


def stream_to_line(i):
    return 4 * (i % 85) + i // 85


def step(role_step, block):
    """Return s(n) (transmit, step 85) or t(n) (receive, step 4) for block n."""
    value = role_step
    for _ in range(block):
        value = (role_step * value) % MODULUS
    return value


def read_address(role_step, block, index):
    """Address of read `index` of block `block` (line order in transmit, stream order in receive)."""
    if index == MODULUS:
        return MODULUS
    return (step(role_step, block) * index) % MODULUS


def write_address(role_step, block, index):
    """Address of write `index` of block `block`. Block 0 is written in order."""
    if block == 0:
        return index
    return read_address(role_step, block - 1, index)


def read_addresses(role_step, block):
    return [read_address(role_step, block, i) for i in range(BLOCK_WORDS)]


def write_addresses(role_step, block):
    return [write_address(role_step, block, i) for i in range(BLOCK_WORDS)]


class InPlaceBuffer:
    """Word-level model of the 340-word in-place buffer.

    `write` takes the writer's stream in its order and `read` returns words in
    the reader's order. A write to an address whose old word has not been read
    raises, which is what "the writer never passes the reader" means.
    """

    def __init__(self, role_step):
        self.role_step = role_step
        self.memory = [None] * BLOCK_WORDS
        self.pending = [False] * BLOCK_WORDS
        self.write_block = 0
        self.write_index = 0
        self.read_block = 0
        self.read_index = 0

    def can_read(self):
        return self.write_block > self.read_block

    def write(self, word):
        address = write_address(self.role_step, self.write_block, self.write_index)
        if self.pending[address]:
            raise RuntimeError(f"writer passes reader at block {self.write_block} index {self.write_index}")
        self.memory[address] = word
        self.pending[address] = True
        self.write_index += 1
        if self.write_index == BLOCK_WORDS:
            self.write_index = 0
            self.write_block += 1

    def read(self):
        if not self.can_read():
            raise RuntimeError("block read before it is completely written")
        address = read_address(self.role_step, self.read_block, self.read_index)
        word = self.memory[address]
        self.pending[address] = False
        self.read_index += 1
        if self.read_index == BLOCK_WORDS:
            self.read_index = 0
            self.read_block += 1
        return word


def gray_encode(count):
    """Offset Gray code of a count 0..339."""
    value = count + GRAY_OFFSET
    return value ^ (value >> 1)


def gray_decode(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value - GRAY_OFFSET
