"""Corvo-BFW fixed-point model"""

import math

# Configuration encodings
N_ZC_BY_PRB = {8: 23, 16: 47, 24: 71, 32: 89, 40: 113, 48: 139, 56: 167, 64: 191}
PHASE_BITS = 10
PHASE_SHIFT = 16
ROOT3_Q14 = 28378
STATUS_ID = 0xC0B2


def zc_phase_gain(n_zc):
    return round((1 << (PHASE_BITS + PHASE_SHIFT)) / n_zc)


# Quarter-wave sine table, Q15, 257 entries
SINE_TABLE = [round(32767 * math.sin(2 * math.pi * k / 1024)) for k in range(257)]

# Window taps across the 12 comb REs of a group, Q15
WINDOW = [round(32767 * (0.75 - 0.25 * math.cos(2 * math.pi * (r + 0.5) / 12))) for r in range(12)]

# Reciprocal square root seeds for x = (i + 0.5) / 64, i = 16..63, Q2.14
RSQRT_SEED = {i: round(16384 / math.sqrt((i + 0.5) / 64)) for i in range(16, 64)}


def rne(value, shift):
    """Shift right by shift bits, rounding half to even."""
    if shift <= 0:
        return value << (-shift)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def bit_length_signed(value):
    """Magnitude bits of a two's complement value (x XOR sign)."""
    return (~value if value < 0 else value).bit_length()


class Config:
    def __init__(self, n_prb=8, n_sym=1, comb=0, root=1, user_mask=1):
        assert n_prb in N_ZC_BY_PRB
        assert 1 <= n_sym <= 4
        self.n_prb = n_prb
        self.n_sym = n_sym
        self.comb = comb
        self.root = root
        self.user_mask = user_mask & 0xFFF

    def registers(self):
        return {
            0x01: self.n_prb // 8 - 1,
            0x02: self.n_sym - 1,
            0x03: self.comb,
            0x04: self.root,
            0x05: self.user_mask,
        }

    def users(self):
        return [u for u in range(12) if (self.user_mask >> u) & 1]


# Zadoff-Chu reference with window

def zc_references(cfg):
    """Descrambling coefficient of each comb RE of one symbol (Q15 complex)."""
    n_zc = N_ZC_BY_PRB[cfg.n_prb]
    gain = zc_phase_gain(n_zc)
    q = cfg.root % n_zc
    out = []
    n = 0
    phase = 0
    step = q
    for m in range(3 * cfg.n_prb):
        ph = rne(phase * gain, PHASE_SHIFT) & 0x3FF
        cos_v, sin_v = quarter_wave(ph)
        w = WINDOW[m % 12]
        out.append((rne(cos_v * w, 15), rne(sin_v * w, 15)))
        n += 1
        if n == n_zc:
            n = 0
            phase = 0
            step = q
        else:
            phase = (phase + step) % n_zc
            step = (step + q) % n_zc
    return out


def quarter_wave(ph):
    quadrant = ph >> 8
    f = ph & 0xFF
    if quadrant == 0:
        return SINE_TABLE[256 - f], SINE_TABLE[f]
    if quadrant == 1:
        return -SINE_TABLE[f], SINE_TABLE[256 - f]
    if quadrant == 2:
        return -SINE_TABLE[256 - f], -SINE_TABLE[f]
    return SINE_TABLE[f], -SINE_TABLE[256 - f]


def descramble(sample, coeff):
    sr, si = sample
    cr, ci = coeff
    return (sat(rne(sr * cr - si * ci, 15), 16), sat(rne(sr * ci + si * cr, 15), 16))


# Windowed 12-point inverse DFT

def root3(x):
    return rne(x * ROOT3_Q14, 14)


def twice_cos(x, t):
    return [2 * x, root3(x), x, 0, -x, -root3(x), -2 * x, -root3(x), -x, 0, x, root3(x)][t]


def twice_sin(x, t):
    return [0, x, root3(x), 2 * x, root3(x), x, 0, -x, -root3(x), -2 * x, -root3(x), -x][t]


