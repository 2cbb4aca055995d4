SLVT clock tree: the top's first SIGNOFF PASS
=============================================

Run 014 is the top built from the checkout at commit 325b0fe (the top's
clock tree in SLVT buffers) and signed off at commit e33c05f, which changed
documents only, on top of run 013's flow (clock sinks held
through the global-route repair, the routed slew ECO), with the partition of
runs 010 and 011. Its routed DEF is byte for byte the one of the trial build
in run 013. ``signoff run signoff/idg_top.toml --record`` took 81 minutes and
gave **SIGNOFF PASS**.

Sign-off
--------

::

    PASS  lvs          7 of 7 items passed, 1342 s
    PASS  drc          3 of 3 items passed, 1332 s
    PASS  ir           2 of 2 items passed, 2757 s
            drop/VDD 1.5861 % (at most 2); drop/VSS 1.7924 % (at most 2)
    PASS  electrical   13 of 13 items passed, 3068 s
            slew/func/SS: 0 pins over; worst rebuffer268071/A 0.2968 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 3076 s
            setup/func/SS 0.00465 ns, u_part3/upd_mask[0] to u_link3.g_slot[0].u_slot.q[62]
            hold/func/FF 0.00351 ns, u_tin_fifo.u_rd_held_sync.stage1 to u_tout_port.u_tout_data.q[37]/SI
            hold/shift/SS 0.027836 ns, scan_in[122] to u_tout_port.u_tout_data.q[43]/SI
    PASS  clocks       13 of 13 items passed, 4687 s
            slew/func/TT: 37.355 ps (at most 60), u_lane.u_s4_data.q[234]/CLK; 0 of 16054 pins over
    SIGNOFF PASS idg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check (lock, size, structure, bench, coverage, design, equiv,
crossings, rtl, gatesim, mutants, placement, grid, power, macros, corners,
constrained, exceptions, sdc, routing, levels, goals) passed. The record's
figures replace run 012's in ``runs/signoff.csv``.

The flow's own figures
----------------------

.. list-table:: The flow's own figures
   :header-rows: 1

   * - figure
     - run 012
     - run 014
   * - setup, hold after fill (flow's extraction)
     - +11.92, +8.94 ps
     - +13.09, +4.82 ps
   * - cells, cell area
     - 105,440, 15,269.6 um2
     - 97,969, 14,555.8 um2
   * - hold buffers (share of cell area)
     - 17,367 (9.7%)
     - 14,737 (8.5%)
   * - SLVT share of cells
     - 22.0%
     - 20.9%
   * - farthest register from its clock driver, routed
     - 145.6 um
     - 66.8 um (a clock gate)
   * - drivers sized by the routed slew ECO
     - (none)
     - 3, BUFx2 to BUFx3

Flat timing
-----------

``make flat-timing`` on this run's sign-off folders (the partition's of run
011): every row passes in both modes at both corners.

.. list-table:: Run 014, flat
   :header-rows: 1

   * - figure
     - functional, SS
     - functional, FF
     - shift, SS
     - shift, FF
   * - setup WNS
     - +18.4 ps
     - +222.5 ps
     - +161.3 ps
     - +496.3 ps
   * - hold WNS
     - +29.8 ps
     - +3.5 ps
     - +26.2 ps
     - +0.4 ps
   * - inside the partitions, setup and hold
     - +18.4, +29.8 ps
     - +411.8, +9.9 ps
     - +9,081.4, +29.8 ps
     - +9,474.8, +9.9 ps

``clk_core`` arrives, with derates, from 351.9 ps (``u_bank10.u_macro``) to
562.5 ps (``u_part0/u_tbuf1.u_macro``), mean 511.1 ps, over 37,242 pins:
insertion within 595 ps. Over its 37,210 registers it spreads 79.6 ps
(limit 100 ps). ``clk_noc`` spreads 20.4 ps. Without derates, the flow's
clock report gives 323.3 to 524.9 ps.

Shift hold at FF reads +0.4 ps in the flat run against +3.5 ps at sign-off,
on a scan link; the flat run's timer reads a few picoseconds apart from
sign-off's (*Gianyar-IDG checks outside sign-off*, section Flat timing and
clock insertion), and that link has nothing more in hand.

Own checks
----------

Scan shift (128 chains at the top, 20 in the partition) and the four-state
checks on RTL and netlist pass at both levels. The targets script passes
every row at both levels but the outlines: the top's die is 533.09 x 349.65
um at 1.525:1 against 516 x 322 um at 1.6:1, the partition's 123.12 x
119.34 um against 120.00 x 117.18 um. Hold cells are 8.49% of the top's
cell area, SLVT 20.9% of its instances, IR drop 1.79% (from the sign-off
report).

What is left
------------

* The outlines of both levels (pending rows, unchanged since run 012 and run
  001).
* The banks lead the registers by more than planned: the earliest bank
  clock pin is 159 ps ahead of the registers' mean, where the tree script
  aims at 80 ps. Hold and setup pass with it; the 100 ps skew limit is
  judged over registers.
