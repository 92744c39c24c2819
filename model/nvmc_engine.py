# ----------------------------------------------------------------------------
# nvmc_engine.py : write engine sequence and retry queue model
# ----------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass, field

import nvmc_bch

# ============================================================================
# Settings at their reset values
# ============================================================================

SLICES        = 11
SLICE_BITS    = 16
QUEUE_DEPTH   = 256
LINES_PER_BANK_PAGE = 128
DRAIN_THRESHOLD = 4

READ_CYCLES    = 4          # grant cycle and three busy cycles
MASK_CYCLES    = 1
COMPARE_CYCLES = 1


@dataclass
class Settings:
    reset_width: int = 15
    set_width:   int = 15
    retry_count: int = 2
    max_level:   int = 3
    ilim:        list = field(default_factory=lambda: [4] * SLICES)
    wterm:       list = field(default_factory=lambda: [8] * SLICES)
    ilim_step:   int = 2
    wterm_step:  int = 2

    @property
    def reset_cycles(self):
        return max(1, self.reset_width)

    @property
    def set_cycles(self):
        return max(1, self.set_width)


# ============================================================================
# Codes at a level
# ============================================================================

def codes_at_level(settings, level):
    ilim = [min(15, settings.ilim[j] + level * settings.ilim_step) for j in range(SLICES)]
    wterm = [min(15, settings.wterm[j] + level * settings.wterm_step) for j in range(SLICES)]
    return ilim, wterm


def pack_codes(codes):
    return sum((code & 0xF) << (4 * j) for j, code in enumerate(codes))


# ============================================================================
# Masks
# ============================================================================

LINE_MASK = (1 << nvmc_bch.LINE_BITS) - 1


def write_masks(current, target):
    """RESET mask (bits to clear) and SET mask (bits to set)."""
    reset_mask = current & ~target & LINE_MASK
    set_mask = ~current & target & LINE_MASK
    return reset_mask, set_mask


def codeword_field(value, index):
    return (value >> (nvmc_bch.N * index)) & nvmc_bch.CW_MASK


# ============================================================================
# Step schedule of one line
# ============================================================================

def line_schedule(settings, reset_empty=False, set_empty=False):
    """Steps of one line without retries, as (step, grant cycle, last cycle).

    Cycle 0 is the RBW grant.  A READ granted in c is on the pins in c+1 and
    its data are used in c+4.  A pulse granted in c is on the pins from c+1
    to c+W, and the next step is granted in c+W.
    """
    steps = [("rbw", 0, 3), ("mask", 4, 4)]
    if reset_empty and set_empty:
        return steps, 5

    grant = 5
    steps.append(("reset", grant, grant + settings.reset_cycles - 1))
    grant += settings.reset_cycles
    steps.append(("set", grant, grant + settings.set_cycles - 1))
    grant += settings.set_cycles
    steps.append(("verify", grant, grant + READ_CYCLES - 1))
    steps.append(("compare", grant + READ_CYCLES, grant + READ_CYCLES))
    return steps, grant + READ_CYCLES + COMPARE_CYCLES


def line_cycles(settings, reset_empty=False, set_empty=False, retries=0):
    _, cycles = line_schedule(settings, reset_empty, set_empty)
    if reset_empty and set_empty:
        return cycles
    return cycles + retries * retry_cycles(settings)


def retry_cycles(settings):
    # compare cycle gives the next mask, so a retry has no RBW and no mask cycle
    return settings.reset_cycles + settings.set_cycles + READ_CYCLES + COMPARE_CYCLES


def page_cycles(settings, line_times):
    """Page time from the first engine grant to the last compare cycle."""
    return max(sum(times) for times in line_times)


# ============================================================================
# Bank cells
# ============================================================================

