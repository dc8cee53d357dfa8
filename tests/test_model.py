# ============================================================================
# test_model.py    unit tests of the Dundeen-CBC reference model
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import gen_check_vectors                                            # noqa: E402
from cbc_model import (                                             # noqa: E402
    CAUSE_BOUNDS, CAUSE_FORMAT, CAUSE_NONE, CAUSE_PARITY, CAUSE_PERM,
    CAUSE_SEAL, CAUSE_TAG, CAUSE_TAGS, OP_CFG, OP_CLOAD, OP_LOAD, OP_STORE,
    PERM_LOAD, PERM_LOAD_CAP, PERM_STORE, PERM_STORE_CAP, REG_ERR_CLEAR,
    REG_FLUSH, REG_TT_BASE, REG_WINDOW, CbcModel, Config, CreditStall,
    check_request, decode_bounds, make_cap, split_address,
)

# ----------------------------------------------------------------------------
# Fixtures
# ----------------------------------------------------------------------------

ALL       = 0xFFFF
REGION    = 0x3
TT_BASE   = 0x3_4000_0000_0000
OPEN      = Config(True, REGION, TT_BASE)
CLOSED    = Config()
GRANULE   = 0x3_0000_1000_0040
LINE      = GRANULE & ~0x3F
OUTSIDE   = 0x5_0000_1000_0040

# IE = 1, E = 36 ({T[2:0], B[2:0]} = {3'o4, 3'o4}), Bbits = 0x3000, Tbits[11:0] = 0.
# Lcarry = 0 and Lmsb = 1 give Tbits[13:12] = 3 + 1 = 0, so T3 = 0 < R = 5 and
# the top takes ct = +1: bounds [3 << 48, 4 << 48), the whole of region 3.
def region_cap(perms=ALL, otype=0x3FFFF):
    return make_cap(perms, 0x004, 0x3004, REGION << 48, ie=1, otype=otype)


# IE = 1, E = 52, mantissas 0: Tbits = 0x1000, so top = 0x1000 << 52 = 2^64.
ROOT = make_cap(ALL, 0x006, 0x0004, 0, ie=1)


def opened(depth=32):
    model = CbcModel(depth)
    assert model.request(OP_CFG, REG_TT_BASE, cap=TT_BASE).cause == CAUSE_NONE
    assert model.request(OP_CFG, REG_WINDOW, cap=REGION).cause == CAUSE_NONE
    return model


def store(model, addr, length=15, stag=0, ident=0x80, cap=None):
    return model.request(OP_STORE, addr, length, ident, stag, 1, cap or region_cap())


def cload(model, addr, ident, cap=None):
    return model.request(OP_CLOAD, addr, 15, ident, 0, 1, cap or region_cap())


def cause(op, addr, length=15, stag=0, cap_tag=1, cap=None, config=OPEN):
    return check_request(op, addr, length, stag, cap_tag, cap or region_cap(), config).cause


# ----------------------------------------------------------------------------
# Capability decode
# ----------------------------------------------------------------------------

