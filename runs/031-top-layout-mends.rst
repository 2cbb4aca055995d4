Run 031: the top laid out with the mended RTL
==============================================

Run 030 mended four faults in the top's RTL but did not lay the top out to
sign-off with the mends: no try both routed clean and met setup. This run
looked for the causes in the layouts of the committed RTL, changed the
acceptance path, the top's synthesis and the global route, and laid the top
out with all mends.

Each try ran at four threads in a work tree and build folder of its own,
from synthesis to the end of global route or further. Figures are the
stages' own: setup after placement and after the clock tree on placement
estimates, setup at the end of the global route stage after its repairs,
and the buffers that the wire repair of that stage added.

Causes found
------------

* Release 1.3's RTL, rebuilt with this flow, gave its run 028 figures again
  (-15.56 ps at global route, 31,002 repair buffers, 11,977 hold buffers).
  The RTL of run 030 (commit ca82f52, unchanged at 98f30c8) gave -64.25 ps,
  37,942 repair buffers and 23,799 hold buffers (12.3% of cell area).
* Of those hold buffers 22,959 stood on scan links between flops behind
  different clock gates (two per link), mostly in the links' receive slots and
  the FIFOs' entries, whose flops the placer spreads over 150 to 300 um
  between the partitions' pins and the lane.
* The worst path after the tree and at global route was, in most tries, the
  acceptance path of run 030 (from the sweep's bank check or the NoC abort
  flag through the grants to the 256-bit data select into
  ``u_lane.u_a0_data``, 230 um east to west and 100 um down), then the
  ordering unit's eligibility, whose rule (b) compares synthesis built as
  ripple chains with 1.6 to 2.5 ps to spare at its own estimate.
* Detailed routing stopped where a bank channel meets the spine: in try t3,
  967 of the 1,399 violations left lay within 20 um of group 1's channel end
  (x 180 to 200 um, y 100 to 130 um, M2 to M4), over the first crossbar
  level's AO cells and about 1,500 repair buffers in 520 um2.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - change (RTL of commit 98f30c8 unless named)
     - setup after placement
     - setup after the tree
     - end of global route
     - repair buffers
   * - base
     - none
     - -63.74 ps
     - +8.60 ps
     - -64.25 ps
     - 37,942
   * - r13
     - release 1.3's top RTL
     - -26.45 ps
     - +6.05 ps
     - -15.56 ps
     - 31,002
   * - v1
     - sweep bank check a cycle ahead; links register the follows flags
     - -141.66 ps
     - -79.14 ps
     - -119.16 ps
     - 37,625
   * - v2
     - v1, and the lane's data picked by the arbitration (commit 68f3109)
     - -55.38 ps
     - +7.74 ps
     - -81.77 ps
     - 39,641
   * - t1
     - v2, synthesis derate 0.06
     - -232.69 ps
     - -164.69 ps
     - -389.20 ps, slews near 1 ns left
     - 46,062
   * - t2
     - v2, synthesis wire price 0.5
     - -156.75 ps
     - +7.25 ps
     - stopped: one gcell edge short
     -
   * - t3
     - v2, both synthesis figures (commit ec6919d)
     - -118.62 ps
     - +8.34 ps
     - +3.14 ps; detailed route stopped with 1,416 violations after 14 rounds
     - 29,918
   * - s1
     - v2, scan chains taken gate by gate within each 10 um
     - -64.90 ps
     - -38.43 ps
     - -107.51 ps, 8,764 hold buffers
     - 46,221
   * - s2
     - as s1 on the RTL of 98f30c8
     - -35.98 ps
     - +18.94 ps
     - -142.11 ps, 10,589 hold buffers
     - 53,016
   * - v3
     - s1, and the update data taken a cycle after acceptance from the popped
       slot
     - -61.50 ps
     - +18.52 ps
     - -235.85 ps, slews near 1 ns left
     - 53,487
   * - u1
     - s1 with both synthesis figures
     - -22.20 ps
     - +8.89 ps
     - -31.25 ps; a receive slot's flop 107.8 um from its clock driver
     - 39,847
   * - u2
     - v3 with both synthesis figures
     - -97.88 ps
     - -99.89 ps
     - stopped: 99,635 repair buffers
     - 99,635
   * - r1
     - t3 with spine density 0.38
     - -45.16 ps
     - -77.90 ps
     - -93.46 ps; detailed route at 844 violations after 12 rounds, stopped
     - 37,353
   * - t4
     - t3's placement, and the global route takes capacity off each
       channel's end in the spine (commit 5cfa44c)
     - -118.62 ps
     - +8.34 ps
     - -18.28 ps; detailed route clean after 15 rounds
     - 31,150

The gate-by-gate scan chains cut the hold buffers by more than half, but
lengthened the chains: try s2 had 2,536,253 um of global-route wire against
2,356,430 for the same RTL without them, more long wires and more repair
buffers, so the change was not kept. Taking the update data a cycle after
acceptance removed the acceptance path in both tries but left the slots and
the data select free to spread, and the wire repair added 53,000 and 100,000
buffers; it was not kept either. A partial placement blockage beside each
first crossbar level (a cap of 45% density) failed the placement check on
the tap cells under it and did not reach the clock tree.

