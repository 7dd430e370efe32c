#!/usr/bin/env python3
"""Generates the vectors of the top-level testbench (tests/cases/) from the system model."""

import argparse
import copy
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import uqa  # noqa: E402
from eq import preamble_symbol  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
LISTINGS = os.path.join(ROOT, "build", "bench", "cases")

# Timebase
RX_NS = 24.414
CLK_NS = 12.5
SCAN_NS = 50.0
FULL_RATE_IDLE = 7
SYMBOLS_PER_MINISLOT = 16

# Equalizer time bounds from the descriptor: the half is held 2 N S + 3 cycles and the
# update issues after 2 N + p slots, with S = 5 or 6 and up to 3 us of overhead
EQ_OVERHEAD_NS = 3000


def eq_min_ns(count, main_tap):
    return (2 * count * 5 + 3) * CLK_NS


def eq_max_ns(count, main_tap):
    return ((2 * count + main_tap) * 6 + 3) * CLK_NS + EQ_OVERHEAD_NS


# Command opcodes of the bench
HEADER = 0x01
RUN = 0x02
END = 0x03
NOTE = 0x04
WRITE = 0x10
READ = 0x11
READ_EITHER = 0x12
READ_ADD = 0x13
SUM_CHECK = 0x14
POLL = 0x15
POLL_AT_LEAST = 0x16
SELECT = 0x17
READ_SELECTED = 0x18
REQUEST = 0x19
ANSWER = 0x1A
READ_AT_LEAST = 0x1B
IDLE_ADDRESS = 0x1C
READ_AT_MOST = 0x1D
WAIT_NS = 0x20
WAIT_SYMBOL = 0x21
WAIT_TAKEN = 0x22
WAIT_EDGE = 0x23
TAKEN_RANGE = 0x24
GRANT = 0x25
CONTINUE = 0x26
READY_WITHIN = 0x27
RESET_ON = 0x30
RESET_OFF = 0x31
IRQ = 0x40
FIGURE_EQ = 0x50
FIGURE = 0x51
MER = 0x52
FLAT_DELAY = 0x53

CORE, RX, REG = 0, 1, 2
FULL = 0xFFFFFFFF

# Channels as {delay: tap}; a negative delay is a precursor
FLAT = {0: 1.0}
ECHO = {0: 1.0, 2: 0.1}
PRECURSOR = {-1: 0.08 - 0.03j, 0: 1.0, 3: 0.05j}
NEAR_ECHO = {0: 1.0, 1: 0.12j}
TWO_ECHOES = {0: 1.0, 4: -0.08, 7: 0.05 + 0.03j}
STRONG_ECHO = {0: 1.0, 1: 0.44 + 0.55j}

LEVELS = {0: (-4, 4), 1: (-6, -2, 2, 6), 2: (-7, -5, -3, -1, 1, 3, 5, 7), 3: (-7, -5, -3, -1, 1, 3, 5, 7)}
SYMBOL_ENERGY = {0: 32, 1: 40, 2: 42, 3: 42}

# Preamble superstring shared by every run
PREAMBLE = [int(word) for word in np.random.default_rng(4096).integers(0, 1 << 32, 256, dtype=np.uint64)]

# Burst profiles by IUC: (PRE_OFFSET, PRE_LENGTH, MOD, TRAIN_SHIFT, TRACK_SHIFT)
PROFILES = {
    1: (1000, 32, 0, 9, 11),
    2: (1000, 31, 0, 9, 11),
    5: (0, 32, 0, 9, 11),
    6: (100, 64, 1, 9, 11),
    9: (300, 64, 2, 9, 12),
    10: (4050, 96, 3, 9, 12),
    11: (600, 16, 0, 9, 11),
}


def profile_words(iuc):
    offset, length, mod, train, track = PROFILES[iuc]
    return offset | (length << 12), mod | (train << 4) | (track << 8)