# Each row: T field, B field, IE, cursor, base, top, E, cb, ct.
DECODE_CASES = {
    # E = 0. Lcarry = 0 (0x100 >= 0x000), Tbits = 0x1100, a3 = B3 = T3 = 2, R = 1.
    "ie0_plain":      (0x100, 0x1000, 0, 0x1050, 0x1000, 0x1100, 0, 0, 0),
    # B3 = 7, R = 6. Cursor a3 = 0 lies in the next 2^14 region, so cb = -1.
    # Lcarry = 1 gives Tbits[13:12] = 3 + 1 = 0, T3 = 0, ct = 0.
    "ie0_base_down":  (0x100, 0x3800, 0, 0x4010, 0x3800, 0x4100, 0, -1, 0),
    # Same bounds with the cursor a3 = 7 below the wrap: cb = 0, ct = +1.
    "ie0_top_up":     (0x100, 0x3800, 0, 0x3900, 0x3800, 0x4100, 0, 0, 1),
    # B3 = 0 gives R = 7. Cursor a3 = 7 sits below the base region: both +1.
    "ie0_both_up":    (0x200, 0x0100, 0, 0x3F80, 0x4100, 0x4200, 0, 1, 1),
    # B3 = 2, R = 1, T3 = 3. Cursor 0x4000 has a3 = 0 < R: both -1.
    "ie0_both_down":  (0x800, 0x1000, 0, 0x4000, 0x1000, 0x1800, 0, -1, -1),
    # E = 4: Bbits = 0x100, Tbits = 0x100 | (0 + 0 + Lmsb) << 12 = 0x1100.
    "ie1_e4":         (0x100, 0x0104, 1, 0x1000, 0x1000, 0x11000, 4, 0, 0),
    # E = 36, as region_cap.
    "ie1_e36":        (0x004, 0x3004, 1, 3 << 48, 3 << 48, 4 << 48, 36, 0, 1),
    # E = 52: top = 0x1000 << 52.
    "ie1_e52":        (0x006, 0x0004, 1, 0x1234, 0, 1 << 64, 52, 0, 0),
    # E field 63 is clamped to 52, and the mantissas below bit 3 are E.
    "ie1_clamp":      (0x007, 0x0007, 1, 0x1234, 0, 1 << 64, 52, 0, 0),
    # Cursor 0x10 with B3 = 7: cb = -1 wraps the base to 2^64 - 0x100. The raw
    # top is 0, top[64:63] - {0, base[63]} = 0 - 1 = 3 > 1, so bit 64 is set.
    "fixup_to_2_64":  (0x000, 0x3F00, 0, 0x10, (1 << 64) - 0x100, 1 << 64, 0, -1, 0),
    # Cursor 2^64 - 0x10 with B3 = 0: both +1 give base 2^64 + 0x10 (kept as
    # 0x10) and raw top 2^64 + 0x100, whose bit 64 is cleared again.
    "fixup_wrapped":  (0x100, 0x0010, 0, (1 << 64) - 0x10, 0x10, 0x100, 0, 1, 1),
    # E = 50, Bbits = 0x2000, Tbits = 0x3000, a3 = 0 < R = 3: both -1.
    # base65 = 2^64 + 2^63, raw top65 = 2^64 + 3 * 2^62, 3 - 1 = 2 > 1: fixed.
    "fixup_e50":      (0x006, 0x2002, 1, 0x1000, 1 << 63, 3 << 62, 50, -1, -1),
    # The same mantissas at E = 51 give top65 = 3 * 2^63, left alone above E = 50.
    "no_fixup_e51":   (0x006, 0x2003, 1, 0x1000, 0, 3 << 63, 51, -1, -1),
}


@pytest.mark.parametrize("name", DECODE_CASES)
def test_decode(name):
    t, b, ie, cursor, base, top, exponent, cb, ct = DECODE_CASES[name]
    bounds = decode_bounds(make_cap(ALL, t, b, cursor, ie))
    assert (bounds.base, bounds.top) == (base, top)
    assert bounds.exponent == exponent
    assert (bounds.base_correction, bounds.top_correction) == (cb, ct)


def test_decode_ignores_request_address():
    cap = make_cap(ALL, 0x100, 0x1000, 0x1050)
    assert check_request(OP_LOAD, 0x1000, 0, 0, 1, cap, CLOSED).cause == CAUSE_NONE
    assert check_request(OP_LOAD, 0x5000, 0, 0, 1, cap, CLOSED).cause == CAUSE_BOUNDS


# ----------------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------------

def test_pass():
    assert cause(OP_LOAD, GRANULE) == CAUSE_NONE
    assert cause(OP_CLOAD, GRANULE) == CAUSE_NONE
    assert cause(OP_STORE, GRANULE, stag=0x1) == CAUSE_NONE
    assert cause(OP_LOAD, OUTSIDE, cap=ROOT, config=CLOSED) == CAUSE_NONE


def test_tag():
    assert cause(OP_LOAD, GRANULE, cap_tag=0) == CAUSE_TAG


@pytest.mark.parametrize("otype", [0, 1, 0x3FFFE, 0x20000])
def test_seal(otype):
    assert cause(OP_LOAD, GRANULE, cap=region_cap(otype=otype)) == CAUSE_SEAL


