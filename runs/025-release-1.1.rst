Run 025: release 1.1
====================

Release 1.1 was built from a clean clone of commit c26d458 into an empty
build folder with ``make release`` (23:42 to 01:48, 126 minutes, beside a
CI run for the first 14 of them). It builds every level to GDS and runs the
whole sign-off of both levels under the release bars, the top's views and
clock reports, our checks and flat timing. The layouts are equal byte for
byte to run 024's:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``idg_part.gds``
     - ``0e929fb6611ac0ffbe619ec3e2fc1378bd0e0701687eb2889d48f6b2f8522cdb``
   * - ``idg_top.gds``
     - ``444ffd5ca5834c4342a81c576bfeca48241d16b74f613014cb6908dd73b3542d``

::

  signoff run signoff/idg_part.toml --release
  SIGNOFF PASS idg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/idg_top.toml --release
  PASS  drc          3 of 3 items passed, 2654 s
  PASS  routing      6 of 6 items passed, 5352 s
  SIGNOFF PASS idg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing reads the same figures as run 024 in all four runs (skew over
every ``clk_core`` pin 74.5 ps at SS, hold at FF +8.1 ps). Both scan shift
simulations (20 and 128 chains) and all four four-state checks pass, and the
partition's targets pass. One check failed, as listed in
``signoff/pending``:

::

  targets idg_top: FAIL (2)    outline 520.99 x 347.49 um, aspect 1.499:1

``make handoff`` then packed both levels from the clean tree at c26d458,
``make handoff-check`` passed with run 024's figures (top func setup +23.57
ps, hold +10.37 ps at FF; partition +7.66 ps, +10.38 ps) and ``make
handoff-pins`` passed every rule.

CI (``.ci/run``) passed on clean clones with an empty HOME at commit
c26d458 in 14m04s and at commit aff398d in 16m44s (the latter beside run
024's top sign-off).

The release commit is the one that adds this record (tag ``v1.1``); it
changes only documents after c26d458.
