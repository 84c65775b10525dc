"""Bit-exact reference model of the re-projection engine.

Complex values are (re, im) tuples of integers.
"""

from dataclasses import dataclass, field

PORTS = 16
LAYERS = 4
DIRECTIONS = 48
STEER_WORDS = 1536
WEIGHT_WORDS = 1024
TOTAL_MAX = (1 << 38) - 1
ONE_C = 4096
ONE_G = 32768

# saturation events by site, filled while the model runs
saturations = {}


def clear_saturations():
    saturations.clear()


def rne(v, k):
    if k == 0:
        return v
    q = v >> k
    r = v - (q << k)
    half = 1 << (k - 1)
    if r > half or (r == half and q & 1):
        q += 1
    return q


def sat(v, b, site=None):
    hi = (1 << (b - 1)) - 1
    lo = -(1 << (b - 1))
    if v > hi:
        if site:
            saturations[site] = saturations.get(site, 0) + 1
        return hi
    if v < lo:
        if site:
            saturations[site] = saturations.get(site, 0) + 1
        return lo
    return v


def rs(v, k, b, site=None):
    return sat(rne(v, k), b, site)


def seed_entry(i):
    # floor(1024 * sqrt(128 / (i + 0.5)) + 0.5) = floor(16384 / sqrt(2i + 1) + 0.5),
    # found in integers: the largest n with (2n - 1)^2 (2i + 1) <= 2^30
    n = 0
    while (2 * (n + 1) - 1) ** 2 * (2 * i + 1) <= 1 << 30:
        n += 1
    return n


SEED = [0] * 32 + [seed_entry(i) for i in range(32, 128)]


def rsqrt(v, n):
    if n % 2 or not 0 < v < (1 << n):
        raise ValueError("rsqrt needs 0 < v < 2^N with N even")
    z = n - v.bit_length()
    h = z >> 1
    u = v << (2 * h)
    i = u >> (n - 7)
    m = u >> (n - 18)
    g = SEED[i]
    p1 = g * g
    p2 = (m * p1) >> 20
    q = 3 * (1 << 18) - p2
    y = rne(g * q, 15)
    return y, h, m


# row forming

def target_row(samples, weights):
    """samples: 16 complex Q1.15; weights: 16 x 4 complex Q1.15."""
    row = []
    for layer in range(LAYERS):
        acc_re = 0
        acc_im = 0
        for port in range(PORTS):
            a_re, a_im = samples[port]
            w_re, w_im = weights[port][layer]
            acc_re += a_re * w_re - a_im * w_im
            acc_im += a_re * w_im + a_im * w_re
        row.append((rs(acc_re, 17, 18, "target"), rs(acc_im, 17, 18, "target")))
    return row


def masked_row(samples, mute16):
    row = []
    for port in range(PORTS):
        if mute16 >> port & 1:
            row.append((0, 0))
        else:
            a_re, a_im = samples[port]
            row.append((rs(a_re, 2, 18, "row"), rs(a_im, 2, 18, "row")))
    return row


# rotation

def boundary(d, x):
    """Rotation (c, s) and new diagonal from diagonal d and row element x."""
    x_re, x_im = x
    if x_re == 0 and x_im == 0:
        return ONE_C, (0, 0), d
    v = d * d + x_re * x_re + x_im * x_im
    if v >> 36:
        raise OverflowError("boundary sum beyond 36 bits")
    y, h, m = rsqrt(v, 36)
    shift = 20 - h
    c = rs(d * y, shift, 14, "c")
    s = (rs(x_re * y, shift, 14, "s"), rs(x_im * y, shift, 14, "s"))
    d_new = rs(m * y, 14 + h, 18, "diagonal")
    return c, s, d_new


def rotate(c, s, f, e):
    """One element rotation: factor entry f and row element e."""
    s_re, s_im = s
    f_re, f_im = f
    e_re, e_im = e
    f_new = (rs(c * f_re + s_re * e_re + s_im * e_im, 12, 18, "factor"),
             rs(c * f_im + s_re * e_im - s_im * e_re, 12, 18, "factor"))
    e_new = (rs(c * e_re - s_re * f_re + s_im * f_im, 12, 18, "element"),
             rs(c * e_im - s_re * f_im - s_im * f_re, 12, 18, "element"))
    return f_new, e_new


def apply_row(factor, row):
    """Rotate one row (16 masked elements then 4 targets) into [R | Z].

    factor is a list of 16 rows of 20 complex entries (R then Z), updated in place.
    """
    e = list(row)
    for k in range(PORTS):
        fk = factor[k]
        c, s, d_new = boundary(fk[k][0], e[k])
        fk[k] = (d_new, 0)
        # the identity rotation leaves every entry exactly as it is
        if c == ONE_C and s == (0, 0):
            continue
        for j in range(k + 1, PORTS + LAYERS):
            fk[j], e[j] = rotate(c, s, fk[j], e[j])


def back_substitute(factor):
    wn = [[(0, 0)] * LAYERS for _ in range(PORTS)]
    for k in range(PORTS - 1, -1, -1):
        fk = factor[k]
        d = fk[k][0]
        if d == 0:
            continue
        y, h, _ = rsqrt(d * d, 36)
        for layer in range(LAYERS):
            z_re, z_im = fk[PORTS + layer]
            acc_re = z_re << 15
            acc_im = z_im << 15
            for j in range(k + 1, PORTS):
                r_re, r_im = fk[j]
                w_re, w_im = wn[j][layer]
                acc_re -= r_re * w_re - r_im * w_im
                acc_im -= r_re * w_im + r_im * w_re
            if not (-(1 << 37) <= acc_re < (1 << 37) and -(1 << 37) <= acc_im < (1 << 37)):
                raise OverflowError("back-substitution sum beyond 38 bits")
            e_re = rs(acc_re, 15, 18, "backsub")
            e_im = rs(acc_im, 15, 18, "backsub")
            wn[k][layer] = (rs(e_re * y, 17 - h, 16, "weight"),
                            rs(e_im * y, 17 - h, 16, "weight"))
    return wn


