#!/usr/bin/env python3
"""Write the top testbench's vectors, tests/cases/top_NAME_*.hex."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import part_model  # noqa: E402
from part_model import POINTS, UNITY  # noqa: E402
from top_model import TILE_WORDS, TopModel, origin_packet  # noqa: E402

STREAMS = 4
MARKS = 8
COUNT_WORDS = 8 + 5 * MARKS
TIN = 4
RESET_STEPS = 36


class Case:
    """Streams, tile-in packets and the model's tile-out packets of one run."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.streams = [[] for _ in range(STREAMS)]
        self.tin = []
        self.marks = [[] for _ in range(STREAMS + 1)]
        self.model = TopModel()
        self.taper = [[UNITY] * POINTS for _ in range(STREAMS)]
        self.scale = [0] * STREAMS
        self.sent = [[] for _ in range(STREAMS)]
        self.drops = [0] * STREAMS

    # stimulus

    def mark(self, stream):
        beats = self.tin if stream == TIN else self.streams[stream]
        self.marks[stream].append(len(beats))

    def sync(self, stream):
        if self.streams[stream]:
            self.drops[stream] += 1
        self.streams[stream] += part_model.sync_packet()

    def planes(self, amplitude=8000):
        planes = []
        for _ in range(part_model.PLANES):
            re = self.rng.integers(-amplitude, amplitude + 1, size=(POINTS, POINTS))
            im = self.rng.integers(-amplitude, amplitude + 1, size=(POINTS, POINTS))
            planes.append((re, im))
        return planes

    def subgrid(self, stream, seq, u, v, planes=None, lands=True):
        if planes is None:
            planes = self.planes()
        packet = part_model.subgrid_packet(seq, u, v, planes)
        self.streams[stream] += packet
        result = part_model.parse_stream(packet, taper=self.taper[stream],
                                         scale=self.scale[stream], after_reset=False)
        assert result.drops == 0 and len(result.subgrids) == 1
        self.sent[stream] += result.updates
        self.model.partition_saturations(result.saturated_output + result.saturated_transpose)
        if lands:
            self.model.subgrid(seq, result.updates)

    def broken_subgrid(self, stream, seq, u, v, kind=0x07):
        """A SUBGRID whose header type was corrupted: dropped through last."""
        packet = part_model.subgrid_packet(seq, u, v, self.planes())
        last, data = packet[0]
        data = (data & ~(0xFF << 56)) | (kind << 56)
        packet[0] = (last, data)
        self.streams[stream] += packet
        self.drops[stream] += 1
        self.model.dropped_packets(1)

    def set_taper(self, stream, table):
        self.streams[stream] += part_model.taper_packet(table)
        self.taper[stream] = list(table)

    def set_scale(self, stream, shift):
        self.streams[stream] += part_model.scale_packet(shift)
        self.scale[stream] = shift

    def origin(self, first, last, vt, ut, load=None):
        self.tin += origin_packet(first, last, vt, ut, load)
        return self.model.origin(first, last, vt, ut, load)

    def origin_cut(self, first, last, vt, ut, load, words, extra=0):
        """An ORIGIN with LOAD whose last comes on load word `words`, or `extra` beats after the 4096th.

        The missing words load as zero, and either form counts as a dropped packet in the new tile.
        """
        packet = origin_packet(first, last, vt, ut, load)
        header, payload = packet[0], packet[1:1 + words]
        payload += [(False, int(self.rng.integers(1 << 62)) << 194) for _ in range(extra)]
        payload = [(False, data) for _, data in payload]
        payload[-1] = (True, payload[-1][1])
        self.tin += [header] + payload
        delivered = load[:words] + [[(0, 0)] * 4 for _ in range(TILE_WORDS - words)]
        tile = self.model.origin(first, last, vt, ut, delivered)
        self.model.dropped_packets(1)
        return tile

    def origin_packet_only(self, first, last, vt, ut, load=None):
        """An ORIGIN that the bench sends but that never starts a sweep."""
        self.tin += origin_packet(first, last, vt, ut, load)

    def bad_tin_packet(self, kind=0x55):
        self.tin.append((False, (kind << 248) | (1 << 232)))
        self.tin.append((True, 0))
        self.model.dropped_packets(1)

    def load_words(self, amplitude=100000, saturating=0):
        words = []
        for _ in range(TILE_WORDS):
            values = self.rng.integers(-amplitude, amplitude + 1, size=8)
            words.append([(int(values[2 * k]), int(values[2 * k + 1])) for k in range(4)])
        for index in self.rng.choice(TILE_WORDS, size=saturating, replace=False):
            sign = 1 if self.rng.integers(2) else -1
            edge = sign * ((1 << 31) - 1000)
            words[index] = [(edge, -edge)] * 4
        return words

    def offset(self, base, low=-12, high=44):
        """An unaligned subgrid offset near a tile edge."""
        value = base + int(self.rng.integers(low, high + 1))
        if value % 4 == 0:
            value += 1
        return value

    # output

    def write(self, folder):
        tout = [beat for packet in self.model.packets for beat in packet]
        files = {}
        for n in range(STREAMS):
            files["sg%d" % n] = (self.streams[n], 17)
        files["tin"] = (self.tin, 65)
        files["tout"] = (tout, 65)
        header = "// generated by model/gen_top_cases.py, case %s\n" % self.name

        for suffix, (beats, digits) in files.items():
            path = os.path.join(folder, "top_%s_%s.hex" % (self.name, suffix))
            with open(path, "w") as out:
                out.write(header)
                width = 4 * (digits - 1)
                for last, data in beats:
                    out.write("%0*x\n" % (digits, (int(last) << width) | data))

        counts = [len(self.streams[n]) for n in range(STREAMS)] + [len(self.tin), len(tout)]
        counts += [0] * (8 - len(counts))
        for stream in range(STREAMS + 1):
            size = counts[stream]
            marks = self.marks[stream] + [size] * (MARKS - len(self.marks[stream]))
            counts += marks[:MARKS]
        assert len(counts) == COUNT_WORDS
        with open(os.path.join(folder, "top_%s_count.hex" % self.name), "w") as out:
            out.write(header)
            out.write("// beats of sg0..sg3, tin, tout, two spare, then eight marks each for sg0..sg3 and tin\n")
            for value in counts:
                out.write("%08x\n" % value)


