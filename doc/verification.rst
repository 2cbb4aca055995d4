Gianyar-IDG checks outside sign-off
===================================

Both levels carry full mux-D scan, reset every control register, and are held
to floorplan and cell targets that the sign-off command does not measure. It
runs the benches, equivalence, timing, the layout checks and static IR drop,
but it never shifts a scan chain, never looks for unknown outputs after reset,
and has no bar for utilization, SLVT share, hold cells, partition channels,
outline or pin sides. We cover these with three short checks, each a make
target per level. The simulator and layout tool that they call are set in
``tools/``, with the other tools.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - passes when
   * - ``scan-shift-part``, ``scan-shift-top``
     - the level's latest stage database, written out as Verilog
     - every chain returns every pattern bit, inverted as its length implies
   * - ``xcheck-part``, ``xcheck-top``
     - the RTL, then the synthesized netlist (``build/LEVEL/synth.v``)
     - no control output is unknown from the end of reset on
   * - ``targets-part``, ``targets-top``
     - the latest stage DEF, the floorplan DEF, the stage netlist and the
       sign-off report
     - every row of the table passes

``make checks`` runs all six. Each prints its own verdict and exits 1 on a
miss. A missing database, netlist or report, a simulator error or a time-out
(``CHECK_TIMEOUT``, 1,800 s) is a failure, never a skip. Work files go to
``build/checks``. ``CHECK_DB_idg_part`` or ``CHECK_DB_idg_top`` names another
database than the latest stage.

Scan shift simulation
---------------------

The chains are traced in the stitched netlist itself rather than taken from
the stitching report. From each ``scan_in`` bit the script follows the net
through buffers and inverters to exactly one ``SI`` pin, then on from that
flop's ``QN``, until it reaches the ``scan_out`` bit of the same index. At
the top a partition instance counts as one segment whose length and
inversion come from the partition's own trace, so chains 0 to 79 are followed
through ``u_part0`` to ``u_part3``. The trace fails on an open link, a fork, a
loop, a chain that ends on another index, a chain that mixes clocks, a scan
flop that lies on no chain, or a chain over the specification's 400 flops
(*Gianyar-IDG specification*, section Scan).

The testbench is generated per netlist. It holds ``scan_en`` and ``scan_mode``
at 1 and both resets released, as the shift mode's case analysis does, and runs
each clock at 100 MHz, with ``clk_noc`` a quarter period behind ``clk_core``.
Every chain receives a walking one, an alternating pattern and a pseudo-random
pattern, each as long as the longest chain. The position of the one and the
phase of the other two depend on the chain's index, so two crossed chains of
equal length still fail. After each rising edge the bench compares
``scan_out`` with the bit that entered as many edges earlier as the chain has
flops, inverted once for every SDFH flop and every inverter on the way (SDFH
has only ``QN``). An unknown output counts as a mismatch.

The cells are simulated without timing. The models are the platform's RVT
models, copied at run time with LVT and SLVT names, and the clock gate is
``tb/models/icg_model.v``. So the check proves connectivity and shift order,
and leaves hold on the chain links to the shift mode's timing at sign-off.

Four-state reset check
----------------------

``tb/xcheck_tb.sv`` holds one bench per level. Every register starts unknown,
which is the simulator's default, and data inputs are driven unknown whenever
their ``valid`` is low. Reset is applied for the specification's minimum
length (*Gianyar-IDG interface*, section Resets), 19 ``clk_core`` periods at
the partition and 17.8 ns on both pins together at the top. Then come 300 idle
cycles and a little traffic:

* partition: a one-beat packet of an unlisted type to close the parser's
  discard, a SCALE, a TAPER and a SUBGRID cut short after 200 beats, with
  credits returned one cycle after each descriptor and update
* top: an ORIGIN without LOAD, then on each stream a one-beat packet and a
  SUBGRID cut short after 40 beats, then a core reset alone at the minimum
  length

The control outputs are sampled on every falling edge of their own clock from
the end of the first reset on, including during the second reset at the top.

.. list-table::
   :header-rows: 1

   * - level
     - outputs that must be 0 or 1
     - the run must also see
   * - partition
     - ``sg_ready``, ``upd_desc_valid``, ``upd_valid``, ``upd_last``,
       ``upd_drop``, ``upd_sat``
     - one descriptor and one ``upd_drop`` pulse for the short subgrid
   * - top
     - ``sg0_ready`` to ``sg3_ready``, ``tin_ready``, ``tout_valid``,
       ``tout_last``
     - exactly one ``tout_`` word, the STATUS that follows a core reset alone

Data outputs and the scan outputs are not checked. The run is a few thousand
cycles, so a register that only a full subgrid or a full tile reaches is not
exercised here. The benches cover those paths on known values.

Targets
-------

``scripts/targets.py`` reads the level's latest DEF and prints one row a
target with its limit, the measured figure and a verdict.

.. list-table::
   :header-rows: 1

   * - target
     - level
     - measured as
   * - outline
     - both
     - die size against 120.00 x 117.18 um and 536.11 x 336.96 um (the top's
       outline as built from run 026), within 0.3 um
   * - aspect
     - top
     - die width over height, 1.60 within 0.03
   * - starting utilization
     - partition
     - cell area of the floorplan DEF (taps aside) over its row area, which is
       what macros, halos and keep-outs leave, 53% within 2 points
   * - SLVT instances
     - both
     - share of standard-cell instances, fillers, decaps and taps aside
   * - hold cells
     - both
     - area of the instances that hold repair names ``hold<N>`` over the
       standard-cell area
   * - partition channels
     - top
     - gaps between the four partition outlines, which must stand in one row
   * - pin sides
     - both
     - nearest die edge of every signal pin, and ``clk_core`` and
       ``rst_core_n`` within 10 um of the southwest corner at the top
   * - cell list
     - both
     - ``scripts/cell_report.py`` on the stage netlist
   * - static IR drop
     - both
     - ``ir_drop_pct`` from the level's full sign-off report, 1.0% and 2.0%

The IR drop row only reads the sign-off figure against the level's share, so
that the table is complete. It fails while no full sign-off report exists.

Last results
------------

The six checks were run by ``make release`` on the finished databases of
run 028 (release 1.3) at both levels (``9_finish`` and ``top_finish``),
after each level's sign-off, since the targets' IR row reads its report. The
figures below are from that run; the partition's are those of run 026, whose
layout it is, and the scan and four-state figures did not change from run
012.

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - scan shift
     - PASS: 20 chains of 297 to 298 flops, 5,952 flops, 17,908 bits compared
     - PASS: 128 chains of 297 to 335 flops (80 through the partitions, 40
       more on ``clk_core``, 8 on ``clk_noc``), 39,856 flops, 131,792 bits
       compared, 6 non-scan flops
   * - four-state, RTL
     - PASS: 918 cycles, none unknown
     - PASS: 2,201 samples, none unknown, one STATUS word
   * - four-state, synthesized netlist
     - PASS: 918 cycles, none unknown
     - PASS: 2,201 samples, none unknown, one STATUS word
   * - targets
     - PASS
     - PASS

