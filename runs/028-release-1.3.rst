Run 028: the top's setup margin, and release 1.3
================================================

Run 026 brought the top to its outline of 1.591:1, but its setup at SS fell
to +10.2 ps at sign-off, against +18.8 ps in run 019 and +27.7 ps in run 024.
The worst path ran from ``u_part3/upd_mask[0]`` through a tree of 17
buffers into the receive-queue slots of ``u_link3`` (0.60 ns of the path's
1.32 ns on the top's wires), and the next ones from ``u_tile.sweep_word``
into the lane and from ``u_order.expected`` into ``u_order.timer_wait``, all
between +10.2 and +18.0 ps. The ECO stage's routed repair had stopped at its
setup margin of 10 ps (+10.7 ps on the stage's own extraction) and reported
that it had room to spare: the stage aims at what it is asked for, and
sign-off read its figure to within 0.5 ps.

Trials
------

Both trials restarted from run 026's routed database (``top_route``), each
in a build folder and work tree of its own, four threads each, and ran the
ECO stage alone. Figures are the stage's own extraction at SS (setup) and
FF (hold).

.. list-table::
   :header-rows: 1

   * - figure
     - run 026
     - trial a: margin 25 ps
     - trial b: trial a and a higher area price per period in the repair
   * - setup, SS
     - +10.73 ps
     - +25.63 ps
     - +25.81 ps
   * - hold, FF
     - +10.17 ps
     - +10.17 ps
     - +10.04 ps
   * - design area (cells and macros)
     - 115,845 um2
     - 115,810 um2
     - 115,825 um2

Trial b gained nothing over trial a, so trial a's one setting was adopted
(commit 9605dd1, ``flow/stages/top_eco.tcl``). After it the worst paths
are in the lane and the ordering unit, none through the ``upd_mask`` trees.

Release run
-----------

Release 1.3 was built from a clean clone of commit 6d6fc01 into an empty
build folder with ``make release`` (09:25 to 11:43, beside the trials below
and a CI run). The top's ECO stage repeated trial a exactly (+25.63 ps,
+10.17 ps), and its GDS equals trial a's byte for byte; the partition
equals run 026's.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``idg_part.gds``
     - ``0e929fb6611ac0ffbe619ec3e2fc1378bd0e0701687eb2889d48f6b2f8522cdb``
   * - ``idg_top.gds``
     - ``c653e1aa1cb859a2f30e0e84ae86bdce6b41a2d6aa9150dc40c9fb0034f9baff``

::

  signoff run signoff/idg_part.toml --release
  SIGNOFF PASS idg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/idg_top.toml --release
  PASS  drc          3 of 3 items passed, 1426 s
  PASS  slack        42 of 42 items passed, 2413 s
  PASS  routing      6 of 6 items passed, 5308 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS idg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared the run with run 026's record, and every figure
lay within its bar (setup 0.026967 ns against 0.010179 ns, within 0.0187).
The sign-off command refuses ``--release`` and ``--record`` in one run, so
the record was written by a run of its own on the same build (run 029,
below).

Before and after, at the top (sign-off unless named; run 019 from its run
record and the closure issue's figures):

.. list-table::
   :header-rows: 1

   * - figure
     - run 019
     - run 026
     - run 028
   * - setup, SS
     - +18.8 ps
     - +10.2 ps
     - +27.0 ps (``sg2_data[44]`` into ``u_part2``)
   * - hold, FF
     - +7.9 ps
     - +8.5 ps
     - +8.5 ps (a ``u_tin_fifo`` scan link)
   * - setup, flat timing, SS
     -
     - +14.9 ps
     - +28.1 ps
   * - ``clk_core`` skew over every register and macro pin, flat, SS
     - 190.9 ps
     - 74.7 ps
     - 75.1 ps
   * - ``clk_core`` insertion, flat, SS
     -
     - 479.1 to 553.9 ps
     - 478.9 to 554.1 ps
   * - hold cells, share of cell area
     - 9.27%
     - 6.78%
     - 6.79%
   * - SLVT instances
     -
     - 23.9%
     - 24.0%
   * - clock slew at register pins, TT (partition; top)
     - 57.2 ps; not recorded here
     - 31.2 ps; 34.2 ps
     - 31.2 ps; 34.2 ps
   * - data slew, SS
     -
     - 274.0 ps
     - 270.2 ps
   * - static IR drop, VDD and VSS
     - 1.26%, 1.06%
     - 1.11%, 1.08%
     - 1.11%, 1.08%
   * - cell area
     - 14,768 um2
     - 14,588.5 um2
     - 14,553.9 um2
   * - power (TT)
     -
     - 359.4 mW
     - 359.3 mW
   * - outline
     - 520.99 x 347.49 um, 1.499:1
     - 536.11 x 336.96 um, 1.591:1
     - 536.11 x 336.96 um, 1.591:1

``make release`` then ran the top's views and clock reports, ``make
checks`` (both scan shift simulations, all four four-state checks, the
targets of both levels) and ``make flat-timing``; every one passed. Flat
timing reads functional hold +8.5 ps at FF in both modes, shift setup
+148.9 ps at SS, ``clk_noc`` 222.4 to 235.2 ps (12.8 ps of skew; 19.5 ps at
FF).

On the clean tree at 6d6fc01, ``make handoff-check`` passed: both levels'
timing views rise from fast to slow in all 1,480 and 1,572 arcs, and the
load test reads the top at +25.48 ps setup and +10.13 ps hold at FF in the
functional mode, +141.61 ps and +10.13 ps in the shift mode, with six
unconstrained endpoints in the shift mode and 130 in the functional mode
(scan inputs and the reset-seen flops, none without a rising clock edge);
the partition reads +7.66 ps and +10.38 ps in both modes, with none
unconstrained. ``make handoff-pins`` passed every rule. ``make
picture-top picture-small`` drew the pictures now in ``doc/images``.

Record run (run 029)
--------------------

On the same build, after the release run, ``signoff run --record`` ran for
each level with its own output folder (``build/signoff-rec``) and wrote
``runs/signoff.csv``::

  signoff run signoff/idg_part.toml --record --out build/signoff-rec/idg_part
  SIGNOFF PASS idg_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  signoff run signoff/idg_top.toml --record --out build/signoff-rec/idg_top
  PASS  slack        42 of 42 items passed, 2930 s
  PASS  routing      6 of 6 items passed, 5412 s
  SIGNOFF PASS idg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record run's figures equal the release run's (top setup 0.026967 ns,
hold 0.008469 ns, cell area 14,553.9 um2, power 359.34 mW); the partition's
equal run 026's record. The runs ran from 11:37 to 13:14.

Other work of the same session
------------------------------

* The hand-off check now holds each level's three timing views to delays
  that rise from fast through typical to slow (commit 5ab09bc), so that a
  fast view written with the slow corner's delays cannot pass. It failed,
  in a scratch folder, on the partition's slow view copied over its fast
  one.
* The hand-off shift SDCs hold the clock gates' test pins at 0, and the
  load test fails any unconstrained endpoint whose register sees no rising
  clock edge (commit 6d6fc01). With the mode's 1 on those pins the open
  timer had left 8,656 endpoints of the partition and 21,535 of the top
  untimed. *Gianyar-IDG checks outside sign-off*, section Hand-off views,
  has the figures.
* A partition trial ran every M5 strap to the die edge (the sign-off's
  grid, DRC, LVS and IR checks alone): VSS drop 0.82% against 0.96%, VDD
  0.63% against 0.48%, both peaks where they were in the top row. Not
  adopted (runs.csv, 028-partition-vss-trial).

CI (``.ci/run``) passed on clean clones with an empty HOME at commit
9605dd1 in 13m32s, at 6d6fc01 in 13m54s, at 6d95de9 in 13m19s and at
4026d93 in 13m39s.

Tag ``v1.3`` marks the commit that completes this record. After 6d6fc01
the commits change documents, the sign-off record, and the trial route's
report filter (moved into a hook), and nothing that the build or the
sign-off reads.
