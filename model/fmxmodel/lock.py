"""Receive marker search and lock."""

from . import line

SPACING = line.SUPERFRAME_WORDS
MARKERS_TO_LOCK = 3
MISSES_TO_LOSE = 4


class MarkerLock:
    """Line-word model of the wide receiver's marker search.

    Every marker starts or extends a candidate at its phase modulo 680, and a
    candidate whose expected word is not a marker is dropped. The third marker
    in a row at one phase takes the position. While locked, a word at the
    expected position that is not the marker is a miss, and the fourth miss in a
    row returns to the search.
    """

    def __init__(self):
        self.index = 0
        self.locked = False
        self.phase = None
        self.misses = 0
        self.candidates = {}
        self.events = []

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
                        self.locked = False
                        self.phase = None
                        self.candidates = {}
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
