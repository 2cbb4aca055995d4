# Gianyar-IDG

Gianyar-IDG is the image-domain-gridding back end of a radio-imaging ASIC. It
takes 32 x 32 pixel subgrids in four polarizations from four gridder streams,
gives each a tapered 2-D 32-point FFT in one of four hardened partitions
(`idg_part`, placed four times), and adds the results with saturation into a
64 x 64 uv grid tile held in sixteen SRAM banks at the top (`idg_top`). The
top also orders overlapping subgrids and moves tiles in and out over a
256-bit port on its own clock. It is built on ASAP7 with the fab's restricted
cell list, with `clk_core` at 1,067 MHz and `clk_noc` at 900 MHz, in a
functional and a scan shift mode.

![Routed top with its four partitions](doc/images/idg_top_small.png)

The routed top of run 028 (release 1.3), with the four partitions along the north edge and
the sixteen banks in two rows below them. `make picture-small` scales this
copy from the full picture.

The design is described in `doc/`: *Gianyar-IDG specification* (the plan,
floorplan, clocking and the derivation of the main sizes and margins),
*Gianyar-IDG interface* (everything seen at the ports, enough to verify
from), *Gianyar-IDG integration notes* (views, pins, clocks, budgets, resets,
scan and power for the chip), *Gianyar-IDG design review*, *Ordering unit
model check* and *Gianyar-IDG checks outside sign-off*. Run records are in
`runs/`.

## Targets and results

Each figure comes from the run named in the last column, built or checked at
the commit given there. The layout figures are those of release 1.3, whose
top has the RTL from before the mends of run 030 (see Closed and open): at
this commit the partition is signed off again and the top is not laid out
to sign-off. Run 028 (release 1.3) built both levels from a
clean clone of commit 6d6fc01 into an empty build folder and signed both off
under the release bars, and run 029 recorded the same build; its partition
is the same, byte for byte, as runs 024 and 026, and its top is run 026's
with the routed repair's setup margin at 25 ps in place of 10 ps. Paths and power that
touch the SRAMs rest on their typical-only timing views and are estimates. Clock insertion and skew
are flat, from the port to every sink with the partitions' insides
included, at SS with derates unless FF is named.

| target | limit | idg_part | idg_top | status | run, commit |
|---|---|---|---|---|---|
| `clk_core` setup (SS, 5% OCV, 30 ps) | >= 0 | +14.1 ps | +27.0 ps | met | 028, 6d6fc01 |
| hold (SS and FF, 8 ps) | >= 0 | +9.8 ps | +8.5 ps (FF, a scan link) | met | 028, 6d6fc01 |
| scan shift at 100 MHz, setup and hold | >= 0 | met | met | met | 028, 6d6fc01 |
| `clk_core` insertion | <= 595 ps | 178.8 to 223.5 ps alone | 478.9 to 554.1 ps (FF 310.0 to 360.5 ps) | met | 015, 73e1504 (partition); 028, 6d6fc01 (top) |
| `clk_core` skew over registers | <= 100 ps | 44.7 ps alone | 56.1 ps | met | 015, 73e1504 (partition); 028, 6d6fc01 (top) |
| `clk_core` skew over every register and macro pin | <= 100 ps | | 75.1 ps (FF 50.6 ps) | met | 028, 6d6fc01 |
| `clk_noc` insertion | reported | | 222.4 to 235.2 ps (FF 131.9 to 151.3 ps) | reported | 028, 6d6fc01 |
| `clk_noc` skew | <= 100 ps | | 12.8 ps (FF 19.5 ps) | met | 028, 6d6fc01 |
| clock slew at register pins (TT) | <= 60 ps | 31.2 ps | 34.2 ps | met | 028, 6d6fc01 |
| data slew (SS) | <= 320 ps | 252.9 ps | 270.2 ps | met | 028, 6d6fc01 |
| static IR drop, VDD and VSS | 1.0% / 2.0% | 0.48%, 0.96% | 1.11%, 1.08% | met | 028, 6d6fc01 |
| outline | 120.00 x 117.18 um / 1.60:1 +/- 0.03 within 181,100 um2 | 120.10 x 117.18 um | 536.11 x 336.96 um at 1.591:1, 180,648 um2 | met | 016, 2a824bd; 028, 6d6fc01 |
| pins: sides, order and pitch | the specification's pin tables | stream pins at 0.288 um | south row at 0.480 um in planned order, north at 0.288 um | met (top checked by `make handoff-pins`) | 028, 6d6fc01 |
| starting utilization | 53% | 53.9% | | met | 015, 73e1504 |
| channels between partitions | <= 12 um | | 11.95 um | met | 028, 6d6fc01 |
| routing layers | M1-M6 / M1-M7 | M1-M6 | M1-M7, M8 and M9 power only | met | 028, 6d6fc01 |
| SLVT share of instances | <= 28% | 12.3% | 24.0% | met | 028, 6d6fc01 |
| hold buffers | < 10% of cell area | 5.23% | 6.79% | met | 028, 6d6fc01 |
| DRC (deck) and LVS | no class beyond a stock block's | clean | clean | met | 028, 6d6fc01 |
| line and branch coverage | 90% | 99.8%, 98.5% | 98.4%, 95.7% | met | 028, 6d6fc01 |
| mutants killed | 85%, control mutants 70% | 29 of 30, control 20 of 20 | 29 of 30, control 20 of 20 | met | 028, 6d6fc01 |
| subgrid cycles (partition bench) | <= 8,192 | 8,192 | | met | 016, 2a824bd |
| subgrid interval in steady state (top bench, overlapping and unaligned offsets) | <= 2,048 | | 2,048 | met | 030, ca82f52 |
| TILE words per core cycle with LOAD | >= 0.759 | | 0.843 | met | 017, 72b4e1f |
| cells | 26,000 / 17,000 planned | 21,124 synthesized, 26,017 routed | 38,061 synthesized, 96,806 routed | reported as is | 028, 6d6fc01 |
| sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | met | 029, 6d6fc01 |
| sign-off of this commit's RTL | SIGNOFF PASS | PASS, 29 checks | not laid out to sign-off: best -64.25 ps at global route, or routed clean at -131.6 ps | open (`signoff/pending`) | 030, ca82f52 |
| sign-off under the release bars | SIGNOFF PASS with `--release` | PASS, 29 checks | PASS, 30 checks | met | 028, 6d6fc01 |

