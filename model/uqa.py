"""System model of uqa: registers, watch list, counters and the per-modem records.

The model follows the order of events, not their timing. The caller decides which
allocations are taken, which bursts are captured or dropped and when each update
reaches its record, and calls the matching method. Equalizer and response results
come from the unit models run_burst (eq.py) and run_response (resp.py).
"""

from eq import run_burst, slot_cycles
from resp import run_response

MASK32 = (1 << 32) - 1
MAX_SYMBOLS = 1024
MODEMS = 64
WORDS = 32

# Register addresses
ID = 0x0000
CTRL = 0x0001
IRQ_STATUS = 0x0002
IRQ_ENABLE = 0x0003
STATUS = 0x0004
EQ_CYCLES = 0x0013
EQ_DECISIONS = 0x0014
PROFILE_BASE = 0x0040
WATCH_BASE = 0x0100
PREAMBLE_BASE = 0x1000
CAPTURE_BASE = 0x2000
RECORD_BASE = 0x8000

ID_VALUE = 0x55514131
CTRL_RESET = 0x00000600

COUNTERS = {
    "alloc": 0x0008,
    "match": 0x0009,
    "zero": 0x000A,
    "late": 0x000B,
    "overrun": 0x000C,
    "long": 0x000D,
    "short": 0x000E,
    "reset_drop": 0x000F,
    "stale": 0x0010,
    "bursts": 0x0011,
    "bypass": 0x0012,
}

IRQ_BITS = {
    "overrun": 0,
    "late": 1,
    "long": 2,
    "short": 3,
    "reset_drop": 4,
    "record": 5,
    "stale": 6,
}

# Record words
SUMMARY = 0
LAST_ENERGY = 1
LAST_INFO = 2
TOTAL_ENERGY = 3
TOTAL_SYMBOLS = 4
REFLECTION = 5
BIN = 6
PHASE = 18

# Field masks of the read-write registers
CTRL_MASK = 0x00001F01
IRQ_MASK = 0x7F
PROFILE_A_MASK = 0x003FFFFF
PROFILE_B_MASK = 0x00000FF3
WATCH_SID_MASK = 0x80003FFF
WATCH_IUC_MASK = 0x0000FFFF


def record_address(modem, word):
    return RECORD_BASE + WORDS * modem + word


def profile_address(iuc, second=False):
    return PROFILE_BASE + 2 * iuc + (1 if second else 0)


def watch_address(entry, iuc_mask=False):
    return WATCH_BASE + 2 * entry + (1 if iuc_mask else 0)


def allocation_entry(sid, iuc, start, length):
    return ((sid & 0x3FFF) << 50) | ((iuc & 0xF) << 46) | ((start & MASK32) << 14) | (length & 0x3FFF)


def saturating_add(total, value):
    return min(MASK32, total + value)


class Window:
    """A queued window: modem, SID, IUC, start minislot and length."""

    def __init__(self, modem, sid, iuc, start, length):
        self.modem = modem
        self.sid = sid
        self.iuc = iuc
        self.start = start
        self.length = length


class Update:
    """A record update on its way to rec."""

    def __init__(self, kind, modem, sid, words):
        self.kind = kind
        self.modem = modem
        self.sid = sid
        self.words = words


