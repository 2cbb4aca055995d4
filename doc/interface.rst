Gianyar-IDG interface
=====================

Gianyar-IDG takes subgrids from four gridder streams, transforms each with a
2-D 32-point FFT in one of four partitions (``idg_part``, instances
``u_part0`` to ``u_part3``), and adds the results into a 64 x 64 uv grid tile
held at the top (``idg_top``). This document gives everything that can be seen
at the ports of both levels: signals, packets, numerics, ordering and resets.
A bench written from it alone must be able to predict every output word.

Conventions
-----------

All buses are little-endian (bit 0 is the least significant). Numbers are
two's complement unless marked unsigned. A transfer on a valid/ready stream
happens on a rising clock edge at which both ``valid`` and ``ready`` are high.
A sender keeps ``valid`` and the data stable until the transfer. ``last``
marks the final beat of a packet.

``rnd(x, s)`` is rounding half up of ``x / 2^s``, that is
``floor((x + 2^(s-1)) / 2^s)`` for ``s > 0`` and ``x`` for ``s = 0``.
``satN(x)`` clamps ``x`` to the ``N``-bit signed range.

Top ports (``idg_top``)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - southwest
     - core clock, 1,067 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - southwest
     - core reset, active low
   * - ``clk_noc``
     - in
     - 1
     - 
     - south
     - tile port clock, 900 MHz, asynchronous to ``clk_core``
   * - ``rst_noc_n``
     - in
     - 1
     - async
     - south
     - tile port reset, active low
   * - ``sgN_data`` (N = 0..3)
     - in
     - 64
     - clk_core
     - north
     - subgrid stream N, feeds ``u_partN``
   * - ``sgN_valid``, ``sgN_last``
     - in
     - 1
     - clk_core
     - north
     -
   * - ``sgN_ready``
     - out
     - 1
     - clk_core
     - north
     -
   * - ``tin_data``
     - in
     - 256
     - clk_noc
     - south
     - tile-in stream
   * - ``tin_valid``, ``tin_last``
     - in
     - 1
     - clk_noc
     - south
     -
   * - ``tin_ready``
     - out
     - 1
     - clk_noc
     - south
     -
   * - ``tout_data``
     - out
     - 256
     - clk_noc
     - south
     - tile-out stream
   * - ``tout_valid``, ``tout_last``
     - out
     - 1
     - clk_noc
     - south
     -
   * - ``tout_ready``
     - in
     - 1
     - clk_noc
     - south
     -
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - both
     - south
     - test mode: the reset synchronizers pass the reset pins straight through
   * - ``scan_in``
     - in
     - 128
     - both
     - south
     - chain inputs, see Scan chains
   * - ``scan_out``
     - out
     - 128
     - both
     - south
     - chain outputs

In functional use ``scan_en`` and ``scan_mode`` are held low.

Partition ports (``idg_part``)
------------------------------

