The top's M8 pair under the partitions
======================================

Run 016's top failed static IR drop on VDD (2.05% against 2.0%, at
``clkbuf_4_0__f_clk_core``, 201.6, 221.1 um). ``signoff run
signoff/idg_top.toml --only power,ir`` on a rebuild of that layout gave the
same figure, and 1.23% on VSS. Its voltage map put the four worst regions
in the rows between the partitions and the upper bank row (2.05%, 1.50%,
1.45%, 1.44%); everywhere else the drop stayed at or under 1.30%.

Cause
-----

The last rows below the partitions (y 220.9 to 222.5 um, in the bank pin
channels and in the corridors between bank groups) hold the repair buffers
on the partitions' south pins, packed full: 177 cells in the 16 um wide
channel top under ``u_part1``. The M8 pairs ran at 21.6 um pitch from a
fixed offset off the core edge. The pair nearest the partitions had its VSS
strap at 219.4 to 221.0 um and its VDD strap at 222.0 to 223.6 um, within
2 um of the partitions (whose bottom edge is at 223.8 um), and the grid cut
that VDD strap everywhere but in the three channels between partitions. The
VSS strap stayed. Those rows drew VDD up 20 um of M5 from the VDD strap at
200.4 um; the flow's own drop analysis shows the drop growing steadily along
that run.

Change
------

The power stage now sets the M8 offset from the partitions' position, so
that the upper strap of one pair ends 2.2 um below them (commit 7c11c2d).
Trials of the grid alone on the floorplan showed straps ending 1.8 um below
the partitions cut and 2.2 um below kept. The straps are now centred at
2.2 + 21.6k um (VSS) and 4.8 + 21.6k um (VDD) above the die edge; the
lowest VSS strap starts 0.75 um below the core edge, inside the die.

Rebuilding the top from its floorplan also showed that the GDS merge wrote
time stamps: make streamed the partition's GDS again after a checkout, and
the top's sign-off found it changed since the partition's own run, counted
the partitions with no power and would have failed its levels check. That
run was stopped; the merge now writes no time stamps (commit 72b4e1f), both
GDS files were streamed again, and the partition's sign-off was run again on
its new GDS (SIGNOFF PASS, the same figures as run 016).

Top
---

The flow reads setup +10.89 ps and hold +7.24 ps after fill, with global
routing at 82 tracks of overflow on 80 edges (none short) and no routing
violation; the slew ECO put one repeater on ``u_bank15``'s clock pair wire
and sized one buffer. ``signoff run signoff/idg_top.toml --record`` at commit
72b4e1f::

    PASS  slack        42 of 42 items passed
            setup/func/SS 0.018806 ns, u_order.entry_seq[6][0] to u_order.in_range_q[6]
            hold/func/FF 0.00791 ns, u_link0.head_address[16] to u_tile.pending_ut4[6]/SI
    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst load_slew353881/A 0.2902 ns (at most 0.32)
    PASS  clocks       slew/func/TT: 37.994 ps (at most 60); 0 of 16054 pins over
    PASS  ir           drop/VDD 1.259 % (at most 2), 8.81 mV at clkbuf_8_5_0_clk_core (274.32, 101.79)
                       drop/VSS 1.0587 % (at most 2), 7.41 mV at u_bank5.u_macro (220.849, 178.608)
    PASS  routing      0 violations, 0 opens, 0 shorts
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS idg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top, runs 015, 016 and 017
   :header-rows: 1

   * - figure
     - run 015
     - run 016
     - run 017
   * - setup, hold (sign-off)
     - +5.50, +5.72 ps
     - +18.4, +9.4 ps
     - +18.8, +7.9 ps
   * - static IR drop, VDD and VSS (sign-off)
     - 1.69%, 1.15%
     - 2.05%, 1.23%
     - 1.26%, 1.06%
   * - clock slew at TT (sign-off)
     - 47.7 ps
     - not kept
     - 38.0 ps
   * - data slew at SS (sign-off)
     - 295.1 ps
     - not kept
     - 290.2 ps
   * - cell area (sign-off)
     - 14,846 um2
     - 14,464 um2
     - 14,768 um2

The worst VDD point is now a clock buffer in the corridor between bank
groups at the spine's lower edge, about 10 um from the nearest M8 pair on
either side. The record's figures replace run 015's in ``runs/signoff.csv``.

Our own checks
--------------

On this build, after both sign-offs, ``make flat-timing`` passes every row
in both modes at both corners: functional setup +18.2 ps at SS and hold
+7.9 ps at FF, shift hold +7.9 ps at FF, hold inside the partitions +9.7 ps
at FF; ``clk_core`` arrives from 338.1 ps (``u_bank7.u_macro``) to 529.0 ps
with derates and spreads 66.2 ps over its registers. ``make -k checks``
passes scan shift (148 chains) and the four-state checks at both levels and
every target row but the top's outline and aspect, which stand in
``signoff/pending``::

    SLVT instances      <= 28%    23.8% (23710 of 99788)                        pass
    hold cell area      < 10%     9.27% (1368.7 um2 in 16167 named hold[0-9]*)  pass
    static IR drop      <= 2.0%   1.26% (sign-off report)                       pass
    targets idg_top: FAIL (2)
