Run 021: bank clock trim on extracted wires, and three outline attempts
=======================================================================

Bank clock trim
---------------

Run 020 showed that a trim on placement estimates falls short, because the
banks' routed arrivals came 35 to 70 ps earlier than estimated. This run
keeps the tree stage as in run 019 (banks hung 80 ps ahead, so the tree's
load and the registers' arrivals stay as they were) and trims the banks in
the ECO stage instead, after the clock slew repair, on the stage's own
extraction. Each bank gets BUFx12 delay buffers between its pin buffer and
its clock pin until one more would pass the target, and the last one is
sized (BUFx2 to BUFx12) for the nearest arrival. The target is the mean
arrival of the top's own `clk_core` registers less 25 ps. The new cells are
legalized with every other cell locked, and their nets are routed again.

From the ECO stage's log, on run 019's floorplan (commit 880d07c, build of
its own from run 019's routed database):

::

  bank trim: 13402 top registers at 463.8 to 507.9 ps, mean 482.1; bank target 457.1 ps (SS, extracted)
  bank trim: u_bank7.u_macro from 330.7 to 448.2 ps through 5 delay buffers, target 457.1 ps (FF 255.1 ps)
  bank trim: u_bank10.u_macro from 350.1 to 468.0 ps through 5 delay buffers, target 457.1 ps (FF 268.3 ps)

68 buffers were added over the 16 banks. Flat timing (our script, func at
SS, on the stage's netlist and extraction, not the sign-off's):

.. list-table::
   :header-rows: 1

   * - figure
     - run 019
     - trial (run 020)
     - this run
   * - banks, flat at SS with derates
     - 337.9 to 418.7 ps
     - 400.1 to 433.5 ps
     - 432.8 ps earliest
   * - skew over registers
     - 66.2 ps
     - 62.0 ps
     - 64.8 ps
   * - skew over every pin (limit 100 ps)
     - 190.9 ps
     - 105.1 ps
     - 86.3 ps
   * - `clk_noc` skew
     - 24.0 ps
     - not measured
     - 26.4 ps
   * - setup, func, SS (flat)
     - +18.2 ps
     - +11.5 ps
     - +10.9 ps
   * - hold, func, SS (flat)
     - not recorded
     - not recorded
     - +30.1 ps
   * - hold buffers (limit under 10% of cell area)
     - 9.27%
     - 10.05%
     - 9.2% (16,167 cells, 1,368.7 um2)

The hold buffers did not grow, because the tree was left as it was: the
growth of run 020 came from the banks' new hang points, which moved the
register leaves that the scan links in ``u_link2`` and ``u_lane`` hang on.
The trim was adopted and signed off in run 022.

The top's outline
-----------------

The outline must come near 1.6:1 (the targets script allows 1.57 to 1.63)
within the die-area goal of 181,100 um2. Run 019 is 520.99 x 347.49 um,
1.499:1. Each attempt below was built from run 019's netlist to placement
and judged there and at a trial global route (``make route-trial-top``:
placed timing, the router's overflow and its tightest spot, and a
congestion map drawn from the route guides), and the best went on through
the tree and the global route stage with its repair. Run 019's congestion
map shows the horizontal demand in the spine, hottest at the ends of the
first crossbar level's regions and around the lane, while M6 over the bank
rows is almost unused.

.. list-table::
   :header-rows: 1

   * - attempt
     - die (um), aspect
     - placed WNS / TNS (ps)
     - trial route: overflow, tightest, over 100%
     - trial route WNS / TNS (ps)
     - global route stage WNS / TNS (ps)
   * - run 019's floorplan
     - 520.99 x 347.49, 1.499
     - -87.1 / -478
     - 74 tracks, none short, 121%, 6.5%
     - -218.5 / -15,199
     - -23.3 / -128
   * - 1: spine 16.2 um, south strip 8.1 um
     - 520.99 x 327.24, 1.592
     - -325.2 / -48,526
     - 99 tracks, 1 edge short, 139%, 10.9%
     - -452.0 / -114,991
     - not run
   * - 2: height cut shared, spine 24.3 um, south strip 4.05 um
     - 520.99 x 331.29, 1.573
     - -252.2 / -44,624
     - 15 tracks, none short, 129%, 8.2%
     - -201.8 / -30,771
     - not run
   * - 3a: wider die, bank groups spread, spine 21.87 um
     - 536.11 x 336.96, 1.591
     - -70.6 / -470
     - 15 tracks, none short, 132%, 6.7%
     - -167.3 / -15,362
     - -300.9 / -29,964
   * - 3b: as 3a, 12.5 um wider, spine 24.3 um
     - 533.52 x 339.39, 1.572
     - -101.5 / -102
     - none, 125%, 6.9%
     - -147.2 / -1,423
     - -144.2 / -3,796

1. The thin spine halves the tracks that the lane's buses have in the
   middle. Its map shows the spine saturated from the first crossbar level
   of group 1 to that of group 2, and the placer could not hold the lane's
   paths (-325 ps placed).
2. Cutting the south strip as well as the spine keeps more of the spine,
   but the tile port's logic is pushed into the spine and corridors, and
   placed timing is still 165 ps worse than run 019's.
3. A die wider than the partition row (partitions centred, the bank groups
   spread evenly over the core) widens each corridor between bank groups by
   about 4 um and takes logic out of the spine. It is as good as run 019 at
   placement and at the trial route, but after the clock tree the global
   route stage's repair on the routed wires failed and was taken back
   and left -300.9 ps, with 8% of the die over what the detailed router can
   fill, worst at the spine's lower edge below the lane. With the spine at
   24.3 um (3b) the stage left -144.2 ps on the write data into
   ``u_lane.u_a0_data``, 7% of the die over capacity near (343, 98) um.
   Run 019 left -23.3 ps at the same point, and its ECO stage recovered
   that to +10.9 ps; 144 ps is beyond what the ECO stage has recovered.
   Run 3a's detailed route was stopped after its third pass at 22,000
   violations.

All three miss. The attempts change the floorplan only, and each shows that
the spine's horizontal tracks bind: the buses that meet at the lane need
about 32 um of spine at any width that the area goal allows. The next step
is to send fewer wires across the middle (merge the read words and queue
heads of neighbouring groups before the lane), which is an RTL change with
its own design review. The outline stays in `signoff/pending` with run
019's figure, and the adopted layout keeps run 019's floorplan.

The patches are kept beside this record: ``021-outline-thin-spine.patch``
(1), ``021-outline-shared-cut.patch`` (2) and ``021-outline-wide-die.patch``
(3b; 3a differs in ``core_extra_width`` 15.0 and ``spine_height`` 21.87).

Not checked: no attempt reached detailed routing clean or sign-off; the
congestion maps were read as pictures and are not committed. The bank
trim's figures above are from the stage's own extraction; the sign-off's
are in run 022.
