#!/usr/bin/env python3
# Mesa-BPD reference model

import argparse
import math
import sys

ID_VALUE = 0x4D425044

ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x01
ADDRESS_THRESHOLD = 0x02
ADDRESS_FRACTION = 0x03
ADDRESS_WINDOW = 0x04
ADDRESS_ECHO_GAP = 0x05
ADDRESS_STATUS = 0x10
ADDRESS_BLOCK_CYCLES = 0x11
ADDRESS_BLOCK_COUNT = 0x12
ADDRESS_REPORT_COUNT = 0x13
ADDRESS_STATION_TIME = 0x14

# Configuration registers: reset value and implemented bits
CONFIG_REGISTERS = {
    ADDRESS_CONTROL: (0, 0x1),
    ADDRESS_THRESHOLD: (0x0800, 0x7FFF),
    ADDRESS_FRACTION: (0x80, 0xFF),
    ADDRESS_WINDOW: (48, 0x7F),
    ADDRESS_ECHO_GAP: (8, 0xF),
}

# Largest pairing window that the window register holds
WINDOW_LIMIT = 64

STATUS_OVERRUN = 0
STATUS_REPORT_DROPPED = 1
STATUS_BLOCK_SKIPPED = 2
STATUS_PILOT_MIXED = 4
STICKY_FLAGS = (STATUS_OVERRUN, STATUS_REPORT_DROPPED, STATUS_BLOCK_SKIPPED)

OPCODE_WRITE = 0x1
OPCODE_READ = 0x2
OPCODE_STAGE_TOP = 0x3
OPCODE_WRITE_BIN = 0x4

COMMAND_CORE_RESET = 1
COMMAND_TREF_RESET = 2
COMMAND_DRAIN = 3
COMMAND_FIRST_EDGE = 4
COMMAND_IGNORED_EDGE = 5

QUARTER = 128
SAMPLE_SPACING = 34
BLOCK_PERIOD = QUARTER * SAMPLE_SPACING
SETTLED_CYCLES = 9000
OUTPUT_CAPACITY = 9
RANKED_ENTRIES = 4
KEPT_MAXIMA = 8
WINDOW_LENGTH = 64

# A block cannot finish its peak pass sooner than its load and lane work allow (4,096 cycles of
# two-lane schedule)
SHORTEST_BLOCK = 4000

# Two-lane blocks end within the block period, pilot write stalls included
LONGEST_BLOCK = BLOCK_PERIOD

# Samples that arrive during a load wait in the write FIFO
WRITE_FIFO_DEPTH = 8

# Pilot reads of a block that starts with the sequencer idle, in edges after the edge that makes it ready
FIRST_PILOT_READ = 1185
CHANNEL1_PILOT_READ = 2512
LAST_PILOT_READ = 2767
PILOT_WRITE_DELAY = 2
STATUS_CLEAR_DELAY = 1

# Pilot events at one edge, in the order they are taken
PILOT_CLEAR = 0
PILOT_DEFERRED = 1
PILOT_REQUEST = 2

RESPONSE_MASK = 0xFFFFFFFF00000000
REPORT_MASK = 0xFFFFFFFF00000000
TIME_VALID_BIT = 1 << 62

QUARTER_COSINE = [math.floor(32767 * math.cos(2 * math.pi * k / 256) + 0.5) for k in range(65)]


def cos_tab(k):
    if k <= 64:
        return QUARTER_COSINE[k]
    return -QUARTER_COSINE[128 - k]


def sin_tab(k):
    if k <= 64:
        return QUARTER_COSINE[64 - k]
    return QUARTER_COSINE[k - 64]


FORWARD_TWIDDLE = [(cos_tab(k), -sin_tab(k)) for k in range(128)]
INVERSE_TWIDDLE = [(cos_tab(k), sin_tab(k)) for k in range(128)]


def bitrev8(value):
    result = 0
    for bit in range(8):
        result |= ((value >> bit) & 1) << (7 - bit)
    return result


def pilot_sram(pilot_bin):
    return pilot_bin >> 6


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits14(*values):
    for value in values:
        assert -8192 <= value <= 8191, f"14-bit transform value overflows: {value}"


