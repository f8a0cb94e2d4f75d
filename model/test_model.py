import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rxbb_model as model

CODE = 0x4D21 | (0x5D8F << 15)


def preamble_samples(words, first_sample, symbols, amplitude_i, amplitude_q):
    samples = np.zeros((words, 4, 2), dtype=np.int64)
    signs = model.code_signs(CODE)
    for symbol in range(symbols):
        for k, sign in enumerate(signs):
            sample = first_sample + model.LAGS * symbol + 16 * k
            samples[sample // 4, sample % 4] = (sign * amplitude_i, sign * amplitude_q)
    return samples


def test_code_is_balanced_m_sequence():
    signs = model.code_signs(CODE)
    assert sum(signs) == -1
    for shift in range(1, 31):
        assert sum(signs[k] * signs[(k + shift) % 31] for k in range(31)) == -1


def test_autocorrelation_peak():
    lag = 4 * 37 + 2
    clean, _ = model.remove_dc(preamble_samples(2000, lag, 12, 20, -10), enabled=False)
    correlation = model.correlate(clean, CODE)

    # a word whose correlation lies wholly inside the preamble
    word = 120 + 37 + model.SYMBOL_WORDS * 5
    assert model.lag_group(word) == 37
    assert tuple(correlation[word, 2]) == (31 * 20, -31 * 10)
    assert tuple(correlation[word + 4, 2]) == (-20, 10)
    assert tuple(correlation[word + 1, 2]) == (0, 0)
    assert tuple(correlation[word, 1]) == (0, 0)

    sums = model.accumulate_block(correlation, 1024, 4, 0)
    energy, group, phase, noise = model.pass_one(sums, 1024, 4)
    assert (group, phase) == (37, 2)
    assert energy == (4 * 620) ** 2 + (4 * 310) ** 2
    assert model.is_detected(energy, noise, 32)


def test_rounding_of_saturated_sum():
    assert model.round_tap(32767) == 127
    assert model.round_tap(-32768) == -127
    assert model.round_tap(-32640) == -127
    assert model.round_tap(127) == 0
    assert model.round_tap(128) == 1
    assert model.round_tap(-129) == -1
    assert model.round_tap(-128) == 0

    clean, _ = model.remove_dc(preamble_samples(4000, 4 * 10, 20, 127, -127), enabled=False)
    correlation = model.correlate(clean, CODE)
    sums = model.accumulate_block(correlation, 1024, 12, 0)
    assert tuple(sums[10, 0]) == (32767, -32768)
    energies, rounded = model.pass_two(sums, 0)
    assert rounded[10][0] == (127, -127)
    assert model.tap_word(rounded[10]) & 0xFFFF == 0x817F


def test_accumulator_shift_and_saturation():
    correlation = np.zeros((2000, 4, 2), dtype=np.int64)
    correlation[:, 0, 0] = 3937
    correlation[:, 0, 1] = -3968
    sums = model.accumulate_block(correlation, 512, 9, 0)
    assert tuple(sums[0, 0]) == (32767, -32768)
    sums = model.accumulate_block(correlation, 512, 9, 3)
    assert tuple(sums[0, 0]) == (9 * 492, -9 * 496)


def test_lag_wrap_window_order():
    sums = np.zeros((model.LAG_GROUPS, 4, 2), dtype=np.int64)
    sums[2, 1] = (4000, 0)
    sums[121, 1] = (2400, 0)
    window = model.window_start(2, 6)
    assert window == 120
    energies, rounded = model.pass_two(sums, window)
    peak_energy = 4000 * 4000
    assert model.first_path(energies, peak_energy, 64) == (1, 1)
    assert model.select_fingers(energies, 2) == [(6, 1), (1, 1)]
    assert rounded[1][1] == (9, 0)

    # numbered modulo 496 the first path would fall 476 samples after the peak
    assert 4 * 1 + 1 < 4 * 6 + 1


def test_detection_threshold_edge():
    sums = np.zeros((model.LAG_GROUPS, 4, 2), dtype=np.int64)
    sums[5, 0] = (400, 0)
    sums[6:22, :] = (200, 0)
    energy, group, phase, noise = model.pass_one(sums, 1024, 2)
    assert (energy, group, phase) == (160000, 5, 0)
    assert noise == 160000 + 64 * 40000
    edge_noise = energy * 512 // 32
    assert not model.is_detected(energy, edge_noise, 32)
    assert model.is_detected(energy, edge_noise - 1, 32)


def test_tie_goes_to_earlier_word():
    sums = np.zeros((model.LAG_GROUPS, 4, 2), dtype=np.int64)
    sums[10, 3] = (100, 0)
    sums[100, 0] = (0, -100)
    start = 1024
    assert model.lag_group(start + model.SYMBOL_WORDS) == (start - 120) % 124
    first_group = (start - 120) % model.LAG_GROUPS
    energy, group, phase, _ = model.pass_one(sums, start, 2)
    expected = 10 if (10 - first_group) % 124 < (100 - first_group) % 124 else 100
    assert group == expected


def test_dc_removal_steps():
    samples = np.zeros((3, 4, 2), dtype=np.int64)
    samples[:, :, 0] = 100
    samples[:, :, 1] = -3
    clean, acc = model.remove_dc(samples)
    assert tuple(clean[0, 0]) == (100, -3)
    assert tuple(clean[1, 0]) == (100, -2)
    assert acc == [1196, -34]


def test_rake_start_range():
    for end in range(1000, 1124):
        for window in (0, 61, 123):
            r0 = model.rake_start(end, window)
            assert end - 243 <= r0 <= end - 120
            assert r0 % 124 == window


def test_sfd_pattern_bit_order():
    signs = [1, 1, 1, 0, 0, 1, 1, 0, 1, 0, 1]
    assert model.sfd_pattern_at(signs, 10) == 0x35


def test_command_decoder():
    registers = model.RegisterFile(4)
    decoder = model.CommandDecoder()
    write = 0x8000 | (model.OP_WRITE << 12)
    assert decoder.take(0x1234) is None
    assert decoder.take(write | 0x0F) is None
    assert decoder.take(0x8000 | (model.OP_READ << 12) | 0x0F) == ("read", 0x0F)
    assert decoder.take(0x0055) is None
    assert decoder.take(write | 0x05) is None
    assert decoder.take(0x0001) == ("write", 0x05, 1)
    registers.write(0x05, 1)
    assert registers.read(0x05) == 2
    registers.write(0x05, 127)
    assert registers.read(0x05) == 64
    registers.write(0x09, 127)
    assert registers.read(0x09) == 123
    registers.write(0x0C, 0)
    assert registers.read(0x0C) == 1
    registers.write(0x00, 0)
    assert registers.read(0x00) == 0x5231
    assert registers.read(0x0E) == 4
    assert registers.read(0x40) == 0


def pack_words(samples):
    words = []
    for word in samples:
        value = 0
        for phase in range(4):
            value |= (int(word[phase, 0]) & 0xFF) << (16 * phase)
            value |= (int(word[phase, 1]) & 0xFF) << (16 * phase + 8)
        words.append(value)
    return words


def write_command(time, name, value):
    header = 0x8000 | (model.OP_WRITE << 12) | model.ADDRESS[name]
    return [("cmd", time, header), ("cmd", time, value)]


def test_stopped_search_leaves_nothing():
    samples = preamble_samples(4200, 4 * 1280 + 1, 10, 30, 0)
    noise = np.random.default_rng(7).integers(-60, 61, size=(1150, 4, 2))
    noisy = samples.copy()
    noisy[:1150] += noise
    settings = write_command(0, "BLOCK_N", 2) + write_command(0, "SFD_TIMEOUT", 8)
    searched = settings + write_command(0, "DET_FACTOR", 255)
    searched += write_command(132, "CTRL", 1) + write_command(976, "CTRL", 0)
    searched += write_command(1076, "DET_FACTOR", 100) + write_command(1156, "CTRL", 1)
    alone = settings + write_command(1076, "DET_FACTOR", 100)
    alone += write_command(1156, "CTRL", 1)

    stopped = model.simulate(pack_words(noisy), searched, 6, dc_enable=False)
    fresh = model.simulate(pack_words(samples), alone, 6, dc_enable=False)
    assert model.status_word(model.EVENT_ABORT, 0) == stopped.receive[0][1]
    first = stopped.packets[0]
    assert (first["S_k"], first["E_max"], first["P"]) == (1536, fresh.packets[0]["E_max"], fresh.packets[0]["P"])


if __name__ == "__main__":
    failed = 0
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print("PASS " + name)
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (name, error))
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    sys.exit(1 if failed else 0)
