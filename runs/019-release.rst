Both levels under the release bars
==================================

Both levels were rebuilt from an empty build folder at commit a3ab33a's flow
(the flow of runs 016 and 017; the commits after it change only the top
bench, the crossing list's wording, the make targets and the records) with
``make -j2 views-part gds-part picture-part gds-top picture-top clock-top
views-top PNR_THREADS=4``, in 20 minutes on this machine. Every stage's
database came out equal, byte for byte, to the build that runs 016 and 017
signed off: the partition's ``9_finish.def``, GDS, LEF, Liberty and SPEF,
and the top's ``6_place.def``, ``top_global_route.def``, ``top_finish.def``,
GDS, LEF and slow Liberty were compared with ``cmp``. The GDS files are::

    c55339b2ad25178cc7bfe0427daf4a28c88ee4af686d4ea58d6fa59daed78938  idg_part.gds
    b9bf958b5f36aaedbb7e42ac55ea02013218091b88dabe9a76228c7ee92340cb  idg_top.gds

The sign-off command was then run whole under its release bars, the
partition first (``signoff run signoff/idg_part.toml --release``), then the
top (``make signoff-top SIGNOFF_FLAGS=--release``), at commit d2a48cd. The
top's run includes the top bench's new check on the NoC reset's release.
No item is listed as pending for either level; the top's outline, which
misses the specification's die size and aspect, is the project's own row
and no check of the command's.

Partition, 7 minutes::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS idg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup/func/SS +22.5 ps (``sg_valid`` to ``u_parser.slot[0][64]``),
hold/func/FF +9.7 ps, drop 0.57% on VDD and 0.63% on VSS, clock slew
57.2 ps at TT, and 43.05 mW.

Top, 90 minutes::

    PASS  bench        12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS idg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup/func/SS +18.8 ps (``u_order.entry_seq[6][0]`` to
``u_order.in_range_q[6]``), hold/func/FF +7.9 ps (``u_link0.head_address[16]``
to ``u_tile.pending_ut4[6]/SI``), drop 1.26% on VDD and 1.06% on VSS, clock
slew 38.0 ps at TT, data slew 290.2 ps at SS, and 356.2 mW. The mutant check
left the two survivors that earlier runs left (``u_tin_port.loading`` reset
to 1, ``u_bank1`` enable stuck at 1; *Gianyar-IDG checks outside sign-off*,
section Mutants that survive).

The figures equal those of runs 016 and 017, as the layouts are the same,
and the record check found them within its bounds; ``runs/signoff.csv`` was
not rewritten, since a release run does not record.

Clock trunk report on this layout
---------------------------------

``make clock-top`` at commit c1dd604's flow read the routed top of this run
(GDS sha256 b9bf958b...340cb) and wrote ``reports/top_clock_trunk.rpt``,
in part::

    Trunk: the port's net and the buffers that every partition branch shares
      net clk_core                        7.7 um (M5 7.3, M6 0.4)
      buffer clkbuf_0_clk_core         BUFx12_ASAP7_75t_SL    at (4.2, 7.4)
      net clknet_0_clk_core             157.5 um (M5 0.1, M6 104.4, M7 52.9)
      buffer clkbuf_1_0_0_clk_core     BUFx6f_ASAP7_75t_SL    at (109.2, 60.6)
      net clknet_1_0_0_clk_core         140.1 um (M5 0.1, M6 72.1, M7 67.8)
      buffer clkbuf_2_0_0_clk_core     BUFx6f_ASAP7_75t_SL    at (181.9, 128.7)
      net clknet_2_0_0_clk_core         125.2 um (M2 0.9, M3 0.2, M5 0.2, M6 69.6, M7 54.3)
      buffer clkbuf_3_0_0_clk_core     BUFx12_ASAP7_75t_SL    at (252.2, 183.2)
      trunk wire 430.6 um, 97.9% of it on M6 and M7; it parts 8.3 um (x) and 9.4 um (y) from the die centre
      u_part0: 2 buffers below the trunk, 6 from the port; ... arrival 304.2 ps at SS
      u_part1: 2 buffers below the trunk, 6 from the port; ... arrival 289.0 ps at SS
      u_part2: 2 buffers below the trunk, 6 from the port; ... arrival 287.2 ps at SS
      u_part3: 2 buffers below the trunk, 6 from the port; ... arrival 291.2 ps at SS

The tree builder's tree thus has the planned trunk from the southwest pin to
the die centre on M6 and M7 and the same depth to every partition pin; its
branches are its own, not a drawn H (*Gianyar-IDG specification*, section
Clocks).