def rounded_multiply(x_real, x_imag, w_real, w_imag):
    real = (x_real * w_real - x_imag * w_imag + (1 << 14)) >> 15
    imag = (x_real * w_imag + x_imag * w_real + (1 << 14)) >> 15
    return real, imag


def range_shift(values):
    low = min(min(real, imag) for real, imag in values)
    high = max(max(real, imag) for real, imag in values)
    if low >= -2048 and high <= 2047:
        return 0
    if low >= -4096 and high <= 4095:
        return 1
    return 2


# Transform engine

def forward_transform(samples):
    data = list(samples)
    shifts = []
    for stage in range(8):
        shift = range_shift(data)
        if stage == 0:
            assert shift == 0
        shifts.append(shift)
        span = 128 >> stage
        for i in range(256):
            if i & span:
                continue
            j = i % span
            a_real = data[i][0] >> shift
            a_imag = data[i][1] >> shift
            b_real = data[i + span][0] >> shift
            b_imag = data[i + span][1] >> shift
            w_real, w_imag = FORWARD_TWIDDLE[j << stage]
            sum_real = a_real + b_real
            sum_imag = a_imag + b_imag
            difference = rounded_multiply(a_real - b_real, a_imag - b_imag, w_real, w_imag)
            fits14(sum_real, sum_imag, *difference)
            data[i] = (sum_real, sum_imag)
            data[i + span] = difference
    return data, shifts


def pilot_products(spectrum, pilot_top, pilot_bottom):
    shift = range_shift(spectrum)
    top = []
    bottom = []
    for r in range(256):
        k = bitrev8(r)
        a_real = spectrum[r][0] >> shift
        a_imag = spectrum[r][1] >> shift
        top_value = rounded_multiply(a_real, a_imag, *pilot_top[k])
        bottom_value = rounded_multiply(a_real, a_imag, *pilot_bottom[k])
        fits14(*top_value, *bottom_value)
        top.append(top_value)
        bottom.append(bottom_value)
    return top, bottom, shift


def inverse_transform(products):
    data = list(products)
    shifts = []
    for stage in range(8):
        shift = range_shift(data)
        shifts.append(shift)
        span = 1 << stage
        step = 128 >> stage
        for i in range(256):
            if i & span:
                continue
            j = i % span
            a_real = data[i][0] >> shift
            a_imag = data[i][1] >> shift
            b_real = data[i + span][0] >> shift
            b_imag = data[i + span][1] >> shift
            t_real, t_imag = rounded_multiply(b_real, b_imag, *INVERSE_TWIDDLE[j * step])
            upper = (a_real + t_real, a_imag + t_imag)
            lower = (a_real - t_real, a_imag - t_imag)
            fits14(*upper, *lower)
            data[i] = upper
            data[i + span] = lower
    return data[:128], shifts


# Detection arithmetic

def window_powers(samples):
    energy = [real * real + imag * imag for real, imag in samples]
    power = sum(energy[:QUARTER])
    powers = []
    for d in range(QUARTER):
        assert 0 <= power < 1 << 31
        powers.append(power)
        power = power - energy[d] + energy[d + QUARTER]
    return powers


def reciprocal_word(power):
    if power == 0:
        return 0xFFFF
    k = power.bit_length() - 1
    if k >= 11:
        normalized = power >> (k - 11)
    else:
        normalized = power << (11 - k)
    mantissa = ((1 << 23) - 1) // normalized
    assert 2048 <= normalized <= 4095 and 2048 <= mantissa <= 4095
    return (k << 11) | (mantissa & 0x7FF)


def channel_metric(real, imag, exponent, word):
    if word == 0xFFFF:
        return 0
    k = word >> 11
    mantissa = 2048 + (word & 0x7FF)
    magnitude = real * real + imag * imag
    assert magnitude < 1 << 28
    shift = 12 + k - 2 * exponent
    product = magnitude * mantissa
    if shift >= 0:
        value = product >> shift
    else:
        value = product << -shift
    return min(32767, value)


