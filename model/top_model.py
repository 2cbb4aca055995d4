"""Reference model of the top (idg_top): tile sequencing, landing and tile-port packets."""

from collections import namedtuple

import part_model

TILE_POINTS = 64
TILE_WORDS = 4096
BANKS = 16
SEQ_MOD = 1 << 16
WINDOW = 1 << 15
TABLE_ENTRIES = 8

ORIGIN = 0x10
TILE = 0x20
STATUS = 0x21

Origin = namedtuple("Origin", "first last vt ut load")

COUNTER_BITS = {
    "saturated_adds": 32,
    "clipped_points": 32,
    "dropped_packets": 16,
    "dropped_sequences": 16,
    "retired_sequences": 16,
    "partition_saturations": 16,
}


def sat32(x):
    return part_model.sat(x, 32)


def seq_offset(seq, base):
    """Distance of seq ahead of base, modulo 2^16."""
    return (seq - base) % SEQ_MOD


def seq_before(seq, base):
    """True when seq lies behind base in the window of 2^15."""
    return 0 < seq_offset(base, seq) <= WINDOW


def word_index(pol, v, uword):
    return (pol << 10) | (v << 4) | uword


def grid_word(points):
    data = 0
    for k, (re, im) in enumerate(points):
        data |= (re & 0xFFFFFFFF) << (64 * k)
        data |= (im & 0xFFFFFFFF) << (64 * k + 32)
    return data


def grid_points(data):
    points = []
    for k in range(4):
        re = part_model.signed(data >> (64 * k), 32)
        im = part_model.signed(data >> (64 * k + 32), 32)
        points.append((re, im))
    return tuple(points)


# Tile-in packets

def origin_packet(first, last, vt, ut, load=None):
    length = TILE_WORDS if load is not None else 0
    data = (ORIGIN << 248) | (length << 232)
    data |= (first & 0xFFFF) << 216
    data |= (last & 0xFFFF) << 200
    data |= (vt & 0xFFF) << 188
    data |= (ut & 0xFFF) << 176
    data |= int(load is not None) << 175
    beats = [(load is None, data)]
    if load is not None:
        for w in range(TILE_WORDS):
            beats.append((w == TILE_WORDS - 1, grid_word(load[w])))
    return beats


# Tile-out packets

def tile_header(tile, flags=0):
    data = (TILE << 248) | (TILE_WORDS << 232)
    data |= (tile.first & 0xFFFF) << 216
    data |= (tile.last & 0xFFFF) << 200
    data |= (tile.vt & 0xFFF) << 188
    data |= (tile.ut & 0xFFF) << 176
    data |= tile.count("saturated_adds") << 144
    data |= tile.count("clipped_points") << 112
    data |= tile.count("dropped_packets") << 96
    data |= tile.count("dropped_sequences") << 80
    data |= tile.count("retired_sequences") << 64
    data |= tile.count("partition_saturations") << 48
    data |= flags & 0x7
    return data


def status_packet():
    return [(True, (STATUS << 248) | 1)]


class Tile:
    def __init__(self, origin):
        self.first = origin.first & 0xFFFF
        self.last = origin.last & 0xFFFF
        self.vt = origin.vt & 0xFFF
        self.ut = origin.ut & 0xFFC
        if origin.load is not None:
            self.words = [list(points) for points in origin.load]
        else:
            self.words = [[(0, 0)] * 4 for _ in range(TILE_WORDS)]
        self.counters = dict.fromkeys(COUNTER_BITS, 0)
        self.flags = 0
        self.aborted = False

    def count(self, name):
        return min(self.counters[name], (1 << COUNTER_BITS[name]) - 1)

    def holds(self, seq):
        """A range whose last lies behind its first in the window holds no sequence."""
        return seq_offset(seq, self.first) < WINDOW and seq_offset(self.last, seq) < WINDOW

    def land(self, update):
        uw = update.uword - (self.ut >> 2)
        v = update.v - self.vt
        if not (0 <= uw < BANKS and 0 <= v < TILE_POINTS):
            self.counters["clipped_points"] += bin(update.mask).count("1")
            return
        index = word_index(update.pol, v, uw)
        word = self.words[index]
        for k in range(4):
            if not update.mask >> k & 1:
                continue
            old_re, old_im = word[k]
            new_re, new_im = update.points[k]
            re = sat32(old_re + new_re)
            im = sat32(old_im + new_im)
            if re != old_re + new_re or im != old_im + new_im:
                self.counters["saturated_adds"] += 1
            word[k] = (re, im)

    def packet(self):
        beats = [(False, tile_header(self, self.flags))]
        for w in range(TILE_WORDS):
            beats.append((w == TILE_WORDS - 1, grid_word(self.words[w])))
        return beats