def check_streams(case):
    """Parse each whole stream once more; it must give the updates sent packet by packet."""
    for n in range(STREAMS):
        result = part_model.parse_stream(case.streams[n], after_reset=True)
        assert not result.incomplete, "stream %d ends inside a packet" % n
        assert result.drops == case.drops[n], "stream %d drops %d packets" % (n, result.drops)
        assert result.updates == case.sent[n], "stream %d differs from its packets" % n


# Cases

def spheroidal_taper():
    """A smooth taper, 1.0 at the centre and about 0.1 at the edges."""
    x = (np.arange(POINTS) - (POINTS - 1) / 2) / (POINTS / 2)
    return [int(round(UNITY * np.exp(-2.3 * value * value))) for value in x]


def workload():
    case = Case("workload", 11)
    for n in range(STREAMS):
        case.sync(n)
        case.set_taper(n, spheroidal_taper())
        case.mark(n)

    # a dozen overlapping subgrids a stream in one tile, for the steady-state interval
    case.mark(TIN)
    case.origin(0, 47, 96, 200)
    for seq in range(48):
        case.subgrid(seq % 4, seq, case.offset(200), case.offset(96))

    # the next tile's subgrids wait for its sweep
    case.mark(TIN)
    case.origin(48, 51, 128, 232)
    for seq in range(48, 52):
        case.subgrid(seq % 4, seq, case.offset(232), case.offset(128))
    case.mark(TIN)
    case.origin(52, 55, 160, 264)
    return case


def origin():
    case = Case("origin", 12)
    for n in range(STREAMS):
        case.sync(n)
    for seq in range(8):
        case.subgrid(seq % 4, seq, case.offset(1000), case.offset(2000))
    for n in range(STREAMS):
        case.mark(n)
    case.mark(TIN)
    case.origin(0, 7, 2000, 1000, case.load_words(saturating=64))
    case.mark(TIN)
    case.bad_tin_packet()
    case.mark(TIN)
    case.origin_packet_only(8, 11, 2010, 1020)
    case.mark(TIN)
    case.origin(8, 11, 2016, 1018)
    for seq in range(8, 12):
        case.subgrid(seq % 4, seq, case.offset(1016), case.offset(2016))
    case.mark(TIN)
    case.origin(12, 15, 2048, 1048)
    return case


