Partition outline on the plan, and the top's hand-off views
============================================================

Until run 014 the partition's die was 123.12 x 119.34 um: the floorplan put
margins of 1.296 um and 1.08 um around a core of 120.528 x 117.180 um, and
missed the specification's outline of 120.00 x 117.18 um. Run 015 takes the
die from the area at the plan's aspect, with no ring, and rebuilds both
levels on it. The top also gets its hand-off views (Liberty and SPEF at each
corner, abstract, netlist, constraints of both modes), written one corner a
session like the partition's.

Partition
---------

The die is 120.096 x 117.180 um, the area's side at the plan's aspect taken
to the nearest multiple of the site and the M5 pitch, and the height to the
nearest row. Two trials came first:

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - cause and fix
   * - core on the die edge
     - 29 routing violations (shorts on M3 and M5), 13 nets refused by
       extraction (``upd_data``, ``upd_v``)
     - the south pins stood under the M5 strap pairs, whose via stacks onto
       the edge rail reach the die edge; the pins now keep off 0.71 um of
       edge under each pair
   * - same, pins clear of the straps
     - routed clean; sign-off failed IR, ``drop/VSS: 1.5787 % (at most
       1), 11.1 mV at u_tbuf0.u_macro_clock_buffer (74.196, 117.18)``
     - the grid stopped its straps short of the north rail, which lay on the
       die edge, so the top row between the pairs drew its ground from one
       strap; the core now leaves out one row at the north and south edges
   * - core one row in at both edges
     - routed clean, sign-off passes
     -

A sliver of 0.072 um between core and die was tried as well, but the
floorplan snaps the core to whole rows from the die's origin.

.. list-table:: Partition, run 011 (the old outline) and run 015
   :header-rows: 1

   * - figure
     - run 011
     - run 015
   * - die
     - 123.12 x 119.34 um (14,693 um2)
     - 120.096 x 117.180 um (14,073 um2)
   * - starting utilization
     - 52.9%
     - 53.9%
   * - setup, hold (sign-off)
     - +14.9, +10.0 ps
     - +12.8, +9.4 ps
   * - static IR drop (sign-off)
     - 0.64%
     - 0.70% (VSS), 0.49% (VDD)
   * - cell area, hold cells
     - 4,206 um2, 5.09%
     - 4,196 um2, 5.29%

``signoff run signoff/idg_part.toml --record`` at commit 73e1504::

    PASS  ir           2 of 2 items passed, 305 s
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS idg_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Scan shift (20 chains), the four-state checks and every row of the targets
script pass, the outline among them (120.10 x 117.18 um).

Top
---

With the narrower partitions the top's die is 520.992 x 347.490 um (1.50:1),
against 533.088 x 349.650 um before. Its first layout routed clean with
setup +12.0 ps and hold +6.6 ps in the flow, but one clock wire broke the
slew limit::

    u_bank13.u_macro_clock_buffer/A       320.00  378.62  -58.62 (VIOLATED)

The tree script had hung u_bank13's buffer pair on a tree buffer 392 um away,
the nearest that was early enough for the bank's lead, and the routed slew
ECO, which only resizes drivers, could not help: the wire itself sets the
slew. A cap of 320 um on the pair's span (with a fallback to the earliest
buffer within it) was tried next. It changed one bank's clock only, yet the
repairs that follow took another course: global-route slack went from
-41.9 ps to -141.2 ps and the routed top missed setup by 85.8 ps (TNS
-1,171 ps) on long wires from ``u_tile.sweep_word`` into ``u_lane.u_a0_data``.
It was reverted. The slew ECO now puts a repeater halfway along a net with
one load that no driver size cures. The first layout's figures came back at
the tree, at global route and after fill, and
``u_bank13.u_macro_clock_driver_net_repeater`` is the ECO's only change.

.. list-table:: Top, the flow's own figures
   :header-rows: 1

   * - figure
     - run 014
     - run 015
   * - die
     - 533.088 x 349.650 um
     - 520.992 x 347.490 um
   * - global route overflow
     - no edge short of tracks
     - 84 tracks on 82 edges, none short
   * - setup, hold after fill
     - +13.09, +4.82 ps
     - +12.02, +6.62 ps
   * - flat ``clk_core`` insertion in the flow (no derates)
     - 323.3 to 524.9 ps
     - 266.6 to 532.4 ps

Sign-off
--------

``signoff run signoff/idg_top.toml --record`` at commit e181891 took 82
minutes and gave **SIGNOFF PASS**::

    PASS  drc          3 of 3 items passed, 1563 s
    PASS  electrical   13 of 13 items passed, 2214 s
            slew/func/SS: 0 pins over; worst u_bank14.u_macro_clock_buffer/A 0.2951 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 2223 s
            setup/func/SS 0.005498 ns, u_part3/upd_mask[2] to u_link3.g_slot[1].u_slot.q[171]
            hold/func/FF 0.005722 ns, u_link2.g_slot[2].u_slot.q[161] to u_link0.upd_desc_credit/SI
            hold/shift/SS 0.018852 ns, u_lane.a0_uword[3] to u_lane.u_s2_data.q[216]/SI
    PASS  clocks       13 of 13 items passed, 4598 s
            slew/func/TT: 47.659 ps (at most 60), u_lane.u_level2.q[129]/CLK; 0 of 16054 pins over
    PASS  ir           2 of 2 items passed, 4868 s
            drop/VDD 1.6899 % (at most 2); drop/VSS 1.1471 % (at most 2)
    SIGNOFF PASS idg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed as in run 014. The record's figures replace run
014's in ``runs/signoff.csv``.

Flat timing and own checks
--------------------------

``make flat-timing`` on the sign-off folders of both levels passes every row
in both modes at both corners: functional setup +17.4 ps at SS, hold +5.8 ps
at FF, shift hold +18.9 ps at SS and +5.8 ps at FF (+0.4 ps in run 014),
inside the partitions +22.5 ps setup at SS and +9.4 ps hold at FF.
``clk_core`` arrives, with derates, from 302.9 ps (``u_bank7.u_macro``) to
524.6 ps (``u_part3/u_reorder.out_value[11]``), mean 475.0 ps, and spreads
81.7 ps over its 37,210 registers; ``clk_noc`` spreads 12.6 ps.

Scan shift (128 chains at the top, 20 in the partition) and the four-state
checks pass at both levels. The targets script passes every row of the
partition, and every row of the top but outline and aspect (520.99 x 347.49
um, 1.499:1). At the top, hold cells are 8.92% of cell area, SLVT 23.3% of
101,520 instances, IR drop 1.69%.

What is left
------------

* The top's outline (pending row): its height is 25.5 um over the plan's,
  held by the spine and the north strip; with the narrower partitions its
  aspect moved from 1.525:1 to 1.499:1.
* The banks lead the registers by more than planned: the earliest bank
  clock pin is 172 ps ahead of the registers' mean, where the tree script
  aims at 80 ps.
* The slew on u_bank14's pair wire (295 ps at SS) lies under the aim of the
  slew ECO (304 ps), so it was left as it is.
