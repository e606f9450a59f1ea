# ------------------------------------------------------------------------------
# test_arith.py  Rounding and saturation rules
# ------------------------------------------------------------------------------
import numpy as np

from model.arith import rnd, sat


def test_round_half_up():
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -1
    assert rnd(6, 2) == 2
    assert rnd(-6, 2) == -1
    assert rnd(-7, 2) == -2
    assert rnd(-5, 2) == -1
    assert rnd(5, 2) == 1


def test_round_without_shift():
    assert rnd(-12345, 0) == -12345


def test_round_matches_floor_definition():
    values = np.arange(-1000, 1001)
    for shift in range(1, 9):
        expected = np.floor((values + 2 ** (shift - 1)) / 2 ** shift).astype(np.int64)
        assert np.array_equal(rnd(values, shift), expected)


def test_symmetric_saturation():
    assert sat(200, 8) == 127
    assert sat(-200, 8) == -127
    assert sat(-128, 8) == -127
    assert sat(-32768, 16) == -32767
    assert sat(32767, 16) == 32767
    assert sat(-2047, 12) == -2047


def test_saturation_of_arrays():
    values = np.array([-70000, -32768, -5, 0, 40000])
    assert sat(values, 16).tolist() == [-32767, -32767, -5, 0, 32767]