def idft_group(samples):
    """samples[r][a] for r = 0..11, a = 0..15; returns estimates[u][a]."""
    est = []
    for u in range(12):
        row = []
        for a in range(16):
            acc_r = 0
            acc_i = 0
            for r in range(12):
                dr, di = samples[r][a]
                t = (u * r) % 12
                acc_r += twice_cos(dr, t) + twice_sin(di, t)
                acc_i += twice_cos(di, t) - twice_sin(dr, t)
            row.append((sat(rne(acc_r, 5), 16), sat(rne(acc_i, 5), 16)))
        est.append(row)
    return est


# Covariance accumulation

def upper_entries():
    return [(i, j) for i in range(16) for j in range(i, 16)]


class Covariance:
    def __init__(self):
        self.entries = {}
        self.magnitude = {}
        self.written = set()
        self.updates = {}

    def start_slot(self):
        self.written = set()
        self.updates = {}

    def update(self, matrix, h):
        first = matrix not in self.written
        self.written.add(matrix)
        self.updates[matrix] = self.updates.get(matrix, 0) + 1
        store = self.entries.setdefault(matrix, {})
        mag = 0 if first else self.magnitude.get(matrix, 0)
        for i, j in upper_entries():
            ar, ai = h[i]
            br, bi = h[j]
            pr = rne(ar * br + ai * bi, 6)
            pi = rne(ai * br - ar * bi, 6)
            if first:
                nr, ni = pr, pi
            else:
                old_r, old_i = store[(i, j)]
                nr = sat(old_r + pr, 32)
                ni = sat(old_i + pi, 32)
            store[(i, j)] = (nr, ni)
            for x in (nr, ni):
                mag |= (x ^ -1) & 0x7FFFFFFF if x < 0 else x
        self.magnitude[matrix] = mag


def matrix_exponent(magnitude):
    return max(0, magnitude.bit_length() - 15)


def rounded_matrix(entries, exponent):
    full = [[None] * 16 for _ in range(16)]
    for (i, j), (xr, xi) in entries.items():
        rr = sat(rne(xr, exponent), 16)
        ri = sat(rne(xi, exponent), 16)
        full[i][j] = (rr, ri)
        full[j][i] = (rr, sat(-ri, 16)) if i != j else (rr, ri)
    return full


# Power method

def block_shift(vec):
    width = max(bit_length_signed(c) for z in vec for c in z)
    shift = max(0, width - 15)
    return [(sat(rne(zr, shift), 16), sat(rne(zi, shift), 16)) for zr, zi in vec]


def matvec(full, v):
    y = []
    for i in range(16):
        acc_r = 0
        acc_i = 0
        for j in range(16):
            ar, ai = full[i][j]
            br, bi = v[j]
            acc_r += ar * br - ai * bi
            acc_i += ar * bi + ai * br
        y.append((acc_r, acc_i))
    return y


def rsqrt_terms(norm):
    """Seed, one Newton step and the even normalization shift k."""
    msb = norm.bit_length() - 1
    k = (35 - msb) // 2
    t = min(rne(norm << (2 * k), 20), 0xFFFF)
    r0 = RSQRT_SEED[t >> 10]
    a = rne(r0 * r0, 14)
    b = rne(t * a, 16)
    c = 49152 - b
    r1 = min(max(rne(r0 * c, 15), 0), 0xFFFF)
    return r1, k


# Below this squared norm the last pass of a run holds only rounding residue, which leaves as zero
NORM_THRESHOLD = 1 << 18


def normalize(y16, last=False, unresolved=False):
    norm = sum(yr * yr + yi * yi for yr, yi in y16)
    if norm == 0 or (last and (unresolved or norm < NORM_THRESHOLD)):
        return [(0, 0)] * 16
    r1, k = rsqrt_terms(norm)
    shift = 18 - k
    return [(sat(rne(yr * r1, shift), 16), sat(rne(yi * r1, shift), 16)) for yr, yi in y16]


def orthogonalize(y16, u):
    pr = sum(ur * yr + ui * yi for (ur, ui), (yr, yi) in zip(u, y16))
    pi = sum(ur * yi - ui * yr for (ur, ui), (yr, yi) in zip(u, y16))
    pr = rne(pr, 14)
    pi = rne(pi, 14)
    z = []
    for (ur, ui), (yr, yi) in zip(u, y16):
        z.append((yr - rne(pr * ur - pi * ui, 14), yi - rne(pr * ui + pi * ur, 14)))
    return z


