# ============================================================================
# test_model.py : hand-worked checks of the reference model
# ============================================================================
import filecmp
import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xtc_model as m

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


# ============================================================================
# Helpers
# ============================================================================
def uniform(value, width, count):
    return m.pack([value] * count, width)


def slots(dec0, valid0=1, dec1=0, valid1=0):
    return [m.SlotWord(dec0, valid0), m.SlotWord(dec1, valid1)]


def coefficients(slot0=(0, 0, 0), slot1=(0, 0, 0)):
    return [list(slot0), list(slot1)]


def det_samples(result):
    return m.soft_samples(result[0])


PLUS_ONE = uniform(0b00, 2, m.SAMPLES)
PLUS_THREE = uniform(0b01, 2, m.SAMPLES)
MINUS_ONE = uniform(0b10, 2, m.SAMPLES)
MINUS_THREE = uniform(0b11, 2, m.SAMPLES)


# ============================================================================
# Decision code and levels
# ============================================================================
def test_decision_table():
    assert [m.level(code) for code in range(4)] == [1, 3, -1, -3]
    assert [m.decision_sign(code) for code in range(4)] == [0, 0, 1, 1]


def test_level_values_ignore_bit_seven():
    levels = 0xE3A8
    assert m.level_magnitudes(levels) == (0x28, 0x63)
    assert [m.level_value(code, levels) for code in range(4)] == [40, 99, -40, -99]
    assert [m.level_value(code, m.LEVELS_RESET) for code in range(4)] == [32, 96, -32, -96]


# ============================================================================
# FIR
# ============================================================================
def test_single_product():
    own = m.LaneWord(uniform(10, 8, m.SAMPLES), PLUS_ONE, 1)
    word = slots(PLUS_THREE)
    result = m.fir_word(own, word, word, word, coefficients((0, 5, 0)), m.LEVELS_RESET)
    assert det_samples(result) == [-5] * m.SAMPLES


def test_three_taps_inside_word():
    # decision j is +3 at j = 20 only, so sample 19 sees it at k = -1, 20 at k = 0, 21 at k = +1
    codes = [0b00] * m.SAMPLES
    codes[20] = 0b01
    word = slots(m.pack(codes, 2))
    own = m.LaneWord(0, PLUS_ONE, 1)
    result = m.fir_word(own, word, word, word, coefficients((1, 2, 4)), m.LEVELS_RESET)
    det = det_samples(result)
    assert det[19] == -(1 * 3 + 2 * 1 + 4 * 1)
    assert det[20] == -(1 * 1 + 2 * 3 + 4 * 1)
    assert det[21] == -(1 * 1 + 2 * 1 + 4 * 3)
    assert det[30] == -7


def test_next_word_edge():
    # sample 47 takes its k = -1 decision from decision 0 of the next word
    nxt = [0b00] * m.SAMPLES
    nxt[0] = 0b11
    own = m.LaneWord(uniform(20, 8, m.SAMPLES), PLUS_ONE, 1)
    word = slots(PLUS_ONE)
    coef = coefficients((2, 0, 0))
    det = det_samples(m.fir_word(own, word, word, slots(m.pack(nxt, 2)), coef, m.LEVELS_RESET))
    assert det[46] == 20 - 2
    assert det[47] == 20 + 6

    det = det_samples(m.fir_word(own, word, word, slots(m.pack(nxt, 2), 0), coef, m.LEVELS_RESET))
    assert det[46] == 18
    assert det[47] == 20


def test_previous_word_edge():
    # sample 0 takes its k = +1 decision from decision 47 of the previous word
    prev = [0b00] * m.SAMPLES
    prev[47] = 0b01
    own = m.LaneWord(uniform(20, 8, m.SAMPLES), PLUS_ONE, 1)
    word = slots(MINUS_ONE)
    coef = coefficients((0, 0, 4))
    det = det_samples(m.fir_word(own, slots(m.pack(prev, 2)), word, word, coef, m.LEVELS_RESET))
    assert det[0] == 20 - 12
    assert det[1] == 20 + 4

    det = det_samples(m.fir_word(own, slots(m.pack(prev, 2), 0), word, word, coef, m.LEVELS_RESET))
    assert det[0] == 20
    assert det[1] == 24