The top connects ``sg_*`` of ``u_partN`` straight to its ports ``sgN_*``,
with no logic between (the layout adds a port buffer), and the partition
registers them on its side. Every
other partition port is registered on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     - south
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - south
     - synchronous reset, active low, from the top's core reset synchronizer through one register
   * - ``sg_data``, ``sg_valid``, ``sg_last``
     - in
     - 64, 1, 1
     - north
     - subgrid stream
   * - ``sg_ready``
     - out
     - 1
     - north
     -
   * - ``upd_desc_valid``
     - out
     - 1
     - south
     - one-cycle descriptor transfer
   * - ``upd_desc_seq``, ``upd_desc_u``, ``upd_desc_v``
     - out
     - 16, 12, 12
     - south
     - sequence number and offsets of an accepted SUBGRID header
   * - ``upd_desc_credit``
     - in
     - 1
     - south
     - one descriptor credit returned (one-cycle pulse)
   * - ``upd_valid``
     - out
     - 1
     - south
     - one-cycle update transfer
   * - ``upd_data``
     - out
     - 256
     - south
     - four points, see Grid word
   * - ``upd_mask``
     - out
     - 4
     - south
     - bit k set when point k is part of the subgrid
   * - ``upd_pol``
     - out
     - 2
     - south
     - polarization (plane number)
   * - ``upd_v``
     - out
     - 13
     - south
     - grid row, unsigned
   * - ``upd_uword``
     - out
     - 11
     - south
     - grid column divided by 4, unsigned
   * - ``upd_seq``
     - out
     - 16
     - south
     - subgrid sequence number
   * - ``upd_last``
     - out
     - 1
     - south
     - last update of the subgrid
   * - ``upd_credit``
     - in
     - 1
     - south
     - one update credit returned (one-cycle pulse)
   * - ``upd_drop``
     - out
     - 1
     - south
     - one-cycle pulse for each packet dropped or cut by the parser
   * - ``upd_sat``
     - out
     - 2
     - south
     - one-cycle pulses, one for each complex value saturated in either part: bit 0 by the output scaler, bit 1 by the transpose writer
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - south
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - south
     - chain inputs and outputs

Credits. A partition starts with 2 descriptor credits and 4 update credits.
It sends a descriptor or an update only while it holds a credit of that kind,
and spends one with each transfer. The top returns a descriptor credit when it
takes the descriptor out of its 2-entry descriptor queue for that partition,
and an update credit when it takes the update out of its 4-entry receive queue.
With registers on both sides the round trip is 4 cycles, so 4 update credits
sustain one update per cycle.

Subgrid stream packets
----------------------

Every packet starts with a header beat and ends with the beat that has
``sg_last`` set. The header holds:

============  ==========================================================
bits          field
============  ==========================================================
63:56         type
55:40         payload length in beats, unsigned
39:0          type-specific fields
============  ==========================================================

.. list-table::
   :header-rows: 1

   * - type
     - name
     - length
     - header fields
     - payload
   * - 0x01
     - SUBGRID
     - 2048
     - 39:24 sequence number (unsigned), 23:12 v offset, 11:0 u offset (both unsigned grid cells)
     - 4 planes of 512 beats, plane 0 first. Beat ``b`` of a plane holds row ``y = b / 16``, columns ``x = 2 (b mod 16)`` in bits 31:0 and ``x + 1`` in bits 63:32. A pixel holds re in bits 15:0 and im in bits 31:16.
   * - 0x02
     - TAPER
     - 8
     - none
     - Beat ``k`` holds unsigned Q1.15 factors for entries ``4k + i`` in bits ``16i+15 : 16i``.
   * - 0x03
     - SCALE
     - 0
     - 5:0 output shift, signed
     - none

The partition handles packets as follows.

* A header of another type, or of a listed type with another length, is
  dropped with all beats through ``last``, and ``upd_drop`` pulses once.
* SUBGRID. The header is accepted only when the 2-entry capture queue has room
  and a descriptor credit is held; ``sg_ready`` stays low until then. On
  acceptance the partition sends the descriptor and captures the sequence
  number, both offsets and the current SCALE value into the queue. The queue
  advances when that subgrid's first pass starts, so a later header never
  changes a subgrid already accepted. If ``last`` comes before the 2048th
  payload beat, the remaining pixels are taken as zero and ``upd_drop``
  pulses. If the 2048th payload beat lacks ``last``, the following beats are
  dropped through ``last`` and ``upd_drop`` pulses. Either way the subgrid is
  transformed and sent in full.
* TAPER. The header is held (``sg_ready`` low) until every subgrid accepted
  before it has finished its last pass. The payload beats then overwrite the
  table entries as they arrive. If ``last`` comes early the remaining entries
  keep their values and ``upd_drop`` pulses; beats past the eighth are dropped
  through ``last`` with a pulse. The stall costs about 520 cycles per TAPER
  packet when subgrids arrive back to back.
