Run 027: release 1.2
====================

Release 1.2 was built from a clean clone of commit 72522e2 (run 026's
layout and its sign-off record) into an empty build folder with ``make
release`` (05:28 to 07:43, 135 minutes, beside run 026's hand-off steps and
a CI run for parts of it). It builds every level to GDS and runs the whole sign-off of both
levels under the release bars, the top's views and clock reports, our
checks and flat timing. The layouts are equal byte for byte to run 026's:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``idg_part.gds``
     - ``0e929fb6611ac0ffbe619ec3e2fc1378bd0e0701687eb2889d48f6b2f8522cdb``
   * - ``idg_top.gds``
     - ``a10aee4dfcebc3dd6f9c86a40870aa68694324feffb9f179155b32545fe867c4``

::

  signoff run signoff/idg_part.toml --release
  SIGNOFF PASS idg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/idg_top.toml --release
  PASS  drc          3 of 3 items passed, 1296 s
  PASS  routing      6 of 6 items passed, 4705 s
  SIGNOFF PASS idg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing reads the same figures as run 026 in all four runs (setup
+14.9 ps at SS, hold +8.5 ps at FF, skew over every ``clk_core`` pin
74.7 ps at SS and 50.5 ps at FF, ``clk_noc`` 12.8 and 19.5 ps). Both scan
shift simulations (20 and 128 chains) and all four four-state checks pass,
and the targets of both levels pass, the top's outline and aspect
included.

``make handoff`` then packed both levels from the clean tree at 931f3a2
(documents and the pin check's partition origin changed after 72522e2),
``make handoff-check`` passed with run 026's figures (top func setup
+10.68 ps, hold +10.13 ps at FF; partition +7.66 ps, +10.38 ps) and ``make
handoff-pins`` passed every rule.

CI (``.ci/run``) passed on a clean clone with an empty HOME at commit
3c8f8f1 in 12m35s.

The release commit is the one that adds this record (tag ``v1.2``); after
72522e2 it changes documents, the pin check's partition origin (6ca2979)
and nothing that the build or the sign-off reads.
