Run 030: four faults in the top's RTL, and the top laid out again
==================================================================

Four faults were found in the top's RTL after release 1.3, and each now has
a run of its own in the top bench that fails on the RTL of release 1.3 and
passes on the mended RTL:

.. list-table::
   :header-rows: 1

   * - fault
     - bench run
     - on the RTL of release 1.3
     - mend
   * - an entry's registered terms (rule (a), age order, rule (e)'s range)
       are read in the cycle after it enters, while they still describe the
       slot's previous occupant
     - ``order_entry``
     - TILE of [0, 15] with 1,028 clipped points and a word short an
       update; a subgrid of the next tile added into word 0 of the current
       one
     - the entry's queue heads are held back for that cycle (commit ca82f52)
   * - a range whose last lies behind its first holds every sequence
     - ``range_behind``
     - subgrid 1 accepted while tile [1, 0] is current, 4,096 clipped
       points and subgrid 1 missing from tile [1, 1]
     - window comparisons, and such a tile counts as finished at once
       (ca82f52)
   * - STATUS after a release of both resets together
     - ``reset_skew``
     - one STATUS at power-on with ``rst_noc_n`` released 20 ps before a
       ``clk_noc`` edge and ``rst_core_n`` 20 ps after it
     - STATUS only where the synchronized core reset rises while the NoC
       side runs (8cbb9d1)
   * - a receive queue served at most every other cycle
     - ``rate`` and ``workload``
     - streams at 8,243 to 8,271 cycles, the block at 2,065 (``rate``) and
       2,064 (``workload``)
     - the next word of the head's row is judged a cycle ahead too, and the
       pop picks which verdict is registered (ca82f52)

The rate and workload runs measure the steady state, each stream's mean
interval between its own SUBGRID headers from its third to its twelfth, with
the streams started once the first tile's sweep has ended. Started during
that sweep, stream 0's first row pass waited about 1,160 cycles behind it,
the stagger broke, and on the mended RTL the stall counts then fell by a
factor of about 0.6 from one subgrid to the next (442, 268, 164, 102, 61, 36, 18 cycles of
stall per 8,192 in the slowest partition), so the mean from the third header
read 2,053 (workload) and 2,054 (rate). On the RTL of release 1.3 the
stalls never died out: to the end of the run some partition stalled 96 to
375 cycles in every 8,192. These figures come from scratch probes beside the bench in
the simulator, which counted the cycles in which each partition's update
queue stopped its pipeline; the probes are not committed.

Verification on the mended RTL
------------------------------

The top bench (twelve runs), its mutants and coverage pass under the
sign-off command, all twelve runs pass in the simulator with the register
check, and both Murphi models pass (``make model``: the message model over
4,289,211 states in 143 s, the lane model over 282,476 states in 9 s; the
models did not change).

::

  PASS  coverage     3 of 3 items passed, 25 s
  PASS  bench        16 of 16 items passed, 30 s
  PASS  mutants      2 of 2 items passed, 328 s
        note: survivor 10 (all): rtl/top/top_tin_port.v:129: ... u_tin_port.loading
        note: survivor 24 (all): rtl/part/part_output_scaler.v:47: ... u_part0.u_scaler.amount
  figures: bench_subgrid_interval=2048 bench_subgrid_interval_stream_max=8192
           bench_subgrid_interval_unaligned=2048 bench_tout_words_per_cycle=0.843

Survivor 24 is new to this draw and equivalent to the design
(*Gianyar-IDG checks outside sign-off*, section Mutants that survive).

Layout
------

The partition's RTL did not change. It was rebuilt from the checkout into an
empty folder and signed off again (``make signoff-part``, 5 minutes)::

  SIGNOFF PASS idg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  setup_slack_ns=0.014134 hold_slack_ns=0.00983

The RTL of release 1.3, rebuilt the same way, gave the top of release 1.3
again: the ECO stage ended at +25.63 ps of setup and +10.17 ps of hold, as
in run 028. The top's layout is fragile to its netlist (*Gianyar-IDG checks
outside sign-off*, Known weaknesses: the outline was reached on one
placement draw), and the mended RTL needed several tries. Figures are the
stages' own: half-perimeter wire after detailed placement, setup after the
clock tree, global-route wire, and setup at the end of the global route
stage after its repairs.

.. list-table::
   :header-rows: 1

   * - try
     - wire after placement
     - setup after the tree
     - global-route wire
     - end of global route
   * - RTL of release 1.3
     - 1,904,764 um
     - +6.05 ps
     - 2,214,975 um
     - -15.56 ps
   * - a: the entry behind judged with a second full set of table
       compares, both verdicts registered, update data taken a cycle after
       acceptance
     - 2,111,241 um
     - +5.74 ps
     - 2,746,554 um
     - stopped: slew repair added 131,938 buffers (+12.4% area)
   * - b: as a, the entry behind judged from the head's compares
     - 2,057,391 um
     - +9.01 ps
     - 2,660,792 um
     - stopped: slew repair added 218,192 buffers (+19.2% area)
   * - c: b with the ordering unit's registers in a spine region
     - 2,270,082 um
     - +10.64 ps
     - 2,998,187 um, 309 gcell edges short
     - stopped
   * - d: b without the data taken a cycle late
     - 1,944,796 um
     - -71.88 ps
     - 2,384,941 um
     - -82.03 ps
   * - e: the verdict picked before the flops (the committed RTL)
     - 1,949,428 um
     - +8.60 ps
     - 2,356,430 um
     - -64.25 ps

