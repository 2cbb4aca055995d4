The partition's scan case values cleared before each read (trial)
=================================================================

The partition's stage loader adds each read of its constraints to the last,
so after the tree and on global routes its scan-free hold repair
(``read_constraints 1``) ran with ``scan_en`` and ``scan_mode`` still held
at 0 from the functional read before it (*Gianyar-IDG checks outside
sign-off*, section Known weaknesses). The top's loader takes those values
back before each read.

Change
------

Commit 3b3203e put the same ``unset_case_analysis`` on ``scan_en`` and
``scan_mode`` at the head of the partition loader's ``read_constraints``.
Both levels were rebuilt from an empty build folder at
``PNR_THREADS=4``.

Partition
---------

The scan-free hold repair after the tree found 1,032 endpoints with hold
misses and inserted 1,527 buffers (run 016: 980 and 1,529). The chain links
were timed in run 016 as well: the scan flops' ``SI`` hold check has an arc
with no condition on ``SE``, so the 52 new endpoints are the paths of the
scan controls themselves. The finish stage of the flow read:

.. list-table::
   :header-rows: 1

   * - figure
     - run 016
     - this trial
   * - setup (flow, after fill)
     - +20.82 ps
     - +5.82 ps, at ``u_parser.sg_ready``
   * - hold (flow)
     - +8.93 ps
     - +9.58 ps
   * - cells
     - 25,903
     - 25,878
   * - cell area
     - 4,187.5 um2
     - 4,193.4 um2
   * - hold buffers
     - 2,755 (5.1%)
     - 2,702 (5.2%)
   * - SLVT share
     - 7.2%
     - 8.7%

Top
---

The top's placement was the same as run 017's, byte for byte, since it
reads the placed partition's views. Its tree reads the routed partition's,
and with their new insertion it moved ``u_link1`` slot 2's clock gate from
290.6 um (placement) to 251.5 um and hung it on ``clkbuf_leaf_8_clk_core``
at (255.5, 44.8) um, 93.9 um away; in run 017 the gate stood at 219.0 um,
15 um from its leaf buffer. The global-route stage stopped at its 80 um
clock-sink bound::

    clock sinks: farthest register 93.9 um from its clock driver (u_link1.g_slot\[2\].u_slot.u_clock_gate.u_icg)
    Error: top_global_route.tcl, 90 clock sinks: 1 registers stand over 80 um from their clock driver

Outcome
-------

The change gained no figure, cost the partition 15 ps of setup in the flow
and would have needed a new top tree. It was taken back (commit a3ab33a);
the layouts of runs 016 and 017 stand. No sign-off was run on this trial.