def block_metrics(block, pilot_top, pilot_bottom):
    """Return metrics[pilot][channel][lag], exponents[pilot][channel] and every step's shift."""
    channels = [[(word[0], word[1]) for word in block], [(word[2], word[3]) for word in block]]
    metrics = [[None, None], [None, None]]
    exponents = [[None, None], [None, None]]
    steps = []
    for c, samples in enumerate(channels):
        words = [reciprocal_word(power) for power in window_powers(samples)]
        spectrum, forward_shifts = forward_transform(samples)
        top, bottom, product_shift = pilot_products(spectrum, pilot_top, pilot_bottom)
        steps += forward_shifts + [product_shift]
        for p, products in enumerate((top, bottom)):
            lags, inverse_shifts = inverse_transform(products)
            steps += inverse_shifts
            exponent = sum(forward_shifts) + product_shift + sum(inverse_shifts)
            exponents[p][c] = exponent
            metrics[p][c] = [channel_metric(real, imag, exponent, word)
                             for (real, imag), word in zip(lags, words)]
    return metrics, exponents, steps


# Search windows

class Window:
    def __init__(self, block, lag, value):
        self.block = block
        self.first_lag = lag
        self.length = 1
        self.gap = 0
        self.peak = value
        self.maxima = [(lag, value)]
        self.carried = False
        self.close_lag = None


class Peak:
    def __init__(self, pilot, block, lag, metric):
        self.pilot = pilot
        self.block = block
        self.lag = lag
        self.metric = metric

    def position(self, block):
        return QUARTER * (self.block - block + 1) + self.lag


class PilotSearch:
    def __init__(self, pilot):
        self.pilot = pilot
        self.open = None

    def first_pass(self, block, above, sums, echo_gap):
        closed = []
        for lag in range(QUARTER):
            window = self.open
            if window is None:
                if above[lag]:
                    self.open = Window(block, lag, sums[lag])
                continue

            # Take the lag into the open window
            window.length += 1
            if above[lag]:
                window.gap = 0
                if sums[lag] > window.peak:
                    window.peak = sums[lag]
                    if not window.carried:
                        if len(window.maxima) == KEPT_MAXIMA:
                            window.maxima[-1] = (lag, sums[lag])
                        else:
                            window.maxima.append((lag, sums[lag]))
            else:
                window.gap += 1

            # Close on the gap or the length
            if window.gap == echo_gap + 1 or window.length == WINDOW_LENGTH:
                window.close_lag = lag
                closed.append(window)
                self.open = None

        if self.open is not None:
            self.open.carried = True
        return closed

    def pick(self, window, block, above, sums, fraction):
        second = (window.peak * fraction) >> 8
        if window.carried:
            for lag, value in window.maxima:
                if value >= second:
                    return Peak(self.pilot, block - 1, lag, window.peak)
            first = 0
        else:
            first = window.first_lag
        for lag in range(first, window.close_lag + 1):
            if above[lag] and sums[lag] >= second:
                return Peak(self.pilot, block, lag, window.peak)
        raise AssertionError("window without a pick")


def rank(windows):
    ranked = []
    for window in windows:
        place = 0
        while place < len(ranked) and ranked[place].peak >= window.peak:
            place += 1
        ranked.insert(place, window)
        del ranked[RANKED_ENTRIES:]
    return ranked