* A SUBGRID header that has ``last`` set is accepted: its descriptor is sent,
  all its pixels are zero, and ``upd_drop`` pulses once.
* SCALE. Sets the output shift used by the next SUBGRID header. A SCALE header
  without ``last`` still sets the shift, and the following beats are dropped
  through ``last`` with one pulse.
* After reset every taper entry is 0x8000 (1.0), the shift is 0, and the
  parser discards beats through the first beat with ``last``, with no
  ``upd_drop`` pulse (a sender that was between packets loses its next packet
  and should first send a one-beat packet of an unlisted type).
* From the second rising edge at which ``rst_core_n`` is sampled low (the
  value at that edge), ``sg_ready``, ``upd_valid``,
  ``upd_desc_valid``, ``upd_last``, ``upd_drop`` and ``upd_sat`` are low.
* A stream's sequence numbers must increase from one SUBGRID to the next.

Partition numerics
------------------

FFT_W is the FFT's internal width per real part (20 in this design; see the
specification for the choice). The partition transforms each plane ``p`` of
subgrid pixels ``a[y][x]`` in two passes with the same taper table ``t[0..31]``
(integers, 0x8000 is 1.0) and the same 32-point FFT.

1. Column pass. For each column ``x`` the FFT runs over ``y`` on
   ``rnd(a[y][x] * t[y], 33 - FFT_W)`` (re and im separately).
2. Transpose word. Each FFT output part is written as
   ``sat16(rnd(X, FFT_W - 16))``. The plane's headroom ``h`` is the largest
   value in 0..15 for which every written part ``v`` still fits 16 bits when
   shifted left by ``h`` (15 for an all-zero plane).
3. Row pass. For each row ``ky`` the FFT runs over ``x`` on
   ``rnd((T[ky][x] << h) * t[x], 33 - FFT_W)``.
4. Output. Each row-pass output part ``Y`` becomes
   ``sat32(Y << s)`` for ``s >= 0`` or ``sat32(rnd(Y, -s))`` for ``s < 0``,
   where ``s = SCALE + 30 - FFT_W - h``. With SCALE = 0 and no rounding the
   result equals the 2-D DFT of the tapered subgrid in pixel units, without
   normalization.

The FFT is a 32-point decimation in frequency, in five radix-2 butterfly
stages. Input index ``n = 16a + 8b + 4c + 2d + e``. Each butterfly gives
``rnd(p + q, 1)`` and ``rnd(p - q, 1)``. Between the stages the difference
branch is rotated:

* after stage 1 (pairs 16 apart, bit ``a``): by ``-j`` where ``b = 1`` and the
  branch is the difference of stage 1 (``kA = 1``);
* after stage 2: by ``W8^(kA + 2 kB)`` where ``c = 1``, with
  ``W8 (x + jy) = rnd((x + y) * 46341, 16) + j rnd((y - x) * 46341, 16)``,
  ``W8^2`` = ``-j`` exactly and ``W8^3 = -j W8``;
* after stage 3: by the general twiddle ``W32^(n2 k1)`` with
  ``n2 = 2d + e`` and ``k1 = kA + 2 kB + 4 kC``, from a table of
  ``wr[m] = round(65536 cos(2 pi m / 32))``,
  ``wi[m] = round(-65536 sin(2 pi m / 32))``, and
  ``re = rnd(x wr - y wi, 16)``, ``im = rnd(x wi + y wr, 16)``;
* after stage 4: by ``-j`` where ``e = 1`` and ``kD = 1``.

``-j (x + jy) = y - jx``. Here ``kA``, ``kB``, ``kC``, ``kD`` are 1 on the
difference branch of stages 1 to 4. The output index is
``k = kA + 2 kB + 4 kC + 8 kD + 16 kE``, so the FFT emits the frequencies in
bit-reversed order. The reference model in ``model/`` is the normative form of
this arithmetic.

The row pass processes ``ky = 0..31`` in order and the reorder buffer emits
``kx = 0..31`` in natural order.

