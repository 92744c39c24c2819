# ----------------------------------------------------------------------------
# test_vectors.py : committed BCH vectors against the model
# ----------------------------------------------------------------------------

import pathlib

import gen_vectors
import nvmc_bch as bch

VECTORS = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "bch_vectors.hex"


def test_vectors_are_current(tmp_path):
    fresh = tmp_path / "bch_vectors.hex"
    gen_vectors.main(["--out", str(fresh)])
    assert VECTORS.read_text() == fresh.read_text()


def test_vectors_decode():
    records = [line.split() for line in VECTORS.read_text().splitlines()
               if line and not line.startswith("//")]
    assert 200 <= len(records) <= 400
    for data, codeword, error, corrected, status in records:
        data, codeword, error, corrected, status = (int(field, 16) for field in
                                                   (data, codeword, error, corrected, status))
        assert bch.encode(data) == codeword
        decoded, decoded_status, _ = bch.decode(codeword ^ error)
        assert (decoded, decoded_status) == (corrected, status)
