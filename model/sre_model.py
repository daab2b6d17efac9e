# ==============================================================================
# sre_model.py
# Bit-exact reference model of Olingo-SRE
# ==============================================================================

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from sre_tables import ATAN, CORDIC_STEPS, LOG2_FRACTION, RECIP, SINE_QUARTER

SUBBANDS = 64
PORTS = 32
OCCASIONS = 4
WORDS = 256
GROUPS = 8
UE_COUNT = 256
MATRIX_BEATS = 1024

TYPE_OCCASION = 1
TYPE_GAIN = 2
TYPE_OFFSETS = 3
TYPE_CLEAR = 4

RESET_GAIN = 64
RESET_OFFSETS = (0x0000, 0x1400, 0x2800, 0x3C00)

STATUS_SHORT = 1 << 8
STATUS_LONG = 1 << 9
STATUS_SEQUENCE = 1 << 10
STATUS_RESTART = 1 << 11
STATUS_CLIP = 1 << 14

# Gram index pairs, diagonals first
PAIRS = [(k, l) for k in range(OCCASIONS) for l in range(k, OCCASIONS)]


# ==============================================================================
# Number conventions
# ==============================================================================

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bitlen(value):
    return value.bit_length()


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ==============================================================================
# Ingress samples
# ==============================================================================

def reduce_component(value):
    return sat(rnd(value, 4), 12)


def component_clips(value):
    return not fits(rnd(value, 4), 12)


def unpack_beat(tdata):
    samples = []
    for n in range(8):
        real = wrap(tdata >> (32 * n), 16)
        imag = wrap(tdata >> (32 * n + 16), 16)
        samples.append((real, imag))
    return samples


def reduce_beat(tdata):
    return [(reduce_component(i), reduce_component(q)) for i, q in unpack_beat(tdata)]


def beat_clips(tdata):
    return any(component_clips(i) or component_clips(q) for i, q in unpack_beat(tdata))


def occasion_samples(words):
    """Reduced samples [subband][port] from 256 sample words, missing words zero."""
    words = list(words) + [0] * (WORDS - len(words))
    samples = [[None] * PORTS for _ in range(SUBBANDS)]
    for w in range(WORDS):
        beat = reduce_beat(words[w])
        for n in range(8):
            samples[w >> 2][8 * (w & 3) + n] = beat[n]
    return samples


def top8(sample):
    return (sample[0] >> 4, sample[1] >> 4)


# ==============================================================================
# Delay correlator
# ==============================================================================

def correlation_term(upper, lower):
    a_i, a_q = top8(upper)
    b_i, b_q = top8(lower)
    return (rnd(a_i * b_i + a_q * b_q, 4), rnd(a_q * b_i - a_i * b_q, 4))


def correlate(samples):
    total_i = 0
    total_q = 0
    for s in range(SUBBANDS - 1):
        for p in range(PORTS):
            term_i, term_q = correlation_term(samples[s + 1][p], samples[s][p])
            total_i += term_i
            total_q += term_q
    assert fits(total_i, 24) and fits(total_q, 24)
    return (total_i, total_q)


# ==============================================================================
# CORDIC angle
# ==============================================================================

def cordic_steps(c_i, c_q):
    """Angle of (c_i, c_q) and the (x, y, z) before each step and after the last."""
    if c_i == 0 and c_q == 0:
        return 0, []
    x, y, z = c_i, c_q, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    steps = [(x, y, z)]
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        assert fits(x, 26) and fits(y, 26)
        steps.append((x, y, z))
    return wrap(z, 16), steps


def cordic_angle(c_i, c_q):
    return cordic_steps(c_i, c_q)[0]


# ==============================================================================
# Drift filter and phasors
# ==============================================================================

def unpack_states(word):
    return [wrap(word >> (16 * k), 16) for k in range(OCCASIONS)]


def pack_states(states):
    word = 0
    for k, state in enumerate(states):
        word |= (state & 0xFFFF) << (16 * k)
    return word


def filter_update(states, angles, gain):
    updated = []
    for state, angle in zip(states, angles):
        error = wrap(angle - state, 16)
        updated.append(wrap(state + rnd(gain * error, 8), 16))
    return updated


def slopes(states):
    return [wrap(states[k] - states[0], 16) for k in range(1, OCCASIONS)]


def quarter_sine(j):
    quadrant = j >> 8
    index = j & 255
    if quadrant == 0:
        return SINE_QUARTER[index]
    if quadrant == 1:
        return SINE_QUARTER[256 - index]
    if quadrant == 2:
        return -SINE_QUARTER[index]
    return -SINE_QUARTER[256 - index]


