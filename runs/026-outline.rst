Run 026: the top's outline at 1.591:1, a third attempt on the supply grid, signed off
=====================================================================================

Runs 004 and 021 tried two kinds of change to bring the top from 1.499:1
toward the specification's 1.60:1 +/- 0.03 inside the die-area goal of
181,100 um^2: thinner spines and south strips on the partition row's width
(run 004; run 021, attempts 1 and 2), and a core wider than the partition
row with the bank groups spread over it (run 021, attempts 3a and 3b). Both
kinds read the cause in the spine's horizontal tracks, which the buses that
meet at the lane need. This run tries a third kind of change, on the supply
grid and the routing resources, and combines it with the wider core.

The grid's share of the spine's tracks
--------------------------------------

The top's grid has M1 and M2 rails, M5 straps (VDD and VSS 0.192 um apart,
a pair every 5.4 um), an M8 and M9 mesh, and no straps on M6 or M7. M6 and
M7 over the banks and in the spine are therefore already free of straps. What
the grid does take from the spine's horizontal layers is its via stacks:
from each M5 strap down to every rail of its net (through M3 and M4), and
from the M5 straps up to the M8 straps (through M6 and M7). Counted on run
024's floorplan (a scratch odb script on ``2_power.odb``, not committed:
over the spine's 32.4 um, the tracks that a supply shape comes within half
a pitch of, in each 0.54 um column that holds stacks):

.. list-table::
   :header-rows: 1

   * - layer
     - tracks in the spine
     - blocked in a column with stacks, pair 0.192 um apart
     - the same, straps of the two nets 2.688 um apart
   * - M4
     - 675
     - 180 (27%)
     - 90 (13%)
   * - M6
     - 506
     - 33 (6.5%)
     - 17 (3.4%)

With the two nets' straps in one column, that column holds the stacks to
every rail, and a horizontal wire meets a blocked M4 track every 5.4 um on
more than a quarter of the tracks. Half a pitch apart (56 M5 tracks), each
column blocks the tracks beside one net's rails only. This is the change of
this run (``flow/idg_top/power.tcl``, commit d0cfa24): the strap count,
widths and the mesh are as before.

The global router does not count these stacks: its derived resources on
M4 are 0.16% under the layer's tracks and on M6 0.00%, with the straps
paired or staggered alike (trial route reports of A and B below). The
stagger is therefore a change for the detailed router only, and it cannot
move the global route's congestion.

Trials
------

Each trial was built from the same netlist to placement and judged there and
by a trial global route (``make route-trial-top``: placed timing, the
router's overflow, its tightest spot and the share of the die above 100% of
what detailed routing can fill, and the congestion map of the route guides),
each in a worktree and build folder of its own, four threads each. The
worst-gcell figures are the congestion map's (horizontal / vertical).

.. list-table::
   :header-rows: 1

   * - trial
     - die (um), aspect
     - placed WNS / TNS (ps)
     - trial route: overflow; tightest; above 100%
     - worst gcell H / V
     - trial route WNS / TNS (ps)
   * - A: run 024's floorplan, as built
     - 520.99 x 347.49, 1.499
     - -51.5 / -258
     - 60 tracks, none short; 122%; 6.4%
     - 158% / 172%
     - -407.4 / -5,949
   * - B: A with the straps staggered
     - 520.99 x 347.49, 1.499
     - -84.6 / -297
     - 60 tracks, none short; 123%; 6.9%
     - 161% / 188%
     - -223.1 / -8,398
   * - C: run 021's 3b (core 12.5 um wider, spine 24.3 um), staggered
     - 533.52 x 339.39, 1.572
     - -264.5 / -24,055
     - 34 tracks, none short; 123%; 6.5%
     - 161% / 164%
     - -262.1 / -30,368
   * - D: run 021's 3a (core 15.0 um wider, spine 21.87 um), staggered
     - 536.11 x 336.96, 1.591
     - -26.5 / -34
     - 1 track, none short; 130%; 7.2%
     - 183% / 186%
     - -185.2 / -10,665
   * - E: D's placement, 1,892 nets of 60 um or more in x held to M6-M7
     - 536.11 x 336.96, 1.591
     - as D
     - 1 track, none short; 128%; 7.1%
     - 180% / 188%
     - -300.2 / -13,381

