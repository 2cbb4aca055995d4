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
benches pass against the reference model, and the mutant check passes at
both levels. Both levels are placed, routed and streamed to GDS. The
partition's whole sign-off gives **SIGNOFF PASS** (run 007). The top's first
whole sign-off fails (run 008), so the block is **not signed off**. The RTL
is not frozen yet.

## Targets and results

Figures come from the run record named in the last column (``runs/``) or
from the bench run named there, on the commit that the record names. Paths
and power that touch the SRAMs rest on their typical-only timing views and
are estimates.

| target | limit | idg_part | idg_top | status | source |
|---|---|---|---|---|---|
| clk_core setup (SS, 5% OCV, 30 ps) | >= 0 | +30.6 ps | -6.0 ps (second layout) | partition met, top open | runs 007, 008 |
| hold (FF, 8 ps) | >= 0 | +10.3 ps | -13.6 ps on the stream inputs | partition met, top open | runs 007, 008 |
| scan shift at 100 MHz, setup | >= 0 | +5.5 ns | +163 ps | met | runs 006, 008 |
| clk_core insertion, port to every sink, flat | <= 595 ps | 176 ps mean inside | 443 to 551 ps | met | runs 006, 008 |
| clk_core skew, flat | <= 100 ps | 17.5 ps | 107.7 ps | top open | runs 006, 008 |
| starting utilization | 53% | 53.0% | n/a | met | run 001 |
| routing layers | M1-M6 / M1-M7 | M1-M6 | M1-M7 | met | runs 007, 008 |
| channels between partitions | <= 12 um | n/a | 12.0 um | met | run 004 |
| outline near 1.6:1 | 1.6:1 | 123.1 x 119.3 um | 533.1 x 345.3 um, 1.54:1 | top open | run 004 |
| SLVT share of instances | <= 28% | 6.8% | 23.0% | met | runs 006, 008 |
| hold buffers | < 10% of cell area | 3.7% | 9.0% | met | runs 006, 008 |
| static IR drop | 1.0% / 2.0% | 0.61% | 2.69% VDD, 2.79% VSS | top open | runs 007, 008 |
| subgrid cycles (partition) | <= 8,192 | 8,192 | | met | bench workload |
| subgrid interval (block) | <= 2,048 | | 1,970 | met | bench workload |
| cells | estimates 26,000 / 17,000 | 21,141 synthesized, 25,137 routed | 38,083 synthesized, 104,123 routed | reported as is | runs 000, 007, 008 |
| sign-off | SIGNOFF PASS | PASS | FAIL | top open | runs 007, 008 |

## Closed and open

Closed: specification, interface and review table (every finding R1 to R12
and S1 to S6 has a passing run); RTL at full size; the reference models,
both benches and the Murphi models; the approved cell list and its report;
constraints for both modes at both levels; scan at both levels (148 chains,
our shift simulation passes through all); the partition, signed off with
its hand-off views; the top routed to GDS; flat timing and clock insertion.

Open, each with its figure in ``signoff/pending``: at the top, hold on the
subgrid stream inputs, setup, stream ports without a top buffer, the deck's
V6 and metal-width markers, IR drop, the crossing list, gatesim from all
ones (the partition's transpose-buffer assertion fires before the
partition's reset register has been reset), the first recorded run, the
flat skew, the planned clock trunk and H-tree (the tree builder's own tree
stands in), and the top's outline of 1.54:1. The RTL freeze follows these.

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
| `make signoff-part`, `make signoff-top` | the whole sign-off of one level |
| `make signoff` | every level to GDS, both whole sign-offs, then our own checks and flat timing |
| `make flat-timing` | flat timing and clock insertion across the hierarchy |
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
