# ------------------------------------------------------------------------------
# test_codes.py  Gold and OVSF code structure
# ------------------------------------------------------------------------------
import importlib.util
import pathlib

import numpy as np
import pytest

from model import codes

FACTORS = (3, 7, 19, 73)


# ------------------------------------------------------------------------------
# OVSF
# ------------------------------------------------------------------------------
def tree(spreading_factor):
    # C(2SF, 2k) = (C, C) and C(2SF, 2k + 1) = (C, -C)
    level = [np.array([1])]
    while len(level) < spreading_factor:
        level = [np.concatenate(pair) for code in level for pair in ((code, code), (code, -code))]
    return level


@pytest.mark.parametrize("spreading_factor", [4, 8, 16, 32, 64, 128, 256, 512])
def test_ovsf_matches_code_tree(spreading_factor):
    for code, expected in enumerate(tree(spreading_factor)):
        assert np.array_equal(codes.ovsf_chips(spreading_factor, code), expected)


@pytest.mark.parametrize("spreading_factor", [4, 32, 512])
def test_ovsf_codes_are_orthogonal(spreading_factor):
    matrix = np.array([codes.ovsf_chips(spreading_factor, code) for code in range(spreading_factor)])
    assert np.array_equal(matrix @ matrix.T, spreading_factor * np.eye(spreading_factor, dtype=int))


def test_parent_code_is_first_half():
    for code in range(64):
        child = codes.ovsf_chips(64, code)
        assert np.array_equal(child[:32], codes.ovsf_chips(32, code >> 1))


def test_ovsf_rejects_missing_code():
    with pytest.raises(ValueError):
        codes.ovsf_chips(16, 16)


# ------------------------------------------------------------------------------
# Gold code
# ------------------------------------------------------------------------------
@pytest.mark.parametrize("taps, initial", [(codes.X_TAPS, codes.X_INITIAL), (codes.Y_TAPS, codes.Y_INITIAL)])
def test_sequences_have_full_period(taps, initial):
    bits = codes.sequence(taps, initial)
    period = codes.PERIOD
    assert np.array_equal(bits[period:period + codes.WIDTH], bits[:codes.WIDTH])
    assert int(bits[:period].sum()) == 1 << (codes.WIDTH - 1)
    for factor in FACTORS:
        part = period // factor
        assert not np.array_equal(bits[part:part + codes.WIDTH], bits[:codes.WIDTH])


def test_register_steps_follow_sequence():
    bits = codes.x_sequence()
    state = codes.x_seed(0)
    assert state == 1
    for index in range(200):
        assert state & 1 == bits[index]
        state = codes.step_register(state, codes.X_TAPS)
    y_state = codes.Y_INITIAL
    for _ in range(200):
        y_state = codes.step_register(y_state, codes.Y_TAPS)
    assert y_state == codes.register_state(codes.y_sequence(), 200)


def test_seed_is_shifted_x_register():
    state = codes.X_INITIAL
    for number in range(600):
        assert codes.x_seed(number) == state
        state = codes.step_register(state, codes.X_TAPS)
    for number in (8191, 24575, codes.PERIOD - 1):
        assert codes.x_position(codes.x_seed(number)) == number


def test_gold_chips_follow_definition():
    number = 37
    a, b = codes.gold_chips(codes.x_seed(number))
    x_bits = codes.x_sequence()
    y_bits = codes.y_sequence()
    for chip in (0, 1, 2, 1000, 38399):
        z_i = int(x_bits[(chip + number) % codes.PERIOD] ^ y_bits[chip])
        z_q = int(x_bits[(chip + number + codes.Q_OFFSET) % codes.PERIOD] ^ y_bits[chip + codes.Q_OFFSET])
        assert a[chip] == 1 - 2 * z_i
        assert b[chip] == 1 - 2 * z_q


