# ----------------------------------------------------------------------------
# nvmc_ports.py : AXI ports, ownership and register map model
# ----------------------------------------------------------------------------

from dataclasses import dataclass

# ============================================================================
# Responses and address map
# ============================================================================

OKAY   = 0b00
SLVERR = 0b10
DECERR = 0b11

BURST_FIXED = 0
BURST_INCR  = 1
BURST_WRAP  = 2

ARRAY_BASE   = 0x0000_0000
ARRAY_END    = 0x0004_0000
BUFFER_BASE  = 0x0004_0000
BUFFER_END   = 0x0004_4000
LINE_BYTES   = 16
PAGE_LINES   = 512
PAGES        = 32
WRAP_LENGTHS = (2, 4, 8, 16)


@dataclass(frozen=True)
class Target:
    window: str
    line: int = 0
    half: int = 0


def decode_address(address, write):
    """Window and line of one beat address."""
    if not write and ARRAY_BASE <= address < ARRAY_END:
        return Target("array", line=(address >> 4) & 0x3FFF)
    if write and BUFFER_BASE <= address < BUFFER_END:
        return Target("buffer", line=(address >> 4) & 0x1FF, half=(address >> 13) & 1)
    return Target("none")


def bank_of(line):
    return line & 0x3, line >> 2


def page_of(line):
    return line // PAGE_LINES


def beat_addresses(address, length, size, burst):
    """Byte address of every beat (AXI4 rules); length is beats (1..256)."""
    step = 1 << size
    if burst == BURST_FIXED:
        return [address] * length
    aligned = address & ~(step - 1)
    if burst == BURST_INCR:
        return [address] + [aligned + i * step for i in range(1, length)]
    span = step * length
    base = address & ~(span - 1)
    return [base + ((address - base + i * step) % span) for i in range(length)]


def burst_error(length, size, burst):
    """Response that applies to every beat of a malformed burst, else None."""
    if burst == BURST_FIXED:
        return SLVERR
    if burst == BURST_WRAP and length not in WRAP_LENGTHS:
        return SLVERR
    if burst not in (BURST_INCR, BURST_WRAP) or size > 4 or not 1 <= length <= 256:
        return SLVERR
    return None


# ============================================================================
# Page-half ownership and PROGRAM judge
# ============================================================================

class PageBuffer:
    """Ownership state of the two halves, as seen at the core's ports."""

    def __init__(self, engines=4):
        self.engines = engines
        self.data = [[0] * PAGE_LINES for _ in range(2)]
        self.reset_core()

    def reset_core(self):
        self.owned = [False, False]
        self.invalid = [False, False]
        self.page = [None, None]
        self.order = []
        self.open_burst = None
        self.active = None
        self.engines_done = set()
        self.test_active = False
        self.prog_pending = False

    # write bursts
    def aw_accept(self, half):
        """Judge a write burst into half at AW acceptance."""
        if self.test_active:
            return SLVERR
        if self.owned[half]:
            return SLVERR
        self.open_burst = half
        return None

    def write_beat(self, half, line, data, strobe):
        old = self.data[half][line]
        merged = 0
        for byte in range(16):
            source = data if (strobe >> byte) & 1 else old
            merged |= source & (0xFF << (8 * byte))
        self.data[half][line] = merged

    def b_sent(self, half, response):
        if self.open_burst == half:
            self.open_burst = None
        if response == OKAY:
            self.invalid[half] = False
        self._start_next()

    # PROGRAM
    def program(self, half, page):
        """Judge a PROGRAM request in one cycle: True when accepted."""
        other = 1 - half
        if self.owned[half] or self.test_active or self.invalid[half]:
            return False
        if self.owned[other] and self.page[other] == page:
            return False
        self.owned[half] = True
        self.page[half] = page
        self.order.append(half)
        self._start_next()
        return True

    def _start_next(self):
        if self.active is not None or not self.order:
            return
        half = self.order[0]
        if self.open_burst == half:
            return
        self.active = half
        self.engines_done = set()

    def engine_done(self, engine):
        """An engine finished its share of the active page, queue included."""
        if self.active is None:
            raise RuntimeError("page done with no active page")
        self.engines_done.add(engine)
        if len(self.engines_done) < self.engines:
            return False
        half = self.order.pop(0)
        self.owned[half] = False
        self.page[half] = None
        self.active = None
        self._start_next()
        return True

    def inflight_half(self, line):
        """Half that answers a read of an array line, or None."""
        page = page_of(line)
        for half in (0, 1):
            if self.owned[half] and self.page[half] == page:
                return half
        return None

    # tests
    def test_request(self, axi_busy=False, queues_empty=True):
        idle = (not axi_busy and self.open_burst is None and not any(self.owned)
                and not self.prog_pending and queues_empty)
        if idle:
            self.test_active = True
        return idle

    def test_end(self, memory_bist):
        self.test_active = False
        if memory_bist:
            self.invalid = [True, True]