def sequence():
    case = Case("sequence", 13)
    for n in range(STREAMS):
        case.sync(n)
    case.mark(TIN)
    case.origin(100, 111, 64, 64)
    u = [case.offset(64) for _ in range(20)]
    v = [case.offset(64) for _ in range(20)]

    # slow stream with the oldest sequence
    case.subgrid(3, 100, u[0], v[0])
    case.broken_subgrid(3, 111, u[11], v[11])

    case.subgrid(0, 101, u[1], v[1])
    case.subgrid(0, 105, u[5], v[5])
    case.subgrid(0, 105, u[5] + 2, v[5], lands=False)
    case.model.subgrid(105, [])
    case.subgrid(0, 109, u[9], v[9])

    case.subgrid(1, 102, u[2], v[2])
    case.broken_subgrid(1, 103, u[3], v[3])
    case.set_scale(1, 17)
    case.subgrid(1, 106, u[6], v[6])
    case.set_scale(1, 0)
    case.subgrid(1, 110, u[10], v[10])

    case.subgrid(2, 90, u[12], v[12], lands=False)
    case.model.subgrid(90, [])
    case.subgrid(2, 104, u[4], v[4])
    case.subgrid(2, 107, u[6] + 1, v[6] + 1)
    case.subgrid(2, 108, u[8], v[8])

    case.mark(TIN)
    case.origin(112, 120, 128, 128)
    return case


def core_reset():
    case = Case("core_reset", 14)
    for n in range(STREAMS):
        case.sync(n)
    case.mark(TIN)
    case.origin(0, 3, 300, 400)
    for seq in range(4):
        case.subgrid(seq, seq, case.offset(400), case.offset(300))
    case.mark(TIN)
    case.origin(4, 7, 310, 404, case.load_words())
    for seq in range(4, 12):
        case.subgrid(seq % 4, seq, case.offset(404), case.offset(310), lands=False)

    case.model.core_reset()
    for n in range(STREAMS):
        case.mark(n)
        case.sync(n)
    case.mark(TIN)
    case.origin(20, 23, 320, 420)
    for seq in range(20, 24):
        case.subgrid(seq % 4, seq, case.offset(420), case.offset(320))
    case.mark(TIN)
    case.origin(24, 27, 330, 428)
    return case


def noc_reset():
    case = Case("noc_reset", 15)
    for n in range(STREAMS):
        case.sync(n)
    case.mark(TIN)
    case.origin(0, 3, 500, 600)
    for seq in range(4):
        case.subgrid(seq, seq, case.offset(600), case.offset(500), lands=False)
    for n in range(STREAMS):
        case.mark(n)
    for seq in range(4, 8):
        case.subgrid(seq % 4, seq, case.offset(604), case.offset(510), lands=False)
    for n in range(STREAMS):
        case.mark(n)

    # first LOAD is cut by the reset before it starts; the resent one is aborted
    load_b = case.load_words()
    case.mark(TIN)
    case.origin_packet_only(4, 7, 510, 604, load_b)
    case.mark(TIN)
    case.model.abort(cut=range(4))
    case.origin(4, 7, 510, 604, load_b)
    case.model.tile.flags = 0b110

    case.mark(TIN)
    case.origin(8, 11, 520, 612)
    for seq in range(8, 12):
        case.subgrid(seq % 4, seq, case.offset(612), case.offset(520))

    case.mark(TIN)
    case.origin(12, 15, 530, 620, case.load_words())
    case.model.abort()
    case.mark(TIN)
    case.origin(16, 19, 540, 628)
    return case


def reset_length():
    case = Case("reset_length", 16)
    for n in range(STREAMS):
        case.sync(n)
    case.mark(0)
    case.sync(0)

    # one empty tile per reset step, never compared word by word
    case.mark(TIN)
    for step in range(RESET_STEPS):
        case.origin_packet_only(1000 + step, 1000 + step, 8 * step, 16 * step)

    case.mark(TIN)
    case.origin(50, 50, 600, 704, case.load_words())
    case.subgrid(0, 50, case.offset(704), case.offset(600))
    case.mark(TIN)
    case.origin(51, 51, 640, 704)
    return case


def load_length():
    case = Case("load_length", 18)
    for n in range(STREAMS):
        case.sync(n)

    # a LOAD cut after 100 words, whose tile must fill without more tile-in traffic
    case.mark(TIN)
    case.origin_cut(0, 11, 900, 1100, case.load_words(), 100)
    for seq in range(12):
        case.subgrid(seq % 4, seq, case.offset(1100), case.offset(900))
    for n in range(STREAMS):
        case.mark(n)

    # one LOAD running 2 beats past its end, one cut a word short, then plain tiles
    case.mark(TIN)
    case.origin_cut(12, 12, 904, 1104, case.load_words(), TILE_WORDS, extra=2)
    case.subgrid(0, 12, case.offset(1104), case.offset(904))
    case.mark(TIN)
    case.origin_cut(13, 13, 908, 1108, case.load_words(), TILE_WORDS - 1)
    case.subgrid(1, 13, case.offset(1108), case.offset(908))
    case.mark(TIN)
    case.origin(14, 14, 912, 1112)
    case.subgrid(2, 14, case.offset(1112), case.offset(912))
    case.mark(TIN)
    case.origin(15, 15, 916, 1116)
    return case


