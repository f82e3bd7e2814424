#!/usr/bin/env python3
"""Check a captured transmit line against the reference model."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from fmxmodel import audio, line, rs  # noqa: E402


def check_superframe(words, number):
    """Rebuild one superframe from its own payloads and compare it word for word."""
    faults = []
    parsed, results = line.parse_superframe(words)
    for codeword, result in enumerate(results):
        if result.fail or result.nerr:
            faults.append(f"superframe {number} codeword {codeword} is not a clean codeword")
    if faults:
        return faults, None

    counts = {item.superframe_count for item in parsed}
    if len(counts) != 1:
        faults.append(f"superframe {number} carries counts {sorted(counts)}")
    for codeword, item in enumerate(parsed):
        if not item.header_valid:
            faults.append(f"superframe {number} codeword {codeword} has an invalid header")
        if item.tail_codeword != codeword:
            faults.append(f"superframe {number} codeword {codeword} carries index {item.tail_codeword}")
        if codeword == 0 and not item.marker_ok:
            faults.append(f"superframe {number} does not begin with the marker")
    if faults:
        return faults, None

    # Audio: whole frames, earliest codewords first, three at most in each
    per_codeword = [len(item.payload.aud) for item in parsed]
    total = sum(per_codeword)
    if total % audio.CHANNELS:
        faults.append(f"superframe {number} carries {total} audio words")
    elif per_codeword != audio.plan_superframe(total // audio.CHANNELS):
        faults.append(f"superframe {number} spreads audio as {per_codeword}")
    for sample_index, sample in enumerate(w for item in parsed for w in item.payload.aud):
        if sample >> 21 != sample_index % audio.CHANNELS:
            faults.append(f"superframe {number} audio word {sample_index} is {sample:06x}")
            break

    # Codeword 0 always carries the GPIO sample
    aux = parsed[0].payload.aux
    if len(aux) != 1 or not line.split_aux(aux[0])[0]:
        faults.append(f"superframe {number} codeword 0 has no GPIO word")

    rebuilt = line.superframe_line(line.build_superframe(counts.pop(), [item.payload for item in parsed]))
    for index, (expected, seen) in enumerate(zip(rebuilt, words)):
        if expected != seen:
            faults.append(f"superframe {number} line word {index} is {seen:06x}, the model gives {expected:06x}")
            break
    return faults, parsed[0].superframe_count


def main():
    path = sys.argv[1]
    with open(path) as handle:
        words = [int(text, 16) for text in handle.read().split()]
    superframes = len(words) // line.SUPERFRAME_WORDS
    print(f"check_line: {len(words)} words, {superframes} superframes from {path}")
    if superframes < 2:
        print("check_line: FAIL too few words captured")
        return 1

    faults = []
    counts = []
    for number in range(superframes):
        start = number * line.SUPERFRAME_WORDS
        found, count = check_superframe(words[start:start + line.SUPERFRAME_WORDS], number)
        faults += found
        counts.append(count)
        print(f"check_line: superframe {number} count {count}: {'FAIL' if found else 'pass'}")
    for before, after in zip(counts, counts[1:]):
        if before is not None and after is not None and after != (before + 1) % (1 << line.COUNT_BITS):
            faults.append(f"superframe count {after} follows {before}")

    for fault in faults[:10]:
        print(f"check_line: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