class Pairing:
    def __init__(self):
        self.held = ([], [])
        self.deferred = None

    def decide(self, block, current, window, open_first=(None, None)):
        """Pair search and decision after a block. Returns the reported (top, bottom) or None.

        open_first holds the first lag of each pilot's window that is still open at the block end."""
        tops = self.held[0] + current[0]
        bottoms = self.held[1] + current[1]

        # Find the strongest qualifying pair
        best = None
        best_key = None
        for top in tops:
            for bottom in bottoms:
                top_position = top.position(block)
                bottom_position = bottom.position(block)
                if abs(bottom_position - top_position) > window:
                    continue
                key = (-(top.metric + bottom.metric), top_position, bottom_position)
                if best_key is None or key < best_key:
                    best = (top, bottom)
                    best_key = key

        # A peak is late from the pairing window before the block end, or before the first lag of the
        # other pilot's open window
        late = [QUARTER - window, QUARTER - window]
        for pilot in (0, 1):
            first = open_first[1 - pilot]
            if first is not None:
                late[pilot] = min(late[pilot], first - window)

        # Report it, or defer it when a later partner can still win
        reported = None
        deferred = ()
        if best is not None:
            top, bottom = best
            inside = top.block == block and bottom.block == block
            if inside and (top.lag >= late[0] or bottom.lag >= late[1]):
                deferred = best
            else:
                reported = best
        self.deferred = deferred or None

        # Hold the late and deferred peaks of this block
        held = ([], [])
        for pilot in (0, 1):
            for peak in current[pilot]:
                if reported is not None and peak is reported[pilot]:
                    continue
                if peak.block != block:
                    continue
                if peak.lag >= late[pilot] or any(peak is other for other in deferred):
                    held[pilot].append(peak)
        self.held = held
        return reported

    def gap(self):
        """Undo the holding of the last decision, whose block a skip follows. Returns its deferred pair."""
        deferred = self.deferred
        self.clear()
        return deferred

    def clear(self):
        self.held = ([], [])
        self.deferred = None


# Pilot reads and writes

class PilotReads:
    """The pilot reads of one block, in absolute edges.

    A block whose start the model cannot time keeps only a lower bound on its first read, and any
    write after that bound is judged unknown until the block has surely finished."""

    def __init__(self, ready, exact):
        self.ready = ready
        self.exact = exact
        self.first = ready + FIRST_PILOT_READ
        self.stalls = 0
        self.until = ready + SETTLED_CYCLES
        self.skipped = False

    @property
    def last(self):
        return self.ready + LAST_PILOT_READ + self.stalls

    def sram_read_at(self, edge):
        """Return the pilot SRAM that the block wants to read at `edge`, or None."""
        if self.skipped or not self.exact:
            return None
        for start in (FIRST_PILOT_READ, CHANNEL1_PILOT_READ):
            position = edge - self.stalls - self.ready - start
            if 0 <= position < 256:
                return pilot_sram(bitrev8(position))
        return None

    def stall(self, edge):
        # The read due at `edge` and every later one move one edge on
        self.stalls += 1
        if edge == self.first:
            self.first += 1

    def judge(self, edge):
        """Return 1 when a write landing at `edge` sets pilot_mixed, 0 when it does not, None when unknown."""
        if self.skipped or edge < self.first:
            return 0
        if not self.exact:
            # A write due at the bound may still land one edge after it
            return None if self.first <= edge <= self.until else 0
        return 1 if self.first < edge <= self.last else 0


# Packets, registers and blocks

class Output:
    def __init__(self, quarter_index, block_index, mask, word):
        self.quarter_index = quarter_index
        self.block_index = block_index
        self.mask = mask
        self.word = word

    def line(self):
        return f"{self.quarter_index:08X}{self.block_index:08X}{self.mask:016X}{self.word:016X}"


class BlockRecord:
    def __init__(self, block, metrics, exponents, report, steps):
        self.block = block
        self.metrics = metrics
        self.exponents = exponents
        self.report = report
        self.steps = steps


