First synthesis of both levels
==============================

Both levels were synthesized from the RTL at commit 9a2636d with the approved
cell list in force (``make cells synth-part synth-top``), at the slow corner
against the functional constraints. FFT_W is 20. The top takes ``idg_part`` as
a black box of ports alone (see below). Each run takes under 20 s on 4
threads.

Cell counts
-----------

The counts come from a second run that keeps the hierarchy. It groups the
cells that optimization moves across module borders into the modules, so its
totals match the flat netlist's within a few cells. Flops include the port
and pipeline registers but not the clock gates.

.. list-table:: idg_part (planned 26,000 cells and about 5,500 flops)
   :header-rows: 1

   * - module
     - cells
     - flops
   * - ``part_fft``
     - 9,697
     - 2,049
   * - ``part_reorder_buffer``
     - 2,072
     - 1,321
   * - ``part_taper_multiplier``
     - 2,044
     - 188
   * - ``part_taper_table``
     - 1,581
     - 512
   * - ``part_update_fifo``
     - 1,560
     - 919
   * - logic at the partition's own level
     - 1,483
     - 2
   * - ``part_output_scaler``
     - 817
     - 171
   * - ``part_stream_parser``
     - 498
     - 204
   * - ``part_transpose_writer``
     - 482
     - 169
   * - ``part_update_packer``
     - 421
     - 235
   * - ``part_pass_sequencer``
     - 261
     - 105
   * - ``part_input_writer``
     - 176
     - 77
   * - four ``sram_256x128`` wrappers
     - 49
     - 0
   * - total
     - 21,141
     - 5,952

