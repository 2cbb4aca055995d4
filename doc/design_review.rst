Gianyar-IDG design review
=========================

The architecture plan was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. Each
reviewer took one class of failure (ordinary operation, errors and limits, or
budgets), worked concrete cases through the plan step by step and reported
only faults that a case could show. That round gave findings R1 to R12. A
second review, made by reading the plan and the requirements with nothing
run, gave cases S1 to S6 on the ordering unit, tile sequencing and resets.
Every finding was fixed in the plan or, for S1 to S6, in the interface
before the RTL was written, and none eases a requirement.
The fixes stand in *Gianyar-IDG interface* (sections Ordering unit, Tile
sequencing and Resets) and in *Gianyar-IDG specification*.

A finding is open until the test or run that covers it has passed, and then
passed. Every status below rests on the bench runs and models at the commit
that last changed this table, where all of them passed. Partition and top bench runs are named as the
benches carry them, the message and lane models run by ``make model``, and
flow runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 18 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - serious
     - With one broadcast bank address, each edge at full rate carries the
       read of the update accepted 2 cycles before and the write of the one
       accepted 6 before, in different banks at different addresses (bank 0
       reads {0,1} while bank 5 writes {0,0}). The banks get wrong words, or
       the lane falls to 0.5 to 0.69 updates per cycle against 0.84 needed.
     - Separate read and write address buses run to the bank rows, and each
       bank selects by its own write enable.
     - lane model, top bench workload (row changes at full rate against the
       model, ``subgrid_interval``)
     - passed
   * - R2
     - serious
     - Rules (a) to (d) ignore the tile. A subgrid of the next tile passes
       them while the previous one still lands, adds into the old tile and
       leaves with it, and a late ORIGIN splits a subgrid across two tiles.
     - ORIGIN carries the tile's first and last sequence. Rule (e) lets a
       subgrid land only inside the current tile's range and after the sweep
       has passed the word, and nothing lands before the first ORIGIN.
     - message model (tile change with subgrids in flight), top bench origin
       (ORIGIN early, late and absent)
     - passed
   * - R3
     - serious
     - SCALE took effect at the next header, which is accepted about 5,700
       cycles before the current subgrid's last update, so part of its row
       output was rescaled (16 times for SCALE +4). Offset and sequence had
       the same hazard.
     - SCALE, offset and sequence are captured with each header into a
       two-entry queue that advances when that subgrid's passes begin. TAPER
       still holds the stream until the subgrids before it finish, about 520
       cycles, as stated.
     - partition bench scale_taper
     - passed
   * - R4
     - serious
     - A core reset alone loses descriptors, tile and expected sequence while
       the banks keep partial sums. Gridders resuming mid-packet are parsed
       as headers, or the block waits for a lost sequence, or ships a partial
       tile as good.
     - Streams carry ``last``. After a core reset the parsers discard beats
       through the next ``last``, the NoC side sends STATUS, and nothing lands
       until a new ORIGIN.
     - top bench core_reset (mid-packet and mid-tile, first access after
       release, STATUS, recovery), partition bench reset
     - passed
   * - R5
     - serious
     - A NoC reset during or before a LOAD leaves a tile of 2,000 loaded words
       and 2,096 zeros unreported, or the core takes the next packet as load
       data.
     - A NoC reset cancels a pending ORIGIN and aborts a running LOAD or
       TILE. The core finishes the sweep with zeros, flags the abort in the
       next TILE and waits for a new ORIGIN.
     - top bench noc_reset (before, during and after a LOAD and a TILE),
       top bench reset_length, top bench load_length (LOAD packets cut short
       and overlong)
     - passed
   * - R6
     - serious
     - One lost SUBGRID header leaves a sequence without a descriptor. Rule
       (a) then blocks every later subgrid, every partition fills, the next
       sweep never starts and ``tin_`` stops too. A repeated sequence cannot
       be ordered by rule (b).
     - Descriptors behind the window or already held are dropped with their
       updates and counted. A sequence missing for 65,536 cycles while later
       ones wait is retired and counted. Descriptors ahead of the window are
       now held instead (S1), and the timer also runs at the end of a tile
       (S6).
     - top bench sequence (dropped header, repeated sequence, sequence out of
       the window), message model deadlock check
     - passed
   * - R7
     - serious
     - With both ends of the boundary registered, a valid/ready handshake has
       a 4-cycle loop and passes 0.25 updates per cycle. An unaligned row
       needs 9/32 = 0.281, so a subgrid took 8,704 cycles and the block
       2,176.
     - The update channel is credit-based, with a 4-entry receive queue per
       partition at the top and 4 credits, which carry up to 0.67 updates per
       cycle from one partition. The ordering unit judges each queue's head,
       and the next word of its row behind it, a cycle ahead, so that it
       serves a queue in successive cycles.
     - partition bench workload and stall, top bench workload with
       overlapping unaligned offsets and rate with unaligned offsets
       (``subgrid_cycles`` at most 8,192, ``subgrid_interval`` at most
       2,048 in steady state)
     - passed
   * - R8
     - moderate
     - A sweep slot owns its ``tout_`` entry 5 cycles before the write. With
       a 12.5-cycle credit loop an 8-word FIFO sustains 0.64 words per core
       cycle against the port's 0.84, so a flush takes about 6,400 cycles
       instead of 4,860.
     - The ``tout_`` FIFO holds 16 words. ``tin_`` stays at 8.
     - top bench flush_rate (words per cycle on ``tout_`` with ready held
       high)
     - passed
   * - R9
     - moderate
     - A full-scale plane grows by up to 4/pi in one part after halving at
       every stage, and by the taper's factor, so the 16-bit transpose word
       overflowed, and FFT_W = 16 had no guard bit.
     - The transpose word is written at FFT_W - 16 bits of shift, which the
       specification shows fits 16 bits at any taper. Saturation stays as a
       counted backstop. FFT_W is chosen for size only among the widths that
       keep the accuracy bound (18 to 20).
     - partition bench full_scale (worst sign patterns, error bound and zero
       transpose saturation), FFT_W choice with sizes and errors in
       ``runs/`` at the first synthesis
     - passed
   * - R10
     - moderate
     - The other domain's reset reached the FIFO through a synchronizer, so
       ``tin_ready`` stayed high for up to 3 NoC edges after ``rst_core_n``
       fell and accepted words that were then lost. Flops with an
       asynchronous clear have no scan twin.
     - The window remains by design after S3, because the NoC half must not
       change at an arbitrary phase. ``tin_ready`` falls at the NoC edge that
       sees the reset, and words taken before it are discarded, as the
       interface states. Asynchronous clears are used only in the reset
       synchronizers and the port handshake flops, which are listed as
       non-scan.
     - top bench reset_length (minimum length, each cycle of a transfer
       between clocks), scan shift simulation through every chain
     - passed
   * - R11
     - moderate
     - A tile change stalled every partition until the flush ended, so all
       four restarted in phase, asked for 1.125 updates per cycle and lost at
       least 512 cycles per tile.
     - The sweep is the oldest table entry and covers the whole tile, so
       rule (b) lets the next tile's updates follow it word by word. It now
       has its own ninth entry (S2).
     - top bench workload across a tile change, with the interval across the
       change reported
     - passed
   * - R12
     - moderate
     - The top's listed contents (FIFOs, receive queues, crossbar, ordering
       compares, adders) come to about 22,000 to 27,000 cells against the
       17,000 estimate.
     - The plan states about 26,000. The measured count is reported against
       both, and nothing is cut or padded.
     - first synthesis cell count by module, recorded in ``runs/``
     - passed
   * - S1
     - moderate
     - A slow stream made the ordering unit drop valid subgrids of other
       streams. A descriptor beyond the window was dropped, and its sequence
       then waited 65,536 cycles for retirement.
     - Only repeated sequences and those behind the window are dropped. A
       descriptor ahead of the window, or before the first ORIGIN, is held,
       and its partition gets no descriptor credit back, so back-pressure
       falls on that partition's headers and not on its updates.
     - top bench sequence, message model
     - passed
   * - S2
     - serious
     - Eight waiting descriptors left no table entry for the tile sweep, so a
       late ORIGIN hung the block.
     - The sweep has its own ninth table entry.
     - top bench origin (late ORIGIN with eight held descriptors), message
       model
     - passed
   * - S3
     - serious
     - Resetting one domain changed live logic in the other asynchronously. A
       stale ``tin_`` word was read after the FIFO's halves cleared on
       different edges, and on a core reset ``tin_ready`` and ``tout_valid``
       fell at any phase of ``clk_noc``.
     - Each reset's assertion is synchronized into the other clock as well as
       its release. The ports close first, then the FIFO halves clear in an
       order that keeps the live side quiet, and the minimum reset length
       covers the hand-over.
     - top bench reset_length, noc_reset and core_reset
     - passed
   * - S4
     - moderate
     - After a NoC reset, a partly landed subgrid resumed in the new tile
       without a flag.
     - At an abort, every subgrid with an accepted update in the tile is cut.
       Its remaining updates are discarded and it is counted as dropped in
       the next TILE header, and the next ORIGIN starts at once.
     - top bench noc_reset, message model
     - passed
   * - S5
     - serious
     - A core reset during a tile packet broke packet framing both ways. A
       LOAD word was parsed as a header, and STATUS was taken as the last
       TILE word.
     - Open-packet flags are kept in the NoC domain. After a core reset an
       open ``tin_`` packet is discarded through ``last``, and an open TILE
       is closed by one all-zero word with ``last`` before STATUS.
     - top bench core_reset
     - passed
   * - S6
     - serious
     - If the last subgrid's header is lost, the final tile is never sent.
     - The retirement timer also runs while an ORIGIN is pending and the
       expected sequence, inside the current tile, has no descriptor. It
       restarts on any header or landed update.
     - top bench sequence, message model
     - passed

Checks that held
----------------

The reviewers also confirmed the following, without a finding. The macros'
capacities match one plane and the tile exactly. The pass schedule never
reuses a busy buffer. Rules (c) and (d) match the six-cycle lane. Eight
descriptors cover two subgrids per partition. The partition outline fits at
53%, and the top outline of 516 x 322 um is 1.6:1. Pin pitches fit. The bank
read stage is about 350 ps. Hold cells come to about 7% of cell area. No
planned path needs a removed cell. The reviewers put the clock insertion at
480 ps with LVT buffers and 565 ps with RVT against 595 ps. The
specification's own estimate is 510 ps and 597 ps, so the clock tree uses LVT
buffers.