@pytest.mark.parametrize("op, missing", [
    (OP_LOAD,  PERM_LOAD),
    (OP_CLOAD, PERM_LOAD),
    (OP_CLOAD, PERM_LOAD_CAP),
    (OP_STORE, PERM_STORE),
])
def test_perm(op, missing):
    assert cause(op, GRANULE, cap=region_cap(ALL & ~(1 << missing))) == CAUSE_PERM


def test_perm_exact_bits_pass():
    assert cause(OP_LOAD, GRANULE, cap=region_cap(1 << PERM_LOAD)) == CAUSE_NONE
    assert cause(OP_CLOAD, GRANULE, cap=region_cap(1 << PERM_LOAD | 1 << PERM_LOAD_CAP)) == CAUSE_NONE
    assert cause(OP_STORE, GRANULE, cap=region_cap(1 << PERM_STORE)) == CAUSE_NONE


def test_bounds_edges():
    # bounds [0x1000, 0x1100) from the ie0_plain case
    cap = make_cap(ALL, 0x100, 0x1000, 0x1050)
    assert cause(OP_LOAD, 0x1000, 0, cap=cap, config=CLOSED) == CAUSE_NONE
    assert cause(OP_LOAD, 0x0FFF, 0, cap=cap, config=CLOSED) == CAUSE_BOUNDS
    assert cause(OP_LOAD, 0x10C0, 63, cap=cap, config=CLOSED) == CAUSE_NONE
    assert cause(OP_LOAD, 0x1100, 0, cap=cap, config=CLOSED) == CAUSE_BOUNDS

    # T = 0x0F8 moves the top off a line boundary: [0x1000, 0x10F8)
    cap = make_cap(ALL, 0x0F8, 0x1000, 0x1050)
    assert cause(OP_LOAD, 0x10E8, 15, cap=cap, config=CLOSED) == CAUSE_NONE
    assert cause(OP_LOAD, 0x10E9, 15, cap=cap, config=CLOSED) == CAUSE_BOUNDS


def test_bounds_top_2_64():
    assert cause(OP_LOAD, (1 << 52) - 64, 63, cap=ROOT, config=CLOSED) == CAUSE_NONE


@pytest.mark.parametrize("op, addr, length", [
    (4,        GRANULE,        15),
    (7,        GRANULE,        15),
    (OP_LOAD,  LINE | 0x30,    16),
    (OP_STORE, LINE | 0x01,    63),
    (OP_CLOAD, GRANULE | 0x8,  15),
    (OP_CLOAD, GRANULE,        14),
    (OP_CLOAD, GRANULE,        31),
    (OP_CFG,   GRANULE,        15),
])
def test_format(op, addr, length):
    assert cause(op, addr, length) == CAUSE_FORMAT


def test_format_edges_pass():
    assert cause(OP_LOAD, LINE | 0x30, 15) == CAUSE_NONE
    assert cause(OP_CLOAD, LINE | 0x30) == CAUSE_NONE


@pytest.mark.parametrize("addr, length, stag, cap, config", [
    (LINE | 0x01, 14, 0x1, None,                             OPEN),
    (LINE | 0x00, 14, 0x1, None,                             OPEN),
    (LINE | 0x00, 31, 0x4, None,                             OPEN),
    (LINE | 0x08, 31, 0x1, None,                             OPEN),
    (LINE | 0x00, 15, 0x1, region_cap(ALL & ~(1 << PERM_STORE_CAP)), OPEN),
    (LINE | 0x00, 15, 0x1, None,                             CLOSED),
    (OUTSIDE & ~0x3F, 15, 0x1, ROOT,                         OPEN),
])
def test_tags_store_flag(addr, length, stag, cap, config):
    assert cause(OP_STORE, addr, length, stag, cap=cap, config=config) == CAUSE_TAGS


def test_tags_store_flag_allowed():
    assert cause(OP_STORE, LINE, 63, 0xF) == CAUSE_NONE
    assert cause(OP_STORE, LINE | 0x08, 31, 0x1 << 1) == CAUSE_NONE


