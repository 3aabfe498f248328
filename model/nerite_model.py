# Nerite-RTS reference model

import math

import numpy as np

CHANNELS = 3
SAMPLES = 512
STAGES = 9
PHASE_TURN = 1 << 14
PERIOD = 5427
LAUNCH = 3
RENDER_START = 4162
CLEAR_CYCLES = 256
CORE_NS = 0.943
HOST_NS = 2.56
DEFAULT_CONFIG = (64, 0x1FF, 0)
SCENE = 1
CONFIG = 2

# Leave this much time between a commit and a render start at a frame boundary
ADOPTION_MARGIN_NS = 1000.0

# A commit this close to a render start at a frame boundary may be adopted there or at the next one
ADOPTION_RACE_NS = 40.0
ADOPTION_RACE_AFTER_NS = 10.0

# Trigger rules around a core reset, counted from its release edge
TRIGGER_IGNORED_UNTIL = CLEAR_CYCLES
TRIGGER_SAFE_FROM = 400

# Host cycles within which a host reset may or may not stop a commit
COMMIT_WINDOW = 12

# Host cycles that the commit handshake may hold host_tready low
COMMIT_HOLD = 32

# Unknown latencies: clearing's end beyond 256 cycles (core), and the host's view of a reset or a released table (host)
LATENCY = {"clearing": 40, "host_reset": 4, "release": 14}


def round_half_up(value):
    return math.floor(value + 0.5)


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Build the render and transform tables
COSINE = [round_half_up(32767 * math.cos(2 * math.pi * i / 1024)) for i in range(1024)]
SINE = [round_half_up(32767 * math.sin(2 * math.pi * i / 1024)) for i in range(1024)]
TWIDDLE_COSINE = np.array([round_half_up(16384 * math.cos(2 * math.pi * t / 512)) for t in range(256)], dtype=np.int64)
TWIDDLE_SINE = np.array([round_half_up(16384 * math.sin(2 * math.pi * t / 512)) for t in range(256)], dtype=np.int64)
SAMPLE_POSITION = np.array([bit_reverse(n, 9) for n in range(SAMPLES)])


def sat16(value):
    return max(-32768, min(32767, value))


def sat16_array(values):
    return np.clip(values, -32768, 32767)


# Target words

def target_word(range_bin, amplitude, start, doppler, angle):
    assert 0 <= range_bin < 512 and 0 <= amplitude < 4096
    word = range_bin
    word |= amplitude << 9
    word |= (start % PHASE_TURN) << 21
    word |= (doppler % PHASE_TURN) << 35
    word |= (angle % PHASE_TURN) << 49
    return word


def target_fields(word):
    range_bin = word & 0x1FF
    amplitude = (word >> 9) & 0xFFF
    start = (word >> 21) & 0x3FFF
    doppler = (word >> 35) & 0x3FFF
    angle = (word >> 49) & 0x3FFF
    return range_bin, amplitude, start, doppler, angle


# Signal processing

def render(targets, chirp):
    real = [[0] * SAMPLES for _ in range(CHANNELS)]
    imag = [[0] * SAMPLES for _ in range(CHANNELS)]
    for word in targets:
        range_bin, amplitude, start, doppler, angle = target_fields(word)
        for channel in range(CHANNELS):
            phase = (start + chirp * doppler + channel * angle) % PHASE_TURN
            index = ((phase + 8) % PHASE_TURN) >> 4
            add_real = (amplitude * COSINE[index] + 2048) >> 12
            add_imag = (amplitude * SINE[index] + 2048) >> 12
            real[channel][range_bin] = sat16(real[channel][range_bin] + add_real)
            imag[channel][range_bin] = sat16(imag[channel][range_bin] + add_imag)
    return np.array(real, dtype=np.int64), np.array(imag, dtype=np.int64)


