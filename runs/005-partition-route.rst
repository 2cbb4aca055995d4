Partition clock tree and first route
====================================

The partition was taken from the placed database of run 001 through the clock
tree (``7_cts``), global and detailed routing (``8_route``) and fill
(``9_finish``), and the whole sign-off was run on the result. Two tries at the
clock tree were judged at placement before the first route.

Clock tree
----------

In the first try the buffer macros' clock pins were taken off the clock net
before the tree was built and put back onto the nearest leaf net of the
register tree. Two leaf nets then carried two macro clock pins each, 37 um
away, and their edge slowed at every flop on them::

    27   70.56  160.67   69.22  215.35 ^ clkbuf_leaf_53_clk_core/Y (BUFx6f_ASAP7_75t_L)
                164.44   54.06  269.42 ^ u_tbuf1.u_macro/clk (fakeram_256x128)

The port registers on those nets (``u_parser.slot[0][*]``) were clocked 30 ps
late and missed hold by up to 76 ps against the stream inputs. Each macro now
gets a BUFx8 of its own beside its clock pin, fed from the net above the
nearest ungated leaf buffer, so the macros sit at the leaf level of the tree
without loading a leaf net.

The first try also repaired setup with ``scan_en`` left open, as the
constraints allow for the flow. The scan enable has 345 ps inside the
partition in that reading, against a whole shift period in the shift mode
that signs it off, so setup repair started at -500 ps on the ``SE`` pins and
spent buffers and SLVT cells on a path that never has to meet the functional
clock. Setup is now repaired in the functional mode with ``scan_en`` held
low, and only hold is repaired with it open.

.. list-table:: After the tree and repair, placement estimates, both corners
   :header-rows: 1

   * - try
     - setup WNS (ps)
     - worst hold before repair (ps)
     - hold buffers
     - SLVT share of cells
   * - macros on leaf nets, setup with ``scan_en`` open
     - +22.6
     - -76.2
     - 2,211
     - 9.7%
   * - macros on own buffers, setup in the functional mode (as in run 006)
     - +21.4
     - -34.2
     - 1,278
     - 7.0%

Route and sign-off
------------------

Global routing ended without overflow and detailed routing without
violations after five iterations. On extracted wires the flow read +22.8 ps
of setup slack and +5.5 ps of hold. The whole sign-off then failed on three
checks::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
    FAIL  electrical   fail port_buffers: 27 ports meet logic with no buffer or pad between: sg_data[40], ...
    ERROR record       error run: runs/signoff.csv has no row for idg_part

The 27 ports are ``sg_data[40]`` to ``sg_data[63]``, ``sg_valid``,
``sg_ready`` and ``upd_credit``. Placement leaves every port without a buffer,
and hold repair had put buffers on the other stream inputs only by chance.
Run 006 adds port buffers ahead of the tree. ``scan_mode`` is a port that no
logic of the partition reads, which the RTL or the configuration has to
settle. The record check needs a first run with ``--record``.

Setup and hold passed in both modes at all three corners (+30.5 ps setup at
SS, +5.1 ps hold at FF), as did routing, DRC, LVS, IR drop (0.84%) and the
clock checks. This layout was a scratch run and was not kept.