In a and b the placer split the ordering unit in two, its table and age
order in the spine's east and the fate queues with the receive queues' word
registers about 250 um west of them, and the global route's extra wire set
off a cascade of slew buffers. Taking the update data a cycle after
acceptance alone (frozen ordering unit) gave 2,359,505 um of global-route
wire but -148.8 ps at the end of global route, and the full second set of
compares alone ended the global route with a gcell edge short. Two more forms of b, one with the entry behind's word
and place derived after the flops and one with the links' second address
picked after the flops, gave 2,643,519 and 2,564,976 um of global-route wire
and got no further, and b with the ordering unit's registers in the
corridor east of bank group 2, where release 1.3's placer had put them, read
-64.42 ps after the tree. Form e keeps the acceptance and data paths of
release 1.3 and placed the ordering unit in one piece (registers at x 402
um, within 17 um), as release 1.3 did. Each try ran in a build folder and
work tree of its own at four threads.

Form e's detailed route did not close: 1,249 violations were left after 19
rounds, almost all in two places, the spine's west end by bank group 1's
first crossbar level (x 180 to 200 um, y 100 to 140 um, M2 to M6), where
part of the tile-in FIFO and 180 more slew buffers stood than in release
1.3, and the corridor below the lane's east end (x 260 to 300 um, y 80 to
120 um). The ECO stage's routes bounced between 850 and 2,600 violations,
and the run was stopped.

Three more tries started from form e, each with one change aimed at what
form e's detailed route reported (a lower density or more room where the
route failed):

.. list-table::
   :header-rows: 1

   * - try
     - setup after the tree
     - global-route wire
     - end of global route
     - detailed route
     - setup on the routed wires
   * - release 1.3's RTL (for comparison)
     - +6.05 ps
     - 2,214,975 um
     - -15.56 ps
     - clean after 27 rounds
     - -1.1 ps, +25.6 ps after the ECO stage
   * - f: global-route adjustment 0.25 on M2 and M3 and 0.10 on M4 in place
       of 0.15 and 0
     - +8.60 ps
     - 2,367,673 um
     - -121.26 ps
     - 92 violations left after 24 rounds
     - -123.9 ps
   * - g: placement density 0.30 in place of 0.35
     - -167.30 ps
     - 2,725,392 um
     - -222.12 ps
     - clean after 29 rounds
     - -131.6 ps; the ECO stage's repair stopped at -131.8 ps
   * - h: placement density 0.33
     - +7.93 ps
     - 2,569,747 um
     - -67.59 ps
     - 1,122 violations left after 17 rounds
     - not reached (stopped)
   * - i: form e with the update data taken a cycle after acceptance, and
       the ordering unit's registers in the corridor east of bank group 2
     - -61.74 ps
     - not recorded
     - -142.34 ps
     - not reached (stopped)
     - not reached

The lower density routes clean but spreads the cells, the global-route
adjustment leaves fewer violations but sends wires round, and both lose
about 125 ps of setup on the routed wires. The path that sets the figure is
the acceptance path of release 1.3, unchanged in the RTL: from
``u_tile.sweep_word`` through the sweep's bank check and the four grants to
the select of the heads' 256 data bits and ``u_lane.u_a0_data``. In try f,
on the global-route estimate of its routed database, it read -163.4 ps, with
89 ps on one wire and 95 ps in three hold buffers at the register's input,
where release 1.3 met it. Taking the data a cycle after acceptance takes
this path away, but in every form that did so the placement crowded the
global route (tries a and b, and form e with it, which left 4,642 gcell edges
short with the ordering unit pulled into the spine's middle). Held in the
corridor where form e's placer had put it (try i), the unit moved the
critical paths to the streams' entry into the receive queues and to its own
eligibility, 62 ps short after the tree.

Result
------

The mended RTL is verified and committed, and the partition is signed off
again. The top was not laid out to sign-off with the mends in this run: no
try above both routed clean and met setup. The top at this commit is
therefore not signed off, and ``signoff/pending`` and the README say so.
Release 1.3 (tag ``v1.3``) stays the signed-off layout, of the RTL before
the mends. A top laid out with the mends needs the acceptance path's data
select off the acceptance cycle without the placement's crowding, or
another placement draw that meets setup; neither was found here.

CI (``.ci/run`` on a clean clone with an empty HOME) passed at commits
3e38c1b (15 min 47 s), 1a6ff62 (14 min 18 s) and 0dd9588 (14 min 14 s).
