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

![Routed top, run 017](doc/images/idg_top_routed.png)

The design is described in `doc/`: the specification (plan, floorplan,
clocking, derivations), the interface (ports, packets, numerics, ordering and
reset rules, enough to verify from), the design review table, the Murphi
checks of the ordering rules, and the project's own verification checks.
Run records are in `runs/`.

## Status

The RTL of both levels is complete at full size, with FFT_W = 20, and frozen
(below). Both benches pass against the reference model, and the mutant check
passes at both levels. Both levels are placed, routed and streamed to GDS,
and both have been through the whole sign-off in both modes at every corner.
The partition gives **SIGNOFF PASS** on the specification's outline (run 016,
commit 2a824bd, with its hand-off views; run again on this GDS at commit
72b4e1f with the same figures). The top gives **SIGNOFF PASS** (run 017,
29 checks passed, commit 72b4e1f), with its own hand-off views
(`make views-top`). Run 016's top had failed static IR drop on VDD (2.05%
against 2.0%); run 017 puts an M8 supply pair under the partitions' south
edge, where the grid had lost one, and reads 1.26%. Run 019 rebuilt both levels from an
empty build folder, equal byte for byte to those layouts, and both pass the
sign-off command under its release bars (`make release`; SIGNOFF PASS with
`--release`, 29 checks for the partition and 30 for the top, commit
d2a48cd). Our own checks and flat timing pass at both levels except the
top's outline, which misses the specification's die size and aspect, and
the `clk_core` skew over every register and macro clock pin (190.9 ps
against 100 ps, run 019), where the banks are clocked ahead of the
registers; both stand in `signoff/pending` with their figures and causes.

## RTL freeze

The RTL is frozen at commit ff17898 (the last change to `rtl/` and
`designs/`, an assertion guard that leaves the netlist unchanged). Later RTL
changes need a reason from a report, a review or a failing test. The
outlines declared at the freeze were 123.12 x 119.34 um for the partition
and 533.088 x 349.650 um for the top. From run 015 the partition's die is
the specification's outline, with no ring, and the top shrank with it; no
RTL changed. The outlines now are:

| level | die | area | core |
|---|---|---|---|
| `idg_part` | 120.096 x 117.180 um | 14,073 um2 | 120.096 x 116.640 um (14,008 um2) |
| `idg_top` | 520.992 x 347.490 um | 181,039 um2 | 177,310 um2, four partitions, 16 banks |

The benches reach 99.8% of lines and 98.5% of branches at the partition and
98.4% and 95.7% at the top (the sign-off's coverage check, run 011).

## Targets and results

Figures come from the run record named in the last column (`runs/`) or from
the bench run named there, on the commit that the record names. Paths and
power that touch the SRAMs rest on their typical-only timing views and are
estimates. The partition's figures are from run 016 (built and signed off
at commit 2a824bd), the top's from run 017 (built and signed off at commit
72b4e1f, with flat timing and our target checks on that build), unless the
column says otherwise.

| target | limit | idg_part | idg_top | status | source |
|---|---|---|---|---|---|
| clk_core setup (SS, 5% OCV, 30 ps) | >= 0 | +22.5 ps | +18.8 ps | met | runs 016, 017 |
| hold (all corners, 8 ps) | >= 0 | +9.7 ps | +7.9 ps (FF) | met | runs 016, 017 |
| scan shift at 100 MHz, setup | >= 0 | met | +237.9 ps (SS) | met | run 017 |
| clk_core insertion, port to every sink, flat (with derates) | <= 595 ps | 178.8 to 223.5 ps alone (run 015) | 338.1 to 529.0 ps | met | run 017 |
| clk_core skew, flat, over registers | <= 100 ps | 44.7 ps alone (run 015) | 66.2 ps | met | run 017 |
| clk_core skew, flat, over every register and macro pin | <= 100 ps | 44.7 ps alone (run 015) | 190.9 ps (banks from 337.9 ps, registers 462.8 to 529.0 ps) | top open | run 019 |
| clock slew at register pins (TT) | <= 60 ps | 57.2 ps | 38.0 ps | met | runs 016, 017 |
| data slew (all corners) | <= 320 ps | met | 290.2 ps (SS) | met | run 017 |
| starting utilization | 53% | 53.9% | n/a | met | run 016 |
| routing layers | M1-M6 / M1-M7 | M1-M6 | M1-M7 | met | runs 016, 017 |
| channels between partitions | <= 12 um | n/a | 11.95 um | met | run 017 |
| outline near 1.6:1 | 120.0 x 117.2 / 516 x 322 um | 120.1 x 117.2 um | 521.0 x 347.5 um, 1.499:1 | partition met, top open | runs 016, 017 |
| SLVT share of instances | <= 28% | 7.2% | 23.8% | met | runs 016, 017 |
| hold buffers | < 10% of cell area | 5.1% | 9.3% | met | runs 016, 017 |
| static IR drop | 1.0% / 2.0% | 0.63% | 1.26% VDD, 1.06% VSS | met | runs 016, 017 |
| DRC (deck) and LVS | clean beyond stock blocks | clean | clean | met | runs 016, 017 |
| subgrid cycles (partition) | <= 8,192 | 8,192 | | met | bench workload |
| subgrid interval (block) | <= 2,048 | | 1,970 | met | bench workload |
| cells | estimates 26,000 / 17,000 | 21,124 synthesized, 25,903 routed | 38,061 synthesized, 99,788 routed | reported as is | runs 016, 017 |
| sign-off | SIGNOFF PASS | PASS | PASS | met | runs 016, 017 |
| sign-off, release bars | SIGNOFF PASS with `--release` | PASS | PASS | met | run 019 |