def test_tags_ignored_on_loads():
    assert cause(OP_LOAD, GRANULE, stag=0xF) == CAUSE_NONE
    assert cause(OP_CLOAD, GRANULE, stag=0xF) == CAUSE_NONE


@pytest.mark.parametrize("addr, expected", [
    (TT_BASE,                      CAUSE_TAGS),
    (TT_BASE + (1 << 41) - 64,     CAUSE_TAGS),
    (TT_BASE - 64,                 CAUSE_NONE),
    (TT_BASE + (1 << 41),          CAUSE_NONE),
])
@pytest.mark.parametrize("op", [OP_LOAD, OP_CLOAD, OP_STORE])
def test_tags_table_overlap(op, addr, expected):
    assert cause(op, addr) == expected
    assert cause(op, addr, config=CLOSED) == CAUSE_NONE


# ----------------------------------------------------------------------------
# Priority
# ----------------------------------------------------------------------------

PRIORITY = [CAUSE_FORMAT, CAUSE_TAG, CAUSE_SEAL, CAUSE_PERM, CAUSE_BOUNDS, CAUSE_TAGS]


def faulty_store(faults):
    addr   = TT_BASE | 0x40
    length = 15
    if CAUSE_FORMAT in faults:
        addr |= 0x38
    cap_tag = 0 if CAUSE_TAG in faults else 1
    otype   = 0 if CAUSE_SEAL in faults else 0x3FFFF
    perms   = ALL & ~(1 << PERM_STORE) if CAUSE_PERM in faults else ALL
    cursor  = 0x1050 if CAUSE_BOUNDS in faults else TT_BASE
    t, b    = (0x100, 0x1000) if CAUSE_BOUNDS in faults else (0x006, 0x0004)
    ie      = 0 if CAUSE_BOUNDS in faults else 1
    cap     = make_cap(perms, t, b, cursor, ie, otype)
    config  = OPEN if CAUSE_TAGS in faults else Config(True, REGION, 0x7_0000_0000_0000)
    return check_request(OP_STORE, addr, length, 0, cap_tag, cap, config).cause


@pytest.mark.parametrize("first", range(len(PRIORITY)))
def test_priority(first):
    assert faulty_store(PRIORITY[first:]) == PRIORITY[first]
    assert faulty_store(PRIORITY[first:first + 1]) == PRIORITY[first]


def test_parity_below_lane_causes():
    model = opened()
    model.corrupt_directory(*split_address(GRANULE)[:2])
    assert store(model, GRANULE, cap=region_cap(0)).cause == CAUSE_PERM
    assert store(model, GRANULE).cause == CAUSE_PARITY


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

def test_window_needs_both_registers():
    model = CbcModel()
    model.table[0x3_4000_0020_0000] = 0x10
    assert model.request(OP_CFG, REG_TT_BASE, cap=TT_BASE).cause == CAUSE_NONE
    assert not model.window_open
    assert cload(model, GRANULE, 1).cause == CAUSE_NONE
    assert model.respond(1) == 0
    assert store(model, GRANULE, stag=0x1).cause == CAUSE_TAGS
    assert model.request(OP_CFG, REG_WINDOW, cap=REGION).cause == CAUSE_NONE
    assert cload(model, GRANULE, 2).cause == CAUSE_NONE
    assert model.respond(2) == 1

    model = CbcModel()
    assert model.request(OP_CFG, REG_WINDOW, cap=REGION).cause == CAUSE_NONE
    assert not model.window_open
    assert store(model, GRANULE, stag=0x1).cause == CAUSE_TAGS


def test_config_refusals():
    model = opened()
    assert model.request(OP_CFG, REG_TT_BASE, cap=0).cause == CAUSE_FORMAT
    assert model.request(OP_CFG, REG_WINDOW, cap=5).cause == CAUSE_FORMAT
    assert model.request(OP_CFG, 0x04).cause == CAUSE_FORMAT
    assert model.request(OP_CFG, REG_FLUSH, port=1).cause == CAUSE_FORMAT
    assert model.config == OPEN
    model.core_reset()
    assert model.request(OP_CFG, REG_TT_BASE, cap=TT_BASE | 0xFFF).cause == CAUSE_NONE
    assert model.tt_base == TT_BASE