class TopModel:
    """Tile state of the top, at the level of sequence numbers rather than cycles.

    Calls are made in the order in which the events take effect in the design,
    and each counted event goes to the tile whose sweep started last. Subgrids
    land in sequence order when their tile is closed, which gives the words
    that every legal landing order gives.
    """

    def __init__(self):
        self.packets = []
        self.clear()

    def clear(self):
        self.tile = None
        self.expected = None
        self.table = {}
        self.waiting = []
        self.resolved = set()

    def core_reset(self):
        """Core reset alone: tile, table and sequence are lost, STATUS follows."""
        self.clear()
        self.packets.append(status_packet())

    def abort(self, cut=()):
        """NoC reset with a tile current: the sequences in cut lose their updates."""
        for seq in cut:
            self.table.pop(seq, None)
            self.tile.counters["dropped_sequences"] += 1
            self.resolved.add(seq)
        while self.expected in self.resolved:
            self.expected = (self.expected + 1) % SEQ_MOD
        self.tile.flags |= 0b001
        self.tile.aborted = True

    # tile sequencing

    def origin(self, first, last, vt, ut, load=None):
        """An ORIGIN starts its sweep; returns the new tile."""
        origin = Origin(first, last, vt, ut, load)
        outgoing = self.tile
        if outgoing is not None:
            self.close()
        tile = Tile(origin)
        self.tile = tile
        if outgoing is None:
            self.expected = tile.first
        elif seq_before(self.expected, tile.first):
            while self.expected != tile.first:
                self.retire(self.expected)
        if outgoing is not None:
            self.packets.append(outgoing.packet())
        self.examine_waiting()
        return tile

    def close(self):
        """Land the current tile's sequences in order; missing ones retire."""
        tile = self.tile
        while tile.holds(self.expected) and not tile.aborted:
            entry = self.table.pop(self.expected, None)
            if entry is None:
                self.retire(self.expected)
                continue
            for update in entry:
                tile.land(update)
            self.resolved.add(self.expected)
            self.expected = (self.expected + 1) % SEQ_MOD
            self.examine_waiting()

    def retire(self, seq):
        self.tile.counters["retired_sequences"] += 1
        self.resolved.add(seq)
        self.expected = (seq + 1) % SEQ_MOD

    # descriptors and counted events

    def subgrid(self, seq, updates):
        """A descriptor reaches the ordering unit, followed by its updates."""
        self.waiting.append((seq & 0xFFFF, list(updates)))
        self.examine_waiting()

    def examine_waiting(self):
        if self.tile is None:
            return
        held = []
        for seq, updates in self.waiting:
            if seq in self.resolved or seq in self.table or seq_before(seq, self.expected):
                self.tile.counters["dropped_sequences"] += 1
            elif seq_offset(seq, self.expected) < TABLE_ENTRIES:
                self.table[seq] = updates
            else:
                held.append((seq, updates))
        self.waiting = held

    def dropped_packets(self, count=1):
        if self.tile is not None:
            self.tile.counters["dropped_packets"] += count

    def partition_saturations(self, count):
        if self.tile is not None:
            self.tile.counters["partition_saturations"] += count

