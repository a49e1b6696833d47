# Mauke-FR

Mauke-FR is the fine-raster quad coverage array of a desktop GPU raster
engine. It takes one triangle and one 16x16-pixel tile per transfer from the
coarse stage, tests up to eight sample positions in every pixel against the
three edge functions, and delivers up to four covered 2x2 quads per cycle to
shader launch. It is built in ASAP7 at 1.125 GHz (888.8 ps at SS, 0.63 V,
100 C) as a top level (`mauke_fr`) and 16 placed instances of one
logic-only tile (`mauke_tile`) in a 4x4 grid.

![Routed tile](doc/images/mauke_tile_routed.png)

The picture shows the routed tile (run T08), metal layers M1 to M6. The
routed revised top (run F05, P33 routed) is in
`doc/images/mauke_fr_routed.png`, drawn by `flow/common/gds_image.py`
from its GDS. The congestion map of the revised top's global route stage
at its 60.48 um strip (run P33, the stage's last route without overflow)
is in
`doc/images/mauke_fr_route_congestion.png`, drawn by
`flow/common/congestion_image.py`; the placed tile is in
`doc/images/mauke_tile_place.png`.

**Status: the tile is signed off (SIGNOFF PASS, runs T08, T10, T11, RL03,
RL04, T16, and T17 and T18 with the 0 ps minimum input delay on `rst_n`,
`stall` and `scan_in` that the specification's tile port budgets give);
the top is not.** The top's compaction buffer now admits a block into
only the groups that hold its survivors (review R25), and the flow times
and repairs `shift` beside `func` and balances the AXI registers for the
clock mux's `clk` input (`runs/p33-light-stream-and-shift-clock.rst`).
The layout of both (run P33, commit `9eec0d7`) was routed (R09), changed
(E05) and finished and signed off (F05), record
`runs/r09-p33-route-and-clock-cells.rst`. The top's sign-off gives
SIGNOFF FAIL with 20 checks passing: every hold item passes in both modes
at every corner, but setup is -100.7 ps at SS (the front end's
`feed_base` and the collector's `block_survive`), the final netlist's
gate simulation fails with one drawn initial state, the static drop at VSS
is 2.687%, port skew is 56.9 ps, and the change stage left 759 router
violations (197 shorts, 71 traced in LVS). Flat timing's hold is +10.1 ps
at SS and -0.8 ps (func) and -2.5 ps (shift) at FF, and core_clk skew is
132.0 ps at SS, because the global route stage's setup repair swapped the
strip's clock buffers to SLVT. The flow now keeps clock buffers from
repair and balances on the stage's own route (G33, C22); no layout with
that has been routed.
The last
release run is RL04 (`runs/rl04-release-run.rst`, one call of
`make signoff` in the clone of RL01 to RL03, on commit `1283d5f`): both
levels to GDS, the sign-off of each and every own check. The top's
sign-off gives SIGNOFF OPEN with 22 checks passing; open are routing (694
router violations, 394 shorts, in the collector), DRC (28 markers on a
fifth of the die), LVS (28 traced shorts), slack (setup -98.6 ps at SS at
the collector's clock gate enable; hold -26.2 ps FF in func and -51.0 ps
FF in shift), clock slew at TT (60 pins), 1,042 pins over the slew limit,
and the die area goal (132,526 um² against 115,400 um²), each on
`signoff/pending`. Flat timing fails setup (-98.6 ps; top to row 0
-65.9 ps) and hold (-98.1 ps SS in shift), and the die-wide core_clk skew
is 145.0 ps at SS in func (RL04) and 166.0 ps at SS and 121.5 ps at FF in
shift (RL03); both scan shifts, the four-state reset and the drop sum pass.

The locked limits now hold the die to the outline that the
specification's 52% starting utilization gives (a 32.40 um strip). The
shared launch set cannot reach it: its 1,589-track cut set the strip at
75.60 um, and at 32.40 um its trial route overflowed 470,171 times (run
O01). The top's RTL freeze was reopened for a column feed and column
launch (specification, section 2.2: each column forms its own launch
registers, stage registers and bases from a 675-bit feed under its row 0
tile) and for survive flags registered ahead of the skid's clock gate
enable (section 3.2), reviewed as R14 to R20 of `doc/design_review.rst`.
The top bench, coverage (100%) and every drawn mutant pass on it. It
costs 25.9% more cells (7,146.6 um² synthesized), and at the outline the
strip was 73.6% full after placement and overflowed 224,730 times (O02).
With each column's mask alignment chain under its pins, the trial route
left 408 overflows at 47.52 um (O07) and 8 at 51.84 um (O09)
(`runs/o01-outline-attempts.rst`). The tree and global route stages at
47.52 and 51.84 um (runs G19 and G20,
`runs/g19-revised-top-tree-and-route.rst`) left 81,522 and 63,828
overflows in the stage's first route, nearly all at the front end and
column 0, which the tree's delay buffers, gate copies and hold buffers
(9,625 and 10,039) crowd. The tree stage now balances each column tap
and the strip tap with a tree of their own, threads the scan chains in
order of clock arrival and repairs on a global route's parasitics, and
the placement density is 0.72 (runs C18 to C21 and P14,
`runs/c18-tree-hold-at-cause.rst`): the tree stage's hold buffers fell
to 1,974 and the stage's first global route to 1,569 overflows, still at
the west end, where the first 80 um of the strip stand at 66 to 79% of
cell area. With global route parasitics on P14's tree the column feed
then missed setup on 2,379 endpoints, by up to 405.8 ps, because its
wire to columns 1 to 3 shared a cycle with an adder. The feed was
retimed so that it leaves and enters registers only (review R21); the
ports' cycle behaviour is unchanged, as `tb/run_compare.sh` shows against
the RTL before it. With the retimed feed the tree and global route
stages now repair on the global route's parasitics kept as SPEF (minutes
where the repair on the route itself took hours, P19 to P21), and the
flow puts ABC's buffer chains in parallel before placement (placed WNS
-32.1 ps against -43.7 ps, P24). At 51.84 um the stage's first route
overflowed 5,251 and 7,410 times beside column 0's band, which the feed
to columns 1 to 3 crosses (P21, P22); at 56.16 um 26 overflows were left
after the stage (P26), and at 60.48 um with 20 um column bands the global
route stage ended without overflow (run P27,
`runs/p21-feed-hold-and-strip.rst`), its setup repair at -86.0 ps on the
collector's clock gate enables. That is the strip of `main` now
(397.44 x 318.33 um, 126,517 um²). Timed on its stored global route in
func mode (probe G27b), P27 stood at -60.2 ps of setup at SS, led by the
skid gate's enables from `quad_ready`; the stage's own report, with
`scan_en` free, had read -647.6 ps on paths that no sign-off mode times,
and the stage reports now time setup in func mode. The skid's enable now
comes from registers only (specification section 3.2, reviews R22 to R24):
at the global route stage of that RTL (run P29) the skid class is gone,
and setup is -73.5 ps at SS over 234 endpoints, led by the front end's
`feed_base` registers, the buffer's own gate enables and its paths to
`quad_data` (`runs/r05-revised-top-route.rst`). P27's global route
database (the RTL before the skid change) was in detailed routing as run
R05 for over seven hours without ending: 1,424 violations after iteration
16, then 5,982 after iteration 17, 3,602 after 18 and 2,901 after 19, with late iterations of 27 to 80 minutes because the
remaining violations sit in a few regions. Most of R05's shorts were M3
signals against the strip's via stacks from the rails to the M7 straps,
which were as wide as the straps; the stacks are now two cuts wide (M3
pads of 0.106 um for 0.496 um). A probe route of P29's database with the
narrow stacks (R06) fell from 54,850 violations after iteration 0 to 305
after iteration 15, all but 15 of them in one 20 x 26 um corner of column
0's band that cells filled to 93%, 458 of them hold buffers on the
front end's links into column 0
(`runs/r06-route-grid-and-strip-clock.rst`). The strip's directly
clocked registers and the early `stall` register now take their clock
behind the strip tap's delay buffers, split by region (P30), and the
strip tap hangs on the H's west arm, so that the front end and column 0
share the H's wire-heavy clock path; hold repair may use the kit's hold
buffers; and `quad_ready` reaches the buffer's and packer's gate enables
through one select cell (review R22). At the global route stage of that
design (run P31) setup is -62.0 ps at SS, TNS -1,853.7 ps over 169
endpoints, led by the buffer's paths to `quad_data` (-62.0 ps, about
820 ps of logic) and the sample increments' complement (-33.5 ps); no
path from `quad_ready` or `stall` fails; the stage put in 51 hold
buffers (P29 654), and the corner that held R06's violations is 86% full
with 35 hold buffers. With the strip tap on the H's first buffer in place
of its west arm (run P32) the stage ends at
-44.0 ps, TNS -725.0 ps over 91 endpoints (`feed_base` -44.0 ps, the
buffer to `quad_data` -16.7 ps), hold -13.0 ps SS and -109.8 ps FF with
the inputs free, no overflow, and the die's registers within 92.9 ps of
each other at SS (probe, late derate). P31's detailed route (R07) ended
with 25 violations after 2 h 11 min and read -99.7 ps of setup at SS
on its extracted parasitics; its change stage (E04) put in 152 hold
buffers and resized 1,767 cells, after which the router read 1,282
violations, and P32's detailed route (R08) was ended by a session's end
after iteration 16. With admission by groups (review R25), the shift-mode
flow and the tile's 0 ps input minimums, P33 (the design of `main`) ends
its global route stage at -79.2 ps of setup, the buffer's paths 25 to
35 ps worse than P32's (`runs/p33-light-stream-and-shift-clock.rst`). P33 was
then routed, changed, finished and signed off by make (R09, E05, F05);
no release run of the revised top has been made.