# ============================================================================
# AXI4 slave
# ============================================================================

class AxiSlave:

    def __init__(self, buffer, array_read=None):
        self.buffer = buffer
        self.array_read = array_read or (lambda line: (0, False))
        self.core_in_reset = False

    def read_burst(self, address, length, size, burst):
        """List of (data, rresp) beats; rlast is on the last."""
        if self.core_in_reset:
            return None
        if self.buffer.test_active:
            return [(0, SLVERR)] * length
        error = burst_error(length, size, burst)
        if error is not None:
            return [(0, error)] * length
        beats = []
        for address_beat in beat_addresses(address, length, size, burst):
            target = decode_address(address_beat, write=False)
            if target.window != "array":
                beats.append((0, DECERR))
                continue
            half = self.buffer.inflight_half(target.line)
            if half is not None:
                beats.append((self.buffer.data[half][target.line % PAGE_LINES], OKAY))
                continue
            data, uncorrectable = self.array_read(target.line)
            beats.append((data, SLVERR if uncorrectable else OKAY))
        return beats

    def write_burst(self, address, beats, size, burst):
        """beats is a list of (data, strobe); returns BRESP."""
        if self.core_in_reset:
            return None
        if self.buffer.test_active:
            return SLVERR
        error = burst_error(len(beats), size, burst)
        if error is not None:
            return error
        addresses = beat_addresses(address, len(beats), size, burst)
        targets = [decode_address(a, write=True) for a in addresses]
        if any(t.window != "buffer" for t in targets):
            return DECERR
        half = targets[0].half
        refusal = self.buffer.aw_accept(half)
        if refusal is not None:
            return refusal
        for target, (data, strobe) in zip(targets, beats):
            self.buffer.write_beat(target.half, target.line, data, strobe)
        self.buffer.b_sent(half, OKAY)
        return OKAY


# ============================================================================
# Register map
# ============================================================================

@dataclass(frozen=True)
class Register:
    offset: int
    name: str
    access: str
    reset: int
    writable: int = 0


REGISTERS = [
    Register(0x000, "ID",                "RO",  0x4E564D43),
    Register(0x004, "PROGRAM",           "WO",  0x00000000, 0x0000011F),
    Register(0x008, "STATUS",            "RO",  0x00000000),
    Register(0x00C, "IRQ_STATUS",        "W1C", 0x00000000, 0x00000007),
    Register(0x010, "IRQ_ENABLE",        "RW",  0x00000000, 0x00000007),
    Register(0x014, "PULSE",             "RW",  0x00000F0F, 0x0000FFFF),
    Register(0x018, "RETRY",             "RW",  0x00000032, 0x0000007F),
    Register(0x01C, "ILIM_LO",           "RW",  0x44444444, 0xFFFFFFFF),
    Register(0x020, "ILIM_HI",           "RW",  0x00000444, 0x00000FFF),
    Register(0x024, "WTERM_LO",          "RW",  0x88888888, 0xFFFFFFFF),
    Register(0x028, "WTERM_HI",          "RW",  0x00000888, 0x00000FFF),
    Register(0x02C, "STEP",              "RW",  0x00000022, 0x000000FF),
    Register(0x030, "HARDFAIL",          "RO",  0x00000000),
    Register(0x034, "HARDFAIL_COUNT",    "RO",  0x00000000),
    Register(0x038, "UNDEF",             "RO",  0x00000000),
    Register(0x03C, "ECC_CORRECTED",     "RO",  0x00000000),
    Register(0x040, "ECC_UNCORRECTABLE", "RO",  0x00000000),
    Register(0x044, "PAGES_DONE",        "RO",  0x00000000),
    Register(0x048, "CONFIG",            "RO",  0x00000004),
]

