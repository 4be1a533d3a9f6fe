import random

from calomodel import links, secded
from calomodel.aligner import align_frames
from calomodel.scenario import Pulse, Scenario


def test_sample_word_layout():
    word = links.sample_data_word([1, 2, 3, 0x3FFF], 0x2A)
    assert word & 0x3FFF == 1
    assert (word >> 14) & 0x3FFF == 2
    assert (word >> 28) & 0x3FFF == 3
    assert (word >> 42) & 0x3FFF == 0x3FFF
    assert word >> 56 == 0x2A
    assert links.parse_sample_data_word(word) == ([1, 2, 3, 0x3FFF], 0x2A)


def test_sample_frame_lanes_round_trip():
    rng = random.Random(1)
    for _ in range(100):
        samples = [rng.randrange(16384) for _ in range(4)]
        count = rng.randrange(64)
        code = links.build_sample_frame(samples, count)
        lanes = links.split_lanes(code)
        assert len(lanes) == 5 and all(0 <= w < 1 << 14 for w in lanes)
        assert lanes[2] == (code >> 28) & 0x3FFF
        assert links.join_lanes(lanes) == code
        frame = links.parse_sample_frame(code)
        assert frame.samples == tuple(samples) and frame.count == count and frame.status == secded.CLEAN
    # position 14k is the first bit of lane k in time
    assert links.word_bits(links.split_lanes(1 << 28)[2])[0] == 1


def test_training_word():
    word = links.TRAINING_WORD
    assert links.word_bits(word) == [1] * 7 + [0] * 7
    rotations = {((word >> s) | (word << (14 - s))) & 0x3FFF for s in range(14)}
    assert len(rotations) == 14


def test_prbs7():
    bits = links.prbs7_bits(127 * 3)
    assert bits[:127] == bits[127:254]
    assert sum(bits[:127]) == 64
    assert len({tuple(bits[i:i + 7]) for i in range(127)}) == 127
    assert links.prbs7_errors(bits) == 0
    assert links.prbs7_errors(links.prbs7_bits(200, state=0x15)) == 0
    broken = list(bits)
    broken[100] ^= 1
    # one flipped bit is seen where it stands and again at both taps
    assert links.prbs7_errors(broken) == 3
    words = links.prbs7_words(20)
    assert [b for w in words for b in links.word_bits(w)] == links.prbs7_bits(280)


def test_count_checker():
    checker = links.CountChecker()
    assert all(checker.check(c) for c in [60, 61, 62, 63, 0, 1, 2])
    assert checker.check(0)             # restart at 0 from 2
    assert checker.check(1)
    assert not checker.check(5)
    assert checker.check(6)
    assert checker.errors == 1


def test_neighbour_frame_layout():
    payload = links.peak_payload(11, 0xBEEF, 0x1234)
    assert payload == 11 | (0xBEEF << 4) | (0x1234 << 20)
    code = links.build_neighbour_frame(links.TYPE_PEAK, 3, payload)
    assert code >> 56 == 0
    assert secded.extract(code, 56) == (payload << 5) | (3 << 3) | 1
    frame = links.parse_neighbour_frame(code)
    assert (frame.frame_type, frame.status, frame.row, frame.energy, frame.tick) == (1, 3, 11, 0xBEEF, 0x1234)
    ticks = links.neighbour_lane_words(code)
    assert ticks[0][1] == (code >> 28) & 0x3FFF and ticks[1][0] == (code >> 14) & 0x3FFF
    assert links.neighbour_from_lane_words(ticks) == code
    train = links.parse_neighbour_frame(links.build_neighbour_frame(links.TYPE_TRAIN, 0, links.TRAIN_PAYLOAD))
    assert train.good and train.payload == 0xAB255451D1A
    reserved = links.parse_neighbour_frame(links.build_neighbour_frame(5, 0, 0))
    assert not reserved.good


def test_count_restart_at_start_of_burst_is_accepted():
    # senders restart the count at 0 at tick 150, where it would have been 150 & 63 = 22
    scenario = Scenario(300, [Pulse(3, 200.4, 800.0)], pedestal=100, sob_ticks=[150])
    frames = scenario.link_frames(latency=8)
    assert links.parse_sample_frame(frames[149 + 8][0]).count == 21
    assert links.parse_sample_frame(frames[150 + 8][0]).count == 0
    assert links.parse_sample_frame(frames[151 + 8][0]).count == 1
    sets, receivers = align_frames(frames, latency=8, sob_ticks=[150])
    assert [s.tick for s in sets] == list(range(300))
    assert all(all(s.live) for s in sets)
    assert [s.tick for s in sets if s.restart] == [150]
    assert sum(r.counts.errors for r in receivers) == 0


def test_count_error_and_corrupted_frames():
    scenario = Scenario(100, pedestal=100)
    frames = scenario.link_frames(latency=8)
    frames[40 + 8][2] = links.build_sample_frame([100] * 4, 7)             # wrong count on link 2
    frames[60 + 8][4] ^= (1 << 13) | (1 << 40)                              # double error on link 4
    frames[70 + 8][1] ^= 1 << 69                                            # single error on link 1
    sets, receivers = align_frames(frames, latency=8)
    # the bad count and the next frame (compared with the bad one) both fail and are dropped
    assert receivers[2].counts.errors == 2
    assert not sets[40].live[2] and not sets[41].live[2] and sets[42].live[2]
    assert receivers[4].uncorrectable == 1 and not sets[60].live[4]
    assert receivers[1].corrected == 1 and sets[70].live[1] and sets[70].samples[4:8] == (100,) * 4
