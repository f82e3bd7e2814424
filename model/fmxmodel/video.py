"""Video packing into pixel and run tokens."""

from collections import namedtuple

from . import line

MAX_RUN = 64

Entry = namedtuple("Entry", "de hs vs rgb")
Token = namedtuple("Token", "is_run word")


def pack(entries):
    """Turn one entry a pixel clock into pixel and run tokens.

    A run closes when hs or vs changes, when it reaches 64 entries, or when an
    active entry arrives. Blanking RGB is dropped.
    """
    tokens = []
    run_length = 0
    run_hs = run_vs = 0
    for entry in entries:
        if entry.de:
            if run_length:
                tokens.append(Token(True, line.run_word(run_length, run_hs, run_vs)))
                run_length = 0
            tokens.append(Token(False, entry.rgb & 0xFFFFFF))
            continue
        if run_length and (entry.hs != run_hs or entry.vs != run_vs or run_length == MAX_RUN):
            tokens.append(Token(True, line.run_word(run_length, run_hs, run_vs)))
            run_length = 0
        run_hs, run_vs = entry.hs, entry.vs
        run_length += 1
    if run_length:
        tokens.append(Token(True, line.run_word(run_length, run_hs, run_vs)))
    return tokens


def plan(tokens, cap):
    """Return (n_pix_a, n_run, n_pix_b) for the head of `tokens` within `cap` words."""
    counts = [0, 0, 0]
    section = 0
    used = 0
    for token in tokens:
        if used == cap:
            break
        if token.is_run:
            if section == 0:
                section = 1
            elif section == 2:
                break
        elif section == 1:
            section = 2
        counts[section] += 1
        used += 1
    return tuple(counts)


def unpack(tokens):
    """Expand tokens back to entries. Active entries take the last blanking hs and vs."""
    entries = []
    hs = vs = 0
    for token in tokens:
        if token.is_run:
            length, hs, vs = line.split_run(token.word)
            entries.extend([Entry(0, hs, vs, 0)] * length)
        else:
            entries.append(Entry(1, hs, vs, token.word))
    return entries


def normalize(entries):
    """What survives the link: blanking RGB is 0 and active hs, vs follow blanking."""
    result = []
    hs = vs = 0
    for entry in entries:
        if entry.de:
            result.append(Entry(1, hs, vs, entry.rgb & 0xFFFFFF))
        else:
            hs, vs = entry.hs, entry.vs
            result.append(Entry(0, hs, vs, 0))
    return result


def split_tokens(tokens, counts):
    """Split the head of `tokens` into the payload sections of `counts`."""
    n_pix_a, n_run, n_pix_b = counts
    head = tokens[:n_pix_a + n_run + n_pix_b]
    return ([t.word for t in head[:n_pix_a]],
            [t.word for t in head[n_pix_a:n_pix_a + n_run]],
            [t.word for t in head[n_pix_a + n_run:]])
