#!/usr/bin/env python3
"""Mesa-BPD test vector generator.

Builds each scenario as a stream of input words, runs the reference model
(bpd_model.py) on it and writes tests/cases/NAME.in.hex and NAME.exp.hex.

    python3 model/gen_vectors.py              write every scenario
    python3 model/gen_vectors.py echo config  write the named scenarios only
    python3 model/gen_vectors.py --list       list the scenarios
    python3 model/gen_vectors.py --sweep      pilot metric of one burst over lags 0 to 127
    python3 model/gen_vectors.py --out DIR    write into DIR in place of tests/cases
"""

import argparse
import pathlib
import sys
import time

import numpy as np

import bpd_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

QUARTER = model.QUARTER
SAMPLE_GAP = model.SAMPLE_SPACING - 1
PAUSE = 9200

TOP_SEED = 1101
BOTTOM_SEED = 1102
NEW_TOP_SEED = 2201
NEW_BOTTOM_SEED = 2202

TOP = 0
BOTTOM = 1


def at(block, lag):
    """Sample index, counted from the last core reset, of lag `lag` of block `block`."""
    return QUARTER * (block - 1) + lag


# Pilots

def qpsk_pilot(seed):
    generator = np.random.default_rng(seed)
    real = generator.integers(0, 2, QUARTER) * 2 - 1
    imag = generator.integers(0, 2, QUARTER) * 2 - 1
    return (real + 1j * imag) / np.sqrt(2)


def conjugate_spectrum(pilot):
    spectrum = np.conj(np.fft.fft(np.concatenate([pilot, np.zeros(QUARTER)])))
    largest = max(np.abs(spectrum.real).max(), np.abs(spectrum.imag).max())
    scaled = spectrum * (32767 / largest)
    return [(int(round(value.real)), int(round(value.imag))) for value in scaled]