Updates
-------

Output point ``(p, ky, kx)`` of a subgrid with offsets ``(u0, v0)`` goes to
grid row ``v = v0 + ky`` and grid column ``u = u0 + kx`` (13-bit sums, no
wrap). The packer groups a row's 32 points into the grid words
``uword = u / 4`` that they touch, 8 words for an aligned ``u0`` and 9
otherwise, and sends them in increasing ``uword`` with ``upd_mask`` marking
the points of the row. Points outside the mask are don't-care (this design
sends zero there). A subgrid sends its updates in (polarization, v,
uword) order, 1,024 to 1,152 of them, and sets ``upd_last`` on the final one.

Grid word
---------

A grid word holds four u-adjacent points of one polarization: point ``k``
(column ``4 uword + k``) has re in bits ``64k+31 : 64k`` and im in bits
``64k+63 : 64k+32``, each a 32-bit signed value.

Tile and banks
--------------

The tile is 64 x 64 points in four polarizations, with origin ``(ut, vt)``
(``ut`` a multiple of 4). Tile word index ``w = {pol[1:0], v[5:0], uw[3:0]}``
(``v`` and ``uw`` relative to the origin) lies in bank ``uw`` at address
``{pol, v}``. Consecutive words of a row lie in consecutive banks.

A bank's chip enable is asserted only for the two accesses of a slot in the
update lane: the read of the word at edge 2 and its write at edge 6, at the
same address (see Update lane). A sweep word is such a slot, and an update
that lies outside the tile is not. A core reset can cut a slot between its
read and its write. An idle bank is never enabled, because a read that
nothing uses still costs the power of a full access.

Tile-in packets
---------------

============  ==========================================================
bits          field
============  ==========================================================
255:248       type
247:232       payload length in words
231:0         type-specific fields
============  ==========================================================

ORIGIN (type 0x10): bits 231:216 first sequence number, 215:200 last sequence
number, 199:188 tile origin ``vt``, 187:176 tile origin ``ut`` (bits 177:176
are ignored and taken as zero), bit 175 LOAD. A range whose last lies behind
its first in the window of 2^15 holds no sequence (first 1 and last 0, for
example). The length is 4096 with LOAD and 0 without. With LOAD, 4096 grid words follow in tile word order. A packet of
another type or length is dropped through ``last`` and counted. A LOAD whose
``last`` comes before the 4096th word is completed with zero words and counted
as dropped; beats after the 4096th word, or after a header without LOAD, are
dropped through ``last`` and counted. A drop found in a LOAD's payload counts
in the tile that the LOAD belongs to. A LOAD whose header has ``tin_last``
has no payload, and its drop counts in the tile that is current when the
header is taken. The sweep of a LOAD cut short
completes with zeros without waiting for more tile-in words. An ORIGIN that
arrives while another is pending replaces it.

Tile-out packets
----------------

TILE (type 0x20), length 4096:

