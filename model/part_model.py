"""Bit-accurate reference model of the partition (idg_part).

The arithmetic follows "Gianyar-IDG interface", section "Partition
numerics", step by step, and the packet handling its section "Subgrid stream
packets". Values are Python integers or NumPy int64 arrays; every FFT
step works element-wise, so one call can transform a whole row of columns.
"""

import math
from collections import namedtuple

import numpy as np

FFT_W = 20
POINTS = 32
PLANES = 4
UNITY = 0x8000

SUBGRID = 0x01
TAPER = 0x02
SCALE = 0x03
LENGTH = {SUBGRID: 2048, TAPER: 8, SCALE: 0}

SUBGRID_BEATS = 2048
PLANE_BEATS = 512

W8_FACTOR = 46341
TWIDDLE_RE = [round(65536 * math.cos(2 * math.pi * m / 32)) for m in range(32)]
TWIDDLE_IM = [round(-65536 * math.sin(2 * math.pi * m / 32)) for m in range(32)]

Descriptor = namedtuple("Descriptor", "seq v u")
Update = namedtuple("Update", "seq pol v uword mask points last")
Subgrid = namedtuple("Subgrid", "seq u v scale taper updates")


# Rounding and saturation

def rnd(x, s):
    """Round half up of x / 2^s."""
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(x, (int, np.integer)):
        return min(max(int(x), low), high)
    return np.clip(x, low, high)