The two synthesis figures and the channel-end adjustment are kept; each is
described where it is set (*Gianyar-IDG specification* does not depend on
them). Try t4 is the same run as the layout below.

Layout
------

A clean clone of commit 5cfa44c, built into an empty folder at four threads
(``make views-part gds-part picture-part``, then ``make finish-top``), gave
the same synthesized netlist, placement, global route and finished layout as
try t4, byte for byte.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - 1,907,880 um of half-perimeter wire; -118.62 ps on placement estimates
   * - clock tree
     - +8.34 ps setup, +9.86 ps hold
   * - global route
     - 2,463,468 um; no gcell edge short; -18.28 ps setup, +10.36 ps hold
       after repair; 31,150 buffers from the wire repair
   * - detailed route
     - clean after 15 rounds
   * - routed, before the ECO stage's repair
     - +8.2 ps setup, +7.1 ps hold on the stage's own extraction
   * - ECO stage and finish
     - +26.13 ps setup, +10.08 ps hold; no DRC violation; 106,280 cells,
       15,703.1 um2, hold buffers 8.3% of cell area, SLVT 24.9% of cells

Sign-off's electrical check, run on this layout with the slack, clock, IR
and power checks (``--only``), failed on one pin: ``u_lane.s3_loaded``'s D
pin at 331.4 ps of slew against 320 ps, driven by a NOR2x1 over about 10 um.
The ECO stage's last slew repair had listed that net and one driven by an
INVx1 (336.7 ps on its own extraction), but sized buffers alone. It now
sizes other drivers up within their function too (commit 594e46b): the
NOR2x1 became a NOR2x2 (206.0 ps) and the INVx1 an INVx2 (197.1 ps). The
same clone, pulled to 594e46b, ran the ECO and finish stages again: +26.16 ps
setup and +10.08 ps hold, no DRC violation, the same cell count. Slack and
power passed in that partial run; it was stopped before the clock and IR
checks ended, since the whole run below covers them.

Sign-off
--------

On the same clone at commit 594e46b, ``make signoff SIGNOFF_FLAGS=--record
PNR_THREADS=4`` ran both whole sign-offs, the top's views and clock reports,
our own checks and flat timing (111 min 46 s, exit 0), and wrote
``runs/signoff.csv``. Excerpts of its output:

.. code-block:: text

   SIGNOFF PASS idg_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed, 3482 s
   PASS  electrical   13 of 13 items passed, 3474 s
           slew/func/SS | 0 pins over; worst wire395594/A 0.291 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 3762 s
           drop/VDD | 1.3843 % (at most 2), 9.69 mV at clkbuf_4_1_0_clk_core (380.322, 157.41)
           drop/VSS | 1.0851 % (at most 2), 7.6 mV at u_bank10.u_macro (307.903, 58.176)
   PASS  mutants      2 of 2 items passed, 832 s
           all | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control | 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2013 s
   PASS  lvs          7 of 7 items passed, 1142 s
   SIGNOFF PASS idg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   targets idg_top: PASS    (SLVT 24.9%, hold cells 8.27%, channels 11.95 um, IR 1.38%)
   idg_top scan shift: PASS (128 chains, 39869 flops, 132291 bits compared)
   setup func SS              WNS +25.1 ps, TNS 0.0 ps       (flat timing)
   clk_core insertion         max 537.5, min 462.9, mean 490.3 ps (37254 pins)   <= 595   PASS
   clk_core skew              68.7 ps over 37222 registers                        <= 100   PASS
   clk_core skew, every pin   74.6 ps over 37254 pins                             <= 100   PASS

Sign-off's own figures for the top: setup +16.2 ps (functional mode, SS),
hold +8.9 ps (shift mode, FF; +9.2 ps functional), clock slew 40.7 ps at TT,
power 361.9 mW, 42,557 cells at synthesis and 106,280 placed, lines 98.4%
and branches 95.9% covered, the bench's subgrid interval 2,048 cycles.

``make handoff-check handoff-pins`` on the same build packed both levels'
views and passed the load test (every level, mode and corner in a fresh
session; the top at +26.05 ps setup and +10.09 ps hold in the functional
mode) and the pin check. No run under the release bars (``make release``)
was made for this layout.

The layout picture (``doc/images/idg_top_routed.png``) was drawn from this
build's finished DEF.

CI
--

CI (``.ci/run`` on a clean clone with an empty HOME) passed at commit
2a3bd39 in 19 min 30 s and at 594e46b in 20 min 38 s, both while a whole
sign-off ran on the same machine, and at 594e46b again in 13 min 42 s with
only the sign-off's last checks running beside it. Commits after 594e46b
change documents and records only; CI passed at 4c44b19, the first of them,
in 12 min 43 s on an otherwise idle machine.
