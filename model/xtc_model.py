# ============================================================================
# xtc_model.py : word-level reference model of the canceller
# ============================================================================
"""Bit-exact word-level model of the lane datapath, crossbar and LMS engine."""

from collections import namedtuple

# ============================================================================
# Design constants
# ============================================================================
LANES = 8
SAMPLES = 48
SOFT_W = 8
TAPS = 3
COEF_W = 6
SLOTS = 2
EB_DEPTH = 8
SNAP_DEPTH = 128

COEF_MIN = -(1 << (COEF_W - 1))
COEF_MAX = (1 << (COEF_W - 1)) - 1
SOFT_MIN = -(1 << (SOFT_W - 1))
SOFT_MAX = (1 << (SOFT_W - 1)) - 1
ERR_BITS = SAMPLES // 2
TAP_OFFSETS = tuple(tap - 1 for tap in range(TAPS))

LEVELS_RESET = 0x6020
LEVEL_OF_CODE = (+1, +3, -1, -3)

# one lane word as it leaves the elastic buffer
LaneWord = namedtuple("LaneWord", "soft dec valid")

# one aggressor word as a slot delivers it
SlotWord = namedtuple("SlotWord", "dec valid")

# one lane's snapshot entry
SnapEntry = namedtuple("SnapEntry", "dec valid err")

INVALID_SLOT = SlotWord(0, 0)
INVALID_LANE = LaneWord(0, 0, 0)


# ============================================================================
# Bit fields
# ============================================================================
def field(word, index, width):
    return (word >> (index * width)) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (index * width)
    return word


def soft_samples(soft):
    return [signed(field(soft, index, SOFT_W), SOFT_W) for index in range(SAMPLES)]


def decision_codes(dec):
    return [field(dec, index, 2) for index in range(SAMPLES)]


def saturate(value, low, high):
    return max(low, min(high, value))


# ============================================================================
# Decision coding and levels
# ============================================================================
def level(code):
    return LEVEL_OF_CODE[code & 3]


def level_magnitudes(levels):
    inner = levels & 0x7F
    outer = (levels >> 8) & 0x7F
    return inner, outer


def level_value(code, levels):
    inner, outer = level_magnitudes(levels)
    magnitude = outer if code & 1 else inner
    return -magnitude if code & 2 else magnitude


def decision_sign(code):
    return (code >> 1) & 1


# ============================================================================
# Lane FIR and error slicer
# ============================================================================
def crosstalk(slot_prev, slot_word, slot_next, coef):
    """Sum of c(s,t) * L(d) over valid aggressor words, one value per sample."""
    words = [(slot_prev[s], slot_word[s], slot_next[s]) for s in range(SLOTS)]
    codes = [[decision_codes(w.dec) for w in words[s]] for s in range(SLOTS)]
    sums = []
    for i in range(SAMPLES):
        total = 0
        for s in range(SLOTS):
            for t, k in enumerate(TAP_OFFSETS):
                j = i - k
                if j < 0:
                    which, j = 0, j + SAMPLES
                elif j >= SAMPLES:
                    which, j = 2, j - SAMPLES
                else:
                    which = 1
                if words[s][which].valid:
                    total += coef[s][t] * level(codes[s][which][j])
        sums.append(total)
    return sums