The figures below come from
the runs recorded in `runs/`, made on the files of commits `c718b48`
(tile, T08), `66f24e0` (tile, T10; top, C07 and G03), `84d40b1` (top, C08
and probes H01 to H07), `7920857` (top, C11), `55e3329` and `46a4e99`
(top, G09 and R01; tile, T11 and T12), `f7b4e15` (top, C12), `2c1610e`
(top, R02), `48053b1` (top, P11 to G11), `071ea84` (tile, T13), `06c66fc`
(top, C14 and G12), `0052a7f` (tile, T14), `f286b4e` (tile, T15),
`b07f4ab` (top power grid check), `f92ab22` (top, P13, C16, C17 and G14),
`414e28b` (release run RL01), `37870e5` (top, R03), `6001574` (top, G16),
`37fc79f` (top, G17, G18 and R04, whose worktrees differed from it only
in comments of `config.tcl` and `regions.tcl` and in the stage's
overflow limit (2,500)), `abab16a` and `1c8b2e1` (release run RL02), `8e3a488` (release run
RL03, its sign-off and own checks; `signoff/pending` of the commit that
records it), `34ed055` (hand-off views HO01, on RL03's final databases), `5ac67dd` (top, E01, E02 and probes H08 to H12 on R04's
database in G18's worktree, with the change stage's script and settings
of that commit),
`26cb2ae` (top, D12 and its sign-off and own checks; the sign-off's `[[allow]]` and `[[inserted]]` entries and `signoff/pending` of
the commit that records it), `931e370` and `7f1dfb3` on branch `collector`
(top, P12), `f41c563` (top, P06 and S01 to S05), `24fd25a` (top, P08) and
`87a5cc4` (top, P10 and S08), `1283d5f` (release run RL04), `a63acef`
(top synthesis and placement with the retimed column feed), `8e3a488`
and `7e54ba8` (top, O01 and O07 to O09 and G19, with the strip height of
each run's record), `8a826f6` (the top bench at four lanes), `87ed480`
to `97e9cfc` (top, C18 to C21 and P14, each run's commit named in its
record), `7d51a99` (top, P16), and the trial branches `place-front-end`
(P15), `place-front-centre` (P17), `feed-flow` (P18) and `feed-flow-cones`
(P19), for run R05 and probes G27a and G27b the worktree of P27
(`ce50192`), for P28 the branch `p28-scan-false` (`9878140`) and for P29
the branch `skid-enable` (`76665cd`), and for runs P21 to P27 and probe H15 the branches `hold-spef`,
`hold-spef2`, `place-wide-front`, `place-synth-buffers`,
`place-chain-flat`, `place-front-centre2`, `strip-5616` and `strip-6048`
(`ce50192`, merged to `main` as `7b4c527`), whose commits the record
names, for P30 the branch `grid-stacks` (`5a0cce4`), for P31 and R07
the branch `ready-select` (`acb1224`, and `4158736` for R07's route
stage), for P32 and R08 the branch `strip-h` (`64d2108`, and `bca6848` for R08's
route stage), for probe R06 P29's database
with its stacks narrowed by a probe script, for T17 commit `5311394`, for
T18 and P33 commit `9eec0d7`, and for G31 and G32 one placement of
`5311394`'s RTL (P34) taken through the tree and global route stages by
the scripts of `5311394` (G31) and of `9eec0d7` (G32). Open items
are listed in `signoff/pending`.

## Targets and measured results

The table compares the specification's targets with the latest runs (see
`runs/README.rst` for each run). The routed top's figures (R09, E05, F05)
come from P33's database of commit `9eec0d7`, routed on `c5479eb` and
changed and finished on `1bac36e`.