.. list-table:: Targets on the finished databases
   :header-rows: 1

   * - target
     - limit
     - partition
     - top
   * - outline
     - 120.00 x 117.18 um, 536.11 x 336.96 um
     - 120.10 x 117.18 um
     - 536.11 x 336.96 um
   * - aspect
     - 1.60:1 +/- 0.03
     -
     - 1.591:1
   * - starting utilization
     - 53%
     - 53.9% (3,328 um2 over 6,176 um2 of rows)
     -
   * - utilization after routing
     -
     - 68.9% (4,255 um2 over 6,176 um2 of rows)
     - 29.1% of the rows (14,554 um2 over 49,931 um2)
   * - SLVT instances
     - at most 28%
     - 12.3% (3,200 of 26,017)
     - 24.0% (23,188 of 96,806)
   * - hold cells
     - under 10% of cell area
     - 5.23% (2,770 cells)
     - 6.79% (11,996 cells)
   * - partition channels
     - at most 12 um
     -
     - 11.95 um each
   * - pin sides
     - streams north, tile port south, ``clk_core`` southwest
     - 0 of 461 pins off their side
     - 0 of 1,048 pins off their side
   * - cell list
     - approved list only
     - PASS
     - PASS
   * - static IR drop
     - 1.0%, 2.0%
     - 0.96% (sign-off report)
     - 1.11% (sign-off report)

Until run 012 the top's targets and chain trace read its last numbered
stage, the placement; they now read the finished layout where there is one.
In run 011 the hold cells came to 10.59% of cell area (19,497 cells); run 012
repairs the chain links in the shift mode and reaches 9.71%; run 013 came
to 10.1%, run 014, with the SLVT clock tree, to 8.49%, run 015 to 8.92% and
run 017 to 9.27%, run 024 to 7.52%, run 026 to 6.78% and run 028 to 6.79%.

Until run 014 the partition's floorplan put 1.296 um and 1.08 um of margin
around a core of 120.53 x 117.18 um, so its die missed the specification's
outline; from run 015 the die is 120.10 x 117.18 um and passes. The top's
outline missed on its height (1.499:1) until run 026, whose outline of
536.11 x 336.96 um (1.591:1) the specification adopts and the script now
holds. With the new outline the script was seen to fail on run 024's
finished top (``top_finish.def`` of that run's build): outline 520.99 x
347.49 um and aspect 1.499:1 both FAIL, exit 1.

The cell report was seen to fail on a copy of the synthesized partition with
three INVxp67 and one SLVT flop put in: it named the four cells and exited 1.
It also fails on a netlist line that it cannot read, and on the SLVT share
when the limit is lowered below the measured figure.

Each check was seen to fail once on a bad input, in ``build/checks``: a
partition netlist with one ``SI`` pin tied low (the trace stops in chain 5), one
with a flop's ``SE`` tied low (462 mismatches on chain 5), an RTL copy in which
``upd_drop`` has no reset (one unknown cycle), and a DEF with ``sg_valid`` moved
to the south edge.
The trace's one-clock rule was seen to fail later, in a scratch folder, on a
copy of run 017's top netlist with one flop of chain 80 clocked from a
``clk_noc`` leaf ("chain 80 is clocked by ['clk_core', 'clk_noc']").

Mutants that survive
--------------------

The sign-off command's mutant check passes at both levels. The partition's
figures below are from the ``ci-bench`` commands of ``mk/ci.mk``, run with
``-j 4`` on 2026-12-24 on the sources of commit 9f3c462, with the coverage
check in the same run (94 s). The top's are from the whole sign-off of run
031 (commit 594e46b), whose bench has twelve runs (832 s for the mutants on
a loaded machine). The mutants are drawn from the RTL, so each change of the
RTL draws another set.

.. list-table::
   :header-rows: 1

   * - level
     - mutants over all modules
     - mutants in control logic
     - lines, branches
     - survivors
   * - partition
     - 29 of 30 caught, 1 proved equivalent
     - 20 of 20 caught, 1 proved equivalent, 1 set aside
     - 99.8%, 98.5%
     - the reorder buffer's read order
   * - top
     - 29 of 30 caught, 1 proved equivalent
     - 20 of 20 caught, 2 proved equivalent
     - 98.4%, 95.9%
     - ``u_tin_port.loading`` reset to 1

Before the two new checks, three mutants survived, each argued to be unseen
at every port.

.. list-table::
   :header-rows: 1

   * - level and mutant
     - change
     - now
   * - partition, reorder buffer
     - the read order flips at position 30 instead of 31
     - survives, and is equal to the design in every cycle
   * - top, tile-in port
     - ``loading`` resets to 1
     - survives sign-off, and fails the register check in the simulator's
       runs of the top bench
   * - top, bank 1
     - the chip enable is stuck at 1
     - caught by sign-off's bench (run ``test=flush_rate``)

Output scaler. In run 030 the top's mutant check drew a mutant in the partition's output
scaler that sets the shift amount to 1 where the clamp for a SCALE far below
the data's range sets it to 0. It survives because the two amounts give the
same output. The scaler forms ``(Y << a) >> WIDTH`` from a ``WIDTH``-bit
signed ``Y``, so for ``a`` of 0 and of 1 the kept field is ``Y`` shifted
right by ``WIDTH`` or ``WIDTH - 1`` bits, which is 0 or -1 for every ``Y``,
and the rounding (add 1, drop the lowest bit) turns both into 0, with no
saturation. The mutant is thus equivalent to the design. This follows from
the RTL; no run was made for it.

Reorder buffer. The mutant changes when ``reversed`` toggles, never the
address that it selects. The position counts up by one in every cycle with
``run`` high, so the mutant toggles one such cycle early, as the position
steps from 30 to 31, where the design toggles as it leaves 31. The two
registers therefore differ only while the position is 31, whether ``run`` is
high or not, and at 31 both orders address slot 31, since 11111 reversed is
itself. Every slot write and every read is the same in every cycle. Two
scratch copies of the RTL, one with the mutant and one without, were run,
which print ``run``, the position, ``reversed`` and the address at
every edge of the partition bench:

.. list-table::
   :header-rows: 1

   * - run of the partition bench
     - edges
     - ``reversed`` differs
     - address differs
   * - ``test=workload``
     - 50,101
     - 1,565, all at position 31
     - never
   * - ``test=reset``
     - 85,721
     - 2,675, all at position 31
     - never
   * - ``test=stall +seed=3``
     - 27,726
     - 798, all at position 31
     - never
   * - ``test=reset +seed=5``, random start
     - 85,721
     - 2,675, all at position 31
     - never

Tile-in port. ``loading`` is read only while a packet is open, and every
header that opens one writes it first, so its reset value never reaches a
port. A bench that sign-off accepts may not reach inside the design, so no
such bench can catch the mutant. *Gianyar-IDG interface* now gives the reset
values of the tile-in framing registers (*Gianyar-IDG interface*, section
Resets), and ``tb/idg_top_registers.sv`` checks them at every release of a
reset pin. It runs as a second top beside the top bench in the simulator's
runs (``make sim-top-TEST``), and CI runs the three reset tests
(``ci-registers``). In a scratch copy of the RTL with ``loading`` reset to 1
the check stopped the runs ``workload``, ``core_reset``, ``noc_reset`` and
``reset_length`` at the first release of both resets (40 ns, and 17.8 ns in
``reset_length``). On the real RTL all twelve runs pass, and ``reset_length``
checks the registers after 13 NoC resets alone, 13 core resets alone and 14
together.

Bank 1. The banks' simulation model (``tb/models/fakeram7_256x256.v``) now
holds the chip-enable rule of *Gianyar-IDG interface* (section Tile and
banks). Every read must be written back to the same address four edges
later, and every write must follow such a read. A read left without its
write is allowed only where the bank then stays idle for 12 edges, as it does
when a core reset empties the lane. The model belongs to the bench, so
sign-off's bench and gate simulation and our four-state check all carry the
rule. With the enable stuck at 1 in a scratch copy of the RTL, the runs
``workload``, ``flush_rate``, ``core_reset`` and ``reset_length`` stopped at
the fifth edge (4.217 ns), where the read of the first edge had no write and
the bank was still enabled. On
the real RTL all twelve top runs pass in the simulator and in sign-off's bench,
and the top's four-state check passes on the RTL and on synthesized netlists
of an earlier build, as do the runs ``workload``, ``core_reset`` and
``reset_length`` on those netlists from a random start. Sign-off's gate
simulation was not run.

Two earlier survivors got new tests: the partition's ``reset`` run now checks
the outputs from the second edge of a reset and resets around the final
update's transfer (a missing reset of ``upd_last``), and the top's
``load_length`` run sends LOAD packets cut short and overlong (a lost end of a
short LOAD).

Flat timing and clock insertion
-------------------------------

Sign-off times the top against the partition's timing views, so its slack
leaves out every path inside the four partitions, and its clock latency and
skew count only the top's own registers. The clock limits of the
*Gianyar-IDG specification* (section Clocks) are flat figures, from the
``clk_core`` port to every register and macro clock pin with the partitions'
insides included. ``scripts/flat_timing.tcl`` covers both gaps. It links
``idg_top`` with the partition's routed netlist as the definition of
``u_part0`` to ``u_part3``, so all four copies are timed down to their own
cells, and reads the parasitics of both levels.

.. list-table::
   :header-rows: 1

   * - input
     - read from
   * - standard cells
     - the kit's NLDM Liberty of RVT, LVT and SLVT at the corner (SS for
       slow, FF for fast)
   * - macros
     - ``fakeram_256x128`` and ``fakeram7_256x256``, typical views at both
       corners
   * - netlists
     - ``layout/final.v`` in each level's sign-off folder
       (``build/signoff/idg_part``, ``build/signoff/idg_top``)
   * - parasitics
     - ``parasitics/SS.spef`` or ``FF.spef`` in the same folders, the
       partition's read once for each copy under its instance path
   * - constraints
     - ``constraints/idg_top.MODE.sdc`` as sign-off reads it, with the clock
       tree marked as built, so that the port budgets count from the mean
       clock arrival, and every clock propagated

