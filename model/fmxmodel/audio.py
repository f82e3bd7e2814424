"""Audio frames in superframes."""

CHANNELS = 8
MAX_PER_CODEWORD = 3
MAX_FRAMES = 3


def channel(lane, ws):
    """Channel number of an I2S lane and word select (0 = left)."""
    return 2 * lane + ws


def frames_for_superframe(buffered_frames):
    return min(buffered_frames, MAX_FRAMES)


def plan_superframe(frames, capacities=None):
    """Return audio words per codeword for `frames` whole frames.

    Words go to the earliest codewords first, three at most each. `capacities`
    optionally limits each codeword further.
    """
    words = CHANNELS * frames
    plan = []
    for codeword in range(8):
        limit = MAX_PER_CODEWORD
        if capacities is not None:
            limit = min(limit, capacities[codeword])
        count = min(limit, words)
        plan.append(count)
        words -= count
    if words:
        raise ValueError("frames do not fit the superframe")
    return plan


def split_frames(samples):
    """Group a superframe's audio words into frames of 8, channel order."""
    if len(samples) % CHANNELS:
        raise ValueError("a superframe carries whole frames only")
    return [samples[i:i + CHANNELS] for i in range(0, len(samples), CHANNELS)]


def channels_of(samples):
    """Channel of each audio word of a superframe."""
    return [i % CHANNELS for i in range(len(samples))]