def inverse_transform(real, imag, scaling, saturations=None):
    real = real.copy()
    imag = imag.copy()
    for stage in range(STAGES):
        half = 1 << (8 - stage)
        first = np.array([i for i in range(SAMPLES) if not i & half])
        second = first + half
        twiddle = (first % half) << stage
        twiddle_real = TWIDDLE_COSINE[twiddle]
        twiddle_imag = TWIDDLE_SINE[twiddle]

        # Compute the butterflies of the stage
        a_real = real[:, first]
        a_imag = imag[:, first]
        b_real = real[:, second]
        b_imag = imag[:, second]
        sum_real = a_real + b_real
        sum_imag = a_imag + b_imag
        difference_real = a_real - b_real
        difference_imag = a_imag - b_imag
        product_real = (difference_real * twiddle_real - difference_imag * twiddle_imag + 8192) >> 14
        product_imag = (difference_real * twiddle_imag + difference_imag * twiddle_real + 8192) >> 14
        results = [sum_real, sum_imag, product_real, product_imag]

        # Halve where the stage scaling asks
        if (scaling >> stage) & 1:
            results = [(value + 1) >> 1 for value in results]

        # Saturate the write-back of stages 0 to 7
        if stage < STAGES - 1:
            if saturations is not None:
                saturations[stage] += sum(int(np.count_nonzero((value > 32767) | (value < -32768))) for value in results)
            results = [sat16_array(value) for value in results]

        real[:, first] = results[0]
        imag[:, first] = results[1]
        real[:, second] = results[2]
        imag[:, second] = results[3]
    return real, imag


def format_samples(real, imag, shift):
    rounding = (1 << (shift - 1)) if shift else 0
    out_real = sat16_array((real + rounding) >> shift)
    out_imag = sat16_array((imag + rounding) >> shift)
    return out_real[:, SAMPLE_POSITION], out_imag[:, SAMPLE_POSITION]


def dac_words(real, imag):
    words = []
    for n in range(SAMPLES):
        word = 0
        for channel in range(CHANNELS):
            word |= (int(real[channel, n]) & 0xFFFF) << (32 * channel)
            word |= (int(imag[channel, n]) & 0xFFFF) << (32 * channel + 16)
        words.append(word)
    return words


def chirp_words(targets, chirp, scaling, shift, saturations=None):
    real, imag = render(targets, chirp)
    real, imag = inverse_transform(real, imag, scaling, saturations)
    real, imag = format_samples(real, imag, shift)
    return dac_words(real, imag)


EMPTY_WORDS = [0] * SAMPLES


# Host packets

def header_word(kind, count, reserved=0):
    return (1 << 63) | ((kind & 7) << 60) | ((reserved << 7) & ((1 << 60) - (1 << 7))) | (count & 0x7F)


def config_word(address, value, reserved=0):
    word = ((address & 0xF) << 48) | (value & 0xFFFF)
    word |= (reserved & 0x7FF) << 52
    word |= ((reserved >> 11) & 0xFFFFFFFF) << 16
    return word


def scene_packet(targets, reserved=0):
    words = [header_word(SCENE, len(targets), reserved)] + list(targets)
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def config_packet(writes, reserved=0):
    words = [header_word(CONFIG, len(writes), reserved)]
    words += [config_word(address, value, reserved * (index + 3)) for index, (address, value) in enumerate(writes)]
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def config_write_legal(word):
    address = (word >> 48) & 0xF
    value = word & 0xFFFF
    if address == 0:
        return 1 <= value <= 1024
    if address == 1:
        return value < (1 << 9)
    if address == 2:
        return value < 4
    return False


