from anadyr.arith import rnd, sat, trunc_div, signed, wrap


def test_rnd_rounds_half_up():
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -1
    assert rnd(-5, 2) == -1
    assert rnd(-6, 2) == -1
    assert rnd(-7, 2) == -2


def test_sat_limits():
    assert sat(2048, 12) == 2047
    assert sat(-2049, 12) == -2048
    assert sat(-2048, 12) == -2048


def test_trunc_div_toward_zero():
    assert trunc_div(7, 2) == 3
    assert trunc_div(-7, 2) == -3
    assert trunc_div(7, -2) == -3


def test_wrap_and_signed():
    assert wrap(-1, 24) == 0xFFFFFF
    assert signed(0x800000, 24) == -(1 << 23)
