"""Hand-computed checks of the model. Run as python3 model/test_model.py."""

import hic_model as hic
import signals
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


def shadow_session(shadow):
    scenario = signals.Scenario(31, 3000, square=0.5, cube=1.0)
    obs = scenario.obs
    rx = scenario.rx
    mode = hic.SHADOW if shadow else 0
    model = hic.HicModel(6)
    model.write(hic.DELAY, 38 | (16 << 16))
    model.write(hic.GAIN_I, 0x999A)
    model.write(hic.GAIN_Q, 0x1800)
    model.write(hic.STEP, 5 | (7 << 8))
    model.write(hic.NCO2_FREQ, signals.NCO2_FREQ)
    model.write(hic.NCO3_FREQ, signals.NCO3_FREQ)
    model.write(hic.CTRL, hic.ADAPT | mode)
    outputs = model.stream(rx[:400], obs[:400])

    # training with ADAPT at 0, so that no canceller step meets its end
    model.write(hic.CTRL, mode)
    model.write(hic.TRAIN_LEN, 64)
    for i in range(64):
        model.write(hic.CAPTURE1 + 4 * i, scenario.reference[400 + i])
    model.write(hic.CTRL, mode | hic.TRAIN_START)
    outputs += model.stream(rx[400:480], obs[400:480])

    model.write(hic.CAL_CFG, 2 | (32 << 8))
    model.write(hic.CTRL, hic.ADAPT | mode | hic.CAL_START)
    outputs += model.stream(rx[480:2600], obs[480:2600])
    return model, outputs, rx[:2600]


def test_shadow_adaptation():
    # SHADOW changes the output alone, so a run gives the same taps, delay and gain with it set
    clean, clean_outputs, rx = shadow_session(False)
    shadow, shadow_outputs, _ = shadow_session(True)
    addresses = [hic.STATUS, hic.DELAY, hic.GAIN_I, hic.GAIN_Q]
    addresses += [hic.CANCEL_COEF + 4 * i for i in range(4 * clean.taps)]
    addresses += [hic.EQ_COEF + 4 * i for i in range(16)]
    assert [clean.read(a) for a in addresses] == [shadow.read(a) for a in addresses]
    assert clean.capture == shadow.capture
    assert clean.read(hic.CTRL) == (hic.OKAY, hic.ADAPT)
    assert shadow.read(hic.CTRL) == (hic.OKAY, hic.ADAPT | hic.SHADOW)

    # training, calibration and the canceller all moved
    assert clean.read(hic.STATUS) == (hic.OKAY, hic.CAL_DONE | hic.TRAIN_DONE)
    assert clean.read(hic.DELAY) != (hic.OKAY, 38 | (16 << 16))
    assert clean.read(hic.GAIN_I) != (hic.OKAY, 0x999A)
    assert clean.eq[1] != hic.ZERO
    assert all(w != hic.ZERO for w in clean.cancel)

    assert shadow_outputs == rx
    assert sum(a != b for a, b in zip(clean_outputs[400:], rx[400:])) > 2000


def test_shadow_output():
    model = hic.HicModel(6)
    model.write(hic.CANCEL_COEF, hic.UNIT)
    rx = [hic.pack((1000 + n, -n)) for n in range(60)]
    obs = [hic.pack((20000, 10000))] * 60
    cleaned = model.stream(rx[:30], obs[:30])
    assert cleaned[20:] != rx[20:30]

    model.write(hic.CTRL, hic.SHADOW)
    assert model.read(hic.CTRL) == (hic.OKAY, hic.SHADOW)
    assert model.stream(rx[30:50], obs[30:50]) == rx[30:50]
    model.write(hic.CTRL, 0)
    assert model.stream(rx[50:], obs[50:]) != rx[50:]

    # bits above CTRL's fields read 0, and a core reset clears SHADOW
    model.write(hic.CTRL, 0xFFFFFCFF)
    assert model.read(hic.CTRL) == (hic.OKAY, hic.ADAPT | hic.CAL_TERM | hic.SHADOW)
    model.reset_core()
    assert model.read(hic.CTRL) == (hic.OKAY, 0)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} model tests passed")


if __name__ == "__main__":
    main()
