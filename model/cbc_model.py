# ============================================================================
# cbc_model.py    transaction-level reference model of Dundeen-CBC
# ============================================================================

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Encodings
# ----------------------------------------------------------------------------

OP_LOAD  = 0
OP_CLOAD = 1
OP_STORE = 2
OP_CFG   = 3

CAUSE_NONE   = 0
CAUSE_TAG    = 1
CAUSE_SEAL   = 2
CAUSE_PERM   = 3
CAUSE_BOUNDS = 4
CAUSE_FORMAT = 5
CAUSE_TAGS   = 6
CAUSE_PARITY = 7

CAUSE_NAMES = {
    CAUSE_NONE:   "NONE",
    CAUSE_TAG:    "TAG",
    CAUSE_SEAL:   "SEAL",
    CAUSE_PERM:   "PERM",
    CAUSE_BOUNDS: "BOUNDS",
    CAUSE_FORMAT: "FORMAT",
    CAUSE_TAGS:   "TAGS",
    CAUSE_PARITY: "PARITY",
}

# Lane causes, highest priority first. PARITY is found later, at the bank.
LANE_PRIORITY = (CAUSE_FORMAT, CAUSE_TAG, CAUSE_SEAL, CAUSE_PERM, CAUSE_BOUNDS, CAUSE_TAGS)

PERM_LOAD      = 2
PERM_STORE     = 3
PERM_LOAD_CAP  = 4
PERM_STORE_CAP = 5

REG_TT_BASE   = 0x00
REG_WINDOW    = 0x01
REG_FLUSH     = 0x02
REG_ERR_CLEAR = 0x03

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

TRACKER_DEPTH = 32
BANKS         = 4
SETS          = 128
WAYS          = 2
UNSEALED      = 0x3FFFF
MANTISSA      = 14
CAP_MAX_E     = 52
TABLE_PAGES   = 1 << 29

MASK52 = (1 << 52) - 1
MASK64 = (1 << 64) - 1
MASK65 = (1 << 65) - 1


class CreditStall(Exception):
    pass


class Undefined(Exception):
    pass


# ----------------------------------------------------------------------------
# Capability decode
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Bounds:
    base:            int
    top:             int
    exponent:        int
    base_correction: int
    top_correction:  int


def decode_bounds(cap):
    address    = cap & MASK64
    internal   = (cap >> 90) & 1
    top_field  = (cap >> 78) & 0xFFF
    base_field = (cap >> 64) & 0x3FFF

    # exponent and mantissas
    if internal:
        exponent   = min(((top_field & 0x7) << 3) | (base_field & 0x7), CAP_MAX_E)
        top_bits   = top_field & 0xFF8
        base_bits  = base_field & 0x3FF8
        length_msb = 1
    else:
        exponent   = 0
        top_bits   = top_field
        base_bits  = base_field
        length_msb = 0

    # top bits 13:12
    carry = int(top_bits < (base_bits & 0xFFF))
    top_bits |= (((base_bits >> 12) + carry + length_msb) & 0x3) << 12

    # region corrections
    a3 = (address >> (exponent + 11)) & 0x7
    b3 = base_bits >> 11
    t3 = top_bits >> 11
    r3 = (b3 - 1) & 0x7
    base_correction = int(b3 < r3) - int(a3 < r3)
    top_correction  = int(t3 < r3) - int(a3 < r3)

    # 65-bit bounds
    shift = exponent + MANTISSA
    a_top = address >> shift
    base  = (((a_top + base_correction) << shift) | (base_bits << exponent)) & MASK65
    top   = (((a_top + top_correction) << shift) | (top_bits << exponent)) & MASK65

    # A correction can leave the top 2^64 away from the base. Bit 64 is
    # inverted back when the top two bits sit more than one above the base.
    if exponent < CAP_MAX_E - 1 and ((top >> 63) - ((base >> 63) & 1)) & 0x3 > 1:
        top ^= 1 << 64

    return Bounds(base & MASK64, top, exponent, base_correction, top_correction)


def cap_fields(cap):
    return {
        "perms":   (cap >> 112) & 0xFFFF,
        "otype":   (cap >> 91) & 0x3FFFF,
        "ie":      (cap >> 90) & 1,
        "t":       (cap >> 78) & 0xFFF,
        "b":       (cap >> 64) & 0x3FFF,
        "address": cap & MASK64,
    }


def make_cap(perms, t, b, address, ie=0, otype=UNSEALED):
    return ((perms & 0xFFFF) << 112
            | (otype & 0x3FFFF) << 91
            | (ie & 1) << 90
            | (t & 0xFFF) << 78
            | (b & 0x3FFF) << 64
            | (address & MASK64))


# ----------------------------------------------------------------------------
# Request check
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    window_open: bool = False
    region:      int  = 0
    tt_base:     int  = 0


