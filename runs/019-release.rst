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
