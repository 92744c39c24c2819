# ----------------------------------------------------------------------------
# test_ports.py : tests of the port and ownership model
# ----------------------------------------------------------------------------

import nvmc_ports as ports
from nvmc_ports import OKAY, SLVERR, DECERR, BURST_FIXED, BURST_INCR, BURST_WRAP

# ============================================================================
# Address map and bursts
# ============================================================================

def test_address_map():
    assert ports.decode_address(0x0003_FFF0, write=False) == ports.Target("array", line=0x3FFF)
    assert ports.decode_address(0x0004_0000, write=False).window == "none"
    assert ports.decode_address(0x0000_0000, write=True).window == "none"
    assert ports.decode_address(0x0004_2010, write=True) == ports.Target("buffer", line=1, half=1)
    assert ports.decode_address(0x0004_4000, write=True).window == "none"
    assert ports.bank_of(0x1235) == (1, 0x48D)
    assert ports.page_of(511) == 0 and ports.page_of(512) == 1


def test_beats():
    assert ports.beat_addresses(0x30, 4, 4, BURST_WRAP) == [0x30, 0x00, 0x10, 0x20]
    assert ports.beat_addresses(0x38, 3, 3, BURST_INCR) == [0x38, 0x40, 0x48]
    assert ports.burst_error(4, 4, BURST_FIXED) == SLVERR
    assert ports.burst_error(3, 4, BURST_WRAP) == SLVERR
    assert ports.burst_error(256, 4, BURST_INCR) is None


def test_read_responses():
    buffer = ports.PageBuffer()
    slave = ports.AxiSlave(buffer, lambda line: (line, line == 7))
    beats = slave.read_burst(0x60, 2, 4, BURST_INCR)
    assert beats == [(6, OKAY), (7, SLVERR)]
    assert slave.read_burst(0x0004_0000, 2, 4, BURST_INCR) == [(0, DECERR)] * 2
    assert slave.read_burst(0x0, 2, 4, BURST_FIXED) == [(0, SLVERR)] * 2


def test_write_responses():
    buffer = ports.PageBuffer()
    slave = ports.AxiSlave(buffer)
    assert slave.write_burst(0x0, [(1, 0xFFFF)], 4, BURST_INCR) == DECERR
    assert slave.write_burst(0x0004_0000, [(0x1122, 0x0001)], 4, BURST_INCR) == OKAY
    assert buffer.data[0][0] == 0x22


# ============================================================================
# Ownership
# ============================================================================

def test_program_refusals():
    buffer = ports.PageBuffer()
    assert buffer.program(0, 3)
    assert not buffer.program(0, 4)
    assert not buffer.program(1, 3)
    assert buffer.program(1, 4)
    assert buffer.order == [0, 1]


def test_burst_into_owned_half_dropped():
    buffer = ports.PageBuffer()
    slave = ports.AxiSlave(buffer)
    buffer.program(0, 0)
    assert slave.write_burst(0x0004_0000, [(5, 0xFFFF)], 4, BURST_INCR) == SLVERR
    assert buffer.data[0][0] == 0


def test_program_waits_for_open_burst():
    buffer = ports.PageBuffer()
    assert buffer.aw_accept(0) is None
    assert buffer.program(0, 2)
    assert buffer.active is None
    buffer.b_sent(0, OKAY)
    assert buffer.active == 0


def test_pages_in_order_and_release():
    buffer = ports.PageBuffer(engines=2)
    buffer.program(1, 5)
    buffer.program(0, 6)
    assert buffer.active == 1
    assert not buffer.engine_done(0)
    assert buffer.engine_done(1)
    assert buffer.owned == [True, False]
    assert buffer.active == 0


def test_inflight_read_from_half():
    buffer = ports.PageBuffer()
    slave = ports.AxiSlave(buffer, lambda line: (0xBAD, False))
    slave.write_burst(0x0004_2000 + 0x10 * 3, [(0x600D, 0xFFFF)], 4, BURST_INCR)
    buffer.program(1, 2)
    assert slave.read_burst((2 * 512 + 3) * 16, 1, 4, BURST_INCR) == [(0x600D, OKAY)]
    buffer.engine_done(0), buffer.engine_done(1), buffer.engine_done(2), buffer.engine_done(3)
    assert slave.read_burst((2 * 512 + 3) * 16, 1, 4, BURST_INCR) == [(0xBAD, OKAY)]


def test_tests_and_invalid_halves():
    buffer = ports.PageBuffer()
    slave = ports.AxiSlave(buffer)
    buffer.program(0, 0)
    assert not buffer.test_request()
    for engine in range(4):
        buffer.engine_done(engine)
    assert not buffer.test_request(axi_busy=True)
    assert buffer.test_request()
    assert slave.read_burst(0, 2, 4, BURST_INCR) == [(0, SLVERR)] * 2
    assert not buffer.program(1, 1)
    buffer.test_end(memory_bist=True)
    assert not buffer.program(0, 1)
    assert slave.write_burst(0x0004_0000, [(0, 0xFFFF)], 4, BURST_INCR) == OKAY
    assert buffer.program(0, 1)
    assert not buffer.program(1, 2)


def test_core_reset_frees_halves():
    buffer = ports.PageBuffer()
    buffer.program(0, 0)
    buffer.program(1, 1)
    buffer.reset_core()
    assert buffer.owned == [False, False] and buffer.order == []


# ============================================================================
# Register map
# ============================================================================

def test_reset_values():
    registers = ports.RegisterFile()
    assert registers.read(0x000) == (0x4E564D43, OKAY)
    assert registers.read(0x014) == (0x0F0F, OKAY)
    assert registers.read(0x018) == (0x32, OKAY)
    assert registers.read(0x020) == (0x444, OKAY)
    assert registers.read(0x02C) == (0x22, OKAY)
    assert registers.read(0x048) == (4, OKAY)
    settings = registers.settings_fields()
    assert settings["retry_count"] == 2 and settings["max_level"] == 3
    assert settings["ilim"] == [4] * 11 and settings["wterm"] == [8] * 11


def test_access_types():
    registers = ports.RegisterFile()
    assert registers.write(0x000, 0) == SLVERR
    assert registers.read(0x04C) == (0, SLVERR)
    assert registers.read(0x004) == (0, SLVERR)
    assert registers.write(0x014, 0x12345678, strobe=0x1) == OKAY
    assert registers.read(0x014) == (0x0F78, OKAY)
    registers.raise_event(ports.IRQ_HARDFAIL | ports.IRQ_PAGE_DONE)
    assert registers.irq == 0
    registers.write(0x010, ports.IRQ_HARDFAIL)
    assert registers.irq == 1
    registers.write(0x00C, ports.IRQ_HARDFAIL)
    assert registers.read(0x00C) == (ports.IRQ_PAGE_DONE, OKAY)
    assert registers.irq == 0


def test_program_register():
    registers = ports.RegisterFile()
    assert registers.write(0x004, 0x103) == OKAY
    status, _ = registers.read(0x008)
    assert status & 0x3 == 0b10
    assert (status >> 8) & 0x1F == 3 and (status >> 13) & 1 and (status >> 14) & 1
    assert registers.write(0x004, 0x104) == SLVERR
    assert registers.read(0x00C)[0] & ports.IRQ_REFUSED
    registers.core_in_reset = True
    assert registers.write(0x004, 0x005) == SLVERR
    assert registers.buffer.owned == [False, True]


def test_lite_reset_restores_defaults():
    registers = ports.RegisterFile()
    registers.write(0x014, 0x0101)
    registers.reset_lite()
    assert registers.read(0x014) == (0x0F0F, OKAY)
