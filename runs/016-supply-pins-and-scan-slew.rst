Supply pins on M6 alone, and the scan enable's slew
===================================================

The CI floorplan check failed on run 015's partition::

    FAIL VDD pins on {M1 M2 M6}, planned M6
    FAIL VSS pins on {M1 M2 M6}, planned M6

With the core on the west and east die edges (run 015), the grid made pins of
the M1 and M2 rail ends there, 456 shapes. The power stage now removes supply
pin shapes off the power pin layer once the grid is built; the rails stay.
The partition was rebuilt from its grid stage, and both levels are built and
signed off again.

Partition
---------

The first rebuild routed clean with setup +20.8 ps in the flow, but sign-off
failed its slew check on 22 pins::

    fail slew/func/SS: 22 pins over; worst rebuffer3363/A 0.4184 ns (at most 0.32)

``rebuffer3187``, an INVx1 that the setup repair after the tree had put on
the scan enable tree, drove 12 inverters (22 to 28 fF). The flow read 36 ps
there, because the functional case values hold ``scan_en`` constant, and no
repair looked at the net. The route stage now ends with a slew pass with
``scan_en`` and ``scan_mode`` free; it sized two drivers. Sign-off at commit
2a824bd::

    PASS  slack        36 of 36 items passed
            setup/func/SS 0.022475 ns, sg_valid to u_parser.slot[0][64]
            hold/func/FF 0.009716 ns, u_sequencer.subgrid_u[6] to u_fft.u_w8.out_re[8]/SI
    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst u_scaler.out_im[18]/SE 0.2655 ns (at most 0.32)
    PASS  clocks       slew/func/TT: 57.237 ps (at most 60), u_reorder.out_value[11]/CLK
    PASS  ir           drop/VDD 0.57471 %; drop/VSS 0.62514 % (at most 1)
    SIGNOFF PASS idg_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Partition, runs 015 and 016
   :header-rows: 1

   * - figure
     - run 015
     - run 016
   * - setup, hold (sign-off)
     - +12.8, +9.4 ps
     - +22.5, +9.7 ps
   * - clock slew at TT (sign-off)
     - under 60 ps
     - 57.2 ps
   * - static IR drop (sign-off)
     - 0.70%
     - 0.63%
   * - cell area, hold cells, SLVT
     - 4,196 um2, 5.29%, 8.3%
     - 4,188 um2, 5.12%, 7.2%

Scan shift, the four-state checks and every row of the targets script pass.
The clock slew at TT has 2.8 ps in hand.

Top
---

The top was rebuilt on the new partition views at commit 2a824bd. The flow
reads setup +10.33 ps and hold +10.23 ps after fill, with no routing
violation; the routed slew ECO sized one driver (``load_slew336096``, BUFx3
to BUFx4f, 282.2 ps at its loads), and the farthest register stands 49.9 um
from its clock driver. Its hand-off views, picture and flow clock report are
rebuilt. ``signoff run signoff/idg_top.toml --record`` on this build, at commit
2a824bd, gave **SIGNOFF FAIL** on static IR drop alone::

    FAIL  ir           1 of 2 items passed, 3638 s
            fail drop/VDD: 2.0531 % (at most 2), 14.4 mV at clkbuf_4_0__f_clk_core (201.636, 221.13)
    SIGNOFF FAIL idg_top (not signed off): 28 passed; failed: ir

Setup (+18.4 ps) and hold (+9.4 ps) passed, as did every other check. The
worst point is a clock buffer just below the partitions, where run 015 read
1.69% on VDD. The cause was not analysed in this run; the record's figures
were not kept in ``runs/signoff.csv``, which still holds run 015's for the
top. The top's signed-off layout remains run 015's (commit e181891), and the
item stands in ``signoff/pending``.