class Receiver:
    """Host packet parser; the two options select readings that the tests must not tell apart."""

    def __init__(self, resync_on_bad_header=False, resync_on_body_mark=False):
        self.resync_on_bad_header = resync_on_bad_header
        self.resync_on_body_mark = resync_on_body_mark
        self.reset()

    def reset(self):
        self.state = "header"
        self.config = DEFAULT_CONFIG
        self.body = []
        self.kind = 0
        self.count = 0
        self.bad = False

    def finish(self):
        self.state = "header"
        if self.bad:
            return ("drop",)
        if self.kind == SCENE:
            return ("scene", tuple(self.body), self.config)
        chirps, scaling, shift = self.config
        for word in self.body:
            address = (word >> 48) & 0xF
            value = word & 0xFFFF
            if address == 0:
                chirps = value
            elif address == 1:
                scaling = value
            else:
                shift = value
        self.config = (chirps, scaling, shift)
        return ("config", self.config)

    def take(self, word, last):
        if self.state == "discard":
            if last:
                self.state = "header"
            return None
        if self.state == "header":
            return self.take_header(word, last)

        # Check one body word
        if (word >> 63) & 1:
            if self.resync_on_body_mark:
                self.state = "header"
                return self.take_header(word, last)
            self.bad = True
        if self.kind == CONFIG and not config_write_legal(word):
            self.bad = True
        self.body.append(word)
        if len(self.body) < self.count:
            if last:
                self.bad = True
                return self.finish()
            return None
        if not last:
            self.state = "discard"
            return ("drop",)
        return self.finish()

    def take_header(self, word, last):
        if not (word >> 63) & 1:
            if not last:
                self.state = "discard"
            return ("drop",)
        self.kind = (word >> 60) & 7
        self.count = word & 0x7F
        self.body = []
        self.bad = False
        legal = (self.kind == SCENE and self.count <= 64) or (self.kind == CONFIG and 1 <= self.count <= 8)
        if not legal:
            if not last and not self.resync_on_bad_header:
                self.state = "discard"
            return ("drop",)
        if self.count == 0:
            if last:
                return self.finish()
            self.state = "discard"
            return ("drop",)
        if last:
            return ("drop",)
        self.state = "body"
        if self.kind == SCENE:
            return ("scene_header",)
        return None


# Clock conversions

def core_ns(edge):
    return (edge + 0.5) * CORE_NS


def host_ns(edge):
    return (edge + 0.5) * HOST_NS


def host_edge_after(ns):
    return max(0, math.ceil(ns / HOST_NS - 0.5))


def core_edge_after(ns):
    return max(0, math.ceil(ns / CORE_NS - 0.5))


def reset_unseen_until(edge):
    """Last host edge that takes a word as if a core reset from core edge `edge` had not begun.

    The reset may begin just after core edge edge - 1, and the host side sees
    it through a synchronizer, two host edges later at the earliest.
    """
    return math.floor(core_ns(edge - 1) / HOST_NS - 0.5) + 2


class ModelError(Exception):
    pass


class Stimulus:
    """Events of one bench run, in the units of the case format."""

    def __init__(self, name):
        self.name = name
        self.host_words = []
        self.host_resets = [(0, 8)]
        self.triggers = []
        self.core_resets = [(0, 24)]
        self.ready = []
        self.end = 0
        self.margin_ns = ADOPTION_MARGIN_NS

    def send(self, packet, at):
        """Offer a packet's words from host edge `at` on, one a cycle; returns the edge after its last word."""
        if self.host_words:
            at = max(at, self.host_words[-1][0])
        for index, (word, last) in enumerate(packet):
            self.host_words.append((at + index, word, last))
        return at + len(packet)

    def trigger(self, edge, length=4):
        self.triggers.append((edge, length))

    def core_reset(self, edge, length=11):
        self.core_resets.append((edge, length))

    def host_reset(self, edge, length=4):
        self.host_resets.append((edge, length))

    def set_ready(self, edge, mode, slow=0, seed=0):
        self.ready.append((edge, mode, slow, seed))


# Triggers

def trigger_schedule(stimulus):
    """Accepted triggers as (edge, epoch), with epoch the index of the last core reset before them."""
    resets = sorted(stimulus.core_resets)
    high = set()
    for edge, length in stimulus.triggers:
        high.update(range(edge, edge + length))
    rising = sorted(edge for edge in high if edge - 1 not in high)

    # Keep the trigger low while clearing may be ending
    for edge, length in resets:
        release = edge + length
        for guard in range(release + TRIGGER_IGNORED_UNTIL - 56, release + TRIGGER_SAFE_FROM):
            if guard in high:
                raise ModelError(f"{stimulus.name}: trigger high at core edge {guard} while clearing may end")

    accepted = []
    ignored = []
    last = None
    for edge in rising:
        epoch = max(index for index, (reset_edge, _) in enumerate(resets) if reset_edge <= edge)
        reset_edge, length = resets[epoch]
        release = reset_edge + length
        since = edge - release
        if since < TRIGGER_IGNORED_UNTIL:
            ignored.append((edge, "reset or clearing"))
            continue
        if since < TRIGGER_SAFE_FROM:
            raise ModelError(f"{stimulus.name}: trigger at {edge} too close to the end of clearing")
        if last is not None and edge - last[0] < PERIOD:
            if last[1] != epoch:
                raise ModelError(f"{stimulus.name}: trigger at {edge} within {PERIOD} cycles of one before a reset")
            ignored.append((edge, "early"))
            continue
        last = (edge, epoch)
        accepted.append(last)
    return accepted, ignored


