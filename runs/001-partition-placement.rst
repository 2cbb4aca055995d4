Partition floorplan and placement
=================================

The partition was laid out from ``make place-part`` on the netlist of
``make synth-part`` (FFT_W = 20, 21,240 cells, 5,952 registers). It is the
first run on the real netlist and fixes the core size.

Core size
---------

The four buffers stand in two pairs along the north edge. Each pair blocks
two macros, its 10 um channel, the 2 um row halo on its inner side and the
2 um halo under it: (2 x 16.72 + 10 + 2) x (84 + 2) = 3,907.8 um2. The
netlist's cells take 3,332.8 um2, which at 53% need 6,288.3 um2 of rows, so
the core needs 6,288.3 + 2 x 3,907.8 = 14,103.9 um2. At the plan's aspect
(117 / 120) that is 120.27 um wide, rounded up to 120.528 um (a multiple of
both the site and the M5 pitch), and 117.18 um high (434 rows). The die adds
a 1.296 um margin at the sides and 1.08 um at the bottom and top, which
gives 123.12 x 119.34 um.

::

  floorplan: cells 3332.8 um2 / 0.53 = 6288.3 um2, plus two buffer pairs 3907.8 um2 each
  floorplan: core 120.528 x 117.180 um
  floorplan: utilization 0.530, 3332.8 um2 of cells over 6291.2 um2 of rows

Placement
---------

All 5,952 flops became scan flops and were stitched into 20 chains of 297 or
298, with scan_en on a tree of 268 buffers. The first version of the stage
stopped after ``repair_design``; the buffers that it leaves on long nets are
RVT BUFx2 and the worst path then met by 0.55 ps. With ``repair_timing
-setup`` before legalization the same netlist met by 32.7 ps, and the
netlist above by 36.5 ps. The worst paths are in the twiddle multiplier.

::

  u_fft.u_twiddle.x_im_high[25]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  868.28  831.77   36.51 (MET)
  u_fft.u_twiddle.y_re_high[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  868.10  829.44   38.66 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - first version
     - this run
   * - worst setup slack
     - +0.55 ps
     - +36.5 ps
   * - placed cell area over rows
     - 61.6%
     - 61.6%
   * - SLVT share of cells
     - 7.2%
     - 8.7%
   * - global route overflow (trial)
     - 1 track
     - 26 tracks

Slack is read with ideal clocks and estimated wires. Hold (-9.7 ps) is not
repaired at placement. The global route was a trial on the placed database
and is not part of the stage. ``signoff run --early`` passed the tap rule on
the placed DEF; its constraint items fail on port budgets that the sign-off
configuration does not give yet.
