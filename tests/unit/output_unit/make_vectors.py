#!/usr/bin/env python3
"""Vectors for the output unit testbench: a composite sent with its audio, then the host alone."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import carillon_model as model


def random16(rng, count, scale=32768):
    return rng.integers(-scale, scale, count, dtype=np.int64)


def dump(name, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(name, "w") as channel:
        for value in values:
            channel.write(f"{int(value) & mask:0{digits}x}\n")


def main():
    rng = np.random.default_rng(int(sys.argv[1]) if len(sys.argv) > 1 else 7)

    # extremes at both ends of the stored symbol, which the window and the extension touch
    extremes_real = [-32768, 32767, -32768, 32767, 0, 0, -1, 1]
    extremes_imag = [-32768, 32767, 32767, -32768, 0, -1, 0, 0]
    real = random16(rng, 1024)
    imag = random16(rng, 1024)
    real[:8] = extremes_real
    imag[:8] = extremes_imag
    real[1000:1008] = extremes_real
    imag[1000:1008] = extremes_imag

    # yr at zero with yi at zero, small and full scale, at positions 64 to 70 where the window is 1
    axis_imag = [0, 1, -1, 100, -100, 32767, -32768]
    real[8:15] = 0
    imag[8:15] = axis_imag

    audio_first = random16(rng, model.AUDIO_SAMPLES)
    audio_first[0:4] = [32767, -32768, 32767, -32768]
    audio_first[266:270] = [-32768, 32767, -32768, 32767]
    audio_second = random16(rng, model.AUDIO_SAMPLES, 20000)
    carrier_first = 30000
    carrier_second = -12345

    # host at zero at positions 400 to 404 of the host alone
    audio_second[100:102] = -carrier_second

    yr, yi = model.output_samples(real, imag, audio_first, carrier_first)
    expected = model.transmitter_words(yr, yi)
    yr, yi = model.host_alone_samples(audio_second, carrier_second)
    expected += model.transmitter_words(yr, yi)

    # y = (0, 0) takes the y >= 0 branch at every step, so its angle is the sum of the table
    origin = ((int(model.ATAN.sum()) + 8) >> 4) & 4095
    assert expected[64] == origin and expected[model.POSITIONS + 400] == origin

    dump("composite.hex", model.composite_words(real, imag), 16)
    dump("audio_a.hex", model.audio_words(audio_first), 16)
    dump("audio_b.hex", model.audio_words(audio_second), 16)
    dump("expected.hex", expected, 6)
    dump("carrier.hex", [carrier_first, carrier_second], 4)
    return 0


if __name__ == "__main__":
    sys.exit(main())