The top's constraints give the partition instances 10% of OCV, which suits
their typical-only views at the top's own sign-off. The timer passes a derate
on a hierarchical instance down to every cell inside, so the flat run sets
the partitions back to the 5% of every other cell and gives the 16 buffer
macros inside them their 10% by instance.

``make flat-timing`` runs the functional and shift modes at both corners,
one session each, and ``make clock-flat`` only the clock figures in the
functional mode at SS. ``FLAT_LEVEL=idg_part`` times the partition alone with
its own constraints, which we use to compare against the partition's sign-off.
Each run prints a table and writes it, with the worst paths, to
``build/flat/LEVEL/MODE_CORNER``.

.. list-table::
   :header-rows: 1

   * - row
     - measured as
     - passes when
   * - parasitics
     - drivers that the parasitics leave unannotated
     - none has a load
   * - setup, hold
     - worst slack and total negative slack over every endpoint
     - no slack is negative
   * - inside, per partition
     - worst path from a cell of ``u_partN`` to a cell of the same copy
     - no slack is negative
   * - boundary, per partition
     - worst path through a port of ``u_partN``
     - no slack is negative
   * - ``clk_core`` insertion
     - latest, earliest and mean clock arrival over register and macro clock
       pins, at SS
     - latest at most 595 ps
   * - skew, per clock
     - latest minus earliest arrival over registers, macros left out
     - at most 100 ps
   * - skew over every pin, per clock
     - latest minus earliest arrival over every register and macro clock
       pin, as the specification states the limit
     - at most 100 ps
   * - unclocked register pins
     - register and macro clock pins that no clock reaches, at SS
     - none