# DAC streamer

def ready_segments(stimulus):
    segments = [(0, 0, 0, 0)] + sorted(stimulus.ready)
    return segments


def ready_at(segments, edge, worst):
    """dac_tready at a core edge: the bench's random and slow modes are replaced by bounds."""
    mode_edge, mode, slow, _ = max((segment for segment in segments if segment[0] <= edge), key=lambda s: s[0])
    if mode == 0:
        return True
    if mode == 1:
        return False
    if not worst:
        return True
    if mode == 2:
        return (edge - mode_edge) % 10 == 9
    return (edge - mode_edge) % slow == slow - 1


def first_ready(segments, after, worst, limit):
    edge = after + 1
    while edge < limit:
        if ready_at(segments, edge, worst):
            return edge
        edge += 1
    return None


def stream(stimulus, accepted, worst):
    """Transfer edges of every chirp's delivered words."""
    segments = ready_segments(stimulus)
    resets = sorted(stimulus.core_resets)
    end = stimulus.end
    transfers = []
    previous = None
    for index, (trigger, epoch) in enumerate(accepted):
        if index > 0 and accepted[index - 1][1] != epoch:
            previous = None
        following = accepted[index + 1][0] if index + 1 < len(accepted) and accepted[index + 1][1] == epoch else None
        kills = [edge for edge, _ in resets if edge > trigger]
        kill = kills[0] if kills else end
        if following is not None and kill < following:
            following = None
        edges = []
        for n in range(SAMPLES):
            slot = trigger + LAUNCH + (53 * n) // 5
            raised = slot if previous is None else max(slot, previous)
            if following is not None and raised > following + 2:
                break
            if raised >= kill - 1:
                break
            transfer = first_ready(segments, raised, worst, kill)
            if transfer is None:
                break
            edges.append(transfer)
            previous = transfer
        transfers.append(edges)
        if kill < end and (following is None or kill < following):
            previous = None
    return transfers


# Host flow, adoption and render