def outside(x, bits):
    """Mask (or bool) of values outside the bits-wide signed range."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return (x > high) | (x < low)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Peak:
    """Largest magnitude seen inside the FFT, and whether it left FFT_W."""

    def __init__(self):
        self.value = 0
        self.overflow = False

    def see(self, x, width):
        self.value = max(self.value, int(np.max(np.abs(x))))
        if np.any(outside(x, width)):
            self.overflow = True


# FFT rotations

def minus_j(z):
    x, y = z
    return (y, -x)


def times_w8(z):
    x, y = z
    return (rnd((x + y) * W8_FACTOR, 16), rnd((y - x) * W8_FACTOR, 16))


def w8_power(z, k):
    if k == 0:
        return z
    if k == 1:
        return times_w8(z)
    if k == 2:
        return minus_j(z)
    return minus_j(times_w8(z))


def twiddle(z, m):
    x, y = z
    wr = TWIDDLE_RE[m]
    wi = TWIDDLE_IM[m]
    return (rnd(x * wr - y * wi, 16), rnd(x * wi + y * wr, 16))


def butterflies(z, span):
    out = list(z)
    for n in range(POINTS):
        if n & span:
            continue
        p = z[n]
        q = z[n + span]
        out[n] = (rnd(p[0] + q[0], 1), rnd(p[1] + q[1], 1))
        out[n + span] = (rnd(p[0] - q[0], 1), rnd(p[1] - q[1], 1))
    return out


def bit(n, position):
    return (n >> position) & 1


def bit_reverse(k):
    return int(format(k, "05b")[::-1], 2)


def fft32(re, im, width=FFT_W, peak=None):
    """32-point DIF FFT, five radix-2 stages, natural-order result.

    re and im index the input by n (n = 16a + 8b + 4c + 2d + e); each item
    may be an array, which is transformed element-wise.
    """
    z = [(re[n], im[n]) for n in range(POINTS)]

    def watch(values):
        if peak is not None:
            for x, y in values:
                peak.see(x, width)
                peak.see(y, width)

    watch(z)

    # stage 1, pairs 16 apart
    z = butterflies(z, 16)
    for n in range(POINTS):
        k_a, b = bit(n, 4), bit(n, 3)
        if k_a and b:
            z[n] = minus_j(z[n])
    watch(z)

    # stage 2, pairs 8 apart
    z = butterflies(z, 8)
    for n in range(POINTS):
        k_a, k_b, c = bit(n, 4), bit(n, 3), bit(n, 2)
        if c:
            z[n] = w8_power(z[n], k_a + 2 * k_b)
    watch(z)

    # stage 3, pairs 4 apart
    z = butterflies(z, 4)
    for n in range(POINTS):
        k1 = bit(n, 4) + 2 * bit(n, 3) + 4 * bit(n, 2)
        n2 = 2 * bit(n, 1) + bit(n, 0)
        z[n] = twiddle(z[n], n2 * k1)
    watch(z)

    # stage 4, pairs 2 apart
    z = butterflies(z, 2)
    for n in range(POINTS):
        k_d, e = bit(n, 1), bit(n, 0)
        if k_d and e:
            z[n] = minus_j(z[n])
    watch(z)

    # stage 5, neighbours
    z = butterflies(z, 1)
    watch(z)

    # position n holds frequency bit_reverse(n)
    out_re = [None] * POINTS
    out_im = [None] * POINTS
    for n in range(POINTS):
        k = bit_reverse(n)
        out_re[k] = z[n][0]
        out_im[k] = z[n][1]
    return out_re, out_im


# Plane transform

def apply_taper(value, factor, width):
    return rnd(value * factor, 33 - width)


def headroom(parts):
    """Largest h in 0..15 for which every part still fits 16 bits after << h."""
    high = int(np.max(parts))
    low = int(np.min(parts))
    h = 15
    while h > 0 and not (low << h >= -0x8000 and high << h <= 0x7FFF):
        h -= 1
    return h


def transform_plane(pixel_re, pixel_im, taper, scale, width=FFT_W, peak=None):
    """One polarization plane, pixels indexed [y][x], result indexed [ky][kx].

    Returns (out_re, out_im, h, saturated_output, saturated_transpose), the
    counts being complex values with either part saturated.
    """
    pixel_re = np.asarray(pixel_re, dtype=np.int64)
    pixel_im = np.asarray(pixel_im, dtype=np.int64)
    factor = np.asarray(taper, dtype=np.int64)

    # column pass: FFT over y, all columns at once
    col_re = [apply_taper(pixel_re[y], factor[y], width) for y in range(POINTS)]
    col_im = [apply_taper(pixel_im[y], factor[y], width) for y in range(POINTS)]
    spec_re, spec_im = fft32(col_re, col_im, width, peak)
    spec_re = np.array(spec_re)
    spec_im = np.array(spec_im)

    # transpose word, indexed [ky][x]
    word_re = rnd(spec_re, width - 16)
    word_im = rnd(spec_im, width - 16)
    saturated_transpose = int(np.sum(outside(word_re, 16) | outside(word_im, 16)))
    word_re = sat(word_re, 16)
    word_im = sat(word_im, 16)
    h = headroom(np.concatenate([word_re.ravel(), word_im.ravel()]))

    # row pass: FFT over x, all rows at once
    row_re = [apply_taper(word_re[:, x] << h, factor[x], width) for x in range(POINTS)]
    row_im = [apply_taper(word_im[:, x] << h, factor[x], width) for x in range(POINTS)]
    freq_re, freq_im = fft32(row_re, row_im, width, peak)
    freq_re = np.array(freq_re).T
    freq_im = np.array(freq_im).T

    # output scaling
    s = scale + 30 - width - h
    if s >= 0:
        out_re = freq_re << s
        out_im = freq_im << s
    else:
        out_re = rnd(freq_re, -s)
        out_im = rnd(freq_im, -s)
    saturated_output = int(np.sum(outside(out_re, 32) | outside(out_im, 32)))
    out_re = sat(out_re, 32)
    out_im = sat(out_im, 32)
    return out_re, out_im, h, saturated_output, saturated_transpose


# Packing

def row_words(u0):
    first = u0 // 4
    final = (u0 + POINTS - 1) // 4
    for uword in range(first, final + 1):
        mask = 0
        for k in range(4):
            if u0 <= 4 * uword + k <= u0 + POINTS - 1:
                mask |= 1 << k
        yield uword, mask


def subgrid_updates(seq, u0, v0, planes, taper, scale, width=FFT_W):
    """planes: four (re, im) pairs indexed [y][x].

    Returns (updates, saturated_output, saturated_transpose). Points outside
    the mask carry zero; the partition's data there is not specified.
    """
    updates = []
    saturated_output = 0
    saturated_transpose = 0
    for pol, (pixel_re, pixel_im) in enumerate(planes):
        out_re, out_im, _, sat_out, sat_tr = transform_plane(
            pixel_re, pixel_im, taper, scale, width)
        saturated_output += sat_out
        saturated_transpose += sat_tr
        for ky in range(POINTS):
            for uword, mask in row_words(u0):
                points = []
                for k in range(4):
                    kx = 4 * uword + k - u0
                    if mask >> k & 1:
                        points.append((int(out_re[ky][kx]), int(out_im[ky][kx])))
                    else:
                        points.append((0, 0))
                updates.append(Update(seq, pol, v0 + ky, uword, mask, tuple(points), False))
    updates[-1] = updates[-1]._replace(last=True)
    return updates, saturated_output, saturated_transpose


def descriptor_word(d):
    return (d.seq << 24) | (d.v << 12) | d.u


def update_word(up):
    data = 0
    for k, (re, im) in enumerate(up.points):
        data |= (re & 0xFFFFFFFF) << (64 * k)
        data |= (im & 0xFFFFFFFF) << (64 * k + 32)
    word = data
    word |= up.mask << 256
    word |= up.uword << 260
    word |= up.v << 271
    word |= up.pol << 284
    word |= up.seq << 286
    word |= int(up.last) << 302
    return word


# Packet building

def header(kind, length, fields=0, last=False):
    return (last, (kind << 56) | (length << 40) | fields)


def pixel_word(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def subgrid_payload(planes):
    beats = []
    for pixel_re, pixel_im in planes:
        for b in range(PLANE_BEATS):
            y = b // 16
            x = 2 * (b % 16)
            low = pixel_word(int(pixel_re[y][x]), int(pixel_im[y][x]))
            high = pixel_word(int(pixel_re[y][x + 1]), int(pixel_im[y][x + 1]))
            beats.append((False, (high << 32) | low))
    return beats


def subgrid_packet(seq, u0, v0, planes):
    fields = (seq << 24) | (v0 << 12) | u0
    beats = [header(SUBGRID, SUBGRID_BEATS, fields)] + subgrid_payload(planes)
    beats[-1] = (True, beats[-1][1])
    return beats


def taper_packet(table):
    beats = [header(TAPER, 8)]
    for k in range(8):
        data = 0
        for i in range(4):
            data |= (table[4 * k + i] & 0xFFFF) << (16 * i)
        beats.append((k == 7, data))
    return beats


def scale_packet(shift):
    return [header(SCALE, 0, shift & 0x3F, last=True)]


def sync_packet(kind=0xFF):
    """One-beat packet of an unlisted type, sent first after a reset."""
    return [header(kind, 0, 0, last=True)]


# Stream parser

class StreamResult:
    def __init__(self):
        self.descriptors = []
        self.updates = []
        self.subgrids = []
        self.drops = 0
        self.saturated_output = 0
        self.saturated_transpose = 0
        self.incomplete = False


def parse_stream(beats, taper=None, scale=0, after_reset=True, width=FFT_W):
    """Run a list of (last, data) beats through the partition's parser.

    Returns a StreamResult. A SUBGRID whose payload is cut off by the end of
    the list has sent its descriptor but no updates (incomplete is set).
    """
    taper = list(taper) if taper is not None else [UNITY] * POINTS
    result = StreamResult()
    position = 0
    count = len(beats)

    def discard_through_last(start):
        i = start
        while i < count:
            if beats[i][0]:
                return i + 1
            i += 1
        return count

    if after_reset:
        position = discard_through_last(0)

    while position < count:
        last, data = beats[position]
        kind = data >> 56
        length = (data >> 40) & 0xFFFF
        position += 1

        if kind not in LENGTH or length != LENGTH[kind]:
            result.drops += 1
            if not last:
                position = discard_through_last(position)
            continue

        if kind == SCALE:
            scale = signed(data, 6)
            if not last:
                result.drops += 1
                position = discard_through_last(position)
            continue

        if kind == TAPER:
            if last:
                result.drops += 1
                continue
            for k in range(8):
                if position >= count:
                    return result
                beat_last, beat_data = beats[position]
                position += 1
                for i in range(4):
                    taper[4 * k + i] = (beat_data >> (16 * i)) & 0xFFFF
                if beat_last and k < 7:
                    result.drops += 1
                    break
                if k == 7 and not beat_last:
                    result.drops += 1
                    position = discard_through_last(position)
            continue

        # SUBGRID
        seq = (data >> 24) & 0xFFFF
        v0 = (data >> 12) & 0xFFF
        u0 = data & 0xFFF
        result.descriptors.append(Descriptor(seq, v0, u0))
        pixels = []
        cut = last
        while not cut and len(pixels) < SUBGRID_BEATS:
            if position >= count:
                result.incomplete = True
                return result
            beat_last, beat_data = beats[position]
            position += 1
            pixels.append(beat_data)
            if beat_last and len(pixels) < SUBGRID_BEATS:
                cut = True
        if cut:
            result.drops += 1
        elif not beats[position - 1][0]:
            result.drops += 1
            position = discard_through_last(position)
        pixels += [0] * (SUBGRID_BEATS - len(pixels))

        planes = unpack_planes(pixels)
        updates, sat_out, sat_tr = subgrid_updates(seq, u0, v0, planes, taper, scale, width)
        result.updates += updates
        result.subgrids.append(Subgrid(seq, u0, v0, scale, tuple(taper), updates))
        result.saturated_output += sat_out
        result.saturated_transpose += sat_tr

    return result


def unpack_planes(payload):
    planes = []
    for p in range(PLANES):
        pixel_re = np.zeros((POINTS, POINTS), dtype=np.int64)
        pixel_im = np.zeros((POINTS, POINTS), dtype=np.int64)
        for b in range(PLANE_BEATS):
            data = payload[p * PLANE_BEATS + b]
            y = b // 16
            x = 2 * (b % 16)
            for half in range(2):
                pixel = data >> (32 * half)
                pixel_re[y][x + half] = signed(pixel, 16)
                pixel_im[y][x + half] = signed(pixel >> 16, 16)
        planes.append((pixel_re, pixel_im))
    return planes


# Double-precision reference, for accuracy studies only

def reference_fft32(re, im):
    """Unnormalized 32-point DFT scaled by 1/32, as the halving stages give."""
    x = np.asarray(re, dtype=float) + 1j * np.asarray(im, dtype=float)
    return np.fft.fft(x, axis=0) / POINTS


def reference_plane(pixel_re, pixel_im, taper, scale=0):
    """Exact 2-D DFT of the tapered plane in pixel units, times 2^scale."""
    factor = np.asarray(taper, dtype=float) / UNITY
    a = np.asarray(pixel_re, dtype=float) + 1j * np.asarray(pixel_im, dtype=float)
    a = a * factor[:, None] * factor[None, :]
    return np.fft.fft2(a) * 2.0 ** scale