def phasor(angle):
    """(COS, SIN) of a 16-bit binary angle."""
    j = ((angle + 32) >> 6) % 1024
    return (quarter_sine((j + 256) % 1024), quarter_sine(j))


def ramp_angle(subband, slope):
    return (subband * slope) % 65536


# ==============================================================================
# Alignment and Gram products
# ==============================================================================

def rotate(sample, cosine, sine):
    x_i, x_q = sample
    return (sat(rnd(x_i * cosine + x_q * sine, 7), 16), sat(rnd(x_q * cosine - x_i * sine, 7), 16))


def align_reference(sample):
    return (sample[0] << 4, sample[1] << 4)


def gram_port(aligned):
    """Ten unique products of one port, in PAIRS order, as (real, imag)."""
    top = [(y_i >> 8, y_q >> 8) for y_i, y_q in aligned]
    products = []
    for k, l in PAIRS:
        h_ki, h_kq = top[k]
        h_li, h_lq = top[l]
        if k == l:
            products.append((h_ki * h_ki + h_kq * h_kq, 0))
        else:
            products.append((h_ki * h_li + h_kq * h_lq, h_kq * h_li - h_ki * h_lq))
    return products


def gram_sums(aligned):
    """Group and band sums from aligned samples [occasion][subband][port]."""
    groups = [[(0, 0)] * len(PAIRS) for _ in range(GROUPS)]
    for s in range(SUBBANDS):
        group = groups[s >> 3]
        for p in range(PORTS):
            products = gram_port([aligned[k][s][p] for k in range(OCCASIONS)])
            for n, (real, imag) in enumerate(products):
                group[n] = (group[n][0] + real, group[n][1] + imag)
    band = [(sum(g[n][0] for g in groups), sum(g[n][1] for g in groups)) for n in range(len(PAIRS))]
    for group in groups:
        assert all(0 <= group[PAIRS.index((k, k))][0] < (1 << 24) for k in range(OCCASIONS))
    assert all(0 <= band[PAIRS.index((k, k))][0] < (1 << 27) for k in range(OCCASIONS))
    return groups, band


# ==============================================================================
# Normalization and pivoted LDL
# ==============================================================================

def to_matrix(products):
    """Upper triangle a[i][j] (i <= j) as (real, imag) from a PAIRS-ordered list."""
    matrix = [[None] * OCCASIONS for _ in range(OCCASIONS)]
    for (k, l), value in zip(PAIRS, products):
        matrix[k][l] = value
    return matrix


def normalize(matrix):
    largest = max(matrix[k][k][0] for k in range(OCCASIONS))
    exponent = max(0, bitlen(largest) - 17)
    result = [[None] * OCCASIONS for _ in range(OCCASIONS)]
    for i in range(OCCASIONS):
        for j in range(i, OCCASIONS):
            real, imag = matrix[i][j]
            result[i][j] = (real >> exponent, imag >> exponent)
            assert fits(real >> exponent, 18) and fits(imag >> exponent, 18)
    return result, exponent


def ldl(matrix):
    """Pivots D_0..D_3 and pivot order of a normalized upper triangle."""
    a = [[None if value is None else list(value) for value in row] for row in matrix]

    def element(i, j):
        if i <= j:
            return a[i][j]
        return [a[j][i][0], -a[j][i][1]]

    remaining = list(range(OCCASIONS))
    pivots = []
    order = []
    for _ in range(OCCASIONS):
        p = remaining[0]
        for i in remaining[1:]:
            if a[i][i][0] > a[p][p][0]:
                p = i
        d = a[p][p][0]
        pivots.append(max(d, 0))
        order.append(p)
        remaining.remove(p)
        if d <= 0 or not remaining:
            continue

        # reciprocal seed
        assert bitlen(d) <= 17
        z = 17 - bitlen(d)
        r = RECIP[((d << z) >> 8) & 255]

        # multipliers
        multiplier = {}
        for i in remaining:
            real, imag = element(i, p)
            multiplier[i] = (sat(rnd(real * r, 16 - z), 18), sat(rnd(imag * r, 16 - z), 18))

        # Schur update
        for i in remaining:
            l_i, l_q = multiplier[i]
            for j in remaining:
                if j < i:
                    continue
                c_i, c_q = element(j, p)
                product_i = l_i * c_i + l_q * c_q
                product_q = l_q * c_i - l_i * c_q
                real = sat(a[i][j][0] - rnd(product_i, 16), 18)
                imag = 0 if i == j else sat(a[i][j][1] - rnd(product_q, 16), 18)
                a[i][j] = [real, imag]
    return pivots, order


