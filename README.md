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
routed top of the release run RL03 (2,095 router violations left) is in
`doc/images/mauke_fr_routed.png`, drawn by `flow/common/gds_image.py`
from its GDS. The placed top (run S05) is in
`doc/images/mauke_fr_place.png`, the top's trial congestion map in
`doc/images/mauke_fr_congestion.png`, the congestion map of the top's
global route stage after its repair at the 75.60 um strip (run G18, no
overflow) in `doc/images/mauke_fr_route_congestion.png`, and the placed
tile in `doc/images/mauke_tile_place.png`.

**Status: the tile is signed off (SIGNOFF PASS, runs T08, T10, T11 and
RL03); the top is not.** One call of `make signoff` ran every step of
the release script to its end for the first time in the release run RL03
(`runs/rl03-release-run.rst`, 4 h 15 min, every stage's inputs those of
commit `8e3a488`): both levels to GDS, the sign-off of each and every own
check of the die. It ran in the clone that RL01 and RL02 had built, so
the stages whose inputs had not changed since (the tile's, and the top's
up to the global route) were not run again; a call on an empty clone has
not been run end to end. The
top's sign-off on RL03 gives SIGNOFF FAIL: its open items, each on
`signoff/pending`, are routing (2,095 router violations, 775 shorts, 0
opens, nearly all in the collector), slack (setup -104.4 ps at SS in
func at a clock gate enable of the collector, hold -24.9 ps FF in func
and -49.6 ps FF in shift), clock slew at TT (60 pins), 1,036 pins over
the slew limit, 125 traced shorts in LVS and 122 DRC markers on a fifth
of the die; its record check failed too, since `runs/signoff.csv` held
D12's figures, and the top's figures were then recorded from a second
sign-off run on RL03's build (`signoff run --record`: SIGNOFF OPEN, 22
passed, the same open items, `runs/signoff.csv` of the commit that
records RL03). Against D12, the last full
sign-off before it (66.96 um strip): setup -506.6 to -104.4 ps, router
violations 27,704 to 2,095, traced shorts 800 to 125, DRC markers 46,024
to 122; port skew (38.8 ps) now passes. Own checks on RL03: both scan
shifts, the four-state reset and the static drop sum (1.312% VDD, 2.062%
VSS) pass; flat timing fails on setup (-104.4 ps; top to row 0 -66.9 ps)
and hold (-92.7 ps in shift at SS), while every tile-to-tile path, R5 and
both R9 holds pass; die-wide insertion passes (core_clk 549.2 ps latest,
axi_clk 507.6 ps) and skew fails (144.3 ps at SS in func); check-die
fails only the starting utilization (21.79%).

The changes that led there: the global route's resistance-aware layer
assignment (`6001574`), the column bases' registers placed in the front
end and a 75.60 um strip (`37fc79f`, review R13), which took the top's
global route stage to no overflow (run G18), the tree stage's balance fix
(`1c8b2e1`), and a change stage for the top that moves no cell, keeps the
wires of cells swapped to a master of the same pins, repairs hold to
0 ps and ended its router after iteration 3 in RL03 (`5ac67dd` to
`8e3a488`, runs E01 and E02 and probes H08 to H12 in
`runs/e01-top-change-stage.rst`). On R04's route the previous change
stage (run D13) had sent the router from 478 violations to 65,844; on
RL03's it went from 496 to 2,090. Run E03 let it go on to iteration 10
on RL03's route, which ended at 694 violations 19 minutes later, and the
top's change stage now runs up to ten iterations (the commit that
records E03); that setting has not yet been through a release run.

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
`87a5cc4` (top, P10 and S08). Open items are listed in `signoff/pending`.

## Targets and measured results

The table compares the specification's targets with the latest runs (see
`runs/README.rst` for each run).