A and B show what the grid's stagger does at global route: nothing that
stands out from the placement draw. The overflow is the same, the trial
route's slack moves by 184 ps between two placements of one floorplan, and
the maps look alike. C placed far worse than run 021's 3b (-101.5 ps) on the
same floorplan: the draw moved it by 160 ps.

E asks whether the long buses would leave the spine for M6 over the bank
rows, which both maps show almost unused, if held to M6 and M7
(the router's per-net layer range, set in a scratch copy of the trial
route stage, which is not committed). They did not: the map is D's, the
spine as hot as before, and the long nets' timing worse. Our reading, not
checked further, is that the router keeps each bus near its pins' box,
which lies in the spine.

D was taken through the tree and the global route stage with its repair.
The stage's log read setup -15.56 ps (TNS -17.36 ps) and hold +10.59 ps,
no gcell edge short of tracks, 7.1% of the die above 100% of what detailed
routing can fill, and its tightest spot at 143% near (160.7, 207.5) um,
below ``u_part1``'s south pins.

Run 024's global route stage read -26.6 ps, 5.8% of the die above 100% and
140% at its tightest; run 021's 3a read -300.9 ps after the stage's repair
was taken back as worse than its start. D's first repair was also taken
back (it ended at -387 ps), and the stage's later passes closed to
-15.6 ps. Its detailed route
reached no violations after 26 iterations and 17 minutes (36,688 at the
first, about 200 from the twelfth to the twenty-first, then 122, 23, 12, 0),
against 17 iterations and 7.4 minutes for run 024.

Which change made D pass where run 021's 3a failed cannot be told from
these runs. Between them lie the staggered straps, run 024's planned pins
(which move the pin rows and their buffers) and a new placement draw; B
shows that the stagger alone does not change the global route. D is adopted
because its layout meets the outline and signs off, not because its cause
is isolated.

Adopted
-------