## Closed and open

Four faults in the top's RTL were mended after release 1.3 (run 030): the
ordering unit read a table entry's registered terms in the cycle after the
entry was entered, took a range whose last lies behind its first as holding
every sequence, and served a receive queue at most every other cycle, so
that the block accepted a subgrid every 2,065 cycles at unaligned offsets;
and a release of both resets together could send a STATUS. Each has a top
bench run that fails on the RTL of release 1.3 and passes now (`order_entry`,
`range_behind`, `reset_skew`, `rate`, and `workload`, which measures the
subgrid interval in steady state). The bench, its mutants and coverage pass
under the sign-off command, both Murphi models pass, and the block accepts a
subgrid every 2,048 cycles in steady state. The interface and integration
notes state the ranges, reset overlaps and STATUS rules. The RTL changed
last in commit ca82f52.

Open: the top with these mends is not laid out to sign-off. Ten tries of
the RTL's form and the floorplan, and three of the flow's placement and
routing settings (run 030),
either left detailed-route violations or missed setup by about 125 ps on
the routed wires. The limit is the acceptance path from the sweep's bank
check through the four grants to the select of the heads' data into the
lane, which release 1.3's placement met with the same RTL there; taking the
data a cycle later removes the path but crowded the global route in every
form tried. `signoff/pending` holds this row. The partition, whose RTL did
not change, was rebuilt and signed off again (SIGNOFF PASS, setup +14.1 ps,
hold +9.8 ps).

Release 1.3 (tag `v1.3`) is the signed-off layout to take, of the RTL before
the mends: a clean clone of commit 6d6fc01, built into an empty folder,
gives SIGNOFF PASS at both levels under the release bars (run 028), flat
timing, our own checks and targets, and the hand-off load test and pin check
pass, and the record run on the same build (run 029) wrote
`runs/signoff.csv`. Its top's outline is 536.11 x 336.96 um at 1.591:1
inside the die-area goal. Release 1.2 (tag `v1.2`, run 027) is run 026's
layout, release 1.1 (tag `v1.1`, run 025) run 024's at 520.99 x 347.49 um,
and release 1.0 (tag `v1.0`, run 023) run 022's.

Thin margins in release 1.3: the partition's VSS drop is 0.96% against its
1.0% share (a trial with longer M5 straps, run 028, lowered VSS and raised
VDD), and the top's hold is +8.5 ps at FF. Weak points that no check covers
are listed in *Gianyar-IDG checks outside sign-off*, section Known
weaknesses.

## Building and testing

The test command, which CI runs, is

    make ci

It regenerates the vectors and fails on any difference, runs the sign-off
command's lock, design, bench, mutant and coverage checks at both levels and
the top's register checks after reset, synthesizes
and places both levels, proves the placed partition equal to its RTL, runs
the early sign-off on both placed levels and holds both to the floorplan and
scan targets. Other targets:

| target | what it does |
|---|---|
| `make cases` | vectors from the reference models |
| `make model` | the Murphi models (needs Debian's rumur, outside CI) |
| `make sim-part`, `make sim-top` | the benches in the simulator |
| `make place-part`, `make place-top` | synthesis and layout through placement |
| `make views-part`, `make views-top` | each level routed, with its GDS and hand-off views |
| `make signoff-part`, `make signoff-top` | the whole sign-off of one level |
| `make signoff` | every level to GDS, both whole sign-offs, the top's clock reports, our own checks and flat timing |
| `make release` | the same under the sign-off command's release bars, started on an empty build folder |
| `make flat-timing` | flat timing and clock insertion across the hierarchy |
| `make clock-top` | the top's flat clock latency and skew, and the clock trunk report |
| `make checks` | scan shift simulation, four-state check and targets at both levels |
| `make picture-small` | the small picture above, from the full one |
| `make handoff` | one folder a level under `build/handoff/` with the views that chip integration takes, stand-alone SDC of both modes, the cell-list report and a manifest |
| `make handoff-check` | the timing views' corner order (every clock-to-output arc rising from fast to slow), then the hand-off folders read into fresh timer sessions, each level, mode and corner, with nothing read from outside them but the kit's Liberty, failing any endpoint whose register sees no rising clock edge |
| `make handoff-pins` | the top's abstract and timing views against the planned pin sides, layers and supply |

Builds go to `build/`, which can be a link to a cache folder. Nothing in it
is committed, and one command rebuilds every result from the checkout.

## Tools

The sign-off command `signoff` is required, and only its SIGNOFF PASS signs a
level off. Synthesis, layout, simulation and the equivalence check use the
team's tools, which `tools/` holds with their versions and the step each
runs. Open tools do the rest. OpenROAD draws the layout pictures and runs
the floorplan check, KLayout merges the GDS and scales the small picture,
and the sign-off command runs its own open tools. The kit is ASAP7 as
installed with the flow scripts' platform.
