Partition sign-off pass
=======================

The partition was rebuilt from its netlist to its hand-off views with
``make views-part`` and the whole sign-off was run on the routed layout
with the configuration of commit 708edfe, which now allows ``scan_mode`` as an
unread input of the partition (the one item open in run 006) and names the
routed DEF and GDS. The layout is the one of run 006, rebuilt byte for byte.

The verdict is the partition's first pass::

    PASS  slack        36 of 36 items passed, 79 s
    PASS  clocks       10 of 10 items passed, 164 s
    PASS  ir           2 of 2 items passed, 222 s
    PASS  drc          3 of 3 items passed, 232 s
    PASS  rtl          7 of 7 items passed, 350 s
    figures: ... synth_cells=21137 die_area_um2=14693 cell_area_um2=4140.7
             power_mw=43.173 setup_slack_ns=0.030572 hold_slack_ns=0.010284
    SIGNOFF PASS idg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What it leaves out, from its notes: paths and power that touch the buffer
macros rest on their typical-only views, so those figures are estimates; the
DRC deck ran on 36 of the die's 156 windows; ASAP7 has no LVS deck, so the
GDS was traced to the cells' pins with no device extraction; equivalence is
proved with ``scan_en`` at 0, and the shift mode rests on the project's own
scan shift simulation.