class BankArray:
    """Cells of one bank: normal cells switch on a pulse of two cycles or
    more, weak cells need a number of pulses and a minimum ilim code, and
    stuck cells never switch."""

    def __init__(self):
        self.lines = {}
        self.weak = {}
        self.stuck = set()
        self.pulses = {}

    def read(self, line):
        return self.lines.get(line, 0)

    def set_weak(self, line, bit, pulses_needed=1, min_ilim=0):
        self.weak[(line, bit)] = (pulses_needed, min_ilim)

    def set_stuck(self, line, bit):
        self.stuck.add((line, bit))

    def pulse(self, line, mask, to_one, width, ilim):
        if width < 2:
            return
        value = self.read(line)
        for bit in range(nvmc_bch.LINE_BITS):
            if not (mask >> bit) & 1:
                continue
            if (line, bit) in self.stuck:
                continue
            if (line, bit) in self.weak:
                needed, min_ilim = self.weak[(line, bit)]
                if ilim[bit // SLICE_BITS] < min_ilim:
                    continue
                count = self.pulses.get((line, bit), 0) + 1
                self.pulses[(line, bit)] = count
                if count < needed:
                    continue
            if to_one:
                value |= 1 << bit
            else:
                value &= ~(1 << bit)
        self.lines[line] = value


# ============================================================================
# Retry queue
# ============================================================================

@dataclass
class QueueEntry:
    line: int
    codeword: int
    residual: int
    level: int
    bank: int = 0

    # bank is the bank within the engine, used with two engines
    def pack(self):
        return ((self.line & 0xFFF)
                | (self.codeword & 0x3) << 12
                | (self.residual & nvmc_bch.CW_MASK) << 14
                | (self.level & 0x7) << 58
                | (self.bank & 0x1) << 61)

    @staticmethod
    def unpack(word):
        return QueueEntry(word & 0xFFF, (word >> 12) & 0x3,
                          (word >> 14) & nvmc_bch.CW_MASK, (word >> 58) & 0x7, (word >> 61) & 0x1)


class RetryQueue:

    def __init__(self, depth=QUEUE_DEPTH):
        self.depth = depth
        self.entries = deque()

    @property
    def free(self):
        return self.depth - len(self.entries)

    def must_drain(self):
        return self.free < DRAIN_THRESHOLD

    def push(self, entry):
        if not self.free:
            raise OverflowError("retry queue overflow")
        self.entries.append(entry)

    def pop(self):
        return self.entries.popleft()

    def __len__(self):
        return len(self.entries)


# ============================================================================
# Engine
# ============================================================================

@dataclass
class Event:
    cycle: int
    kind: str
    line: int
    codeword: int = 0
    level: int = 0


class WriteEngine:
    """Functional model of one engine over its share of a page.

    Drain overhead (queue pop and target fetch) is taken as hidden behind
    the previous operation, so every operation costs its step sequence only.
    """

    def __init__(self, bank, settings=None, queue=None):
        self.bank = bank
        self.settings = settings or Settings()
        self.queue = queue if queue is not None else RetryQueue()
        self.cycle = 0
        self.events = []
        self.hardfails = []
        self.targets = {}

    # pulses, verify and retries of one operation
    def _program(self, line, target, allowed, level):
        settings = self.settings
        ilim, _ = codes_at_level(settings, level)
        reset_mask, set_mask = write_masks(self.bank.read(line), target)
        reset_mask &= allowed
        set_mask &= allowed
        if not reset_mask and not set_mask:
            self.cycle += READ_CYCLES + MASK_CYCLES
            return 0

        self.cycle += READ_CYCLES + MASK_CYCLES
        attempt = 0
        while True:
            self.bank.pulse(line, reset_mask, False, settings.reset_cycles, ilim)
            self.bank.pulse(line, set_mask, True, settings.set_cycles, ilim)
            self.cycle += settings.reset_cycles + settings.set_cycles + READ_CYCLES + COMPARE_CYCLES
            reset_mask, set_mask = write_masks(self.bank.read(line), target)
            reset_mask &= allowed
            set_mask &= allowed
            wrong = reset_mask | set_mask
            if not wrong or attempt == settings.retry_count:
                return wrong
            attempt += 1

    def write_line(self, line, target):
        if self.queue.must_drain():
            self.drain()
        self.targets[line] = target
        start = self.cycle
        wrong = self._program(line, target, LINE_MASK, 0)
        for index in range(nvmc_bch.CODEWORDS):
            residual = codeword_field(wrong, index)
            if residual:
                self.queue.push(QueueEntry(line, index, residual, 1))
                self.events.append(Event(self.cycle, "push", line, index, 1))
        return self.cycle - start

    def drain(self):
        while len(self.queue):
            entry = self.queue.pop()
            shift = nvmc_bch.N * entry.codeword
            allowed = entry.residual << shift
            wrong = self._program(entry.line, self.targets[entry.line], allowed, entry.level)
            residual = codeword_field(wrong, entry.codeword)
            if not residual:
                self.events.append(Event(self.cycle, "settled", entry.line, entry.codeword, entry.level))
                continue
            level = entry.level + 1
            if level > self.settings.max_level:
                self.hardfails.append((entry.line, entry.codeword))
                self.events.append(Event(self.cycle, "hardfail", entry.line, entry.codeword, entry.level))
            else:
                self.queue.push(QueueEntry(entry.line, entry.codeword, residual, level))
                self.events.append(Event(self.cycle, "push", entry.line, entry.codeword, level))

    def program_share(self, targets):
        """Program {bank line: 176-bit target} in order, then drain."""
        for line, target in targets.items():
            self.write_line(line, target)
        self.drain()
        return self.cycle


def page_time_nominal(settings=None, lines=LINES_PER_BANK_PAGE):
    settings = settings or Settings()
    return lines * line_cycles(settings)
