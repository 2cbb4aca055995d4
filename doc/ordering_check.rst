Ordering unit model check
=========================

We check the ordering unit's rules and the update lane with two small Murphi
models in ``model/murphi``, run by the model checker Rumur. ``make model``
builds both, compiles the generated C with ``-O2 -mcx16``, runs each with a
300 s limit and fails on an error trace, a deadlock, an unproved liveness
property, a time-out or a log without a verdict. It runs outside CI and needs
the Debian package ``rumur``.

The models follow the rules of the interface specification (sections
Ordering unit, Tile sequencing and Resets) and the update lane as the
specification's section Top describes it. Where the specification leaves a choice open, the model takes the
decision listed below, and those decisions must go into the specification
before the ordering unit's RTL is final.

Message model (``ordering.m``)
------------------------------

Two partitions send descriptors and updates to the ordering unit. Each
partition holds one subgrid from header to last update and has a two-entry
descriptor queue, whose free slots stand for its descriptor credits. The head
of its receive queue is the partition's next update. The unit holds
``expected``, a table of 2 descriptor entries (so the window is
``[expected, expected + 2)``), the sweep as a separate entry, the current tile
(first, last, aborted) and one pending ORIGIN.

The tile is one row of two words of one polarization. A subgrid covers both
words or word 1 only, so two subgrids overlap on word 1 and a younger one can
take word 0 while an older one that covers only word 1 has not started. There
are three sequence numbers, and an ORIGIN carries one of the ranges [0, 1],
[2, 2] and [1, 2]. A word holds a saturating value from -2 to 2, and subgrid
``s`` adds 2 when ``s`` is even and -1 when it is odd, so the sum depends on
the order of the adds.

The environment may at any step:

* accept a header with the next sequence number on either partition,
* lose a header (the sequence number is skipped),
* repeat an earlier sequence number on either partition, once,
* send an ORIGIN (which replaces a pending one),
* assert the core reset once and the NoC reset once,
* stop, after which no header, repeat or reset follows.

Retirement fires nondeterministically whenever its condition holds and no
descriptor can be taken and no update accepted, since either would restart
the 65,536-cycle timer.

Properties:

.. list-table::
   :header-rows: 1

   * - property
     - kind
     - check
   * - order
     - data
     - an update never lands on a word that already holds an equal or later sequence of the current tile
   * - ownership
     - invariant
     - a younger entry has taken a word only if every older entry that covers it has passed it
   * - sweep
     - data
     - no update lands on a word that the sweep has not yet passed
   * - data
     - data
     - at the start of each sweep, for a tile that was not aborted, every word holds exactly the finished subgrids of the tile that cover it, and its value equals their in-order saturating sum
   * - window
     - invariant
     - every entry lies in ``[expected, expected + 2)``, so the table never overflows
   * - messages
     - error
     - an update that does not match its entry's next word or ``last`` flag, or a descriptor that finds the table full, is an error
   * - progress
     - liveness
     - from every reachable state the environment can stop and the unit reaches a state with no subgrid in a partition, no descriptor queued, no table entry, no pending ORIGIN and no sweep running, without any reset

Deadlock detection runs in the ``stuck`` mode. Because an ORIGIN can always
arrive, no state is stuck, and the progress property is the deadlock check
that matters.

Lane model (``lane.m``)
-----------------------

One rule firing is one ``clk_core`` edge. The lane has 2 banks of 2
addresses (word ``w`` in bank ``w mod 2`` at address ``w / 2``), the accept
register and stage registers 1 to 5, the read address bus from stage 1 and
the write address bus from stage 5. A slot is read at acceptance + 2 and
written at + 6. The ordering unit keeps a four-deep history of accepted
words. One receive-queue head and the sweep compete for the lane, and the
sweep wins as the oldest entry. The head's rules (c) and (d) are registered
one edge ahead from the history before that edge, and a bypass at the
acceptance edge compares the head's word with the word accepted at the edge
in between. An update is also held until the sweep has passed its word. A
sweep slot reads the old word and writes a load bit, and an update adds one
modulo 2, so that any missed write changes the value that is read.

