Run 023: release 1.0
====================

Release 1.0 was built from a clean clone of commit 2ce8e9d into an empty
build folder, with ``make -j2 views-part gds-part gds-top views-top``
(16:37 to 17:04, beside run 022's top sign-off). The clone was then brought
to commit 015ef55, which changes only documents, the pending list, the
tests and the make rule of the whole sign-off, so no layout stage ran
again, and ``make release`` (18:08 to 19:47) ran the whole sign-off of
both levels under the release bars, the top's views and clock reports, our
checks and flat timing. The layouts are equal byte for byte to run 022's:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``idg_part.gds``
     - ``c55339b2ad25178cc7bfe0427daf4a28c88ee4af686d4ea58d6fa59daed78938``
   * - ``idg_top.gds``
     - ``36dc5a7b7cb5a2c8bee2d85b2bf972eb67debbd621b2b77f07c6e3a6959f53c6``

::

  signoff run signoff/idg_part.toml --release
  SIGNOFF PASS idg_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/idg_top.toml --release
  PASS  mutants      2 of 2 items passed, 438 s
  PASS  drc          3 of 3 items passed, 2040 s
  PASS  routing      6 of 6 items passed, 5344 s
  SIGNOFF PASS idg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutant check now catches 29 of 30 mutants (28 in run 022): the
bank model's enable rule catches bank 1's chip enable stuck at 1. The
survivor is ``u_tin_port.loading`` reset to 1, which no port shows; the
register check beside the top bench catches it in the simulator's runs
(``make ci-registers``), outside the sign-off.

Flat timing reads the same figures as run 022 in all four runs (skew over
every ``clk_core`` pin 84.3 ps at SS, hold at FF +3.1 ps), and the
four-state checks, the partition's scan shift simulation and the
partition's targets pass. Two checks failed in this run:

* ``targets idg_top: FAIL (2)``, the outline and aspect, as listed in
  ``signoff/pending``.
* ``idg_top scan shift: FAIL (128 chains, 130 faults)``. The bank model's
  new enable rule stopped the simulation (``u_bank6.u_macro.enable_rule
  wrote address XX without reading it 4 edges before``): in the shift mode
  the lane's registers hold shifted patterns, which drive the banks as no
  functional cycle does. Commits 0e15600 and 25ebfb4 let the scan shift
  simulation turn that rule off (``+no_bank_enable_rule``); the benches
  keep it. Run again on this build, ``make scan-shift-top`` passes (128
  chains, 39,856 flops, 131,792 bits compared).

The release commit is 25ebfb4 (tag ``v1.0``). Its layout and sign-off are
those above, built at 015ef55. The bank model's change was checked on it
with ``signoff run signoff/idg_top.toml --only
lock,design,bench,mutants,coverage``: the five checks pass (bench 12 of
12, mutants with the same survivor, ``subgrid_interval`` 1,970).

Hand-off
--------

``make handoff`` then packed both levels on commit 25ebfb4,
``make handoff-check`` read them back and ``make handoff-pins`` compared the
top's pins with the plan:

``make handoff`` wrote 12 files a level with their manifests (clean work
tree). The load test passed: every file read came from the folders or the
kit's Liberty. Its worst slack, beside the sign-off's (setup at SS, hold at
FF):

.. list-table::
   :header-rows: 1

   * - level and mode
     - load test setup / hold
     - sign-off setup / hold
   * - ``idg_part`` func
     - +19.8 / +9.9 ps
     - +22.5 / +9.7 ps
   * - ``idg_part`` shift
     - +5,562.5 / +15.6 ps
     - not compared
   * - ``idg_top`` func
     - +11.4 / +7.3 ps
     - +18.8 / +3.1 ps
   * - ``idg_top`` shift
     - +340.4 / +8.1 ps
     - not compared

The load test reads the views stage's own extraction, and the top against
the partition's timing views, so its figures differ from the sign-off's,
which extracts both levels again; at the top's hold it reads 4.2 ps more
than the sign-off, so the sign-off's figure is the one to carry.

``make handoff-pins`` failed, as listed in ``signoff/pending``: every pin is
on its planned side and layer, the supply pins are on M9 alone and
``clk_core`` is 4.14 um from the southwest corner, but the south edge's
order and pitch and the north pitch miss the plan:

::

  north pitch as planned, 0.288                        smallest 0.384, most often 0.384                             MISS
  tin_ west of the centre (x 260.496)                  259 pins at x 198.492 to 270.684                             MISS
  clk_noc at the centre, between tin_ and tout_        south, x = 233.532                                           MISS
  south pitch as planned, 0.480                        smallest 0.048, most often 0.096                             MISS
  pin check: FAIL

Not run in this release: the Murphi models (outside CI), a whole sign-off
at 25ebfb4 itself, and any analysis of crosstalk.
