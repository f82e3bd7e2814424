"""Reference model self-test."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from fmxmodel import audio, gf, interleaver, line, lock, registers, retlink, rs, scrambler, video  # noqa: E402

SEED_MODEL_TEST = 20261222


def random_data(rng):
    return [rng.randrange(256) for _ in range(rs.K)]


def add_errors(codeword, count, rng):
    received = list(codeword)
    for position in rng.sample(range(rs.N), count):
        received[position] ^= rng.randrange(1, 256)
    return received


def test_field_tables():
    assert gf.alpha_power(255) == 1
    assert gf.alpha_power(8) == 0x1D
    for a in range(1, 256):
        assert gf.mul(a, gf.inv(a)) == 1


def test_generator_roots():
    assert len(rs.GENERATOR) == rs.PARITY + 1 and rs.GENERATOR[-1] == 1
    assert rs.GENERATOR[::-1] == [1, 59, 13, 104, 189, 68, 209, 30, 8, 163, 65, 41, 229, 98, 50, 36, 59]
    for i in range(rs.PARITY):
        assert gf.poly_eval(rs.GENERATOR, gf.alpha_power(i)) == 0


def test_round_trip_up_to_eight_errors():
    rng = random.Random(SEED_MODEL_TEST)
    for count in range(rs.T + 1):
        for _ in range(12):
            codeword = rs.encode(random_data(rng))
            result = rs.decode(add_errors(codeword, count, rng))
            assert not result.fail
            assert result.nerr == count
            assert result.codeword == codeword


def test_more_than_eight_errors_detected():
    rng = random.Random(SEED_MODEL_TEST + 1)
    for count in range(rs.T + 1, 2 * rs.T + 1):
        for _ in range(12):
            codeword = rs.encode(random_data(rng))
            received = add_errors(codeword, count, rng)
            result = rs.decode(received)
            assert result.fail
            assert result.codeword == received


def test_word_packing():
    rng = random.Random(SEED_MODEL_TEST + 2)
    words = [rng.randrange(1 << 24) for _ in range(rs.WORDS_IN)]
    encoded = rs.encode_words(words)
    assert encoded[:79] == words[:79]
    assert encoded[79] >> 8 == words[79] >> 8
    decoded, result = rs.decode_words(encoded)
    assert decoded[:79] == words[:79] and decoded[79] >> 8 == words[79] >> 8
    assert result.nerr == 0 and not result.fail


def test_interleaver_permutations():
    for role_step in (interleaver.TX_STEP, interleaver.RX_STEP):
        for block in range(12):
            assert sorted(interleaver.read_addresses(role_step, block)) == list(range(340))
            assert sorted(interleaver.write_addresses(role_step, block)) == list(range(340))


def test_interleaver_line_order():
    rng = random.Random(SEED_MODEL_TEST + 3)
    for role_step, to_line in ((interleaver.TX_STEP, True), (interleaver.RX_STEP, False)):
        buffer = interleaver.InPlaceBuffer(role_step)
        blocks = 6
        source = [rng.randrange(1 << 24) for _ in range(blocks * 340)]
        output = []
        written = 0
        while len(output) < len(source):
            if written < len(source) and (rng.random() < 0.6 or not buffer.can_read()):
                try:
                    buffer.write(source[written])
                    written += 1
                    continue
                except RuntimeError:
                    pass
            output.append(buffer.read())
        for block in range(blocks):
            base = 340 * block
            for index in range(340):
                if to_line:
                    expected = source[base + interleaver.line_to_stream(index)]
                else:
                    expected = source[base + interleaver.stream_to_line(index)]
                assert output[base + index] == expected


def test_writer_never_passes_reader():
    for role_step in (interleaver.TX_STEP, interleaver.RX_STEP):
        buffer = interleaver.InPlaceBuffer(role_step)
        for _ in range(340):
            buffer.write(0)
        for _ in range(5 * 340):
            buffer.read()
            buffer.write(0)
        buffer = interleaver.InPlaceBuffer(role_step)
        for _ in range(340):
            buffer.write(0)
        try:
            buffer.write(0)
        except RuntimeError:
            pass
        else:
            raise AssertionError("write before read was not refused")


def test_offset_gray_code():
    codes = [interleaver.gray_encode(count) for count in range(340)]
    assert len(set(codes)) == 340 and max(codes) < 512
    for count in range(340):
        change = codes[count] ^ codes[(count + 1) % 340]
        assert change and change & (change - 1) == 0
        assert interleaver.gray_decode(codes[count]) == count


def test_scrambler_recurrence():
    bits = scrambler.stream(2000)
    history = [1] * 23
    for _ in range(2000):
        history.append(history[-18] ^ history[-23])
    assert history[23:] == bits


def test_scrambler_first_words():
    masks = scrambler.slot_masks()
    assert [masks[i] for i in range(4)] == [0x00003E, 0x000FFC, 0x03E0F8, 0xFFFFCE]
    assert scrambler.slot_mask(0) == 0
    assert scrambler.slot_mask(1) == 0x000FFC
    assert scrambler.slot_mask(79) & 0xFF == 0
    assert scrambler.slot_mask(79) == masks[79] & 0xFFFF00


def test_scrambler_period():
    period = (1 << 23) - 1
    poly = (1 << 23) | (1 << 18) | 1

    def power_of_x(exponent):
        result, base = 1, 2
        while exponent:
            if exponent & 1:
                result = reduce(multiply(result, base))
            base = reduce(multiply(base, base))
            exponent >>= 1
        return result

    def multiply(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            a <<= 1
            b >>= 1
        return product

    def reduce(value):
        while value.bit_length() > 23:
            value ^= poly << (value.bit_length() - 24)
        return value

    assert power_of_x(period) == 1
    for prime in (47, 178481):
        assert power_of_x(period // prime) != 1


def test_header_round_trip():
    rng = random.Random(SEED_MODEL_TEST + 4)
    for _ in range(200):
        header = line.Header(rng.randrange(128), rng.randrange(128), rng.randrange(128),
                             rng.randrange(4), rng.randrange(2))
        assert line.Header.unpack(header.pack()) == header


def random_payloads(rng):
    payloads = []
    for codeword in range(line.CODEWORDS):
        capacity = line.capacity(codeword)
        aux = [line.aux_word(1, rng.randrange(8), 0, 0)] if codeword == 0 else []
        n_aud = rng.randrange(4)
        room = capacity - len(aux) - n_aud
        n_pix_a = rng.randrange(room + 1)
        n_run = rng.randrange(room - n_pix_a + 1)
        n_pix_b = rng.randrange(room - n_pix_a - n_run + 1)
        payloads.append(line.Payload(
            [rng.randrange(1 << 24) for _ in range(n_pix_a)],
            [line.run_word(rng.randrange(1, 65), rng.randrange(2), rng.randrange(2)) for _ in range(n_run)],
            [rng.randrange(1 << 24) for _ in range(n_pix_b)],
            [rng.randrange(1 << 24) for _ in range(n_aud)],
            aux))
    return payloads


def test_superframe_round_trip():
    rng = random.Random(SEED_MODEL_TEST + 5)
    for count in (0, 1, 8191):
        payloads = random_payloads(rng)
        codewords = line.build_superframe(count, payloads)
        words = line.superframe_line(codewords)
        assert len(words) == 680 and words[0] == line.MARKER
        for codeword in range(line.CODEWORDS):
            block, lane = divmod(codeword, 4)
            for word in rng.sample(range(85), 2):
                words[340 * block + 4 * word + lane] ^= rng.randrange(1, 1 << 24)
        parsed, results = line.parse_superframe(words)
        for codeword in range(line.CODEWORDS):
            assert not results[codeword].fail
            assert parsed[codeword].header_valid and parsed[codeword].marker_ok
            assert parsed[codeword].payload == payloads[codeword]
            assert parsed[codeword].superframe_count == count % 8192
            assert parsed[codeword].tail_codeword == codeword


def test_marker_lock():
    rng = random.Random(SEED_MODEL_TEST + 6)
    start = 123
    stream = [rng.randrange(1 << 24) for _ in range(start)]
    for count in range(10):
        stream += line.superframe_line(line.build_superframe(count, random_payloads(rng)))
    assert lock.MarkerLock().push_all(stream)[0] == (start + 2 * 680, "locked")

    # Break every marker from superframe 4 on
    for superframe in range(4, 10):
        stream[start + 680 * superframe] ^= 1
    events = lock.MarkerLock().push_all(stream)
    expected = [(start + 680 * m, e) for m, e in
                ((2, "locked"), (3, "marker"), (4, "miss"), (5, "miss"), (6, "miss"), (7, "lost"))]
    assert events == expected


def test_lock_loss_count():
    rng = random.Random(SEED_MODEL_TEST + 6)
    stream = []
    for count in range(12):
        stream += line.superframe_line(line.build_superframe(count, random_payloads(rng)))

    # Four missed markers lose lock once, and the search locks again
    for superframe in range(3, 7):
        stream[680 * superframe] ^= 1
    search = lock.MarkerLock()
    search.push_all(stream[:680 * 10])
    assert search.lock_losses.value == 1 and search.locked

    # A failure while locked counts, one while searching does not, nor does a reset
    search.abort()
    search.abort()
    search.reset()
    assert search.lock_losses.read() == 2
    assert search.lock_losses.value == 0

    # A loss between the capture and the subtraction stays for the next read
    search.lock_losses.count()
    search.lock_losses.capture()
    search.lock_losses.count()
    search.lock_losses.commit()
    assert search.lock_losses.value == 1

    # The count saturates
    search.lock_losses.value = registers.COUNTER_MAX
    search.lock_losses.count()
    assert search.lock_losses.read() == registers.COUNTER_MAX
    assert registers.IDS["1.1"] == 0x464D5802


def test_release_ids():
    assert registers.IDS["2.0"] == 0x464D5803
    assert registers.IDS["2.1"] == 0x464D5804
    assert registers.IDS["3.0"] == 0x464D5805
    assert registers.RELEASE == "3.0" and registers.ID == registers.IDS["3.0"]


def test_lock_lost_rules():
    status = registers.Status("2.1")
    lost = registers.STATUS_LOCK_LOST

    # A loss sets the flag, and idle cycles keep it
    assert status.read() == 0
    status.clock(loss=True)
    for _ in range(3):
        status.clock()
    assert status.read() == lost

    # A write with bit 2 at 0 leaves it, and bits 1:0 follow their inputs only
    status.clock(write=0xFFFFFFFB)
    assert status.read() == lost
    assert status.read(locked=True) == lost | 1
    assert status.read(searching=True) == lost | 2

    # A write with bit 2 at 1 clears it
    status.clock(write=lost)
    assert status.read() == 0

    # A loss in the cycle of a clearing write wins
    status.clock(loss=True, write=0xFFFFFFFF)
    assert status.read() == lost

    # A read in the cycle of the loss returns the value from before it
    status.clock(write=lost)
    value = status.read()
    status.clock(loss=True)
    assert value == 0 and status.read() == lost

    # Only rst_n resets it
    status.reset()
    assert status.read() == 0


def test_lock_lost_after_reset():
    status = registers.Status("2.1")
    lost = registers.STATUS_LOCK_LOST

    # First cycle: a read returns 0 and a clearing write finds nothing
    status.clock(loss=True)
    status.reset()
    assert status.read() == 0
    status.clock(write=lost)
    assert status.read() == 0

    # First cycle: a loss with a clearing write leaves the flag set
    status.reset()
    value = status.read()
    status.clock(loss=True, write=lost)
    assert value == 0 and status.read() == lost


def test_lock_lost_follows_count():
    rng = random.Random(SEED_MODEL_TEST + 6)
    stream = []
    for count in range(16):
        stream += line.superframe_line(line.build_superframe(count, random_payloads(rng)))
    for superframe in (3, 4, 5, 6, 11, 12, 13, 14):
        stream[680 * superframe] ^= 1

    # Set the flag in the cycle of every count, and clear it on the monitor's poll
    search = lock.MarkerLock()
    status = registers.Status("2.1")
    seen = 0
    for word in stream:
        before = search.lock_losses.value
        search.push(word)
        status.clock(loss=search.lock_losses.value != before)
        if status.read() & registers.STATUS_LOCK_LOST:
            seen += 1
            status.clock(write=registers.STATUS_LOCK_LOST)
    assert seen == 2 and search.lock_losses.value == 2

    # A read of the counter does not clear the flag
    status.clock(loss=True)
    assert search.lock_losses.read() == 2
    assert status.read() == registers.STATUS_LOCK_LOST

    # Domain resets and uncounted failures neither set nor clear it
    search.reset()
    search.abort()
    status.clock(loss=search.lock_losses.value != 0)
    assert status.read() == registers.STATUS_LOCK_LOST
    status.clock(write=registers.STATUS_LOCK_LOST)
    search.reset()
    search.abort()
    status.clock(loss=search.lock_losses.value != 0)
    assert status.read() == 0


def test_release_2_0_status():
    for status in (registers.Status("2.0"),):
        status.clock(loss=True)
        assert status.read() == 0
        status.clock(loss=True, write=0xFFFFFFFF)
        assert status.read() == 0
        assert status.read(locked=True, searching=True) == 3


def test_release_3_0_status():
    status = registers.Status()
    status.clock(loss=True)
    assert status.read() == registers.STATUS_LOCK_LOST


def test_video_round_trip():
    rng = random.Random(SEED_MODEL_TEST + 7)
    entries = []
    for row in range(4):
        entries += [video.Entry(0, 1, row == 0, rng.randrange(1 << 24)) for _ in range(44)]
        entries += [video.Entry(0, 0, row == 0, 0) for _ in range(148)]
        entries += [video.Entry(1, rng.randrange(2), 0, rng.randrange(1 << 24)) for _ in range(200)]
    tokens = video.pack(entries)
    for token in tokens:
        if token.is_run:
            assert line.split_run(token.word)[0] <= video.MAX_RUN
    assert video.unpack(tokens) == video.normalize(entries)
    rest = tokens
    while rest:
        counts = video.plan(rest, 78)
        assert 0 < sum(counts) <= 78
        pix_a, runs, pix_b = video.split_tokens(rest, counts)
        assert len(runs) == counts[1]
        rest = rest[sum(counts):]


def test_audio_plan():
    for frames in range(4):
        plan = audio.plan_superframe(frames)
        assert sum(plan) == 8 * frames and max(plan) <= 3
    assert audio.channel(3, 1) == 7


def test_return_link_frame():
    assert retlink.crc16(int.from_bytes(b"123456789", "big"), 72) == 0x29B1
    bits = [0, 1, 1]
    for value in range(8):
        bits += retlink.frame_bits(0x800000 | value)
    receiver = retlink.Receiver()
    assert receiver.push_all(bits) == [0x800000 | v for v in range(1, 8)]
    assert retlink.frame(0x812345) >> 40 == retlink.SYNC


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:  # report and go on
            failed += 1
            print(f"FAIL {name}: {error!r}", flush=True)
        else:
            passed += 1
            print(f"ok   {name}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