| Item | Target | Measured | Run |
|---|---|---|---|
| Block rate, sparse blocks | 100% | 100 | top bench `+test=workload` |
| Quad rate, full blocks | 100% | 100 | top bench `+test=workload` |
| Mixed stream (1 full + 3 empty blocks) | 4 cycles a transfer | 4 | top bench `+test=workload` |
| Block latency | at most 17 cycles | 12 as the bench counts it (11 by the specification) | top bench `+test=workload` |
| Tile placed WNS, SS func | -44 ps or better | -5.0 ps | T05, T08 |
| Top placed WNS, SS func | -44 ps or better | -29.4 ps on the routed tile's views | P10 |
| Tile cells (synthesis) | plan 24,000 | 21,360 | T08 |
| Top cells (synthesis) | plan 16,000, size limit 48,000 | 38,288 | P06 |
| Tile starting utilization | 52% | 52.35% | T05 |
| Top strip height | 45 to 70 um from the first global route | 75.60 um, beyond the plan (review R13); at 66.96 um 356 overflows after repair (G17) | G17, G18 |
| Top setup on global route, SS func | 0 ps | -35.4 ps, TNS -431.0 ps (`scan_en` at 0; RL01 at 66.96 um: -215.8 ps, -17,148.9 ps) (open) | G18 |
| Top global route overflow after repair | none (review R7) | 0 in both routes (RL01 at 66.96 um: 565) | G18 |
| Top setup, routed, sign-off SS func | 0 ps | -104.4 ps, a clock gate enable in the collector, 88 endpoints; TT +34.1 ps, FF +47.8 ps (D12: -506.6 ps) (open) | RL03 |
| Top hold, routed, sign-off | 0 ps | func -6.8 ps SS, -24.9 ps FF; shift -49.6 ps FF, 176 endpoints (D12: -73.6 ps FF) (open) | RL03 |
| Top router violations | none | route stage 496, change stage 2,090; 2,095 by sign-off's count (775 shorts, 0 opens; D12: 27,704) (open) | RL03 |
| Die flat timing | 0 ps | func setup -104.4 ps SS (top to row 0 -66.9 ps), hold -23.7 ps SS / -24.9 ps FF; shift hold -92.7 ps SS / -67.6 ps FF; tile-to-tile, row 0 to top, R5 and both R9 holds pass (open) | make flat-timing on RL03 |
| Top hold on global route, SS and FF | 0 ps | -20.2 ps SS, -56.1 ps FF (`scan_en` free) (open) | G14 |
| Top clock tree, SS, placement parasitics | tile pins within 345 ps, registers at the tiles' mean | tile pins 317.4 to 318.4 ps; registers 532.8 ps mean, 563.9 ps latest; divider on the early tap at 90.4 ps | C07 |
| Top clock tree with the `stall` register 60 ps early | registers at the tiles' mean | registers 533.4 ps mean, 583.2 ps latest; `stall` register 470.1 ps | C08 |
| Top clock tree, H in the row channel | tile pins of all columns together | tile clk pins 324.7 to 326.2 ps (columns' means 1.0 ps apart); target 534.8 ps | C11 |
| Tile routed setup / hold, SS and FF | 0 ps / 0 ps | +8.3 ps / +7.7 ps | T08 |
| Tile insertion delay, SS | 250 ps of 595 | 196.8 to 228.8 ps | T08, T10 |
| Die insertion delay, SS | core_clk 595 ps, axi_clk 714 ps | core_clk 466.8 ps mean, 549.2 ps latest; axi_clk 504.7 ps mean, 507.6 ps latest | make flat-timing on RL03 |
| Skew per clock | 100 ps | 32.0 ps (tile); die core_clk 144.3 ps SS func, 91.2 ps FF func, 166.0 ps SS shift; axi_clk 10.6 ps (open) | T08; make flat-timing on RL03 |
| Static drop, tile share | 1.0% | 0.216% VDD, 0.244% VSS | T08 |
| Static drop, sum of both levels | 3% | 1.312% VDD, 2.062% VSS (top 1.097%, 1.819%) | make ir-sum on RL03 |
| SLVT share | at most 35% | 0% tile, 6.4% top (routed) | check-die on RL03 |
| Channel widths | at most 10 um | 9.936 um west, 5.40 um rows, 4.05 um north | check-die on RL03 |
| No top wire over a tile, pin facing | none over, 0 apart | 0 shapes over, 15,636 pairs 0 apart | check-die on RL03 |
| Top scan shift | every chain shifts | 8 chains of 3,756 flops, 0 errors | scan shift on RL03 |
| Tile router violations, DRC, LVS | none | 0, pass, pass | T08 |
| Mutants caught | 26 of 30, 14 of 20 | 30/30 and 20/20 on both levels | bench runs of this commit |
| Coverage, lines and branches | 90% | 100% on both levels | bench runs of this commit |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS | T08, T10, T11, RL03 |
| Hand-off views (GDS, LEF, netlists, SPEF, SDC, SS/TT/FF Liberty) | all from one run, checked | written from RL03's final databases; `make check-handoff` passes at SS, TT and FF (the top is not signed off) | HO01 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: routing, slack, clocks, electrical, lvs and drc open, each in `signoff/pending`, and the record check against D12's figures; SIGNOFF OPEN with 22 passing in the recording run on the same build (open) | RL03 |

## Closed and open

Closed: the specification and interface, the reference model, the RTL at
full size (SAMPLE_LANES = 8, the largest the specification accepts, is the
nearest to the planned 24,000 tile cells at 21,360), both testbenches with
every workload figure met and every drawn mutant caught, the constraints of
both modes of both levels, the tile from RTL to GDS with its views and a
full SIGNOFF PASS, the top through placement within the placement target
and its own clock tree (runs C02 to C14), the top to GDS with the whole
sign-off run on it, not clean (runs R02, D12 and RL03), gatesim on both
of the top's netlists, the RTL freeze (commit `2d7b71d`), the own
scan-shift, four-state reset, flat timing, die floorplan and static drop
sum checks with their bad cases, the die-wide insertion delay (RL03), one
call of the release run `make signoff` through every step (RL03, in a
clone whose unchanged stages were built by earlier calls), and CI.

Open:

- The top's routing: RL03 ends with 2,095 router violations by
  sign-off's count (775 shorts), 1,904 of them in the collector. The
  route stage leaves about 500 (496 in RL03, 478 in R04), most of them
  M3 shorts between signals and the grid's rail-to-M7 via stacks in the
  collector, whose via arrays the V6 cut pitch of `b07f4ab` changed (a
  cut pitch on V6 alone has not been tried). The change stage routes the
  nets its repairs touch into a full strip: 20,244 violations after its
  iteration 0, 2,090 after iteration 3, where RL03's ended, and 694 after
  iteration 10 (E03, not finished or signed off). E02 on R04 had the
  router stop on DRT-1231 as it began iteration 4, and the stage's retry
  starts again from iteration 0 on a partial state; its cause is not
  known.
- DRC on the top: 122 markers in 11 spacing rules on a fifth of the die
  (RL03), at the router's violations; the grid's V6 markers are gone.
- LVS: 125 traced shorts (RL03), from the router's shorts.
- The top's timing on RL03: setup -104.4 ps at SS (the collector's clock
  gate enables; flat timing's top to row 0 paths -66.9 ps), hold -24.9 ps
  FF in func and -49.6 ps FF in shift (flat: -92.7 ps SS in shift), output
  hold in shift -10.4 ps, clock slew 145.5 ps at TT on 60 pins, 1,036
  pins over the slew limit at SS.
- Die-wide skew: core_clk 144.3 ps at SS in func and 166.0 ps in shift
  against 100 ps (RL03); the stall and sample registers are earliest.
- Clock arrival of columns 2 and 3: their taps drive gate copies spread
  over up to 180 um, and their groups were 70 to 97 ps late on average
  after the balance on the global route (C17).
- `make signoff` on an empty clone end to end: RL03 is one call in a
  clone whose tile and early top stages were built by RL01 and RL02; the
  settings of the top's change stage were pulled into it while its route
  stage ran. RL01 built the tile to its views in about 70 minutes, RL02's
  top tree and global route stages took about 55 minutes, and RL03's
  route, change and final stages 3 h 16 min.
- The hand-off views (run HO01, `runs/ho01-handoff-views.rst`) come
  from RL03, which is not signed off, and `make handoff` has not yet been
  called by a release run on its own build.
- The top's starting utilization (21.79% of the strip at 75.60 um,
  against 52%), which the specification sizes by wiring.

## RTL freeze

The RTL is frozen at commit `2d7b71d`, the last commit that changed
`rtl/`; every layout run since starts from it. CI (`make ci`) runs the
sign-off's coverage check on both levels (90% of lines and branches) with
the design, bench and mutant checks; the specification's section 12.4
records the freeze.

## Using the repository

The tools the project needs are on the ASAP7 machine image: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the `signoff` command, which is the project's sign-off. The
flow reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
tile through global placement with its floorplan check, the top's
synthesis, and `signoff run --early` on both levels, and ends with one
pass/fail count.

Other targets: `make signoff` (the release run: both levels to GDS, the
sign-off of each and every own check of the die, for hours; CI does not
run it), `make ir-sum` (with `ir-sum-selftest`),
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
`tb/run_bench.sh mauke_fr` (the top bench alone), the analysis probes in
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