def flush_rate():
    case = Case("flush_rate", 17)
    for n in range(STREAMS):
        case.sync(n)
    case.mark(TIN)
    case.origin(0, 0, 700, 800, case.load_words())
    case.subgrid(0, 0, case.offset(800), case.offset(700))
    case.mark(TIN)
    case.origin(1, 1, 740, 820, case.load_words())
    return case


def order_entry():
    case = Case("order_entry", 19)
    for n in range(STREAMS):
        case.sync(n)

    # Sequence 0 lands slowly on stream 3, apart from the rest, while 1 to 7
    # finish and 8, 9 and 10 wait ahead of the window. Subgrid 16, of the
    # next tile, follows 0 at full speed and enters the table when 8 finishes.
    case.mark(TIN)
    case.origin(0, 15, 0, 0)
    case.subgrid(3, 0, 40, 0)
    case.mark(3)
    for seq in range(1, 16):
        case.subgrid(seq % 3, seq, 1, 1)
    case.subgrid(3, 16, 64, 0)
    for n in range(STREAMS):
        case.mark(n)
    case.mark(TIN)
    case.origin(16, 16, 0, 64)

    # Sequence 17 lands slowly with 18 behind it on the same words, while 19
    # to 24 finish. Subgrid 25, of the next tile, has its first update ready
    # when 17 frees its table entry, at a word that tile [17, 24] holds too.
    case.mark(TIN)
    case.origin(17, 24, 64, 0)
    case.subgrid(3, 17, 40, 96)
    case.subgrid(0, 18, 40, 96)
    for seq in range(19, 26):
        case.subgrid(1 + (seq - 19) % 2, seq, 1, 64)
    case.mark(TIN)
    case.origin(25, 25, 64, 0)
    case.mark(TIN)
    case.origin(26, 26, 128, 0)
    return case


def range_behind():
    case = Case("range_behind", 20)
    for n in range(STREAMS):
        case.sync(n)
    case.mark(TIN)
    case.origin(0, 0, 0, 0)
    case.subgrid(0, 0, 3, 3)

    # [1, 0] holds no sequence, so subgrid 1 waits for [1, 1]
    case.mark(TIN)
    behind = case.origin(1, 0, 64, 64, case.load_words())
    case.subgrid(1, 1, 3, 3)
    case.mark(TIN)
    case.origin(1, 1, 0, 0)
    assert not any(behind.counters.values())
    case.mark(TIN)
    case.origin(2, 2, 128, 128)
    return case


def reset_skew():
    case = Case("reset_skew", 22)
    for n in range(STREAMS):
        case.sync(n)
    case.mark(TIN)
    case.origin(0, 0, 200, 300)
    case.subgrid(0, 0, case.offset(300), case.offset(200))
    case.mark(TIN)
    case.origin(1, 1, 240, 300)

    # a core reset alone, then both pins together
    case.model.core_reset()
    case.model.clear()
    for n in range(STREAMS):
        case.mark(n)
        case.sync(n)
    case.mark(TIN)
    case.origin(2, 2, 280, 300)
    case.subgrid(0, 2, case.offset(300), case.offset(280))
    case.mark(TIN)
    case.origin(3, 3, 320, 300)
    return case


def rate():
    case = Case("rate", 21)
    for n in range(STREAMS):
        case.sync(n)

    # each stream on its own 9-word rows, none shared
    case.mark(TIN)
    case.origin(0, 47, 1024, 1024)
    for seq in range(48):
        stream = seq % 4
        case.subgrid(stream, seq, 1025 + 36 * (stream % 2), 1024 + 32 * (stream // 2))
    case.mark(TIN)
    case.origin(48, 48, 1152, 1024)
    return case


CASES = {
    "workload": workload,
    "origin": origin,
    "sequence": sequence,
    "core_reset": core_reset,
    "noc_reset": noc_reset,
    "reset_length": reset_length,
    "flush_rate": flush_rate,
    "load_length": load_length,
    "order_entry": order_entry,
    "range_behind": range_behind,
    "reset_skew": reset_skew,
    "rate": rate,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names:
        case = CASES[name]()
        check_streams(case)
        case.write(args.out)
        print("top_%s: %s tin %d tout %d" % (
            name, " ".join(str(len(s)) for s in case.streams), len(case.tin),
            sum(len(p) for p in case.model.packets)))


if __name__ == "__main__":
    main()
