# ----------------------------------------------------------------------------
# test_engine.py : tests of the write engine model
# ----------------------------------------------------------------------------

import random

import pytest

import nvmc_bch as bch
import nvmc_engine as engine

# ============================================================================
# Sequence timing
# ============================================================================

def test_nominal_line_is_40_cycles():
    settings = engine.Settings()
    steps, cycles = engine.line_schedule(settings)
    assert cycles == 40
    assert [name for name, _, _ in steps] == ["rbw", "mask", "reset", "set", "verify", "compare"]
    assert dict((name, (first, last)) for name, first, last in steps) == {
        "rbw": (0, 3), "mask": (4, 4), "reset": (5, 19), "set": (20, 34),
        "verify": (35, 38), "compare": (39, 39)}


def test_empty_masks():
    settings = engine.Settings()
    assert engine.line_cycles(settings, reset_empty=True) == 40
    assert engine.line_cycles(settings, set_empty=True) == 40
    assert engine.line_cycles(settings, reset_empty=True, set_empty=True) == 5


def test_widths_and_retries():
    settings = engine.Settings(reset_width=0, set_width=20)
    assert engine.line_cycles(settings) == 4 + 1 + 1 + 20 + 4 + 1
    assert engine.retry_cycles(engine.Settings()) == 35
    assert engine.line_cycles(engine.Settings(), retries=2) == 110


def test_nominal_page():
    assert engine.page_time_nominal() == 5120


# ============================================================================
# Codes
# ============================================================================

def test_codes_at_level():
    settings = engine.Settings()
    assert engine.codes_at_level(settings, 0) == ([4] * 11, [8] * 11)
    assert engine.codes_at_level(settings, 3) == ([10] * 11, [14] * 11)
    assert engine.codes_at_level(settings, 7) == ([15] * 11, [15] * 11)
    assert engine.pack_codes([4] * 11) == 0x444_4444_4444


def test_queue_entry_packing():
    entry = engine.QueueEntry(0xABC, 3, (1 << 44) - 1, 7)
    word = entry.pack()
    assert word >> 61 == 0
    assert engine.QueueEntry.unpack(word) == entry
    entry = engine.QueueEntry(1, 0, 1, 1, bank=1)
    assert entry.pack() >> 61 == 1
    assert engine.QueueEntry.unpack(entry.pack()) == entry


# ============================================================================
# Engine runs
# ============================================================================

def targets_for(lines, seed):
    rng = random.Random(seed)
    return {line: bch.encode_line(rng.getrandbits(128)) for line in lines}


def test_clean_share():
    bank = engine.BankArray()
    worker = engine.WriteEngine(bank)
    targets = targets_for(range(8), 4)
    cycles = worker.program_share(targets)
    assert all(bank.read(line) == target for line, target in targets.items())
    assert cycles == 8 * 40
    assert not worker.events


def test_weak_bit_needs_retry():
    bank = engine.BankArray()
    targets = {0: bch.encode_line(1)}
    bit = 12
    assert (targets[0] >> bit) & 1
    bank.set_weak(0, bit, pulses_needed=2)
    worker = engine.WriteEngine(bank)
    cycles = worker.program_share(targets)
    assert bank.read(0) == targets[0]
    assert cycles == 40 + 35
    assert not len(worker.queue)


def test_escalation_and_hard_failure():
    bank = engine.BankArray()
    targets = {0: bch.encode_line(1), 1: bch.encode_line(1)}
    bank.set_weak(0, 12, min_ilim=8)
    bank.set_stuck(1, 12)
    worker = engine.WriteEngine(bank)
    worker.program_share(targets)
    kinds = [(event.kind, event.line, event.level) for event in worker.events]
    assert ("push", 0, 1) in kinds and ("push", 0, 2) in kinds
    assert ("settled", 0, 2) in kinds
    assert [level for kind, line, level in kinds if kind == "push" and line == 1] == [1, 2, 3]
    assert ("hardfail", 1, 3) in kinds
    assert worker.hardfails == [(1, 0)]
    assert bank.read(0) == targets[0]
    assert not len(worker.queue)


def test_drain_rule_with_253_entries():
    bank = engine.BankArray()
    worker = engine.WriteEngine(bank)
    preload = targets_for(range(100, 353), 5)
    for line, target in preload.items():
        worker.targets[line] = target
        worker.queue.push(engine.QueueEntry(line, 0, target & bch.CW_MASK, 1))
    assert worker.queue.free == 3
    assert worker.queue.must_drain()

    target = bch.encode_line((1 << 128) - 1)
    for index in range(4):
        bank.set_stuck(0, 44 * index + 43)
    worker.write_line(0, target)
    assert [e.kind for e in worker.events[:253]] == ["settled"] * 253
    assert len(worker.queue) == 4
    assert worker.queue.free == 252


def test_queue_never_overflows_under_rule():
    queue = engine.RetryQueue(depth=8)
    for _ in range(4):
        queue.push(engine.QueueEntry(0, 0, 1, 1))
    assert queue.free == 4 and not queue.must_drain()
    for _ in range(4):
        queue.push(engine.QueueEntry(0, 0, 1, 1))
    with pytest.raises(OverflowError):
        queue.push(engine.QueueEntry(0, 0, 1, 1))