def pack16(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def pilot_packets(spectra):
    packets = []
    for k in range(256):
        packets.append((model.OPCODE_STAGE_TOP, 0, pack16(*spectra[TOP][k])))
        packets.append((model.OPCODE_WRITE_BIN, k, pack16(*spectra[BOTTOM][k])))
    return packets


# Received signal

class Signal:
    def __init__(self, length, noise, seed):
        self.generator = np.random.default_rng(seed)
        self.channels = noise * (self.generator.standard_normal((2, length))
                                 + 1j * self.generator.standard_normal((2, length)))

    def add(self, pilot, start, gains):
        for c in (0, 1):
            first = max(start, 0)
            last = min(start + QUARTER, self.channels.shape[1])
            if last > first:
                self.channels[c, first:last] += gains[c] * pilot[first - start:last - start]

    def gains(self, amplitude):
        phases = self.generator.uniform(0, 2 * np.pi, 2)
        return amplitude * np.exp(1j * phases)

    def burst(self, pilots, top_start, delay, amplitude, top_paths=((0, 1.0),),
              bottom_paths=((0, 1.0),)):
        """Both antennas' pilots; paths are (offset, power relative to the amplitude squared)."""
        for offset, power in top_paths:
            self.add(pilots[TOP], top_start + offset, self.gains(amplitude * np.sqrt(power)))
        for offset, power in bottom_paths:
            self.add(pilots[BOTTOM], top_start + delay + offset, self.gains(amplitude * np.sqrt(power)))

    def words(self, first=0, last=None):
        part = self.channels[:, first:last]
        real = np.clip(np.round(part.real), -2048, 2047).astype(int)
        imag = np.clip(np.round(part.imag), -2048, 2047).astype(int)
        words = []
        for n in range(part.shape[1]):
            fields = (real[0, n], imag[0, n], real[1, n], imag[1, n])
            word = 0
            for field in fields:
                word = (word << 12) | (int(field) & 0xFFF)
            words.append(word)
        return words


def unpack(words):
    return [(model.signed(word >> 36, 12), model.signed(word >> 24, 12), model.signed(word >> 12, 12),
             model.signed(word, 12)) for word in words]


def amplitude_for(snr_db, noise):
    return np.sqrt(2 * noise * noise * 10 ** (snr_db / 10))


# Pilot writes against block reads

def sample_edges(count, slack=None):
    slack = slack or {}
    edges = []
    edge = 0
    for offset in range(count):
        if offset:
            edge += model.SAMPLE_SPACING + slack.get(offset, 0)
        edges.append(edge)
    return edges


# Bin 64 lies in pilot SRAM 1, which the first and last reads of a block (bins 0 and 255) leave free
FREE_BIN = 64


def stage_at(edge, spectra, pilot_bin=0):
    return (edge, model.OPCODE_STAGE_TOP, 0, pack16(*spectra[TOP][pilot_bin]), None)


def bin_write_at(write_edge, spectra, pilot_bin=0):
    """The 0x4 packet that rewrites `pilot_bin` with its own value, due at memory edge `write_edge`."""
    return (write_edge - model.PILOT_WRITE_DELAY, model.OPCODE_WRITE_BIN, pilot_bin,
            pack16(*spectra[BOTTOM][pilot_bin]), None)


def clear_at(edge):
    return (edge, model.OPCODE_WRITE, model.ADDRESS_STATUS, 1 << model.STATUS_PILOT_MIXED, None)


def status_at(edge, mixed, text):
    return (edge, model.OPCODE_READ, model.ADDRESS_STATUS, 0, (mixed, text))


def from_edge(origin, packets):
    return [(origin + edge, *rest) for edge, *rest in packets]


# Input word stream

class Scenario:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.lines = []
        self.cycles_since_sample = None
        self.next_gap = None
        self.model_options = {}
        self.intent = []
        self.ring_samples = 0
        self.drop_next = False
        self.reads = 0
        self.checks = []
        self.model_class = model.Model
        self.inspect = None

    def word(self, tag, data, gap=0):
        if self.next_gap is not None:
            gap = self.next_gap
            self.next_gap = None
        assert 0 <= gap < 1 << 14
        self.lines.append((gap, 0, tag, data))
        if self.cycles_since_sample is not None:
            self.cycles_since_sample += gap + 1
        if self.drop_next:
            self.drop_next = False
        elif not tag:
            self.ring_samples += 1

    def command(self, code, argument=0, argument2=0):
        self.lines.append((0, 1, 0, code | (argument << 8) | (argument2 << 16)))
        if code == model.COMMAND_CORE_RESET:
            self.ring_samples = 0
        elif code == model.COMMAND_IGNORED_EDGE:
            self.drop_next = True

    def parts(self):
        """Core resets so far, which is the number of the part that the next reset starts."""
        return sum(1 for _, command, _, data in self.lines if command and data & 0xF == model.COMMAND_CORE_RESET)

    def pause(self, cycles=PAUSE):
        self.next_gap = cycles

    def packet(self, opcode, address=0, value=0, ignored=0):
        if opcode == model.OPCODE_READ and not self.drop_next:
            self.reads += 1
        self.word(1, (opcode << 44) | (ignored << 40) | (address << 32) | value)

    def write(self, address, value):
        self.packet(model.OPCODE_WRITE, address, value)

    def read(self, address):
        self.packet(model.OPCODE_READ, address)

    def pilots(self, spectra):
        for opcode, address, value in pilot_packets(spectra):
            self.packet(opcode, address, value)

    def configure(self, threshold=None, fraction=None, window=None, echo_gap=None, enable=True):
        for address, value in ((model.ADDRESS_THRESHOLD, threshold), (model.ADDRESS_FRACTION, fraction),
                               (model.ADDRESS_WINDOW, window), (model.ADDRESS_ECHO_GAP, echo_gap)):
            if value is not None:
                self.write(address, value)
        self.write(model.ADDRESS_CONTROL, 1 if enable else 0)

    def samples(self, words, gap=SAMPLE_GAP, packets_between=None):
        """Samples at the nominal spacing; packets_between maps a word offset to packets sent before it."""
        for offset, data in enumerate(words):
            if packets_between and offset in packets_between:
                for opcode, address, value in packets_between[offset]:
                    self.packet(opcode, address, value)
            spacing = gap
            if self.cycles_since_sample is not None:
                spacing = max(0, gap - self.cycles_since_sample)
            self.word(0, data, spacing)
            self.cycles_since_sample = 0

    def check_status(self, mixed, text):
        self.checks.append((self.reads, mixed, text))
        self.read(model.ADDRESS_STATUS)

    def ready_offsets(self, count):
        """Offsets among the next `count` samples of those that complete a ring quarter and make a block ready."""
        offsets = []
        for offset in range(count):
            length = self.ring_samples + offset + 1
            if length % QUARTER == 0 and length >= 2 * QUARTER:
                offsets.append(offset)
        return offsets

    def timed_samples(self, words, packets, slack=None):
        """Samples at the nominal spacing, each `slack[offset]` edges later than that, and packets
        (edge, opcode, address, value, check) at their edges counted from the first word's edge."""
        edges = sample_edges(len(words), slack)
        timeline = [(edge, 0, word, None) for edge, word in zip(edges, words)]
        for edge, opcode, address, value, check in packets:
            timeline.append((edge, 1, (opcode, address, value), check))
        timeline.sort(key=lambda item: item[0])
        taken = [item[0] for item in timeline]
        assert len(set(taken)) == len(taken), "two words at one edge"
        assert timeline[0][:2] == (0, 0), "a packet ahead of the first sample"

        self.samples(words[:1])
        previous = 0
        for edge, tag, data, check in timeline[1:]:
            if tag:
                if check is not None:
                    self.checks.append((self.reads, *check))
                self.next_gap = edge - previous - 1
                self.packet(*data)
            else:
                self.word(0, data, edge - previous - 1)
                self.cycles_since_sample = 0
            previous = edge

    def finish(self):
        # Drain, settle and read the counters
        self.command(model.COMMAND_DRAIN)
        self.pause()
        self.read(model.ADDRESS_BLOCK_COUNT)
        self.read(model.ADDRESS_REPORT_COUNT)
        self.read(model.ADDRESS_STATUS)
        self.read(model.ADDRESS_BLOCK_CYCLES)
        self.command(model.COMMAND_DRAIN)

    def expect(self, text):
        self.intent.append(text)

    def cycles(self):
        total = 0
        for gap, command, tag, data in self.lines:
            if command:
                code = data & 0xF
                if code == model.COMMAND_CORE_RESET:
                    total += ((data >> 8) & 0xFF) + 3
                elif code == model.COMMAND_DRAIN:
                    total += 200
            else:
                total += gap + 1
        return total


def standard_pilots(top_seed=TOP_SEED, bottom_seed=BOTTOM_SEED):
    pilots = (qpsk_pilot(top_seed), qpsk_pilot(bottom_seed))
    spectra = (conjugate_spectrum(pilots[TOP]), conjugate_spectrum(pilots[BOTTOM]))
    return pilots, spectra


def opening(name, description, threshold=2000, **config):
    scenario = Scenario(name, description)
    pilots, spectra = standard_pilots()
    scenario.pilots(spectra)
    scenario.configure(threshold=threshold, **config)
    return scenario, pilots, spectra


# Scenarios

def workload():
    scenario, pilots, spectra = opening("workload", "sustained 4.0 Msps over 16 blocks with five bursts")
    noise = 100
    signal = Signal(17 * QUARTER, noise, 10)
    signal.burst(pilots, at(3, 30), 12, amplitude_for(10, noise))
    signal.burst(pilots, at(5, 120), 20, amplitude_for(8, noise))
    signal.burst(pilots, at(8, 75), -25, amplitude_for(3, noise))
    signal.burst(pilots, at(10, 100), 5, amplitude_for(6, noise))
    signal.burst(pilots, at(13, 5), 40, amplitude_for(0, noise))
    scenario.expect("b3 lag 30 +12; b5 lag 120 / b6 lag 12 crossing; b8 lag 75 -25; b10 lag 100 +5 deferred; "
                    "b13 lag 5 +40 at 0 dB")

    # Read some registers between samples
    reads = {}
    for offset in (700, 1300, 1900):
        reads[offset] = [(model.OPCODE_READ, model.ADDRESS_STATUS, 0), (model.OPCODE_READ, model.ADDRESS_ID, 0)]
    scenario.samples(signal.words(), packets_between=reads)
    scenario.finish()
    return scenario


def lags():
    scenario, pilots, spectra = opening("lags", "bursts at lags 0, 64 and 127 and across block edges")
    noise = 60
    amplitude = amplitude_for(12, noise)
    signal = Signal(14 * QUARTER, noise, 20)
    signal.burst(pilots, at(1, 20), 6, amplitude)
    signal.burst(pilots, at(2, 0), 0, amplitude)
    signal.burst(pilots, at(4, 64), 0, amplitude)
    signal.burst(pilots, at(6, 127), 0, amplitude)
    signal.burst(pilots, at(8, 127), 1, amplitude)
    signal.burst(pilots, at(11, 0), -1, amplitude)
    scenario.expect("lag 20 +6 in the first block; lag 0 +0; lag 64 +0; lag 127 +0 carried; lag 127 +1; "
                    "lag 0 -1")
    scenario.samples(signal.words())

    # Window carried with three lags below threshold at the block end, joined by an echo at lag 5
    tail = Signal(18 * QUARTER, noise, 21)
    tail.burst(pilots, at(16, 124), 20, amplitude, top_paths=((0, 0.7), (9, 1.0)))
    scenario.expect("b16 lag 124 with an echo at b17 lag 5, one window -> lag 124 +20")
    scenario.samples(tail.words(at(15, 0)))
    scenario.finish()
    return scenario


def many_maxima(pilots, spectra, threshold, fraction, echo_gap):
    """Noise-free stretch of five quarters whose top window, carried from its block 2 into block 3,
    has more than eight rising maxima and a pick that moves to the newest kept one. The stretch must
    give that one report and no other."""
    paths = tuple((4 * index, float(power)) for index, power in enumerate(np.geomspace(0.15, 1.0, 14)))
    for seed in range(200):
        stretch = Signal(5 * QUARTER, 0, seed)
        stretch.burst(pilots, QUARTER + 75, 93, 300, top_paths=paths)
        samples = unpack(stretch.words())

        # Follow the top windows over blocks 2 and 3
        search = model.PilotSearch(TOP)
        passes = []
        for block in (2, 3):
            first = QUARTER * (block - 1)
            metrics, exponents, steps = model.block_metrics(samples[first:first + 2 * QUARTER],
                                                            spectra[TOP], spectra[BOTTOM])
            above = [m0 >= threshold or m1 >= threshold for m0, m1 in zip(*metrics[TOP])]
            sums = [m0 + m1 for m0, m1 in zip(*metrics[TOP])]
            closed = search.first_pass(block, above, sums, echo_gap)
            passes.append((above, sums, closed))
        window = next((entry for entry in passes[1][2] if entry.carried), None)
        if window is None:
            continue

        # Every rising maximum of the first block, without the limit of eight
        above, sums, closed = passes[0]
        rising = []
        for lag in range(window.first_lag, QUARTER):
            if above[lag] and (not rising or sums[lag] > rising[-1][1]):
                rising.append((lag, sums[lag]))
        second = (window.peak * fraction) >> 8
        exact = next(lag for lag, value in rising if value >= second)
        kept = search.pick(window, 3, passes[1][0], passes[1][1], fraction)
        if len(rising) <= model.KEPT_MAXIMA or kept.block != 2 or kept.lag == exact:
            continue

        # Run the stretch alone and keep it when it gives the one report
        trial = Scenario("stretch", "")
        trial.pilots(spectra)
        trial.configure(threshold=threshold, fraction=fraction, echo_gap=echo_gap)
        trial.samples(stretch.words())
        reports, responses = model.Model().run(trial.lines)
        if len(reports) == 1 and (reports[0].word >> 55) & 0x7F == kept.lag:
            return stretch, kept.lag, exact, len(rising)
    raise SystemExit("no stretch with more than eight rising maxima found")


def sixth_maximum(pilots, spectra, threshold, echo_gap):
    """Noise-free stretch of four quarters whose top window, carried from its block 2 into block 3,
    has a sixth rising maximum with bit 7 set, and the fraction that makes that maximum the pick by
    less than 128 above the second threshold. The stretch must give that one report and no other."""
    paths = tuple((2 * index, float(power)) for index, power in enumerate(np.geomspace(0.2, 1.0, 10)))
    for seed in range(200):
        stretch = Signal(4 * QUARTER, 0, seed)
        stretch.burst(pilots, QUARTER + 108, 20, 300, top_paths=paths)
        samples = unpack(stretch.words())

        # Follow the top windows over blocks 2 and 3
        search = model.PilotSearch(TOP)
        for block in (2, 3):
            first = QUARTER * (block - 1)
            metrics, exponents, steps = model.block_metrics(samples[first:first + 2 * QUARTER],
                                                            spectra[TOP], spectra[BOTTOM])
            above = [m0 >= threshold or m1 >= threshold for m0, m1 in zip(*metrics[TOP])]
            sums = [m0 + m1 for m0, m1 in zip(*metrics[TOP])]
            closed = search.first_pass(block, above, sums, echo_gap)
        window = next((entry for entry in closed if entry.carried), None)
        if window is None or len(window.maxima) < 7 or not window.maxima[5][1] & 0x80:
            continue

        # Take the largest fraction whose second threshold the sixth maximum still reaches
        values = [value for lag, value in window.maxima]
        fraction = max(f for f in range(256) if (window.peak * f) >> 8 <= values[5])
        second = (window.peak * fraction) >> 8
        if fraction > 0xE0 or values[4] >= second or values[5] - second >= 128:
            continue

        # Run the stretch alone and keep it when it gives the one report
        trial = Scenario("stretch", "")
        trial.pilots(spectra)
        trial.configure(threshold=threshold, fraction=fraction, echo_gap=echo_gap)
        trial.samples(stretch.words())
        reports, responses = model.Model().run(trial.lines)
        lag = window.maxima[5][0]
        if len(reports) == 1 and (reports[0].word >> 55) & 0x7F == lag:
            return stretch, fraction, lag, values[5] - second
    raise SystemExit("no stretch with a sixth maximum found")


def boundary():
    scenario, pilots, spectra = opening("boundary", "pairs and windows across block boundaries, then after core resets a window open "
                                        "at the block end and its partner 41 lags before it, either way round, window "
                                        "writes above 64 that read 64, and pairs at the window of 64 reported across a "
                                        "block end while pairs further apart are not, with the window set to 127 and "
                                        "to 80", threshold=900)
    noise = 40
    amplitude = amplitude_for(15, noise)
    signal = Signal(21 * QUARTER, noise, 30)

    # Pair across a boundary
    signal.burst(pilots, at(3, 120), 18, amplitude)

    # Window across a boundary with its pick in the first block
    rising = ((0, 0.75), (1, 0.8), (2, 0.85), (3, 0.9), (4, 0.95), (5, 1.0))
    signal.burst(pilots, at(6, 125), 23, amplitude, top_paths=rising, bottom_paths=((0, 0.5),))

    # Weak pair inside a block beaten by a crossing pair
    signal.burst(pilots, at(10, 100), 38, amplitude, top_paths=((0, 1.0),),
                 bottom_paths=((-48, 0.35), (0, 1.0)))

    # Carried window whose pick lies in the new block
    signal.burst(pilots, at(13, 126), 32, amplitude, top_paths=((0, 0.3), (5, 1.0)))

    scenario.expect("b3 120 / b4 10 -> lag 120 +18; carried 125..2 -> lag 125 +23; "
                    "top 100, weak bottom 90, bottom next 10 -> lag 100 +38; carried, pick b14 lag 3 -> +27")
    scenario.samples(signal.words(0, at(18, 0)))

    # Noise-free stretch: a carried window with more than eight rising maxima
    threshold = 500
    fraction = 0xA0
    stretch, kept, exact, count = many_maxima(pilots, spectra, threshold, fraction, 8)
    signal.channels[:, at(17, 0):] = stretch.channels
    scenario.pause()
    scenario.write(model.ADDRESS_THRESHOLD, threshold)
    scenario.write(model.ADDRESS_FRACTION, fraction)
    scenario.samples(signal.words(at(18, 0)))
    scenario.expect(f"{count} rising maxima in b18: pick at the kept lag {kept}, not {exact}; "
                    f"bottom at b19 lag 40")

    # Noise-free stretch: a carried window picked at its sixth maximum, just above the second threshold
    stretch, fraction, lag, margin = sixth_maximum(pilots, spectra, threshold, 8)
    scenario.pause()
    scenario.write(model.ADDRESS_FRACTION, fraction)
    scenario.samples(stretch.words())
    scenario.expect(f"fraction {fraction}: sixth rising maximum in b23 at lag {lag}, {margin} above the "
                    f"second threshold; bottom at b24")

    # A pilot whose window is open at the block end, and its partner 41 lags before it, either way round
    checks = [pair_open_window(scenario, pilots, 120, -41), pair_open_window(scenario, pilots, 79, 41)]
    scenario.expect("reset; b3 top lag 120 carried open into b4, bottom lag 79 -> lag 120 -41; reset; b3 bottom "
                    "lag 120 carried open into b4, top lag 79 -> lag 79 +41")

    # Window writes over the limit, and pairs just within and beyond it
    checks.append(window_limit(scenario, pilots))
    traced(scenario, checks)
    scenario.finish()
    return scenario


def echo():
    scenario, pilots, spectra = opening("echo", "first paths, echoes and the window gap", threshold=1000)
    noise = 40
    amplitude = amplitude_for(15, noise)
    signal = Signal(20 * QUARTER, noise, 40)

    # First path 0.6 of a later echo in one window
    profile = ((0, 0.6), (6, 1.0))
    signal.burst(pilots, at(3, 40), 3, amplitude, top_paths=profile, bottom_paths=profile)

    # Echo after exactly echo_gap lags below threshold
    signal.burst(pilots, at(5, 20), 30, amplitude, top_paths=((0, 0.7), (9, 1.0)), bottom_paths=((0, 0.6),))

    # Echo one lag further: two windows
    signal.burst(pilots, at(7, 20), 30, amplitude, top_paths=((0, 0.7), (10, 1.0)), bottom_paths=((0, 0.6),))

    # Window from lag 40: about 0.45 of the peak at 42, the peak at 50
    signal.burst(pilots, at(9, 40), 30, amplitude, top_paths=((0, 0.35), (2, 0.38), (10, 1.0)),
                 bottom_paths=((0, 0.5),))
    first = signal.words(0, at(11, 0))

    # Shorter gap and a lower fraction
    signal.burst(pilots, at(12, 20), 25, amplitude, top_paths=((0, 0.7), (5, 1.0)), bottom_paths=((0, 0.6),))
    signal.burst(pilots, at(14, 20), 24, amplitude, top_paths=((0, 0.3), (4, 1.0)), bottom_paths=((0, 0.6),))
    second = signal.words(at(11, 0), at(16, 0))

    # Longest gap: the window closes by length at lag 73, which still belongs to it
    spread = ((0, 0.6), (16, 0.6), (32, 0.6), (48, 0.6), (63, 1.0))
    signal.burst(pilots, at(17, 10), 40, amplitude, top_paths=spread)
    third = signal.words(at(16, 0))

    scenario.expect("lag 40 +3; lag 20 +30 (one window); lag 30 +20 (two windows); lag 50 +20; "
                    "echo_gap 3, fraction 0.25: lag 25 +20; lag 20 +24; echo_gap 15: 64-lag window, lag 10 +40")
    scenario.samples(first)
    scenario.pause()
    scenario.write(model.ADDRESS_ECHO_GAP, 3)
    scenario.write(model.ADDRESS_FRACTION, 0x40)
    scenario.samples(second)
    scenario.pause()
    scenario.write(model.ADDRESS_ECHO_GAP, 15)
    scenario.samples(third)
    scenario.finish()
    return scenario


def find_tie(signal, pilots, spectra, block, pilot, first_lag, second_lag, place):
    """Scale the second path until both windows of `pilot` have exactly the same peak."""
    start = at(block, 0)
    base = signal.channels.copy()
    phases = signal.generator.uniform(0, 2 * np.pi, 2)

    def peaks(scale):
        signal.channels = base.copy()
        place(signal, scale, phases)
        samples = unpack(signal.words(start, start + 2 * QUARTER))
        metrics, exponents, steps = model.block_metrics(samples, spectra[TOP], spectra[BOTTOM])
        sums = [a + b for a, b in zip(*metrics[pilot])]
        return sums[first_lag], sums[second_lag]

    # Bisect to the crossing, then scan finely around it
    low, high = 0.5, 1.5
    low_sign = np.sign(np.subtract(*peaks(low)))
    if low_sign == np.sign(np.subtract(*peaks(high))):
        raise SystemExit("no crossing for the tie")
    while high - low > 0.002:
        middle = (low + high) / 2
        if np.sign(np.subtract(*peaks(middle))) == low_sign:
            low = middle
        else:
            high = middle
    for scale in np.linspace(low - 0.002, high + 0.002, 200):
        first, second = peaks(scale)
        if first == second:
            signal.channels = base.copy()
            place(signal, scale, phases)
            return scale, first
    raise SystemExit("no exact tie found")


def pairing():
    scenario, pilots, spectra = opening("pairing", "pairing window, shadowed antenna, ties, more than four windows",
                                        threshold=1000)
    noise = 40
    amplitude = amplitude_for(15, noise)
    signal = Signal(22 * QUARTER, noise, 50)

    # At the pairing window and one past it
    signal.burst(pilots, at(2, 20), 48, amplitude)
    signal.burst(pilots, at(4, 20), 49, amplitude)
    signal.burst(pilots, at(6, 70), -48, amplitude)
    signal.burst(pilots, at(8, 70), -49, amplitude, bottom_paths=((0, 1.0), (54, 0.5)))

    # Shadowed bottom antenna
    signal.burst(pilots, at(10, 50), 10, amplitude, bottom_paths=())

    # Equal pair metrics: two tops, then two bottoms
    signal.burst(pilots, at(12, 20), 25, amplitude, top_paths=((0, 1.0),))

    def second_top(target, scale, phases):
        target.add(pilots[TOP], at(12, 60), amplitude * 0.9 * scale * np.exp(1j * phases))

    top_scale, top_peak = find_tie(signal, pilots, spectra, 12, TOP, 20, 60, second_top)

    signal.burst(pilots, at(14, 40), -30, amplitude, bottom_paths=((0, 1.0),))

    def second_bottom(target, scale, phases):
        target.add(pilots[BOTTOM], at(14, 70), amplitude * 0.9 * scale * np.exp(1j * phases))

    bottom_scale, bottom_peak = find_tie(signal, pilots, spectra, 14, BOTTOM, 10, 70, second_bottom)

    # Six top windows in one block, bottom in the next
    six = ((0, 0.6), (20, 0.9), (40, 0.7), (60, 1.0), (80, 0.65), (100, 0.8))
    signal.burst(pilots, at(16, 10), 120, amplitude, top_paths=six)

    # Again with the two late windows the weakest, so that neither is ranked or held
    six = ((0, 1.0), (20, 0.9), (40, 0.95), (60, 0.85), (80, 0.45), (100, 0.5))
    signal.burst(pilots, at(18, 10), 120, amplitude, top_paths=six)

    scenario.expect(f"+48 reported; +49 none; -48 reported; -49 none, other bottom +5; shadowed none; "
                    f"top tie at {top_peak} -> lag 20 +25; bottom tie at {bottom_peak} -> lag 40 -30; "
                    f"six tops -> lag 110 +20; six tops, late ones dropped -> none")
    scenario.samples(signal.words())

    # Held top with a carried bottom that three stronger bottoms of the next block push to fourth place
    tail = Signal(32 * QUARTER, noise, 51)
    tail.add(pilots[TOP], at(24, 100), tail.gains(amplitude))
    tail.add(pilots[BOTTOM], at(24, 125), tail.gains(amplitude * np.sqrt(0.5)))
    for lag in (30, 50, 70):
        tail.add(pilots[BOTTOM], at(25, lag), tail.gains(amplitude))

    # The same with the pilots swapped
    tail.add(pilots[BOTTOM], at(27, 100), tail.gains(amplitude))
    tail.add(pilots[TOP], at(27, 125), tail.gains(amplitude * np.sqrt(0.5)))
    for lag in (30, 50, 70):
        tail.add(pilots[TOP], at(28, lag), tail.gains(amplitude))

    # Third strongest top, whose first path is above threshold but below the second threshold. The
    # two stronger tops come in channel 1 alone, so that they do not dilute the third in channel 0.
    channel0 = np.array((1, 0))
    channel1 = np.array((0, 1))
    tail.add(pilots[TOP], at(31, 0), tail.gains(amplitude) * channel1)
    tail.add(pilots[TOP], at(31, 25), tail.gains(amplitude * np.sqrt(0.85)) * channel1)
    tail.add(pilots[TOP], at(31, 67), tail.gains(amplitude * np.sqrt(0.25)) * channel0)
    tail.add(pilots[TOP], at(31, 70), tail.gains(amplitude * np.sqrt(0.6)) * channel0)
    tail.add(pilots[BOTTOM], at(31, 78), tail.gains(amplitude * np.sqrt(0.6)) * channel0)
    scenario.expect("held top b24 lag 100, carried bottom fourth of four -> lag 100 +25; the same swapped -> "
                    "lag 125 -25; tops at 0, 25 and 67..70 -> lag 70 +8")
    scenario.samples(tail.words(at(23, 0)))
    scenario.finish()
    return scenario


def chirp_pilot():
    n = np.arange(QUARTER)
    return np.exp(-1j * np.pi * n * n / QUARTER)


def fullscale():
    # A chirp top pilot has a flat spectrum, so a clean match saturates the channel metric
    scenario = Scenario("fullscale", "saturated input, full-scale noise and saturated metrics")
    pilots = (chirp_pilot(), qpsk_pilot(BOTTOM_SEED))
    spectra = (conjugate_spectrum(pilots[TOP]), conjugate_spectrum(pilots[BOTTOM]))
    scenario.pilots(spectra)
    scenario.configure(threshold=2000)
    signal = Signal(16 * QUARTER, 300, 60)
    signal.burst(pilots, at(3, 50), 10, 2500)

    # Full-scale noise, then a hard-clipped burst
    loud = Signal(16 * QUARTER, 1300, 61)
    signal.channels[:, at(6, 0):at(10, 0)] = loud.channels[:, at(6, 0):at(10, 0)]
    signal.channels[:, at(11, 0):] *= 30 / 300
    signal.burst(pilots, at(11, 90), -20, 4000)

    # Clean top pilot with a weak bottom one
    signal.burst(pilots, at(13, 40), 48, 600, bottom_paths=((0, 0.15),))
    scenario.expect("b3 lag 50 +10 saturated; full-scale noise b6..b9 none; b11 lag 90 -20 hard-clipped; "
                    "b13 lag 40 +48 with the top metric at 32767 in both channels")
    scenario.samples(signal.words())

    # Noise-free bottom pilot alone in channel 0 with every sample at magnitude 256, so that the window
    # power at its lag is exactly 2^23 and its reciprocal word is 0xBFFF
    tail = Signal(20 * QUARTER, 0, 62)
    tail.add(pilots[TOP], at(18, 30), np.array((0, 600)))
    tail.add(pilots[BOTTOM], at(18, 40), np.array((128 * np.sqrt(2) * (1 + 1j), 0)))
    scenario.expect("b18 top lag 30 in channel 1, bottom lag 40 in channel 0 at a window power of 2^23 -> "
                    "lag 30 +10")
    scenario.samples(tail.words(at(17, 0)))
    scenario.finish()
    return scenario


def config():
    scenario, pilots, spectra = opening("config", "register writes and reads", threshold=None, enable=False)
    every = (model.ADDRESS_ID, model.ADDRESS_CONTROL, model.ADDRESS_THRESHOLD, model.ADDRESS_FRACTION,
             model.ADDRESS_WINDOW, model.ADDRESS_ECHO_GAP, model.ADDRESS_STATUS, model.ADDRESS_BLOCK_CYCLES,
             model.ADDRESS_BLOCK_COUNT, model.ADDRESS_REPORT_COUNT, model.ADDRESS_STATION_TIME)

    # Reset values
    for address in every:
        scenario.read(address)

    # Unnamed addresses and read-only registers
    for address in (0x06, 0x0F, 0x15, 0x20, 0x80, 0xFF):
        scenario.write(address, 0xFFFFFFFF)
        scenario.read(address)
    for address in (model.ADDRESS_ID, model.ADDRESS_BLOCK_COUNT, model.ADDRESS_REPORT_COUNT,
                    model.ADDRESS_STATION_TIME):
        scenario.write(address, 0x12345678)
        scenario.read(address)

    # Unused bits
    scenario.write(model.ADDRESS_CONTROL, 0xFFFFFFFE)
    scenario.write(model.ADDRESS_THRESHOLD, 0xABCD05DC)
    scenario.write(model.ADDRESS_FRACTION, 0x1C0)
    scenario.write(model.ADDRESS_WINDOW, 0x1AA)
    scenario.write(model.ADDRESS_ECHO_GAP, 0xF5)
    for address in every[:6]:
        scenario.read(address)

    # Ignored opcodes and ignored bits 43:40
    for opcode in (0x0, 0x5, 0x9, 0xF):
        scenario.packet(opcode, model.ADDRESS_THRESHOLD, 0x00000010)
    scenario.packet(model.OPCODE_WRITE, model.ADDRESS_CONTROL, 0x1, ignored=0xA)
    scenario.packet(model.OPCODE_READ, model.ADDRESS_THRESHOLD, ignored=0x5)
    scenario.read(model.ADDRESS_CONTROL)
    scenario.write(model.ADDRESS_STATUS, 0xF)
    scenario.write(model.ADDRESS_BLOCK_CYCLES, 0)
    scenario.read(model.ADDRESS_STATUS)
    scenario.read(model.ADDRESS_BLOCK_CYCLES)

    noise = 40
    amplitude = amplitude_for(15, noise)
    signal = Signal(17 * QUARTER, noise, 70)

    # Window 42: +40 pairs, +45 does not
    signal.burst(pilots, at(2, 30), 40, amplitude)
    signal.burst(pilots, at(4, 30), 45, amplitude)
    scenario.samples(signal.words(0, at(6, 0)))
    scenario.pause()
    for address in every[6:]:
        scenario.read(address)
    scenario.write(model.ADDRESS_BLOCK_CYCLES, 0x5A5A)
    scenario.read(model.ADDRESS_BLOCK_CYCLES)

    # Highest threshold finds nothing
    scenario.write(model.ADDRESS_THRESHOLD, 0x7FFF)
    signal.burst(pilots, at(7, 30), 10, amplitude)
    scenario.samples(signal.words(at(6, 0), at(9, 0)))
    scenario.pause()
    scenario.read(model.ADDRESS_BLOCK_COUNT)
    scenario.read(model.ADDRESS_REPORT_COUNT)

    # Detection off finds nothing, and pilot writes follow the block reads as with it on
    scenario.write(model.ADDRESS_THRESHOLD, 1500)
    scenario.write(model.ADDRESS_CONTROL, 0)
    signal.burst(pilots, at(10, 30), 10, amplitude)
    words = signal.words(at(9, 0), at(12, 0))
    ready = scenario.ready_offsets(len(words))[0]
    packets = from_edge(sample_edges(len(words))[ready], [
        stage_at(1100, spectra, FREE_BIN),
        bin_write_at(1185, spectra, FREE_BIN),
        status_at(1195, 0, "detection off: write beside r(1) = 1185"),
        bin_write_at(2767, spectra, FREE_BIN),
        status_at(2771, 1, "detection off: write beside r(512) = 2767"),
        clear_at(2774),
        status_at(2777, 0, "plain clear"),
    ])
    scenario.timed_samples(words, packets)
    scenario.pause()

    # Low fraction picks the weak first path
    scenario.write(model.ADDRESS_CONTROL, 1)
    scenario.write(model.ADDRESS_FRACTION, 0x20)
    signal.burst(pilots, at(13, 30), 10, amplitude, top_paths=((0, 0.5), (4, 1.0)))
    scenario.samples(signal.words(at(12, 0)))
    scenario.read(model.ADDRESS_THRESHOLD)
    scenario.read(model.ADDRESS_FRACTION)
    scenario.expect("every register; window 42: +40 reported, +45 none; threshold 0x7FFF none; "
                    "disabled none; fraction 1/8: lag 30 +10")
    scenario.finish()
    return scenario


def core_reset():
    scenario, pilots, spectra = opening("core_reset", "core reset in mid-traffic and the first accesses after it",
                                        fraction=0x90, window=56, echo_gap=10)
    noise = 60
    amplitude = amplitude_for(12, noise)
    before = Signal(at(5, 64), noise, 80)
    before.burst(pilots, at(2, 40), 10, amplitude)

    # Burst cut by the reset: its pilots begin 40 samples before it
    cut = at(5, 64) - 40
    before.burst(pilots, cut, 0, amplitude)
    words = before.words()
    ready = scenario.ready_offsets(len(words))[-1]
    packets = from_edge(sample_edges(len(words))[ready], [
        stage_at(1690, spectra),
        bin_write_at(1703, spectra),
        status_at(1710, 1, "write at 1703 in the block that the reset ends"),
    ])
    scenario.timed_samples(words, packets)

    # Reset between blocks, ignored word, first word
    scenario.command(model.COMMAND_CORE_RESET, 6)
    scenario.command(model.COMMAND_IGNORED_EDGE)
    scenario.read(model.ADDRESS_ID)
    scenario.command(model.COMMAND_FIRST_EDGE)
    scenario.check_status(0, "first access after the reset")
    scenario.read(model.ADDRESS_ID)
    for address in (model.ADDRESS_CONTROL, model.ADDRESS_THRESHOLD, model.ADDRESS_FRACTION, model.ADDRESS_WINDOW,
                    model.ADDRESS_ECHO_GAP):
        scenario.read(address)
    scenario.configure(threshold=2000)

    # Rewrite bin 0 while the ended block would still read
    for opcode, address, value in pilot_packets(spectra)[:2]:
        scenario.packet(opcode, address, value)
    scenario.pause(3)
    scenario.check_status(0, "write after the reset, before the first block")

    after = Signal(8 * QUARTER, noise, 81)
    after.add(pilots[TOP], -40, after.gains(amplitude))
    after.add(pilots[BOTTOM], -40, after.gains(amplitude))
    after.burst(pilots, at(1, 100), -12, amplitude)
    after.burst(pilots, at(4, 30), -15, amplitude)
    scenario.cycles_since_sample = None
    words = after.words()
    ready = scenario.ready_offsets(len(words))[0]
    packets = from_edge(sample_edges(len(words))[ready], [
        stage_at(1990, spectra),
        bin_write_at(2000, spectra),
        status_at(2005, 1, "write at 2000 in the first block after the reset"),
    ])
    scenario.timed_samples(words, packets)

    # Reset during the load of block 7, read the counters, then a burst in the first block. The reset
    # lasts two cycles only, so that the load's pipelines are still partly full when the core restarts.
    scenario.command(model.COMMAND_CORE_RESET, 2)
    scenario.check_status(0, "after a reset in a load, the flag set before it")
    for address in (model.ADDRESS_BLOCK_CYCLES, model.ADDRESS_BLOCK_COUNT, model.ADDRESS_REPORT_COUNT,
                    model.ADDRESS_CONTROL):
        scenario.read(address)
    scenario.configure(threshold=2000)
    last = Signal(4 * QUARTER, noise, 82)
    last.burst(pilots, at(1, 60), 20, amplitude)
    scenario.expect("b2 lag 40 +10; reset; cut burst none; b1 lag 100 -12 (first block after the reset); "
                    "b4 lag 30 -15; reset in a load; b1 lag 60 +20")
    scenario.cycles_since_sample = None
    scenario.samples(last.words())
    scenario.finish()
    return scenario


def tref_reset():
    scenario, pilots, spectra = opening("tref_reset", "station time resets at several phases during bursts")
    scenario.model_options["mask_time_valid"] = True
    noise = 100
    signal = Signal(13 * QUARTER, noise, 90)
    bursts = ((2, 10, 20), (4, 60, -10), (6, 0, 30), (8, 110, 8), (10, 40, 0))
    for block, lag, delay in bursts:
        signal.burst(pilots, at(block, lag), delay, amplitude_for(10, noise))
    words = signal.words()

    # Resets near the first sample of a reported quarter, and in between
    resets = {at(2, 0) - 1: (3, 0), at(4, 0): (5, 4), at(5, 64): (2, 9), at(6, 0) + 1: (8, 12),
              at(8, 0) - 2: (3, 6), at(9, 100): (4, 2), at(10, 0): (2, 13)}
    position = 0
    for index in sorted(resets):
        scenario.samples(words[position:index])
        scenario.command(model.COMMAND_TREF_RESET, *resets[index])
        position = index
    scenario.samples(words[position:])
    scenario.expect("five bursts; seven tref resets")
    scenario.finish()
    return scenario


def stall():
    scenario, pilots, spectra = opening("stall", "bursts and reads while the report stream stalls")
    noise = 100
    signal = Signal(11 * QUARTER, noise, 100)
    signal.burst(pilots, at(2, 50), 15, amplitude_for(10, noise))
    signal.burst(pilots, at(3, 110), 30, amplitude_for(10, noise))
    signal.burst(pilots, at(5, 20), -20, amplitude_for(8, noise))
    signal.burst(pilots, at(7, 90), 4, amplitude_for(8, noise))
    signal.burst(pilots, at(9, 64), -40, amplitude_for(10, noise))
    reads = {}
    for offset in range(100, 11 * QUARTER, 97):
        reads[offset] = [(model.OPCODE_READ, (model.ADDRESS_ID, model.ADDRESS_STATUS,
                                              model.ADDRESS_THRESHOLD)[offset % 3], 0)]
    scenario.samples(signal.words(), packets_between=reads)
    scenario.expect("five bursts, a crossing and a deferred pair, reads every 97 samples")
    scenario.finish()
    return scenario


def pilot_write():
    scenario, pilots, spectra = opening("pilot_write", "identical pilot rewrites in traffic, then new pilots, then after core resets a "
                                        "full pilot load against a block's reads, at the nominal rate and with the "
                                        "samples packed ahead of the load, and the densest 0x4 packet streams that "
                                        "keep two packets for one pilot SRAM off consecutive edges, with no read "
                                        "waiting and block_cycles at 4,097")
    noise = 80
    amplitude = amplitude_for(10, noise)
    signal = Signal(14 * QUARTER, noise, 110)
    signal.burst(pilots, at(2, 30), 20, amplitude)
    signal.burst(pilots, at(4, 70), -10, amplitude)

    # Rewrite both pilots, four packets a sample, while block 4 is processed
    packets = pilot_packets(spectra)
    between = {}
    for offset in range(0, len(packets), 4):
        between[at(6, 0) + offset // 4] = packets[offset:offset + 4]
    scenario.samples(signal.words(0, at(7, 0)), packets_between=between)

    # New pilots after a pause: a burst with them is found, one with the old ones is not
    new_pilots, new_spectra = standard_pilots(NEW_TOP_SEED, NEW_BOTTOM_SEED)
    scenario.pause()
    scenario.pilots(new_spectra)
    signal.burst(new_pilots, at(8, 40), 12, amplitude)
    signal.burst(pilots, at(10, 40), 12, amplitude)
    signal.burst(new_pilots, at(12, 100), -30, amplitude)
    scenario.samples(signal.words(at(7, 0)))
    scenario.expect("lag 30 +20; lag 70 -10 during the rewrite; new pilots: lag 40 +12; old pilots none; "
                    "lag 100 -30")

    # Clear the flag that the rewrite set
    scenario.pause()
    scenario.check_status(1, "rewrite during block 5")
    scenario.write(model.ADDRESS_STATUS, 1 << model.STATUS_PILOT_MIXED)
    scenario.check_status(0, "plain clear")

    # Rewrite single bins at the read edges of four blocks. Each block becomes ready 40 edges later than
    # the nominal rate gives, so that the one before has finished even when deferred writes moved its reads.
    quiet = Signal(5 * QUARTER, noise, 111)
    ready = scenario.ready_offsets(5 * QUARTER)
    slack = {offset: 40 for offset in ready[1:]}
    edges = sample_edges(5 * QUARTER, slack)
    first, second, third, fourth = (edges[offset] for offset in ready[:4])
    packets = from_edge(first, [
        stage_at(1100, new_spectra, FREE_BIN),
        bin_write_at(1184, new_spectra, FREE_BIN),
        bin_write_at(1185, new_spectra, FREE_BIN),
        status_at(1195, 0, "writes at r(1) - 1 and beside r(1) = 1185"),
        bin_write_at(2769, new_spectra, FREE_BIN),
        status_at(2775, 0, "write at r(512) + 2 = 2769"),
        bin_write_at(3502, new_spectra, FREE_BIN),
        status_at(3510, 0, "write at 3502, between blocks"),
    ])
    packets += from_edge(second, [
        bin_write_at(0, new_spectra, FREE_BIN),
        status_at(5, 0, "write at edge 0 of the next block"),
        stage_at(1100, new_spectra),
        bin_write_at(1186, new_spectra),
        status_at(1186, 1, "write at r(1) + 1 = 1186, read at its edge"),
        clear_at(1189),
        status_at(1192, 0, "plain clear"),
        bin_write_at(1502, new_spectra),
        clear_at(1501),
        status_at(1502, 1, "write at 1502 with a clear taken right behind its packet"),
        clear_at(1505),
        status_at(1508, 0, "plain clear"),
        bin_write_at(1602, new_spectra),
        clear_at(1602),
        status_at(1605, 0, "write at 1602 with a clear taken two edges behind its packet"),
    ])
    packets += from_edge(third, [
        stage_at(1100, new_spectra),
        *(bin_write_at(edge, new_spectra) for edge in range(1185, 1192)),
        status_at(1200, 1, "seven writes of bin 0 due at 1185 to 1191, four reads waiting"),
        clear_at(1203),
        status_at(1206, 0, "plain clear"),
        bin_write_at(2767, new_spectra),
        status_at(2770, 1, "write beside r(512) = 2767"),
        clear_at(2773),
        status_at(2776, 0, "plain clear"),
    ])
    packets += from_edge(fourth, [
        stage_at(1100, new_spectra),
        bin_write_at(2768, new_spectra),
        status_at(2772, 0, "write at r(512) + 1 = 2768"),
    ])
    scenario.timed_samples(quiet.words(), packets, slack)
    scenario.expect("pilot_mixed: 1 from the rewrite, cleared; unchanged at 1184, 1185, 2769, "
                    "3502 and the next edge 0; set at 1186 and 1502 against a clear at its edge; "
                    "cleared after 1602; set by seven writes of one SRAM from r(1), cleared; set at 2767; "
                    "unchanged at 2768")

    # Skip a block: two blocks become ready while the one before still reads the pilots. The first eight
    # samples keep the nominal spacing, so that the write FIFO never overflows during the running load.
    scenario.pause()
    scenario.write(model.ADDRESS_CONTROL, 0)
    fast = Signal(3 * QUARTER, noise, 112)
    ready = scenario.ready_offsets(QUARTER)
    assert ready == [QUARTER - 1]
    spacing = 9
    slack = {offset: spacing - model.SAMPLE_SPACING for offset in range(QUARTER + 8, 3 * QUARTER)}
    edges = sample_edges(3 * QUARTER, slack)
    running = edges[QUARTER - 1]
    skipped = edges[2 * QUARTER - 1] - running
    last = edges[3 * QUARTER - 1] - running
    assert skipped + model.FIRST_PILOT_READ < 3200 < last + model.FIRST_PILOT_READ
    assert last < model.LAST_PILOT_READ
    packets = from_edge(running, [
        stage_at(3190, new_spectra),
        bin_write_at(3200, new_spectra),
        status_at(3210, 0, f"write at 3200, in the time of a block skipped at {skipped}, before the reads "
                           f"of the block ready at {last}"),
    ])
    scenario.timed_samples(fast.words(), packets, slack)
    scenario.expect(f"blocks ready at 0, {skipped} and {last}: the second is skipped, a write at 3200 "
                    f"leaves pilot_mixed at 0")

    # A full pilot load against a block's reads
    checks = [pilot_load(scenario, pilots, spectra)]
    scenario.expect("reset; b3 lag 110 / b4 lag 12 -> lag 110 +30 with a full pilot load; reset; the same with "
                    "the samples packed ahead of the load")

    # Load new pilots with detection off, half during each channel's reads, so that writes to every SRAM
    # are deferred, then find a burst of the new pilots
    restart(scenario)
    scenario.write(model.ADDRESS_CONTROL, 0)
    quiet = Signal(5 * QUARTER, noise, 113)
    edges = sample_edges(5 * QUARTER)
    origin = edges[scenario.ready_offsets(5 * QUARTER)[0]]
    busy = {edge - origin for edge in edges}
    load = pilot_packets(new_spectra)
    packets = []
    for start, half in ((1182, load[:256]), (2510, load[256:])):
        edge = start
        for opcode, address, value in half:
            while edge in busy:
                edge += 1
            packets.append((edge, opcode, address, value, None))
            edge += 1
    scenario.timed_samples(quiet.words(), from_edge(origin, packets))
    scenario.finish()
    scenario.write(model.ADDRESS_CONTROL, 1)
    signal = Signal(6 * QUARTER, noise, 114)
    signal.burst(new_pilots, at(3, 50), 15, amplitude)
    scenario.samples(signal.words())
    scenario.expect("reset; new pilots loaded during both channels' reads with detection off; b3 lag 50 +15 "
                    "with the new pilots")

    # Dense 0x4 packet streams under the write-slot rule, timed exactly
    checks.append(packet_streams(scenario, pilots, spectra))
    traced(scenario, checks, CycleModel)
    scenario.finish()
    return scenario


def overrun():
    scenario, pilots, spectra = opening("overrun", "write FIFO and output FIFO overflow, then after core resets lone pilots on either "
                                        "side of a skipped block", enable=False)
    scenario.model_options["stall_on_read"] = True
    noise = 200
    signal = Signal(700, noise, 120)
    scenario.samples(signal.words(), gap=0)

    # Status reads while the stream is held: nine fit, the rest are dropped
    scenario.pause()
    for count in range(12):
        scenario.read(model.ADDRESS_STATUS)
        scenario.pause(20)
    scenario.command(model.COMMAND_DRAIN)
    scenario.read(model.ADDRESS_STATUS)
    scenario.write(model.ADDRESS_STATUS, 0x7)
    scenario.read(model.ADDRESS_STATUS)

    # Detection works again after a core reset
    scenario.command(model.COMMAND_CORE_RESET, 4)
    scenario.pause(10)
    scenario.configure(threshold=2000)
    after = Signal(5 * QUARTER, noise, 121)
    after.burst(pilots, at(2, 60), 25, amplitude_for(10, noise))
    scenario.cycles_since_sample = None
    scenario.samples(after.words())
    scenario.expect("overrun and report_dropped set, cleared; after a reset lag 60 +25")

    # Lone pilots on either side of a skipped block
    traced(scenario, [skip_gap(scenario, pilots)])
    scenario.expect("reset; b5 lag 110 top, b6 skipped, b7 lag 10 bottom -> none; reset; b5 lag 125 top, b6 "
                    "skipped, b7 lag 5 bottom -> none")
    scenario.finish()
    return scenario


# Block ends, skipped blocks and pilot loads

# Block length at LANES = 2 with no pilot write meeting a read, as block_cycles reads it
NOMINAL_BLOCK = 4097
RESET_THRESHOLD = model.CONFIG_REGISTERS[model.ADDRESS_THRESHOLD][0]
PILOT_NAMES = ("top", "bottom")


class TracedModel(model.Model):
    """The reference model, also recording the edge of every word, every block's readiness and every
    run block's metrics, part by part (a core reset starts a new part)."""

    def __init__(self, **options):
        super().__init__(keep_metrics=True, **options)
        self.part = 0
        self.sample_edges = {}
        self.packet_edges = []
        self.ready_edges = {}
        self.metrics = {}
        self.block_reads = {}
        self.queued_reports = []

    def command(self, code, argument):
        super().command(code, argument)
        if code == model.COMMAND_CORE_RESET:
            self.part += 1

    def sample(self, data):
        self.sample_edges[self.part, len(self.ring)] = self.cycle
        super().sample(data)

    def packet(self, data):
        self.packet_edges.append((self.part, self.cycle, (data >> 44) & 0xF))
        super().packet(data)

    def block_ready(self, block):
        self.ready_edges[self.part, block] = self.cycle
        super().block_ready(block)

    def run_block(self, block):
        super().run_block(block)
        self.metrics[self.part, block] = self.blocks[-1].metrics

    def open_pilot_reads(self):
        super().open_pilot_reads()
        self.block_reads[self.part, len(self.ring) // QUARTER - 1] = self.pilot_reads[-1]

    def queue(self, stream, output):
        queued = super().queue(stream, output)
        if queued and stream is self.reports:
            self.queued_reports.append((self.part, output))
        return queued

    def part_reports(self, part):
        """Lag and delay of every report of `part` that a later core reset did not take back."""
        kept = [output for index, output in self.queued_reports
                if index == part and any(output is report for report in self.reports)]
        return [((output.word >> 55) & 0x7F, model.signed(output.word >> 47, 8)) for output in kept]


def nominal_edges(count):
    return [model.SAMPLE_SPACING * offset for offset in range(count)]


def slack_of(edges):
    """The slack of sample_edges that puts every sample at its edge in `edges`."""
    slack = {}
    for offset in range(1, len(edges)):
        extra = edges[offset] - edges[offset - 1] - model.SAMPLE_SPACING
        if extra:
            slack[offset] = extra
    return slack


def show_pilot(runner, part, pilot, block, lag):
    """Print the lags of `block` where `pilot` passes the threshold and stop unless its peak is at `lag`."""
    channel0, channel1 = runner.metrics[part, block][pilot]
    above = [d for d in range(QUARTER) if max(channel0[d], channel1[d]) >= RESET_THRESHOLD]
    sums = [m0 + m1 for m0, m1 in zip(channel0, channel1)]
    peak = max(range(QUARTER), key=lambda d: sums[d])
    print(f"  part {part}: {PILOT_NAMES[pilot]} pilot in block {block}: above threshold at lags {above}, "
          f"peak at lag {peak} (ring sample {at(block, peak)}, metric {sums[peak]})")
    if peak != lag or peak not in above:
        raise SystemExit(f"part {part}: {PILOT_NAMES[pilot]} peak of block {block} at lag {peak}, {lag} intended")


def pilot_read_meets(write_edges):
    """Writes that meet a pilot read of a block made ready at edge 0 with the sequencer idle, for
    channel 0 and channel 1. A write that meets a read moves that read and every later one."""
    reads = list(range(model.FIRST_PILOT_READ, model.FIRST_PILOT_READ + 256))
    reads += list(range(model.LAST_PILOT_READ - 255, model.LAST_PILOT_READ + 1))
    meets = [0, 0]
    for edge in sorted(write_edges):
        if edge in reads:
            position = reads.index(edge)
            meets[position // 256] += 1
            reads[position:] = [read + 1 for read in reads[position:]]
    return meets


def restart(scenario):
    # Settle and read the counters, then reset the core and enable detection again
    scenario.finish()
    scenario.command(model.COMMAND_CORE_RESET, 4)
    scenario.pause(10)
    scenario.write(model.ADDRESS_CONTROL, 1)
    scenario.cycles_since_sample = None


def pair_open_window(scenario, pilots, top_lag, delay):
    """After a core reset, one pilot's window still open at the end of block 3 and its partner 41 lags
    before it."""
    restart(scenario)
    first = scenario.parts()
    noise = 40
    signal = Signal(7 * QUARTER, noise, 130 + (top_lag < 100))
    signal.burst(pilots, at(3, top_lag), delay, amplitude_for(15, noise))
    scenario.samples(signal.words())

    def inspect(runner):
        show_pilot(runner, first, TOP, 3, top_lag)
        show_pilot(runner, first, BOTTOM, 3, top_lag + delay)

    return inspect


def skip_gap(scenario, pilots):
    """Two parts after core resets: lone pilots in blocks 5 and 7 with block 6 skipped."""
    noise = 40
    amplitude = amplitude_for(15, noise)

    # Quarters 6 and 7 come one sample every 14 cycles after their first four samples
    count = 10 * QUARTER
    edges = nominal_edges(count)
    for offset in range(at(7, 4), at(9, 0)):
        edges[offset] = edges[offset - 1] + 14
    for offset in range(at(9, 0), count):
        edges[offset] = edges[offset - 1] + model.SAMPLE_SPACING
    slack = slack_of(edges)

    starts = ((at(5, 110), at(7, 10)), (at(5, 125), at(7, 5)))
    first = scenario.parts() + 1
    for number, (top_start, bottom_start) in enumerate(starts):
        restart(scenario)
        signal = Signal(count, noise, 140 + number)
        signal.add(pilots[TOP], top_start, signal.gains(amplitude))
        signal.add(pilots[BOTTOM], bottom_start, signal.gains(amplitude))
        scenario.timed_samples(signal.words(), [], slack)

    def inspect(runner):
        for number, (top_start, bottom_start) in enumerate(starts):
            part = first + number
            ready = [runner.ready_edges[part, block] for block in (5, 6, 7)]
            print(f"  part {part}: blocks 5, 6 and 7 ready at edges {ready[0]}, {ready[1]} and {ready[2]}, "
                  f"that is {ready[1] - ready[0]} and {ready[2] - ready[0]} edges after block 5")
            if not ready[1] - ready[0] < ready[2] - ready[0] < NOMINAL_BLOCK:
                raise SystemExit(f"part {part}: block 7 is not ready while block 5 runs, so block 6 is not skipped")
            show_pilot(runner, part, TOP, 5, top_start - at(5, 0))
            show_pilot(runner, part, BOTTOM, 7, bottom_start - at(7, 0))

            if (part, 6) in runner.metrics:
                raise SystemExit(f"part {part}: the model ran block 6, which the design skips")

    return inspect


def pilot_load(scenario, pilots, spectra):
    """Two parts after core resets: a full pilot load against block 4's reads, at the nominal rate and
    with the samples due at edges 1,088 to 1,700 sent on the edges from 1,085."""
    noise = 40
    amplitude = amplitude_for(15, noise)
    count = 7 * QUARTER

    # Ring sample 639 completes quarter 4 and makes block 4 ready
    ready = 5 * QUARTER - 1

    # Second part: the samples due at edges 1,088 to 1,700 go on the edges from 1,085 on, in order
    early = nominal_edges(count)
    for offset in range(ready + 32, ready + 51):
        early[offset] = early[ready] + 1085 + offset - (ready + 32)

    first = scenario.parts() + 1
    for number, edges in enumerate((nominal_edges(count), early)):
        restart(scenario)

        # Load the standard pilots while the ring is empty, since an earlier part may have changed them
        if number == 0:
            scenario.pilots(spectra)
        signal = Signal(count, noise, 150 + number)
        signal.burst(pilots, at(3, 110), 30, amplitude)

        # One 0x3 and one 0x4 packet a bin, each on the next edge without a sample
        busy = {edge - edges[ready] for edge in edges}
        packets = []
        edge = 1182
        for opcode, address, value in pilot_packets(spectra):
            while edge in busy:
                edge += 1
            packets.append((edge, opcode, address, value, None))
            edge += 1
        scenario.timed_samples(signal.words(), from_edge(edges[ready], packets), slack_of(edges))

    def inspect(runner):
        for number in (0, 1):
            part = first + number
            origin = runner.ready_edges[part, 4]
            samples = sorted(edge - origin for (index, _), edge in runner.sample_edges.items()
                             if index == part and 1000 <= edge - origin <= 1800)
            packets = [(edge - origin, opcode) for index, edge, opcode in runner.packet_edges
                       if index == part and edge > origin
                       and opcode in (model.OPCODE_STAGE_TOP, model.OPCODE_WRITE_BIN)]
            requests = [edge + model.PILOT_WRITE_DELAY for edge, opcode in packets
                        if opcode == model.OPCODE_WRITE_BIN]
            meets = pilot_read_meets(requests)
            if runner.sample_edges[part, ready] != origin:
                raise SystemExit(f"part {part}: block 4 is not made ready by ring sample {ready}")
            print(f"  part {part}: block 4 ready at edge {origin} with ring sample {ready}, which is edge 0 "
                  f"below; block 3 ready at {runner.ready_edges[part, 3] - origin}, block 5 at "
                  f"{runner.ready_edges[part, 5] - origin}")
            print(f"  part {part}: samples at edges {samples}")
            print(f"  part {part}: {len(packets)} packets at edges {packets[0][0]} to {packets[-1][0]}, "
                  f"write requests due at {requests[0]} to {requests[-1]}")
            print(f"  part {part}: requests due at an edge of a read, {meets[0]} in channel 0 and {meets[1]} in "
                  f"channel 1, where a read that yields to every such write would make the block "
                  f"{NOMINAL_BLOCK + sum(meets)} cycles long")
            show_pilot(runner, part, TOP, 3, 110)
            show_pilot(runner, part, BOTTOM, 4, 12)

    return inspect


def traced(scenario, checks, model_class=TracedModel):
    """Run `scenario` on the recording model and hold each part to its intended input."""
    scenario.model_class = model_class

    def inspect(runner):
        for check in checks:
            check(runner)

    scenario.inspect = inspect


# Pairing window limit

def block_lag(sample):
    """Block and lag at which a pilot whose first sample is ring sample `sample` correlates."""
    return sample // QUARTER + 1, sample % QUARTER


class Layout:
    """Pilots placed in one part, the reports (lag, delay) that the part must give and the registers that
    its blocks use."""

    def __init__(self, signal, pilots, amplitude, threshold=RESET_THRESHOLD, echo_gap=8):
        self.signal = signal
        self.pilots = pilots
        self.amplitude = amplitude
        self.registers = [(0, threshold, echo_gap)]
        self.placed = []
        self.wanted = []

    def retune(self, block, threshold, echo_gap):
        self.registers.append((block, threshold, echo_gap))

    def pilot(self, pilot, sample, copies=(), span=None):
        for offset in (0, *copies):
            self.signal.add(self.pilots[pilot], sample + offset, self.signal.gains(self.amplitude))
        self.placed.append((pilot, sample, span))

    def pair(self, top, bottom, reported, top_copies=(), bottom_copies=(), top_span=None, bottom_span=None):
        self.pilot(TOP, top, top_copies, top_span)
        self.pilot(BOTTOM, bottom, bottom_copies, bottom_span)
        if reported:
            self.wanted.append((block_lag(top)[1], bottom - top))

    def windows(self, runner, part, pilot):
        """Every window of `pilot` in `part` as (first position, last position), a position being
        QUARTER * block + lag; a window still open after the last block ends at None."""
        blocks = sorted(block for index, block in runner.metrics if index == part)
        search = model.PilotSearch(pilot)
        found = []
        for block in blocks:
            threshold, echo_gap = [(t, e) for first, t, e in self.registers if first <= block][-1]
            channel0, channel1 = runner.metrics[part, block][pilot]
            above = [m0 >= threshold or m1 >= threshold for m0, m1 in zip(channel0, channel1)]
            sums = [m0 + m1 for m0, m1 in zip(channel0, channel1)]
            for window in search.first_pass(block, above, sums, echo_gap):
                found.append((QUARTER * window.block + window.first_lag, QUARTER * block + window.close_lag))
        if search.open is not None:
            found.append((QUARTER * search.open.block + search.open.first_lag, None))
        return found

    def hold(self, runner, part):
        """Stop unless every pilot passes the threshold at its lag, opens a window there that takes `span`
        lags where one is given, and the part gives exactly the wanted reports."""
        windows = (self.windows(runner, part, TOP), self.windows(runner, part, BOTTOM))
        for pilot, sample, span in self.placed:
            block, lag = block_lag(sample)
            threshold = [t for first, t, e in self.registers if first <= block][-1]
            channel0, channel1 = runner.metrics[part, block][pilot]
            position = QUARTER * block + lag
            first, last = next(((first, last) for first, last in windows[pilot] if first == position),
                               (None, None))
            if first is None:
                taken = "no window opens there"
            elif last is None:
                taken = "window open after the last block"
            else:
                taken = f"window of {last - first + 1} lags to block {last // QUARTER} lag {last % QUARTER}"
            print(f"  part {part}: {PILOT_NAMES[pilot]} pilot from ring sample {sample}, block {block} lag {lag}: "
                  f"channel metrics {channel0[lag]} and {channel1[lag]}, {taken}")
            if max(channel0[lag], channel1[lag]) < threshold or first is None:
                raise SystemExit(f"part {part}: {PILOT_NAMES[pilot]} pilot at block {block} lag {lag} opens no "
                                 f"window at the threshold of {threshold}")
            if span is not None and (last is None or last - first + 1 != span):
                raise SystemExit(f"part {part}: {PILOT_NAMES[pilot]} window at block {block} lag {lag} takes "
                                 f"{last - first + 1} lags, {span} intended")
        given = runner.part_reports(part)
        print(f"  part {part}: reports (lag, delay) {given}, wanted {self.wanted}")
        if given != self.wanted:
            raise SystemExit(f"part {part}: reports {given}, wanted {self.wanted}")


def window_limit(scenario, pilots):
    """Three parts after core resets: window writes read back and pairs with the window at 127, pairs with
    the window at 80, and pairs at one set of ring places with the window at 80 and then 127."""
    restart(scenario)

    # Read back writes above, at and below the limit
    for value in (127, 65, 0xFFFFFFFF, 0x1C1, 64, 63, 0xBF, 0x80, 0):
        scenario.write(model.ADDRESS_WINDOW, value)
        scenario.read(model.ADDRESS_WINDOW)
    scenario.expect("reset; window writes of 127, 65, 0xFFFFFFFF and 0x1C1 read 64; 64 reads 64; 63 and 0xBF read 63; "
                    "0x80 and 0 read 0")

    noise = 40
    amplitude = amplitude_for(15, noise)
    layouts = []

    # Window 127, other registers at reset
    scenario.write(model.ADDRESS_WINDOW, 127)
    signal = Signal(at(30, 0), noise, 160)
    layout = Layout(signal, pilots, amplitude)

    # Place pairs 125 to 127 apart across a block end, the first at ring samples 376 and 503
    layout.pair(at(3, 120), at(4, 119), False)
    layout.pair(at(7, 120), at(6, 121), False)
    layout.pair(at(9, 122), at(10, 119), False)
    layout.pair(at(13, 122), at(12, 124), False)

    # Place pairs exactly 64 apart across a block end
    layout.pair(at(15, 120), at(16, 56), True)
    layout.pair(at(19, 63), at(18, 127), True)

    # Place pairs in one block, 65 to 127 apart and then 64
    layout.pair(at(21, 0), at(21, 127), False)
    layout.pair(at(23, 100), at(23, 5), False)
    layout.pair(at(25, 20), at(25, 85), False)
    layout.pair(at(27, 0), at(27, 64), True)
    scenario.samples(signal.words())
    layouts.append((scenario.parts(), layout))
    scenario.expect("window 127: b3 top 120 / b4 bottom 119 none; -127, +125 and -126 across block ends "
                    "none; b15 120 / b16 56 -> lag 120 +64; b18 bottom 127 / b19 top 63 -> lag 63 -64; +127, "
                    "-95 and +65 in one block none; b27 lag 0 +64")

    # Window 80, echo gap 15, threshold 1000
    restart(scenario)
    scenario.write(model.ADDRESS_WINDOW, 80)
    scenario.write(model.ADDRESS_ECHO_GAP, 15)
    scenario.write(model.ADDRESS_THRESHOLD, 1000)
    echoes = (12, 24, 36, 48, 60)
    signal = Signal(at(36, 0), noise, 161)
    layout = Layout(signal, pilots, amplitude, 1000, 15)

    # Keep the later window open for 64 lags with five echoes, in both orders
    layout.pair(at(3, 127), at(4, 63), True, bottom_copies=echoes, bottom_span=64)
    layout.pair(at(7, 63), at(6, 127), True, top_copies=echoes, top_span=64)

    # Carry the earlier window with two echoes, then plain pairs 64 apart
    layout.pair(at(9, 120), at(10, 56), True, top_copies=(12, 24))
    layout.pair(at(13, 59), at(12, 123), True)

    # Place pairs 70 and 66 apart in one block
    layout.pair(at(15, 10), at(15, 80), False)
    layout.pair(at(17, 96), at(17, 30), False)

    # Place more pairs 64 apart across a block end
    layout.pair(at(20, 121), at(21, 57), True)
    layout.pair(at(24, 61), at(23, 125), True)
    layout.pair(at(26, 124), at(27, 60), True, bottom_copies=echoes)

    # Open a window at lag 66 of the block after a pilot at lag 126, 68 apart
    layout.pair(at(32, 126), at(33, 66), False, bottom_copies=echoes)
    scenario.samples(signal.words())
    layouts.append((scenario.parts(), layout))
    scenario.expect("reset, window 80, echo_gap 15, threshold 1000: b3 top 127 / b4 bottom 63 with five echoes "
                    "(window open 64 lags) -> lag 127 +64; swapped -> lag 63 -64; b9 top 120 carried by echoes / "
                    "b10 bottom 56 -> lag 120 +64; b12 bottom 123 / b13 top 59 -> lag 59 -64; +70 and -66 in one "
                    "block none; b20 121 / b21 57 -> lag 121 +64; b23 bottom 125 / b24 top 61 -> lag 61 -64; "
                    "b26 124 / b27 60 with echoes -> lag 124 +64; b32 top 126 / b33 bottom 66 with five echoes none")

    # Window 80 on the first example, then window 127 on the second at the same ring positions
    restart(scenario)
    scenario.write(model.ADDRESS_WINDOW, 80)
    signal = Signal(at(12, 0), noise, 162)
    layout = Layout(signal, pilots, amplitude)
    layout.pair(at(3, 120), at(4, 119), False)
    scenario.samples(signal.words(0, at(7, 0)))
    scenario.pause()
    scenario.write(model.ADDRESS_WINDOW, 127)
    scenario.write(model.ADDRESS_ECHO_GAP, 15)
    scenario.write(model.ADDRESS_THRESHOLD, 1000)
    layout.retune(6, 1000, 15)

    # Ring samples 1,022 and 1,090 take the ring places of 4,094 and 4,162, since the ring holds 512
    layout.pair(at(8, 126), at(9, 66), False, bottom_copies=echoes)
    scenario.samples(signal.words(at(7, 0)))
    layouts.append((scenario.parts(), layout))
    scenario.expect("reset, window 80: b3 top 120 / b4 bottom 119 none; window 127, echo_gap 15, threshold 1000: "
                    "b8 top 126 / b9 bottom 66 with five echoes none")

    def inspect(runner):
        for part, entry in layouts:
            entry.hold(runner, part)

    return inspect


# Pilot packet rule

# Ring sample 639 completes quarter 4 and makes block 4 ready, which is edge 0 of every stream below
STREAM_READY = 5 * QUARTER - 1
STREAM_FIRST = 1183
STREAM_LAST = 2768
STAGE_EDGE = 1165


class CycleModel(TracedModel):
    """The recording model, also expecting block_cycles exactly in the parts of `timed_parts`. Every block of
    such a part must have started with the sequencer idle, so the longest took NOMINAL_BLOCK cycles plus one
    for each pilot read that waited."""

    def __init__(self, timed_parts=(), **options):
        super().__init__(**options)
        self.timed_parts = set(timed_parts)

    def read(self, address):
        super().read(address)
        if address != model.ADDRESS_BLOCK_CYCLES or self.part not in self.timed_parts:
            return
        blocks = [reads for (part, block), reads in self.block_reads.items() if part == self.part]
        if not blocks:
            return
        if not self.settled() or not all(reads.exact and not reads.skipped for reads in blocks):
            raise SystemExit(f"block_cycles read at cycle {self.cycle} after a block that the model cannot time")
        response = self.responses[-1]
        response.word = (address << 32) | (NOMINAL_BLOCK + max(reads.stalls for reads in blocks))
        response.mask = model.RESPONSE_MASK | 0xFFFFFFFF


def free_edges():
    """Edges from STREAM_FIRST to STREAM_LAST that carry no sample at the nominal rate."""
    return [edge for edge in range(STREAM_FIRST, STREAM_LAST + 1) if edge % model.SAMPLE_SPACING]


def stream_part(scenario, pilots, spectra, seed, writes, stage_bin=None, enable=True, reload=False):
    """After a core reset, b3 top lag 110 / b4 bottom lag 12 at the nominal rate with 0x4 packets
    (edge, bin) carrying each bin's own bottom value, and a 0x3 packet for `stage_bin` ahead of them.
    With `reload` the standard pilots are loaded first, while the ring is empty."""
    restart(scenario)
    if reload:
        scenario.pilots(spectra)
    if not enable:
        scenario.write(model.ADDRESS_CONTROL, 0)
    signal = Signal(7 * QUARTER, 40, seed)
    signal.burst(pilots, at(3, 110), 30, amplitude_for(15, 40))
    packets = []
    if stage_bin is not None:
        packets.append(stage_at(STAGE_EDGE, spectra, stage_bin))
    for edge, pilot_bin in writes:
        packets.append((edge, model.OPCODE_WRITE_BIN, pilot_bin, pack16(*spectra[BOTTOM][pilot_bin]), None))
    origin = nominal_edges(7 * QUARTER)[STREAM_READY]
    scenario.timed_samples(signal.words(), from_edge(origin, packets))
    return scenario.parts(), writes


def hold_stream(runner, part, writes, wanted):
    """Stop unless the stream keeps the rule, no read of block 4 waits and the part gives `wanted`."""
    origin = runner.ready_edges[part, 4]
    if runner.sample_edges[part, STREAM_READY] != origin:
        raise SystemExit(f"part {part}: block 4 is not made ready by ring sample {STREAM_READY}")
    edges = [edge for edge, pilot_bin in writes]
    srams = sorted({model.pilot_sram(pilot_bin) for edge, pilot_bin in writes})
    broken = [edge for (edge, pilot_bin), (later, later_bin) in zip(writes, writes[1:])
              if later == edge + 1 and model.pilot_sram(later_bin) == model.pilot_sram(pilot_bin)]
    if broken:
        raise SystemExit(f"part {part}: 0x4 packets for one pilot SRAM on consecutive edges from {broken[0]}")

    # Count requests due at an edge that reads their own SRAM
    reads = {model.FIRST_PILOT_READ + n: model.pilot_sram(model.bitrev8(n)) for n in range(256)}
    reads.update({model.CHANNEL1_PILOT_READ + n: model.pilot_sram(model.bitrev8(n)) for n in range(256)})
    meets = sum(1 for edge, pilot_bin in writes
                if reads.get(edge + model.PILOT_WRITE_DELAY) == model.pilot_sram(pilot_bin))
    stalls = runner.block_reads[part, 4].stalls
    back_to_back = sum(1 for edge, later in zip(edges, edges[1:]) if later == edge + 1)
    print(f"  part {part}: block 4 ready at edge {origin}, which is edge 0 below; {len(writes)} 0x4 packets to "
          f"SRAMs {srams} at edges {edges[0]} to {edges[-1]}, {back_to_back} of them on the edge after another")
    print(f"  part {part}: {meets} requests due at an edge that reads their SRAM, {stalls} reads of block 4 wait")
    if stalls:
        raise SystemExit(f"part {part}: {stalls} reads wait under the rule")
    given = runner.part_reports(part)
    print(f"  part {part}: reports (lag, delay) {given}, wanted {wanted}")
    if given != wanted:
        raise SystemExit(f"part {part}: reports {given}, wanted {wanted}")


def packet_streams(scenario, pilots, spectra):
    """Three parts after core resets: the densest 0x4 packet streams that keep two packets for one pilot
    SRAM off consecutive edges, against block 4's reads, with no read waiting and block_cycles exactly
    NOMINAL_BLOCK. The rule binds the packet source and not the design, so a design that stalls only on
    streams that break it passes these parts too. The parts are named in the model's timed_parts, so that
    CycleModel expects their block_cycles reads exactly."""
    checks = []

    # Rewrite bin 0 on every free edge that does not follow another packet
    writes = []
    for edge in free_edges():
        if not writes or edge > writes[-1][0] + 1:
            writes.append((edge, 0))
    checks.append((*stream_part(scenario, pilots, spectra, 170, writes, stage_bin=0, reload=True), [(110, 30)]))
    scenario.expect(f"reset; standard pilots; b3 lag 110 / b4 lag 12 with bin 0 rewritten at {len(writes)} edges from "
                    f"{STREAM_FIRST} to {STREAM_LAST}, never two in a row -> lag 110 +30, block_cycles 4097")

    # Write bin 0 and bins 128 to 135 in turn on every free edge. Detection stays off, because those
    # eight bins take bin 0's top value while the block reads them.
    writes = []
    for number, edge in enumerate(free_edges()):
        writes.append((edge, 128 + (number // 2) % 8 if number % 2 else 0))
    checks.append((*stream_part(scenario, pilots, spectra, 171, writes, stage_bin=0, enable=False), [(50, 20)]))
    scenario.expect(f"reset, detection off; {len(writes)} back-to-back 0x4 packets alternating between bin 0 "
                    f"and bins 128 to 135 over both channels' reads -> block_cycles 4097")

    # Find a burst with the eight changed bins, whose report metric shows a write that was lost
    scenario.finish()
    scenario.write(model.ADDRESS_CONTROL, 1)
    signal = Signal(at(14, 0), 40, 172)
    signal.burst(pilots, at(11, 50), 20, amplitude_for(15, 40))
    scenario.samples(signal.words(at(8, 0)))
    scenario.expect("detection on with those bins: b11 lag 50 +20")

    # Restore the pilots, then bin 255 on every other free edge
    scenario.finish()
    scenario.pilots(spectra)
    writes = [(edge, 255) for edge in free_edges()[::2]]
    checks.append((*stream_part(scenario, pilots, spectra, 173, writes, stage_bin=255), [(110, 30)]))
    scenario.expect(f"pilots restored; reset; bin 255 on every other free edge ({len(writes)} packets) -> "
                    f"lag 110 +30, block_cycles 4097")
    scenario.model_options["timed_parts"] = [part for part, writes, wanted in checks]

    def inspect(runner):
        for part, writes, wanted in checks:
            hold_stream(runner, part, writes, wanted)

    return inspect


SCENARIOS = {
    "workload": workload,
    "lags": lags,
    "boundary": boundary,
    "echo": echo,
    "pairing": pairing,
    "fullscale": fullscale,
    "config": config,
    "core_reset": core_reset,
    "tref_reset": tref_reset,
    "stall": stall,
    "pilot_write": pilot_write,
    "overrun": overrun,
}


# Files

def input_line(gap, command, tag, data):
    return f"{(gap << 50) | (command << 49) | (tag << 48) | data:016X}"


def write_files(scenario, reports, responses):
    CASES.mkdir(parents=True, exist_ok=True)
    header = ["// generated by model/gen_vectors.py; do not edit", f"// {scenario.name}: {scenario.description}"]
    with open(CASES / f"{scenario.name}.in.hex", "w") as handle:
        lines = header + [input_line(*line) for line in scenario.lines] + ["F" * 16]
        handle.write("\n".join(lines) + "\n")
    with open(CASES / f"{scenario.name}.exp.hex", "w") as handle:
        lines = header + model.expected_lines(reports, responses)
        handle.write("\n".join(lines) + "\n")


def describe(word):
    lag = (word >> 55) & 0x7F
    delay = model.signed(word >> 47, 8)
    metric = (word >> 32) & 0x7FFF
    return f"lag {lag} delay {delay:+d} metric {metric}"


def generate(name):
    scenario = SCENARIOS[name]()
    started = time.time()
    runner = scenario.model_class(**scenario.model_options)
    reports, responses = runner.run(scenario.lines)
    elapsed = time.time() - started
    if scenario.inspect is not None:
        scenario.inspect(runner)

    # Hold the model to the intended pilot_mixed of every check
    for index, mixed, text in scenario.checks:
        response = responses[index]
        exact = (response.mask >> model.STATUS_PILOT_MIXED) & 1
        value = (response.word >> model.STATUS_PILOT_MIXED) & 1
        if (response.word >> 32) & 0xFF != model.ADDRESS_STATUS or not exact or value != mixed:
            raise SystemExit(f"{name}: {text}: response {index} is {response.word:016X} with mask "
                             f"{response.mask:016X}, pilot_mixed {mixed} intended")
    write_files(scenario, reports, responses)
    shift_two = sum(1 for record in runner.blocks for shift in record.steps if shift == 2)
    print(f"{name}: {len(runner.blocks)} blocks, {len(reports)} reports, {len(responses)} responses, "
          f"{scenario.cycles()} cycles, {shift_two} steps at shift 2, model {elapsed:.1f} s")
    for text in scenario.intent:
        print(f"  intended: {text}")
    for index, mixed, text in scenario.checks:
        print(f"  pilot_mixed {mixed}: {text}")
    for report in reports:
        print(f"  report: {describe(report.word)} quarter from sample {report.quarter_index}, "
              f"block ends at sample {report.block_index}")
    return elapsed


# Flat metric sweep

def sweep():
    pilots, spectra = standard_pilots()
    for label, noise, snr in (("noiseless", 0, None), ("10 dB", 100, 10)):
        amplitude = 400 if snr is None else amplitude_for(snr, noise)
        values = ([], [])
        base = Signal(2 * QUARTER, noise, 7)
        for lag in range(QUARTER):
            signal = Signal(2 * QUARTER, 0, 8)
            signal.channels = base.channels.copy()
            signal.burst(pilots, lag, 0, amplitude)
            samples = unpack(signal.words())
            metrics, exponents, steps = model.block_metrics(samples, spectra[TOP], spectra[BOTTOM])
            for pilot in (TOP, BOTTOM):
                values[pilot].append(metrics[pilot][0][lag] + metrics[pilot][1][lag])
        for pilot, name in ((TOP, "top"), (BOTTOM, "bottom")):
            print(f"sweep {label}: {name} pilot metric over lags 0..127: min {min(values[pilot])} "
                  f"max {max(values[pilot])} mean {np.mean(values[pilot]):.0f}")


def main():
    parser = argparse.ArgumentParser(description="Write the Mesa-BPD test vectors.")
    parser.add_argument("names", nargs="*", help="scenarios to write (default: all)")
    parser.add_argument("--list", action="store_true", help="list the scenarios")
    parser.add_argument("--sweep", action="store_true", help="print the metric of one burst over every lag")
    parser.add_argument("--out", type=pathlib.Path, help="folder to write (default: tests/cases)")
    args = parser.parse_args()
    if args.out:
        global CASES
        CASES = args.out
    if args.list:
        print("\n".join(SCENARIOS))
        return 0
    if args.sweep:
        sweep()
        return 0
    names = args.names or list(SCENARIOS)
    for name in names:
        if name not in SCENARIOS:
            print(f"unknown scenario {name}")
            return 2
    total = sum(generate(name) for name in names)
    print(f"model time {total:.1f} s for {len(names)} scenarios")
    return 0


if __name__ == "__main__":
    sys.exit(main())