## Closed and open

Closed: specification, interface and review table (every finding R1 to R12
and S1 to S6 has a passing run); RTL at full size, frozen; the reference
models, both benches and the Murphi models; line and branch coverage over
90% at both levels; the approved cell list and its report; constraints for
both modes at both levels; scan at both levels (148 chains, our shift
simulation passes through all); the four-state reset check at both levels;
the partition, signed off with its hand-off views; the top routed to GDS and
through the whole sign-off with a recorded run; the crossing list; hold
buffers, SLVT share, channels and pin sides at both levels.

Also closed, from run 014: the top's whole sign-off (SIGNOFF PASS), flat
timing across the hierarchy in both modes at both corners, the flat
`clk_core` insertion and register skew, the clock and data slew limits.
From runs 015 and 016: the partition's outline (120.096 x 117.180 um, no
ring, supply pins on M6 alone), both sign-offs again on it, flat timing on run 015's sign-off folders (shift hold
at FF now +5.8 ps), and the top's hand-off views (LEF, Liberty and SPEF per
corner, netlist, SDC of both modes). From run 017: the top's static IR drop
(1.26% on VDD, against 2.05% in run 016), its sign-off, flat timing and
target checks again on that layout. From run 019: both levels rebuilt from an empty
folder to the same layouts, and signed off under the release bars.
The clock trunk report (`make clock-top`) read run 019's routed top: the
`clk_core` tree has the planned trunk, four buffers and 430.6 um of wire
from the southwest pin, 97.9% of it on M6 and M7, ending 8.3 um (x) and
9.4 um (y) from the die centre, and every partition pin six buffers from
the port; its branches are the tree builder's, not a drawn H.

Open, with its figure and cause in `signoff/pending`: the top's outline,
520.99 x 347.49 um at 1.499:1, whose height the spine's buses hold (runs 004
and 015); and the `clk_core` skew counted over every register and macro
clock pin, as the specification states the limit, 190.9 ps against 100 ps
on run 019's layout, because the banks are clocked ahead of the registers
on purpose. Our flat timing counted registers alone until it was given this
row (66.2 ps). A trial with the banks 15 ps ahead and a trim step (run 020)
read 105.1 ps and 10.05% hold buffers, over both limits, and was not
adopted; a second version, which trims again on extracted wires, is on the
branch `bank-lead` and has not been run. Weaknesses that no check covers are listed in *Gianyar-IDG checks
outside sign-off*, section Known weaknesses; among them, the banks are
clocked about 145 ps ahead of the clock's mean arrival (run 017), nearly
twice the planned lead, and only the routed slew ECO bounds the wire of a bank's clock buffer
pair.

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
| `make views-top` | the top's hand-off views (LEF, Liberty per corner, netlist, SPEF per corner, SDC of both modes) beside its GDS |
| `make signoff-part`, `make signoff-top` | the whole sign-off of one level |
| `make signoff` | every level to GDS, both whole sign-offs, the top's clock reports, then our own checks and flat timing |
| `make release` | the same with the sign-off command's release bars; start it on an empty build folder |
| `make flat-timing` | flat timing and clock insertion across the hierarchy |
| `make clock-top` | the top's flat clock latency and skew, and the clock trunk report (trunk, branches to the partition pins, wire by layer) |
| `make checks` | scan shift simulation, four-state check and targets at both levels |
| `make handoff` | one folder a level under `build/handoff/` with the views that chip integration takes, stand-alone SDC of both modes, the cell-list report and a manifest |
| `make handoff-check` | the hand-off folders read into fresh timer sessions, each level, mode and corner, with nothing read from outside them but the kit's Liberty |
| `make handoff-pins` | the top's abstract and timing views against the planned pin sides, layers and supply |

Builds go to `build/`, which can be a link to a cache folder; nothing in it is
committed, and one command rebuilds every result from the checkout.

## Tools

The sign-off command `signoff` is required: only its SIGNOFF PASS signs a
level off. Synthesis, placement and routing, simulation and equivalence use
the tools listed, with their versions and the step each runs, in
`tools/README.rst`. Open tools (OpenROAD, Verilator, KLayout, Yosys) draw the
pictures, merge the GDS and run what the sign-off command runs. The kit is
ASAP7 as installed with the flow scripts' platform.