# ==============================================================================
# Log2 and scores
# ==============================================================================

def log2_pivot(pivot, exponent):
    if pivot == 0:
        return 0
    k = bitlen(pivot) - 1
    return ((k + exponent) << 8) + LOG2_FRACTION[((pivot << (16 - k)) >> 10) & 63]


def scores(pivots, exponent, offsets):
    """Scores S_1..S_4 and the chosen rank (1 to 4)."""
    result = []
    total = 0
    for r in range(OCCASIONS):
        total += log2_pivot(pivots[r], exponent)
        result.append(sat(total - offsets[r], 16))
    rank = 1
    for r in range(2, OCCASIONS + 1):
        if result[r - 1] > result[rank - 1]:
            rank = r
    return result, rank


def evaluate_matrix(products, offsets):
    matrix, exponent = normalize(to_matrix(products))
    pivots, order = ldl(matrix)
    score, rank = scores(pivots, exponent, offsets)
    return {"exponent": exponent, "pivots": pivots, "order": order, "scores": score, "rank": rank}


# ==============================================================================
# Egress packing
# ==============================================================================

def pack_report(ue, status, rank, group_ranks, band_scores, exponent):
    word = (ue & 0xFF) | status | ((rank - 1) << 12)
    for m, group_rank in enumerate(group_ranks):
        word |= (group_rank - 1) << (16 + 2 * m)
    for r, score in enumerate(band_scores):
        word |= (score & 0xFFFF) << (32 + 16 * r)
    word |= (exponent & 0xF) << 96
    return word


def pack_matrix_beat(aligned, beat):
    subband = beat >> 4
    first_port = 2 * (beat & 15)
    word = 0
    for n in range(8):
        y_i, y_q = aligned[n & 3][subband][first_port + (n >> 2)]
        word |= ((y_i & 0xFFFF) | ((y_q & 0xFFFF) << 16)) << (32 * n)
    return word


# ==============================================================================
# One UE
# ==============================================================================

def evaluate_ue(occasion_words, state_word, gain, offsets):
    """Matrix beats, report fields and new state word of one closed UE."""
    samples = [occasion_samples(words) for words in occasion_words]
    correlations = [correlate(occasion) for occasion in samples]
    angles = [cordic_angle(c_i, c_q) for c_i, c_q in correlations]

    states = unpack_states(state_word)
    updated = filter_update(states, angles, gain)
    slope = slopes(updated)

    aligned = [[[align_reference(x) for x in row] for row in samples[0]]]
    for k in range(1, OCCASIONS):
        occasion = []
        for s in range(SUBBANDS):
            cosine, sine = phasor(ramp_angle(s, slope[k - 1]))
            occasion.append([rotate(x, cosine, sine) for x in samples[k][s]])
        aligned.append(occasion)

    groups, band = gram_sums(aligned)
    group_results = [evaluate_matrix(products, offsets) for products in groups]
    band_result = evaluate_matrix(band, offsets)

    beats = [pack_matrix_beat(aligned, b) for b in range(MATRIX_BEATS)]
    return {
        "correlations": correlations,
        "angles": angles,
        "states": states,
        "updated": updated,
        "slopes": slope,
        "groups": group_results,
        "band": band_result,
        "beats": beats,
        "state_word": pack_states(updated),
    }


# ==============================================================================
# Stream model
# ==============================================================================

class OpenUe:
    def __init__(self, ue, gain, offsets, restart):
        self.ue = ue
        self.gain = gain
        self.offsets = offsets
        self.restart = restart
        self.status = STATUS_RESTART if restart else 0
        self.next_occasion = 0
        self.occasions = [[] for _ in range(OCCASIONS)]


