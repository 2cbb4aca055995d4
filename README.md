# Gianyar-IDG

Gianyar-IDG is the image-domain-gridding back end of a radio-imaging ASIC. It
takes 32 x 32 pixel subgrids in four polarizations from four gridder streams,
gives each a tapered 2-D 32-point FFT in one of four hardened partitions
(`idg_part`, placed four times), and adds the results with saturation into a
64 x 64 uv grid tile held in sixteen SRAM banks at the top (`idg_top`), which
also orders overlapping subgrids and moves tiles in and out over a 256-bit
port on its own clock. It is built on ASAP7 with the fab's restricted cell
list, at 1,067 MHz.

![Routed partition](doc/images/idg_part_routed.png)

The design is described in `doc/`: the specification (plan, floorplan,
clocking, derivations), the interface (ports, packets, numerics, ordering and
reset rules, enough to verify from), the design review table, the Murphi
checks of the ordering rules, and the project's own verification checks.
Run records are in `runs/`.

## Status

The RTL of both levels is complete at full size, with FFT_W = 20. Both
benches pass against the reference model, with the mutant check passing at
both levels. Both levels are placed on their designed floorplans at 937 ps.
The partition is routed and its whole sign-off run was open only on one
item, now settled in its configuration; the top is not yet routed, so neither
level is signed off, and the block is **not signed off**.

## Targets and results

Figures come from the commit named in the last column, or from the run
record named there. "Estimate" marks a figure that rests on the SRAMs'
typical-only timing view.

| target | limit | idg_part | idg_top | status | source |
|---|---|---|---|---|---|
| clk_core setup (SS, OCV, 30 ps uncertainty) | >= 0 ps | +30.6 ps routed (estimate) | -19.9 ps placed, ideal clock | partition met; top open | runs 006, 004 |
| clk_core hold (FF, 8 ps uncertainty) | >= 0 ps | +10.3 ps routed | not repaired yet | partition met; top open | runs 006, 004 |
| clk_noc setup at 900 MHz | >= 0 ps | n/a | met at placement | open until routed | run 004 |
| scan shift at 100 MHz | >= 0 ps | +5.5 ns setup | not routed | partition met | run 006 |
| clock insertion, port to every sink, flat | <= 595 ps | 176 ps mean inside | no tree yet | open | run 006 |
| clock skew | <= 100 ps | 17.5 ps | no tree yet | open | run 006 |
| starting utilization | 53% | 53.0% | n/a | met | run 001 |
| routing layers | M1-M6 / M1-M7 | M1-M6 | M1-M7 set | partition met | run 006 |
| channels between partitions | <= 12 um | n/a | 12.0 um | met | run 004 |
| outline near 1.6:1 | 1.6:1 | 123.1 x 119.3 um | 533.1 x 345.3 um, 1.54:1 | open | run 004 |
| SLVT share of instances | <= 28% | 6.8% | 13.1% placed | met so far | runs 006, 004 |
| hold buffers | < 10% of cell area | 3.7% | not repaired yet | partition met | run 006 |
| static IR drop | 1.0% / 2.0% | 0.61% | not run | partition met | run 006 |
| subgrid cycles (partition) | <= 8,192 | 8,192 | | met | bench workload |
| subgrid interval (block) | <= 2,048 | | 1,970 | met | bench workload |
| cells | estimates 26,000 / 17,000 | 21,141 synthesized, 25,137 routed | 38,083 synthesized | reported as is | runs/synthesis_first.rst |
| sign-off | SIGNOFF PASS | open (see below) | not run | open | |

## Closed and open

Closed: specification, interface and review table; RTL at full size; the
reference models and both benches (every review finding R1 to R12 and S1 to
S6 has a passing run); Murphi models; the approved cell list and its report;
constraints for both modes at both levels (early sign-off passes); placement
of both levels with scan stitched; the partition's clock tree, routing, GDS
and views; the scan shift simulation through all 148 chains and the
four-state reset check.

Open: the top's clock tree, routing, GDS and sign-off; the top's outline is
1.54:1 against the 1.6:1 asked for; flat timing across the hierarchy; the
partition's whole sign-off on the final configuration; RTL freeze.

## Using it

The test command, which CI runs, is

    make ci

It regenerates the vectors and fails on any difference, runs the sign-off
command's lock, design, bench and mutant checks at both levels, synthesizes
and places both levels, proves the placed partition equal to its RTL, runs
the early sign-off on both placed levels and holds both to the floorplan and
scan targets. Other targets:

| target | what it does |
|---|---|
| `make cases` | vectors from the reference models |
| `make model` | the Murphi models (needs Debian's rumur; outside CI) |
| `make sim-part`, `make sim-top` | the benches in the simulator |
| `make place-part`, `make place-top` | synthesis and layout through placement |
| `make views-part` | partition clock tree, routing, finish and hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff-part` | the whole sign-off of the partition |
| `make checks` | scan shift simulation, four-state check and targets at both levels |

Builds go to `build/`, which can be a link to a cache folder; nothing in it is
committed, and one command rebuilds every result from the checkout.

## Tools

The sign-off command `signoff` is required: only its SIGNOFF PASS signs a
level off. Synthesis, placement and routing, simulation and equivalence use
the tools listed, with their versions and the step each runs, in
`tools/README.rst`. Open tools (OpenROAD, Verilator, KLayout, Yosys) draw the
pictures, merge the GDS and run what the sign-off command runs. The kit is
ASAP7 as installed with the flow scripts' platform.
