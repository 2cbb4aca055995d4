Run 022: both levels rebuilt with the bank clock trim and signed off
=====================================================================

Commit e8f94ef adds the ECO stage's bank clock trim (run 021) and keeps run
019's floorplan, since no outline attempt of run 021 held timing. Both levels
were rebuilt from an empty build folder (``make -j2 views-part gds-part
picture-part gds-top picture-top clock-top views-top``, 20 minutes), and
``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off of each
level, the hand-off views, the clock reports and our checks, then flat
timing on the sign-off's netlists and parasitics.

The partition is unchanged and equal byte for byte to run 019's (GDS
``c55339b2``). The top's GDS (``36dc5a7b``) equals the trial build of run
021 byte for byte. From the sign-off log:

::

  SIGNOFF PASS idg_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  idg_top ir drop/VDD | 1.2511 % (at most 2), 8.76 mV at clkbuf_8_5_0_clk_core (274.32, 101.79)
  idg_top clocks slew/func/TT | 37.996 ps (at most 60), u_lane.u_s1_data.q[250]$_DFF_P_/CLK; 0 of 16054 pins over
  idg_part clocks slew/func/TT | 57.237 ps (at most 60), u_reorder.out_value[11]$_DFF_P_/CLK; 0 of 5952 pins over

Flat timing (``make flat-timing``), func at SS:

::

  clk_core insertion         max 528.9, min 444.6, mean 483.5 ps (37242 pins)               <= 595   PASS
  clk_core skew              66.0 ps over 37210 registers                                   <= 100   PASS
  clk_core skew, every pin   84.3 ps over 37242 pins                                        <= 100   PASS
  clk_core earliest pin      444.6 ps at u_bank15.u_macro/clk                                        -
  clk_noc insertion          max 239.4, min 215.4, mean 226.4 ps (2652 pins)                         -
  clk_noc skew               24.0 ps over 2652 registers                                    <= 100   PASS

All four flat runs (func and shift, SS and FF) pass. The scan shift
simulation, the four-state checks and the target scripts pass at both
levels, except the top's outline and aspect (``signoff/pending``).

.. list-table:: Top, run 019 and run 022
   :header-rows: 1

   * - figure
     - run 019
     - run 022
   * - ``clk_core`` skew over every register and macro pin, flat SS (limit 100 ps)
     - 190.9 ps
     - 84.3 ps
   * - ``clk_core`` skew over registers, flat SS
     - 66.2 ps
     - 66.0 ps
   * - ``clk_core`` insertion, flat SS (limit 595 ps)
     - 337.9 to 529.0 ps
     - 444.6 to 528.9 ps
   * - ``clk_core`` insertion and skew, flat FF
     - not measured
     - 291.4 to 342.4 ps, 51.0 ps
   * - ``clk_noc`` insertion and skew, flat SS
     - 24.0 ps skew (run 017)
     - 215.4 to 239.4 ps, 24.0 ps
   * - ``clk_noc`` insertion and skew, flat FF
     - not measured
     - 129.0 to 150.4 ps, 21.4 ps
   * - setup, sign-off (SS)
     - +18.8 ps
     - +18.8 ps
   * - hold, sign-off (FF)
     - +7.9 ps
     - +3.1 ps
   * - hold buffers (limit under 10% of cell area)
     - 9.27%
     - 9.24% (16,167 cells, 1,368.7 um2)
   * - SLVT share of instances (limit 28%)
     - 23.8%
     - 23.7%
   * - clock slew at register pins, TT (limit 60 ps)
     - 38.0 ps (partition 57.2 ps)
     - 38.0 ps (partition 57.2 ps)
   * - data slew, SS (limit 320 ps)
     - 290.2 ps
     - 292.4 ps
   * - static IR drop, VDD and VSS (limit 2.0%)
     - 1.26%, 1.06%
     - 1.25%, 1.08%
   * - cell area
     - 14,768.3 um2
     - 14,806 um2

The hold margin at FF is the cost of the trim. The worst hold path now ends
at a bank, from ``u_lane.u_write_data.q[213]`` into ``u_bank10.u_macro``
(write data bit 213), at +3.1 ps in both modes, where run 020's timing of
run 019 read +76.6 ps into the banks. The earliest bank moved from 337.9 to
444.6 ps at SS, and the routed repair padded the bank inputs only to its own
3 ps margin. The partition's clock slew at TT is unchanged at 57.2 ps.

Not run here: the mutant check's new bank model and register checks (they
landed after this build, and run in release 1.0), and the hand-off pack.
The top sign-off took 88 minutes, DRC 26 of them.