.. list-table:: idg_top, own cells (17,000 in the requirements, about 26,000 by the plan's contents)
   :header-rows: 1

   * - module
     - cells
     - flops
   * - ``top_update_lane``
     - 11,430
     - 2,978
   * - ``top_part_link``
     - 7,421
     - 5,088
   * - ``top_tile_fifo``
     - 7,057
     - 6,268
   * - ``top_order_unit``
     - 6,323
     - 912
   * - ``top_tout_port``
     - 2,441
     - 260
   * - logic at the top's own level
     - 1,954
     - 4
   * - ``top_tile_control``
     - 928
     - 262
   * - ``top_tin_port``
     - 341
     - 274
   * - sixteen ``sram_256x256`` wrappers, synchronizers
     - 188
     - 8
   * - total
     - 38,083
     - 16,054

The partition is 19% under the plan. The top is 2.2 times the requirements'
estimate and 46% over the plan's listed contents. Its flops alone (16,054)
exceed the plan's 15,400, and the tile FIFOs and receive queues hold 11,356 of
them, against the plan's 6,700 and 4,800. Nothing was cut to meet either
figure.

Cell list and Vt
----------------

Both netlists pass the cell-list report: every standard cell is on the
approved list.

.. code-block:: text

   idg_part  standard cells 21137  LVT 2510  RVT 16445  SLVT 2182  SLVT share 10.3%  PASS
   idg_top   standard cells 38063  LVT 1626  RVT 35410  SLVT 1027  SLVT share 2.7%   PASS

The placed partition (stage 6_place, written from its DEF) also passes, with
22,485 standard cells, 8.7% SLVT and 1,262 tap cells set aside.

The report was also run on a copy of the partition's netlist with three
INVxp67 and one SLVT flop put in. It named the four cells and exited 1, as it
does for a netlist statement that it cannot read.

Timing at synthesis
-------------------

Synthesis meets 937 ps on its own layout estimate at both levels (FLOW-040:
0 ps to spare in the partition, 4 ps at the top). Its plain report, with ideal
clocks, fan-out wires and no buffering, shows the paths that need attention:

.. code-block:: text

   idg_part  Startpoint rst_core_n  Endpoint u_taper_table.entry[8][6]/D  slack -79.0
             562.0 input delay, INVx2, INVx8, AND2x2, INVx3 (fan-out), AO32x1
   idg_top   Startpoint u_order.offer_seq[5]  Endpoint u_order.entry_offset[3][1]/D  slack -93.9

The partition's worst path is the synchronous reset. ``rst_core_n`` arrives
562 ps after the edge, as the boundary budget allows, and drives the reset of
every register directly, so its buffer tree must fit in the remaining 345 ps.
Synthesis's own estimate, which builds that tree, leaves it 29 ps. The
partition RTL should register the reset once more inside the boundary before
it fans out.

By the same estimate the tightest paths in the partition are the W8 rotator
(``u_fft.u_stage2.out_re`` to ``u_fft.u_w8.imag_sum``, 0.2 ps to spare), the
twiddle multiplier's stages (2.6 to 3.5 ps) and the descriptor outputs, which
keep about 100 ps after the clock tree under their 562 ps budget. At the top
the estimate's tightest paths run from the lane's clip count into the tile's
saturating counters (3.5 ps), and the plain report's from the ordering unit's
offered sequence into the descriptor table.

The partition as seen by the top
--------------------------------

The first top runs read the partition's slow timing view from an early
placement. Once the top's SDC gave the partition instances their 10% derate,
synthesis missed the clock by 160 ps on paths out of the partitions
(``u_part1/upd_mask[2]`` to ``u_link1.g_slot[0].u_slot.q[154]``, leaving the
partition at 962 to 1,076 ps). The view's output arcs hold the partition's own
clock insertion, which the top's tree will offset by clocking the partition
pin early, but which synthesis with ideal clocks counts in full. The top is
now synthesized against a black box of ports alone, which synthesis times from
40% of the period at its outputs and as due at 60% at its inputs, the
boundary budgets.

.. list-table::
   :header-rows: 1

   * - partition model in the top's synthesis
     - FLOW-040
     - cells
   * - placed view, 5% derate
     - met, 2 ps to spare
     - 38,196
   * - placed view, 10% derate
     - missed by 160 ps
     - 38,891
   * - ports alone
     - met, 4 ps to spare
     - 38,083

Constraints
-----------

``signoff run --early`` on both synthesized netlists passes lock, sdc,
constrained and exceptions in both modes (SIGNOFF PARTIAL). At the top the
crossing bounds cover 337 endpoints from ``clk_noc`` to ``clk_core`` and 268
the other way, and the reset bound covers 10.

Equivalence
-----------

The first proof of the partition came back inconclusive after 20 minutes: the
reference had been written from RTL that changed after the netlist was built,
and the equivalence checker found no relation between the registers.
``equivalence-part`` now writes the reference from the same source list
each time and rebuilds the netlist first if the sources changed.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - reference newer than the netlist
     - INCONCLUSIVE (exit 2), no relation between the registers
     - 20 min
   * - reference and netlist from the same sources
     - EQUIVALENT (exit 0)
     - 6 s
   * - the placed partition (stage 6_place, 5,952 flops swapped to SDFH and stitched),
       written from its DEF
     - EQUIVALENT with ``scan_en`` held at 0, 1,262 tap cells dropped
     - 8 s
   * - a copy with two flops swapped to SDFHx1 and chained to ``scan_out[0]``
     - EQUIVALENT with ``scan_en`` held at 0
     - 8 s
   * - a copy with one AND2 changed to an OR2
     - NOT-EQUIVALENT (exit 1)
     - 34 s

Not checked
-----------

The sdc check counts the partition's views as typical-only even when slow,
typical and fast views are named, so the top's SDC derates ``u_part0`` to
``u_part3`` by 10%. With the partition's views named, the top's early run
passes and times 42,118 endpoints, paths into and out of the partitions
included. The fast view used there was older than this RTL, and the typical
entry was a copy of it, since the layout writes no typical view yet. Slack is
not judged by an early run, and the top's netlist has no equivalence proof,
which only the partition's flow asks for.
