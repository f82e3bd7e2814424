"""Receive line streams for the chip testbench."""

from collections import namedtuple
import random

from . import audio, line, rs, scrambler, video

PIXEL_NS = 13.468
LINE_WORD_NS = 10.0
SUPERFRAME_NS = line.SUPERFRAME_WORDS * LINE_WORD_NS
CODEWORD_NS = SUPERFRAME_NS / line.CODEWORDS
AUDIO_FRAME_NS = 1.0e9 / 48000

LINE_KEY = 0xC3
MAGIC = 0x464D5843
HEADER_WORDS = 32

# Horizontal timing in pixel clocks: active, front porch, sync, back porch
FORMATS = {
    "1080p": (1920, 88, 44, 148),
    "720p": (1280, 110, 40, 220),
    "short": (320, 32, 16, 48),
}

Frame = namedtuple("Frame", "format blank_lines active_lines flat", defaults=(False,))


def pixel(key, column, flat=False):
    """RGB of an active pixel. The first pixel of a line is its unique key."""
    if column == 0:
        return (LINE_KEY << 16) | (key & 0xFFFF)
    if flat:
        return line.MARKER
    kind = key % 4
    if kind == 0:
        return 0xFFFFFF
    if kind == 1:
        return column & 0xFF
    if kind == 2:
        return line.MARKER
    value = (key * 0x9E3779B1 ^ column * 0x85EBCA77) & 0xFFFFFFFF
    return (value ^ (value >> 13)) & 0xFFFFFF


def frame_entries(frame, first_key):
    """Entries of one frame: vertical front porch, one sync line, one back porch line, active lines."""
    active, front, sync, back = FORMATS[frame.format]
    length = active + front + sync + back
    v_front = max(1, frame.blank_lines - 2)
    entries = []
    key = first_key
    rows = v_front + 2 + frame.active_lines
    for row in range(rows):
        is_active = row >= v_front + 2
        vs = 1 if row == v_front else 0
        for column in range(length):
            de = 1 if is_active and column < active else 0
            hs = 1 if active + front <= column < active + front + sync else 0
            rgb = pixel(key, column, frame.flat) if de else 0
            entries.append(video.Entry(de, hs, vs, rgb))
        if is_active:
            key += 1
    return entries, key


def timed_tokens(entries, start_ns):
    """Pack entries into tokens, each with the time at which the transmitter can send it."""
    tokens = video.pack(entries)
    times = []
    run_length = 0
    run_hs = run_vs = 0
    for index, entry in enumerate(entries):
        arrival = start_ns + index * PIXEL_NS
        if entry.de:
            if run_length:
                times.append(arrival)
                run_length = 0
            times.append(arrival)
            continue
        if run_length and (entry.hs != run_hs or entry.vs != run_vs or run_length == video.MAX_RUN):
            times.append(arrival)
            run_length = 0
        run_hs, run_vs = entry.hs, entry.vs
        run_length += 1
    if run_length:
        times.append(start_ns + len(entries) * PIXEL_NS)
    assert len(times) == len(tokens)
    return list(zip(times, tokens))


def audio_sample(frame, channel):
    value = (frame * 0x2545F491 ^ channel * 0x9E3779B9) & 0xFFFFFFFF
    value ^= value >> 15
    return ((channel & 7) << 21) | (1 << 20) | ((frame & 0xFFF) << 8) | (value & 0xFF)


def gpio_value(superframe):
    """GPIO of a superframe; consecutive values always differ."""
    return (3 * superframe) % 8


def symbol_errors(rng, count, exclude=()):
    positions = rng.sample([p for p in range(rs.N) if p not in exclude], count)
    return {p: rng.randrange(1, 256) for p in positions}


def invalid_header_codeword(superframe, codeword, payload):
    """Encode a codeword whose header asks for more words than the codeword holds."""
    words = line.plain_codeword(codeword, superframe, payload)
    header = line.Header.unpack(words[line.header_slot(codeword)])
    header.n_pix_a = 127
    words[line.header_slot(codeword)] = header.pack()
    return rs.encode_words(scrambler.scramble_codeword(words, codeword))


def wrong_tail_codeword(superframe, codeword, payload):
    """Encode a codeword whose tail carries the next superframe's count."""
    return rs.encode_words(line.encoder_input(codeword, superframe + 1, payload))


def apply_errors(words, errors):
    words = list(words)
    for position, value in errors.items():
        word, byte = divmod(position, 3)
        words[word] ^= value << (8 * (2 - byte))
    return words