PASSES = 5


def eigenvectors(entries, magnitude, updates):
    exponent = matrix_exponent(magnitude)
    full = rounded_matrix(entries, exponent)
    diag = [full[i][i][0] for i in range(16)]
    column = diag.index(max(diag))
    start = [full[i][column] for i in range(16)]
    v = start
    for p in range(PASSES):
        v = normalize(block_shift(matvec(full, v)), p == PASSES - 1)
    first = v
    # A matrix of one update has rank one, so its second eigenvector is rounding residue alone
    v = start
    for p in range(PASSES):
        y16 = block_shift(matvec(full, v))
        v = normalize(block_shift(orthogonalize(y16, first)), p == PASSES - 1, updates == 1)
    return first, v, column, exponent


# Beat packing

def unpack_sample(word32):
    i = word32 & 0xFFFF
    q = (word32 >> 16) & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q)


def pack_sample(z):
    return (z[0] & 0xFFFF) | ((z[1] & 0xFFFF) << 16)


def pack_vector(v):
    return [pack_sample(v[2 * b]) | (pack_sample(v[2 * b + 1]) << 32) for b in range(8)]


# Slot processing

def process_slot(cfg, symbols, cov):
    """symbols[s] is the list of 12*n_prb REs, each 16 antenna samples."""
    cov.start_slot()
    refs = zc_references(cfg)
    groups = cfg.n_prb // 4
    users = cfg.users()
    for sym in symbols:
        comb = [sym[k] for k in range(len(sym)) if k % 4 == cfg.comb]
        for g in range(groups):
            samples = []
            for r in range(12):
                m = 12 * g + r
                samples.append([descramble(comb[m][a], refs[m]) for a in range(16)])
            est = idft_group(samples)
            subband = 0 if g < groups // 2 else 1
            for u in users:
                cov.update(2 * u + subband, est[u])
    weights = []
    for u in users:
        results = {}
        for subband in (0, 1):
            m = 2 * u + subband
            results[subband] = eigenvectors(cov.entries[m], cov.magnitude[m], cov.updates[m])
        for index in (0, 1):
            for subband in (0, 1):
                weights.append((u, subband, index, results[subband][index]))
    return weights


def weight_beats(weights):
    beats = []
    for u, subband, index, v in weights:
        words = pack_vector(v)
        invalid = all(z == (0, 0) for z in v)
        user_bits = u | (subband << 4) | (index << 5) | (invalid << 6)
        for b, w in enumerate(words):
            beats.append((w, 1 if b == 7 else 0, user_bits))
    return beats


# Stream framing

class Receiver:
    """Sounding stream framing: returns completed slots and the drop count."""

    def __init__(self):
        self.cov = Covariance()
        self.dropped = 0
        self.completed = 0

    def run(self, events):
        """events: ('config', Config) or ('beat', tdata, tlast, tuser).

        Yields (slot_config, weights) for each well-formed slot."""
        cfg = None
        active = False
        symbols = []
        res = []
        beat = 0
        for event in events:
            if event[0] == 'config':
                cfg = event[1]
                continue
            _, tdata, tlast, tuser = event
            if tuser & 1:
                if active:
                    self.dropped += 1
                active = True
                symbols = []
                res = []
                beat = 0
            if not active:
                continue
            if beat % 8 == 0:
                res.append([])
            res[-1].append(unpack_sample(tdata & 0xFFFFFFFF))
            res[-1].append(unpack_sample(tdata >> 32))
            beat += 1
            expected = 96 * cfg.n_prb
            if tlast != (beat == expected):
                active = False
                self.dropped += 1
                continue
            if not tlast:
                continue
            symbols.append(res)
            res = []
            beat = 0
            last_mark = (tuser >> 1) & 1
            if last_mark != (len(symbols) == cfg.n_sym):
                active = False
                self.dropped += 1
                continue
            if last_mark:
                active = False
                self.completed += 1
                yield cfg, process_slot(cfg, symbols, self.cov)