class Uqa:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.preamble = [0] * 256
        self.memory = [[0] * WORDS for _ in range(MODEMS)]
        self.reset_core()

    # Core reset: registers, watch list, counters, fresh records
    def reset_core(self):
        self.ctrl = CTRL_RESET
        self.irq_status = 0
        self.irq_enable = 0
        self.counters = {name: 0 for name in COUNTERS}
        self.eq_cycles = 0
        self.eq_decisions = 0
        self.profile_a = [0] * 16
        self.profile_b = [0] * 16
        self.watch_sid = [0] * MODEMS
        self.watch_iuc = [0] * MODEMS
        self.fresh = [True] * MODEMS

    @property
    def main_tap(self):
        return (self.ctrl >> 8) & 0x1F

    @property
    def enabled(self):
        return self.ctrl & 1

    @property
    def irq(self):
        return int((self.irq_status & self.irq_enable) != 0)

    def event(self, name):
        self.count(name)
        if name in IRQ_BITS:
            self.irq_status |= 1 << IRQ_BITS[name]

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & MASK32

    def profile(self, iuc):
        first = self.profile_a[iuc]
        second = self.profile_b[iuc]
        return {
            "pre_offset": first & 0xFFF,
            "pre_length": (first >> 12) & 0x3FF,
            "mod": second & 0x3,
            "train_shift": (second >> 4) & 0xF,
            "track_shift": (second >> 8) & 0xF,
        }

    # Register port
    def write(self, address, value):
        value &= MASK32
        if address == CTRL:
            tap = min((value >> 8) & 0x1F, 23)
            self.ctrl = (value & 0x1) | (tap << 8)
        elif address == IRQ_STATUS:
            self.irq_status &= ~value & IRQ_MASK
        elif address == IRQ_ENABLE:
            self.irq_enable = value & IRQ_MASK
        elif address in COUNTERS.values():
            name = [key for key, place in COUNTERS.items() if place == address][0]
            self.counters[name] = 0
        elif PROFILE_BASE <= address < PROFILE_BASE + 32:
            iuc = (address - PROFILE_BASE) // 2
            if address & 1:
                self.profile_b[iuc] = value & PROFILE_B_MASK
            else:
                self.profile_a[iuc] = value & PROFILE_A_MASK
        elif WATCH_BASE <= address < WATCH_BASE + 128:
            entry = (address - WATCH_BASE) // 2
            if address & 1:
                self.watch_iuc[entry] = value & WATCH_IUC_MASK
            else:
                self.watch_sid[entry] = value & WATCH_SID_MASK
                self.fresh[entry] = True
        elif PREAMBLE_BASE <= address < PREAMBLE_BASE + 256:
            self.preamble[address - PREAMBLE_BASE] = value
        elif RECORD_BASE <= address < RECORD_BASE + MODEMS * WORDS:
            offset = address - RECORD_BASE
            self.memory[offset // WORDS][offset % WORDS] = value

    def read(self, address):
        """Expected read value, or None where the block does not define it."""
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return self.ctrl
        if address == IRQ_STATUS:
            return self.irq_status
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == STATUS:
            return 0
        for name, place in COUNTERS.items():
            if address == place:
                return self.counters[name]
        if address == EQ_CYCLES:
            return self.eq_cycles
        if address == EQ_DECISIONS:
            return self.eq_decisions
        if PROFILE_BASE <= address < PROFILE_BASE + 32:
            iuc = (address - PROFILE_BASE) // 2
            return self.profile_b[iuc] if address & 1 else self.profile_a[iuc]
        if WATCH_BASE <= address < WATCH_BASE + 128:
            entry = (address - WATCH_BASE) // 2
            return self.watch_iuc[entry] if address & 1 else self.watch_sid[entry]
        if PREAMBLE_BASE <= address < PREAMBLE_BASE + 256:
            return self.preamble[address - PREAMBLE_BASE]
        if CAPTURE_BASE <= address < CAPTURE_BASE + 2048:
            return None
        if RECORD_BASE <= address < RECORD_BASE + MODEMS * WORDS:
            offset = address - RECORD_BASE
            if self.fresh[offset // WORDS]:
                return 0
            return self.memory[offset // WORDS][offset % WORDS]
        return 0

    def record(self, modem):
        return [self.read(record_address(modem, word)) for word in range(WORDS)]

    # Allocation port and sched
    def allocate(self, entry):
        """Returns the queued window, or None."""
        self.count("alloc")
        sid = (entry >> 50) & 0x3FFF
        iuc = (entry >> 46) & 0xF
        start = (entry >> 14) & MASK32
        length = entry & 0x3FFF
        if not self.enabled:
            return None
        for modem in range(MODEMS):
            watch = self.watch_sid[modem]
            if watch >> 31 and (watch & 0x3FFF) == sid and (self.watch_iuc[modem] >> iuc) & 1:
                if length == 0:
                    self.count("zero")
                    return None
                self.count("match")
                return Window(modem, sid, iuc, start, length)
        return None

    # Capture
    def capture(self, window, symbols):
        """Symbols of the window's minislots. Returns the descriptor's burst."""
        if len(symbols) > MAX_SYMBOLS:
            self.event("long")
            symbols = symbols[:MAX_SYMBOLS]
        return (window, list(symbols))

    # Equalizer: returns its update and the response update, or [] for a short burst
    def equalize(self, burst):
        window, symbols = burst
        profile = self.profile(window.iuc)
        main_tap = self.main_tap
        result = run_burst(symbols, profile, self.preamble, main_tap, lanes=self.lanes)
        if result["short"]:
            self.event("short")
            return []
        self.count("bursts")
        self.eq_cycles = result["cycles"]
        self.eq_decisions = result["decision_count"]
        count = len(symbols)
        payload = result["payload"]
        energy = min(result["energy"], MASK32)
        info = (payload & 0x7FF) | ((window.iuc & 0xF) << 11) | ((count & 0x7FF) << 16)
        eq_words = {LAST_ENERGY: energy, LAST_INFO: info, "energy": energy, "payload": payload}
        response = run_response(result["w"], result["b"], main_tap)
        resp_words = {REFLECTION: ((response["mr"] & 0xFFFF) | ((response["echo"] & 0x3F) << 16)
                                   | ((main_tap & 0x1F) << 24))}
        for k in range(12):
            resp_words[BIN + k] = (response["amp"][k] & 0xFFFF) | ((response["gd"][k] & 0xFFFF) << 16)
            resp_words[PHASE + k] = response["phase"][k] & 0xFFFF
        self.last_result = result
        self.last_response = response
        return [Update("eq", window.modem, window.sid, eq_words),
                Update("resp", window.modem, window.sid, resp_words)]

    # Record unit
    def fold(self, update):
        """Folds one update into its record. Returns False for a stale update."""
        modem = update.modem
        if (self.watch_sid[modem] & 0x3FFF) != update.sid:
            self.event("stale")
            return False
        words = self.memory[modem]
        if self.fresh[modem]:
            words[:] = [0] * WORDS
            self.fresh[modem] = False
        bursts = words[SUMMARY] & 0xFFFF
        responses = (words[SUMMARY] >> 16) & 0xFFFF
        if update.kind == "eq":
            bursts = (bursts + 1) & 0xFFFF
            words[LAST_ENERGY] = update.words[LAST_ENERGY]
            words[LAST_INFO] = update.words[LAST_INFO]
            words[TOTAL_ENERGY] = saturating_add(words[TOTAL_ENERGY], update.words["energy"])
            words[TOTAL_SYMBOLS] = saturating_add(words[TOTAL_SYMBOLS], update.words["payload"])
        else:
            responses = (responses + 1) & 0xFFFF
            for word in range(REFLECTION, PHASE + 12):
                words[word] = update.words[word]
        words[SUMMARY] = bursts | (responses << 16)
        self.irq_status |= 1 << IRQ_BITS["record"]
        return True

    def drop(self, name):
        """A window or burst dropped: late, overrun or reset_drop."""
        self.event(name)


def eq_cycles(count, lanes):
    cycles = slot_cycles(lanes)
    return (2 * count - 1) * cycles + 1
