Clock sinks held in place, a routed slew ECO, and flat timing of run 012
========================================================================

Run 013 is the top built from the checkout at commit 9b2bf80, with the
partition of runs 010 and 011. It answers run 012's two sign-off misses:

* **Clock slew.** A trial from run 012's clock tree stage showed that the
  repair on global routes moved the link registers: ``repair_design`` there
  inserts 40,381 buffers, which the setup repair after it takes down by
  29,567, and its legalization pushed eight registers over 20 um, seven of
  them 125 um up the partition channels into the north strip. With the
  registers and clock buffers locked through that repair (a second trial)
  none moved. The flow now locks them through ``repair_design`` and the
  stage's last legalization, and fails a stage where a register stands more
  than 80 um from its clock driver. On run 012's global-route database that
  check failed (seven registers, up to 145.6 um); on its clock tree database
  it passed (44.7 um).
* **Data slew.** ``repair_design`` on global routes keeps 10% of the slew
  limit in hand, and the routed stage ends with an ECO that sizes up the
  buffer driving any net still within 5% of the limit. On run 012's routed
  database it sized the four drivers of the write data hops over the upper
  bank row from BUFx3 to BUFx4f (336.3 ps to 283.7 ps at the worst load),
  with setup (+11.92 ps) and hold (+8.94 ps) unchanged and no router
  violation.

The build was made twice with the same flow files, the second time from the
commit, and both gave the same slacks, cell counts and ECO.

The flow's own figures
----------------------

.. list-table:: The flow's own figures (ps)
   :header-rows: 1

   * - figure
     - run 012
     - run 013
   * - setup WNS at global route, repaired
     - -133.3
     - -99.0
   * - setup WNS, SS, functional, after fill
     - +11.92
     - +5.96
   * - hold WNS, functional, after fill
     - +8.94
     - +3.35
   * - setup WNS, shift
     - +133.9
     - +163.7
   * - cells, cell area (um2)
     - 105,440, 15,269.6
     - 100,564, 14,749.4
   * - hold buffers (share of cell area)
     - 17,367 (9.7%)
     - 17,422 (10.1%)
   * - SLVT share of cells
     - 22.0%
     - 21.5%
   * - farthest register from its clock driver, routed
     - 145.6 um
     - 46.0 um
   * - worst register clock slew, TT, flow's extraction
     - 106.7 (sign-off)
     - 51.9
   * - ``clk_core`` flat, SS, no derates
     - 350.3 to 601.3
     - 403.6 to 606.3

The slew ECO sized one driver (``load_slew333771``, BUFx3 to BUFx4f, 293.8 ps).

What stopped it
---------------

The whole sign-off of run 013 was started with ``--record`` and stopped
after these checks had passed: lock, size, structure, bench, coverage,
design, equiv, crossings, rtl and gatesim (frozen, rebuilt and antenna were
N/A). It was stopped because the flow's own figures already showed two
targets missed that run 012 had met or nearly met: the hold buffers at
10.1% of cell area (target under 10%) and the latest ``clk_core`` sink at
606.3 ps (limit 595 ps). Of the 17,422 hold buffers, 15,634 sit on scan
chain links (``SI`` pins), two to nine on the links between registers whose
clocks differ most.

A trial build with the tree's buffers in SLVT (``cts_buffers`` and
``cts_root_buffer``), all else as run 013, gave:

.. list-table:: LVT and SLVT clock trees, otherwise run 013 (flow figures)
   :header-rows: 1

   * - figure
     - LVT (run 013)
     - SLVT (trial)
   * - register mean clock arrival after the tree, SS, estimate
     - 535.4 ps
     - 482.4 ps
   * - routed setup before the routed repair
     - -49.0 ps
     - +19.9 ps
   * - setup, hold after fill
     - +5.96, +3.35 ps
     - +13.09, +4.82 ps
   * - cells, cell area
     - 100,564, 14,749.4 um2
     - 97,969, 14,555.8 um2
   * - hold buffers
     - 17,422, 10.1%
     - 14,737, 8.5%
   * - SLVT share
     - 21.5%
     - 20.9%
   * - worst register clock slew, TT
     - 51.9 ps
     - 38.0 ps
   * - ``clk_core`` flat, SS, no derates
     - 403.6 to 606.3 ps
     - 323.3 to 524.9 ps

The SLVT tree was taken into the flow (commit of the top's clock tree in
SLVT buffers), and run 014 is built with it.

Flat timing of run 012
----------------------

``make flat-timing`` was run on run 012's sign-off folders (the top of run
012 and the partition of run 011). Every timing row passes in both modes at
both corners; the insertion row fails.

.. list-table:: Run 012, flat
   :header-rows: 1

   * - figure
     - functional, SS
     - functional, FF
     - shift, SS
     - shift, FF
   * - setup WNS
     - +3.9 ps
     - +268.6 ps
     - +142.3 ps
     - +481.0 ps
   * - hold WNS
     - +15.7 ps
     - +8.7 ps
     - +15.7 ps
     - +8.7 ps
   * - inside the partitions, setup and hold
     - +18.5, +29.8 ps
     - +411.8, +9.9 ps
     - +9,081.5, +29.8 ps
     - +9,474.8, +9.9 ps

``clk_core`` came at 380.8 ps (``u_bank3.u_macro``) to 633.2 ps
(``u_link2.g_slot[1].u_slot.q[29]``), mean 551.2 ps, with derates, so the
insertion row failed (limit 595 ps). Over registers alone the spread was
99.3 ps (limit 100 ps). ``clk_noc`` spread 26.3 ps.