============  ==========================================================
bits          field (TILE header)
============  ==========================================================
231:216       first sequence number of the tile
215:200       last sequence number
199:188       ``vt``
187:176       ``ut``
175:144       saturated adds (points whose re or im saturated in the lane)
143:112       clipped points
111:96        dropped packets (partitions' ``upd_drop`` and tile-in drops)
95:80         dropped sequence numbers (descriptors behind the window or repeated, and subgrids cut by an abort)
79:64         retired sequence numbers
63:48         partition saturations (pulses on ``upd_sat``, both bits)
47:3          zero
2             LOAD of this tile was aborted by a NoC reset
1             the previous TILE was cut short by a NoC reset
0             this tile was cut by an abort (landing stopped)
============  ==========================================================

Counters saturate at their maximum. Each counts the events while the tile was
current, from the start of its sweep to the start of the next sweep. The 4096
grid words follow in tile word order, the last with ``tout_last``.

STATUS (type 0x21) is one beat with ``tout_last``, length 0, bit 0 set: the
core was reset, the tile was lost, and a new ORIGIN is needed.

Ordering unit
-------------

Sequence numbers are consecutive over the four streams, modulo 2^16, and
compared in a window of 2^15. The top holds ``expected``, the oldest sequence
not yet finished, dropped or retired; a table of 8 descriptor entries; a ninth
entry for the tile sweep; and the current tile (origin, first, last, state).

Descriptors. The head of each partition's descriptor queue is examined every
cycle:

* while no tile is current it is held;
* a sequence behind ``expected``, or one already in the table, is dropped and
  counted;
* a sequence in ``[expected, expected + 8)`` is entered in the table;
* a sequence ahead of the window is held, and the partition gets no
  descriptor credit back, so its next header waits. Its updates are not held.

Updates of a dropped, retired, skipped or cut sequence are discarded as they
reach the head of their receive queue, as are updates whose sequence is behind
``expected`` with no table entry. An update whose sequence is at or after
``expected`` with no table entry waits.

Updates. Each cycle the unit accepts at most one update, from the oldest
eligible head of the four receive queues. An update of subgrid ``s`` at word
``w`` is eligible when:

a. every sequence from ``expected`` to ``s - 1`` has a table entry;
b. every older entry whose rectangle covers ``w`` (the sweep covers the whole
   tile) has accepted an update at or past ``w`` in (polarization, v, uword)
   order, or has finished;
c. ``w`` is not among the words accepted in the last 4 cycles;
d. the bank of ``w`` is not the bank accepted exactly 4 cycles earlier;
e. ``s`` lies within the current tile's first and last sequence numbers, the
   tile is not aborted, and the tile's sweep has passed ``w``.

An accepted update whose word lies outside the tile is not written; its
masked-in points are counted as clipped. A subgrid finishes when its ``upd_last``
update is accepted, and ``expected`` then moves past every finished sequence.
Two updates to one word therefore always land in sequence order.

Retirement. A timer counts while ``expected`` has no table entry and either a
later sequence is held (it has a table entry or waits at the head of a
descriptor queue) or an ORIGIN is pending with ``expected`` inside the
current tile. It restarts whenever a descriptor arrives or an update is
accepted. After 65,536 cycles ``expected`` is retired (counted) and moves on.

Update lane. An accepted update is written 6 core cycles after acceptance:
bank read address at 1, SRAM read at 2, first 4:1 crossbar level at 3, second
at 4, saturating add at 5, SRAM write at 6. Each point's re and im are added
as ``sat32(old + new)``; a masked point adds zero.

Tile sequencing
---------------

After a core reset there is no tile and nothing lands. An ORIGIN becomes
pending. It starts its sweep once no tile is current, or the current tile is
aborted, or the current tile holds no sequence, or every sequence up to the
current tile's last has finished, been dropped or been retired, and the lane
is empty. At the start of the sweep:

1. the TILE header of the outgoing tile, with its counters, is sent if a tile
   was current, and the counters restart. If no tile was current, the sweep
   sends nothing;
2. the new tile becomes current, with origin and range from the ORIGIN. If no
   tile was current, ``expected`` becomes the first sequence number.
   Otherwise it moves forward to the first if it is behind it; the skipped
   sequences are counted as retired, and their table entries and any of
   their updates are discarded.

The sweep then visits every word in tile word order, one per cycle at most,
reading the old word into the TILE and writing zero, or the next LOAD word.

The new tile's subgrids follow the sweep word by word through rule (b). A
sweep slot reserves its ``tout_`` entry when it is accepted.

Clock crossing
--------------

``tin_`` and ``tout_`` cross through asynchronous FIFOs with Gray pointers and
two-flop synchronizers: 8 words for ``tin_`` and 16 for ``tout_``.

Resets
------

Both reset pins are asserted asynchronously and released through a
synchronizer in their own domain. Each pin is also synchronized, for
assertion and release, into the other domain.

A core reset is alone when ``rst_noc_n`` has been high for at least two
``clk_noc`` periods when ``rst_core_n`` falls, and stays high until its STATUS
has left. The two resets are together when
the pins fall within one ``clk_noc`` period of each other, whatever the
order and spacing of their release. After any other overlap, one STATUS or
none may follow.

* Core reset alone. Every ``sgN_ready`` is low from the fourth core edge after
  ``rst_core_n`` falls. The core logic, partitions included, clears: descriptors,
  tile state, ``expected`` and counters are lost, and the banks keep stale
  data that the next sweep overwrites. The FIFOs' core halves clear, and the
  NoC halves clear at the NoC edge at which they see the reset (within 3 NoC
  edges); ``tin_ready`` and ``tout_valid`` fall at that edge, and ``tin_``
  words accepted before it are discarded. The NoC side keeps its packet
  framing: after the reset it discards the rest of an open ``tin_`` packet
  through ``last``, closes an open TILE with one all-zero word with
  ``tout_last``, and then sends STATUS. The partitions' parsers discard beats
  through the next ``last``. Nothing lands until a new ORIGIN.
* NoC reset alone. ``tin_ready`` and ``tout_valid`` fall at once. The core
  side sees the reset within 3 core edges: a pending ORIGIN is cancelled; a
  running LOAD continues with zeros and sets flag bit 2 in the next TILE; a
  running TILE is dropped and sets bit 1 in the next TILE. A subgrid that has
  accepted any update of the current tile is cut: its remaining updates are
  discarded and its sequence is counted as dropped, and the tile is marked
  aborted (bit 0), so nothing lands until a new ORIGIN, which starts once a
  running sweep has ended. The tile is aborted even when no subgrid was cut.
  Bit 1 is set only for TILE words that were still in the core or in the
  FIFO when the reset came.
* Both together clear everything. A core reset alone is followed by one
  STATUS. A STATUS that has not yet left also stands for a later core reset,
  so two core resets before it leaves give one STATUS. None follows a release
  of both resets together, power-on included.

The tile-in port's framing registers (``u_tin_port``) cannot be seen at the
ports, but an ORIGIN or LOAD that follows a reset depends on them. They take
these values by the release of each reset pin:

.. list-table::
   :header-rows: 1

   * - register
     - meaning
     - NoC reset, alone or with the core reset
     - core reset alone
   * - ``in_packet``
     - a tile-in packet is open
     - 0
     - kept
   * - ``loading``
     - the open packet is a LOAD whose words go to the core
     - 0
     - 0
   * - ``counted``
     - the rest of the open packet is dropped and counted at its ``last``
     - 0
     - 0
   * - ``load_count``
     - LOAD words taken so far, 12 bits
     - 0
     - kept

Both clocks must run while either reset is asserted.

Minimum length. Each reset pin must stay low for at least 16 ``clk_noc``
periods (17.8 ns, 19 ``clk_core`` periods). That covers the synchronizer into
the other domain, the FIFO halves' hand-over and the partitions' reset
register. The hand-over alone needs about 8 ns, so the minimum leaves twice
that as margin.

Scan chains
-----------

``scan_in[20i + j]`` and ``scan_out[20i + j]`` (i = 0..3, j = 0..19) are chain
``j`` of ``u_parti``. ``scan_in[80..119]`` are the top's ``clk_core`` chains
and ``scan_in[120..127]`` its ``clk_noc`` chains. A chain holds at most 400
flops and uses mux-D flops with an inverting output, so a chain inverts each
bit that passes an odd number of flops. Non-scan flops are the reset
synchronizers and the port handshake flops with an asynchronous clear.

The scan pins have no function while ``scan_en`` is low. No register then
reads ``scan_in``, and ``scan_out`` follows the last flop of its chain with
no defined value, so the chip must not use either in functional operation.
They are timed in scan shift alone.
