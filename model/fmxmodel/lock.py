"""Receive marker search and lock."""

from . import line, registers

SPACING = line.SUPERFRAME_WORDS
MARKERS_TO_LOCK = 3
MISSES_TO_LOSE = 4


class MarkerLock:
    """Line-word model of the wide receiver's marker search.

    Every marker starts or extends a candidate at its phase modulo 680, and a
    candidate whose expected word is not a marker is dropped. The third marker
    in a row at one phase takes the position. While locked, a word at the
    expected position that is not the marker is a miss, and the fourth miss in a
    row returns to the search. From release 1.1 each return to the search from
    lock counts in CNT_LOCK_LOSS, whether from missed markers, a rising lock_fail
    or a line overrun.
    """

    def __init__(self):
        self.index = 0
        self.locked = False
        self.phase = None
        self.misses = 0
        self.candidates = {}
        self.events = []
        self.lock_losses = registers.Counter()

    def lose(self):
        self.locked = False
        self.phase = None
        self.candidates = {}
        self.lock_losses.count()

    def abort(self):
        """A rising lock_fail or a line overrun: counts only while locked."""
        if self.locked:
            self.lose()
            self.events.append((self.index, "lost"))

    def reset(self):
        """A reset of the receiving domains or of the core datapath: the search starts
        again and nothing is counted."""
        self.locked = False
        self.phase = None
        self.misses = 0
        self.candidates = {}

    def push(self, word):
        phase = self.index % SPACING
        is_marker = word == line.MARKER
        event = None

        if self.locked:
            if phase == self.phase:
                if is_marker:
                    self.misses = 0
                    event = "marker"
                else:
                    self.misses += 1
                    event = "miss"
                    if self.misses == MISSES_TO_LOSE:
                        self.lose()
                        event = "lost"
        else:
            if is_marker:
                count = self.candidates.get(phase, 0) + 1
                self.candidates[phase] = count
                if count == MARKERS_TO_LOCK:
                    self.locked = True
                    self.phase = phase
                    self.misses = 0
                    self.candidates = {}
                    event = "locked"
            else:
                self.candidates.pop(phase, None)

        if event is not None:
            self.events.append((self.index, event))
        self.index += 1
        return event

    def push_all(self, words):
        for word in words:
            self.push(word)
        return self.events