| Item | Target | Measured | Run |
|---|---|---|---|
| Block rate, sparse blocks | 100% | 100 | top bench `+test=workload` |
| Quad rate, full blocks | 100% | 100 | top bench `+test=workload` |
| Mixed stream (1 full + 3 empty blocks) | 4 cycles a transfer | 4 | top bench `+test=workload` |
| Light stream (quads 0 to 4 of block 0, quad 0 of block 1) | 4 cycles a transfer | 4 at eight and four lanes (5 before review R25) | top bench `+test=workload`, `make bench-lanes4` |
| Block latency | at most 17 cycles | 12 as the bench counts it (11 by the specification) | top bench `+test=workload` |
| Two passes at four lanes (review R14) | every quad exact; a block per two cycles and 8 cycles a transfer at a sample count of 8 | 11 of 11 runs pass; block rate 50, mixed stream 8 cycles, latency 13 as counted (12 by the specification); 158 back-to-back transfers in `two_pass`, 53 and 65 of them moving samples 0 to 3 and 4 to 7 | `make bench-lanes4` |
| Tile placed WNS, SS func | -44 ps or better | -5.0 ps | T05, T08 |
| Top placed WNS, SS func | -44 ps or better | revised top at 60.48 um: -52.4 ps, TNS -362.4 ps (P27); at 56.16 um -22.0 ps, TNS -275.0 ps (P26); at 51.84 um -32.1 ps with ABC's chains in parallel (P24), -100.4 ps without (P19); shared launch set: -29.4 ps on the routed tile's views (P10) (P27 open) | P27, P26, P24, P19, P10 |
| Tile cells (synthesis) | plan 24,000 | 21,360 | T08 |
| Top cells (synthesis) | plan 16,000, size limit 48,000 | 47,347, 7,147.3 um² with admission by groups (P33); 47,384, 7,158.2 um² with the late select (P31); 47,334, 7,164.2 um² (retimed column feed; column launch before it 47,237, 7,167.6 um²; shared launch set 38,288, 5,676.0 um²) | synthesis of `a63acef` and of `4e48334`; P06 |
| Tile starting utilization | 52% | 52.35% | T05 |
| Top starting utilization | 52% | 21.79% of the 75.60 um strip (RL04); the revised top fills 52% of a 38.88 um strip at the start, 45.9% of the 51.84 um strip after placement repair (open) | check-die on RL04; O07 |
| Die area | at most 115,400 um² | 132,526 um² (RL04); 126,517 um² at the 60.48 um strip of the revised top, whose global route stage ends without overflow (open) | RL04; P27 |
| Top strip height | 45 to 70 um from the first global route; outline 32.40 um | 60.48 um, the revised top's global route stage without overflow (P27); 56.16 um left 26 (P26), 51.84 um 5,251 to 7,410 in the first route (P21, P22); 32.40 um overflowed 470,171 times with the shared launch set and 224,730 with the column launch (open) | O01, O02, P21, P22, P26, P27 |
| Top setup on global route, SS func | 0 ps | clock buffers kept from repair: -45.6 ps, TNS -1,283.0 ps on P33's tree (G33); with the balance routed by resistance too -65.5 ps, TNS -3,527.3 ps (C22); admission by groups and the shift-mode flow: -79.2 ps, TNS -1,954.2 ps, `feed_base` -79.2 ps, the buffer to `quad_data` -51.4 ps, `quad_ready` to the group gates -41.6 ps (P33); strip tap on the H's first buffer: -44.0 ps, TNS -725.0 ps, 91 endpoints, `feed_base` (P32); with the strip clock and late select changes: -62.0 ps, TNS -1,853.7 ps, 169 endpoints, the buffer's paths to `quad_data` (P31); with the skid enable from registers: -73.5 ps, TNS -4,894.2 ps, 234 endpoints on the stage's last route, the front end's `feed_base` (P29); before it -60.2 ps, 274 endpoints, the skid gate's enables (P27, probe G27b); shared launch set: -35.4 ps, TNS -431.0 ps (`scan_en` at 0, G18) (open) | G33, C22, P33, P29, G27b, G18 |
| Top global route overflow after repair | none (review R7) | revised top at 60.48 um: 0 after repair (P32, P31, P30); 5 first, 0 after repair (P29; P27 23 and 0); at 56.16 um 187 and 26 (P26); shared launch set at 75.60 um: 0 in both routes (G18) | P29, P27, P26, G18 |
| Top tree stage hold buffers | few, where the skew is made | 1,303 with the strip tap on the H's first buffer and 195 in the global route stage, 1,490 HB4 and 8 BUFx2 in the database (P32); 1,529 HB4 for 1,131 endpoints with the strip tap on the H's west arm, and 51 in the global route stage (P31); 1,074 with the skid enable from registers (P29), 1,002 on P27's placement (P28), 2,068 on the retimed feed (P27), mostly the feed into column 0 and the column stages, whose clock comes through wire where the front end's comes through cells (probe H15); 1,974 before the retiming (P14; G20: 10,039) | P29, P28, P27, H15, P14, G20 |
| Top setup, routed, sign-off SS func | 0 ps | -100.7 ps, the front end's `feed_base` and the collector's `block_survive`, 95 endpoints (P33 routed; the route stage read -129.2 ps where the global route stage read -79.2 ps); RL04 -98.6 ps (open) | F05, R09, RL04 |
| Top hold, routed, sign-off | 0 ps | every hold and output hold item passes in `func` and `shift` at SS, TT and FF (RL04: -51.0 ps FF shift) | F05 |
| Top router violations | none | 27 after P33's route, 787 after its change stage, 759 by sign-off's count (197 shorts, in the collector and column 0's band); RL04 694 (open) | R09, E05, F05 |
| Die flat timing | 0 ps | func setup -100.7 ps SS; hold +10.1 ps SS in both modes, -0.8 ps FF func and -2.5 ps FF shift; every neighbour class passes (RL04: shift hold -98.1 ps SS, -69.3 ps FF) (open) | make flat-timing on F05 |
| Top hold on global route, SS and FF | 0 ps | -20.2 ps SS, -56.1 ps FF (`scan_en` free) (open) | G14 |
| Top clock tree, SS, placement parasitics | tile pins within 345 ps, registers at the tiles' mean | tile pins 317.4 to 318.4 ps; registers 532.8 ps mean, 563.9 ps latest; divider on the early tap at 90.4 ps | C07 |
| Top clock tree with the `stall` register 60 ps early | registers at the tiles' mean | registers 533.4 ps mean, 583.2 ps latest; `stall` register 470.1 ps | C08 |
| Top clock tree, H in the row channel | tile pins of all columns together | tile clk pins 324.7 to 326.2 ps (columns' means 1.0 ps apart); target 534.8 ps | C11 |
| Tile routed setup / hold, SS and FF | 0 ps / 0 ps | +8.3 ps / +7.7 ps | T08 |
| Tile insertion delay, SS | 250 ps of 595 | 196.8 to 228.8 ps | T08, T10 |
| Die insertion delay, SS | core_clk 595 ps, axi_clk 714 ps | core_clk 454.6 ps mean, 517.2 ps latest; axi_clk 503.4 ps mean, 516.4 ps latest | make flat-timing on F05 |
| Skew per clock | 100 ps | 32.0 ps (tile); die core_clk 131.2 ps SS func, 132.0 ps SS shift, 69.6 ps FF in both, earliest `u_collector.aligned_mask[13]` below the strip tap, whose buffers the global route stage's setup repair had swapped to SLVT (RL03: 144.3 and 166.0 ps SS); top registers on the global route with the clock buffers kept 83.1 ps SS (G33), and 54.6 ps SS with the balance routed by resistance (C22), not yet routed; axi_clk 17.1 ps (open) | T08; make flat-timing on F05; G33, C22 |
| Static drop, tile share | 1.0% | 0.216% VDD, 0.244% VSS | T08 |
| Static drop, sum of both levels | 3% | 1.312% VDD, 2.062% VSS (top 1.097%, 1.819%) | make ir-sum on RL03 |
| SLVT share | at most 35% | 0% tile, 6.4% top (routed) | check-die on RL03 |
| Channel widths | at most 10 um | 9.936 um west, 5.40 um rows, 4.05 um north | check-die on RL03 |
| No top wire over a tile, pin facing | none over, 0 apart | 0 shapes over, 15,636 pairs 0 apart | check-die on RL03 |
| Top scan shift | every chain shifts | 8 chains of 3,756 flops, 0 errors | scan shift on RL03 |
| Tile router violations, DRC, LVS | none | 0, pass, pass | T08 |
| Mutants caught | 26 of 30, 14 of 20 | 30/30 and 20/20 on both levels (the top with admission by groups: two control mutants of the packer survived until the packing run gained a two-group admission stream and a consumer that waits for `quad_valid`); a second draw of the top (`--seed 2`) left one survivor in the packer's count merge, which a directed packing case added to the bench now kills | bench runs of this commit |
| Coverage, lines and branches | 90% | 100% on both levels | bench runs of this commit |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS (also rebuilt from an empty build folder on `0e881c6`, and on `5311394` and `9eec0d7` with the 0 ps input minimums: setup +9.4 ps, hold +8.5 ps) | T08, T10, T11, RL03, RL04, T16, T17, T18 |
| Hand-off views (GDS, LEF, netlists, SPEF, SDC, SS/TT/FF Liberty) | all from one run, checked | written from RL03's final databases; `make check-handoff` passes at SS, TT and FF (the top is not signed off) | HO01 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 20 passing: gatesim (the final netlist with seed 1's initial state), ir (VSS 2.687%), drc, slack (setup), clocks (port skew 56.9 ps), electrical (slew) and record fail; routing, lvs and goals open (RL04: SIGNOFF OPEN) (open) | F05 |

## Closed and open

Closed: the specification and interface, the reference model, the RTL at
full size (SAMPLE_LANES = 8, the largest the specification accepts, is the
nearest to the planned 24,000 tile cells at 21,360), both testbenches with
every workload figure met and every drawn mutant caught, the constraints of
both modes of both levels, the tile from RTL to GDS with its views and a
full SIGNOFF PASS, the shared launch set's top to GDS with the whole
sign-off run on it, not clean (runs R02, D12, RL03 and RL04), gatesim on
both of that top's netlists (RL04), the revised top to GDS with the whole
sign-off run on it, not clean (F05), the own scan-shift, four-state reset, flat
timing, die floorplan and static drop sum checks with their bad cases, the
die-wide insertion delay (RL04, F05), the hand-off views and their check
(HO01, on RL03), and CI.

Open:

- The die area goal and the starting utilization: the outline's 32.40 um
  strip overflowed with both designs (O01, O02); the revised top's strip
  is 60.48 um (126,517 um²), the smallest of the heights tried whose
  global route stage ends without overflow (P27; 56.16 um left 26, P26).
  The collector's buffer and crossbar have not been reorganized.
- The history of the revised top (column feed, column launch, early
  survive flags) before P33: its tree and global route stages (G19,
  G20) overflowed at the front end and column 0, where the tree's delay
  buffers, gate copies and about 10,000 hold buffers (mostly on scan links
  in the front end) crowded the first 120 um of the strip. With the tree
  stage's hold fixed at its causes and a density of 0.72 (P14) the global
  route stage still overflowed 1,569 times in its first route and 4,289
  times after its repair, in the first 80 um, and its setup repair ended
  at -266.0 ps on the feed into the far columns. Its placed
  setup at 51.84 um was -94.0 ps with ideal clocks (O09), led by the
  column base paths, where each column added to S1's base after the
  feed's wire (review R17), then the increments into column 3 (-75.1 ps);
  `make place-mauke_fr` on `4e48334` reproduces it, with 338 endpoints
  failing. With the retimed feed (review R21, `a63acef`) the same
  placement gives -64.1 ps and 54 endpoints. Every feed endpoint meets
  setup (column bases +107.2 ps, launch increments +387.8 ps). The worst
  paths are the increment stage at the west end, which now holds the
  Booth rows, the carry-save levels and the final adders in one cycle (44
  endpoints), and the collector's survive flags (-18.1 ps). The retimed
  feed has not been through the tree and global route stages. In column
  0 about 1,080 more register inputs (stage and launch increments, A and
  B) now take a front-end register's output with no logic between, so
  review R18's hold class grows by as much. On the retimed feed's
  placement with base cones at 300 ps (P19: -100.4 ps placed, 48
  endpoints, none on the feed) the tree stage's hold repair on the global
  route found 2,072 endpoints at about 3.6 s an iteration and was at
  iteration 680, past its bound of 300, with -13.1 ns of TNS left; no run
  of the retimed feed had then
  reached the global route stage's end. With the repairs on SPEF, ABC's
  chains in parallel and the 60.48 um strip, P27's global route stage
  passed with setup at -86.0 ps (the collector's clock gate enables) and
  hold at -13.6 ps (`scan_en` free) after its repair
  (`runs/p21-feed-hold-and-strip.rst`); a fresh global route of the same
  database read 929 hold endpoints at FF, down to -115.5 ps, mostly into
  column 2, since the clock nets are routed again each time (probe H17).
  P27 itself was not routed to the end.
- The revised top was routed and signed off once (P33: route R09,
  change stage E05, final stage and sign-off F05, record
  `runs/r09-p33-route-and-clock-cells.rst`), with SIGNOFF FAIL. Setup is
  -100.7 ps at SS (the front end's `feed_base` and the collector's
  `block_survive`); the route stage read -129.2 ps where the global route
  stage read -79.2 ps, because the global route's estimate puts data nets
  of 3 to 30 fF about 15% light (probe H18) and its setup repair swapped
  ten clock buffers of the strip's trunk and tap to SLVT. Every hold item
  of the sign-off passes; flat timing's hold is -0.8 ps at FF in `func`
  and -2.5 ps at FF in `shift`, and its core_clk skew 131.2 ps (func) and
  132.0 ps (shift) at SS and 69.6 ps at FF.
- The flow keeps clock buffers and inverters from repair from the tree
  stage on, and the balance routes by resistance as the global route stage
  does. On P33's placement these gave 54.6 ps of skew at SS on the global
  route with setup at -65.5 ps (C22); no layout with them has been routed.
- F05's router violations (759, 197 shorts), DRC markers (M4, M5, V4, V5,
  V6) and 71 LVS shorts lie in the collector and column 0's band, where
  the change stage routed 436 nets again into a full strip (27 violations
  before it). Slew is over the limit on 422 pins at SS, clock slew on 18
  pins at TT, and port skew is 56.9 ps against 44.4 ps.
- The final netlist's gate simulation fails in all eleven runs with seed
  1's random initial state (one port rule error at 1,332 ns, an AXI
  output changing on a core_clk edge that was not an axi_clk edge), and
  passes with the other states; the synthesis netlist passes. The static
  drop at VSS is 2.687% (limit 2%) at `clock_column_1`. Neither cause has
  been traced.