Properties:

.. list-table::
   :header-rows: 1

   * - property
     - kind
     - check
   * - data
     - error
     - every bank read returns the value that the word had when the slot was accepted, that is the latest write of every earlier slot
   * - port
     - error
     - no bank is read and written at the same edge
   * - rules
     - error
     - no slot is accepted against rules (c) and (d) as written, so the registered form with its bypass is exact
   * - drain
     - invariant
     - with the lane empty, every word holds its latest value
   * - acceptance
     - error and liveness
     - a waiting head is accepted within 16 edges, and the head can always be emptied

A new sweep starts only while no update waits, because in the design a sweep
starts only after every subgrid of the current tile has finished.

What the models leave out
-------------------------

* Sequence numbers do not wrap and there are only three of them. The
  2^15 window comparison is not modelled, and no ORIGIN carries a range
  whose last lies behind its first.
* The message model decides eligibility on the unit's state in the same
  step. The RTL registers the terms that describe a table entry, so in the
  first cycle after an entry is entered they still describe the slot's
  previous occupant, and the RTL holds that entry's queue heads back for
  the cycle. No model covers that cycle. The top bench's ``order_entry``
  run does.
* A partition holds one subgrid, not three, and the window has 2 entries,
  not 8. With two entries a descriptor is still held ahead of the window
  (sequence 2 with ``expected`` at 0). Models with two subgrids per partition
  or four sequence numbers ran past the 300 s limit.
* The tile has two words in one polarization, all inside the tile, so
  clipping is not exercised. The subgrid shapes are the two listed above.
* LOAD data and the TILE header's counters and flags are not modelled. The
  sweep writes zero.
* Credits are not separate messages, so credit latency is abstracted away.
* The oldest-first choice among eligible heads is replaced by any eligible
  head, which covers it for safety.
* The clock crossing and the tile port FIFOs are not modelled.
* In the lane model, the data are one bit per word, and saturation is not
  modelled. Rules (a), (b) and (e) are reduced to the sweep's position.

Last run
--------

``make model`` with 4 checker threads:

======== ========== =========== ======= =======
model    states     rules fired time    result
======== ========== =========== ======= =======
ordering 4,289,211  36,389,983  116 s   pass
lane     282,476    1,594,900   9 s     pass
======== ========== =========== ======= =======

Counterexamples
---------------

The models as committed pass. Each counterexample below came from a model
with one rule changed to a reading that the specification allowed or to the
rule before its fix. Each gives the steps (partition, sequence number, shape
``both`` or ``word 1``) so that it can be replayed on the top testbench, and
each must become a bench test.

1. Discard of updates behind ``expected`` (progress). With only the updates
   of explicitly dropped descriptors discarded, an update whose sequence was
   skipped stays at the head of its receive queue for good. Steps: core
   reset; partition 0 header 0 (both); partition 1 header 1 (word 1); ORIGIN
   [1, 2], the sweep starts with ``expected`` 1; descriptor 1 entered; ORIGIN
   [2, 2] pending; sweep ends; subgrid 1 lands and finishes; partition 1
   header 2 (both), entered, lands and finishes; the sweep for [2, 2] starts.
   Partition 0 still holds subgrid 0, whose descriptor was dropped behind
   ``expected``. The model now discards every update whose sequence is
   behind ``expected`` and has no entry (see the decisions).

2. Cut on a NoC reset (data). Without the cut, a subgrid that has landed part
   of its updates is still open when the next ORIGIN skips it. Steps:
   partition 1 header 0 (both); ORIGIN [0, 1]; sweep starts; descriptor 0
   entered; sweep slot 0; update 0 at word 0 lands; sweep slot 1; NoC reset;
   ORIGIN [2, 2]; the sweep starts and skips sequence 0, which had landed an
   update. This confirms the rule that a subgrid with any accepted update is
   cut and counted as dropped.