def preamble_word_indices(iucs):
    words = set()
    for iuc in iucs:
        offset, length = PROFILES[iuc][0], PROFILES[iuc][1]
        for t in range(offset, offset + length):
            words.add((t % 4096) // 16)
    return sorted(words)


def command(op, a=0, b=0, c=0, d=0):
    return (op << 120) | ((a & 0xFFFFFF) << 96) | ((b & FULL) << 64) | ((c & FULL) << 32) | (d & FULL)


class Burst:
    def __init__(self, modem, sid, iuc, start_index, start_minislot, minislots, symbols, mod):
        self.modem = modem
        self.sid = sid
        self.iuc = iuc
        self.start_index = start_index
        self.start_minislot = start_minislot
        self.minislots = minislots
        self.symbols = symbols
        self.mod = mod
        self.window = None

    @property
    def count(self):
        return len(self.symbols)

    @property
    def end_index(self):
        """Index of the first symbol after the burst (the next minislot's start)."""
        return self.start_index + len(self.symbols)

    @property
    def captured(self):
        return min(len(self.symbols), uqa.MAX_SYMBOLS)

    def entry(self, length=None):
        return uqa.allocation_entry(self.sid, self.iuc, self.start_minislot,
                                    self.minislots if length is None else length)


class Case:
    """One bench run: receiver stream, allocations, command list and the model's view."""

    def __init__(self, name, seed, minislot_base=0x00010000, scan=False):
        self.name = name
        self.scan = scan
        self.rx_ns = SCAN_NS if scan else RX_NS
        self.rng = np.random.default_rng(seed)
        self.models = [uqa.Uqa()]
        self.stream = []
        self.rx_cycles = []
        self.cycles = 0
        self.grants = []
        self.program = [None]
        self.listing = []
        self.minislot_base = minislot_base
        self.next_minislot = minislot_base
        self.phase = 0
        self.extra_ns = 0.0
        self.hold_next = False

    @property
    def model(self):
        return self.models[0]

    # Receiver stream
    def add_symbol(self, value, ms_start=False, idle=FULL_RATE_IDLE):
        self.cycles += idle + 1
        i, q = value
        flags = int(ms_start) | (2 if self.hold_next else 0)
        self.hold_next = False
        self.stream.append((idle, flags, i & 0xFFF, q & 0xFFF))
        self.rx_cycles.append(self.cycles)

    def add_minislots(self, symbols, idles=None):
        assert len(symbols) % SYMBOLS_PER_MINISLOT == 0
        first = self.next_minislot
        for index, value in enumerate(symbols):
            start = index % SYMBOLS_PER_MINISLOT == 0
            if start:
                self.next_minislot = (self.next_minislot + 1) & uqa.MASK32
            idle = FULL_RATE_IDLE if idles is None else idles[index]
            self.add_symbol(value, start, idle)
        return first

    def noise_symbols(self, count):
        """Symbols of unwatched modems: QPSK at random levels, with noise."""
        values = []
        for _ in range(count):
            i = int(self.rng.choice((-4, 4))) * 128 + int(self.rng.integers(-40, 41))
            q = int(self.rng.choice((-4, 4))) * 128 + int(self.rng.integers(-40, 41))
            values.append((i, q))
        return values

    def filler(self, minislots):
        return self.add_minislots(self.noise_symbols(minislots * SYMBOLS_PER_MINISLOT))

    def stretch(self, count):
        """Symbols without a minislot start: the current minislot runs longer."""
        for value in self.noise_symbols(count):
            self.add_symbol(value)

    @property
    def index(self):
        return len(self.stream)

    def time_ns(self, index):
        """Time from the start of traffic until symbol index is presented."""
        if index <= 0:
            return 0.0
        return self.rx_cycles[min(index, len(self.rx_cycles)) - 1] * self.rx_ns

    def index_after_ns(self, index, delay_ns):
        """First symbol index presented at least delay_ns after symbol index."""
        target = self.time_ns(index) + delay_ns
        while self.time_ns(index) < target:
            index += 1
            if index > len(self.rx_cycles):
                raise ValueError("stream too short for the wait")
        return index

    # Bursts
    def synthesize(self, iuc, count, channel, snr_db, gain, phase):
        model = self.model
        profile = model.profile(iuc)
        mod = profile["mod"]
        sent = np.zeros(count, dtype=complex)
        for m in range(count):
            if m < profile["pre_length"]:
                re, im = preamble_symbol(model.preamble, profile["pre_offset"], m)
            else:
                re = int(self.rng.choice(LEVELS[mod]))
                im = int(self.rng.choice(LEVELS[mod]))
            sent[m] = complex(re, im)
        received = np.zeros(count, dtype=complex)
        for delay, tap in channel.items():
            for n in range(count):
                if 0 <= n - delay < count:
                    received[n] += tap * sent[n - delay]
        received *= gain * np.exp(1j * phase) * 128
        sigma = math.sqrt(SYMBOL_ENERGY[mod] / 2 / 10 ** (snr_db / 10)) * 128
        received += sigma * (self.rng.standard_normal(count) + 1j * self.rng.standard_normal(count))
        values = []
        for v in received:
            values.append((int(np.clip(np.round(v.real), -2048, 2047)), int(np.clip(np.round(v.imag), -2048, 2047))))
        return values, mod

    def place(self, modem, iuc, minislots, channel=FLAT, snr_db=30.0, gain=1.0, phase=0.0, idles=None, sid=None):
        count = minislots * SYMBOLS_PER_MINISLOT
        symbols, mod = self.synthesize(iuc, count, channel, snr_db, gain, phase)
        if sid is None:
            sid = self.model.watch_sid[modem] & 0x3FFF
        start_index = self.index
        start = self.add_minislots(symbols, idles)
        return Burst(modem, sid, iuc, start_index, start, minislots, symbols, mod)

    def offer(self, entry_or_burst, when, gated=False, apply=True):
        """An allocation offered once when symbols have been presented, or by a GRANT command.

        With apply False the caller lets the model take it later, for example after a reset.
        """
        if isinstance(entry_or_burst, Burst):
            entry = entry_or_burst.entry()
        else:
            entry = entry_or_burst
        self.grants.append((0 if gated else when, entry, gated))
        if not apply:
            return None
        windows = [model.allocate(entry) for model in self.models]
        if isinstance(entry_or_burst, Burst):
            entry_or_burst.window = windows[0]
        return windows[0]

    def equalize(self, burst, models=None):
        """The burst is captured and equalized. Returns the updates per model."""
        updates = []
        for model in (self.models if models is None else models):
            captured = model.capture(burst.window, burst.symbols)
            updates.append(model.equalize(captured))
        return updates

    def fold(self, updates, models=None):
        for model, pending in zip(self.models if models is None else models, updates):
            for update in pending:
                model.fold(update)

    def complete(self, burst, models=None):
        self.fold(self.equalize(burst, models), models)

    def drop(self, name, models=None):
        for model in (self.models if models is None else models):
            model.drop(name)

    def branch(self):
        """Two outcomes from here on: models[0] is the one SELECT picks."""
        self.models.append(copy.deepcopy(self.models[0]))

    # Command list
    def emit(self, op, a=0, b=0, c=0, d=0, text=""):
        self.program.append(command(op, a, b, c, d))
        self.listing.append("%5d  %02x  %s" % (len(self.program) - 1, op, text))

    def note(self, text):
        self.phase += 1
        self.emit(NOTE, self.phase, text="phase %d: %s" % (self.phase, text))

    def write(self, address, value, text=""):
        self.emit(WRITE, b=address, c=value, text="write 0x%04x = 0x%08x %s" % (address, value, text))
        for model in self.models:
            model.write(address, value)

    def expected(self, address):
        values = [model.read(address) for model in self.models]
        return values

    def read(self, address, mask=FULL, text=""):
        values = self.expected(address)
        if any(v is None for v in values):
            raise ValueError("read of an undefined value at 0x%04x" % address)
        if len(set(v & mask for v in values)) == 1:
            self.emit(READ, b=address, c=mask, d=values[0] & mask,
                      text="read 0x%04x & 0x%08x == 0x%08x %s" % (address, mask, values[0] & mask, text))
        else:
            assert mask == FULL and len(values) == 2
            self.emit(READ_SELECTED, b=address, c=values[0], d=values[1],
                      text="read 0x%04x == 0x%08x or else 0x%08x %s" % (address, values[0], values[1], text))

    def read_either(self, address, first, second, text=""):
        self.emit(READ_EITHER, b=address, c=first, d=second,
                  text="read 0x%04x in (0x%08x, 0x%08x) %s" % (address, first, second, text))

    def select(self, address, mask, value, text=""):
        self.emit(SELECT, b=address, c=mask, d=value, text="select 0x%04x & 0x%08x == 0x%08x %s" % (address, mask, value, text))

    def poll(self, address, value, mask=FULL, limit_us=2000, text=""):
        limit = int(limit_us / 0.3) + 100
        self.emit(POLL, a=limit, b=address, c=mask, d=value,
                  text="poll 0x%04x & 0x%08x == 0x%08x %s" % (address, mask, value, text))
        self.extra_ns += limit_us * 100

    def wait_symbol(self, index, text=""):
        self.emit(WAIT_SYMBOL, d=index, text="wait for symbol %d %s" % (index, text))

    def wait_ns(self, ns, text=""):
        self.emit(WAIT_NS, d=int(round(ns * 1000)), text="wait %.3f ns %s" % (ns, text))
        self.extra_ns += ns

    def wait_edge(self, domain):
        self.emit(WAIT_EDGE, a=domain, text="wait for a clock edge of domain %d" % domain)

    def reset(self, domain, on):
        self.emit(RESET_ON if on else RESET_OFF, a=domain,
                  text="%s reset of domain %d" % ("assert" if on else "release", domain))

    def request(self, write, address, value=0, text=""):
        self.emit(REQUEST, a=int(write), b=address, c=value,
                  text="request %s 0x%04x 0x%08x %s" % ("write" if write else "read", address, value, text))

    def answer(self, value=0, mask=0, withdrawn=False, either=False, text=""):
        flags = (1 if withdrawn else 0) | (2 if mask == 0 and not withdrawn else 0) | (4 if either else 0)
        if either:
            outcome = "answered or withdrawn"
        elif withdrawn:
            outcome = "withdrawn"
        else:
            outcome = "0x%08x & 0x%08x" % (value & mask, mask)
        self.emit(ANSWER, a=flags, c=mask, d=value & mask, text="answer %s %s" % (outcome, text))

    def idle_address(self, address=None, value=0):
        """Address and data that the host drives while no request is up, or random."""
        fixed = address is not None
        self.emit(IDLE_ADDRESS, a=int(fixed), b=address or 0, c=value,
                  text="idle address %s" % ("0x%04x, data 0x%08x" % (address, value) if fixed else "random"))

    def resume(self):
        """The stream stops before its next symbol until the commands so far have run."""
        self.hold_next = True
        self.emit(CONTINUE, text="continue the stream at symbol %d" % self.index)

    def grant(self):
        self.emit(GRANT, text="release the next held allocation")

    def irq(self, level=None):
        levels = [model.irq for model in self.models]
        if level is None:
            assert len(set(levels)) == 1
            level = levels[0]
        self.emit(IRQ, d=level, text="reg_irq == %d" % level)

    # Groups of commands
    def setup(self, iucs, entries, main_tap=6, irq_enable=0x7F, enable=True):
        """Preamble store, profiles, watch list, interrupts and CTRL."""
        self.note("setup")
        for word in preamble_word_indices(iucs):
            if any(model.preamble[word] != PREAMBLE[word] for model in self.models):
                self.write(uqa.PREAMBLE_BASE + word, PREAMBLE[word], "preamble")
        for iuc in iucs:
            first, second = profile_words(iuc)
            self.write(uqa.profile_address(iuc), first, "profile A")
            self.write(uqa.profile_address(iuc, True), second, "profile B")
        for modem, sid, mask in entries:
            self.write(uqa.watch_address(modem, True), mask, "watch IUC mask")
            self.write(uqa.watch_address(modem), (1 << 31) | sid, "watch SID")
        self.write(uqa.IRQ_ENABLE, irq_enable)
        self.write(uqa.CTRL, (main_tap << 8) | int(enable))

    def start_traffic(self):
        self.emit(RUN, b=self.minislot_base, text="start traffic at minislot 0x%08x" % self.minislot_base)

    def check_counters(self, text=""):
        for name, address in uqa.COUNTERS.items():
            if name != "bypass":
                self.read(address, text="CNT_%s %s" % (name.upper(), text))
        self.read(uqa.IRQ_STATUS, text="IRQ_STATUS")
        self.read(uqa.STATUS, 0x7, text="STATUS")
        self.read(uqa.EQ_DECISIONS, text="EQ_DECISIONS")
        cycles = [model.eq_cycles for model in self.models]
        decisions = [model.eq_decisions for model in self.models]
        if len(set(cycles)) == 1:
            count = decisions[0] // 2
            four = uqa.eq_cycles(count, 4) if count else 0
            five = uqa.eq_cycles(count, 5) if count else 0
            self.read_either(uqa.EQ_CYCLES, four, five, "EQ_CYCLES at 4 or 5 lanes")

    def check_record(self, modem):
        for word in range(uqa.WORDS):
            self.read(uqa.record_address(modem, word), text="record %d word %d" % (modem, word))

    def drain(self, modems, after_index=None):
        """Waits until the stream is out and every expected update has landed."""
        self.wait_symbol(self.index if after_index is None else after_index, "end of traffic")
        bursts = self.model.counters["bursts"]
        self.poll(uqa.COUNTERS["bursts"], bursts, text="equalizer updates")
        for modem in modems:
            values = set(model.read(uqa.record_address(modem, uqa.SUMMARY)) for model in self.models)
            if len(values) == 1:
                self.poll(uqa.record_address(modem, uqa.SUMMARY), values.pop(), text="record %d summary" % modem)
        self.poll(uqa.STATUS, 0, 0x7, text="units idle")

    # Output
    def finish(self):
        self.emit(END, text="end")
        stream_us = self.time_ns(self.index) / 1000.0
        watchdog_us = int(2 * stream_us + 2 * self.extra_ns / 1000.0 + 2 * len(self.program) + 500)
        self.program[0] = command(HEADER, int(self.scan), len(self.stream), len(self.grants), watchdog_us)
        self.listing.insert(0, "    0  01  header: %d symbols, %d allocations, watchdog %d us"
                            % (len(self.stream), len(self.grants), watchdog_us))
        return stream_us

    def save(self, title, listings=LISTINGS):
        os.makedirs(CASES, exist_ok=True)
        first = "// Generated by tests/gen_cases.py (run %s): %s. Do not edit.\n" % (self.name, title)
        with open(os.path.join(CASES, self.name + ".cmd"), "w") as handle:
            handle.write(first)
            for word in self.program:
                handle.write("%032x\n" % word)
        with open(os.path.join(CASES, self.name + ".rx"), "w") as handle:
            handle.write(first)
            for idle, start, i, q in self.stream:
                handle.write("%02x%02x%03x%03x\n" % (idle, start, i, q))
        grants = self.grants
        whens = [when for when, _, gated in grants if not gated]
        assert whens == sorted(whens), "allocations out of order"
        with open(os.path.join(CASES, self.name + ".alloc"), "w") as handle:
            handle.write(first)
            for when, entry, gated in grants:
                handle.write("%08x%016x\n" % ((when & 0x7FFFFFFF) | (int(gated) << 31), entry))
        os.makedirs(listings, exist_ok=True)
        with open(os.path.join(listings, self.name + ".lst"), "w") as handle:
            handle.write("\n".join(self.listing) + "\n")


# Runs

def run_workload():
    s = Case("workload", seed=1, minislot_base=0xFFFFFF00)
    entries = [(0, 0x0101, 1 << 6), (21, 0x0202, 1 << 9), (42, 0x0303, 1 << 5), (63, 0x3FFF, 1 << 10)]
    channels = {0: (6, ECHO, 1.0, 0.3), 21: (9, PRECURSOR, 0.9, -0.2), 42: (5, NEAR_ECHO, 1.1, 0.25),
                63: (10, TWO_ECHOES, 0.95, -0.1)}
    s.setup([5, 6, 9, 10], entries)
    s.start_traffic()
    s.filler(4)

    # Each burst at least 0.8 of the one before it
    plan = [(0, 64), (21, 53), (42, 44), (63, 36), (0, 44), (21, 54), (42, 64)]
    bursts = []
    for modem, minislots in plan:
        iuc, channel, gain, phase = channels[modem]
        bursts.append(s.place(modem, iuc, minislots, channel, 30.0, gain, phase))
    for number, burst in enumerate(bursts):
        when = max(0, burst.start_index - 40)
        s.offer(uqa.allocation_entry(0x0777 + number, 6, burst.start_minislot + 2, 4), when)
        s.offer(burst, when)
        s.offer(uqa.allocation_entry(0x0202, 1, burst.start_minislot + 3, 2), when)
    longest = bursts[0]
    s.complete(longest)

    s.note("throughput of the longest burst")
    s.wait_symbol(s.index_after_ns(longest.end_index, eq_min_ns(longest.count, 6)))
    s.emit(POLL_AT_LEAST, a=2000, b=uqa.COUNTERS["bursts"], d=1, text="first equalizer update")
    s.emit(FIGURE_EQ, d=2 * longest.count, text="eq_msym_s")
    for burst in bursts[1:]:
        s.complete(burst)

    s.filler(12)
    s.note("results")
    s.drain([0, 21, 42, 63])
    s.emit(FIGURE, a=0, b=uqa.COUNTERS["overrun"], d=0, text="capture_overruns")
    s.check_counters()
    for modem in (0, 21, 42, 63):
        s.check_record(modem)
    for modem in (1, 22, 62):
        s.read(uqa.record_address(modem, uqa.SUMMARY), text="untouched record")
    return s, "sustained full-rate bursts of four modems"


def run_idle():
    s = Case("idle", seed=2)
    watched = [0, 9, 18, 27, 36, 45, 54, 63]
    entries = [(modem, 0x0100 + modem, (1 << 5) | (1 << 6) | (1 << 9)) for modem in watched]
    s.setup([5, 6, 9], entries)
    s.write(uqa.watch_address(30, True), 0xFFFF, "entry 30 disabled")
    s.write(uqa.watch_address(30), 0x0130, "entry 30 disabled")
    s.start_traffic()
    s.filler(3)

    # An allocation every two minislots: unknown SIDs, a watched SID with its IUC masked,
    # the disabled entry's SID and zero-length grants
    for number in range(60):
        when = s.index
        start = (s.next_minislot + 2) & uqa.MASK32
        kind = number % 6
        if kind == 0:
            entry = uqa.allocation_entry(0x0100 + watched[number % 8], 3, start, 2)
        elif kind == 1:
            entry = uqa.allocation_entry(0x0130, 6, start, 4)
        elif kind == 2:
            entry = uqa.allocation_entry(0x2000 + number, 6, start, 0)
        else:
            entry = uqa.allocation_entry(0x1000 + 7 * number, 5 + number % 5, start, 1 + number % 8)
        s.offer(entry, when)
        s.filler(2)

    s.filler(4)
    s.note("nothing queued or recorded")
    s.wait_symbol(s.index)
    s.check_counters()
    for modem in watched + [30]:
        s.read(uqa.record_address(modem, uqa.SUMMARY), text="fresh record")
    s.irq()
    return s, "watch list armed, unwatched allocations only"


def run_channels():
    s = Case("channels", seed=11)
    plan = [
        (20, 0x0520, 5, ECHO, 1.0, 0.2),
        (21, 0x0521, 6, ECHO, 0.9, -0.15),
        (22, 0x0522, 9, ECHO, 1.05, 0.25),
        (23, 0x0523, 9, PRECURSOR, 1.0, -0.3),
        (24, 0x0524, 5, FLAT, 1.0, 0.1),
    ]
    later = [
        (25, 0x0525, 9, FLAT, 0.95, -0.2),
        (26, 0x0526, 6, ECHO, 1.0, 0.1),
    ]
    strong = [(modem, 0x0600 + modem, 5, STRONG_ECHO, 2.0, 0.3 if modem % 2 else -0.3) for modem in range(27, 37)]
    entries = [(modem, sid, 1 << iuc) for modem, sid, iuc, _, _, _ in plan + later + strong]
    s.setup([5, 6, 9], entries, main_tap=6)
    s.start_traffic()
    s.filler(4)

    # The echo of 0.1 must read near -20 dB at delay 2 once the taps have settled
    minislots = 20
    modulations = []
    for modem, sid, iuc, channel, gain, phase in plan:
        burst = s.place(modem, iuc, minislots, channel, 30.0, gain, phase)
        s.offer(burst, max(0, burst.start_index - 40))
        s.complete(burst)
        modulations.append((modem, burst.mod))
        if channel is ECHO and burst.mod < 2:
            ratio = s.model.last_response["mr"] / 256.0
            assert -22.0 < ratio < -18.0 and s.model.last_response["echo"] == 2, ratio
    s.filler(10)
    s.note("main tap at 6")
    s.drain([modem for modem, _, _, _, _, _ in plan])

    s.note("main tap at 8")
    s.write(uqa.CTRL, (8 << 8) | 1)
    s.resume()
    s.filler(3)
    for modem, sid, iuc, channel, gain, phase in later:
        burst = s.place(modem, iuc, minislots, channel, 30.0, gain, phase)
        s.offer(burst, max(0, burst.start_index - 40))
        s.complete(burst)
        modulations.append((modem, burst.mod))
    s.filler(10)
    s.drain([modem for modem, _, _, _, _, _ in later])

    # The echo term's negated product takes b[1] times the main tap's imaginary
    # part. A strong complex echo on a high input level makes b[1] large against
    # the main tap, so that an error in one partial product moves the ratio.
    s.note("strong complex echo at delay 1")
    s.resume()
    s.filler(3)
    for modem, sid, iuc, channel, gain, phase in strong:
        burst = s.place(modem, iuc, minislots, channel, 30.0, gain, phase)
        s.offer(burst, max(0, burst.start_index - 40))
        s.complete(burst)
        assert s.model.last_response["echo"] == 1, modem
    s.filler(10)
    s.drain([modem for modem, _, _, _, _, _ in strong])

    s.note("records, MER and flat group delay")
    s.check_counters()
    for modem, _, _, _, _, _ in plan + later + strong:
        s.check_record(modem)
    for modem, mod in modulations:
        words = s.model.record(modem)
        mer = 10 * math.log10(SYMBOL_ENERGY[mod] * 16384 * (words[uqa.LAST_INFO] & 0x7FF) / words[uqa.LAST_ENERGY])
        assert mer * 100 > MER_FLOOR_CENTI_DB + 50, (modem, mer)
        s.emit(MER, b=modem, c=SYMBOL_ENERGY[mod], d=MER_FLOOR_CENTI_DB, text="MER of modem %d" % modem)
    for modem in (24, 25):
        s.emit(FLAT_DELAY, b=modem, d=FLAT_DELAY_LIMIT, text="flat group delay of modem %d" % modem)
    return s, "echo and flat channels against the model"


def run_scan():
    s = Case("scan", seed=12, scan=True)
    entries = [(1, 0x0011, 1 << 11), (2, 0x0022, 1 << 11), (3, 0x0033, 1 << 11)]
    s.setup([11], entries)
    s.start_traffic()
    s.filler(3)

    # Capture, equalizer, response and records all run with every clock gate open
    s.note("bursts in scan mode")
    first = s.place(1, 11, 4, ECHO, 30.0, 1.0, 0.2)
    second = s.place(2, 11, 4, NEAR_ECHO, 30.0, 0.9, -0.15)
    for burst in (first, second):
        s.offer(burst, first.start_index - 40)
        s.complete(burst)
    s.filler(8)
    s.drain([1, 2])
    s.check_counters()
    s.check_record(1)
    s.check_record(2)

    # Raw core reset: the register side clears at once, the held read is served once
    # after it, and alloc_ready rises at the first edges after the release
    s.note("raw core reset with a read pending")
    raise_then_reset(s, CORE, False, uqa.CTRL)
    for model in s.models:
        model.reset_core()
    s.wait_ns(1000)
    s.reset(CORE, False)
    s.emit(READY_WITHIN, d=2, text="alloc_ready within two clk edges of the release")
    s.answer(uqa.CTRL_RESET, FULL, text="read performed after the reset")
    reset_values(s, [1, 2])
    s.setup([11], entries)
    s.resume()

    # Raw receiver reset with two windows queued
    s.note("raw receiver reset with two windows queued")
    s.filler(3)
    waiting = [s.place(1, 11, 2, FLAT, 30.0, 1.0, 0.1), s.place(2, 11, 2, FLAT, 30.0, 1.0, 0.1)]
    for burst in waiting:
        s.offer(burst, waiting[0].start_index - 40)
    s.wait_symbol(waiting[0].start_index - 8)
    s.reset(RX, True)
    s.drop("reset_drop")
    s.drop("reset_drop")
    s.wait_ns(1000)
    s.reset(RX, False)
    s.filler(3)

    # Raw register reset with a read in flight, then a request in the first cycle
    s.note("raw register reset with a read in flight")
    raise_then_reset(s, REG, False, uqa.CTRL, in_flight=True)
    s.answer(withdrawn=True, text="request withdrawn")
    s.wait_ns(200)
    s.reset(REG, False)
    s.wait_edge(REG)
    s.wait_ns(1)
    s.request(False, uqa.ID)
    s.answer(uqa.ID_VALUE, FULL, text="request in the first cycle after the release")

    # Every crossing still consistent
    s.note("bursts after the resets")
    after = [s.place(3, 11, 4, ECHO, 30.0, 1.0, -0.1), s.place(1, 11, 4, FLAT, 30.0, 1.0, 0.15)]
    for burst in after:
        s.offer(burst, after[0].start_index - 40)
        s.complete(burst)
    s.filler(8)
    s.drain([1, 3])
    s.check_counters()
    for modem in (1, 2, 3):
        s.check_record(modem)
    return s, "scan mode: test_mode high, all clocks in phase at 50 ns"


def capture_word(symbol):
    return ((symbol[0] & 0xFFF) << 12) | (symbol[1] & 0xFFF)


def held_pair(s, first, second, iuc, minislots=8, later=()):
    """Two bursts back to back and the windows of later bursts queued behind them.

    Returns the bursts and the symbol index at which the equalizer certainly holds the
    first half while capture fills the other with the second burst.
    """
    s.filler(3)
    bursts = [s.place(first, iuc, minislots, ECHO, 30.0, 1.0, 0.25),
              s.place(second, iuc, minislots, NEAR_ECHO, 30.0, 0.9, -0.2)]
    for modem in later:
        bursts.append(s.place(modem, iuc, minislots, FLAT, 30.0, 1.0, 0.1))
    when = max(0, bursts[0].start_index - 40)
    for burst in bursts:
        s.offer(burst, when)
    hit = bursts[1].start_index + 32
    held_ns = s.time_ns(hit) - s.time_ns(bursts[0].end_index)
    assert held_ns + 2000 < eq_min_ns(bursts[0].count, 6)
    return bursts, hit


def raise_then_reset(s, domain, write, address, value=0, in_flight=False):
    """A register request pending at the moment a reset asserts.

    The request is raised 2 ns after a reg_clk edge and the reset follows 3 ns later,
    so the register domain samples the request only after the reset has asserted. With
    in_flight the reset waits one more reg_clk cycle, so the request is already inside.
    """
    s.wait_edge(REG)
    s.wait_ns(2)
    s.request(write, address, value)
    if in_flight:
        s.wait_edge(REG)
        s.wait_edge(REG)
    s.wait_ns(3)
    s.reset(domain, True)


def reset_values(s, modems):
    s.read(uqa.ID)
    s.read(uqa.CTRL)
    s.read(uqa.IRQ_ENABLE)
    s.check_counters("after reset")
    for modem in modems:
        s.read(uqa.watch_address(modem))
        s.read(uqa.watch_address(modem, True))
        s.read(uqa.record_address(modem, uqa.SUMMARY), text="fresh")
        s.read(uqa.record_address(modem, uqa.LAST_INFO), text="fresh")
    s.read(uqa.profile_address(6))
    s.read(uqa.profile_address(6, True))


def run_reset_core():
    s = Case("reset_core", seed=3)
    entries = [(1, 0x0011, 1 << 6), (2, 0x0022, 1 << 6)]
    s.setup([6], entries)
    s.start_traffic()

    # Read pending, long reset, allocation held through it
    s.note("core reset with a read pending")
    bursts, hit = held_pair(s, 1, 2, 6, later=(1, 2))
    s.offer(uqa.allocation_entry(0x0011, 6, bursts[-1].start_minislot + 8, 4), hit + 1, apply=False)
    s.wait_symbol(hit)
    raise_then_reset(s, CORE, False, uqa.CTRL)
    for model in s.models:
        model.reset_core()
    s.wait_ns(1000)
    s.reset(CORE, False)
    s.answer(uqa.CTRL_RESET, FULL, text="read performed after the reset")
    for model in s.models:
        model.allocate(s.grants[-1][1])
    s.emit(WAIT_TAKEN, d=len(s.grants), text="held allocation taken")
    s.wait_ns(300)
    reset_values(s, [1, 2])
    s.setup([6], entries)
    s.filler(4)
    after = [s.place(1, 6, 8, ECHO, 30.0, 1.0, 0.25), s.place(2, 6, 8, NEAR_ECHO, 30.0, 0.9, -0.2)]
    for burst in after:
        s.offer(burst, max(0, after[0].start_index - 40))
        s.complete(burst)
    s.filler(8)
    s.drain([1, 2])
    s.check_counters()
    s.check_record(1)
    s.check_record(2)
    s.resume()

    # Write pending, one-cycle reset pulse
    s.note("one-cycle core reset with a write pending")
    bursts, hit = held_pair(s, 2, 1, 6, later=(2, 1))
    s.offer(uqa.allocation_entry(0x0022, 6, bursts[-1].start_minislot + 8, 4), hit + 1, apply=False)
    s.wait_symbol(hit)
    raise_then_reset(s, CORE, True, uqa.IRQ_ENABLE, 0x55)
    for model in s.models:
        model.reset_core()
    s.wait_ns(12.5)
    s.reset(CORE, False)
    s.answer(text="write performed after the reset")
    for model in s.models:
        model.write(uqa.IRQ_ENABLE, 0x55)
        model.allocate(s.grants[-1][1])
    s.read(uqa.IRQ_ENABLE, text="written once after the reset")
    s.emit(WAIT_TAKEN, d=len(s.grants), text="allocation taken")
    s.wait_ns(300)
    reset_values(s, [1, 2])
    s.setup([6], entries)
    s.filler(4)
    after = [s.place(2, 6, 8, FLAT, 30.0, 1.0, 0.25), s.place(1, 6, 8, ECHO, 30.0, 0.9, -0.2)]
    for burst in after:
        s.offer(burst, max(0, after[0].start_index - 40))
        s.complete(burst)
    s.filler(8)
    s.drain([1, 2])
    s.check_counters()
    s.check_record(1)
    s.check_record(2)
    s.resume()

    # A 12.5 ns pulse that starts 4 ns after a receiver edge ends before the next
    # one, the case a plain two-flop copy of the reset would miss on the receiver side.
    s.note("one-cycle core reset between two receiver edges")
    bursts, hit = held_pair(s, 1, 2, 6, later=(1, 2))
    s.wait_symbol(hit)
    s.wait_edge(RX)
    s.wait_ns(4)
    s.reset(CORE, True)
    for model in s.models:
        model.reset_core()
    s.wait_ns(12.5)
    s.reset(CORE, False)
    s.emit(WAIT_TAKEN, d=len(s.grants), text="every allocation taken")
    s.wait_ns(300)
    reset_values(s, [1, 2])
    s.setup([6], entries)
    s.resume()

    # Both sides of the window queue agree: it takes 16 windows and then holds the port
    s.note("window queue full after the pulse")
    s.filler(3)
    pause = s.index
    s.stretch(120)
    before = len(s.grants)
    past = (s.next_minislot - 3) & uqa.MASK32
    for number in range(24):
        s.offer(uqa.allocation_entry(0x0022, 6, past, 1), pause + 2)
        s.drop("late")
    s.wait_symbol(pause + 100)
    s.emit(TAKEN_RANGE, c=before + 16, d=before + 20, text="queue of 16 full, allocations held")
    s.filler(4)

    # Both halves free and the descriptor queue empty: two back-to-back bursts
    # go into the two halves while the equalizer holds the first
    s.note("both halves free after the pulse")
    pair = [s.place(2, 6, 8, FLAT, 30.0, 1.0, 0.25), s.place(1, 6, 8, ECHO, 30.0, 0.9, -0.2)]
    for burst in pair:
        s.offer(burst, pair[0].start_index - 40)
        s.complete(burst)
    s.filler(8)
    s.drain([1, 2])
    s.check_counters()
    s.check_record(1)
    s.check_record(2)
    return s, "core resets in mid-traffic"


def run_reset_rx():
    s = Case("reset_rx", seed=4)
    entries = [(1, 0x0011, 1 << 6), (2, 0x0022, 1 << 6), (3, 0x0033, 1 << 6)]
    s.setup([6], entries)
    s.start_traffic()

    # Read pending, long reset, allocation in the first core cycle after the release
    s.note("receiver reset with a read pending")
    bursts, hit = held_pair(s, 1, 2, 6, later=(1, 2))
    s.complete(bursts[0])
    s.wait_symbol(hit)
    raise_then_reset(s, RX, False, uqa.COUNTERS["match"])
    s.answer(4, FULL, text="register port unaffected")
    s.drop("reset_drop")
    s.drop("reset_drop")
    s.drop("reset_drop")
    s.wait_ns(1000)
    s.reset(RX, False)
    s.grant()
    s.wait_edge(REG)
    s.wait_ns(1)
    s.request(False, uqa.ID)
    s.answer(uqa.ID_VALUE, FULL, text="request in the first cycle")

    # The first allocation may still meet the core's clear of the crossing: either it is
    # captured or it is counted as a reset drop.
    s.filler(2)
    first = s.place(3, 6, 8, FLAT, 30.0, 1.0, 0.2)
    s.offer(first, 0, gated=True)
    s.branch()
    s.complete(first, [s.models[0]])
    s.drop("reset_drop", [s.models[1]])
    after = [s.place(2, 6, 8, ECHO, 30.0, 0.9, -0.2), s.place(1, 6, 8, NEAR_ECHO, 30.0, 1.0, 0.25)]
    for burst in after:
        s.offer(burst, max(0, first.start_index + 8))
        s.complete(burst)
    s.filler(8)
    s.drain([1, 2])
    s.select(uqa.record_address(3, uqa.SUMMARY), FULL, s.models[0].read(uqa.record_address(3, uqa.SUMMARY)),
             "first allocation after the reset captured")
    s.check_counters()
    for modem in (1, 2, 3):
        s.check_record(modem)
    s.resume()

    # Write pending, reset of one rx_clk cycle
    s.note("short receiver reset with a write pending")
    bursts, hit = held_pair(s, 1, 2, 6, later=(1, 2))
    s.complete(bursts[0])
    s.wait_symbol(hit)
    raise_then_reset(s, RX, True, uqa.IRQ_ENABLE, 0x5F)
    s.drop("reset_drop")
    s.drop("reset_drop")
    s.drop("reset_drop")
    s.wait_ns(24.414)
    s.reset(RX, False)
    s.answer(text="register port unaffected")
    for model in s.models:
        model.write(uqa.IRQ_ENABLE, 0x5F)
    s.read(uqa.IRQ_ENABLE)
    s.filler(6)
    after = [s.place(2, 6, 8, ECHO, 30.0, 0.9, -0.2), s.place(1, 6, 8, NEAR_ECHO, 30.0, 1.0, 0.25)]
    for burst in after:
        s.offer(burst, max(0, after[0].start_index - 40))
        s.complete(burst)
    s.filler(8)
    s.drain([1, 2])
    s.check_counters()
    for modem in (1, 2, 3):
        s.check_record(modem)
    s.resume()

    # Short receiver resets at several phases against both clocks, each with two
    # windows queued. The window pointers are far from zero by now, so a receiver side
    # that leaves reset before the core has cleared its side picks up a stale pointer.
    s.note("short receiver resets at several phases")
    for delay, width in RX_PULSES:
        s.filler(3)
        waiting = [s.place(1, 6, 2, FLAT, 30.0, 1.0, 0.1), s.place(2, 6, 2, FLAT, 30.0, 1.0, 0.1)]
        for burst in waiting:
            s.offer(burst, waiting[0].start_index - 40)
        s.wait_symbol(waiting[0].start_index - 8)
        s.wait_edge(RX)
        s.wait_ns(delay)
        s.reset(RX, True)
        s.wait_ns(width)
        s.reset(RX, False)
        s.drop("reset_drop")
        s.drop("reset_drop")
    s.filler(4)
    after = [s.place(3, 6, 8, ECHO, 30.0, 1.0, 0.2), s.place(1, 6, 8, NEAR_ECHO, 30.0, 0.9, -0.2)]
    for burst in after:
        s.offer(burst, after[0].start_index - 40)
        s.complete(burst)
    s.filler(8)
    s.drain([1, 3])
    s.check_counters()
    for modem in (1, 2, 3):
        s.check_record(modem)
    return s, "receiver resets in mid-traffic"


# Receiver reset pulses: delay after an rx_clk edge and width, in ns
RX_PULSES = [(2.0, 5.0), (22.0, 5.0), (9.0, 12.5), (22.0, 12.5), (2.0, 24.414), (22.0, 24.414)]


def run_reset_reg():
    s = Case("reset_reg", seed=5)
    entries = [(1, 0x0011, 1 << 6), (2, 0x0022, 1 << 6)]
    s.setup([6], entries)
    s.start_traffic()

    # Read inside the block when the reset asserts; its answer must never appear
    s.note("register reset with a read in flight")
    bursts, hit = held_pair(s, 1, 2, 6, later=(1, 2))
    s.wait_symbol(hit)
    raise_then_reset(s, REG, False, uqa.CTRL, in_flight=True)
    s.answer(withdrawn=True, text="request withdrawn")
    s.offer(uqa.allocation_entry(0x0999, 6, bursts[-1].start_minislot, 4), hit + 2)
    s.wait_ns(1000)
    s.reset(REG, False)
    s.wait_edge(REG)
    s.wait_ns(1)
    s.request(False, uqa.ID)
    s.answer(uqa.ID_VALUE, FULL, text="request in the first cycle, not the stale answer")
    for burst in bursts:
        s.complete(burst)

    # Write raised just before a one-cycle reset: withdrawn before it was sampled
    s.note("one-cycle register reset with a write pending")
    bursts, hit = held_pair(s, 2, 1, 6, later=(2, 1))
    s.wait_symbol(hit)
    raise_then_reset(s, REG, True, uqa.IRQ_ENABLE, 0x00)
    s.answer(withdrawn=True, text="write withdrawn")
    s.wait_ns(40)
    s.reset(REG, False)
    s.wait_edge(REG)
    s.wait_ns(1)
    s.request(False, uqa.IRQ_ENABLE)
    s.answer(0x7F, FULL, text="write not performed")
    s.irq()
    for burst in bursts:
        s.complete(burst)
    s.filler(8)
    s.drain([1, 2])
    s.check_counters()
    s.check_record(1)
    s.check_record(2)
    s.irq()

    # A write withdrawn at every point of its way into the core. Each one lands at its
    # own address or nowhere, whatever the host drives once the request is down.
    s.note("register reset swept across a write")
    target = uqa.profile_address(14)
    decoy = uqa.profile_address(15)
    s.write(target, 0)
    s.write(decoy, 0x0000_5A5A)
    s.idle_address(decoy, 0x0011_1111)
    for number, delay in enumerate(range(40, 241, 8)):
        value = 0x0010_0000 + 0x111 * (number + 1)
        s.wait_edge(REG)
        s.wait_ns(1)
        s.request(True, target, value)
        s.wait_ns(delay)
        s.reset(REG, True)
        s.answer(either=True, text="reset %d ns after the request" % delay)
        s.wait_ns(40)
        s.reset(REG, False)
        s.read(decoy, text="no write lands elsewhere")
        s.read_either(target, 0, value, "written once or not at all")
        s.write(target, 0)
    s.idle_address()
    return s, "register-port resets in mid-traffic"


def run_same_modem():
    s = Case("same_modem", seed=6)
    s.setup([11], [(5, 0x0555, 1 << 11)])
    s.start_traffic()
    s.filler(3)

    # Pairs of 32-symbol bursts. The second burst of a pair is slowed with idle rx_clk
    # cycles so that its equalizer update follows the first one's by 560 to 1,200 core
    # cycles in steps of 16, across the response latency. The two updates meet in rec
    # only within a window of about 30 cycles, hence the fine steps. Three minislots
    # between pairs let the response unit catch up.
    bursts = []
    for spacing in range(560, 1201, 16):
        extra = max(0, int(round(spacing * CLK_NS / RX_NS)) - 32 * (FULL_RATE_IDLE + 1))
        idles = [FULL_RATE_IDLE] + [FULL_RATE_IDLE + extra // 31 + (1 if k < extra % 31 else 0) for k in range(31)]
        first = s.place(5, 11, 2, FLAT, 30.0, 1.0, 0.3)
        second = s.place(5, 11, 2, FLAT, 30.0, 1.0, 0.3, idles=idles)
        s.offer(first, max(0, first.start_index - 40))
        s.offer(second, max(0, first.start_index - 40))
        bursts += [first, second]
        s.filler(3)
    for burst in bursts:
        s.complete(burst)
    s.drain([5])
    s.check_counters()
    s.emit(READ_AT_LEAST, b=uqa.COUNTERS["bypass"], d=1, text="CNT_BYPASS above 0")
    s.check_record(5)
    s.resume()

    # Host reads of SUMMARY racing the response update. Each burst stands alone, and
    # the polling starts once its equalizer update has certainly landed, so the only
    # write in flight that a read can meet is the response update's SUMMARY. Two host
    # reads are at least two reg_clk cycles apart, longer than a write stays in flight,
    # so at most one read per burst is served from the bypass.
    s.note("host reads racing the response update")
    s.write(uqa.COUNTERS["bypass"], 0)
    for number in range(HOST_RACES):
        s.filler(3)
        burst = s.place(5, 11, 2, FLAT, 30.0, 1.0, 0.3)
        s.offer(burst, burst.start_index - 40)
        s.complete(burst)
        s.filler(3)
        s.wait_symbol(s.index_after_ns(burst.end_index, eq_max_ns(burst.count, 6)))
        s.poll(uqa.record_address(5, uqa.SUMMARY), s.model.read(uqa.record_address(5, uqa.SUMMARY)),
               limit_us=100, text="response folded")
        s.resume()
    s.filler(2)
    s.drain([5])
    s.emit(READ_AT_MOST, b=uqa.COUNTERS["bypass"], d=HOST_RACES,
           text="CNT_BYPASS at most one host read per response update")
    s.check_record(5)
    return s, "back-to-back short bursts of one modem"


HOST_RACES = 8


def run_long_short_long():
    s = Case("long_short_long", seed=7)
    entries = [(7, 0x0707, 1 << 6), (8, 0x0808, 1 << 6), (9, 0x0909, 1 << 6), (10, 0x0A0A, 1 << 6)]
    s.setup([6], entries, irq_enable=1 << uqa.IRQ_BITS["overrun"])
    s.start_traffic()
    s.filler(3)
    first = s.place(7, 6, 64, ECHO, 30.0, 1.0, 0.2)
    short = s.place(8, 6, 16, NEAR_ECHO, 30.0, 0.9, 0.15)
    lost = s.place(9, 6, 40, FLAT, 30.0, 1.0, -0.1)
    after = s.place(10, 6, 16, ECHO, 30.0, 1.1, 0.3)
    # The third burst starts while the first is certainly held; the fourth after its release
    assert s.time_ns(lost.start_index) - s.time_ns(first.end_index) + 2000 < eq_min_ns(first.count, 6)
    assert s.time_ns(after.start_index) - s.time_ns(first.end_index) > eq_max_ns(first.count, 6) + 5000
    for burst in (first, short, lost, after):
        s.offer(burst, max(0, first.start_index - 40))
    s.complete(first)
    s.complete(short)
    s.drop("overrun")
    s.complete(after)
    s.filler(8)
    s.drain([7, 8, 10])
    s.check_counters()
    s.irq()
    for modem in (7, 8, 9, 10):
        s.check_record(modem)

    s.note("clear the overrun")
    s.write(uqa.IRQ_STATUS, 1 << uqa.IRQ_BITS["overrun"])
    s.read(uqa.IRQ_STATUS)
    s.irq()
    s.resume()

    # The same sequence with the long burst in the other half. A lead burst, still
    # held by the equalizer when the long one starts, pushes it there. The lone burst
    # before it makes the count of earlier bursts even, so the long one lands in half 1
    # whether capture alternates the halves or prefers half 0.
    s.note("long burst in the other half")
    s.filler(3)
    lone = s.place(10, 6, 5, ECHO, 30.0, 1.0, -0.1)
    s.filler(6)
    assert s.time_ns(s.index) - s.time_ns(lone.end_index) > eq_max_ns(lone.count, 6) + 2000
    lead = s.place(10, 6, 5, FLAT, 30.0, 1.0, 0.1)
    first = s.place(7, 6, 64, NEAR_ECHO, 30.0, 0.95, -0.2)
    short = s.place(8, 6, 16, ECHO, 30.0, 1.0, 0.1)
    lost = s.place(9, 6, 40, FLAT, 30.0, 1.0, 0.2)
    after = s.place(10, 6, 16, NEAR_ECHO, 30.0, 1.05, -0.1)
    assert first.start_index == lead.end_index
    assert s.time_ns(lost.start_index) - s.time_ns(first.end_index) + 2000 < eq_min_ns(first.count, 6)
    assert s.time_ns(after.start_index) - s.time_ns(first.end_index) > eq_max_ns(first.count, 6) + 5000
    for burst in (lone, lead, first, short, lost, after):
        s.offer(burst, lone.start_index - 40)
    s.complete(lone)
    s.complete(lead)
    s.complete(first)
    s.complete(short)
    s.drop("overrun")
    s.complete(after)
    s.filler(8)
    s.drain([7, 8, 10])
    s.check_counters()
    s.irq()
    for modem in (7, 8, 9, 10):
        s.check_record(modem)
    return s, "one overrun after a long and a short burst, then recovery"


def run_errors():
    s = Case("errors", seed=8)
    entries = [(11, 0x0B0B, (1 << 1) | (1 << 5)), (12, 0x0C0C, (1 << 2) | (1 << 6))]
    enable = (1 << uqa.IRQ_BITS["late"]) | (1 << uqa.IRQ_BITS["long"]) | (1 << uqa.IRQ_BITS["short"])
    s.setup([1, 2, 5, 6], entries, irq_enable=enable)
    s.start_traffic()
    s.filler(3)

    # Zero-length grants: two matching, one unwatched
    s.note("zero-length, short and boundary bursts")
    start = s.next_minislot
    s.offer(uqa.allocation_entry(0x0B0B, 1, start + 1, 0), 4)
    s.offer(uqa.allocation_entry(0x0C0C, 2, start + 1, 0), 4)
    s.offer(uqa.allocation_entry(0x1234, 2, start + 1, 0), 4)

    # N = P is dropped, N = P + 1 is equalized with one payload symbol
    short = s.place(11, 1, 2, FLAT, 30.0, 1.0, 0.1)
    edge = s.place(12, 2, 2, FLAT, 30.0, 1.0, 0.1)
    s.offer(short, 8)
    s.offer(edge, 8)
    s.equalize(short)
    s.complete(edge)
    s.filler(4)

    # A late window, then a window due at the same minislot start
    s.note("late window followed by one due at the same symbol")
    current = s.filler(1)
    late_at = s.index - 12
    s.offer(uqa.allocation_entry(0x0B0B, 5, current - 1, 4), late_at)
    due = s.place(12, 6, 8, ECHO, 30.0, 1.0, 0.2)
    s.offer(due, late_at)
    s.drop("late")
    s.complete(due)
    s.filler(4)

    # A window that starts inside another burst
    s.note("window starting inside a burst")
    outer = s.place(11, 5, 8, NEAR_ECHO, 30.0, 1.0, -0.3)
    s.offer(outer, outer.start_index - 40)
    s.offer(uqa.allocation_entry(0x0C0C, 6, outer.start_minislot + 4, 2), outer.start_index - 40)
    s.complete(outer)
    s.drop("late")
    s.filler(4)

    # Over-long grant: cut at 1,024 symbols
    s.note("over-long burst")
    long = s.place(11, 5, 70, ECHO, 30.0, 0.95, -0.25)
    s.offer(long, long.start_index - 40)
    s.complete(long)
    s.filler(2)

    # Window queue full: late grants pile up while no minislot starts
    s.note("window queue full")
    pause = s.index
    s.stretch(120)
    before = len(s.grants)
    past = (s.next_minislot - 3) & uqa.MASK32
    for number in range(24):
        s.offer(uqa.allocation_entry(0x0C0C, 6, past, 1), pause + 2)
        s.drop("late")
    s.wait_symbol(pause + 100)
    s.emit(TAKEN_RANGE, c=before + 16, d=before + 20, text="queue of 16 full, allocations held")
    s.filler(4)
    final = s.place(12, 6, 8, FLAT, 30.0, 1.0, 0.0)
    s.offer(final, final.start_index - 40)
    s.complete(final)
    s.filler(8)

    s.note("counts, interrupts and records")
    s.drain([11, 12])
    s.check_counters()
    s.irq()
    s.check_record(11)
    s.check_record(12)
    s.write(uqa.IRQ_STATUS, 1 << uqa.IRQ_BITS["late"])
    s.read(uqa.IRQ_STATUS)
    s.irq()
    s.write(uqa.IRQ_STATUS, (1 << uqa.IRQ_BITS["long"]) | (1 << uqa.IRQ_BITS["short"]))
    s.read(uqa.IRQ_STATUS)
    s.irq()
    return s, "late, zero-length, short and over-long allocations"


def run_reassign():
    s = Case("reassign", seed=9)
    sid_a, sid_b, sid_c = 0x0A0A, 0x0B0B, 0x0C0C
    single = [0, 1, 2, 5, 8, 16, 32, 63, 62, 61, 59, 55, 47, 31, 13, 50]
    entries = [(3, sid_a, 1 << 6), (4, 0x0D0D, 1 << 6)]
    entries += [(modem, (0x2000 + 0x55 * modem) & 0x3FFF, 1 << 11) for modem in single]
    entries += [(26, 0x3A26, 1 << 5), (27, 0x3A26, 1 << 11), (41, 0x3B40, 1 << 11),
                (10, 0x3C10, 1 << 11), (11, 0x3C10, 1 << 11)]
    s.setup([5, 6, 11], entries)
    s.write(uqa.watch_address(40, True), 1 << 11, "entry 40 disabled")
    s.write(uqa.watch_address(40), 0x3B40, "entry 40 disabled")
    s.start_traffic()
    s.filler(3)

    # Matching across the whole list: one burst per entry, the lowest enabled entry
    # with the IUC in its mask winning a shared SID. All 20 windows are offered at
    # once, so the queue fills and drains while the bursts arrive.
    s.note("matching and priority")
    order = [(modem, 11) for modem in single[:8]] + [(27, 11), (26, 5), (41, 11), (10, 11)]
    order += [(modem, 11) for modem in single[8:]]
    bursts = []
    for modem, iuc in order:
        sid = (0x2000 + 0x55 * modem) & 0x3FFF if modem in single else s.model.watch_sid[modem] & 0x3FFF
        bursts.append(s.place(modem, iuc, 4, NEAR_ECHO, 30.0, 1.0, -0.1, sid=sid))
    when = bursts[0].start_index - 40
    for burst in bursts:
        window = s.offer(burst, when)
        assert window.modem == burst.modem
        s.complete(burst)
    s.filler(8)
    s.drain([modem for modem, _ in order])
    for modem, _ in order:
        for word in (uqa.SUMMARY, uqa.LAST_ENERGY, uqa.LAST_INFO):
            s.read(uqa.record_address(modem, word), text="modem %d" % modem)
    for modem in (11, 40, 3, 4):
        s.read(uqa.record_address(modem, uqa.SUMMARY), text="entry that must not match")
    s.check_counters()
    s.resume()

    s.note("first modem on entry 3")
    s.filler(3)
    old = s.place(3, 6, 8, ECHO, 30.0, 1.0, 0.2)
    s.offer(old, old.start_index - 40)
    s.complete(old)
    s.filler(6)
    s.drain([3])
    s.check_record(3)
    s.resume()

    # Entry 3 goes A -> B -> C while a1 is equalized, a2 captured and a3's window waits
    s.note("entry reassigned twice with bursts in flight")
    bursts, hit = held_pair(s, 3, 3, 6, later=(3,))
    other = s.place(4, 6, 8, FLAT, 30.0, 1.0, 0.0)
    s.offer(other, bursts[0].start_index - 40)
    pending = [s.equalize(burst) for burst in bursts]
    s.wait_symbol(hit)
    s.write(uqa.watch_address(3), (1 << 31) | sid_b)
    s.write(uqa.watch_address(3), (1 << 31) | sid_c)
    for word in range(5):
        s.read(uqa.record_address(3, word), text="fresh after the SID write")
    for updates in pending:
        s.fold(updates)
    s.complete(other)

    # Allocations of A and B no longer match
    s.filler(2)
    stale_a = s.place(3, 6, 4, FLAT, 30.0, 1.0, 0.0, sid=sid_a)
    stale_b = s.place(3, 6, 4, FLAT, 30.0, 1.0, 0.0, sid=sid_b)
    s.offer(stale_a, stale_a.start_index - 40)
    s.offer(stale_b, stale_a.start_index - 40)
    assert stale_a.window is None and stale_b.window is None

    s.note("new modem on entry 3")
    fresh = [s.place(3, 6, 8, NEAR_ECHO, 30.0, 0.9, -0.15), s.place(3, 6, 8, NEAR_ECHO, 30.0, 0.9, -0.15)]
    for burst in fresh:
        s.offer(burst, fresh[0].start_index - 40)
        s.complete(burst)
    s.filler(8)
    s.drain([3, 4])
    s.check_counters()
    s.check_record(3)
    s.check_record(4)
    return s, "watch-list entry reassigned with bursts in flight"


def run_regport():
    s = Case("regport", seed=10)

    s.note("reset values")
    for address in [0x0000, 0x0001, 0x0002, 0x0003, 0x0004, 0x0005, 0x0006, 0x0007]:
        s.read(address)
    for address in range(0x0008, 0x0016):
        s.read(address)
    for address in range(0x0040, 0x0061):
        s.read(address)
    for address in range(0x0100, 0x0181):
        s.read(address)
    for modem in range(0, 64, 5):
        s.read(uqa.record_address(modem, modem % 32), text="fresh record")
    for address in [0x003F, 0x00FF, 0x0FFF, 0x1100, 0x1FFF, 0x2800, 0x7FFF, 0x8800, 0xFFFF]:
        s.read(address, text="unmapped")

    # A distinct value in every profile and watch-list register, so that a decode that
    # writes two registers at once shows up. No entry is enabled.
    s.note("profile and watch-list decode")
    patterns = {}
    for iuc in range(16):
        patterns[uqa.profile_address(iuc)] = 0x15A5A + 0x2113 * iuc
        patterns[uqa.profile_address(iuc, True)] = 0x0A5 ^ (0x111 * iuc)
    for entry in range(64):
        patterns[uqa.watch_address(entry)] = (0x1000 + 0x9B * entry) & 0x3FFF
        patterns[uqa.watch_address(entry, True)] = (0xA5C3 ^ (0x0101 * entry)) & 0xFFFF
    for address, value in patterns.items():
        s.write(address, value)
    for address in patterns:
        s.read(address)

    s.note("fields, clamps and read-only registers")
    for address, value in [(uqa.CTRL, FULL), (uqa.CTRL, 0x00001000), (uqa.IRQ_ENABLE, FULL),
                           (uqa.profile_address(3), FULL), (uqa.profile_address(3, True), FULL),
                           (uqa.watch_address(40), FULL), (uqa.watch_address(40, True), FULL),
                           (uqa.PREAMBLE_BASE + 200, 0xA5C3_0F96)]:
        s.write(address, value)
        s.read(address)
    for address in [uqa.ID, uqa.STATUS, uqa.EQ_CYCLES, uqa.EQ_DECISIONS, 0x0005, 0x0020, 0x0180, 0x2800, 0x8800]:
        s.write(address, 0xFFFF_FFFF, "ignored")
        s.read(address)
    s.write(uqa.record_address(50, 7), 0xDEAD_BEEF, "fresh record stays fresh")
    s.read(uqa.record_address(50, 7))
    for address in [uqa.CTRL, uqa.IRQ_ENABLE, uqa.profile_address(3), uqa.profile_address(3, True),
                    uqa.watch_address(40), uqa.watch_address(40, True)]:
        s.write(address, 0)

    entries = [(13, 0x1313, 1 << 9), (15, 0x1515, 1 << 11), (16, 0x1515, 1 << 11)]
    s.setup([9, 11], entries)
    s.start_traffic()
    s.filler(3)

    # Profile, main tap and preamble writes while the first burst is equalized
    s.note("profile and main tap written in use")
    first = s.place(13, 9, 16, ECHO, 30.0, 1.0, 0.12)
    second = s.place(13, 9, 24, ECHO, 30.0, 1.0, 0.12)
    assert first.symbols[0] != second.symbols[0]
    s.offer(first, first.start_index - 40)
    s.offer(second, first.start_index - 40)
    pending = s.equalize(first)
    s.wait_symbol(first.end_index + 16)
    offset, length, mod, train, track = PROFILES[9]
    word = offset // 16
    s.write(uqa.PREAMBLE_BASE + word, PREAMBLE[word], "same value while in use")
    s.write(uqa.profile_address(9, True), mod | (train << 4) | (11 << 8), "track shift 11 from the next burst")
    s.write(uqa.CTRL, (8 << 8) | 1, "main tap 8 from the next burst")
    s.fold(pending)

    # Capture buffers: back to back, the two bursts sit in opposite halves
    s.note("capture buffer reads")
    s.wait_symbol(second.end_index + 4)
    s.select(uqa.CAPTURE_BASE, FULL, capture_word(first.symbols[0]), "first burst in half 0")
    for index in (0, 1, 2, 3, 100, first.count - 1):
        s.emit(READ_SELECTED, b=uqa.CAPTURE_BASE + index, c=capture_word(first.symbols[index]),
               d=capture_word(second.symbols[index]), text="half 0 symbol %d" % index)
        s.emit(READ_SELECTED, b=uqa.CAPTURE_BASE + 1024 + index, c=capture_word(second.symbols[index]),
               d=capture_word(first.symbols[index]), text="half 1 symbol %d" % index)

    # Host writes to the record before the second burst's update, reads across it
    s.note("record written and read around an update")
    s.poll(uqa.record_address(13, uqa.SUMMARY), s.model.read(uqa.record_address(13, uqa.SUMMARY)))
    s.write(uqa.record_address(13, uqa.TOTAL_ENERGY), 0x1000_0000)
    s.write(uqa.record_address(13, uqa.TOTAL_SYMBOLS), 0xFFFF_FF00)
    s.write(uqa.record_address(13, 30), 0x1234_5678)
    before = [s.model.read(uqa.record_address(13, word)) for word in range(5)]
    pending = s.equalize(second)
    s.fold([[updates[0]] for updates in pending])
    after = [s.model.read(uqa.record_address(13, word)) for word in range(5)]
    s.filler(20)
    s.wait_symbol(s.index_after_ns(second.end_index, eq_min_ns(second.count, 8) - 6000))
    for number in range(72):
        word = 1 + number % 4
        s.read_either(uqa.record_address(13, word), before[word], after[word], "during the update")
    s.fold([[updates[1]] for updates in pending])
    s.drain([13])
    s.check_record(13)
    s.resume()

    # IUC mask written while allocations of one SID are matched
    s.note("watch list written while allocations are matched")
    s.filler(4)
    start = s.index
    s.filler(3)
    spaced = []
    for number in range(6):
        spaced.append(s.place(15, 11, 2, FLAT, 30.0, 1.0, 0.0))
        s.filler(4)
    for number, burst in enumerate(spaced):
        s.offer(burst, start + 2 * number)
    s.wait_symbol(start + 5)
    s.write(uqa.watch_address(15, True), 0)
    for burst in spaced:
        burst.window.modem = 16
        s.complete(burst)
    s.drain([])
    for half in (0, 16):
        s.emit(READ_ADD, a=(half << 8) | 16, b=uqa.record_address(15, uqa.SUMMARY), text="entry 15")
        s.emit(READ_ADD, a=(half << 8) | 16, b=uqa.record_address(16, uqa.SUMMARY), text="entry 16")
        s.emit(SUM_CHECK, d=6, text="each allocation matched exactly once")
    s.check_counters()
    s.resume()

    # W1C and RC
    s.note("interrupt status and counters")
    s.filler(3)
    runt = s.place(13, 9, 3, FLAT, 30.0, 1.0, 0.0)
    s.offer(runt, runt.start_index - 40)
    s.equalize(runt)
    current = s.filler(2)
    s.offer(uqa.allocation_entry(0x1313, 9, current - 1, 2), s.index - 8)
    s.drop("late")
    s.filler(4)
    s.wait_symbol(s.index)
    s.poll(uqa.STATUS, 0, 0x7)
    s.write(uqa.IRQ_ENABLE, 1 << uqa.IRQ_BITS["short"])
    s.read(uqa.IRQ_STATUS)
    s.irq()
    for value in [1 << uqa.IRQ_BITS["late"], 0, 1 << uqa.IRQ_BITS["short"]]:
        s.write(uqa.IRQ_STATUS, value)
        s.read(uqa.IRQ_STATUS)
        s.irq()
    s.write(uqa.IRQ_ENABLE, 1 << uqa.IRQ_BITS["record"])
    s.irq()
    s.write(uqa.IRQ_STATUS, 0x7F)
    s.read(uqa.IRQ_STATUS)
    s.irq()
    s.read(uqa.COUNTERS["late"])
    s.read(uqa.COUNTERS["late"], text="a read does not clear")
    s.write(uqa.COUNTERS["late"], 0x1234)
    s.write(uqa.COUNTERS["short"], 0)
    s.check_counters()
    return s, "register port and its conflicts"


# Noise is added at 30 dB; the floor allows the LMS excess error to equal the noise
MER_FLOOR_CENTI_DB = 2700
FLAT_DELAY_LIMIT = 32

RUNS = {
    "workload": run_workload,
    "idle": run_idle,
    "reset_core": run_reset_core,
    "reset_rx": run_reset_rx,
    "reset_reg": run_reset_reg,
    "same_modem": run_same_modem,
    "long_short_long": run_long_short_long,
    "errors": run_errors,
    "reassign": run_reassign,
    "regport": run_regport,
    "channels": run_channels,
    "scan": run_scan,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to generate (default: all)")
    parser.add_argument("--listings", default=LISTINGS, help="folder of the command listings")
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    for name in names:
        case, title = RUNS[name]()
        stream_us = case.finish()
        case.save(title, arguments.listings)
        print("%-16s %6d symbols %4d allocations %5d commands %7.1f us of traffic"
              % (name, len(case.stream), len(case.grants), len(case.program), stream_us))


if __name__ == "__main__":
    main()