- Blocks whose survivors span both halves can still be refused for a
  cycle behind a head block that keeps both its groups (specification
  section 3.4): transfers with survivors in quads 0 to 4 and 8 of block 0
  and quads 0 and 8 of block 1 run at five cycles a transfer, by the cycle
  model of the admission plan's review; no bench run measures that stream.
- The flow's `shift` view holds `test_mode` at the clock mux's select
  pins and leaves every clock gate's test enable free, because OpenSTA
  passes no rising edge through an ICG whose test enable is held high, so
  the gates' enable checks are timed there although sign-off holds them
  at 1. The per-scene clock arrivals are read from OpenSTA's path tags,
  and the flow keeps sign-off's SDC helper's record of referenced input
  delays for each mode; a change to either stops the stage with an error.
  The test clock chain is sized at SS, and at FF the AXI registers are
  9 to 10 ps later in `shift` than in `func` (G32).
- `make signoff` on an empty clone end to end has never run; RL03 and
  RL04 are calls in a clone whose earlier stages RL01 and RL02 built.
- The hand-off views (HO01) come from RL03, which is not signed off.
- Sign-off builds the top bench at eight lanes only, so its coverage,
  mutants and gate simulation never reach the two-pass logic (the column
  launch's lane select, the pass merge and the stepper's second pass). The
  four-lane build covers it in RTL, where two hand-made copies with review
  R14's fault fail it, and no netlist at four lanes exists.

