Top placement: the lane in the spine, and repair at placement
=============================================================

With the scan pins held, the worst top path ran from the second crossbar
level through the saturating adder into the write data register, 417 ps
short. Half of it was wire buffers:

::

  Startpoint: u_lane.u_s4_data.q[38]$_DFF_P_
     1    6.3   41.2   60.0  231.9 v load_slew57531/Y (BUFx2_ASAP7_75t_R)
     1    6.3   41.4   60.1  292.0 v load_slew57532/Y (BUFx2_ASAP7_75t_R)
    11   11.9   98.3   81.4 1210.6 ^ load_slew59109/Y (BUFx2_ASAP7_75t_R)
                            -417.1   slack (VIOLATED)

The lane's 2,989 registers spread over 280 x 130 um: each write data bit
pulls toward the sixteen banks that it feeds, and the adder's inputs toward
the four bank groups. The floorplan now holds the lane's registers in the
spine as the plan places them, each group's first crossbar level at the
spine end of its channel and the rest in the middle, in regions sized at 45%
density.

The first try moved nothing. The regions' groups held only the lane's seven
clock gates, because the scan swap builds each scan flop as a new instance
and the new one did not join the group of the old. The swap now carries the
group over.

The remaining misses were still mostly weak buffers that ``repair_design``
puts on long nets for slew (BUFx2, 60 to 80 ps each). ``repair_timing
-setup`` now runs at placement, before legalization. It also showed that the
first global placement had added 3,310 um2 of buffers (+46%) while cells
still overlapped, so that placement now leaves the netlist alone.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack
     - total negative slack
   * - lane free
     - -417 ps
     - -63,578 ps
   * - lane in the spine
     - -342 ps
     - -59,620 ps
   * - with repair at placement
     - +10 ps
     - 0 ps

The write data broadcast from one register to sixteen banks stays the
longest net of the top: its far end (u_bank0) came 42 ps short in one run.
A copy of the register for each bank group would end that.
