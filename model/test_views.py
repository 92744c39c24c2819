# ----------------------------------------------------------------------------
# test_views.py : committed bank Liberty views against the generator
# ----------------------------------------------------------------------------

import pathlib
import sys

BANK = pathlib.Path(__file__).resolve().parent.parent / "views" / "bank"
sys.path.insert(0, str(BANK))

import gen_bank_lib


def test_views_are_current(tmp_path):
    assert gen_bank_lib.main(["--out-dir", str(tmp_path)]) == 0
    for corner in gen_bank_lib.CORNERS:
        name = f"nvmc_rram_bank_{corner}.lib"
        assert (BANK / name).read_text() == (tmp_path / name).read_text()


def test_budgets_at_slow():
    corner = "slow_1p08V_125C"
    setup = max(gen_bank_lib.setup_time(corner, route) for _, _, route in gen_bank_lib.INPUTS)
    assert setup + gen_bank_lib.WIRE_NS <= 3.5
    assert gen_bank_lib.clock_to_rdata(corner, gen_bank_lib.RDATA_LOAD_PF) + gen_bank_lib.WIRE_NS <= 4.4


def test_budget_check_fails_when_over(monkeypatch, tmp_path):
    monkeypatch.setattr(gen_bank_lib, "WIRE_NS", 2.5)
    assert gen_bank_lib.main(["--out-dir", str(tmp_path)]) == 1
    assert not list(tmp_path.iterdir())