def test_flush_writes_back_tag_word():
    model = opened()
    assert store(model, GRANULE, stag=0x1).cause == CAUSE_NONE
    assert store(model, GRANULE | 0x800, stag=0x1).cause == CAUSE_NONE
    assert model.table == {}
    assert model.request(OP_CFG, REG_FLUSH).cause == CAUSE_NONE

    # addr[47:10] is 0x40000 and 0x40002 (bank 2), the word address is
    # TT_BASE + addr[47:10] * 8, and both stores set granule bit 4
    assert model.table == {0x3_4000_0020_0000: 0x10, 0x3_4000_0020_0010: 0x10}


def test_flush_skips_undetected_parity_error():
    # The walker finds the error itself: the set is poisoned, err_parity is set,
    # and its dirty word is neither written back nor invalidated
    model = opened()
    assert store(model, GRANULE, stag=0x1).cause == CAUSE_NONE
    model.corrupt_directory(*split_address(GRANULE)[:2])
    assert not model.err_parity
    assert model.request(OP_CFG, REG_FLUSH).cause == CAUSE_NONE
    assert model.err_parity
    assert model.table == {}
    assert store(model, GRANULE).cause == CAUSE_PARITY


# ----------------------------------------------------------------------------
# Tag state and tracker
# ----------------------------------------------------------------------------

def test_tagged_store_then_cload():
    model = opened()
    store(model, GRANULE, stag=0x1)
    cload(model, GRANULE, 1)
    cload(model, GRANULE + 16, 2)
    assert model.respond(1) == 1
    assert model.respond(2) == 0


def test_clear_after_cload_wins():
    # O3: the CLOAD leaves with tag 1, a clearing store follows, the load completes late
    model = opened()
    store(model, GRANULE, stag=0x1)
    cload(model, GRANULE, 1)
    store(model, GRANULE)
    assert model.respond(1) == 0
    assert model.granule_tag(GRANULE) == 0


def test_line_store_clears_every_granule():
    # O5: a 64-byte store clears entries of granules other than its first
    model = opened()
    store(model, LINE, 63, stag=0xF)
    for granule in range(4):
        cload(model, LINE + 16 * granule, granule)
    store(model, LINE, 63)
    assert [model.respond(granule) for granule in range(4)] == [0, 0, 0, 0]


def test_mixed_store_tag_mask():
    # O5: granules written with a flag keep their entry, the others clear
    model = opened()
    store(model, LINE, 63, stag=0xF)
    for granule in range(4):
        cload(model, LINE + 16 * granule, granule)
    store(model, LINE, 63, stag=0x9)
    assert [model.respond(granule) for granule in range(4)] == [1, 0, 0, 1]


def test_partial_store_clears_touched_granule():
    model = opened()
    store(model, LINE, 63, stag=0xF)
    cload(model, LINE + 16, 1)
    cload(model, LINE + 32, 2)
    store(model, LINE | 0x1F, 0)
    assert model.respond(1) == 0
    assert model.respond(2) == 1


def test_poisoned_store_does_not_clear():
    model = opened()
    store(model, GRANULE, stag=0x1)
    cload(model, GRANULE, 1)
    assert store(model, GRANULE, cap=region_cap(0)).cause == CAUSE_PERM
    assert model.respond(1) == 1


def test_store_after_mbist_clears_old_entry():
    # L3: the window closes under an in-flight CLOAD, and a plain store still clears it
    model = opened()
    store(model, GRANULE, 31, stag=0x3)
    cload(model, GRANULE, 1)
    cload(model, GRANULE + 16, 2)
    model.mbist()
    assert not model.window_open
    assert store(model, GRANULE).cause == CAUSE_NONE
    assert model.respond(1) == 0
    assert model.respond(2) == 1


def test_cload_outside_window():
    model = opened()
    assert model.request(OP_CLOAD, OUTSIDE, 15, 1, 0, 1, ROOT).cause == CAUSE_NONE
    assert model.credits == 32
    assert model.respond(1) == 0