def test_invalid_current_word_keeps_edge_terms():
    own = m.LaneWord(0, PLUS_ONE, 1)
    current = slots(PLUS_THREE, 0)
    around = slots(PLUS_ONE)
    det = det_samples(m.fir_word(own, around, current, around, coefficients((1, 1, 1)),
                                 m.LEVELS_RESET))
    assert det[0] == -1
    assert det[47] == -1
    assert det[1:47] == [0] * 46


def test_two_slots_add():
    own = m.LaneWord(uniform(-50, 8, m.SAMPLES), PLUS_ONE, 1)
    word = slots(PLUS_ONE, 1, MINUS_THREE, 1)
    det = det_samples(m.fir_word(own, word, word, word, coefficients((0, 3, 0), (0, 5, 0)),
                                 m.LEVELS_RESET))
    assert det == [-50 - 3 + 15] * m.SAMPLES


def test_saturation():
    word = slots(PLUS_THREE, 1, PLUS_THREE, 1)
    high = m.LaneWord(uniform(127, 8, m.SAMPLES), PLUS_ONE, 1)
    det = det_samples(m.fir_word(high, word, word, word,
                                 coefficients((-32, -32, -32), (-32, -32, -32)), m.LEVELS_RESET))
    assert det == [127] * m.SAMPLES

    low = m.LaneWord(uniform(-128, 8, m.SAMPLES), PLUS_ONE, 1)
    det = det_samples(m.fir_word(low, word, word, word,
                                 coefficients((31, 31, 31), (31, 31, 31)), m.LEVELS_RESET))
    assert det == [-128] * m.SAMPLES

    # -128 + 6 * 96 = 448 fits the 12-bit sum before saturation
    det = det_samples(m.fir_word(low, word, word, word,
                                 coefficients((-32, -32, -32), (-32, -32, -32)), m.LEVELS_RESET))
    assert det == [127] * m.SAMPLES


def test_own_invalid_word():
    own = m.LaneWord(uniform(5, 8, m.SAMPLES), MINUS_THREE, 0)
    word = slots(PLUS_ONE)
    assert m.fir_word(own, word, word, word, coefficients((1, 1, 1)), m.LEVELS_RESET) == (0, 0)


# ============================================================================
# Error slicer
# ============================================================================
def test_error_sign_and_tie():
    samples = [32] * m.SAMPLES
    samples[0] = 31
    samples[2] = 32
    samples[4] = 33
    samples[3] = -100
    samples[46] = -5
    own = m.LaneWord(m.pack(samples, 8), PLUS_ONE, 1)
    none = slots(0, 0)
    _, err = m.fir_word(own, none, none, none, coefficients(), m.LEVELS_RESET)
    assert err == (1 << 0) | (1 << 23)


def test_error_uses_own_decision_level():
    own = m.LaneWord(uniform(-97, 8, m.SAMPLES), MINUS_THREE, 1)
    none = slots(0, 0)
    _, err = m.fir_word(own, none, none, none, coefficients(), m.LEVELS_RESET)
    assert err == (1 << m.ERR_BITS) - 1
    own = m.LaneWord(uniform(-96, 8, m.SAMPLES), MINUS_THREE, 1)
    _, err = m.fir_word(own, none, none, none, coefficients(), m.LEVELS_RESET)
    assert err == 0


# ============================================================================
# Crossbar
# ============================================================================
def test_crossbar_slot_valid():
    lanes = [m.LaneWord(0, 0x100 + lane, 1) for lane in range(m.LANES)]
    lanes[5] = m.INVALID_LANE
    assert m.crossbar(0, 0x0B0A, lanes) == [m.SlotWord(0x102, 1), m.SlotWord(0x103, 1)]
    assert m.crossbar(0, 0x0302, lanes) == [m.INVALID_SLOT, m.INVALID_SLOT]
    assert m.crossbar(3, 0x0B0B, lanes) == [m.INVALID_SLOT, m.INVALID_SLOT]
    assert m.crossbar(0, 0x0D0D, lanes) == [m.INVALID_SLOT, m.INVALID_SLOT]