## RTL freeze

The RTL was frozen at commit `2d7b71d`. The freeze is reopened for the
top alone for the column feed revision (specification, section 12.4), and
the feed was retimed to leave and enter registers only (review R21, merged
in `6609e8b`) after the global route showed its wire sharing a cycle with an
adder. The skid's clock gate enable then lost the refusal (merged in
`fe94e71`), after P27's global route showed `quad_ready` reaching it
through the buffer's free-slot count (-60.2 ps at SS); the tile's RTL is
unchanged. The buffer's admission then changed from free slots to groups
(review R25, merged in `483eb9c`), after a light stream was shown to run
at five cycles a transfer where the output carries it at four. The new freeze commit is recorded
there and here when the top's RTL is final. CI (`make ci`) runs the sign-off's coverage
check on both levels (90% of lines and branches) with the design, bench
and mutant checks.

## Using the repository

The tools the project needs are on the ASAP7 machine image: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the `signoff` command, which is the project's sign-off. The
flow reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
top bench at four lanes (`tb/run_bench.sh mauke_fr_lanes4`, under two
minutes), the tile through global placement with its floorplan check, the
top's synthesis, and `signoff run --early` on both levels, and ends with
one pass/fail count.

Other targets: `make signoff` (the release run: both levels to GDS, the
sign-off of each and every own check of the die, for hours; CI does not
run it; a sign-off step passes only on SIGNOFF PASS, is listed as OPEN on
SIGNOFF OPEN, and the run then fails), `make ir-sum` (with `ir-sum-selftest`),
`make views-mauke_tile` (the tile to GDS and its views),
`make place-mauke_fr`, `make strip-route-mauke_fr` (the top's trial global
route and congestion map), `make check-floorplan-mauke_tile`,
`make check-die` and `make flat-timing` (the die's floorplan and flat
timing checks, each with a `-selftest` target), `make scan-shift-mauke_tile`,
`make reset-four-state`, `make picture-mauke_tile`,
`make handoff HANDOFF_RUN=RUN HANDOFF_COMMIT=COMMIT` (the views for GPU
integration in `build/handoff/`, from the final databases of the last
`make signoff`, which it never rebuilds), `make check-handoff` (with
`check-handoff-selftest`), `make pin-map` (the pin tables of
`doc/integration_pins.rst` from the hand-off LEF),
`tb/run_bench.sh mauke_fr` (the top bench alone), `make bench-lanes4` (the
top bench built at `SAMPLE_LANES` = 4), `tb/run_compare.sh COMMIT [LANES]` (every
port of this RTL against that commit's in every cycle), the analysis probes in
`scripts/probes/` (strip density, nets across the strip, nets named as
instances; each reads the database named by `PROBE_DB`), and
`python3 model/mauke_fr_model.py --self-test` (the reference model).

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, plan review table |
| `rtl/` | Verilog, one module per file |
| `tb/` | testbenches of the top and the tile |
| `model/` | bit-exact reference model and its vector writer |
| `sdc/` | constraints by level and mode |
| `flow/` | synthesis and OpenROAD stage scripts, by level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks and the CI driver |
| `runs/` | table and records of the runs |
| `tests/cases/` | test inputs written by the project |