def test_clean_line_cleared_then_evicted():
    # O1: a clear on a clean word must reach the table when the word is evicted
    model = opened()
    model.table[0x3_4000_0020_0000] = 0x10
    cload(model, GRANULE, 1)
    assert model.respond(1) == 1
    store(model, GRANULE)
    cload(model, GRANULE + (1 << 19), 2)
    cload(model, GRANULE + (2 << 19), 3)
    assert model.table[0x3_4000_0020_0000] == 0
    cload(model, GRANULE, 4)
    assert model.respond(4) == 0


def test_reset_loses_unwritten_tags():
    # L1: dirty tag words are lost, written-back ones stay in the table
    model = opened()
    store(model, GRANULE, stag=0x1)
    model.request(OP_CFG, REG_FLUSH)
    store(model, GRANULE + 16, stag=0x2)
    model.core_reset()
    assert cload(model, GRANULE, 1).cause == CAUSE_NONE
    assert model.respond(1) == 0
    model.request(OP_CFG, REG_TT_BASE, cap=TT_BASE)
    model.request(OP_CFG, REG_WINDOW, cap=REGION)
    cload(model, GRANULE, 2)
    cload(model, GRANULE + 16, 3)
    assert (model.respond(2), model.respond(3)) == (1, 0)


def test_reset_forgets_loads_and_credits():
    # L2: responses from before a reset return tag 0 and no credit
    model = opened()
    store(model, LINE, 63, stag=0xF)
    for ident in range(20):
        cload(model, LINE + 16 * (ident % 4), ident)
    assert model.credits == 12
    model.core_reset()
    assert [model.respond(ident) for ident in range(20)] == [0] * 20
    assert model.credits == 32


def test_credit_stall_and_return():
    model = opened(depth=16)
    for ident in range(16):
        cload(model, GRANULE, ident)
    with pytest.raises(CreditStall):
        cload(model, GRANULE, 16)
    assert cload(model, GRANULE | 0x8, 16).cause == CAUSE_FORMAT
    assert model.respond(0) == 0
    assert model.respond(0x77) == 0
    assert model.credits == 1
    cload(model, GRANULE, 16)
    assert model.credits == 0


def test_parity_poisoned_cload():
    # A CLOAD poisoned at the bank returns its credit, makes no entry, and the set stays poisoned
    model = opened()
    bank, index, _ = split_address(GRANULE)
    store(model, GRANULE, stag=0x1)
    model.corrupt_directory(bank, index)
    assert cload(model, GRANULE, 1).cause == CAUSE_PARITY
    assert model.credits == 32
    assert model.respond(1) == 0
    assert model.err_parity

    model.request(OP_CFG, REG_ERR_CLEAR)
    assert not model.err_parity
    assert cload(model, GRANULE + (1 << 19), 2).cause == CAUSE_PARITY
    assert cload(model, GRANULE + (1 << 12), 3).cause == CAUSE_NONE
    assert model.request(OP_LOAD, GRANULE, 15, 4, 0, 1, region_cap()).cause == CAUSE_NONE
    assert not model.err_parity

    model.core_reset()
    model.request(OP_CFG, REG_TT_BASE, cap=TT_BASE)
    model.request(OP_CFG, REG_WINDOW, cap=REGION)
    assert cload(model, GRANULE, 5).cause == CAUSE_NONE


def test_parity_set_skipped_by_flush():
    model = opened()
    bank, index, _ = split_address(GRANULE)
    store(model, GRANULE, stag=0x1)
    store(model, GRANULE + (1 << 12), stag=0x1)
    model.corrupt_directory(bank, index)
    assert store(model, GRANULE).cause == CAUSE_PARITY
    model.request(OP_CFG, REG_FLUSH)
    assert model.table == {0x3_4000_0020_0020: 0x10}


# ----------------------------------------------------------------------------
# Check vectors
# ----------------------------------------------------------------------------

def test_check_vectors_current():
    path = Path(__file__).resolve().parent / "cases" / "check_vectors.hex"
    assert path.read_text().splitlines() == gen_check_vectors.vector_lines()