class Model:
    def __init__(self, mask_time_valid=False, stall_on_read=False, keep_metrics=False):
        self.mask_time_valid = mask_time_valid
        self.stall_on_read = stall_on_read
        self.keep_metrics = keep_metrics
        self.pilot_top = [(0, 0)] * 256
        self.pilot_bottom = [(0, 0)] * 256
        self.reports = []
        self.responses = []
        self.blocks = []
        self.sample_words = 0
        self.cycle = 0
        self.drop_next = False
        self.first_edge = False
        self.stalled = False
        self.stall_done = False
        self.reset_core()

    def reset_core(self):
        self.registers = {address: reset for address, (reset, bits) in CONFIG_REGISTERS.items()}
        self.staged_top = (0, 0)
        self.flags = {flag: 0 for flag in STICKY_FLAGS}
        self.ring = []
        self.ring_index = []
        self.searches = (PilotSearch(0), PilotSearch(1))
        self.pairing = Pairing()
        self.block_count = 0
        self.report_count = 0
        self.block_cycles_cleared = True
        self.last_sample_cycle = None
        self.ready_cycle = None
        self.reports_before_block = len(self.reports)
        self.aligned = True
        self.overrun_count = None
        self.queued = 0
        self.pilot_mixed = 0
        self.pilot_events = []
        self.pilot_reads = []
        self.running = None
        self.waiting = None
        self.timing_known = True
        self.load_window = None
        self.recent_samples = []
        self.deferred_sram = None

    # Input words

    def step(self, gap, command, tag, data):
        if command:
            self.command(data & 0xF, (data >> 8) & 0xFF)
            return
        if self.first_edge:
            self.first_edge = False
            self.cycle += 1
        else:
            self.cycle += gap + 1
        self.pilot_events_until(self.cycle)
        self.start_waiting(self.cycle)
        if self.drop_next:
            self.drop_next = False
            if not tag:
                self.sample_words += 1
            return
        if tag:
            self.packet(data)
        else:
            self.sample(data)

    def command(self, code, argument):
        if code == COMMAND_CORE_RESET:
            assert argument >= 2
            self.pilot_events_until(None)
            self.cycle += argument + 3
            self.start_waiting(self.cycle)
            if self.ready_cycle is not None:
                since = self.cycle - self.ready_cycle
                if since < SHORTEST_BLOCK:
                    # The block in flight dies with the reset, and so does its report
                    del self.reports[self.reports_before_block:]
                else:
                    assert since >= BLOCK_PERIOD + 500, "core reset too close to the end of a block"
            self.reset_core()
        elif code == COMMAND_DRAIN:
            # The bench waits far longer than the model counts, so every block has finished after it
            self.pilot_events_until(None)
            self.pilot_reads = []
            self.start_waiting(None)
            self.cycle += 100
            if self.stalled:
                self.stall_done = True
            self.stalled = False
            self.queued = 0
        elif code == COMMAND_FIRST_EDGE:
            self.first_edge = True
        elif code == COMMAND_IGNORED_EDGE:
            self.drop_next = True

    def sample(self, data):
        word = (signed(data >> 36, 12), signed(data >> 24, 12), signed(data >> 12, 12), signed(data, 12))
        index = self.sample_words
        self.sample_words += 1

        # Samples faster than the nominal rate may be dropped or skip blocks
        if self.last_sample_cycle is not None and self.cycle - self.last_sample_cycle < SAMPLE_SPACING:
            self.aligned = False
            if self.flags[STATUS_OVERRUN] == 0:
                self.flags[STATUS_OVERRUN] = None
            if self.flags[STATUS_BLOCK_SKIPPED] == 0:
                self.flags[STATUS_BLOCK_SKIPPED] = None
        self.last_sample_cycle = self.cycle
        self.recent_samples = self.recent_samples[-WRITE_FIFO_DEPTH:] + [self.cycle]
        self.check_load()

        # A burst right after an idle block start must overflow the write FIFO during the load
        if self.overrun_count is not None:
            if self.cycle - self.ready_cycle <= 100:
                self.overrun_count += 1
                if self.overrun_count > 16:
                    self.flags[STATUS_OVERRUN] = 1
            else:
                self.overrun_count = None

        self.ring.append(word)
        self.ring_index.append(index)
        if len(self.ring) % QUARTER == 0 and len(self.ring) >= 2 * QUARTER:
            self.open_pilot_reads()
            idle = self.ready_cycle is None or self.cycle - self.ready_cycle >= SETTLED_CYCLES
            self.block_ready(len(self.ring) // QUARTER - 1)
            self.ready_cycle = self.cycle
            self.overrun_count = 0 if idle else None

    def packet(self, data):
        opcode = (data >> 44) & 0xF
        address = (data >> 32) & 0xFF
        value = data & 0xFFFFFFFF
        if opcode == OPCODE_WRITE:
            self.write(address, value)
        elif opcode == OPCODE_READ:
            self.read(address)
        elif opcode == OPCODE_STAGE_TOP:
            self.staged_top = (signed(value >> 16, 16), signed(value, 16))
        elif opcode == OPCODE_WRITE_BIN:
            bottom = (signed(value >> 16, 16), signed(value, 16))
            # With detection off no block in flight reports, and turning detection on waits for
            # quiet, so every block that reports uses the new bins
            changed = (self.staged_top, bottom) != (self.pilot_top[address], self.pilot_bottom[address])
            if changed and self.registers[ADDRESS_CONTROL] & 1:
                self.check_quiet("pilot write")
            self.pilot_top[address] = self.staged_top
            self.pilot_bottom[address] = bottom
            self.pilot_events.append((self.cycle + PILOT_WRITE_DELAY, PILOT_REQUEST, pilot_sram(address)))

    def check_quiet(self, what):
        # A change during traffic would apply from a block that the model cannot tell
        assert not self.ring or self.settled(), f"{what} at cycle {self.cycle} while blocks may be in flight"

    def write(self, address, value):
        if address in CONFIG_REGISTERS:
            value &= CONFIG_REGISTERS[address][1]
            if address == ADDRESS_WINDOW:
                value = min(value, WINDOW_LIMIT)
            if value != self.registers[address]:
                self.check_quiet("register write")
            self.registers[address] = value
        elif address == ADDRESS_STATUS:
            for flag in STICKY_FLAGS:
                if (value >> flag) & 1:
                    self.flags[flag] = 0 if self.aligned or self.settled() else None
            if (value >> STATUS_PILOT_MIXED) & 1:
                self.pilot_events.append((self.cycle + STATUS_CLEAR_DELAY, PILOT_CLEAR, None))
        elif address == ADDRESS_BLOCK_CYCLES:
            self.block_cycles_cleared = True

    def settled(self):
        return self.ready_cycle is None or self.cycle - self.ready_cycle >= SETTLED_CYCLES

    def read(self, address):
        value = 0
        exact = 0xFFFFFFFF
        if address == ADDRESS_ID:
            value = ID_VALUE
        elif address in CONFIG_REGISTERS:
            value = self.registers[address]
        elif address == ADDRESS_STATUS:
            exact = 0
            for flag in STICKY_FLAGS:
                if self.flags[flag] is not None:
                    value |= self.flags[flag] << flag
                    exact |= 1 << flag
            if self.pilot_mixed is not None:
                value |= self.pilot_mixed << STATUS_PILOT_MIXED
                exact |= 1 << STATUS_PILOT_MIXED
        elif address == ADDRESS_BLOCK_CYCLES:
            if not (self.block_cycles_cleared and self.settled()):
                exact = 0
        elif address in (ADDRESS_BLOCK_COUNT, ADDRESS_REPORT_COUNT):
            value = self.block_count if address == ADDRESS_BLOCK_COUNT else self.report_count
            if not (self.settled() and self.aligned):
                value = 0
                exact = 0
        elif address == ADDRESS_STATION_TIME:
            exact = 0
        word = (address << 32) | (value & exact)
        if self.stall_on_read and not self.stall_done:
            self.stalled = True
        self.queue(self.responses, Output(0, 0, RESPONSE_MASK | exact, word))

    def open_pilot_reads(self):
        previous = self.pilot_reads[-1] if self.pilot_reads else None
        exact = self.aligned and (
            previous is None
            or self.cycle - previous.ready >= SETTLED_CYCLES
            or (previous.exact and self.cycle - previous.ready >= BLOCK_PERIOD + previous.stalls))

        # A waiting block is dropped when another becomes ready while the running one still reads
        if previous is not None and not previous.exact and len(self.pilot_reads) >= 2:
            running = self.pilot_reads[-2]
            if running.exact and previous.ready <= running.last and self.cycle <= running.last:
                previous.skipped = True

        self.pilot_reads = [reads for reads in self.pilot_reads if self.cycle < reads.until]
        self.pilot_reads.append(PilotReads(self.cycle, exact))

    def pilot_events_until(self, edge):
        # Take each edge's flag clear first, then the deferred write, then the write due at that edge
        while self.pilot_events and (edge is None or min(self.pilot_events)[0] <= edge):
            event_edge = min(self.pilot_events)[0]
            events = sorted(event for event in self.pilot_events if event[0] == event_edge)
            self.pilot_events = [event for event in self.pilot_events if event[0] != event_edge]
            kinds = [kind for _, kind, _ in events]
            if PILOT_CLEAR in kinds:
                self.pilot_mixed = 0

            # Find the read due at this edge; the deferred write on its SRAM makes it wait
            read_sram = None
            for reads in self.pilot_reads:
                wanted = reads.sram_read_at(event_edge)
                if wanted is None:
                    continue
                if wanted == self.deferred_sram:
                    reads.stall(event_edge)
                else:
                    read_sram = wanted

            # Land the deferred write, then the request unless its SRAM is busy
            landed = self.deferred_sram is not None
            busy = (read_sram, self.deferred_sram)
            self.deferred_sram = None
            requests = [sram for _, kind, sram in events if kind == PILOT_REQUEST]
            assert len(requests) <= 1
            for sram in requests:
                if sram in busy:
                    self.deferred_sram = sram
                    self.pilot_events.append((event_edge + 1, PILOT_DEFERRED, sram))
                else:
                    landed = True
            if not landed:
                continue
            verdicts = [reads.judge(event_edge) for reads in self.pilot_reads]
            if 1 in verdicts:
                self.pilot_mixed = 1
            elif None in verdicts and self.pilot_mixed != 1:
                self.pilot_mixed = None

    def queue(self, stream, output):
        if self.stalled:
            if self.queued == OUTPUT_CAPACITY:
                self.flags[STATUS_REPORT_DROPPED] = 1
                return False
            self.queued += 1
        stream.append(output)
        return True

    # Block starts and skips

    def block_ready(self, block):
        """Queue a block that became ready, dropping the one that still waits."""
        ready = self.cycle
        self.start_waiting(ready)
        if self.waiting is not None:
            if ready < self.running[1] + SHORTEST_BLOCK:
                self.skip_waiting()
            else:
                # The running block may have ended just before, so the skip cannot be told
                self.timing_known = False
                self.check_detection()
        self.waiting = (block, ready)
        self.start_waiting(ready)

    def start_waiting(self, edge):
        """Start the waiting block if the running one has surely ended before `edge` (None: at any time)."""
        if self.waiting is None:
            return
        block, ready = self.waiting
        if self.running is None:
            first, last = ready, ready
        else:
            _, running_first, running_last = self.running
            if edge is not None and edge < running_last + LONGEST_BLOCK:
                return
            first = max(ready, running_first + SHORTEST_BLOCK)
            last = max(ready, running_last + LONGEST_BLOCK)
        self.waiting = None
        self.running = (block, first, last)
        self.load_window = (first, last + QUARTER)
        self.check_load()
        self.run_block(block)

    def skip_waiting(self):
        """Drop the waiting block. The running block is then followed by a gap, so its deferred pair is
        reported at once and it carries no held peak and no open window."""
        if self.timing_known:
            self.flags[STATUS_BLOCK_SKIPPED] = 1
        self.waiting = None
        block = self.running[0]
        self.searches[0].open = None
        self.searches[1].open = None
        deferred = self.pairing.gap()
        if deferred is not None:
            if self.queue(self.reports, self.report_word(block, *deferred)):
                self.report_count += 1
            self.blocks[-1].report = deferred

    def check_load(self):
        # A sample may be dropped when more samples than the write FIFO holds come within one load
        if self.load_window is None or len(self.recent_samples) <= WRITE_FIFO_DEPTH:
            return
        first, last = self.load_window
        oldest, newest = self.recent_samples[0], self.recent_samples[-1]
        margin = WRITE_FIFO_DEPTH
        if newest - oldest <= QUARTER + margin and oldest >= first - margin and newest <= last + margin:
            self.timing_known = False
            self.check_detection()

    def check_detection(self):
        assert self.timing_known or not self.registers[ADDRESS_CONTROL] & 1, \
            f"detection cannot be predicted at cycle {self.cycle}: a sample may be dropped or a skip is unknown"

    # Blocks

    def global_index(self, ring_index):
        return self.ring_index[ring_index]

    def run_block(self, block):
        self.reports_before_block = len(self.reports)
        samples = self.ring[QUARTER * (block - 1):QUARTER * (block + 1)]
        metrics, exponents, steps = block_metrics(samples, self.pilot_top, self.pilot_bottom)
        self.block_count += 1
        self.block_cycles_cleared = False

        reported = None
        if self.registers[ADDRESS_CONTROL] & 1:
            self.check_detection()
            reported = self.detect(block, metrics)
        else:
            self.searches[0].open = None
            self.searches[1].open = None
            self.pairing.clear()

        if reported is not None:
            if self.queue(self.reports, self.report_word(block, *reported)):
                self.report_count += 1
        self.blocks.append(BlockRecord(block, metrics if self.keep_metrics else None, exponents,
                                       reported, steps))

    def detect(self, block, metrics):
        threshold = self.registers[ADDRESS_THRESHOLD]
        fraction = self.registers[ADDRESS_FRACTION]
        window = self.registers[ADDRESS_WINDOW]
        echo_gap = self.registers[ADDRESS_ECHO_GAP]

        current = ([], [])
        for pilot, search in enumerate(self.searches):
            channel0, channel1 = metrics[pilot]
            above = [m0 >= threshold or m1 >= threshold for m0, m1 in zip(channel0, channel1)]
            sums = [m0 + m1 for m0, m1 in zip(channel0, channel1)]

            # First pass: windows and peaks into the ranked list
            ranked = rank(search.first_pass(block, above, sums, echo_gap))

            # Second pass: picks of the ranked windows
            current[pilot].extend(search.pick(entry, block, above, sums, fraction) for entry in ranked)

        open_first = tuple(None if search.open is None else search.open.first_lag for search in self.searches)
        return self.pairing.decide(block, current, window, open_first)

    def report_word(self, block, top, bottom):
        top_position = top.position(block)
        bottom_position = bottom.position(block)
        delay = bottom_position - top_position
        metric = (top.metric + bottom.metric) >> 2
        word = (1 << 63) | TIME_VALID_BIT | (top.lag << 55) | ((delay & 0xFF) << 47) | (metric << 32)

        # The top pick counts from its own block's old quarter
        quarter = top.block - 1
        earlier = top if top_position <= bottom_position else bottom
        last_sample = QUARTER * (earlier.block + 1) - 1
        mask = REPORT_MASK
        if self.mask_time_valid or quarter == 0:
            mask &= ~TIME_VALID_BIT
        return Output(self.global_index(QUARTER * quarter), self.global_index(last_sample), mask, word)

    def run(self, lines):
        for gap, command, tag, data in lines:
            self.step(gap, command, tag, data)
        self.start_waiting(None)
        return self.reports, self.responses


# Vector files

def parse_input_line(value):
    return (value >> 50) & 0x3FFF, (value >> 49) & 1, (value >> 48) & 1, value & ((1 << 48) - 1)


def read_input_file(path):
    lines = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if not text:
                continue
            value = int(text, 16)
            if value == (1 << 64) - 1:
                break
            lines.append(parse_input_line(value))
    return lines


def expected_lines(reports, responses):
    return [output.line() for output in reports + responses] + ["F" * 48]


def main():
    parser = argparse.ArgumentParser(description="Print the expected lines for an input vector file.")
    parser.add_argument("input", help="NAME.in.hex")
    parser.add_argument("--mask-time-valid", action="store_true", help="leave time_valid unchecked")
    parser.add_argument("--stall-on-read", action="store_true",
                        help="the report stream is held from the first read to the next drain")
    args = parser.parse_args()
    runner = Model(mask_time_valid=args.mask_time_valid, stall_on_read=args.stall_on_read)
    reports, responses = runner.run(read_input_file(args.input))
    for line in expected_lines(reports, responses):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