BY_OFFSET = {register.offset: register for register in REGISTERS}
BY_NAME = {register.name: register for register in REGISTERS}

IRQ_PAGE_DONE = 1 << 0
IRQ_HARDFAIL  = 1 << 1
IRQ_REFUSED   = 1 << 2


def strobe_mask(strobe):
    return sum(0xFF << (8 * byte) for byte in range(4) if (strobe >> byte) & 1)


class RegisterFile:
    """Register file with the core behind it; core fields are supplied by
    the caller through core_status."""

    def __init__(self, buffer=None):
        self.buffer = buffer or PageBuffer()
        self.core_in_reset = False
        self.core_status = {}
        self.reset_lite()

    def reset_lite(self):
        self.values = {register.name: register.reset for register in REGISTERS}

    @property
    def irq(self):
        return int(bool(self.values["IRQ_STATUS"] & self.values["IRQ_ENABLE"]))

    def raise_event(self, bits):
        self.values["IRQ_STATUS"] |= bits

    def status(self):
        buffer = self.buffer
        active = buffer.active
        value = (int(buffer.owned[0])
                 | int(buffer.owned[1]) << 1
                 | int(buffer.invalid[0]) << 2
                 | int(buffer.invalid[1]) << 3
                 | int(buffer.test_active) << 4
                 | int(self.core_in_reset) << 5
                 | int(self.core_status.get("queues_empty", True)) << 6)
        if active is not None:
            value |= (buffer.page[active] & 0x1F) << 8 | 1 << 13 | active << 14
        return value

    def read(self, offset):
        register = BY_OFFSET.get(offset)
        if register is None or register.access == "WO":
            return 0, SLVERR
        if register.name == "STATUS":
            return self.status(), OKAY
        if register.name in self.core_status:
            return self.core_status[register.name], OKAY
        return self.values[register.name], OKAY

    def write(self, offset, data, strobe=0xF):
        register = BY_OFFSET.get(offset)
        if register is None or register.access == "RO":
            return SLVERR
        mask = strobe_mask(strobe) & register.writable
        if register.access == "W1C":
            self.values[register.name] &= ~(data & mask)
            return OKAY
        if register.name == "PROGRAM":
            return self._program(data & mask)
        old = self.values[register.name]
        self.values[register.name] = (old & ~mask) | (data & mask)
        return OKAY

    def _program(self, value):
        if self.core_in_reset:
            return SLVERR
        if self.buffer.program((value >> 8) & 1, value & 0x1F):
            return OKAY
        self.raise_event(IRQ_REFUSED)
        return SLVERR

    def settings_fields(self):
        values = self.values
        ilim = values["ILIM_LO"] | values["ILIM_HI"] << 32
        wterm = values["WTERM_LO"] | values["WTERM_HI"] << 32
        return {
            "reset_width": values["PULSE"] & 0xFF,
            "set_width":   (values["PULSE"] >> 8) & 0xFF,
            "retry_count": values["RETRY"] & 0xF,
            "max_level":   (values["RETRY"] >> 4) & 0x7,
            "ilim":        [(ilim >> (4 * j)) & 0xF for j in range(11)],
            "wterm":       [(wterm >> (4 * j)) & 0xF for j in range(11)],
            "ilim_step":   values["STEP"] & 0xF,
            "wterm_step":  (values["STEP"] >> 4) & 0xF,
        }
