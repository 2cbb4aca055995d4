Top placement: routing congestion
=================================

A trial global route of the placed top (``global_route -allow_congestion``
with a 0.25 layer adjustment, not part of the stage) overflowed badly:

The router's summary counted an overflow of 57,794 tracks on 43,812 gcell
edges, 9,147 edges short of tracks. M6 had 2,028,470 tracks of resource
with 873,897 in demand (43.08%) and 29,720 tracks of overflow.

The overflow was horizontal, in the middle third of the die, over the bank
pairs of groups 1 and 2 and in the corridor between them. Over the banks only
M6 runs horizontally, and the queue heads, the first crossbar level's outputs
and the write data all cross there toward the lane in the middle. At the
placement density of 0.60 the placer packed the top's logic into that
corridor.

The changes, one at a time, on the same netlist:

.. list-table::
   :header-rows: 1

   * - change
     - die (um)
     - overflow (tracks)
     - worst setup slack
   * - start: density 0.60, spine 16.2 um, channels 8 um
     - 521.0 x 329.1
     - 57,794
     - -28 ps
   * - density 0.35
     - 521.0 x 329.1
     - 32,465
     - -23 ps
   * - and routability-driven final placement
     - 521.0 x 329.1
     - 24,120
     - -25 ps
   * - and spine 27.0 um
     - 521.0 x 339.9
     - 9,819
     - -16 ps
   * - and spine 32.4 um
     - 521.0 x 345.3
     - 4,551
     - +28 ps
   * - and channels between partitions 12 um
     - 533.1 x 345.3
     - 3,848
     - -20 ps

Two other changes made things worse and were dropped: bank pin channels of
30 um (32,400 tracks, -810 ps, the corridors got too narrow for the receive
queues) and a south strip of 8.1 um (8,933 tracks). Holding the receive
queues beside their partitions' banks by regions also failed (-512 ps, a
routing estimate 3.7 times the capacity), because the queues' read side
pulled them to the spine end of the regions.

The die is now 533.1 x 345.3 um, 1.54:1 against the plan's 1.6:1
(516 x 322 um). The taller spine carries the buses, not more cells. The
remaining 3,848 tracks of overflow are spread thin (no edge is short of
tracks) and are left to the router. Slack moves by about 40 ps from one
of these runs to the next with no clear trend, so the last column is no
ranking.