class Timeline:
    """Follows the host words, the tables and the render's adoptions for one outcome of the uncertain commits."""

    def __init__(self, stimulus, accepted, landed):
        self.stimulus = stimulus
        self.name = stimulus.name
        self.landed = landed
        self.accepted = accepted
        self.maybe_commits = []
        self.notes = []
        self.parse_log = []
        self.commits = []

        # Render starts and core resets in time order
        resets = sorted(stimulus.core_resets)
        events = []
        for index, (trigger, epoch) in enumerate(accepted):
            start = trigger + RENDER_START
            if any(trigger < edge <= start for edge, _ in resets):
                continue
            position = sum(1 for other in accepted[:index] if other[1] == epoch)
            events.append((core_ns(start), "render", (epoch, position)))
        for index, (edge, length) in enumerate(resets):
            if index > 0:
                events.append((core_ns(edge), "reset", index))
        self.core_events = sorted(events)
        self.next_event = 0

        # Core side state
        self.active = None
        self.pending = None
        self.pending_from = 0.0
        self.chirp = 0
        self.renders = {}
        self.boundaries = []
        self.releases = []

    def core_owned(self):
        return (self.active is not None) + (self.pending is not None)

    def boundary_next(self):
        return self.active is None or self.chirp == 0

    def advance(self, until_ns):
        while self.next_event < len(self.core_events) and self.core_events[self.next_event][0] < until_ns:
            self.apply(self.core_events[self.next_event])
            self.next_event += 1

    def apply(self, event):
        ns, kind, data = event
        if kind == "reset":
            self.active = None
            self.pending = None
            self.chirp = 0
            return
        if self.boundary_next():
            self.boundaries.append(ns)
            if self.pending is not None and ns >= self.pending_from:
                if self.active is not None:
                    self.releases.append(ns)
                self.active = self.pending
                self.pending = None
                self.chirp = 0
        if self.active is None:
            self.renders[data] = None
            return
        scene, config = self.active
        chirps, scaling, shift = config
        self.renders[data] = (scene, self.chirp, scaling, shift)
        self.chirp = (self.chirp + 1) % chirps

    def stall_end(self):
        """The core event that ends a stall for a table, ("release", ns) or ("reset", ns), from a copy of the core state."""
        saved = (self.active, self.pending, self.pending_from, self.chirp, self.next_event, dict(self.renders), list(self.boundaries), list(self.releases))
        count = len(self.releases)
        end = None
        while self.next_event < len(self.core_events):
            event = self.core_events[self.next_event]
            if event[1] == "reset":
                end = ("reset", event[0])
                break
            self.apply(event)
            self.next_event += 1
            if len(self.releases) > count:
                end = ("release", self.releases[-1])
                break
        self.active, self.pending, self.pending_from, self.chirp, self.next_event, self.renders, self.boundaries, self.releases = saved
        if end is None:
            raise ModelError(f"{self.name}: stalled scene never gets a table")
        return end

    def next_release(self, after_ns):
        """Time at which a stalled scene header gets a table."""
        kind, ns = self.stall_end()
        if kind == "reset":
            raise ModelError(f"{self.name}: a core reset frees the tables of a stalled scene")
        return ns

    def check_commit_margin(self, low_ns, high_ns, stalled_on):
        """Return the render start that the commit races, if any."""
        margin = self.stimulus.margin_ns
        for ns in self.boundaries:
            if ns == stalled_on:
                continue
            if low_ns - margin < ns < high_ns + margin:
                raise ModelError(f"{self.name}: commit at {low_ns:.0f}-{high_ns:.0f} ns near a frame boundary at {ns:.0f} ns")
        if self.next_event < len(self.core_events):
            ns, kind, _ = self.core_events[self.next_event]
            if kind == "render" and self.boundary_next() and ns < high_ns + margin:
                if low_ns == high_ns and -ADOPTION_RACE_AFTER_NS < ns - high_ns <= ADOPTION_RACE_NS:
                    return ns
                raise ModelError(f"{self.name}: commit at {low_ns:.0f}-{high_ns:.0f} ns near a frame boundary at {ns:.0f} ns")
            if kind == "reset" and ns < high_ns:
                raise ModelError(f"{self.name}: commit at {low_ns:.0f}-{high_ns:.0f} ns overlaps a core reset at {ns:.0f} ns")
        return None

    def run(self):
        stimulus = self.stimulus
        receiver = Receiver()
        host_resets = sorted(stimulus.host_resets)[1:]
        next_reset = 0
        core_resets = sorted(stimulus.core_resets)
        blocks = []
        for edge, length in core_resets:
            start = host_edge_after(core_ns(edge))
            end_low = host_edge_after(core_ns(edge + length + CLEAR_CYCLES)) + 1
            end_high = host_edge_after(core_ns(edge + length + CLEAR_CYCLES + LATENCY["clearing"])) + 6
            blocks.append((start + 1, start + 4, end_low, end_high, reset_unseen_until(edge), core_ns(edge)))
        first_reset = sorted(stimulus.host_resets)[0]
        hold = (first_reset[0] + first_reset[1] + 4, first_reset[0] + first_reset[1] + 8)
        previous = (-1, -1)
        stalled_on = None

        for index, (earliest, word, last) in enumerate(stimulus.host_words):
            low = max(earliest, previous[0] + 1, hold[0])
            high = max(earliest, previous[1] + 1, hold[1])

            # Apply host resets that come before this word
            while next_reset < len(host_resets) and host_resets[next_reset][0] <= high:
                reset_edge, length = host_resets[next_reset]
                if reset_edge > low:
                    raise ModelError(f"{self.name}: host word {index} may be taken before or after the host reset at {reset_edge}")
                self.host_reset(receiver)
                next_reset += 1
                stalled_on = None
                low = max(low, reset_edge + length + 4)
                high = max(high, reset_edge + length + 4 + LATENCY["host_reset"])

            # Wait out core resets and clearing as the host side sees them
            # A last word that the host side takes before it sees a reset completes a scene that the reset discards.
            discarded_by = None
            for start_low, start_high, end_low, end_high, unseen_until, reset_ns in blocks:
                if high < start_low or low > end_high:
                    continue
                if last and high <= unseen_until:
                    discarded_by = (reset_ns, start_high)
                    continue
                if low < start_high and last:
                    raise ModelError(f"{self.name}: last word {index} meets the start of a core reset")
                if low >= start_high:
                    low = max(low, end_low)
                high = max(high, end_high)

            # Take the word
            self.advance(host_ns(low) - ADOPTION_RACE_AFTER_NS)
            result = receiver.take(word, last)
            self.parse_log.append(("word", word, last))
            if result and result[0] == "scene_header" and self.core_owned() == 2:
                release = self.next_release(host_ns(low))
                release_edge = host_edge_after(release)
                stalled_on = release
                hold = (max(low + 1, release_edge + 1), max(high + 1, release_edge + LATENCY["release"]))
            elif result and result[0] == "scene" and discarded_by is not None:
                reset_ns, start_high = discarded_by
                self.check_discard(low, reset_ns)
                hold = (start_high, start_high)
                stalled_on = None
            elif result and result[0] == "scene" and not result[1] and self.core_owned() == 2:
                # Hold a scene of 0 targets, which its header commits, until a table is released or a core reset discards it
                kind, ns = self.stall_end()
                if kind == "reset":
                    start_high = next(block[1] for block in blocks if block[5] == ns)
                    hold = (start_high, start_high)
                else:
                    release_edge = host_edge_after(ns)
                    low = max(low + 1, release_edge + 1)
                    high = max(high + 1, release_edge + LATENCY["release"])
                    self.advance(math.nextafter(ns, math.inf))
                    self.commit(result, low, high, ns)
                    hold = (low + 1, high + COMMIT_HOLD)
                stalled_on = None
            elif result and result[0] == "scene":
                self.commit(result, low, high, stalled_on)
                hold = (low + 1, high + COMMIT_HOLD)
                stalled_on = None
            else:
                hold = (low, high)
            if result:
                self.notes.append((index, low, high, result[0]))
            previous = (low, high)

        # Apply the remaining host resets
        while next_reset < len(host_resets):
            self.host_reset(receiver)
            next_reset += 1
        self.advance(float("inf"))
        return self

    def host_reset(self, receiver):
        receiver.reset()
        self.parse_log.append(("reset",))

    def check_discard(self, low, reset_ns):
        """Check that a scene completed as a core reset begins meets no render start before the reset discards it."""
        self.advance(host_ns(low) - ADOPTION_RACE_AFTER_NS)
        if self.next_event >= len(self.core_events) or self.core_events[self.next_event][:2] != (reset_ns, "reset"):
            raise ModelError(f"{self.name}: a scene completed as a core reset begins meets another core event first")

    def commit(self, result, low, high, stalled_on):
        _, scene, config = result
        self.advance(host_ns(low) - ADOPTION_RACE_AFTER_NS)
        race = self.check_commit_margin(host_ns(low), host_ns(high), stalled_on)
        if self.pending is not None:
            raise ModelError(f"{self.name}: a second scene is committed while one is pending")
        if self.core_owned() == 2:
            raise ModelError(f"{self.name}: commit without a free table")

        # Let a host reset soon after the last word stop the commit or not
        reset_edges = [edge for edge, _ in self.stimulus.host_resets if low < edge <= high + COMMIT_WINDOW]
        if reset_edges:
            if low != high or race is not None:
                raise ModelError(f"{self.name}: host reset near a commit whose time is uncertain")
            number = len(self.maybe_commits)
            self.maybe_commits.append(("host reset", low, reset_edges[0] - low))
            if not self.landed.get(number, False):
                self.advance(host_ns(high))
                return

        # Let a commit close to a frame boundary be adopted there or at the next one
        self.pending_from = 0.0
        if race is not None:
            number = len(self.maybe_commits)
            self.maybe_commits.append(("race", low, race - host_ns(low)))
            if not self.landed.get(number, False):
                self.pending_from = race + 1.0
        self.pending = (scene, config)
        self.commits.append((host_ns(low), host_ns(high)))
        self.advance(host_ns(high))


