#!/usr/bin/env python3
"""Growth and accuracy of the partition's FFT for FFT_W = 16 to 20."""

import argparse
import sys

import numpy as np

import part_model as m
from gen_part_cases import noise_plane, source_plane, worst_plane

WIDTHS = range(16, 21)
FULL_TAPER = 0xFFFF


def sign_patterns():
    """Full-scale 32-point inputs that drive one output part to a peak."""
    n = np.arange(32)
    for k in range(32):
        phi = 2 * np.pi * n * k / 32
        cos = np.where(np.abs(np.cos(phi)) < 1e-9, 1.0, np.cos(phi))
        sin = np.where(np.abs(np.sin(phi)) < 1e-9, 1.0, np.sin(phi))
        for sign_re, sign_im in ((np.sign(cos), np.sign(sin)), (-np.sign(sin), np.sign(cos))):
            for flip in (1, -1):
                re = np.where(flip * sign_re >= 0, 0x7FFF, -0x8000)
                im = np.where(flip * sign_im >= 0, 0x7FFF, -0x8000)
                yield re, im


def growth(width, factor):
    """Peak magnitude inside the FFT over every sign pattern, at one taper factor."""
    peak = m.Peak()
    output = 0
    for re, im in sign_patterns():
        x_re = [m.apply_taper(int(v), factor, width) for v in re]
        x_im = [m.apply_taper(int(v), factor, width) for v in im]
        y_re, y_im = m.fft32(x_re, x_im, width, peak)
        output = max(output, max(abs(v) for v in y_re + y_im))
    full_scale = abs(m.apply_taper(-0x8000, factor, width))
    return peak, output / full_scale, full_scale


def plane_errors(planes, taper, width):
    errors = []
    saturated = [0, 0]
    peak = m.Peak()
    for re, im in planes:
        out_re, out_im, _, sat_out, sat_tr = m.transform_plane(re, im, taper, 0, width, peak)
        saturated[0] += sat_out
        saturated[1] += sat_tr
        exact = m.reference_plane(re, im, taper)
        errors.append(np.abs(np.concatenate([(out_re - exact.real).ravel(), (out_im - exact.imag).ravel()])))
    errors = np.concatenate(errors)
    return float(np.max(errors)), float(np.sqrt(np.mean(errors ** 2))), saturated, peak.overflow


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--planes", type=int, default=48, help="random planes of each kind")
    args = parser.parse_args()

    rng = np.random.default_rng(7)
    random_planes = [noise_plane(rng, 0x8000) for _ in range(args.planes)]
    random_planes += [source_plane(rng, int(rng.integers(1, 6)), 0x7FFF) for _ in range(args.planes)]
    worst_planes = []
    for ky, kx in [(0, 0), (1, 1), (3, 5), (16, 16), (7, 30), (2, 9), (31, 1), (11, 4)]:
        for part in ("re", "im"):
            worst_planes.append(worst_plane(ky, kx, part))
            worst_planes.append(worst_plane(ky, kx, part, negative=True))
    unity = [m.UNITY] * 32
    full = [FULL_TAPER] * 32

    rows = []
    for width in WIDTHS:
        lost = max(0, 18 - width)
        peak_unity, output_growth, scale_unity = growth(width, m.UNITY)
        peak_full, _, _ = growth(width, FULL_TAPER)
        guard_unity = width - 1 - peak_unity.value.bit_length()
        guard_full = width - 1 - peak_full.value.bit_length()
        random_max, random_rms, random_sat, random_over = plane_errors(random_planes, unity, width)
        worst_max, worst_rms, worst_sat, worst_over = plane_errors(worst_planes, unity, width)
        _, _, full_sat, full_over = plane_errors(worst_planes, full, width)
        overflow = peak_unity.overflow or peak_full.overflow or random_over or worst_over or full_over
        transpose_sat = random_sat[1] + worst_sat[1] + full_sat[1]
        output_sat = random_sat[0] + worst_sat[0] + full_sat[0]
        meets = lost == 0 and guard_unity >= 1 and not overflow
        rows.append((width, lost, output_growth, peak_unity.value / scale_unity, guard_unity, guard_full,
                     "yes" if overflow else "no", transpose_sat, output_sat,
                     random_max, random_rms, worst_max, worst_rms, "yes" if meets else "no"))

    print("FFT_W  lost  out_growth  growth  guard@1.0  guard@2.0  overflow  sat_tr  sat_out"
          "   rand_max  rand_rms  worst_max  worst_rms  bound")
    for row in rows:
        print("%5d  %4d  %10.3f  %6.3f  %9d  %9d  %8s  %6d  %7d  %9.0f  %8.0f  %9.0f  %9.0f  %5s" % row)
    print()
    print("lost: pixel bits dropped at the FFT input at unity taper")
    print("out_growth: peak output part over full-scale input, worst sign pattern, unity taper")
    print("growth: peak internal magnitude over full-scale input, worst sign pattern, unity taper")
    print("guard@1.0, guard@2.0: unused top bits at that peak, taper 0x8000 and 0xFFFF")
    print("overflow: any FFT value outside FFT_W bits; sat_tr, sat_out: saturated complex values")
    print("errors: output LSB at SCALE 0 against the double-precision 2-D DFT, %d random and %d worst-case planes"
          % (len(random_planes), len(worst_planes)))
    print("bound: every pixel bit kept at unity taper, one guard bit or more, no overflow")

    # the transpose word has a fixed scale, so small planes lose precision there
    amplitudes = [0x8000, 0x1000, 0x200, 0x40]
    print()
    print("signal to error ratio (dB) of random planes against their amplitude, unity taper")
    print("FFT_W  " + "  ".join("%8s" % ("2^%d" % (a.bit_length() - 1)) for a in amplitudes))
    for width in WIDTHS:
        ratios = []
        for amplitude in amplitudes:
            signal = 0.0
            error = 0.0
            for re, im in [noise_plane(rng, amplitude) for _ in range(8)]:
                out_re, out_im, _, _, _ = m.transform_plane(re, im, unity, 0, width)
                exact = m.reference_plane(re, im, unity)
                signal += np.sum(np.abs(exact) ** 2)
                error += np.sum(np.abs(out_re + 1j * out_im - exact) ** 2)
            ratios.append(10 * np.log10(signal / error))
        print("%5d  " % width + "  ".join("%8.1f" % r for r in ratios))
    return 0


if __name__ == "__main__":
    sys.exit(main())