A clock arrival here is the late arrival of the rising edge at the pin, with
the constraints' derates, so it runs about 5% above a derate-free latency.
``clk_noc`` has no insertion limit of its own, so its insertion is printed
and only its skew is judged. A run fails on a negative slack, a missed limit,
a missing input, a master without a timing view (which the timer would
otherwise link as an empty box), a partition that links without cells, a
group of paths with none timed, a crash or a time-out
(``FLAT_TIMEOUT``, 1,800 s). ``INSERTION_LIMIT_PS`` and ``SKEW_LIMIT_PS``
override the limits, and ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` point at
a top that has not been through sign-off yet.

Limits of the check
~~~~~~~~~~~~~~~~~~~

* The timer of the flat run reads setup a few picoseconds worse than the
  sign-off timer. On the partition's worst path one ``OA332x1`` arc takes
  68.1 ps against 61.4 ps, with the same input slew and load, which leaves
  the partition's setup slack 3.7 ps below its sign-off figure. Hold agrees.
* All four copies read the same parasitics, which is exact only because the
  partition is hardened once and placed unchanged.
* The macros have typical views only, so every path that starts or ends at a
  macro is an estimate, as at sign-off.
* The mean clock arrival that sets the port budgets is taken over the
  partitions' registers too, so a port budget can sit a few picoseconds away
  from the one that the top's sign-off uses.
* Crosstalk is not analysed, as at sign-off.

Last results
~~~~~~~~~~~~

The partition alone was run on the folder of its whole sign-off pass (run
007), with ``make flat-timing FLAT_LEVEL=idg_part``. Every row passes.

.. list-table:: Partition alone, flat run against sign-off
   :header-rows: 1

   * - figure
     - flat
     - sign-off
   * - setup, functional, SS
     - +26.9 ps
     - +30.6 ps
   * - hold, functional, SS
     - +30.1 ps
     - +30.1 ps
   * - setup, functional, FF
     - +178.3 ps
     - +178.0 ps
   * - hold, functional, FF
     - +10.3 ps
     - +10.3 ps
   * - setup, shift, SS
     - +5,509.6 ps
     - +5,507.5 ps
   * - hold, shift, FF
     - +10.3 ps
     - +10.3 ps
   * - ``clk_core`` arrival
     - 183.2 to 221.6 ps, mean 191.2 ps (late, macros included)
     - mean 175.8 ps (midway between early and late, registers only)
   * - skew
     - 17.7 ps over 5,952 registers
     - 17.5 ps

The latest pin is a transpose buffer's clock (``u_tbuf1.u_macro/clk``).

On the sign-off folders of run 028 (release 1.3, a clean clone of commit
6d6fc01 built into an empty folder), ``make flat-timing`` passes every row
in both modes at both corners: functional setup +28.1 ps at SS, hold +8.5 ps
at FF in both modes, shift setup +148.9 ps at SS, inside the partitions
+9.8 ps hold at FF. ``clk_core`` arrives from 478.9 to 554.1 ps with
derates (310.0 to 360.5 ps at FF) and spreads 75.1 ps over every register
and macro pin and 56.1 ps over the registers; ``clk_noc`` spreads 12.8 ps
(19.5 ps at FF). ``make checks`` passes both scan shift simulations, all
four four-state checks and the targets of both levels. Run 026 read the
same but for setup (+14.9 ps) and the skews (74.7 and 56.0 ps).

On the sign-off folders of run 024 (both levels rebuilt with the pins as
planned, commit aff398d), ``make flat-timing`` passes every row in both
modes at both corners: functional setup +24.8 ps at SS, hold +8.1 ps at FF
in both modes, inside the partitions +46.9 ps setup at SS and +9.8 ps hold
at FF. ``clk_core`` arrives from 468.2 to 542.7 ps with derates (293.7 to
351.0 ps at FF) and spreads 74.5 ps over every register and macro pin and
65.7 ps over the registers; ``clk_noc`` spreads 15.8 ps. ``make checks``
passes both scan shift simulations and all four four-state checks, and the
top's target check fails only on its outline and aspect.

On the sign-off folders of run 019 (both levels rebuilt to the same layouts
and signed off under the release bars), ``make flat-timing`` and ``make
checks`` gave the same figures as on run 017's, below: every flat row passes,
both scan shift simulations and all four four-state checks pass, and the
top's target check fails only on its outline and aspect. Run again at commit
fe5ed10, with the row for skew over every clock pin, flat timing fails that
row in the functional and shift modes at SS (190.9 ps against 100 ps) and
passes every other.

On the sign-off folders of run 017 (the top; the partition's is run 016's
layout, signed off again at commit 72b4e1f), ``make flat-timing`` passes every
row in both modes at both corners: functional setup +18.2 ps at SS, hold
+7.9 ps at FF, shift hold +29.8 ps at SS and +7.9 ps at FF, inside the
partitions +29.5 ps setup at SS and +9.7 ps hold at FF. ``clk_core``
arrives from 338.1 ps
(``u_bank7.u_macro``) to 529.0 ps (``u_part0/u_reorder.out_value[11]``)
with derates, within 595 ps, and spreads 66.2 ps over its registers, about
a mean of 483.4 ps; ``clk_noc`` spreads 24.0 ps. The run record of run 017
has the sign-off's figures.

On the sign-off folders of run 015 (both levels), ``make flat-timing``
passes every row in both modes at both corners: functional setup +17.4 ps at
SS, hold +5.8 ps at FF, shift hold +18.9 ps at SS and +5.8 ps at FF, inside
the partitions +22.5 ps setup at SS and +9.4 ps hold at FF. ``clk_core``
arrives from 302.9 ps (``u_bank7.u_macro``) to 524.6 ps
(``u_part3/u_reorder.out_value[11]``) with derates, within 595 ps, and
spreads 81.7 ps over its registers. The partition alone (``make clock-flat
FLAT_LEVEL=idg_part``) has ``clk_core`` from 178.8 to 223.5 ps and 44.7 ps of
skew over its 5,952 registers, against 17.7 ps before its new floorplan. The
run record of run 015 has the figures.

On the sign-off folders of run 014 (the top) and run 011 (the partition),
the same passed with functional setup +18.4 ps at SS, hold +3.5 ps at FF and
shift hold +0.4 ps at FF; ``clk_core`` arrived from 351.9 to 562.5 ps and
spread 79.6 ps.

``make flat-timing`` was run on the sign-off folders of run 012 (the top)
and run 011 (the partition). Every setup, hold, inside and boundary row
passes in both modes at both corners: functional setup +3.9 ps at SS, hold
+8.7 ps at FF, inside the partitions +18.5 ps setup at SS and +9.9 ps hold
at FF. ``clk_core`` arrives from 380.8 ps (``u_bank3.u_macro``) to 633.2 ps
(a ``u_link2`` slot register) with derates, so its insertion row fails
(595 ps); over registers alone it spreads 99.3 ps, within the 100 ps of the
skew row, which leaves the banks out. The table of each run is in the run
record of run 013.

The figures below come from a layout of run 008, before the top's first
whole sign-off. To try the top's side of the script, it ran on the top's
finished layout stage (``top_finish``) ahead of its sign-off, from a copy of
its netlist and its single extraction (``FLAT_TOP_NETLIST``,
``FLAT_TOP_SPEF``, the same parasitics at both corners).

.. list-table:: Top at its finished layout stage, flat
   :header-rows: 1

   * - figure
     - functional, SS
     - functional, FF
     - shift, SS
     - shift, FF
   * - setup WNS, TNS
     - -14.1 ps, -25.4 ps
     - +212.4 ps, 0
     - -526.7 ps, -1,921,748.9 ps
     - +123.5 ps, 0
   * - hold WNS, TNS
     - +19.7 ps, 0
     - -11.9 ps, -1,006.9 ps
     - +19.7 ps, 0
     - -11.9 ps, -1,006.9 ps
   * - inside the partitions, setup and hold
     - +26.9 ps, +30.1 ps
     - +414.9 ps, +10.3 ps
     - +9,089.9 ps, +30.1 ps
     - +9,477.9 ps, +10.3 ps
   * - worst boundary, setup
     - -14.1 ps (``u_part1``)
     - +212.4 ps (``u_part1``)
     - +5,423.8 ps (``u_part1``)
     - +5,650.4 ps (``u_part1``)
   * - worst boundary, hold
     - +22.3 ps (``u_part1``)
     - -11.9 ps (``u_part3``)
     - +22.3 ps (``u_part1``)
     - -11.9 ps (``u_part3``)

.. list-table:: Top clocks at its finished layout stage, flat at SS
   :header-rows: 1

   * - clock
     - pins
     - earliest
     - latest
     - mean
     - skew
   * - ``clk_core``
     - 37,242 (37,210 registers)
     - 474.9 ps (``u_bank14.u_macro``)
     - 565.5 ps (``u_lane.u_level2``)
     - 517.1 ps
     - 72.4 ps, limit 100 ps
   * - ``clk_noc``
     - 2,652
     - 249.6 ps
     - 279.8 ps
     - 268.4 ps
     - 30.1 ps, limit 100 ps

Both clocks meet their limits there, with 29.5 ps of insertion to spare on
``clk_core``. The inside rows equal the partition alone, so the derates are
set as intended. Three misses show only in the flat run:

* ``scan_in[27]`` into a scan input in ``u_part1`` misses setup by 14.1 ps in
  the functional mode, where the scan ports have a 375 ps input delay.
* ``sg3_valid`` and ``sg1_valid`` into ``u_parser.sg_ready`` of their
  partition miss hold at FF by 11.9 ps and 3.6 ps, and ``sg0_valid`` has
  3.5 ps to spare.
* In the shift mode, where ``scan_mode`` is held at 1, ``rst_core_n`` reaches
  the D input of the top's ``u_link0.sat_pulse[1]`` after 1,398.5 ps,
  against the 900 ps bound on the reset pins. The functional mode has no
  such path.

The check was seen to fail once on each of these bad inputs, in
``build/flat/bad``: a sign-off folder without its parasitics (missing input),
a partition netlist with one flop's master renamed (no timing view), the
insertion limit set to 200 ps for the partition alone (221.6 ps measured), the
partition's parasitics read as the top's (88,919 loaded nets unannotated),
a partition netlist with one flop's clock pin tied low (one unclocked pin),
and a one-second time-out.

The clock trunk report
~~~~~~~~~~~~~~~~~~~~~~

``make clock-top`` also writes ``reports/top_clock_trunk.rpt`` from the
routed top: the chain of buffers from the ``clk_core`` port to each
partition's clock pin, the part that all four share (the trunk), every
net's routed length by layer, and each partition pin's arrival at SS on
extracted wires. It is a report, with no limit of its own: the plan's
trunk has none in the specification's limits. It stops when a partition
pin is not reached from the port through buffers alone, or a tree net has
no routing; it was seen to stop once, in a scratch folder, on a copy of run
019's top with an inverter put in front of ``u_part2``'s clock pin. On run
019's layout it reads a trunk of four buffers and 430.6 um of wire, 97.9% on
M6 and M7, ending 8.3 um (x) and 9.4 um (y) from the die centre, and every
partition pin six buffers from the port, with arrivals of 287.2 to 304.2 ps.

Hand-off views
--------------

Chip integration takes both levels as routed blocks. ``make handoff`` packs
each level's views into a folder of its own, ``build/handoff/idg_part`` and
``build/handoff/idg_top``, and ``make handoff-check`` reads each folder back
into fresh sessions of the open timer (OpenSTA), with nothing else.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
   * - ``LEVEL.gds``
     - the layout, the top's with the partition's GDS in it, and the SRAM
       macros as empty cells
     - the GDS merge
   * - ``LEVEL.lef``
     - the abstract, every layer that the level uses closed over its area
     - the layout's views stage
   * - ``LEVEL_slow.lib``, ``_typical``, ``_fast``
     - the timing view at each corner
     - the layout's views stage
   * - ``LEVEL.v``
     - the routed netlist, with taps and without fillers
     - the layout's views stage
   * - ``LEVEL_slow.spef``, ``_typical``, ``_fast``
     - the parasitics at each corner
     - the layout's views stage
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode, stand-alone
     - ``scripts/handoff_sdc.tcl``
   * - ``LEVEL_cells.txt``
     - the cell-list report of the routed netlist
     - ``scripts/cell_report.py``
   * - ``MANIFEST.txt``
     - every file with its size and SHA-256, the commit it was packed at
       (with a note when the work tree had changes), and the files read with
       the views from the partition's folder and from the kit
     - ``scripts/handoff_manifest.py``

The pack copies what ``make views-part``, ``make views-top`` and
``make gds-top`` wrote. It runs in a make of its own that reads only
``mk/handoff.mk``, so a view that is missing, or older than the layout
database it came from, stops it with a message naming the target to run,
and the layout never starts again from this target.

Corner order of the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A timing view written in a session that has several corners loaded can
carry the slow corner's clock to output in its fast view, which hides hold
misses wherever the view is used. Each level's views are therefore written
one corner a session, with that corner's Liberty and extraction alone
loaded, and without the constraints' driving cells. ``make handoff-check``
first runs ``scripts/view_corners.py`` on both folders: for every
clock-to-output arc and the clock insertion of a view, the least table
value (least input slew and load) must rise strictly from the fast view
through the typical view to the slow view, and the three views must hold the
same arcs.

On run 026's views (read in the build folder on 2026-12-25) all 1,480 arcs
of the partition and all 1,572 of the top rise so; the partition's clock to
output at the least slew and load spans 146.8 to 209.2 ps at FF, 188.9 to
267.2 ps at TT and 261.3 to 374.7 ps at SS. The check was seen to fail, in a scratch folder,
with the partition's slow view copied over its fast view (every one of the
1,480 arcs fails). In the same folder, a fast view that the layout tool
wrote with the slow and fast corners both loaded and the fast corner named
passed the check; without a corner named, the tool refused to write one.
Flat timing, which reads the partitions' own netlist and parasitics, and
the top's sign-off, which reads the partition's fast view, both read hold at
FF as +8.5 ps in run 026.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The constraints under ``constraints/`` source the sign-off command's helper,
which places the port budgets on the mean clock arrival, so they cannot be
read without the sign-off install. ``scripts/handoff_sdc.tcl`` loads the
routed netlist with each corner's Liberty and SPEF in OpenROAD, marks the tree
as built, reads the level's constraints and writes them back with
``write_sdc``. Each port delay then keeps the specification's budget as a
number, with ``-reference_pin`` naming the register clock pin nearest the
mean arrival over all three corners, so the budget still counts from the
clock's arrival at the registers at whichever corner is timed. The script
refuses a result that reads a file or names a path, and was seen to do so on
a scratch copy that appended ``source /opt/signoff/sdc.tcl`` to its output.

Load test
~~~~~~~~~

Each level, mode and corner gets a session of its own, SS for setup and FF
for hold, with that corner's Liberty and SPEF. The session runs under
strace, so every file that it opens is known.

.. list-table::
   :header-rows: 1

   * - input
     - read from
   * - standard cells
     - the kit's NLDM Liberty of RVT, LVT and SLVT at SS or FF, the files
       that the layout reads (``asap7sc7p5t_AO``, ``_OA`` and ``_SIMPLE``
       of 211120, ``_INVBUF`` of 220122, ``_SEQ`` of 220123)
   * - SRAM macros
     - the kit's ``fakeram_256x128.lib`` for the partition and
       ``fakeram7_256x256.lib`` for the top, typical views at both corners
   * - the partition, for the top
     - ``idg_part_slow.lib`` or ``idg_part_fast.lib`` in the partition's
       hand-off folder
   * - the level
     - ``LEVEL.v``, ``LEVEL_CORNER.spef``, ``LEVEL.MODE.sdc`` and, once timed,
       ``LEVEL_CORNER.lib``

The top's folder holds no copy of the partition's views. The chip takes both
folders together, and the top's manifest lists the partition files that its
views were built with, so the check holds them to those sums before it reads
them. The kit files named above are the only ones allowed from outside the
folders, and the manifest gives their sums as well.

A run fails on a file that is missing, not in the manifest or changed since,
a timer error or non-zero exit, a session that does not reach its last line,
a driver with a load that the SPEF leaves out, and any file opened outside
the folders and those kit files. It also fails on any warning but two that
the kit's own views give, Liberty warning 1212 (a timing group from an output
port) and warning 198 for the taps, which have no Liberty view and are
linked as black boxes. The worst slack and the
total negative slack of each session are reported, not judged, since timing
is the sign-off's. Work files go to ``build/handoff_check``.

The check was seen to fail on four bad copies of the partition's folder.

.. list-table::
   :header-rows: 1

   * - bad input
     - failure
   * - the functional SDC with ``source /opt/signoff/sdc.tcl`` put back in
     - read from outside the hand-off, ``/opt/signoff/sdc.tcl``
   * - the same SDC with ``set_load`` on a port that does not exist
     - warning 366, port not found
   * - ``idg_part_fast.spef`` deleted
     - file missing, or not in the manifest once that is written afresh,
       and the session alone stops on the missing file
   * - the slow SPEF without the net of ``u_update_fifo.sending[0]``
     - an unannotated driver with a load

Pins of the top
~~~~~~~~~~~~~~~

``make handoff-pins`` holds the top's LEF, its Liberty at each corner and
its netlist to the same pins and directions, and the LEF to the *Gianyar-IDG
specification*, sections Floorplan (Top pins, Top placement) and Power
(Grid). It checks the side, layer and pitch of every signal pin, that each
``sgN_`` group lies straight above its partition's ``sg_`` pins, that
``clk_core`` and ``rst_core_n`` stand within 10 um of the southwest corner,
the order of ``tin_``, ``clk_noc``, ``rst_noc_n``, ``tout_`` and ``scan_``
along the south edge, and that VDD and VSS have shapes on M9 alone. It was
seen to fail on a copy of the LEF with ``clk_core`` moved 50 um east and VSS
on M8.

Last results
~~~~~~~~~~~~

These come from run 024 (commit aff398d), packed with ``make handoff`` from
the clean tree after its sign-off. ``make handoff-check`` passes with the
first two columns below. The last column comes from the full build of commit
0ffb3eb, whose views were also read with the SDC that the layout's views
stage wrote; that comparison was not repeated on run 024.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup at SS (ps)
     - hold at FF (ps)
     - setup at SS, layout's SDC (ps), commit 0ffb3eb
   * - ``idg_part``
     - func
     - 7.66
     - 10.38
     - 20.84
   * - ``idg_part``
     - shift
     - 5,553.59
     - 12.10
     - 9,143.43
   * - ``idg_top``
     - func
     - 23.57
     - 10.37
     - 10.77
   * - ``idg_top``
     - shift
     - 667.40
     - 10.38
     - 340.37

At commit 0ffb3eb both cell reports passed, the partition's with 25,903
standard cells (7.2% SLVT) and the top's with 99,788 (23.8% SLVT), and the
hand-off SDC read 19.81 ps of partition setup where the layout's SDC read
20.84 ps. In run 024 the hand-off SDC reads the partition's functional setup
at +7.66 ps, where the sign-off reads +14.1 ps; the two were not compared
path by path.

At commit 0ffb3eb hold read the same with either SDC, and the partition's functional setup moved
by 1.0 ps, because the layout picks its reference pin at SS alone. In the
shift mode the layout's SDC names the functional mode's reference pin, a
register behind the clock gate of ``u_fft.u_stage1``, and the timer finds no
rising clock edge there in that mode, so no path from a partition port is
timed (``report_checks -from sg_valid -unconstrained`` finds none). The
stand-alone SDC picks its pin in each mode and times them, the worst being
``sg_valid`` to ``u_parser.slot[0][64]`` at 5,562.46 ps. With either SDC the
timer's ``check_setup`` found 8,656 unconstrained endpoints in the
partition's shift mode (4,910 ``SI`` and 3,171 ``D`` pins, 256 macro
write-data pins and 319 output ports) and none in the functional mode.

The cause, found on 2026-12-25 on run 026's hand-off views: the shift mode
holds ``scan_mode`` at 1, which holds every clock gate's test pin at 1, and
the open timer then passes no rising edge through the gate (at
``u_fft.u_stage1``'s gate the rising arrival at ``GCLK`` is -INF and the
falling one 5,147.0 ps), so every register behind one of the partition's 47
gates and the top's 53 went untimed: 8,656 endpoints of the partition and
21,535 of the top. The stand-alone shift SDC now holds the gates' test pins
at 0 after the mode's own case values (``scripts/handoff_sdc.tcl``), which
passes the clock on the same arcs and adds the gates' enable checks, a
pessimism that the mode does not need; the timer warns once for each gate
that the value differs from the propagated one, and the load test accepts that
warning in the shift mode alone. The load test now counts each session's
unconstrained endpoints and fails any whose register sees no rising clock
edge. On run 026's views with the old shift SDC it failed 7,951 such
endpoints of the partition and 16,817 of the top; with the new one none are
left, the partition's shift mode has no unconstrained endpoint, the top's
six (the ``D`` pins of the four ``part_rst_n`` registers and the two
reset-seen flops, fed from the reset pins), and the top's functional mode
130 (scan inputs fed from ``scan_in`` ports, and the two reset-seen flops).
Timed in full, the partition's shift hold at FF reads +10.38 ps where it
read +12.10 ps, and the top's shift setup at SS +122.56 ps where it read
+644.81 ps. The sign-off command times the shift mode on its own terms and
passes it at both levels; its figures were not compared with these.

The parasitics leave 25 drivers of the partition and 161 of the top
unannotated, and none of them has a load. In the partition all 25 are full
adders' ``CON`` outputs on nets with nothing else on them. In the top 17 are
such outputs, 80 are ``CON`` outputs left open and 64 are the partitions'
``upd_seq`` outputs, which the top does not use. These counts are from commit
0ffb3eb. In run 024 the check reads 29 drivers of the partition and 220 of
the top unannotated, none with a load, and their kinds were not sorted again.

The pin check passes on the top of run 024 (commit aff398d): 778 south pins
in one row from x = 74.0 to 447.0 um at 0.480 um, ``tin_`` from 135.9 to
259.8 um, ``clk_noc`` and ``rst_noc_n`` at 260.3 and 260.7 um, ``tout_``
from 261.2 to 385.1 um and 129 scan pins at each end, and 268 north pins at
0.288 um straight above the partitions' stream pins. Up to run 023 the
floorplan left the south pins' order and spacing to the pin placer, and the
check failed on it: ``tin_`` (x 198.5 to 270.7 um) and ``tout_`` (241.9 to
282.3 um) overlapped, ``clk_noc`` stood among the ``tin_`` pins, and the
pitch was 0.096 um south and 0.384 um north.

The partition's abstract was read as far as the top needs it. Its south pins
stand on M3 (209) and M5 (185), where its pin table plans M5 alone.

Known weaknesses
----------------

These were found by reading the top's netlist and RTL while the crossing list
was written. The sign-off command judges neither reset-domain crossings nor
scan paths. The first item has since got a check in the top bench, and the
third is covered by the scan trace, as each says.

* ``u_tin_port.tin_ready`` and ``u_tout_port.tout_valid`` are cleared
  directly by the ``rst_noc_n`` pin through buffers, with no synchronizer.
  Their release is safe only because their D inputs are held low while
  ``u_noc_reset_sync`` is still in reset, two ``clk_noc`` edges longer. The
  top bench now guards that term at the ports: at every falling ``clk_noc``
  edge, neither output may be high while ``rst_noc_n`` is low or within two
  NoC periods of its release, before which the third edge cannot come. The
  check was seen to fail once on each of two bad inputs, in scratch copies of
  the RTL run in the simulator on the ``noc_reset`` test: ``tin_ready`` and
  ``tout_valid`` loaded with 1 while the synchronized reset is still low
  (the first miss at 41.4 ns, just after the power-on release, and more at
  the later NoC resets). Forcing ``tin_ready`` to ignore ``hold`` alone was not caught,
  because ``room`` is also low while the tile-in FIFO is held; the check
  bounds the outputs, not each term of their D input.
* The tile FIFOs clear their Gray pointers to zero from any value while a
  half is held. That is safe only because the other half is already held,
  and the hand-over relies on each reset lasting the specification's
  16 ``clk_noc`` periods. Nothing in the hardware enforces that length, and
  the top bench's ``reset_length`` run holds the resets at that length.
* ``u_core_reset_seen.stage1`` and ``u_noc_reset_seen.stage1`` are scan
  flops. The stitching keeps chains from ending on them, and the scan shift
  simulation passes through them. Its chain trace also fails any chain whose
  flops do not all share one clock port, so neither can be entered from the
  other clock's domain unseen: on a copy of run 017's top netlist with the
  clock pin of one flop of chain 80 moved onto a ``clk_noc`` leaf, the trace
  stopped with "chain 80 is clocked by ['clk_core', 'clk_noc']". Entry from a
  flop of the same clock is allowed and is not checked further.

The next concern the top bench's runs for the ordering unit, the STATUS
rule and the subgrid rate, and were found while the runs were written and
by reasoning. None is covered by a further check.

* ``order_entry`` shows the entry fault only while an update already waits
  at its receive-queue head in the cycle its descriptor enters the table.
  On the RTL of release 1.3 the first part failed for idle gaps of 12 to 18 cycles
  before each payload beat of sequence 0 and passed at 10 and 11, and the
  second part failed for gaps of 12 to 22. The run uses 14 and 18, so a
  mend that narrows the window without closing it could pass. That the
  update waits at the head is worked out from the partition's timing, not
  seen at a port.
* ``reset_skew`` releases the two pins 40 ps apart across one ``clk_noc``
  edge, ``rst_noc_n`` first at power-on and ``rst_core_n`` first at a later
  release. It does not sweep the offset, and the second order passed on the
  RTL of release 1.3 too.
* ``workload`` and ``rate`` fail at any figure over 2,048 after rounding.
  Both start the streams once the first tile's sweep has ended. A tile
  change while the streams run stalls the partitions unequally, and the
  block then takes about ten subgrids a stream to stagger anew (run 030).
  No check bounds that cost, and ``subgrid_interval_max`` does not show it,
  because the partitions take their next headers into the capture queues
  early.

The next were found by reading the layout scripts; neither changes a
figure that sign-off reads, and neither is covered by a check.

* The partition's stage loader reads its constraints with ``read_sdc``,
  which adds to what an earlier read left, so its scan-free hold repair
  (``read_constraints 1``) still runs with ``scan_en`` and ``scan_mode``
  held at 0. The chain links are timed all the same: the scan flops' ``SI``
  hold check has an arc without a condition on ``SE``, so it is timed in the
  functional mode too (the top's worst functional hold ends on an ``SI``
  pin). What that repair leaves out are the paths of ``scan_en`` and
  ``scan_mode`` themselves. A trial with the case values taken back before
  each read (run 018, commit 3b3203e, taken back in a3ab33a) had that repair
  find 1,032 endpoints where run 016's found 980, ended the partition's flow
  at +5.8 ps of setup against +20.8 ps, and moved the top's tree so that a
  clock gate stood 93.9 um from its driver, over the flow's 80 um bound. The
  loader stays as signed off. The partition's whole sign-off passes hold in
  the shift mode, so no miss follows from it at present.
* The top's routed slew ECO sizes up only buffers that drive a net over 95%
  of the slew limit, and puts a repeater on such a net only where it has one
  load; a net driven by a logic gate, or a buffer's net with several loads
  that no size cures, is left to the routed repair and named in the stage's
  log.
* The tree script hangs each bank's buffer pair on the nearest tree buffer
  that is early enough by its own estimate, with no bound on the wire
  between the pair. In run 015 that wire came to 392 um for ``u_bank13``
  and broke the slew limit until the routed slew ECO split it. A bound in
  the tree script itself was tried and lost 98 ps of setup elsewhere (run
  015), so the ECO is what holds this limit.
* The banks are hung on the tree 80 ps ahead of the registers and came
  145 to 172 ps ahead once routed (runs 014 to 017), which put the skew
  over every pin at 190.9 ps in run 019. From run 021 the ECO stage trims
  each bank on the stage's own extraction to 25 ps ahead of the top
  registers' mean, but the trim's target is the mean of the top's own
  registers, not the flat window with the partitions' insides, and the
  step of its smallest delay buffer leaves the banks spread over about
  22 ps. Only the flat skew row over every pin checks the result.
* The trim's delay buffers sit at each bank's pin buffer, beside the macro,
  and are legalized with every other cell locked; a bank whose pin buffer
  stands in a full row would push them away along a longer wire. The
  stage's log prints each bank's arrival after the trim, and no check of
  ours bounds that distance.

* Hold at FF has little in hand: in run 031 sign-off read +8.9 ps in the
  shift mode and the flat run +9.2 ps; in runs 026 and 028 sign-off and the
  flat run both read +8.5 ps, on the scan link from ``u_tin_fifo.g_entry[3]`` into
  ``u_tin_fifo.g_entry[0]``; in run 024 both read +8.1 ps, on the scan link
  from ``u_tin_fifo.g_entry[5]`` into ``u_tin_port.u_in_word``, after the
  ECO stage's margin went from 3 to 10 ps; in run 022 both read +3.1 ps, into a bank's write
  data; in run 017 +7.9 ps; in run 014 the flat run read +0.4 ps in the
  shift mode where sign-off read +3.5 ps. The ECO stage's own extraction
  read the run 022 bank path 4.3 ps better than the sign-off's.
* The top's setup at SS is +16.2 ps at sign-off in run 031 (flat timing
  +25.1 ps; the ECO stage's own extraction +26.2 ps). It was +10.2 ps in run 026 (+27.7 ps in run 024), on
  ``u_part3/upd_mask[0]`` into a receive-queue slot of ``u_link3``, where
  the ECO stage's routed repair had stopped at its 10 ps margin. With the
  margin at 25 ps it is +27.0 ps in run 028 (flat timing +28.1 ps), from
  ``sg2_data[44]`` into ``u_part2`` and from ``u_tile.sweep_word[3]`` into
  the lane; hold at FF stayed +8.5 ps. The spine of 21.87 um, down from
  32.4 um, leaves the lane's buses less room, and its detailed route took
  26 iterations where run 024's took 17 (run 026).
* The outline of run 026 was reached on one placement draw: the same
  floorplan in run 021 (attempt 3a) lost 301 ps in the global route stage,
  and run 026 does not tell how much of the difference the staggered straps
  and the planned pins made and how much the draw. A change that moves the
  top's placement may need the spine's height again. Runs 030 and 031 bore
  this out: with the mended RTL, small changes to the RTL, the synthesis
  estimate or the placement settings moved setup at the end of global route
  between +3 ps and -389 ps, and the detailed route stopped at a bank
  channel's end in the spine in several tries. The layout of run 031 rests
  on one such draw (global route -18.3 ps, routed clean, +26.1 ps after the
  ECO stage) and on the global route's adjustment at the channel ends; it
  repeats exactly from the same files at four threads, but a change that
  moves the top's netlist or placement may lose it. The placer also spreads
  each receive slot of the partition links over 150 to 300 um between the
  partition's pins and the lane, so a slot's clock gate reaches far and its
  scan links need hold buffers; no check of ours bounds that spread.
* Thin margins at the partition in run 024 (the same partition in run
  026): the static VSS drop is 0.96%
  against its 1.0% share (at the clock buffer of ``u_tbuf0``'s macro on the
  top row), where run 022 read 0.63% with the same grid, and functional
  setup is +14.1 ps (+22.5 ps in run 022). Read from the sign-off's VSS
  drop map of run 026 (``ir/VSS.voltage.csv``) and the partition's
  database: the drop stays under 2.6 mV everywhere but in the top row, and
  peaks at x 73.4 to 74.6 um, where the two BUFx8 clock buffers of the
  ``u_tbuf`` macros stand in the top two rows beside ``u_tbuf0``'s west
  edge (x 76.66 um). The M5 straps nearest that edge (VSS at x 75.84 um,
  and at x 43.44 um beside ``u_ibuf1``) stop at the last M6 strap
  (y 114.3 um) instead of reaching the top rail, so those rows draw their
  current along the rails from the strap at x 70.44 um. Run 022's layout
  was not compared, so why the drop rose from 0.63% is still open. A trial
  on 2026-12-25 that ran every M5 strap to the die edge (runs.csv,
  028-partition-vss-trial; the sign-off's grid, DRC, LVS and IR checks
  passed) read VSS 0.82% but VDD 0.63% (0.48% before), with both peaks in
  the same place in the top row, so the straps' stop explains part of the
  VSS drop and not the peak's place; it was not adopted, and the
  partition stays as signed off.
* The top's clock sink guard in the global route and ECO stages was raised
  from 80 to 100 um in run 024, because a link slot's clock gate stood
  87.7 um from its leaf buffer. It now passes sinks up to 100 um; the clock
  slew at their pins is left to the sign-off's slew check.

The next were found by the hand-off load test and pin check
(``make handoff-check``, ``make handoff-pins``) and are not mended.

* The hand-off SDC gives each port budget against ``-reference_pin``, a
  register clock pin inside the routed netlist, so it can be used only
  with that netlist, not with the Liberty view alone.
* The layout's own shift SDC of the partition reuses the functional mode's
  reference pin, a register behind the ``u_fft.u_stage1`` clock gate, and
  the open timer passes no rising edge through a gate whose test pin the
  mode holds at 1, so it leaves every partition port untimed with that SDC
  (setup reads 9,143 ps). The hand-off SDC names another pin, holds the
  gates' test pins at 0 for the open timer, and times the ports and every
  register behind a gate (see Stand-alone constraints above).
* The partition's south pins are on M3 (209) and M5 (185), where the
  specification plans M5 alone, and keep out of the middle 90 um of the
  edge, where it plans one centred span (see its Partition pins). No check
  holds the partition's pins to that table.
