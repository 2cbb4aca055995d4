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

The routed top of run 031, with the four partitions along the north edge and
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
the commit given there. Run 031 built both levels from a clean clone into
an empty build folder at commit 5cfa44c, ran the ECO stage and the stages
after it again at commit 594e46b (whose other build inputs are the same),
signed both levels off and recorded the figures in `runs/signoff.csv`; its partition is the
same, byte for byte, as in runs 024, 026 and 028. Paths and power that touch
the SRAMs rest on their typical-only timing views and are estimates. Clock
insertion and skew are flat, from the port to every sink with the
partitions' insides included, at SS with derates unless FF is named.

| target | limit | idg_part | idg_top | status | run, commit |
|---|---|---|---|---|---|
| `clk_core` setup (SS, 5% OCV, 30 ps) | >= 0 | +14.1 ps | +16.2 ps | met | 031, 594e46b |
| hold (SS and FF, 8 ps) | >= 0 | +9.8 ps | +8.9 ps (FF, shift mode) | met | 031, 594e46b |
| scan shift at 100 MHz, setup and hold | >= 0 | met | met | met | 031, 594e46b |
| `clk_core` insertion | <= 595 ps | 178.8 to 223.5 ps alone | 462.9 to 537.5 ps (FF 296.8 to 362.1 ps) | met | 015, 73e1504 (partition); 031, 594e46b (top) |
| `clk_core` skew over registers | <= 100 ps | 44.7 ps alone | 68.7 ps | met | 015, 73e1504 (partition); 031, 594e46b (top) |
| `clk_core` skew over every register and macro pin | <= 100 ps | | 74.6 ps (FF 65.3 ps) | met | 031, 594e46b |
| `clk_noc` insertion | reported | | 234.8 to 260.9 ps (FF 142.3 to 168.6 ps) | reported | 031, 594e46b |
| `clk_noc` skew | <= 100 ps | | 26.1 ps (FF 26.3 ps) | met | 031, 594e46b |
| clock slew at register pins (TT) | <= 60 ps | 31.2 ps | 40.7 ps | met | 031, 594e46b |
| data slew (SS) | <= 320 ps | 252.9 ps | 291.0 ps | met | 031, 594e46b |
| static IR drop, VDD and VSS | 1.0% / 2.0% | 0.48%, 0.96% | 1.38%, 1.09% | met | 031, 594e46b |
| outline | 120.00 x 117.18 um / 1.60:1 +/- 0.03 within 181,100 um2 | 120.10 x 117.18 um | 536.11 x 336.96 um at 1.591:1, 180,648 um2 | met | 016, 2a824bd; 031, 594e46b |
| pins: sides, order and pitch | the specification's pin tables | stream pins at 0.288 um | south row at 0.480 um in planned order, north at 0.288 um | met (top checked by `make handoff-pins`) | 031, 594e46b |
| starting utilization | 53% | 53.9% | | met | 015, 73e1504 |
| channels between partitions | <= 12 um | | 11.95 um | met | 031, 594e46b |
| routing layers | M1-M6 / M1-M7 | M1-M6 | M1-M7, M8 and M9 power only | met | 031, 594e46b |
| SLVT share of instances | <= 28% | 12.3% | 24.9% | met | 031, 594e46b |
| hold buffers | < 10% of cell area | 5.23% | 8.27% | met | 031, 594e46b |
| DRC (deck) and LVS | no class beyond a stock block's | clean | clean | met | 031, 594e46b |
| line and branch coverage | 90% | 99.8%, 98.5% | 98.4%, 95.9% | met | 031, 594e46b |
| mutants killed | 85%, control mutants 70% | 29 of 30, control 20 of 20 | 29 of 30, control 20 of 20 | met | 031, 594e46b |
| subgrid cycles (partition bench) | <= 8,192 | 8,192 | | met | 031, 594e46b |
| subgrid interval in steady state (top bench, overlapping and unaligned offsets) | <= 2,048 | | 2,048 | met | 031, 594e46b |
| TILE words per core cycle with LOAD | >= 0.759 | | 0.843 | met | 031, 594e46b |
| cells | 26,000 / 17,000 planned | 21,124 synthesized, 26,017 routed | 42,557 synthesized, 106,280 routed | reported as is | 031, 594e46b |
| sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | met | 031, 594e46b |
| sign-off under the release bars | SIGNOFF PASS with `--release` | not run on run 031's build | not run on run 031's build | open (release 1.3's layout passed, run 028) | 028, 6d6fc01 |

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
notes state the ranges, reset overlaps and STATUS rules.

The top with these mends is laid out and signed off (run 031). Four changes
got it there, each in a commit of its own: the acceptance path starts at
registers (the sweep's bank check a cycle ahead, the lane's data picked by
the arbitration, 204 fewer link registers; commit 68f3109, the RTL's last
change), synthesis builds the top 6% under the period with wire priced
(ec6919d), the global route leaves room where the bank channels meet the
spine (5cfa44c), and the ECO stage's last slew repair sizes logic drivers as
well as buffers (594e46b). Built from a clean clone into an empty folder,
with the ECO stage and those after it run at 594e46b, the layout gives
SIGNOFF PASS at both levels, and the same run recorded `runs/signoff.csv`. The pending list is empty. Run 031's record lists the
fifteen tries and what each showed.

On the same build the hand-off pack's load test and pin check pass (`make
handoff-check handoff-pins`). Not done for this layout: a whole run under
the release bars (`make release`). Release 1.3 (run 028, commit
c2dd68e) is the earlier signed-off layout, of the RTL before the mends;
releases 1.2 (run 027), 1.1 (run 025) and 1.0 (run 023) came before it.

Thin margins: the partition's VSS drop is 0.96% against its 1.0% share (a
trial with longer M5 straps, run 028, lowered VSS and raised VDD), and the
top's layout rests on one placement draw: small changes to its RTL,
synthesis or placement moved setup at the end of global route between +3 ps
and -389 ps in run 031. Weak points that no check covers are listed in
*Gianyar-IDG checks outside sign-off*, section Known weaknesses.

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
