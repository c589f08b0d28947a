#!/usr/bin/env python3
"""Self-check of the reference model and of the committed workload cases."""

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

import acq_model as model
import make_cases

HERE = Path(__file__).resolve().parent
CLIPPED = 0xFFF
LANES = 12
SIZE = model.Size(LANES)


def noise_words(rng, samples, size=SIZE):
    words = rng.integers(0, model.WORD_MASK + 1, size=(samples, size.channels))
    words[0][words[0] == model.FRAME_PATTERN] = 0x123
    return words


def lane_delays(rng, skews=None, size=SIZE):
    adc_delays = rng.uniform(0.0, 24.0, size=size.adcs)
    if skews is None:
        skews = rng.integers(-4, 5, size=(size.adcs, model.LANES_PER_ADC)) + rng.uniform(0.0, 1.0, size=(size.adcs, model.LANES_PER_ADC))
        skews[:, 0] = 0.0
    return (adc_delays[:, None] + np.asarray(skews, dtype=float)).reshape(size.channels)


def only(*adcs):
    return [a in adcs for a in range(SIZE.adcs)]


def assert_sets(result, words, enabled=None, count=None):
    if enabled is None:
        enabled = [True] * SIZE.adcs
    count = len(words) if count is None else count
    for a, adc in enumerate(result.adcs):
        if enabled[a]:
            assert adc.synced, f"ADC {a} not synced"
            assert adc.training_samples > 0, f"ADC {a} locked after its training ended"
    assert len(result.sets) >= count, f"{len(result.sets)} sets read, {count} expected"
    for n in range(count):
        read = result.sets[n]
        assert read.index == n % model.INDEX_MODULUS
        channels = read.channels()
        for c in range(SIZE.channels):
            expected = int(words[n][c]) if enabled[c // model.LANES_PER_ADC] else 0
            assert channels[c] == expected, f"set {n} channel {c}: {channels[c]:03x} instead of {expected:03x}"


def test_ppm_both_ways():
    rng = np.random.default_rng(1)
    for ppm in (-300.0, 0.0, 300.0):
        words = noise_words(rng, 80)
        stimulus = model.Stimulus(words=words, delays=lane_delays(rng), ppm=ppm)
        result = model.capture(stimulus, LANES)
        assert len({lane.tracking_cycle for lane in result.lanes}) == 1
        assert_sets(result, words)


def test_tracker_picks_each_bit_inside_the_eye():
    rng = np.random.default_rng(9)
    for ppm in (-300.0, -100.0, 0.0, 100.0, 300.0):
        for delay in (0.2, 5.7, 9.9):
            words = noise_words(rng, 250)
            stimulus = model.Stimulus(words=words, delays=np.full(SIZE.channels, delay), ppm=ppm)
            lane = model.track_lane(stimulus.lane_samples(0))
            position = np.array(lane.picks) * stimulus.bits_per_sample() - delay
            slots = np.floor(position)
            margin = np.minimum(position - slots, slots + 1 - position) / stimulus.bits_per_sample()
            assert np.all(np.diff(slots) == 1), f"bit dropped or repeated at {ppm} ppm"
            assert margin.min() > 0.75, f"pick {margin.min():.2f} samples from an edge at {ppm} ppm"


def test_tracker_holds_phase_through_300_clipped_words_after_training():
    rng = np.random.default_rng(11)
    for ppm in (-300.0, 300.0):
        for delay in (0.1, 2.5, 5.9, 7.3, 11.6):
            words = noise_words(rng, 330)
            words[:300, 0] = CLIPPED
            stimulus = model.Stimulus(words=words, delays=np.full(SIZE.channels, delay), ppm=ppm)
            lane = model.run_lane(stimulus.lane_samples(0), holdover_limit=10 ** 6)
            received = [word for word, _, _ in lane.words]
            first = received.index(CLIPPED)
            assert received[first:first + len(words)] == [int(w) for w in words[:, 0]], f"{ppm} ppm, delay {delay}"


def bits_before_lock(slips):
    return (2 * slips + model.LOCK_COUNT) * model.WORD_BITS + slips


def test_frame_aligner_slips_until_lock():
    rng = np.random.default_rng(12)
    words = noise_words(rng, 10)
    seen = set()
    for delay in np.arange(0.0, 12.0, 0.5):
        stimulus = model.Stimulus(words=words, delays=np.full(SIZE.channels, delay), training_words=60)
        lane = model.run_lane(stimulus.lane_samples(0))
        slips = lane.slips
        seen.add(slips)

        # each slip drops one bit and skips the next word
        assert lane.words[0][1] == bits_before_lock(slips) + model.WORD_BITS - 1
        assert lane.words[0][0] == model.FRAME_PATTERN
    assert seen == set(range(model.WORD_BITS))


def test_read_limit_trails_by_margin():
    rng = np.random.default_rng(10)
    words = noise_words(rng, 50)
    stimulus = model.Stimulus(words=words, delays=lane_delays(rng))
    for margin in (0, 4, 10):
        result = model.capture(stimulus, LANES, enabled=only(3, 8), margin=margin)
        written = min(len(result.adcs[a].samples) for a in (3, 8))
        assert len(result.sets) == written - max(margin, 1)
        assert_sets(result, words, enabled=only(3, 8))


def clipped_stimulus(ppm, run_words, seed):
    rng = np.random.default_rng(seed)
    words = noise_words(rng, 20 + run_words + 30)
    words[20:20 + run_words, 5] = CLIPPED
    return model.Stimulus(words=words, delays=lane_delays(rng), ppm=ppm), words


def test_clipped_run_of_32_words():
    for ppm in (-300.0, 300.0):
        stimulus, words = clipped_stimulus(ppm, 32, seed=2)
        result = model.capture(stimulus, LANES, enabled=only(1, 7))
        assert result.lanes[5].lost_cycle is None
        assert_sets(result, words, enabled=only(1, 7))


def test_clipped_run_of_300_words():
    for ppm in (-300.0, 300.0):
        stimulus, words = clipped_stimulus(ppm, 300, seed=3)

        # tracker and gearbox keep the word alignment
        result = model.capture(stimulus, LANES, enabled=only(1, 7), holdover_limit=10 ** 6)
        assert_sets(result, words, enabled=only(1, 7))

        # the run is longer than the holdover limit, so the lane loses lock and its ADC reads as 0
        result = model.capture(stimulus, LANES, enabled=only(1, 7))
        lost = result.adcs[1].lost_cycle
        assert result.lanes[5].lost_cycle == lost and lost is not None
        after = [s for s in result.sets if s.cycle > lost + model.INDEX_DELAY]
        assert after and all(s.adc_words[1] == 0 for s in after)
        assert_sets(result, words, enabled=only(1, 7), count=20)


def test_first_word_equal_to_pattern():
    rng = np.random.default_rng(4)
    skews = np.zeros((SIZE.adcs, model.LANES_PER_ADC))
    skews[2] = (0.0, -5.0, 5.0, 2.0)
    for lane in (9, 10):
        words = noise_words(rng, 60)
        words[0, lane] = model.FRAME_PATTERN
        stimulus = model.Stimulus(words=words, delays=lane_delays(rng, skews), ppm=100.0)
        result = model.capture(stimulus, LANES, enabled=only(2, 3))
        assert not result.adcs[2].misaligned
        assert_sets(result, words, enabled=only(2, 3))


def test_lane_skews_of_five_bits():
    rng = np.random.default_rng(5)
    skews = np.tile([0.0, -5.0, 5.0, 0.0], (SIZE.adcs, 1))
    skews[1::2] = (0.0, 5.0, -5.0, -5.0)
    for ppm in (-300.0, 300.0):
        words = noise_words(rng, 60)
        stimulus = model.Stimulus(words=words, delays=lane_delays(rng, skews), ppm=ppm)
        assert_sets(model.capture(stimulus, LANES), words)


def test_lane_two_words_late_is_misaligned():
    rng = np.random.default_rng(6)
    skews = np.zeros((SIZE.adcs, model.LANES_PER_ADC))
    skews[4, 3] = 2 * model.WORD_BITS
    words = noise_words(rng, 40)
    result = model.capture(model.Stimulus(words=words, delays=lane_delays(rng, skews)), LANES, enabled=only(4))
    assert result.adcs[4].misaligned and not result.adcs[4].synced
    assert not result.sets


def test_skew_window_start_rule():
    rng = np.random.default_rng(7)
    words = noise_words(rng, 60)
    delays = lane_delays(rng)
    delays[4 * 6:4 * 7] += 20 * model.WORD_BITS
    stimulus = model.Stimulus(words=words, delays=delays, training_words=60)
    assert not model.capture(stimulus, LANES, enabled=only(0, 6)).sets
    assert_sets(model.capture(stimulus, LANES, enabled=only(0, 6), skew_window=24), words, enabled=only(0, 6), count=30)


def test_crossbar_entries_above_47_give_zero():
    channels = list(range(100, 100 + SIZE.channels))
    mapping = list(range(SIZE.map_entries))
    mapping[17] = 50
    mapping[40] = 63
    beats = model.crossbar(channels, mapping)
    assert beats[1][1] == 0 and beats[2][8] == 0
    assert beats[0][3] == 103 and beats[2][15] == 147
    assert model.beat_line(beats[0])[:3] == f"{115:03x}"


def test_crossbar_of_8_lanes_gives_zero_from_entry_32():
    size = model.Size(8)
    channels = list(range(100, 100 + size.channels))
    mapping = list(range(size.map_entries))
    mapping[5] = 32
    mapping[30] = 63
    beats = model.crossbar(channels, mapping)
    assert len(beats) == size.beats == 2
    assert beats[0][5] == 0 and beats[1][14] == 0
    assert beats[0][4] == 104 and beats[1][15] == 131
    for wrong in (mapping[:16], mapping + [0] * 16):
        try:
            model.crossbar(channels, wrong)
        except model.ModelError:
            continue
        raise AssertionError(f"a map of {len(wrong)} entries passed for {size.channels} channels")


def test_sizes_other_than_8_and_12_lanes_fail():
    for lanes in (4, 10, 16):
        try:
            model.Size(lanes)
        except model.ModelError:
            continue
        raise AssertionError(f"{lanes} lanes passed")

    # a stimulus of 48 channels does not fit 8 lanes
    rng = np.random.default_rng(13)
    stimulus = model.Stimulus(words=noise_words(rng, 10), delays=lane_delays(rng))
    try:
        model.capture(stimulus, 8)
    except model.ModelError:
        return
    raise AssertionError("a stimulus of 48 channels passed at 8 lanes")


def test_agreement_check_fails_on_a_wrong_set():
    for lanes in (12, 8):
        size = model.Size(lanes)
        rng = np.random.default_rng(8)
        words = noise_words(rng, 40, size)
        stimulus = model.Stimulus(words=words, delays=lane_delays(rng, size=size))
        mapping = list(rng.permutation(size.map_entries))
        beats, sets = make_cases.expected_beats(stimulus, mapping, lanes)
        assert all(len(set_beats) == size.beats for set_beats in beats)
        make_cases.check_agreement(words, mapping, beats, sets)
        beats[17][-1][9] ^= 0x010
        try:
            make_cases.check_agreement(words, mapping, beats, sets)
        except model.ModelError:
            continue
        raise AssertionError(f"a wrong expected set passed the agreement check at {lanes} lanes")


def test_lane_count_from_the_configuration_header():
    assert make_cases.configured_lanes() in model.LANE_CHOICES
    with tempfile.TemporaryDirectory() as scratch:
        header = Path(scratch) / "acq_config.vh"
        header.write_text("// `define ACQ_LANES 12\n`define ACQ_LANES 8\n")
        assert make_cases.configured_lanes(header) == 8
        assert make_cases.chosen_sizes("config", header) == (8,)
        assert make_cases.chosen_sizes(None, header) == (8, 12)
        for text in ("`define ACQ_LANES 16\n", "`define ACQ_LANE 8\n", "`define ACQ_LANES 8\n`define ACQ_LANES 12\n",
                     "`define ACQ_LANES LANES\n", None):
            if text is None:
                header.unlink()
            else:
                header.write_text(text)
            try:
                make_cases.configured_lanes(header)
            except model.ModelError:
                continue
            raise AssertionError(f"header {text!r} passed")


def run_check(folder, *options):
    command = [sys.executable, str(HERE / "make_cases.py"), "--check", "--cases", str(folder), *options]
    return subprocess.run(command, capture_output=True, text=True)


def test_check_of_committed_cases():
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        for lanes in model.LANE_CHOICES:
            for name in make_cases.case_files(lanes):
                shutil.copy(make_cases.CASES / name, folder / name)
        checked = run_check(folder)
        assert checked.returncode == 0 and "6 files" in checked.stdout, checked.stderr
        checked = run_check(folder, "--lanes")
        assert checked.returncode == 0 and "3 files" in checked.stdout, checked.stderr

        for lanes in (8, 12):
            # one wrong digit in the expected stream
            expected = folder / make_cases.case_files(lanes)[2]
            lines = expected.read_text().splitlines()
            row = next(i for i, line in enumerate(lines) if not line.startswith("//")) + 100
            lines[row] = ("1" if lines[row][0] != "1" else "2") + lines[row][1:]
            expected.write_text("\n".join(lines) + "\n")
            assert run_check(folder, "--lanes", str(lanes)).returncode == 1

            expected.unlink()
            assert run_check(folder, "--lanes", str(lanes)).returncode == 1
        assert run_check(folder).returncode == 1


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    for name, test in tests:
        test()
        print(f"passed {name}")
    print(f"test_model: {len(tests)} tests passed")


if __name__ == "__main__":
    main()