# ============================================================================
# Snapshot
# ============================================================================
def test_snapshot_layout():
    dec = (0xAAAA_BBBB << 64) | 0x1111_2222_3333_4444
    low, high = m.snapshot_words(dec, 1, 0xABCDEF)
    assert low == 0x1111_2222_3333_4444
    assert high == (1 << 56) | (0xABCDEF << 32) | 0xAAAA_BBBB
    assert high >> 57 == 0
    assert m.snapshot_entry(low, high) == m.SnapEntry(dec, 1, 0xABCDEF)


# ============================================================================
# LMS
# ============================================================================
def two_addresses(err0, err1, agg_dec=MINUS_ONE, agg_valid=(1, 1), own_valid=(1, 1)):
    snap = []
    for address, err in enumerate((err0, err1)):
        entries = [m.SnapEntry(0, 1, 0) for _ in range(m.LANES)]
        entries[0] = m.SnapEntry(0, own_valid[address], err)
        entries[1] = m.SnapEntry(agg_dec, agg_valid[address], 0)
        snap.append(entries)
    return snap


ALL_NEGATIVE = (1 << m.ERR_BITS) - 1
SEL_LANE1 = 0x0009


def test_lms_all_agree():
    snap = two_addresses(ALL_NEGATIVE, ALL_NEGATIVE)
    sums, new = m.lms_pass(snap, 0, SEL_LANE1, coefficients())
    assert sums == [[48, 48, 47], None]
    assert new == [[1, 1, 1], [0, 0, 0]]


def test_lms_disagree_steps_down():
    snap = two_addresses(0, 0)
    sums, new = m.lms_pass(snap, 0, SEL_LANE1, coefficients((5, -32, 31)))
    assert sums[0] == [-48, -48, -47]
    assert new[0] == [4, -32, 30]


def test_lms_agreements_minus_disagreements():
    # error signs of even samples 0, 4, 8, ... negative: 12 agree and 12 disagree per address
    half = m.pack([1, 0] * 12, 1)
    snap = two_addresses(half, half)
    sums, new = m.lms_pass(snap, 0, SEL_LANE1, coefficients((3, 3, 3)))
    assert sums[0] == [0, 0, -1]
    assert new[0] == [3, 3, 2]


def test_lms_valid_rules():
    snap = two_addresses(ALL_NEGATIVE, ALL_NEGATIVE, agg_valid=(0, 1))
    sums, _ = m.lms_pass(snap, 0, SEL_LANE1, coefficients())
    assert sums[0] == [24, 24, 23]

    snap = two_addresses(ALL_NEGATIVE, ALL_NEGATIVE, agg_valid=(1, 0))
    sums, _ = m.lms_pass(snap, 0, SEL_LANE1, coefficients())
    assert sums[0] == [24, 24, 24]

    snap = two_addresses(ALL_NEGATIVE, ALL_NEGATIVE, own_valid=(0, 1))
    sums, _ = m.lms_pass(snap, 0, SEL_LANE1, coefficients())
    assert sums[0] == [24, 24, 24]


def test_lms_source_in_reset_holds():
    snap = two_addresses(ALL_NEGATIVE, ALL_NEGATIVE, agg_valid=(0, 0))
    sums, new = m.lms_pass(snap, 0, SEL_LANE1, coefficients((-7, 0, 31)))
    assert sums[0] == [0, 0, 0]
    assert new[0] == [-7, 0, 31]


def test_lms_skips_disabled_and_own_slots():
    snap = two_addresses(ALL_NEGATIVE, ALL_NEGATIVE)
    sums, new = m.lms_pass(snap, 0, 0x0801, coefficients())
    assert sums == [None, None]
    assert new == coefficients()


def test_rails():
    assert m.step(31, 5) == 31
    assert m.step(-32, -5) == -32
    assert m.step(0, 0) == 0
    assert m.step(-1, 1) == 0