class StreamModel:
    """Register-level behaviour of the ingress, the state memory and both egress streams."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.gain = RESET_GAIN
        self.offsets = RESET_OFFSETS
        self.restart = [False] * UE_COUNT
        self.state_memory = [0] * UE_COUNT
        self.open = None
        self.in_packet = False
        self.collect = None
        self.collected = []
        self.matrix = []
        self.reports = []
        self.trace = []

    def run(self, beats):
        for tdata, tlast in beats:
            self.beat(tdata, tlast)
        return self.matrix, self.reports

    def beat(self, tdata, tlast):
        if not self.in_packet:
            self.in_packet = True
            self._header(tdata)
        elif self.collect is not None:
            self.collected.append(tdata)
        if tlast:
            self._end_packet()
            self.in_packet = False

    # header decode
    def _header(self, tdata):
        kind = tdata & 0xF
        ue = (tdata >> 8) & 0xFF
        occasion = (tdata >> 16) & 0x3
        self.collect = None
        self.collected = []

        if kind == TYPE_OCCASION:
            if occasion == 0:
                if self.open is not None:
                    self._close(STATUS_SEQUENCE)
                self.open = OpenUe(ue, self.gain, self.offsets, self.restart[ue])
                self.restart[ue] = False
                self.collect = 0
            elif self.open is not None and self.open.ue == ue and self.open.next_occasion == occasion:
                self.collect = occasion
            elif self.open is not None:
                self._close(STATUS_SEQUENCE)
        elif kind == TYPE_GAIN:
            self.gain = min((tdata >> 32) & 0x1FF, 256)
        elif kind == TYPE_OFFSETS:
            self.offsets = tuple((tdata >> (32 + 16 * r)) & 0xFFFF for r in range(OCCASIONS))
        elif kind == TYPE_CLEAR:
            self.restart[ue] = True

    # packet end
    def _end_packet(self):
        if self.collect is None:
            return
        occasion = self.collect
        count = len(self.collected)
        if count < WORDS:
            self.open.status |= STATUS_SHORT
        if count > WORDS:
            self.open.status |= STATUS_LONG
        self.open.occasions[occasion] = self.collected[:WORDS]
        if any(beat_clips(word) for word in self.open.occasions[occasion]):
            self.open.status |= STATUS_CLIP
        self.open.next_occasion = occasion + 1
        self.collect = None
        self.collected = []
        if occasion == OCCASIONS - 1:
            self._close(0)

    # UE close and evaluation
    def _close(self, status):
        ue = self.open
        self.open = None
        ue.status |= status
        state_word = 0 if ue.restart else self.state_memory[ue.ue]
        result = evaluate_ue(ue.occasions, state_word, ue.gain, ue.offsets)
        self.state_memory[ue.ue] = result["state_word"]

        group_ranks = [group["rank"] for group in result["groups"]]
        band = result["band"]
        report = pack_report(ue.ue, ue.status, band["rank"], group_ranks, band["scores"], band["exponent"])
        for b, word in enumerate(result["beats"]):
            self.matrix.append((word, b == MATRIX_BEATS - 1))
        self.reports.append(report)

        result.pop("beats")
        result.update(ue=ue.ue, status=ue.status, gain=ue.gain, offsets=ue.offsets,
                      received=[len(words) for words in ue.occasions], report=report)
        self.trace.append(result)


# ==============================================================================
# Debug dump
# ==============================================================================

def format_trace(trace):
    lines = []
    for index, item in enumerate(trace):
        status = [name for name, bit in (("short", STATUS_SHORT), ("long", STATUS_LONG),
                                         ("sequence", STATUS_SEQUENCE), ("restart", STATUS_RESTART),
                                         ("clip", STATUS_CLIP))
                  if item["status"] & bit]
        band = item["band"]
        lines.append(f"ue_index {index}  ue {item['ue']}  status {','.join(status) or '-'}")
        lines.append(f"  gain         {item['gain']}")
        lines.append(f"  offsets      {' '.join(f'0x{value:04X}' for value in item['offsets'])}")
        lines.append(f"  words        {' '.join(str(count) for count in item['received'])}")
        lines.append(f"  correlation  {' '.join(f'({c_i},{c_q})' for c_i, c_q in item['correlations'])}")
        lines.append(f"  angles       {' '.join(str(angle) for angle in item['angles'])}")
        lines.append(f"  states       {' '.join(str(state) for state in item['states'])}")
        lines.append(f"  updated      {' '.join(str(state) for state in item['updated'])}")
        lines.append(f"  slopes       {' '.join(str(slope) for slope in item['slopes'])}")
        for m, group in enumerate(item["groups"]):
            lines.append(f"  group {m}      e {group['exponent']:2d}  order {group['order']}  "
                         f"D {group['pivots']}  S {group['scores']}  rank {group['rank']}")
        lines.append(f"  band         e {band['exponent']:2d}  order {band['order']}  "
                     f"D {band['pivots']}  S {band['scores']}  rank {band['rank']}")
        lines.append(f"  report       {item['report']:032X}")
    return "\n".join(lines) + "\n"
