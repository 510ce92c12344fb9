"""Cancellation depth of the model after convergence.

Each term is run alone through the model for 60,000 samples: four training
runs of the equalizer, then tracking. The depth is the power of the harmonic
in the RX stream over the power of what is left of it in the output, both
over the second half of the run. The exit status is 1 when a depth is below
20 dB.
"""

import sys

import numpy as np

import hic_model as hic
import signals

LENGTH = 60000
TRAINING_RUNS = 4
TRAINING_LENGTH = 512
MINIMUM_DB = 20.0

TERMS = {
    "square": {"square": 0.5, "cube": 0.0, "gain": 0x10000, "mu_cancel": 5},
    "cube": {"square": 0.0, "cube": 1.0, "gain": 0x14000, "mu_cancel": 7},
}


def depth(settings, seed):
    scenario = signals.Scenario(seed, LENGTH, square=settings["square"], cube=settings["cube"],
                                wanted_dbfs=-50.0)
    model = hic.HicModel()
    model.write(hic.DELAY, 40 | (20 << 16))
    model.write(hic.GAIN_I, settings["gain"])
    model.write(hic.NCO2_FREQ, signals.NCO2_FREQ)
    model.write(hic.NCO3_FREQ, signals.NCO3_FREQ)
    model.write(hic.STEP, settings["mu_cancel"] | (7 << 8))
    model.write(hic.TRAIN_LEN, TRAINING_LENGTH)

    outputs = []
    position = 0
    for _ in range(TRAINING_RUNS):
        for i in range(TRAINING_LENGTH):
            model.write(hic.CAPTURE1 + 4 * i, scenario.reference[position + i])
        model.write(hic.CTRL, hic.TRAIN_START)
        block = TRAINING_LENGTH + 3
        outputs += model.stream(scenario.rx[position:position + block], scenario.obs[position:position + block])
        position += block

    model.write(hic.CTRL, hic.ADAPT)
    outputs += model.stream(scenario.rx[position:], scenario.obs[position:])

    residual = np.array([complex(*hic.unpack(word)) for word in outputs]) - scenario.background
    half = LENGTH // 2
    harmonic_power = np.mean(np.abs(scenario.harmonic[half:]) ** 2)
    residual_power = np.mean(np.abs(residual[half:]) ** 2)
    return 10 * np.log10(harmonic_power / residual_power)


def main():
    failed = False
    for seed, (name, settings) in enumerate(TERMS.items(), start=31):
        result = depth(settings, seed)
        print(f"{name} term: cancellation depth {result:.1f} dB")
        failed |= result < MINIMUM_DB
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