@dataclass
class Solve:
    polarization: int
    subband: int
    r: list
    z: list
    wn: list
    targets: list = field(repr=False)
    rows: list = field(repr=False)


def solve(steering_rows, weights, mute16, reg_diag):
    """steering_rows: 48 rows of 16 complex samples; weights: 16 x 4 complex."""
    if not 0 <= reg_diag < (1 << 17):
        raise ValueError("REG_DIAG is 17 bits")
    factor = []
    for k in range(PORTS):
        entries = [(0, 0)] * (PORTS + LAYERS)
        entries[k] = (reg_diag, 0)
        factor.append(entries)
    targets = []
    rows = []
    for samples in steering_rows:
        t = target_row(samples, weights)
        x = masked_row(samples, mute16)
        targets.append(t)
        rows.append(x)
        apply_row(factor, x + t)
    wn = back_substitute(factor)
    r = [[factor[k][j] if j >= k else (0, 0) for j in range(PORTS)] for k in range(PORTS)]
    z = [factor[k][PORTS:] for k in range(PORTS)]
    return r, z, wn, targets, rows


# power totals and scale

def add_power(total, w):
    return min(TOTAL_MAX, total + w[0] * w[0] + w[1] * w[1])


def port_scale(total, headroom):
    hs = headroom * 64
    if total <= hs:
        return ONE_G
    if headroom == 0:
        return 0
    y_p, h_p, _ = rsqrt(total, 38)
    y_h, h_h, m_h = rsqrt(hs, 38)
    s_h = rne(m_h * y_h, 16)
    return min(ONE_G, rne(s_h * y_p, 15 + h_h - h_p))


def scale_weight(w, g):
    return (rs(w[0] * g, 15, 16, "output"), rs(w[1] * g, 15, 16, "output"))


# table words

def signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def unpack_word(word):
    elements = []
    for i in range(4):
        element = word >> (32 * i) & 0xFFFFFFFF
        elements.append((signed16(element), signed16(element >> 16)))
    return elements


def pack_element(c):
    return (c[1] & 0xFFFF) << 16 | (c[0] & 0xFFFF)


def pack_word(elements):
    word = 0
    for i, c in enumerate(elements):
        word |= pack_element(c) << (32 * i)
    return word


def steering_word_index(group, direction, quarter):
    return 192 * group + 4 * direction + quarter


def weight_word_index(polarization, subband, port):
    return 256 * (2 * polarization + subband % 2) + 16 * (subband // 2) + port


def steering_rows(steer, subband, polarization):
    # the steering table is shared by both polarizations
    group = subband // 4
    rows = []
    for n in range(DIRECTIONS):
        samples = []
        for q in range(4):
            samples += unpack_word(steer[steering_word_index(group, n, q)])
        rows.append(samples)
    return rows


def old_weights(table, polarization, subband):
    return [unpack_word(table[weight_word_index(polarization, subband, port)])
            for port in range(PORTS)]


# re-projection

@dataclass
class Run:
    words: list
    weights_after: list
    totals: list
    scales: list
    solves: list
    scaled: int


def reproject(steer, weights, mute, reg_diag, nsb, headroom):
    """Run one re-projection.

    steer: 1,536 words and weights: 1,024 words of 128 bits; mute: MUTE
    register; reg_diag: REG_DIAG; nsb: NSB; headroom: 32 HEADROOM values.
    """
    if len(steer) != STEER_WORDS or len(weights) != WEIGHT_WORDS:
        raise ValueError("table sizes are 1,536 and 1,024 words")
    if not 1 <= nsb <= 32:
        raise ValueError("NSB is 1 to 32")
    if len(headroom) != 32:
        raise ValueError("32 HEADROOM values")
    table = list(weights)
    totals = [0] * 32
    scales = [ONE_G] * 32
    solves = []
    new_weights = {}
    for p in range(2):
        mute16 = mute >> (16 * p) & 0xFFFF
        for s in range(nsb):
            r, z, wn, targets, rows = solve(steering_rows(steer, s, p),
                                            old_weights(table, p, s), mute16, reg_diag)
            for port in range(PORTS):
                table[weight_word_index(p, s, port)] = pack_word(wn[port])
                for layer in range(LAYERS):
                    totals[16 * p + port] = add_power(totals[16 * p + port], wn[port][layer])
            new_weights[p, s] = wn
            solves.append(Solve(p, s, r, z, wn, targets, rows))
        for port in range(PORTS):
            scales[16 * p + port] = port_scale(totals[16 * p + port], headroom[16 * p + port])
    words = []
    for p in range(2):
        for s in range(nsb):
            wn = new_weights[p, s]
            for port in range(PORTS):
                g = scales[16 * p + port]
                for layer in range(LAYERS):
                    words.append(pack_element(scale_weight(wn[port][layer], g)))
    scaled = sum(1 << index for index in range(32) if totals[index] > headroom[index] * 64)
    return Run(words, table, totals, scales, solves, scaled)
