# Reference model self-checks

import math
import random
import sys

import numpy as np

import nerite_model as model


def check_timing():
    assert model.LAUNCH + 1 + (53 * 511) // 5 == 5420
    assert model.LAUNCH + 1 + (53 * 0) // 5 == 4
    gaps = [(53 * (n + 1)) // 5 - (53 * n) // 5 for n in range(511)]
    assert set(gaps) == {10, 11}
    assert 2 + 8 * 520 == model.RENDER_START
    print("timing: word 511 at T+5420, slot gaps 10 or 11, render start T+4162")


def check_tables():
    # Keep every rounded table entry well away from a tie
    worst = 1.0
    for scale, size, count in [(32767, 1024, 1024), (16384, 512, 256)]:
        for i in range(count):
            for value in (scale * math.cos(2 * math.pi * i / size), scale * math.sin(2 * math.pi * i / size)):
                worst = min(worst, abs(value - math.floor(value) - 0.5))
    assert worst > 1e-6
    assert model.COSINE[0] == 32767 and model.COSINE[256] == 0 and model.SINE[256] == 32767 and model.COSINE[512] == -32767
    assert model.TWIDDLE_COSINE[0] == 16384 and model.TWIDDLE_SINE[128] == 16384 and model.TWIDDLE_COSINE[64] == 11585
    print(f"tables: closest entry to a rounding tie is {worst:.4f} away")



def float_inverse(real, imag):
    # Run the same decimation-in-frequency flow in floating point, without rounding
    data = (real + 1j * imag).astype(complex)
    for stage in range(model.STAGES):
        half = 1 << (8 - stage)
        for i in range(model.SAMPLES):
            if i & half:
                continue
            a = data[:, i].copy()
            b = data[:, i + half].copy()
            twiddle = np.exp(2j * np.pi * ((i % half) << stage) / 512)
            data[:, i] = (a + b) / 2
            data[:, i + half] = (a - b) * twiddle / 2
    return data[:, model.SAMPLE_POSITION]


def check_transform():
    generator = random.Random(5)
    targets = [model.target_word(generator.randrange(512), generator.randrange(4096), generator.randrange(16384),
                                 generator.randrange(16384), generator.randrange(16384)) for _ in range(64)]
    real, imag = model.render(targets, 3)
    spectrum = real + 1j * imag

    # Compare the flow with numpy's inverse transform
    flow = float_inverse(real, imag)
    reference = np.fft.ifft(spectrum, axis=1)
    assert np.max(np.abs(flow - reference)) < 1e-9

    # Compare the integer model with it, all stages halved
    saturations = [0] * model.STAGES
    out_real, out_imag = model.inverse_transform(real, imag, 0x1FF, saturations)
    out_real, out_imag = model.format_samples(out_real, out_imag, 0)
    difference = np.abs(out_real + 1j * out_imag - reference)
    error = np.max(difference)
    rms = np.sqrt(np.mean(difference ** 2))
    assert sum(saturations) == 0 and error < 6 and rms < 1.5, (error, rms)
    print(f"transform: integer model within {error:.2f} LSB (rms {rms:.2f}) of numpy ifft for 64 targets, peak {np.max(np.abs(reference)):.0f}, {model.CHANNELS} channels")

    # Check the render against floating point, with each channel's angle step
    # Allow half a table step of phase
    assert real.shape == (model.CHANNELS, model.SAMPLES)
    for word in targets[:8]:
        range_bin, amplitude, start, doppler, angle = model.target_fields(word)
        for channel in range(model.CHANNELS):
            phase = (start + 3 * doppler + channel * angle) % 16384
            value = amplitude * 32767 / 4096 * np.exp(2j * np.pi * phase / 16384)
            real, imag = model.render([word], 3)
            bound = amplitude * 8 * math.pi / 1024 + 2
            assert abs(value - real[channel, range_bin] - 1j * imag[channel, range_bin]) < bound


def check_word_layout():
    real = np.zeros((4, 512), dtype=np.int64)
    imag = np.zeros((4, 512), dtype=np.int64)
    real[2, 5] = -1
    imag[1, 5] = 0x1234
    word = model.dac_words(real, imag)[5]
    assert word == (0xFFFF << 64) | (0x1234 << 48)
    assert model.target_fields(model.target_word(511, 4095, 16383, 1, 2)) == (511, 4095, 16383, 1, 2)
    print("layout: DAC word and target word fields")


def check_saturating_stage():
    # Fill bins 64 and 320 to full scale at 45 and 225 degrees
    targets = [model.target_word(64, 4095, 2048, 0, 0)] * 2 + [model.target_word(320, 4095, 10240, 0, 0)] * 2
    real, imag = model.render(targets, 0)
    assert (real[0, 64], imag[0, 64], real[0, 320], imag[0, 320]) == (32767, 32767, -32768, -32768)
    saturations = [0] * model.STAGES
    model.inverse_transform(real, imag, 0x1FF, saturations)
    assert saturations[0] > 0
    print(f"saturation: bins 64 and 320 at full scale saturate {saturations[0]} results of stage 0 with every stage halved")


def check_single_target():
    # Check that one target gives a tone of its bin
    word = model.target_word(20, 4000, 0, 0, 0)
    words = model.chirp_words([word], 0, 0x000, 0)
    signed = lambda value: value - ((value & 0x8000) << 1)
    samples = np.array([signed(w & 0xFFFF) + 1j * signed((w >> 16) & 0xFFFF) for w in words])
    expected = (4000 * 32767 + 2048) // 4096 * np.exp(2j * np.pi * 20 * np.arange(512) / 512)
    assert np.max(np.abs(samples - expected)) < 8
    print("tone: one target without scaling gives its bin's tone at full amplitude")


def scalar_inverse(real, imag, scaling):
    # Write the transform a second way, one butterfly at a time
    def half(value):
        return (value + 1) // 2

    def clip(value):
        return max(-32768, min(32767, value))

    channels = []
    for channel in range(model.CHANNELS):
        data = [[int(real[channel, i]), int(imag[channel, i])] for i in range(512)]
        for stage in range(9):
            span = 256 >> stage
            for group in range(0, 512, 2 * span):
                for offset in range(span):
                    top = group + offset
                    bottom = top + span
                    angle = offset * (1 << stage)
                    w_real = math.floor(16384 * math.cos(2 * math.pi * angle / 512) + 0.5)
                    w_imag = math.floor(16384 * math.sin(2 * math.pi * angle / 512) + 0.5)
                    a, b = data[top], data[bottom]
                    x = [a[0] + b[0], a[1] + b[1]]
                    d = [a[0] - b[0], a[1] - b[1]]
                    y = [(d[0] * w_real - d[1] * w_imag + 8192) // 16384, (d[0] * w_imag + d[1] * w_real + 8192) // 16384]
                    if (scaling >> stage) & 1:
                        x = [half(v) for v in x]
                        y = [half(v) for v in y]
                    if stage < 8:
                        x = [clip(v) for v in x]
                        y = [clip(v) for v in y]
                    data[top], data[bottom] = x, y
        channels.append(data)
    return channels


def check_scalar_transform():
    # Compare both ways on saturating and ordinary scenes, at several scalings and shifts
    generator = random.Random(9)
    scenes = [[model.target_word(64, 4095, 2048, 0, 0)] * 2 + [model.target_word(320, 4095, 10240, 0, 0)] * 2,
              [model.target_word(100, 4095 - i, (0 if i < 40 else 8192) + generator.randrange(64), generator.randrange(16384), generator.randrange(16384)) for i in range(64)],
              [model.target_word(generator.randrange(512), generator.randrange(4096), generator.randrange(16384), generator.randrange(16384), generator.randrange(16384)) for _ in range(64)]]
    compared = 0
    for scene in scenes:
        for scaling, shift in [(0x1FF, 0), (0x000, 3), (0x155, 1), (0x0AA, 2)]:
            real, imag = model.render(scene, 5)
            out_real, out_imag = model.inverse_transform(real, imag, scaling)
            reference = scalar_inverse(real, imag, scaling)
            for channel in range(model.CHANNELS):
                for position in range(512):
                    assert reference[channel][position] == [out_real[channel, position], out_imag[channel, position]]
            words = model.chirp_words(scene, 5, scaling, shift)
            for n in (0, 1, 2, 100, 257, 511):
                position = model.bit_reverse(n, 9)
                for channel in range(model.CHANNELS):
                    value_real, value_imag = reference[channel][position]
                    rounding = (1 << (shift - 1)) if shift else 0
                    sample_real = max(-32768, min(32767, (value_real + rounding) >> shift)) & 0xFFFF
                    sample_imag = max(-32768, min(32767, (value_imag + rounding) >> shift)) & 0xFFFF
                    assert (words[n] >> (32 * channel)) & 0xFFFF == sample_real
                    assert (words[n] >> (32 * channel + 16)) & 0xFFFF == sample_imag
            compared += 1
    print(f"transform: scalar and vectorized transforms agree bit for bit on {compared} chirps of {model.CHANNELS} channels, saturating ones included")


def check_streamer():
    # Replay every case's DAC port cycle by cycle with the ready patterns taken as their best case
    import make_cases
    for make in make_cases.CASES:
        stimulus = make()
        accepted, _ = model.trigger_schedule(stimulus)
        expected = model.stream(stimulus, accepted, False)
        segments = model.ready_segments(stimulus)
        resets = sorted(edge for edge, _ in stimulus.core_resets)
        starts = {trigger: index for index, (trigger, _) in enumerate(accepted)}
        transfers = [[] for _ in accepted]
        current = None
        word = 0
        port = None
        for edge in range(stimulus.end):
            if edge in resets:
                port = None
                current = None
            if port is not None and model.ready_at(segments, edge, False):
                transfers[port[0]].append(edge)
                port = None
            if edge - 3 in starts:
                current = starts[edge - 3]
                word = 0
            if port is None and current is not None and word < 512:
                trigger = accepted[current][0]
                if edge >= trigger + 3 + (53 * word) // 5:
                    port = (current, word)
                    word += 1
        assert transfers == expected, stimulus.name
    print(f"streamer: cycle-by-cycle replay of every case matches the transfer edges, {model.CHANNELS} channels")


def check_latency_margins():
    # Widen every unknown latency and check that no expected chirp changes
    import make_cases
    normal = {}
    for make in make_cases.CASES:
        result = model.Result(make())
        normal[result.stimulus.name] = [chirp.candidates for chirp in result.chirps]
    saved = (dict(model.LATENCY), model.COMMIT_HOLD)
    model.LATENCY.update(clearing=150, host_reset=12, release=40)
    model.COMMIT_HOLD = 60
    try:
        for make in make_cases.CASES:
            result = model.Result(make())
            assert [chirp.candidates for chirp in result.chirps] == normal[result.stimulus.name], result.stimulus.name
    finally:
        model.LATENCY.update(saved[0])
        model.COMMIT_HOLD = saved[1]
    print(f"margins: every case gives the same chirps with the unknown latencies widened, {model.CHANNELS} channels")


check_timing()
check_tables()
check_word_layout()
check_saturating_stage()
check_single_target()

# Repeat the checks that depend on the channel count
for channels in (3, 4):
    model.CHANNELS = channels
    check_transform()
    check_scalar_transform()
    check_streamer()
    check_latency_margins()
print("model checks passed")
