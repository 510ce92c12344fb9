"""Hand-computed checks of the model. Run as python3 model/test_model.py."""

import hic_model as hic
import tables


def test_rounding():
    assert hic.rnd(5, 1) == 3
    assert hic.rnd(-5, 1) == -2
    assert hic.rnd(7, 0) == 7
    assert hic.rnd(0x18000, 16) == 2
    assert hic.rnd(-0x18000, 16) == -1
    assert hic.rnd(-0x8001, 16) == -1


def test_saturation():
    assert hic.saturate(40000, 16) == 32767
    assert hic.saturate(-40000, 16) == -32768
    assert hic.saturate(-32768, 16) == -32768
    assert hic.saturate(1 << 23, 24) == (1 << 23) - 1
    assert hic.saturate(-(1 << 17) - 1, 18) == -(1 << 17)
    assert hic.coef(0x400000) == 65536
    assert hic.coef(-1) == -1


def test_tables():
    assert tables.INTERP[0] == (0, 65536, 0, 0)
    assert tables.INTERP[32] == (-4096, 36864, 36864, -4096)
    assert all(sum(taps) == 65536 for taps in tables.INTERP)
    assert tables.SINE[0] == 101
    assert tables.SINE[255] == 32767
    assert tables.rotation(0) == (32767, 101)
    assert tables.rotation(0x80000000) == (-32767, -101)


def test_equalizer():
    model = hic.HicModel(8)
    model.write(hic.EQ_COEF + 8, 0x200000)
    model.stream([], [hic.pack((1000, -2000)), hic.pack((3, 5))])
    # y(1) = x(1) + x(0) / 2, where 3 + 500 = 503 and 5 - 1000 = -995
    assert model.history == [(1000, -2000), (503, -995)]


def test_history_fill():
    model = hic.HicModel(8)
    model.stream([], [hic.pack((5, 6))] * 5)
    assert model.fill == 4
    assert model.history_sample(3) == (5, 6)
    assert model.status == 0
    assert model.history_sample(4) == (0, 0)
    assert model.status == hic.UNDERRUN


def test_first_estimates():
    model = hic.HicModel(8)
    model.write(hic.CANCEL_COEF, hic.UNIT)
    rx = [hic.pack((1000 + n, -n)) for n in range(40)]
    obs = [hic.pack((20000, 10000))] * 40
    outputs = model.stream(rx, obs)
    assert outputs[30] != rx[30]

    # no slot computes est(0) or est(1) after a reset, so they are zero
    model.reset_core()
    model.write(hic.CANCEL_COEF, hic.UNIT)
    assert model.stream(rx[:2], obs[:2]) == rx[:2]
    assert sorted(model.estimate) == [2, 3]


def test_delay_clamp():
    model = hic.HicModel(8)
    model.write(hic.DELAY, 5 | (7 << 16))
    assert model.read(hic.DELAY) == (hic.OKAY, 16 | (7 << 16))
    assert model.read(hic.STATUS) == (hic.OKAY, hic.CLAMP)
    model.write(hic.STATUS, hic.CLAMP)
    model.write(hic.DELAY, 2000)
    assert model.read(hic.DELAY) == (hic.OKAY, 1500)
    assert model.read(hic.STATUS) == (hic.OKAY, hic.CLAMP)


def test_lms_step():
    # residual (100, 0) against regressor (0, 64): conj gives (0, -6400), shifted by 4 is (0, -400)
    model = hic.HicModel(8)
    model.mu_cancel = 4
    model.square[0] = (0, 64)
    assert model.lms_step(0, (100, 0)) == (0, (0, -400))


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} model tests passed")


if __name__ == "__main__":
    main()
