Gianyar-IDG integration notes
=============================

Gianyar-IDG is placed in the chip as one hard block, ``idg_top``, of
536.112 x 336.960 um. It contains four copies of the hardened FFT partition
``idg_part`` along its north edge and sixteen 256x256 SRAM banks below them.
Subgrid streams come in on the north edge, the tile port and everything else
use the south edge, and the supply comes in on M9. The block runs on two
asynchronous clocks, ``clk_core`` at 1,067 MHz and ``clk_noc`` at 900 MHz,
and has two modes, functional and scan shift. Its behaviour at the ports is
defined in *Gianyar-IDG interface*, and the plan behind it in *Gianyar-IDG
specification*.

These notes give what the chip needs from the block and what the block
assumes of the chip. Each figure names the run that made it. Run 031 built
both levels from a clean clone into an empty build folder at commit 5cfa44c,
with the mended RTL of runs 030 and 031, ran the ECO stage and the stages
after it again at commit 594e46b, and gives SIGNOFF PASS at both; the same
run recorded ``runs/signoff.csv``. It is the layout to take. Its
partition is the same, byte for byte, as in runs 024, 026 and 028, and its
top is laid out anew on the floorplan and outline of run 026. Figures from
earlier runs stand where run 031 did not move them (the partition's own
figures, the top's outline and pins).

Release 1.3 (run 028, commit c2dd68e) and the releases before it have the
top's RTL from before the mends of run 030, and so four faults that a chip
built from them must allow for: an update can be accepted against the
ordering rules in the cycle after its descriptor enters the table, a range
whose last lies behind its first holds every sequence, a release of both
resets together can send a STATUS, and at unaligned offsets the block takes
a subgrid every 2,065 cycles in place of 2,048. *Gianyar-IDG interface* and
the Resets section below describe the mended RTL.

Views
-----

``make handoff`` puts each level's views into ``build/handoff/LEVEL/``
(``idg_part`` and ``idg_top``) with a manifest that gives every file's size
and SHA-256 and the commit that it was built from. The chip needs the top's
views. The partition's are there for analyses that go inside it, such as
flat timing.

.. list-table::
   :header-rows: 1

   * - view
     - corners or modes
     - notes
   * - GDS
     -
     - The top's GDS has the partition's merged in. The SRAMs are empty
       cells (see Estimates).
   * - LEF abstract
     -
     - Every layer that the level uses is closed over its whole area, so
       pins are reached from outside the block only.
   * - Liberty timing model
     - slow, typical, fast
     - Written from the routed layout, each corner in a session of its own
       with that corner alone loaded, from its own extraction. The
       constraints' driving cells are left out of it, so the chip's own
       drivers are timed in their place. ``make handoff-check`` holds the
       three views to rising delays from fast to slow.
   * - routed netlist
     -
     - Verilog, fill cells left out.
   * - SPEF
     - slow, typical, fast
     -
   * - SDC
     - functional, scan shift
     - Written from the routed database. Each port budget is written
       against a reference register's clock pin, so the files stand alone.
       The shift mode's file ends by holding every clock gate's test pin
       at 0: with the mode's 1 there, OpenSTA passes no rising edge through
       the gate and leaves the registers behind it untimed. The clock then
       passes on the same arcs, and the gates' enable checks, which the
       mode does not need, are timed as well.
   * - cell-list report
     -
     - The routed netlist against the approved cell list and the SLVT share.
   * - manifest
     -
     - Size, SHA-256 and commit of each file above.

The views come from the routed layouts. To rebuild everything from a clean
checkout, start ``make release`` on an empty build folder (every level to
GDS, hand-off views and the whole sign-off under the release bars) and then
run ``make handoff``. Once a level is routed, ``make views-part`` and ``make
views-top`` rebuild its views alone.

The GDS files of run 031 have these SHA-256 sums (release 1.3: the same
partition, top ``c653e1aa...baff``; release 1.2: the same partition, top
``a10aee4d...67c4``; release 1.1: the same partition, top
``444ffd5c...542d``; release 1.0: partition ``c55339b2...8938``, top
``36dc5a7b...53c6``):

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``idg_part.gds``
     - ``0e929fb6611ac0ffbe619ec3e2fc1378bd0e0701687eb2889d48f6b2f8522cdb``
   * - ``idg_top.gds``
     - ``581353d09cf8259a0945805bae74f71054f44c0dbad6dcf2c514ae0f613e3174``

Pins
----

The top has 1,048 signal pins, all on M5 and all on the north and south
edges. The exact shapes are in the LEF.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
     - placement
   * - north
     - ``sgN_data``, ``sgN_valid``, ``sgN_last``, ``sgN_ready`` for
       N = 0..3
     - 268
     - each pin straight above the matching pin of ``u_partN``, at 0.288 um
       pitch
   * - south, west corner
     - ``clk_core``, ``rst_core_n``
     - 2
     - 4.1 um and 5.1 um from the southwest corner
   * - south
     - from west to east: ``scan_en`` and the scan pairs of the chains in the
       west half, ``tin_data[0]`` to ``[255]``, ``tin_last``, ``tin_ready``,
       ``tin_valid``, ``clk_noc`` and ``rst_noc_n`` on either side of the
       centre, ``tout_last``, ``tout_ready``, ``tout_valid``,
       ``tout_data[0]`` to ``[255]``, the scan pairs of the chains in the
       east half and ``scan_mode``
     - 778
     - one row on M5 at 0.480 um pitch, x = 81.6 to 454.5 um, with
       ``clk_noc`` at 267.8 um and ``rst_noc_n`` at 268.3 um; each chain's
       ``scan_in`` and ``scan_out`` stand side by side, ordered by the
       chain's position in the die
   * - east, west
     - none
     - 0
     -
   * - supply
     - ``VDD``, ``VSS``
     -
     - M9 straps (see Power)

Inside the top, each partition takes its stream on M5 at its north edge and
everything else on M3 and M5 at its south edge, with supply pins on its M6
straps. The chip never connects to these pins.

Clocks
------

``clk_core`` enters at the southwest corner, where the chip's spine drops
it. A trunk of four buffers on M6 and M7 runs from the pin to the die
centre, and the tree fans out from there to the four partition clock pins,
the top's registers and the banks. ``clk_noc`` enters on the south edge and
has its own small tree along the south strip. The trees are built of SLVT
buffers at the top and LVT buffers in the partitions.

The insertion below is what the chip's clock budget must carry for each
clock pin of the block. Register and bank figures are flat, from the port to
every register and macro clock pin with the partitions' insides included,
as the late arrival at SS with the 5% derate. The partition pins' figures
come from the clock trunk report on extracted wires at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk_core``
     - ``clk_noc``
   * - pin
     - south edge, M5, 4.1 um from the southwest corner
     - south edge, M5, at the centre, x = 267.8 um
   * - period, functional
     - 937 ps
     - 1,111 ps
   * - insertion at SS, every register and macro pin
     - 462.9 to 537.5 ps, mean 490.3 ps (run 031)
     - 234.8 to 260.9 ps, mean 245.7 ps (run 031)
   * - insertion at SS, banks
     - 25 ps ahead of the top registers' mean by design; 459.1 to 476.9 ps at SS on the ECO stage's own extraction (run 031)
     -
   * - insertion at SS, partition clock pins
     - 293.1 to 312.8 ps (run 031)
     -
   * - skew at SS, registers
     - 68.7 ps (run 031)
     - 26.1 ps (run 031)
   * - skew at SS, every register and macro pin
     - 74.6 ps (run 031)
     - 26.1 ps (run 031)
   * - insertion at FF
     - 296.8 to 362.1 ps, mean 316.2 ps (run 031)
     - 142.3 to 168.6 ps, mean 152.0 ps (run 031)
   * - skew at FF, every pin
     - 65.3 ps (run 031)
     - 26.3 ps (run 031)

The specification's limits are 595 ps of insertion and 100 ps of skew, flat
at SS, and both are met. The banks are clocked 25 ps ahead of the top
registers' mean, trimmed on extracted wires in the layout's ECO stage, which
spares most hold buffers on their inputs.

Sign-off assumed the following. If the chip's clocks bring more jitter or
variation to the pins than these allow for, the block must be timed again
with the chip's figures.

.. list-table::
   :header-rows: 1

   * - item
     - ``clk_core``
     - ``clk_noc``
   * - setup uncertainty
     - 30 ps
     - 35 ps
   * - hold uncertainty
     - 8 ps
     - 8 ps
   * - scan shift period
     - 10 ns
     - 10 ns
   * - OCV on cells and nets
     - 5% early and 5% late
     - 5% early and 5% late
   * - OCV on the SRAMs and, at the top, on the partitions' timing views
     - 10%
     - 10%

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, in both modes.
The two clocks are asynchronous. Every path between them runs through the
tile port's FIFOs or the reset synchronizers and is bounded at 900 ps inside
the block, so the chip needs no relation between their phases.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's registers, not
from the clock pin, so the insertion above is not in it. A gridder register
that the chip clocks at the same moment as the block's registers therefore
has 375 ps for its clock-to-output and the wire into ``sgN_data``. Every
input is driven by ``BUFx4_ASAP7_75t_R`` in the constraints.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - clock
     - input or output delay
     - load
   * - ``sgN_data``, ``sgN_valid``, ``sgN_last`` in
     - ``clk_core``
     - 375 ps, at least 0
     -
   * - ``sgN_ready`` out
     - ``clk_core``
     - 375 ps, at least 0
     - 4 fF
   * - ``tin_data``, ``tin_valid``, ``tin_last``, ``tout_ready`` in
     - ``clk_noc``
     - 555 ps, at least 0
     -
   * - ``tin_ready``, ``tout_data``, ``tout_valid``, ``tout_last`` out
     - ``clk_noc``
     - 555 ps, at least 0
     - 8 fF
   * - ``scan_en``, ``scan_mode`` in
     - ``clk_core``
     - held at 0 by case analysis
     -
   * - ``scan_in`` in, ``scan_out`` out
     -
     - not timed, because no register reads ``scan_in`` in this mode
     - 4 fF on ``scan_out``
   * - ``rst_core_n``, ``rst_noc_n`` in
     - none
     - at most 900 ps from the pin, clock latency ignored, no hold check
     -

In scan shift every port has 4.0 ns of the 10 ns period, timed to the clock
of its own domain (``scan_in`` and ``scan_out`` 0..119 and the streams to
``clk_core``, 120..127 and the tile port to ``clk_noc``), and the reset pins
are bounded at 4.0 ns.

Resets
------

Each reset pin is active low. It is asserted asynchronously and released
through a synchronizer in its own domain, and it is also synchronized into
the other domain, for assertion as well as release. Both clocks must run
while either reset is asserted, because the other domain sees the reset only
through its synchronizer.

Each pin must stay low for at least 16 ``clk_noc`` periods (17.8 ns, or 19
``clk_core`` periods), alone or together with the other, as *Gianyar-IDG
interface*, section Resets, states. Nothing in the hardware enforces this
length, so the chip's reset controller must.

At power-on both pins are asserted together with both clocks running and
released together, and no STATUS packet follows. The two resets count as
together when the pins fall within one ``clk_noc`` period of each other,
whatever the order and spacing of their release, and a core reset counts as
alone when ``rst_noc_n`` has been high for at least two ``clk_noc`` periods
when ``rst_core_n`` falls, and stays high until its STATUS has left. After any other overlap the chip must accept one STATUS or
none. Each case does the following (*Gianyar-IDG interface*, section Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - what the block does
     - what the chip must do after it
   * - ``rst_core_n`` alone
     - Every ``sgN_ready`` is low from the fourth core edge after the pin
       falls. The core logic and the partitions clear, and the tile state,
       descriptors and counters are lost. The banks keep stale data, which
       the next sweep overwrites. The NoC side drops ``tin_ready`` and
       ``tout_valid`` within 3 NoC edges, discards ``tin_`` words already
       accepted and the rest of an open ``tin_`` packet, closes an open TILE
       with one all-zero word with ``tout_last``, and then sends one STATUS.
       A second core reset before that STATUS has left gives no second one.
     - Send a new ORIGIN, since nothing lands until one arrives. Start each
       stream with a one-beat packet of an unlisted type, because each
       partition discards beats through the first ``last`` after reset.
   * - ``rst_noc_n`` alone
     - ``tin_ready`` and ``tout_valid`` fall at once. Within 3 core edges a
       pending ORIGIN is cancelled, a running LOAD goes on with zeros, a
       running TILE is dropped, and every subgrid that has had an update of
       the current tile accepted is cut and counted as dropped. The tile is
       marked aborted, and the next TILE header carries the flags.
     - Send a new ORIGIN. It starts once a running sweep has ended.
   * - both together
     - Everything clears, and no STATUS follows.
     - Send an ORIGIN, and start each stream as after a core reset.

In scan mode (``scan_mode`` at 1) the synchronizers pass both reset pins
straight through, so that the tester controls every reset.

Scan
----

The block has 128 scan chains of mux-D flops, each of at most 400 flops and
each on one clock. Every flop but six is on a chain. The six are the reset
synchronizers and the port handshake flops behind ``tin_ready`` and
``tout_valid``, which have an asynchronous clear. The scan flop has only an
inverting output, so a chain inverts each bit that passes an odd number of
flops.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - clock
     - flops a chain
   * - 20i + j (i = 0..3, j = 0..19)
     - chain j of ``u_parti``
     - ``clk_core``
     - 297 to 298
   * - 80..119
     - the top's own
     - ``clk_core``
     - 335
   * - 120..127
     - the top's own
     - ``clk_noc``
     - 331

The lengths are from the scan shift simulation of run 019's layout, which
shifted every pattern through every chain.

.. list-table:: Test-mode pins
   :header-rows: 1

   * - pin
     - functional use
     - scan shift
   * - ``scan_en``
     - 0
     - 1, which also holds every clock gate open
   * - ``scan_mode``
     - 0
     - 1, which passes the reset pins straight through the synchronizers
   * - ``scan_in``
     - not read by any register
     - chain inputs
   * - ``scan_out``
     - no defined value, must not be used
     - chain outputs

Both clocks shift at 100 MHz through their functional trees. No test
patterns or fault coverage have been produced for the block. The scan shift
simulation proves the chains' connectivity and shift order, and the shift
mode's timing at sign-off covers hold on the chain links.

Power
-----

The block has one supply (``VDD`` and ``VSS``) at 0.70 V nominal and 0.63 V
at the slow corner. Its pins are the top's M9 straps, which span the core
and so stop 2.16 um inside the die edges, and the chip's grid must meet them
there. The grid inside the top is as follows.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
     - role
   * - M9
     - vertical
     - VDD and VSS pairs, 1.6 um wide with 1.0 um between them, at 10.8 um
       pitch
     - supply pins of the block
   * - M8
     - horizontal
     - pairs of the same size at 21.6 um pitch, one pair just below the
       partitions
     - mesh under M9
   * - M5
     - vertical
     - 0.12 um wide at 5.4 um pitch per net, the VDD and VSS straps half a
       pitch (2.688 um) apart (run 026; 0.192 um apart before)
     - the top's own cells, and onto the banks' M4 supply bars
   * - M1, M2
     - horizontal
     - rails of every row
     - standard cells
   * - M6 (inside the partitions)
     - horizontal
     - 0.288 um wide at 5.4 um pitch per net, reached from M9 by via stacks
     - supply pins of each partition

The static drop limit is 3% of the supply per rail. The specification
shares it as 1.0% inside the partition and 2.0% at the top, each level
counted from its own supply pins (*Gianyar-IDG specification*, section IR
drop). The whole 3% goes to the block's two levels and none is left to the
chip, so the chip's own drop down to the M9 pins comes on top of it.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - static drop, VDD
     - 0.48% (runs 026 to 031)
     - 1.38% (run 031)
   * - static drop, VSS
     - 0.96% (runs 026 to 031)
     - 1.09% (run 031)
   * - share of the limit
     - 1.0%
     - 2.0%
   * - power at the workload's activity
     - 43.57 mW (runs 026 to 031)
     - 361.9 mW, partitions included (run 031)
   * - macro power assumed
     - 4.0 mW per 256x128 buffer, four in each partition (16 mW)
     - 7.0 mW per 256x256 bank, 16 banks (112 mW)

Adding the worst drop of each level gives at most 1.86% on VDD and 2.05% on
VSS for the two together, against the 3%.

Routing layers and blockages
----------------------------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - clock trees
     - supply
   * - ``idg_top``
     - M2 to M7
     - M5 to M7, the trunk on M6 and M7
     - M1, M2, M5, M8, M9
   * - ``idg_part``
     - M2 to M6
     - M4 to M6
     - M1, M2, M5, M6

Signals never use M8 or M9. The top's LEF closes M1 to M9 over the whole
block, so the chip cannot route across it on any layer and reaches its pins
only from beyond the north and south edges.

Estimates
---------

The SRAMs (the 16 banks at the top and the four 256x128 buffers in each
partition) have typical-only timing views and abstract layouts. The figures
that rest on them are estimates:

* setup and hold on every path that starts or ends at an SRAM, timed with
  10% OCV on the typical view at every corner
* the top's own sign-off, which times the partitions through their timing
  views, also with 10% OCV (flat timing covers the paths inside them)
* power and static drop, which take the macro power assumed above rather
  than a model of the SRAMs
* DRC and LVS, because the SRAMs are empty cells in both GDS files, and the
  chip's merge must bring their real layouts

Open items
----------

The pending list (``signoff/pending``) is empty: the top with the mended
ordering unit and tile-out port is laid out and signed off (run 031). The
top's outline is met from run 026 on (536.11 x 336.96 um, 1.591:1,
180,648 um2 within the 181,100 um2 goal).

Take every pin's position from the LEF, which matches the layout.

Weak points that no check covers are listed in *Gianyar-IDG checks outside
sign-off*, section Known weaknesses. Those that matter to the chip are the
following.

* The reset length is not enforced in hardware (see Resets).
* ``tin_ready`` and ``tout_valid`` are cleared straight from the
  ``rst_noc_n`` pin. Their release is safe because their inputs stay low
  until the NoC synchronizer releases, which the top bench checks.
* Hold at FF has little in hand, +9.8 ps in the partition and +8.9 ps at
  the top in the shift mode (run 031, sign-off).
* The partition's static VSS drop is 0.96% against its 1.0% share
  (runs 024 to 028, the same partition).
* Crosstalk is not analysed, at sign-off or in flat timing.