# Expected chirps

class Chirp:
    def __init__(self, trigger, candidates, paced, truncated, delivered):
        self.trigger = trigger
        self.candidates = candidates
        self.paced = paced
        self.truncated = truncated
        self.delivered = delivered

    def flags(self):
        value = self.candidates[0][1]
        value |= int(self.paced) << 1
        value |= int(self.truncated) << 2
        if len(self.candidates) == 2:
            value |= self.candidates[1][1] << 3
        value |= len(self.candidates) << 4
        return value


def check_records(stimulus):
    """Keep records of one kind apart, so that a driver handling one record at a time plays them as written."""
    for kind, records in [("trigger", stimulus.triggers), ("core reset", stimulus.core_resets),
                          ("host reset", stimulus.host_resets)]:
        ordered = sorted(records)
        for before, after in zip(ordered, ordered[1:]):
            if after[0] <= before[0] + before[1]:
                raise ModelError(f"{stimulus.name}: {kind} records at {before[0]} and {after[0]} overlap or touch")
    edges = [record[0] for record in stimulus.ready]
    if len(set(edges)) != len(edges):
        raise ModelError(f"{stimulus.name}: two ready records at one edge")
    times = [edge for edge, _, _ in stimulus.host_words]
    if times != sorted(times):
        raise ModelError(f"{stimulus.name}: host words out of time order")