3. Start at once after an abort (progress). If the next ORIGIN waits for
   every sequence up to the aborted tile's last, the block hangs. Steps:
   ORIGIN [0, 1]; sweep starts; ORIGIN [1, 2] pending; sequences 0 and 1 are
   retired; partition 0 header 0 (word 1) and partition 1 header 1 (word 1),
   both discarded as behind ``expected``; partition 0 repeats 1; partition 1
   header 2 (both); sweep ends; the sweep for [1, 2] starts; NoC reset;
   ORIGIN [2, 2], later replaced by [1, 2]. Sequence 2 can never land in the aborted tile, so
   ``expected`` stays at 2 and the pending ORIGIN never starts. This confirms
   that the next ORIGIN after an abort starts at once.

4. Retirement while an ORIGIN is pending (progress). Without the ORIGIN term
   in the timer's condition the block hangs when the current tile's last
   sequence is lost and no later one is held. Steps: partition 1 header 0
   (both); partition 0 repeats 0; ORIGIN [2, 2], the sweep starts with
   ``expected`` 2 and both copies of 0 are discarded; partition 1 header 1
   (both); sweep ends; NoC reset; ORIGIN [1, 2] starts at once, and
   ``expected`` stays at 2; another ORIGIN [1, 2] is pending; the gridders
   stop, so sequence 2 never comes. This confirms the fix in the
   specification.

5. Registered eligibility without the bypass (lane data). With rules (c) and
   (d) registered one edge ahead and no bypass, the same word is accepted at
   two successive edges. Steps: the receive queue offers word 0 at three
   successive edges; the second is accepted one edge after the first.

6. Rule (c) over 2 edges instead of 4 (lane data). Steps: the head offers
   words 0, 1, 3, then 1 again; the second update of word 1 is accepted 3
   edges after the first and reads the word before the first one's write.

Two further changes confirm that the checks bite: without rule (b) or rule
(a), two subgrids meet on word 1 in the wrong order (the ownership invariant
fails after 13 and 8 steps), and without the sweep's position in rule (e) an
update lands ahead of the sweep. Without rule (d) the lane reads and writes
bank 0 at one edge.

Rule (c) over the last 3 edges passes as well, because an update of the same
word accepted exactly 4 edges later is also in the same bank and so is
stopped by rule (d). The specification keeps 4 edges, which costs nothing.

Decisions
---------

The specification did not settle these points. The models take the
following choices, and the ordering unit's RTL must take the same.

* Discarded updates. The unit keeps no list of dropped sequences. An update
  is discarded when its sequence is behind ``expected`` and has no entry, when
  its sequence has an entry from another partition, or when that entry has
  finished or been cut. This covers dropped descriptors, repeated sequences
  on one or two partitions, retired sequences and sequences skipped when a
  sweep moves ``expected`` forward. A rule that matched updates to the
  partition's last dropped sequence would also discard the first copy of a
  sequence that one partition sends twice, and the entry of that copy would
  then never finish.
* An update waits, and is not discarded, while its sequence is at or after
  ``expected`` and has no entry, because its descriptor may still be held in
  the queue.
* The new tile becomes current when its sweep starts, not when the sweep
  ends. Otherwise rule (e) would hold the new tile's updates until the whole
  sweep is over and they could not follow it word by word. Entries behind the
  new ``expected`` are freed at that moment, and none of them has landed an
  update unless it was cut.
* Descriptors are held while no tile is current, that is also between the
  arrival of the first ORIGIN after a core reset and the start of its sweep,
  because ``expected`` is set only then.
* An ORIGIN that arrives during a sweep waits for the sweep to end, also
  after an abort, because there is a single sweep entry.
* "A later sequence is held" in the retirement condition means a later
  sequence that has a table entry or waits at the head of a descriptor
  queue.
* A NoC reset marks the current tile aborted even when no subgrid had
  accepted an update. It cuts only subgrids that have accepted an update and
  not yet finished. A subgrid that had already finished in the aborted tile
  is not counted as dropped.
