Top clock tree, route and first sign-off
========================================

The top was taken from the placed database of run 004 through the clock
trees (``top_cts``), global route and repair (``top_global_route``),
detailed route (``top_detail_route``) and fill (``top_finish``), against the
routed partition's hand-off views. The flow was run twice. The first layout
went through the whole sign-off. The second adds setup repair in the shift
mode and is the one that the stage scripts now describe.

Clock tree
----------

The partitions' clock pins stay on ``clk_core`` when the tree is built, and
the tree builder clocks each one early by the insertion in its timing view.
The sixteen banks come off the net first and are hung on the register tree
afterwards. Three ways of hanging them were tried:

.. list-table:: Bank clock arrival at SS, placement estimates, late derate
   :header-rows: 1

   * - bank clock
     - latest bank (ps)
     - banks (ps)
   * - one BUFx8 at the bank's pin, on the net of the nearest leaf
     - 695
     - not read
   * - one BUFx8 beside the nearest leaf, on that leaf's input net
     - 669
     - not read
   * - two BUFx12 (one at the leaf, one at the pin), on the leaf's ancestor
       that leaves room for the pair
     - 599
     - 516 to 599

A bank lies up to 127 um from the nearest leaf buffer, because its pins face
a channel without rows. A single buffer had to drive that wire, and its edge
reached the bank at 270 ps. The pair now hangs on the ancestor whose arrival
leaves 90 ps plus 0.35 ps a micron for the pair and its wire.

The first run also buffered every port. The subgrid stream ports end a few
microns above their partition pins, where there is no row, so each buffer
landed below the partition with two 130 um wires on the stream
(``sg2_valid``: 217 ps of slew, -345 ps of setup). The stream nets are now
kept out of port buffering, since the partition's own port buffers are the
first cells they meet.

Global route
------------

Per-layer capacity margins were judged on the placed design and after the
tree:

.. list-table:: Global route after the tree (run before repair)
   :header-rows: 1

   * - margins
     - tracks over the adjusted capacity
     - edges short of tracks
   * - 0.1 on M2 to M7
     - 177
     - 0
   * - 0.05 on M2 to M7
     - 121
     - 0
   * - none
     - 2
     - 2
   * - 0.15 on M2 and M3, none above
     - 69
     - 0

The last setting keeps room for pin access on M2 and M3 and uses the upper
layers fully, and no gcell edge then needs more tracks than it has. The
stage accepts overflow against the margins but stops on any edge that is
short of real tracks. The remaining overflow sits where the vertical
corridors between the bank groups meet the spine, at the mouths of the bank
pin channels, and along the partitions' south edges. The router's own
estimate puts 5.5 to 6.2% of the die above what detailed routing can fill.

Detailed route
--------------

The first detailed route stopped at once: the router found no access
point for ``u_part1/upd_sat[0]`` (``idg_part``), and 396 pins had none.

The partitions' origins are snapped to the M5 pitch (48 nm) only. The M3
pins on the south edges of ``u_part1`` (x = 137.280 um) and ``u_part2``
(x = 272.400 um) then lie 12 and 24 nm off the top's 36 nm M3 grid. The
detailed route stage now gives such a partition M3 tracks on its own grid
across its width. Both routes then ended without violations in about ten
minutes on four threads, with 1.94 mm of wire and 1.25 million vias.

Timing
------

In the first layout the shift mode missed setup by 527 ps. With
``scan_mode`` set, the reset bypass takes ``rst_core_n`` to every register's
reset, and the shift constraints then bounded the reset pins at the
functional 900 ps. The constraints now bound them at the shift mode's 4 ns
port budget, which the second layout was timed against. The stages also
repair setup in the shift mode now, on failing paths alone
(``-few_cells``). A trial against the old bound without that restriction
sized down most cells that met timing at the 10 ns shift period, and
functional setup fell to -96 ps at global route. Against the new bound the
shift repair finds nothing to do, so the two layouts differ by the setup
margin (5 ps in the second) and by the placement's own noise.

.. list-table:: Extracted timing after fill (ps)
   :header-rows: 1

   * - figure
     - first layout
     - second layout
   * - functional setup WNS / TNS, SS
     - -16.1 / -30.8
     - -31.0 / -345.1
   * - functional hold WNS / TNS
     - -9.3 / -345.3 (FF)
     - -12.9 / -87.1
   * - shift setup WNS
     - -526.7
     - +183.0
   * - shift hold WNS / TNS
     - -15.7 / -968.3
     - -12.9 / -1140.6
   * - setup WNS at global route, before and after repair
     - -143.4, -55.5
     - -196.7, -17.4
   * - cells without taps and fill
     - 105,004
     - 104,123
   * - SLVT share of cells
     - 23.2%
     - 23.0%
   * - hold buffers (share of cell area)
     - 16,394 (9.1%)
     - 16,238 (9.0%)
   * - cell area (um2)
     - 15,339
     - 15,277
   * - router violations, final check
     - 0
     - 0

The functional misses are of two kinds. The subgrid stream inputs go
straight from the top's ports to the partitions' pins, and the window that
the top's 375 ps budget and the partition's timing view leave there is
about nil: the first layout met setup there by 7 ps and missed hold at FF by
9 ps, the second missed setup by 31 ps (``u_part2/sg_valid``) after the mean
clock arrival, which the budget follows, moved later. The other misses are
chain links (``SI`` pins in ``u_lane.u_s4_data`` and the partition's
``scan_in[6..8]``), which no repair pass after global routing reached.

Most hold buffers sit in front of the banks, whose inputs need about 50 ps
of hold at every corner.

Clock insertion and skew
------------------------

Measured flat at SS, with the partitions' routed netlists and parasitics
read in place of their timing views, over every register and macro clock
pin (rising edges):

.. list-table:: ``clk_core`` at SS, extracted (ps)
   :header-rows: 1

   * - reading
     - first layout
     - second layout
   * - earliest, without derates
     - 443.9 (``u_bank14``)
     - 442.9 (``u_bank14``)
   * - latest, without derates
     - 538.6 (``u_lane.u_level2``)
     - 550.6 (``u_lane.u_level2``)
   * - spread, without derates
     - 94.7
     - 107.7
   * - earliest and latest with the constraints' derates
     - 421.7 to 567.7
     - 420.8 to 578.1

Insertion stays under the specification's 595 ps in both. The spread of the
second layout misses its 100 ps, by the bank that is clocked earliest
against the lane's second crossbar level. ``clk_noc`` spans 229.9 to
266.5 ps (first) and 229.9 to 275.9 ps (second) without derates. The tree is
the tree builder's own, rooted at the southwest pin, ten to twelve levels
deep. The planned trunk and H-tree were not built.

Sign-off
--------

The whole sign-off ran on the first layout and ended ``SIGNOFF FAIL``
(23 checks passed, among them clocks, routing, lvs, levels and sdc). It
failed on gatesim, crossings, ir (2.69% on VDD), drc (V6.S.1-2-3, M6.W.2,
M7.W.2), slack (-17.3 ps setup, -15.2 ps hold), electrical (stream ports
without a top buffer, 7 slew pins) and record. The second layout was run
through slack, electrical and clocks only: -6.0 ps setup, -13.6 ps hold at
FF on the stream inputs, 2 slew pins, and the same 267 stream ports. Each
miss stands in the pending list.

Not checked
-----------

The hold and setup figures above come from the flow's own extraction. The
partition's SPEF leaves 453 loads on its port nets without a resistor path
to their drivers, so the flat clock figures inside the partitions rest on
lumped port nets.