# ============================================================================
# Registers
# ============================================================================
def test_select_change_clears():
    coef = coefficients((1, 2, 3), (4, 5, 6))
    assert m.select_change(coef, 0x0B09, 0x0B09) == coef
    assert m.select_change(coef, 0x0B09, 0x0B0A) == coefficients((0, 0, 0), (4, 5, 6))
    assert m.select_change(coef, 0x0B09, 0x0309) == coefficients((1, 2, 3), (0, 0, 0))


def test_coef_register_format():
    assert m.coef_register([-1, 31, -32]) == 0x00E01FFF
    assert m.coef_from_register(0x00E01FFF) == [-1, 31, -32]
    assert m.coef_from_register(0xFF601FC1) == [1, 31, -32]


def test_coef_bus_layout():
    coef = coefficients((1, 2, 3), (-1, -2, -32))
    bus = m.coef_bus(coef)
    assert [m.signed(m.field(bus, index, 6), 6) for index in range(6)] == [1, 2, 3, -1, -2, -32]


# ============================================================================
# Elastic buffer read side
# ============================================================================
def run_side(side, steps):
    return [side.edge(*step) for step in steps]


def test_exact_start_rule():
    side = m.ReadSide()
    assert run_side(side, [(0, 0, 1), (2, 0, 0), (3, 0, 0)]) == [None, None, None]
    assert side.running == 0
    assert run_side(side, [(1, 0, 0), (2, 0, 0)]) == [0, 1]
    assert side.status() == 0b01001


def test_trim_one_starts_at_two():
    side = m.ReadSide()
    side.trim = 1
    assert run_side(side, [(1, 1, 0), (2, 1, 0), (3, 1, 0)]) == [None, 0, 1]
    assert side.status() == 0b01010


def test_slip_window():
    side = m.ReadSide()
    run_side(side, [(1, 0, 0), (2, 0, 0)])
    # distance 2 and 0 stay in the window, 3 leaves it
    assert run_side(side, [(4, 0, 0)]) == [2]
    assert side.status() == 0b01010
    assert run_side(side, [(3, 0, 0)]) == [3]
    assert side.status() == 0b01000
    assert run_side(side, [(7, 0, 0)]) == [None]
    assert side.status() == 0b10011
    assert run_side(side, [(0, 0, 0)]) == [None]
    assert side.status() == 0b00100


def test_trim_change_restarts():
    side = m.ReadSide()
    run_side(side, [(1, 0, 0), (2, 0, 0)])
    assert run_side(side, [(3, 1, 0)]) == [None]
    assert side.status() == 0b00001
    assert run_side(side, [(4, 1, 0), (5, 1, 0)]) == [2, 3]


def test_no_start_on_trim_edge():
    side = m.ReadSide()
    assert run_side(side, [(1, 1, 0)]) == [None]
    assert run_side(side, [(2, 1, 0)]) == [0]


def test_reset_holds_read_side():
    side = m.ReadSide()
    run_side(side, [(1, 0, 0), (2, 0, 0)])
    assert run_side(side, [(3, 0, 1), (1, 0, 1)]) == [None, None]
    assert (side.rptr, side.running) == (0, 0)
    assert run_side(side, [(1, 0, 0)]) == [0]


# ============================================================================
# Committed cases
# ============================================================================
def test_cases_are_current(tmp_path):
    generator = os.path.join(ROOT, "model", "gen_cases.py")
    subprocess.run([sys.executable, generator, "--out", str(tmp_path)], check=True,
                   capture_output=True)
    names = sorted(os.listdir(tmp_path))
    assert names
    for name in names:
        assert filecmp.cmp(tmp_path / name, os.path.join(CASES, name), shallow=False), name


def test_cases_name_their_generator():
    for name in os.listdir(CASES):
        if name.endswith(".hex"):
            with open(os.path.join(CASES, name)) as case:
                assert "gen_cases.py" in case.readline(), name


if __name__ == "__main__":
    sys.exit(pytest.main([__file__]))
