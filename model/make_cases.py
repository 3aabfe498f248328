# Nerite-RTS bench case generator

import argparse
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nerite_model as model
from nerite_model import PERIOD, RENDER_START, config_packet, scene_packet, target_word

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FIRST_TRIGGER = 600
CHIRPS = 0
SCALING = 1
SHIFT = 2


def released_cases():
    """The three-channel cases stay those of release 1.0.1, except for the end of core_reset; scenes added since go only into other channel counts."""
    return model.CHANNELS == 3


def host_at(core_edge):
    return model.host_edge_after(model.core_ns(core_edge))


def core_at(host_edge):
    return model.core_edge_after(model.host_ns(host_edge))


def phase_aligned(core_edge):
    """First core edge from `core_edge` on that meets the host clock as core edge 0 does, and the host edge that matches host edge 0."""
    core_ps = round(model.CORE_NS * 1000)
    host_ps = round(model.HOST_NS * 1000)
    cycle = host_ps // math.gcd(core_ps, host_ps)
    start = -(-core_edge // cycle) * cycle
    return start, start * core_ps // host_ps


def random_scene(generator, count=64, bins=None):
    targets = []
    for index in range(count):
        range_bin = generator.randrange(512) if bins is None else bins[index % len(bins)]
        targets.append(target_word(range_bin, generator.randrange(4096), generator.randrange(16384),
                                   generator.randrange(16384), generator.randrange(16384)))
    return targets


def periodic_triggers(stimulus, first, count, length=4, spacing=PERIOD):
    edges = [first + spacing * k for k in range(count)]
    for edge in edges:
        stimulus.trigger(edge, length)
    stimulus.end = edges[-1] + PERIOD + 200
    return edges


def mid_period(edges, k, fraction=0.5):
    """Host edge at a given fraction of the way from render start k - 1 to render start k."""
    start = edges[k - 1] + RENDER_START if k > 0 else 0
    return host_at(start + int((edges[k] + RENDER_START - start) * fraction))


def workload():
    stimulus = model.Stimulus("workload")
    generator = random.Random(101)
    first_scene = random_scene(generator)
    second_scene = random_scene(generator)
    edges = periodic_triggers(stimulus, FIRST_TRIGGER, 18)

    # Send the configuration and the first scene during clearing
    at = stimulus.send(config_packet([(CHIRPS, 4), (SCALING, 0x155), (SHIFT, 0)], reserved=0x5A5A5), 12)
    stimulus.send(scene_packet(first_scene, reserved=0x1234), at)

    # Alternate the scenes in the middle of every frame
    for frame in range(1, 5):
        scene = second_scene if frame % 2 else first_scene
        stimulus.send(scene_packet(scene), mid_period(edges, 4 * frame - 1))
    return stimulus


def render_at(edges, k):
    return edges[k] + RENDER_START


def config(chirps=None, scaling=None, shift=None, reserved=0):
    writes = []
    if chirps is not None:
        writes.append((CHIRPS, chirps))
    if scaling is not None:
        writes.append((SCALING, scaling))
    if shift is not None:
        writes.append((SHIFT, shift))
    return config_packet(writes, reserved)


def config_case():
    stimulus = model.Stimulus("config")
    generator = random.Random(202)
    first_scene = random_scene(generator, 16)
    second_scene = random_scene(generator, 24)
    tone = [target_word(37, 300, 1000, 2000, 3000)]
    edges = periodic_triggers(stimulus, FIRST_TRIGGER, 19)

    # Start with two chirps a frame and every stage halved
    at = stimulus.send(config(2, 0x1FF, 0), 12)
    stimulus.send(scene_packet(first_scene), at)

    # Change the registers inside the first frame, without a scene
    stimulus.send(config(3, 0x1F8, 1, reserved=0x3C3C3), mid_period(edges, 1))

    # Commit the second scene in the next frame, then change the registers again before it is adopted
    at = stimulus.send(scene_packet(second_scene), mid_period(edges, 3, 0.3))
    stimulus.send(config(7, 0x000, 3), at + model.COMMIT_HOLD + 8)

    # Write one address twice, the last write wins, and commit the first scene again
    packet = config_packet([(CHIRPS, 5), (SCALING, 0x0FF), (CHIRPS, 1), (SHIFT, 3), (SHIFT, 2)])
    at = stimulus.send(packet, mid_period(edges, 6))
    stimulus.send(scene_packet(first_scene), at + 8)

    # Four chirps a frame, some stages halved
    at = stimulus.send(config(4, 0x155, 1), mid_period(edges, 7))
    stimulus.send(scene_packet(second_scene), at + 8)

    # The longest frame, no scaling, one small target
    at = stimulus.send(config(1024, 0x000, 0), mid_period(edges, 11))
    stimulus.send(scene_packet(tone), at + 8)

    # Change the registers inside the long frame, without a scene
    stimulus.send(config(2, 0x1FF, 3), mid_period(edges, 14))
    return stimulus


def formatter_tones(generator):
    """Two full-scale tones a bin apart, which meet only in the last stage."""
    range_bin = 2 * (8 + generator.randrange(240))
    tones = [target_word(range_bin + k, 4095, generator.randrange(16384), generator.randrange(16384),
                         generator.randrange(16384)) for k in range(2)]

    # Check that the formatter clips both signs of both results of every lane, unscaled and unshifted
    for chirp in range(2):
        real, imag = model.render(tones, chirp)
        real, imag = model.inverse_transform(real, imag, 0x000)
        for values in (real, imag):
            for results in (values[:, 0::2], values[:, 1::2]):
                assert (results.min(axis=1) < -32768).all() and (results.max(axis=1) > 32767).all()
    return tones


def bins_case():
    stimulus = model.Stimulus("bins")
    generator = random.Random(303)

    # Fill one bin with 64 full-scale targets, so its sums saturate and come back in scene order
    one_bin = []
    for index in range(64):
        start = 0 if index < 40 else 8192
        one_bin.append(target_word(100, 4095 - index, start + generator.randrange(64), generator.randrange(16384), generator.randrange(16384)))

    # Fill bins 64 and 320 to full scale at 45 and 225 degrees, and add edge cases
    overflow = [target_word(64, 4095, 2048, 0, 0), target_word(64, 4095, 2048, 0, 0),
                target_word(320, 4095, 10240, 0, 0), target_word(320, 4095, 10240, 0, 0),
                target_word(0, 4095, 16383, 16383, 16383), target_word(511, 4095, 16376, 8, 16380),
                target_word(200, 0, 5000, 5000, 5000), target_word(201, 1, 4096, 0, 0),
                target_word(202, 2048, 12288, 8191, 8193)]

    # Pairs of consecutive targets in one bin
    pairs = []
    for _ in range(32):
        range_bin = generator.randrange(512)
        pairs += random_scene(generator, 2, [range_bin])

    plan = [(one_bin, 2, 0x1FF, 0), (overflow, 2, 0x1FF, 0), (overflow, 1, 0x000, 3), ([], 2, 0x1FF, 0),
            (pairs, 2, 0x0FF, 1), (one_bin, 1, 0x000, 0), (overflow, 2, 0x1FE, 2)]

    # Clip the output at both ends
    if not released_cases():
        plan.append((formatter_tones(generator), 2, 0x000, 0))

    # Play each scene for one frame
    edges = periodic_triggers(stimulus, FIRST_TRIGGER, sum(chirps for _, chirps, _, _ in plan) + 3)
    boundary = 0
    for scene, chirps, scaling, shift in plan:
        at = mid_period(edges, boundary) if boundary else 12
        at = stimulus.send(config(chirps, scaling, shift), at)
        stimulus.send(scene_packet(scene), at + 4)
        boundary += chirps
    return stimulus


def body(words, last_at=None):
    """Packet words with host_tlast only where asked."""
    last_at = len(words) - 1 if last_at is None else last_at
    return [(word, index == last_at) for index, word in enumerate(words)]


def garbage(generator, count):
    return [generator.getrandbits(63) for _ in range(count)]


def packets_case():
    stimulus = model.Stimulus("packets")
    generator = random.Random(404)
    edges = periodic_triggers(stimulus, FIRST_TRIGGER, 10 if released_cases() else 13)
    first_scene = random_scene(generator, 8)
    full_scene = random_scene(generator, 64)
    bait = random_scene(generator, 3)
    scene_header = model.header_word(model.SCENE, 3)
    config_header = model.header_word(model.CONFIG, 2)

    # Discard words without a header mark, even a well-formed packet inside their run
    at = stimulus.send(body(garbage(generator, 3)), 12)
    at = stimulus.send(body(garbage(generator, 2) + [scene_header] + bait), at)
    at = stimulus.send(config(1, 0x0FF, 0, reserved=0x7FFFF), at)
    stimulus.send(scene_packet(first_scene, reserved=(1 << 53) - 1), at)

    # Send malformed scenes in the first period, any of which would show in the next chirp
    malformed = [
        body([model.header_word(0, 2)] + bait[:2]),
        body([model.header_word(3, 2)] + bait[:2]),
        body([model.header_word(7, 3)] + bait),
        body([model.header_word(model.SCENE, 65)] + random_scene(generator, 65)),
        body([model.header_word(model.SCENE, 127)] + bait),
        body([model.header_word(model.SCENE, 5)] + bait),
        [(model.header_word(model.SCENE, 3), True), (bait[0], False), (bait[1], False), (bait[2], True)],
        body([scene_header] + bait + garbage(generator, 2) + [scene_header] + bait),
        body([scene_header, bait[0], model.header_word(0, 1), bait[2]]),
        body([scene_header, bait[0], bait[1], model.header_word(5, 2)]),
        body([model.header_word(model.SCENE, 0)] + garbage(generator, 2)),
        body([scene_header] + bait + random_scene(generator, 2)),
    ]
    at = mid_period(edges, 1, 0.2)
    for packet in malformed:
        at = stimulus.send(packet, at) + 3

    # Send malformed configuration packets, each also writing legal values, then a good one
    legal = [model.config_word(SCALING, 0x000), model.config_word(SHIFT, 3)]
    malformed = [
        body([model.header_word(model.CONFIG, 0)]),
        body([model.header_word(model.CONFIG, 9)] + legal * 4 + [model.config_word(CHIRPS, 2)]),
        body([config_header, legal[0], model.config_word(3, 1)]),
        body([config_header, legal[1], model.config_word(15, 0)]),
        body([config_header, legal[0], model.config_word(CHIRPS, 0)]),
        body([config_header, legal[1], model.config_word(CHIRPS, 1025)]),
        body([config_header, model.config_word(CHIRPS, 0x0802), legal[0]]),
        body([config_header, legal[0], model.config_word(SCALING, 0x200)]),
        body([config_header, legal[0], model.config_word(SHIFT, 4)]),
        body([config_header, legal[0], model.config_word(SHIFT, 0x8001)]),
        body([config_header, legal[0] | (1 << 63), legal[1]]),
        [(config_header, False), (legal[0], True), (legal[1], True)],
        body([config_header] + legal + garbage(generator, 3)),
        body([model.header_word(model.CONFIG, 1), legal[1], model.config_word(CHIRPS, 3)]),
    ]
    at = mid_period(edges, 2, 0.2)
    for packet in malformed:
        at = stimulus.send(packet, at) + 2
    good = config_packet([(CHIRPS, 9), (CHIRPS, 1), (CHIRPS, 1)], reserved=0x12345)
    at = stimulus.send(good, at)
    stimulus.send(scene_packet(bait), at)

    # Commit a full scene, then send another while both tables are taken
    at = stimulus.send(scene_packet(full_scene), mid_period(edges, 3, 0.3))
    stimulus.send(scene_packet(first_scene), at + 60)

    # Commit a scene of 0 targets, then the first scene again
    stimulus.send(scene_packet([]), mid_period(edges, 5))
    stimulus.send(scene_packet(first_scene), mid_period(edges, 6))

    # Leave idle cycles inside a configuration packet whose header's reserved bits read like a write of 642 chirps
    if not released_cases():
        at = stimulus.send([(model.header_word(model.CONFIG, 2, reserved=0x5), False)], mid_period(edges, 7))
        at = stimulus.send([(model.config_word(SCALING, 0x1FF), False)], at + 5)
        stimulus.send([(model.config_word(SHIFT, 1), True)], at + 3)
        stimulus.send(scene_packet(first_scene), mid_period(edges, 8))
    return stimulus


def core_phase(host_edge):
    """Where a host edge falls within the core clock period, from 0 to 1."""
    position = model.host_ns(host_edge) / model.CORE_NS - 0.5
    return position - int(position)


def at_phase(host_edge, phase):
    choices = range(host_edge - 8, host_edge + 9)
    return min(choices, key=lambda edge: abs(core_phase(edge) - phase))


def commit_trial(stimulus, edges, period, delay, phase, generator):
    """Host reset `delay` host cycles after a scene's last word, then a scene that lands in any case."""
    trial_scene = random_scene(generator, 8)
    known_scene = random_scene(generator, 8)
    packet = config(1, 0x1FF, generator.randrange(4)) + scene_packet(trial_scene)
    last = at_phase(host_at(render_at(edges, period)) - 1000, phase)
    stimulus.send(packet, last - len(packet) + 1)
    stimulus.host_reset(last + delay, 4)

    # Offer the next word in the first cycle after the reset, or in the first that the ready rules allow
    stimulus.send(config(1, 0x0FF, 0) + scene_packet(known_scene), last + delay + 4 + 4 * (delay % 2))


def host_reset_case():
    stimulus = model.Stimulus("host_reset")
    generator = random.Random(505)
    edges = periodic_triggers(stimulus, FIRST_TRIGGER, 25)
    first_scene = random_scene(generator, 8)
    at = stimulus.send(config(1, 0x1FF, 0), 12)
    stimulus.send(scene_packet(first_scene), at)

    # Cut a scene after 11 words; its tail would read as a scene header of the right count if bit 63 were ignored
    cut_scene = random_scene(generator, 32)
    remaining = len(cut_scene) - 11
    cut_scene[10] = target_word(0x80 | remaining, 4095, 0, 0, 0x0800 | 0x123)
    start = mid_period(edges, 1, 0.2)
    stimulus.send(scene_packet(cut_scene), start)
    stimulus.host_reset(start + 11, 4)
    following = random_scene(generator, 8)
    at = stimulus.send(config(1, 0x07F, 1), start + 11)
    stimulus.send(scene_packet(following), at)

    # Reset in each host cycle of a commit, from the cycle of the last word on
    for delay in range(5):
        commit_trial(stimulus, edges, 3 + 2 * delay, delay, 0.1, generator)

    # Start two-chirp frames, so that the active scene is rendered again after the reset
    stimulus.send(config(2, 0x1FF, 0) + scene_packet(random_scene(generator, 8)), mid_period(edges, 15))
    framed_scene = random_scene(generator, 8)
    known_scene = random_scene(generator, 8)
    last = at_phase(host_at(render_at(edges, 16)) - 1000, 0.6)
    packet = config(2, 0x1FF, 1) + scene_packet(framed_scene)
    stimulus.send(packet, last - len(packet) + 1)
    stimulus.host_reset(last + 2, 4)
    stimulus.send(config(2, 0x0FF, 0) + scene_packet(known_scene), last + 6)

    # Cut a configuration packet, then commit a scene with the registers at their reset values
    start = mid_period(edges, 21, 0.3)
    stimulus.send(config(3, 0x000, 3), start)
    stimulus.host_reset(start + 2, 4)
    stimulus.send(scene_packet(following), start + 2)
    return stimulus


def adoption_case():
    stimulus = model.Stimulus("adoption")
    stimulus.margin_ns = 50.0
    generator = random.Random(1010)
    offsets = [-60.0, -36.0, -24.0, -14.0, -6.0, -1.0, 4.0]
    edges = periodic_triggers(stimulus, FIRST_TRIGGER, 2 * len(offsets) + 4)
    at = stimulus.send(config(1, 0x1FF, 0), 12)
    stimulus.send(scene_packet(random_scene(generator, 8)), at)

    # Commit a scene close before, or just after, a render start at a frame boundary
    for index, offset in enumerate(offsets):
        start = model.core_ns(render_at(edges, 2 + 2 * index))
        last = model.host_edge_after(start + offset - model.HOST_NS / 2)
        packet = config(1, generator.choice([0x1FF, 0x0FF, 0x155]), generator.randrange(4)) + scene_packet(random_scene(generator, 8))
        stimulus.send(packet, last - len(packet) + 1)
    return stimulus


def host_commit_case():
    stimulus = model.Stimulus("host_commit")
    generator = random.Random(606)
    trials = [(delay, 0.1) for delay in range(5, 10)] + [(delay, phase) for phase in (0.45, 0.8) for delay in range(1, 4)]
    edges = periodic_triggers(stimulus, FIRST_TRIGGER, 2 * len(trials) + 4)
    at = stimulus.send(config(1, 0x1FF, 0), 12)
    stimulus.send(scene_packet(random_scene(generator, 8)), at)
    for index, (delay, phase) in enumerate(trials):
        commit_trial(stimulus, edges, 2 + 2 * index, delay, phase, generator)
    return stimulus


def triggers_from(stimulus, first, count, spacing=PERIOD, length=4):
    edges = [first + spacing * k for k in range(count)]
    for edge in edges:
        stimulus.trigger(edge, length)
    stimulus.end = max(stimulus.end, edges[-1] + PERIOD + 200)
    return edges


def core_reset_case():
    stimulus = model.Stimulus("core_reset")
    generator = random.Random(707)
    at = stimulus.send(config(2, 0x1FF, 0), 12)
    stimulus.send(scene_packet(random_scene(generator, 16)), at)
    edges = triggers_from(stimulus, FIRST_TRIGGER, 5)

    # Reset in the middle of a chirp held back by the DAC and in the middle of a scene packet
    reset = edges[4] + 2500
    stimulus.set_ready(edges[4] + 2000, 1)
    stimulus.core_reset(reset, 11)
    stimulus.set_ready(reset + 20, 0)
    stimulus.send(scene_packet(random_scene(generator, 64)), host_at(reset) - 30)
    stimulus.trigger(reset + 11, 2)
    stimulus.trigger(reset + 150, 3)
    edges = triggers_from(stimulus, edges[4] + PERIOD, 4)

    # Reset a few host cycles after a scene's last word, once an epoch
    for delay in (3, 1, 2, 4, 7):
        reset_host = host_at(edges[-1] + 5430)
        last = reset_host - delay
        packet = scene_packet(random_scene(generator, 8))
        stimulus.send(packet, last - len(packet) + 1)
        reset = core_at(reset_host)
        stimulus.core_reset(reset, 11)
        if delay == 1:
            stimulus.send(config(2, 0x0FF, 1), host_at(reset + 11))
        stimulus.trigger(reset + 11, 1)
        edges = triggers_from(stimulus, reset + 11 + 420, 3)

    # Send a scene after the last reset, then reset both domains together in the middle of another scene
    stimulus.send(scene_packet(random_scene(generator, 24)), host_at(edges[0]) + 200)
    edges += triggers_from(stimulus, edges[-1] + PERIOD, 1)
    both = edges[3] + 3000
    cut = random_scene(generator, 32)
    start = host_at(both) - 10
    stimulus.send(scene_packet(cut), start)
    stimulus.host_reset(start + 10, 4)
    stimulus.core_reset(core_at(start + 10) - 1, 11)
    at = stimulus.send(config(2, 0x155, 2), start + 40)
    stimulus.send(scene_packet(random_scene(generator, 64)), at)
    triggers_from(stimulus, edges[3] + PERIOD, 4)

    # Reset both domains as at power-up, with the clocks in their phase of edge 0, then discard scenes of 0 targets
    start, host_start = phase_aligned(stimulus.end)
    stimulus.host_reset(host_start, stimulus.host_resets[0][1])
    stimulus.core_reset(start, stimulus.core_resets[0][1])
    zero_scene_resets(stimulus, start, host_start)
    return stimulus


def backpressure_case():
    stimulus = model.Stimulus("backpressure")
    generator = random.Random(808)
    at = stimulus.send(config(2, 0x155, 0), 12)
    stimulus.send(scene_packet(random_scene(generator, 64)), at)
    edges = triggers_from(stimulus, FIRST_TRIGGER, 11)

    # Hold the last word across the next trigger
    stimulus.set_ready(edges[3] + 5420, 1)
    stimulus.set_ready(edges[3] + 5440, 0)

    # Stall for long, then catch up at one word a cycle
    stimulus.set_ready(edges[5] + 1000, 1)
    stimulus.set_ready(edges[5] + 1700, 0)

    # Stall across the next trigger, which cuts the chirp
    stimulus.set_ready(edges[6] + 5000, 1)
    stimulus.set_ready(edges[7] + 50, 0)

    # Stall from word 510 on, so word 511 is dropped
    stimulus.set_ready(edges[8] + 5400, 1)
    stimulus.set_ready(edges[9] + 20, 0)

    # Random ready, with room to finish each chirp
    stimulus.set_ready(edges[10] - 10, 2, seed=0x2545F491)
    edges += triggers_from(stimulus, edges[10] + 6000, 2, spacing=6000)

    # A slow DAC that keeps up, then one that falls behind and is cut
    stimulus.set_ready(edges[12] - 10, 3, slow=10)
    edges += triggers_from(stimulus, edges[12] + 6000, 2)
    stimulus.set_ready(edges[14] - 10, 3, slow=12)
    edges += triggers_from(stimulus, edges[14] + PERIOD, 2)
    stimulus.set_ready(edges[16] + 100, 0)
    triggers_from(stimulus, edges[16] + PERIOD, 2)
    return stimulus


def triggers_case():
    stimulus = model.Stimulus("triggers")
    generator = random.Random(909)
    at = stimulus.send(config(3, 0x0FF, 0), 12)
    scene = random_scene(generator, 32)
    stimulus.send(scene_packet(scene), at)

    # Accept at 5,428 after an ignored edge at 5,426, ignore early edges, accept a one-cycle pulse at 5,427
    first = FIRST_TRIGGER
    stimulus.trigger(first, 4)
    stimulus.trigger(first + PERIOD - 1, 1)
    second = first + PERIOD + 1
    stimulus.trigger(second, 4)
    stimulus.trigger(second + 100, 2)
    stimulus.trigger(second + 3000, 1)
    third = second + PERIOD
    stimulus.trigger(third, 1)

    # Hold the trigger high for longer than two periods
    held = third + PERIOD
    stimulus.trigger(held, 12000)
    after = held + 12010
    edges = triggers_from(stimulus, after, 2)
    stimulus.trigger(edges[1] + 10, 3)

    # Ignore edges during a reset and while clearing
    reset = edges[1] + 5430
    stimulus.core_reset(reset, 40)
    stimulus.trigger(reset + 5, 3)
    stimulus.trigger(reset + 40, 1)
    stimulus.trigger(reset + 120, 5)
    stimulus.trigger(reset + 190, 3)
    stimulus.send(scene_packet(scene), host_at(reset + 40))
    edges = triggers_from(stimulus, reset + 40 + 450, 4)
    stimulus.trigger(edges[2] + 5425, 1)
    return stimulus


# Products on a rounding point: the ones that decide a rounding tie and the ones just below it
TIE = 8192
BELOW_TIE = 8191


def tie_targets(generator, chirps, scaled, count=64, largest=60):
    """Targets whose stage 0 butterfly puts a rotation product of one lane on a rounding point in one chirp."""
    amplitudes = np.arange(1, largest + 1, dtype=np.int64)[:, None]
    cosine = np.array(model.COSINE, dtype=np.int64)[None, :]
    sine = np.array(model.SINE, dtype=np.int64)[None, :]
    rendered_real = (amplitudes * cosine + 2048) >> 12
    rendered_imag = (amplitudes * sine + 2048) >> 12

    # Halving the stage moves its rounding point to bit 15
    modulus = 1 << 15 if scaled else 1 << 14
    pairs = [t for t in range(1, 256) if t != 128]
    generator.shuffle(pairs)
    targets = []
    for pair in pairs:
        if len(targets) == count:
            break

        # Choose the lane, parity, chirp, component and rounding point of this target
        number = len(targets)
        lane = number % model.CHANNELS
        odd = (number // model.CHANNELS) % 3
        chirp = (number // (3 * model.CHANNELS)) % chirps
        imaginary = (number // (3 * model.CHANNELS * chirps)) % 2
        residue = TIE if (number // (6 * model.CHANNELS * chirps)) % 2 == 0 else BELOW_TIE

        # Put the target in either bin of the pair, so that d is +X or -X
        upper = generator.randrange(2)
        sign = -1 if upper else 1
        twiddle_real = int(model.TWIDDLE_COSINE[pair])
        twiddle_imag = int(model.TWIDDLE_SINE[pair])
        difference_real = sign * rendered_real
        difference_imag = sign * rendered_imag
        if imaginary:
            product = difference_real * twiddle_imag + difference_imag * twiddle_real
        else:
            product = difference_real * twiddle_real - difference_imag * twiddle_imag
        parity = [difference_real, difference_imag, difference_real + difference_imag][odd] % 2
        hits = np.argwhere((product % modulus == residue) & (parity == 1))
        if len(hits) == 0:
            continue

        # Pick one hit, and set the phases so that the lane meets it in its chirp
        row, index = hits[generator.randrange(len(hits))]
        amplitude = int(row) + 1
        phase = (16 * int(index) - 8 + generator.randrange(16)) % model.PHASE_TURN
        doppler = generator.randrange(model.PHASE_TURN)
        angle = generator.randrange(model.PHASE_TURN)
        start = (phase - chirp * doppler - lane * angle) % model.PHASE_TURN
        targets.append(target_word(pair + 256 * upper, amplitude, start, doppler, angle))
    assert len(targets) == count
    return targets


def precision_case():
    stimulus = model.Stimulus("precision")
    generator = random.Random(1111)
    edges = periodic_triggers(stimulus, FIRST_TRIGGER, 8)

    # Send three scenes in two-chirp frames, the second halving stage 0
    plan = [(0x000, False), (0x001, True), (0x000, False)]
    boundary = 0
    for scaling, scaled in plan:
        scene = tie_targets(generator, 2, scaled)

        # Check that no stage and no output saturates, so that an error of one is never clipped away
        for chirp in range(2):
            saturations = [0] * model.STAGES
            real, imag = model.render(scene, chirp)
            real, imag = model.inverse_transform(real, imag, scaling, saturations)
            assert not any(saturations) and np.abs(real).max() < 32768 and np.abs(imag).max() < 32768

        at = mid_period(edges, boundary) if boundary else 12
        at = stimulus.send(config(2, scaling, 0), at)
        stimulus.send(scene_packet(scene), at + 4)
        boundary += 2
    return stimulus


def small_scene(generator):
    """Few small targets in bins of both macros, so that nothing saturates or rounds away."""
    bins = [3, 5, 7, 100, 301, 510]
    scene = [target_word(range_bin, 200 + generator.randrange(200), generator.randrange(16384),
                         generator.randrange(16384), generator.randrange(16384)) for range_bin in bins]

    # Check that no stage and no output saturates, so that one leftover unit in a bin reaches the port
    for chirp in range(2):
        saturations = [0] * model.STAGES
        real, imag = model.render(scene, chirp)
        real, imag = model.inverse_transform(real, imag, 0x000, saturations)
        assert not any(saturations) and np.abs(real).max() < 32768 and np.abs(imag).max() < 32768
    return scene


def bank_clear_case():
    stimulus = model.Stimulus("bank_clear")
    generator = random.Random(1212)
    small = small_scene(generator)
    dense = random_scene(generator, 64)

    # Play the small scene after power-up, then render the dense scene into both banks
    at = stimulus.send(config(2, 0x000, 0), 12)
    stimulus.send(scene_packet(small), at)
    edges = triggers_from(stimulus, FIRST_TRIGGER, 6)
    stimulus.send(config(2, 0x1FF, 0) + scene_packet(dense), mid_period(edges, 4))

    # Reset with bank B rendered and bank A cleared by its last stage
    reset = render_at(edges, 5) + 538
    stimulus.core_reset(reset, 11)
    stimulus.send(config(2, 0x000, 0) + scene_packet(small), host_at(reset + 1200))
    edges = triggers_from(stimulus, reset + 1500, 5)

    # Reset in the middle of bank B's last stage
    reset = render_at(edges, 4) + 238
    stimulus.core_reset(reset, 11)
    stimulus.send(config(2, 0x000, 0) + scene_packet(small), host_at(reset + 1200))
    edges = triggers_from(stimulus, reset + 1500, 6)
    stimulus.send(config(2, 0x1FF, 0) + scene_packet(dense), mid_period(edges, 4))

    # Reset while the render fills bank B with the dense scene
    reset = render_at(edges, 5) + 120
    stimulus.core_reset(reset, 11)
    stimulus.send(config(2, 0x000, 0) + scene_packet(small), host_at(reset + 1200))
    edges = triggers_from(stimulus, reset + 1500, 1)

    # Reset again while the first transform after clearing runs on bank B
    reset = edges[0] + 3000
    stimulus.core_reset(reset, 11)
    stimulus.send(config(2, 0x000, 0) + scene_packet(small), host_at(reset + 1200))
    triggers_from(stimulus, reset + 2500, 5)
    return stimulus


def reset_after_word(edge):
    """First core reset from `edge` on, and the last host edge that still takes a word, where that is the second host edge after core edge `edge` and at least 4.4 ns after the reset begins."""
    while True:
        word = host_at(edge) + 1
        if word == model.reset_unseen_until(edge) and model.host_ns(word) - model.core_ns(edge - 1) >= 4.4:
            return edge, word
        edge += 1


def zero_scene_resets(stimulus, start, host_start):
    """Scenes of 0 targets that core resets discard, from both resets at core edge `start` and host edge `host_start`."""
    generator = random.Random(1313)
    at = stimulus.send(config(4), host_start + 12)
    stimulus.send(scene_packet(random_scene(generator, 3)), at)
    edges = triggers_from(stimulus, start + FIRST_TRIGGER, 4)

    # Commit a second scene, which waits for the next frame, so that the core owns both tables
    at = stimulus.send(scene_packet(random_scene(generator, 3)), mid_period(edges, 3, 0.3))

    # Send a scene of 0 targets, which waits after its header for a table, and reset the core 200 cycles later
    taken = at + 100
    stimulus.send(scene_packet([]), taken)
    reset = core_at(taken) + 200
    stimulus.core_reset(reset, 11)
    edges = triggers_from(stimulus, edges[3] + PERIOD, 6)

    # Send the next scene three chirp periods after the reset
    stimulus.send(scene_packet(random_scene(generator, 3)), mid_period(edges, 2))
    late_zero_scene(stimulus, edges[5])


def late_zero_scene(stimulus, trigger):
    """A core reset that begins just before a scene of 0 targets is taken with a table free, in the period of `trigger`."""

    # Reset the core just before the header is taken, then send no further scene
    reset, taken = reset_after_word(trigger + 1000)
    stimulus.send(scene_packet([]), taken)
    stimulus.core_reset(reset, 11)
    triggers_from(stimulus, trigger + PERIOD, 4)


def core_reset_late_case():
    """The second core reset at the end of core_reset alone, from power-up, with one scene active and the other table free."""
    stimulus = model.Stimulus("core_reset_late")
    generator = random.Random(1414)

    # Play a small scene in four-chirp frames from power-up
    at = stimulus.send(config(4), 12)
    stimulus.send(scene_packet(random_scene(generator, 3)), at)

    # Reset in the tenth period, at the edges that core_reset uses after its power-up reset
    edges = triggers_from(stimulus, FIRST_TRIGGER, 10)
    late_zero_scene(stimulus, edges[9])
    return stimulus


# The twelve runs of the sign-off bench, then those that run outside it (make bench-extra)
CASES = [workload, config_case, bins_case, packets_case, host_reset_case, host_commit_case, adoption_case,
         core_reset_case, backpressure_case, triggers_case, precision_case, bank_clear_case, core_reset_late_case]


def case_folder(channels):
    """The released three-channel cases stay in tests/cases; other channel counts get a folder of their own."""
    if channels == 3:
        return os.path.join(ROOT, "tests", "cases")
    return os.path.join(ROOT, "tests", "cases", f"channels{channels}")


def main():
    parser = argparse.ArgumentParser(description="Write the Nerite-RTS bench cases from the reference model.")
    parser.add_argument("--channels", type=int, choices=(3, 4), default=3,
                        help="receive channels of the design under test (default 3)")
    parser.add_argument("names", nargs="*", help="cases to write (default every case)")
    arguments = parser.parse_args()

    # Set the channel count before any case is drawn
    model.CHANNELS = arguments.channels
    folder = case_folder(arguments.channels)
    print(f"make_cases: {arguments.channels} channels, writing {os.path.relpath(folder, ROOT)}")
    for make in CASES:
        stimulus = make()
        if arguments.names and stimulus.name not in arguments.names:
            continue
        result = model.Result(stimulus)
        model.write_case(result, os.path.join(folder, stimulus.name))
        print(result.summary())


if __name__ == "__main__":
    main()