class Result:
    def __init__(self, stimulus):
        self.stimulus = stimulus
        check_records(stimulus)
        self.accepted, self.ignored = trigger_schedule(stimulus)
        self.saturations = [0] * STAGES
        self.cache = {}

        # Follow every outcome of the uncertain commits
        base = Timeline(stimulus, self.accepted, {}).run()
        self.outcomes = [base]
        for number in range(len(base.maybe_commits)):
            outcome = Timeline(stimulus, self.accepted, {number: True}).run()
            if len(outcome.maybe_commits) != len(base.maybe_commits):
                raise ModelError(f"{stimulus.name}: outcomes differ in their uncertain commits")
            self.outcomes.append(outcome)
        self.check_readings(base)

        # Check that the uncertain commits do not interact: every one landing gives no third outcome
        if base.maybe_commits:
            self.combined = Timeline(stimulus, self.accepted, {number: True for number in range(len(base.maybe_commits))}).run()
        else:
            self.combined = None

        # Stream with the best and the worst DAC
        best = stream(stimulus, self.accepted, False)
        worst = stream(stimulus, self.accepted, True)
        self.chirps = []
        positions = {}
        for index, (trigger, epoch) in enumerate(self.accepted):
            position = positions.get(epoch, 0)
            positions[epoch] = position + 1
            candidates = []
            for outcome in self.outcomes:
                content = self.content(outcome, epoch, position)
                if content not in candidates:
                    candidates.append(content)
            if len(candidates) > 2:
                raise ModelError(f"{stimulus.name}: chirp at {trigger} has {len(candidates)} outcomes")
            if self.combined is not None and self.content(self.combined, epoch, position) not in candidates:
                raise ModelError(f"{stimulus.name}: chirp at {trigger} differs when every uncertain commit lands")
            schedule = [trigger + LAUNCH + 1 + (53 * n) // 5 for n in range(SAMPLES)]
            paced = best[index] == schedule and worst[index] == schedule
            truncated = len(best[index]) < SAMPLES or len(worst[index]) < SAMPLES
            if not worst[index]:
                raise ModelError(f"{stimulus.name}: chirp at {trigger} may deliver no word")
            words = [self.words(content) for content in candidates]
            self.chirps.append(Chirp(trigger, words, paced, truncated, (len(worst[index]), len(best[index]))))

    def content(self, outcome, epoch, position):
        if position < 2:
            return None
        key = (epoch, position - 2)
        if key not in outcome.renders:
            raise ModelError(f"{self.stimulus.name}: no render for chirp {position} of epoch {epoch}")
        return outcome.renders[key]

    def words(self, content):
        if content is None:
            return (EMPTY_WORDS, 0)
        if content not in self.cache:
            scene, chirp, scaling, shift = content
            self.cache[content] = chirp_words(scene, chirp, scaling, shift, self.saturations)
        return (self.cache[content], int(content[1] == 0))

    def check_readings(self, base):
        def applied(receiver):
            results = []
            for entry in base.parse_log:
                if entry[0] == "reset":
                    receiver.reset()
                    continue
                result = receiver.take(entry[1], entry[2])
                if result and result[0] in ("scene", "config"):
                    results.append(result)
            return results

        reference = applied(Receiver())
        for options in [(True, False), (False, True), (True, True)]:
            if applied(Receiver(*options)) != reference:
                raise ModelError(f"{self.stimulus.name}: packets read differently under parser options {options}")
        self.packets = reference

    def summary(self):
        two = sum(1 for chirp in self.chirps if len(chirp.candidates) == 2)
        paced = sum(1 for chirp in self.chirps if chirp.paced)
        truncated = sum(1 for chirp in self.chirps if chirp.truncated)
        framed = sum(1 for chirp in self.chirps if chirp.candidates[0][1])
        scenes = sum(1 for packet in self.packets if packet[0] == "scene")
        microseconds = self.stimulus.end * CORE_NS / 1000
        return (f"{self.stimulus.name:12s} chirps {len(self.chirps):3d}  two-candidate {two:2d}  paced {paced:3d}  "
                f"truncatable {truncated:2d}  frame markers {framed:2d}  ignored triggers {len(self.ignored):2d}  "
                f"scenes committed {scenes:2d}  core time {microseconds:6.1f} us")


# Case files

HEADER = "// generated by model/make_cases.py from the Nerite-RTS reference model, do not edit\n"


def record(opcode, time, argument, data):
    value = (opcode << 120) | ((time & 0xFFFFFFFF) << 88) | ((argument & 0xFFFFFF) << 64) | (data & ((1 << 64) - 1))
    return f"{value:032x}"


def stimulus_lines(stimulus):
    entries = []
    for order, (edge, word, last) in enumerate(stimulus.host_words):
        entries.append((host_ns(edge), 0, order, record(0x01, edge, int(last), word)))
    for order, (edge, length) in enumerate(sorted(stimulus.host_resets)):
        entries.append((host_ns(edge) - 0.1, 0, order, record(0x02, edge, length, 0)))
    for order, (edge, length) in enumerate(sorted(stimulus.triggers)):
        entries.append((core_ns(edge), 1, order, record(0x10, edge, length, 0)))
    for order, (edge, length) in enumerate(sorted(stimulus.core_resets)):
        entries.append((core_ns(edge) - 0.1, 1, order, record(0x11, edge, length, 0)))
    for order, (edge, mode, slow, seed) in enumerate(sorted(stimulus.ready)):
        entries.append((core_ns(edge), 1, order, record(0x12, edge, mode | (slow << 8), seed)))
    entries.sort(key=lambda entry: (entry[0], entry[1], entry[2]))
    return [entry[3] for entry in entries] + [record(0x00, stimulus.end, 0, 0)]


def expected_lines(result):
    lines = []
    for chirp in result.chirps:
        lines.append(record(0xC0, chirp.trigger, chirp.flags(), 0))
        for words, _ in chirp.candidates:
            lines.extend(f"{word:032x}" for word in words)
    lines.append(record(0xE0, 0, 0, 0))
    return lines


def write_case(result, folder):
    import os
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        handle.write(HEADER)
        handle.write("\n".join(stimulus_lines(result.stimulus)) + "\n")
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        handle.write(HEADER)
        handle.write("\n".join(expected_lines(result)) + "\n")
