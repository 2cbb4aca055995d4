Partition port buffers and sign-off
===================================

Every input and output port of the partition now meets a BUFx2 before any
logic (88 input and 369 output buffers, placed at the start of ``7_cts``).
The rest of the flow is that of run 005. ``make views-part`` rebuilds the
partition from its netlist to the hand-off views in about a minute on four
threads.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - run 005
     - run 006
   * - setup slack, functional mode, SS (ps)
     - +30.5
     - +30.6
   * - hold slack, FF (ps)
     - +5.1
     - +10.3
   * - hold slack, SS (ps)
     - +20.6
     - +30.1
   * - mean clock arrival at SS (ps)
     - 173
     - 176
   * - register skew (ps)
     - 20.7
     - 17.5
   * - clock slew at TT (ps)
     - 26.6
     - 26.8
   * - cell area (um2)
     - 4,096.6
     - 4,140.7
   * - IR drop
     - 0.84%
     - 0.61%
   * - ports with no buffer
     - 27
     - 0

The shift mode's hold slack equals the functional one, because its worst
path is the same functional path. Its setup slack is 5.5 ns.

The flow's own figures on extracted wires were +22.8 ps of setup and +9.9 ps
of hold, within a few picoseconds of sign-off's. At global route they were
+18.2 ps and +5.3 ps before repair. The reset path from ``rst_core_n`` into
``u_fft.u_w8.position[1]`` meets setup by 53.7 ps at SS on extracted wires, so the
345 ps that the port budget leaves inside the partition hold for now.

The cells are 25,137 instances without taps and fill, with 1,708 SLVT (6.8%)
and 1,907 hold buffers (153.5 um2, 3.7% of cell area). Global routing ended
without overflow, detailed routing and the final check found no violations,
and the sign-off DRC saw no marker beyond the stock ones.

The verdict is ``SIGNOFF OPEN``: only ``structure:unread_input`` fails, for
``scan_mode``, and it stands in the pending list. The run wrote the main
figures to ``runs/signoff.csv`` (``--record``), and a second whole run on the
same files gave the same verdict with the record check passing.

Note that each DRC run covers 36 of the die's 156 windows. Three more draws
(``--seed`` 7, 11 and 23) passed as well, but the windows can overlap, so
part of the die may still be unchecked. Paths through the buffer macros rest
on their typical-only timing view and are estimates.