def fir_word(own, slot_prev, slot_word, slot_next, coef, levels):
    """Return (det, err) of one victim word.

    own is the victim's LaneWord n. slot_prev, slot_word and slot_next hold one
    SlotWord per slot for words n-1, n and n+1. coef[s][t] are signed integers.
    """
    if not own.valid:
        return 0, 0

    soft = soft_samples(own.soft)
    subtract = crosstalk(slot_prev, slot_word, slot_next, coef)
    det = [saturate(x - c, SOFT_MIN, SOFT_MAX) for x, c in zip(soft, subtract)]

    own_codes = decision_codes(own.dec)
    err = 0
    for i in range(0, SAMPLES, 2):
        if det[i] < level_value(own_codes[i], levels):
            err |= 1 << (i // 2)

    return pack(det, SOFT_W), err


def fir_stream(own_words, slot_words, coef, levels, cyclic=False):
    """Run the FIR over a word stream of one victim.

    slot_words[n] holds one SlotWord per slot. With cyclic=False the words
    before the first and after the last are invalid, as after a reset.
    """
    count = len(own_words)
    results = []
    for n in range(count):
        if cyclic:
            prev = slot_words[(n - 1) % count]
            nxt = slot_words[(n + 1) % count]
        else:
            prev = slot_words[n - 1] if n > 0 else [INVALID_SLOT] * SLOTS
            nxt = slot_words[n + 1] if n + 1 < count else [INVALID_SLOT] * SLOTS
        results.append(fir_word(own_words[n], prev, slot_words[n], nxt, coef, levels))
    return results


# ============================================================================
# Crossbar and select register
# ============================================================================
def select_fields(sel, slot):
    shift = 8 * slot
    return (sel >> shift) & 7, (sel >> (shift + 3)) & 1


def slot_legal(victim, sel, slot):
    source, enable = select_fields(sel, slot)
    return bool(enable) and source != victim


def crossbar(victim, sel, lane_out):
    """Slot words of one victim for one cycle; lane_out[N] is lane N's LaneWord."""
    slots = []
    for s in range(SLOTS):
        source, _ = select_fields(sel, s)
        if not slot_legal(victim, sel, s) or not lane_out[source].valid:
            slots.append(INVALID_SLOT)
        else:
            slots.append(SlotWord(lane_out[source].dec, 1))
    return slots


def lane_output(soft, dec, held):
    """Word a lane sends on: zero and invalid while its own reset holds it."""
    if held:
        return INVALID_LANE
    return LaneWord(soft, dec, 1)


def top_stream(lane_words, held, sels, coefs, levels, cyclic=True):
    """Every lane's (det, err) for a stream of word-aligned lane words.

    lane_words[n][N] = (soft, dec); held[N] true for a lane held in reset;
    sels[N] is SEL_N; coefs[N][s][t]; levels is the LEVELS register.
    """
    outputs = [[lane_output(soft, dec, held[lane]) for lane, (soft, dec) in enumerate(word)]
               for word in lane_words]
    results = []
    for victim in range(LANES):
        own = [word[victim] for word in outputs]
        slots = [crossbar(victim, sels[victim], word) for word in outputs]
        results.append(fir_stream(own, slots, coefs[victim], levels, cyclic))
    return [[results[lane][n] for lane in range(LANES)] for n in range(len(lane_words))]


# ============================================================================
# Snapshot words
# ============================================================================
def snapshot_words(dec, valid, err):
    """(u_sram_N_0, u_sram_N_1) data of one lane and one address."""
    low = dec & ((1 << 64) - 1)
    high = (dec >> 64) | (err << 32) | ((valid & 1) << 56)
    return low, high


def snapshot_entry(low, high):
    dec = low | ((high & 0xFFFFFFFF) << 64)
    err = (high >> 32) & ((1 << ERR_BITS) - 1)
    valid = (high >> 56) & 1
    return SnapEntry(dec, valid, err)


def snapshot_from_stream(lane_words, held, results):
    """snap[a][N] for a stream whose first word is written to address 0."""
    snap = []
    for n, word in enumerate(lane_words):
        entries = []
        for lane, (soft, dec) in enumerate(word):
            out = lane_output(soft, dec, held[lane])
            entries.append(SnapEntry(out.dec, out.valid, results[n][lane][1]))
        snap.append(entries)
    return snap


# ============================================================================
# LMS pass and full update
# ============================================================================
def term(snap, victim, source, address, sample, k, cyclic=False):
    """One agreement term: +1, -1, or None when it is left out."""
    j = sample - k
    from_address = address
    if j < 0:
        if address == 0 and not cyclic:
            return None
        from_address = (address - 1) % len(snap)
        j += SAMPLES
    own = snap[address][victim]
    aggressor = snap[from_address][source]
    if not own.valid or not aggressor.valid:
        return None
    error_bit = (own.err >> (sample // 2)) & 1
    sign_bit = decision_sign(field(aggressor.dec, j, 2))
    return 1 if error_bit == sign_bit else -1


def slot_sums(snap, victim, sel, slot, cyclic=False):
    source, _ = select_fields(sel, slot)
    sums = []
    for k in TAP_OFFSETS:
        total = 0
        for address in range(len(snap)):
            for sample in range(0, SAMPLES, 2):
                value = term(snap, victim, source, address, sample, k, cyclic)
                if value is not None:
                    total += value
        sums.append(total)
    return sums


def step(coefficient, total):
    direction = (total > 0) - (total < 0)
    return saturate(coefficient + direction, COEF_MIN, COEF_MAX)


def lms_pass(snap, victim, sel, coef, cyclic=False):
    """One victim's pass: (sums[s][t] or None for a skipped slot, new coef)."""
    sums = []
    new = [list(row) for row in coef]
    for s in range(SLOTS):
        if not slot_legal(victim, sel, s):
            sums.append(None)
            continue
        slot_total = slot_sums(snap, victim, sel, s, cyclic)
        sums.append(slot_total)
        new[s] = [step(c, total) for c, total in zip(coef[s], slot_total)]
    return sums, new


def full_update(snap, sels, coefs, cyclic=False):
    """Eight passes, victim 0 to 7, on one snapshot."""
    all_sums = []
    new_coefs = []
    for victim in range(LANES):
        sums, new = lms_pass(snap, victim, sels[victim], coefs[victim], cyclic)
        all_sums.append(sums)
        new_coefs.append(new)
    return all_sums, new_coefs


def wrap_terms(snap, victim, sel, slot):
    """Per start address r, the k > 0 terms that a capture starting at r leaves out.

    A periodic stream captured from address r gives the cyclic sum minus the
    terms whose decision would come from the word before r.
    """
    source, _ = select_fields(sel, slot)
    count = len(snap)
    rotated = []
    for start in range(count):
        per_tap = []
        for k in TAP_OFFSETS:
            total = 0
            for sample in range(0, SAMPLES, 2):
                if sample - k < 0:
                    value = term(snap, victim, source, start, sample, k, cyclic=True)
                    if value is not None:
                        total += value
            per_tap.append(total)
        rotated.append(per_tap)
    return rotated


# ============================================================================
# Registers
# ============================================================================
def select_change(coef, old_sel, new_sel):
    """Coefficients of one victim after a SEL write: a changed slot is cleared."""
    new = [list(row) for row in coef]
    for s in range(SLOTS):
        if select_fields(old_sel, s) != select_fields(new_sel, s):
            new[s] = [0] * TAPS
    return new


def coef_register(taps):
    """COEF_N_s as read: each tap sign-extended to one byte."""
    return pack([c & 0xFF for c in taps], 8)


def coef_from_register(value):
    return [signed(field(value, t, 8) & 0x3F, COEF_W) for t in range(TAPS)]


def coef_bus(coef):
    """The lane's coef_in: slot s, tap t at bits [6*(s*TAPS+t) +: 6]."""
    return pack([coef[s][t] for s in range(SLOTS) for t in range(TAPS)], COEF_W)


# ============================================================================
# Elastic buffer read side
# ============================================================================
class ReadSide:
    """Read control of the elastic buffer, one core_clk edge per call of edge().

    Registers hold their values between edges. edge() takes what the registers
    see before the edge and returns the read pointer used, or None.
    """

    def __init__(self):
        self.rptr = 0
        self.running = 0
        self.trim = 0
        self.slip = 0
        self.distance = 0

    def status(self):
        return (self.slip << 4) | (self.running << 3) | self.distance

    def edge(self, wptr_sync, trim_in, reset):
        distance = (wptr_sync - self.rptr) % EB_DEPTH
        trim_change = trim_in != self.trim
        in_window = self.trim <= distance <= self.trim + 2
        start = not self.running and distance == self.trim + 1 and not trim_change
        slip = self.running and not in_window
        read = start or (self.running and in_window and not trim_change)

        used = None
        if reset:
            self.running = 0
            self.rptr = 0
            self.slip = 0
        else:
            if read:
                used = self.rptr
                self.rptr = (self.rptr + 1) % EB_DEPTH
            self.running = int(read)
            self.slip = int(slip)
        self.trim = trim_in
        self.distance = distance
        return used