@dataclass(frozen=True)
class Verdict:
    op:         int
    cause:      int
    in_window:  bool
    write_mask: int
    stag:       int

    @property
    def poison(self):
        return self.cause != CAUSE_NONE

    @property
    def lookup(self):
        return not self.poison and self.in_window and self.op in (OP_CLOAD, OP_STORE)

    @property
    def clear_mask(self):
        return self.write_mask & ~self.stag & 0xF


def granule_masks(offset, last):
    written = 0
    whole   = 0
    for granule in range(4):
        low  = 16 * granule
        high = low + 15
        if offset <= high and last >= low:
            written |= 1 << granule
        if offset <= low and last >= high:
            whole |= 1 << granule
    return written, whole


def overlaps_table(addr, tt_base):
    return ((addr >> 12) - (tt_base >> 12)) % (1 << 40) < TABLE_PAGES


def check_request(op, addr, length, stag, cap_tag, cap, config):
    offset    = addr & 0x3F
    last      = offset + length
    perms     = (cap >> 112) & 0xFFFF
    in_window = config.window_open and (addr >> 48) & 0xF == config.region
    access    = op in (OP_LOAD, OP_CLOAD, OP_STORE)
    failing   = set()

    # format
    if not access or last > 63:
        failing.add(CAUSE_FORMAT)
    if op == OP_CLOAD and (length != 15 or addr & 0xF):
        failing.add(CAUSE_FORMAT)

    # capability
    if not cap_tag:
        failing.add(CAUSE_TAG)
    if (cap >> 91) & 0x3FFFF != UNSEALED:
        failing.add(CAUSE_SEAL)
    needed = {
        OP_LOAD:  1 << PERM_LOAD,
        OP_CLOAD: 1 << PERM_LOAD | 1 << PERM_LOAD_CAP,
        OP_STORE: 1 << PERM_STORE,
    }.get(op, 0)
    if perms & needed != needed:
        failing.add(CAUSE_PERM)
    bounds = decode_bounds(cap)
    if not (bounds.base <= addr and addr + length + 1 <= bounds.top):
        failing.add(CAUSE_BOUNDS)

    # store-tag flags and tag table
    written, whole = granule_masks(offset, last) if op == OP_STORE else (0, 0)
    allowed = 0
    if op == OP_STORE and in_window and perms >> PERM_STORE_CAP & 1:
        allowed = whole
    if op == OP_STORE and stag & ~allowed & 0xF:
        failing.add(CAUSE_TAGS)
    if access and config.window_open and overlaps_table(addr, config.tt_base):
        failing.add(CAUSE_TAGS)

    cause = next((c for c in LANE_PRIORITY if c in failing), CAUSE_NONE)
    kept  = stag & 0xF if op == OP_STORE and cause == CAUSE_NONE else 0
    return Verdict(op, cause, bool(in_window), written, kept)


# ----------------------------------------------------------------------------
# Tag state
# ----------------------------------------------------------------------------

@dataclass
class Way:
    tag:   int
    word:  int
    dirty: bool = False


@dataclass
class Entry:
    line:    int
    granule: int
    tag:     int


@dataclass(frozen=True)
class Completion:
    bank:   int
    op:     int
    addr:   int
    length: int
    ident:  int
    cause:  int

    @property
    def poison(self):
        return self.cause != CAUSE_NONE


def split_address(addr):
    return (addr >> 10) & 0x3, (addr >> 12) & 0x7F, (addr >> 19) & 0x1FFFFFFF