def test_q_chip_from_register_masks():
    # The finger forms the Q chip from its registers with fixed masks
    path = pathlib.Path(codes.__file__).with_name("gold_masks.py")
    if not path.exists():
        pytest.skip("gold_masks.py is not present")
    spec = importlib.util.spec_from_file_location("gold_masks", path)
    masks = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(masks)
    x_mask = masks.mask_after(codes.X_TAPS, codes.Q_OFFSET)
    y_mask = masks.mask_after(codes.Y_TAPS, codes.Q_OFFSET)
    seed = codes.x_seed(4100)
    a, b = codes.gold_chips(seed)
    x_state, y_state = seed, codes.Y_INITIAL
    for chip in range(300):
        parity = bin(x_state & x_mask).count("1") + bin(y_state & y_mask).count("1")
        assert b[chip] == 1 - 2 * (parity & 1)
        assert a[chip] == 1 - 2 * ((x_state ^ y_state) & 1)
        x_state = codes.step_register(x_state, codes.X_TAPS)
        y_state = codes.step_register(y_state, codes.Y_TAPS)


def test_preferred_pair_cross_correlation():
    # Periodic cross-correlation of a preferred pair of degree 18 takes only
    # the values -1 and -1 +- 2^10.
    x_values = 1 - 2 * codes.x_sequence()[:codes.PERIOD].astype(float)
    y_values = 1 - 2 * codes.y_sequence()[:codes.PERIOD].astype(float)
    spectrum = np.fft.rfft(x_values) * np.conj(np.fft.rfft(y_values))
    correlation = np.rint(np.fft.irfft(spectrum, codes.PERIOD)).astype(np.int64)
    assert set(np.unique(correlation).tolist()) == {-1 - 1024, -1, -1 + 1024}


def test_scrambling_codes_differ_by_shift():
    first_a, _ = codes.gold_chips(codes.x_seed(0))
    second_a, _ = codes.gold_chips(codes.x_seed(16))
    agreement = int(np.sum(first_a * second_a))
    assert abs(agreement) < 38400 // 10


# ------------------------------------------------------------------------------
# Pilot range
# ------------------------------------------------------------------------------
def window_weights(x_signs, y_bits, start):
    """Ones of x xor y over the pilot window from chip start, for every x phase."""
    window = 1 - 2 * y_bits[start:start + 256].astype(float)
    padded = np.zeros(codes.PERIOD)
    padded[:256] = window
    spectrum = np.fft.rfft(x_signs) * np.conj(np.fft.rfft(padded))
    correlation = np.rint(np.fft.irfft(spectrum, codes.PERIOD)).astype(np.int64)
    return (256 - correlation) // 2


def test_pilot_never_reaches_the_upper_limit():
    # A pilot chip adds i a + q b, at most 254 plus one for each of a and b at
    # -1 (the sample at -128), and the sum starts from the rounding bias of 16.
    # The I pilot reaches +2047 only when that sum reaches 65,536, that is when
    # a and b are -1 on 496 of the 512 code chips of one window. This checks
    # every x seed (every phase of x, and the zero state) and every window.
    x_bits = codes.x_sequence()[:codes.PERIOD]
    y_bits = np.concatenate([codes.y_sequence()[:codes.PERIOD]] * 2)
    x_signs = 1 - 2 * x_bits.astype(float)
    phases = np.arange(codes.PERIOD)
    worst = 0
    for window in range(codes.FRAME_CHIPS // 256):
        start = 256 * window
        ones_i = window_weights(x_signs, y_bits, start)
        ones_q = window_weights(x_signs, y_bits, start + codes.Q_OFFSET)
        total = ones_i[(phases + start) % codes.PERIOD] + ones_q[(phases + start + codes.Q_OFFSET) % codes.PERIOD]
        zero_seed = int(y_bits[start:start + 256].sum() + y_bits[start + codes.Q_OFFSET:][:256].sum())
        worst = max(worst, int(total.max()), zero_seed)
    assert 16 + 254 * 256 + worst < 65536
    assert worst < 496