class Scenario:
    """A receive line stream with its streams and the outputs that the chip must deliver."""

    def __init__(self, name, superframes, seed, note):
        self.name = name
        self.note = note
        self.superframes = superframes
        self.rng = random.Random(seed)
        self.data_from = 6
        self.frames = []
        self.check_frames = 0
        self.error_from = 0
        self.error_to = 0
        self.marker_miss = set()
        self.uncorrectable = {}
        self.bad_header = set()
        self.bad_tail = set()
        self.no_audio = set()
        self.usb = []
        self.events = []

    def build(self):
        video_start = self.data_from * SUPERFRAME_NS - 2 * CODEWORD_NS
        audio_start = self.data_from * SUPERFRAME_NS - AUDIO_FRAME_NS
        entries = []
        key = 0
        checked_entries = 0
        for index, frame in enumerate(self.frames):
            frame_list, key = frame_entries(frame, key)
            entries += frame_list
            if index < self.check_frames:
                checked_entries = len(entries)
        tokens = timed_tokens(entries, video_start)
        checked_tokens = len(video.pack(entries[:checked_entries]))

        token_cursor = 0
        audio_frames = 0
        samples = []
        usb_cursor = 0
        usb_sent = []
        self.line = []
        self.gpio = []
        self.corrected = 0
        self.uncorrectable_count = 0
        self.marker_misses = 0
        self.most_video_words = 0
        for superframe in range(self.superframes):
            start = superframe * SUPERFRAME_NS
            data = superframe >= self.data_from

            # Whole audio frames that are complete at the superframe's start
            frames_now = 0
            if data and superframe not in self.no_audio:
                ready = int((start - audio_start) // AUDIO_FRAME_NS)
                frames_now = audio.frames_for_superframe(max(0, ready - audio_frames))
            audio_words = [audio_sample(audio_frames + f, c) for f in range(frames_now) for c in range(8)]
            audio_frames += frames_now
            samples += audio_words
            audio_plan = audio.plan_superframe(frames_now)

            self.gpio.append(gpio_value(superframe))
            payloads = []
            for codeword in range(line.CODEWORDS):
                built = start + codeword * CODEWORD_NS
                if codeword == 0:
                    aux = [line.aux_word(1, self.gpio[-1], 0, 0)]
                elif data and usb_cursor < len(self.usb) and self.usb[usb_cursor][0] <= built:
                    aux = [line.aux_word(0, 0, 1, self.usb[usb_cursor][1])]
                    usb_sent.append(self.usb[usb_cursor][1])
                    usb_cursor += 1
                else:
                    aux = []
                aud = audio_words[:audio_plan[codeword]]
                audio_words = audio_words[audio_plan[codeword]:]
                pix_a, run, pix_b = [], [], []
                if data:
                    ready = token_cursor
                    while ready < len(tokens) and tokens[ready][0] <= built:
                        ready += 1
                    available = [token for _, token in tokens[token_cursor:ready]]
                    room = line.capacity(codeword) - len(aux) - len(aud)
                    counts = video.plan(available, room)
                    pix_a, run, pix_b = video.split_tokens(available, counts)
                    token_cursor += sum(counts)
                payloads.append(line.Payload(pix_a, run, pix_b, aud, aux))

            self.most_video_words = max(self.most_video_words,
                                        sum(len(p.pix_a) + len(p.run) + len(p.pix_b) for p in payloads))
            codewords = line.build_superframe(superframe, payloads)
            for codeword in range(line.CODEWORDS):
                if (superframe, codeword) in self.bad_header:
                    codewords[codeword] = invalid_header_codeword(superframe, codeword, payloads[codeword])
                if (superframe, codeword) in self.bad_tail:
                    codewords[codeword] = wrong_tail_codeword(superframe, codeword, payloads[codeword])
            for codeword in range(line.CODEWORDS):
                codewords[codeword] = self.damage(superframe, codeword, codewords[codeword])
            words = line.superframe_line(codewords)
            if superframe in self.marker_miss:
                words[0] ^= 0x000100
                self.marker_misses += 1
            self.line += words

        if token_cursor < checked_tokens:
            raise ValueError(f"{self.name}: {checked_tokens - token_cursor} checked tokens did not fit")
        self.entries = video.normalize(entries[:len(video.unpack([t for _, t in tokens[:token_cursor]]))])
        self.checked_entries = checked_entries
        self.samples = samples
        self.usb_sent = usb_sent
        self.stray_markers = sum(1 for i, w in enumerate(self.line)
                                 if w == line.MARKER and i % line.SUPERFRAME_WORDS)
        return self

    def damage(self, superframe, codeword, words):
        """Add the symbol errors that this codeword is planned to carry."""
        if (superframe, codeword) in self.uncorrectable:
            count = self.uncorrectable[(superframe, codeword)]
            while True:
                damaged = apply_errors(words, symbol_errors(self.rng, count, exclude=(0, 1, 2)))
                if rs.decode_words(damaged)[1].fail:
                    self.uncorrectable_count += 1
                    return damaged
        if self.error_from <= superframe < self.error_to:
            count = 8 if (superframe + codeword) % 9 == 0 else self.rng.randrange(0, 9)
            exclude = (0, 1, 2) if codeword == 0 else ()
            self.corrected += count
            return apply_errors(words, symbol_errors(self.rng, count, exclude))
        return words

    def header(self):
        values = [0] * HEADER_WORDS
        values[0] = MAGIC
        values[1] = len(self.line)
        values[2] = len(self.entries)
        values[3] = self.checked_entries
        values[4] = len(self.samples)
        values[5] = len(self.samples)
        values[6] = len(self.gpio)
        values[7] = len(self.usb_sent)
        values[8] = self.corrected
        values[9] = self.uncorrectable_count
        values[15] = len(self.bad_header) + len(self.bad_tail)
        values[10] = self.marker_misses
        values[11] = self.data_from
        values[12] = self.error_from
        values[13] = self.error_to
        values[14] = self.most_video_words
        for index, event in enumerate(self.events[:16]):
            values[16 + index] = event
        return values

    def words(self):
        """Header, line words, entries {de, vs, hs, rgb}, audio samples, GPIO values, USB messages."""
        body = list(self.line)
        body += [(e.de << 26) | (e.vs << 25) | (e.hs << 24) | e.rgb for e in self.entries]
        body += self.samples
        body += self.gpio
        body += self.usb_sent
        return self.header() + body