class CbcModel:
    """Requests are applied in the order in which they leave their banks.

    The tag table lives in ``table`` (tag word byte address to 64-bit word)
    and survives a core reset. ``tt_log`` records the fills and writebacks.
    """

    def __init__(self, tracker_depth=TRACKER_DEPTH):
        self.tracker_depth = tracker_depth
        self.table  = {}
        self.tt_log = []
        self.core_reset()

    # ------------------------------------------------------------------------
    # Resets and configuration
    # ------------------------------------------------------------------------

    def core_reset(self):
        self._close()
        self.err_parity = False
        self.entries    = {}
        self.credits    = self.tracker_depth

    def mbist(self):
        self._flush()
        self._close()

    def _close(self):
        self.tt_base       = None
        self.region        = None
        self.directory     = [[[None] * WAYS for _ in range(SETS)] for _ in range(BANKS)]
        self.lru           = [[0] * SETS for _ in range(BANKS)]
        self.corrupt       = set()
        self.poisoned_sets = set()

    @property
    def window_open(self):
        return self.tt_base is not None and self.region is not None

    @property
    def config(self):
        if not self.window_open:
            return Config()
        return Config(True, self.region, self.tt_base)

    def _configure(self, register, value):
        if register == REG_TT_BASE:
            if self.tt_base is not None:
                return CAUSE_FORMAT
            self._flush()
            self.tt_base = value & MASK52 & ~0xFFF
        elif register == REG_WINDOW:
            if self.region is not None:
                return CAUSE_FORMAT
            self._flush()
            self.region = value & 0xF
        elif register == REG_FLUSH:
            self._flush()
        elif register == REG_ERR_CLEAR:
            self.err_parity = False
        else:
            return CAUSE_FORMAT
        return CAUSE_NONE

    # ------------------------------------------------------------------------
    # Requests and responses
    # ------------------------------------------------------------------------

    def request(self, op, addr, length=0, ident=0, stag=0, cap_tag=1, cap=0, port=0):
        bank = (addr >> 10) & 0x3

        if op == OP_CFG and port == 0:
            cause = self._configure(addr & 0xFF, cap & MASK64)
            return Completion(bank, op, addr, length, ident, cause)

        verdict = check_request(op, addr, length, stag, cap_tag, cap, self.config)
        cause   = verdict.cause

        # credit at stage C
        credited = verdict.lookup and op == OP_CLOAD
        if credited:
            if self.credits == 0:
                raise CreditStall(f"no tracker credit for CLOAD {ident:#x}")
            self.credits -= 1

        # bank lookup
        if verdict.lookup:
            cause = self._parity(addr)
        if verdict.lookup and cause == CAUSE_NONE:
            way = self._find_word(addr)
            bit = (addr >> 4) & 0x3F
            if op == OP_CLOAD:
                self._allocate(ident, addr, (way.word >> bit) & 1)
            else:
                for granule in range(4):
                    if verdict.write_mask >> granule & 1:
                        position = (bit & ~0x3) | granule
                        value    = verdict.stag >> granule & 1
                        way.word = way.word & ~(1 << position) | value << position
                way.dirty = True
        if credited and cause != CAUSE_NONE:
            self.credits += 1

        # tracker clear
        if op == OP_STORE and cause == CAUSE_NONE:
            for entry in self.entries.values():
                if entry.line == addr >> 6 and verdict.clear_mask >> entry.granule & 1:
                    entry.tag = 0

        return Completion(bank, op, addr, length, ident, cause)

    def respond(self, ident):
        entry = self.entries.pop(ident, None)
        if entry is None:
            return 0
        self.credits += 1
        return entry.tag

    def _allocate(self, ident, addr, word_bit):
        if ident in self.entries:
            raise Undefined(f"CLOAD id {ident:#x} already in flight")
        entry = Entry(addr >> 6, (addr >> 4) & 0x3, 1)
        self.entries[ident] = entry
        entry.tag &= word_bit

    # ------------------------------------------------------------------------
    # Directory and tag words
    # ------------------------------------------------------------------------

    def corrupt_directory(self, bank, index):
        self.corrupt.add((bank, index))

    def _parity(self, addr):
        bank, index, _ = split_address(addr)
        if (bank, index) in self.corrupt:
            self.corrupt.discard((bank, index))
            self.poisoned_sets.add((bank, index))
            self.err_parity = True
        if (bank, index) in self.poisoned_sets:
            return CAUSE_PARITY
        return CAUSE_NONE

    def word_address(self, bank, index, tag):
        block = tag << 9 | index << 2 | bank
        return (self.tt_base + (block << 3)) & MASK52

    def _find_word(self, addr):
        bank, index, tag = split_address(addr)
        ways = self.directory[bank][index]
        number = next((n for n, w in enumerate(ways) if w is not None and w.tag == tag), None)

        # miss: victim, writeback, fill
        if number is None:
            empty  = [n for n, w in enumerate(ways) if w is None]
            number = empty[0] if empty else self.lru[bank][index]
            victim = ways[number]
            if victim is not None and victim.dirty:
                self._write_back(bank, index, victim)
            address = self.word_address(bank, index, tag)
            word    = self.table.get(address, 0)
            self.tt_log.append(("fill", address, word))
            ways[number] = Way(tag, word)

        self.lru[bank][index] = 1 - number
        return ways[number]

    def _write_back(self, bank, index, way):
        address = self.word_address(bank, index, way.tag)
        self.table[address] = way.word
        self.tt_log.append(("write", address, way.word))
        way.dirty = False

    def _flush(self):
        # The walker checks each row's parity as a lookup does, so an error that
        # no lookup has found yet poisons its set here and is neither written back
        # nor invalidated.
        if self.corrupt:
            self.poisoned_sets |= self.corrupt
            self.corrupt.clear()
            self.err_parity = True
        for bank in range(BANKS):
            for index in range(SETS):
                if (bank, index) in self.poisoned_sets:
                    continue
                ways = self.directory[bank][index]
                for number, way in enumerate(ways):
                    if way is not None and way.dirty:
                        self._write_back(bank, index, way)
                    ways[number] = None

    def granule_tag(self, addr):
        """Tag that a CLOAD of addr would read now, with the window open."""
        bank, index, tag = split_address(addr)
        bit = (addr >> 4) & 0x3F
        for way in self.directory[bank][index]:
            if way is not None and way.tag == tag:
                return (way.word >> bit) & 1
        return (self.table.get(self.word_address(bank, index, tag), 0) >> bit) & 1