Commit d0cfa24: ``core_extra_width`` 15.0 um with the partition row centred
and the bank groups spread evenly (run 021's 3a), ``spine_height`` 21.87 um,
the M5 straps staggered, and the targets script held to the new outline,
536.11 x 336.96 um. The specification, section Floorplan, states the outline
as built.

Build and sign-off
------------------

Both levels were built from an empty build folder at d0cfa24 (``make -j2
views-part gds-part picture-part gds-top picture-top clock-top views-top``,
four threads a stage), in 40 minutes. The build equals trial D's byte for
byte (``top_finish.def`` and ``idg_top.gds``), and the partition equals run
024's (GDS ``0e929fb6...522cdb``). ``make signoff SIGNOFF_FLAGS=--record``
then ran the whole sign-off of each level (the top's in 85 minutes, DRC 23),
the clock reports, our checks and flat timing. From the log and the reports:

::

  SIGNOFF PASS idg_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  idg_top slack setup/func/SS  0.010179 ns (at least 0), u_part3/upd_mask[0] to u_link3.g_slot[1].u_slot.q[47]$_DFF_P_/D
  idg_top slack hold/func/FF   0.008469 ns (at least 0), u_tin_fifo.g_entry[3].u_entry.q[218]$_DFF_P_/QN to u_tin_fifo.g_entry[0].u_entry.q[207]$_DFF_P_/SI
  idg_top ir drop/VDD          1.1079 % (at most 2), 7.75 mV at u_bank6.u_macro (174.943, 58.176)
  idg_top ir drop/VSS          1.0806 % (at most 2), 7.56 mV at u_bank10.u_macro (307.903, 58.176)
  idg_top clocks slew/func/TT  34.228 ps (at most 60), u_lane.u_level2.q[23]$_DFF_P_/CLK; 0 of 16054 pins over
  idg_top power total          359.4 mW on the run test=workload, mode func, corner TT
  PASS  drc          3 of 3 items passed, 1361 s
        note: 163054 markers lie in 17 rules that stock blocks break too, and are not judged

  targets idg_top: PASS    (outline 536.11 x 336.96 um, aspect 1.591:1, SLVT 23.9%, hold cells 6.78%)
  flat timing: idg_top func slow
  setup func SS              WNS +14.9 ps, TNS 0.0 ps                                       >= 0     PASS
  clk_core insertion         max 553.9, min 479.1, mean 508.1 ps (37242 pins)               <= 595   PASS
  clk_core skew              56.0 ps over 37210 registers                                   <= 100   PASS
  clk_core skew, every pin   74.7 ps over 37242 pins                                        <= 100   PASS
  clk_noc skew, every pin    12.8 ps over 2652 pins                                         <= 100   PASS

The partition's figures are run 024's, since its layout is the same.

Hand-off
--------

``make handoff handoff-check handoff-pins`` on this build: the hand-off load
test passed (top func setup +10.68 ps at slow, hold +10.13 ps at fast;
partition +7.66 ps and +10.38 ps, as in run 024). The pin check failed on its first run, on the four rules that
hold each ``sgN_`` pin straight above its partition's ``sg_`` pin: every pin
stood 7.632 um off, because the check placed the partitions at the old
x = 2.16 + 132.048 G of the specification's Top placement, and the row now
starts at x = 9.792. With the check's origin set to the specification's new
placement (commit after a3eb1fd), every rule passes, the pins standing
straight above their partition pins.

Before and after
----------------

The top, run 024 (the last layout at 1.499:1) against this run, both from
their recorded sign-off and flat timing:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 024
     - run 026
   * - die
     - 1.60:1 +/- 0.03 within 181,100 um2
     - 520.99 x 347.49 um, 1.499:1, 181,040 um2
     - 536.11 x 336.96 um, 1.591:1, 180,648 um2
   * - setup, func, SS (sign-off / flat)
     - >= 0
     - +27.7 / +24.8 ps
     - +10.2 / +14.9 ps
   * - hold, FF (sign-off / flat)
     - >= 0
     - +8.1 / +8.1 ps
     - +8.5 / +8.5 ps
   * - ``clk_core`` insertion, flat, SS
     - <= 595 ps
     - 468.2 to 542.7 ps
     - 479.1 to 553.9 ps
   * - ``clk_core`` skew over every pin (registers)
     - <= 100 ps
     - 74.5 (65.7) ps
     - 74.7 (56.0) ps
   * - ``clk_noc`` skew, SS (FF)
     - <= 100 ps
     - 15.8 (20.6) ps
     - 12.8 (19.5) ps
   * - hold buffers
     - < 10% of cell area
     - 7.52%
     - 6.78%
   * - SLVT instances
     - <= 28%
     - 24.0%
     - 23.9%
   * - clock slew at TT, top (partition)
     - <= 60 ps
     - 46.2 (31.2) ps
     - 34.2 (31.2) ps
   * - data slew, SS
     - <= 320 ps
     - 297.5 ps
     - 274.0 ps
   * - static IR drop, VDD / VSS
     - <= 2.0%
     - 1.44% / 1.20%
     - 1.11% / 1.08%
   * - placed cells, cell area
     -
     - 98,607, 14,707 um2
     - 97,070, 14,589 um2
   * - wire length
     -
     - 2.011 m
     - 2.054 m
   * - power at the workload
     -
     - 358.3 mW
     - 359.4 mW

The setup margin fell by 17.5 ps, on a receive-queue slot's input from a
partition pin; every other figure held or improved.

Not done: no trial reached detailed routing except D; the congestion maps
were read as pictures and are not committed; the stagger's effect on the
detailed router was not measured apart from D's run.
