# Mauke-FR

Mauke-FR is the fine-raster quad coverage array of a desktop GPU raster
engine. It takes one triangle and one 16x16-pixel tile per transfer from the
coarse stage, tests up to eight sample positions in every pixel against the
three edge functions, and delivers up to four covered 2x2 quads per cycle to
shader launch. It is built in ASAP7 at 1.125 GHz (888.8 ps at SS, 0.63 V,
100 C) as a top level (`mauke_fr`) and 16 placed instances of one
logic-only tile (`mauke_tile`) in a 4x4 grid.

![Routed tile](doc/images/mauke_tile_routed.png)

The picture shows the routed tile of run T19, metal layers M1 to M6, drawn
by `flow/common/gds_image.py` from its GDS. The last routed top (run F05,
the RTL before review R26) is in `doc/images/mauke_fr_routed.png`, the
congestion map of the row-group top's global route stage (run P36) in
`doc/images/mauke_fr_route_congestion.png`, and the placement of the
current top (run P38, drawn by the place stage through
`flow/common/layout_image.py`) in `doc/images/mauke_fr_place.png`.

## Status

The tile is signed off: run T21 (the tile's RTL and flow of commit
`b992696`, rebuilt at `8e19d22`, eight threads) gives SIGNOFF PASS with 27
checks passing, setup +9.4 ps at SS and hold +8.5 ps at FF, the figures
of T19, with the 0 ps minimum input delay on `rst_n`, `stall` and
`scan_in` that the specification's tile port budgets give.

The top is not signed off. Its RTL of commit `b0f82dc` holds the
compaction buffer as twelve groups of two that keep pairs of a row's
survivors, and raises the stall only when a block with a surviving quad
will wait behind the skid (reviews R31 and R37, specification sections
3.1 to 3.5). Every stream of the workload run meets its required rate at
eight and at four lanes, streams C, E, F, G1 and G2 among them, which
failed on the row groups of commit `8e19d22`. Heavy streams that
alternate two transfers can still fall short of four quads a cycle
(review R38, below). The function figures below come from sign-off's
function checks on commit `735d88d` (eight lanes) and from
`make bench-lanes4` on `b0f82dc`, which hold the RTL of `b0f82dc`. The layout of `e9af7c5`,
P38, was placed at -119.4 ps of setup (record
`runs/p38-pair-groups.rst`), and its tree stage ended at -351.5 ps at
the buffer's group gate enables; its global route stage was stopped
unfinished. Commit `b0f82dc` then took those enables from a
registered pair count, with no change at the ports, and has no layout. No layout of this RTL, or of any RTL from
`274b096` on, has been routed to the end.

The last top that was routed and signed off is F05 (run P33 of commit
`9eec0d7`, the buffer of review R25, record
`runs/r09-p33-route-and-clock-cells.rst`). Its sign-off gave SIGNOFF FAIL
with 20 checks passing: setup -100.7 ps at SS, the final netlist's gate
simulation with one drawn initial state, a static drop of 2.687% at VSS,
port skew 56.9 ps, slew on 422 pins, 759 router violations (197 shorts)
with their DRC and LVS markers, and the die area goal. Every hold item
passed. The RTL of `274b096` (groups of one block row) was routed as R10
(568 router violations over the compaction buffer, setup -126.6 ps at SS
at the buffer's group gate enables) and its change stage E06 stopped in
its route (`runs/r10-p36-route-and-signoff.rst`). The scripts of those
runs stand in the tree at the commits that their records name.

Open items stand in `signoff/pending` with their figures and runs.

## Targets and measured results

The table compares the specification's targets with the latest runs.
Each run's record in `runs/` names its commit.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Block rate, sparse blocks | 100% | 100 | top bench, `735d88d` |
| Quad rate, full blocks | 100% | 100 | top bench, `735d88d` |
| Mixed stream (1 full + 3 empty blocks) | 4 cycles a transfer | 4 | top bench, `735d88d` |
| Streams of specification section 3.5 at or under the output's rate (light, A, B, C, W12 and W16 pairs) | 4 cycles a transfer | 4 for each at eight and at four lanes (C 5 on `8e19d22`; W12 and W16 4.50 on `16be685`) | top bench (`735d88d`) and `make bench-lanes4` (`b0f82dc`) |
| Streams heavier than the output (E, G1, G2, H pair; F and P2 pair at eight lanes) | 4 quads a cycle | 100% for each (E 85%, F 96% on `8e19d22`; H 97% on `16be685`) | top bench (`735d88d`) and `make bench-lanes4` (`b0f82dc`) |
| Two-pass streams F and P2 pair at four lanes | 8 cycles a transfer | 8 and 8 (F 9 on `8e19d22`, P2 8.50 on `16be685`) | `make bench-lanes4`, `b0f82dc` |
| Heavy streams of two alternating transfers | 4 quads a cycle | 26 of 1,500 random pairs short at eight lanes in the review's cycle model (review R38) (open) | review model |
| Block latency | at most 17 cycles | 12 as the bench counts it (11 by the specification) | top bench, `735d88d` |
| Two passes at four lanes | a block per two cycles | block rate 50, mixed stream 8 cycles, latency 13 as counted | `make bench-lanes4`, `b0f82dc` |
| Tile cells (synthesis) | plan 24,000 | 21,360 | T21 |
| Top cells (synthesis) | plan 16,000, size limit 48,000 | 45,720, 7,637.4 um² (45,280 for P38's `e9af7c5`) | synthesis of `b0f82dc` |
| Tile routed setup / hold, SS and FF | 0 ps / 0 ps | +9.4 ps / +8.5 ps | T21 (tile of `b992696`) |
| Tile router violations, DRC, LVS | none | 0, pass, pass | T21 |
| Top placed WNS, SS func | -44 ps or better | -119.4 ps, TNS -20,958.7 ps, `transfer_edge_a_q` to `feed_base` (open; P36 of `274b096`: -10.5 ps) | P38, `e9af7c5` |
| Top setup after the tree stage, SS func | 0 ps | -351.5 ps, TNS -153,663.1 ps, `skid_full_q` to the buffer's group gate enables (review R29) (open); hold -10.8 ps SS, -40.9 ps FF | P38, `e9af7c5` |
| Top setup on global route, SS func (row groups of `274b096`; no global route of the current RTL yet) | 0 ps | -144.0 ps, TNS -4,840.9 ps, `setup_valid` through a hold buffer to `u_digits_gate`; the setup repair's own count -34.2 ps at the buffer's group gate enable (P33: -79.2 ps) (open) | P36, `274b096` |
| Top hold on global route | 0 ps | -8.6 ps SS func, -9.5 ps SS shift, -11.4 ps FF shift, -13.6 ps FF func (open) | P36 |
| Top global route overflow | none | 2 in the first route, 0 in the last | P36 |
| Top setup after detailed route, SS func | 0 ps | -126.6 ps, TNS -27,260.8 ps, group gate enables (open); change stage's sizing repair -91.6 ps | R10, E06 (`de36f92`) |
| Top router violations after detailed route | none | 568, 557 of them over the compaction buffer (open) | R10 |
| Top skew on global route | 100 ps | not measured on the top's registers alone (the stage's report, 496.3 ps at SS, includes the divider on the early tap) | P36 |
| Top setup, routed, sign-off SS func | 0 ps | -100.7 ps (open) | F05, `9eec0d7` and `1bac36e` |
| Top hold, routed, sign-off | 0 ps | every hold item passes in `func` and `shift` at SS, TT and FF | F05 |
| Top router violations | none | 759 (197 shorts) (open) | F05 |
| Die flat timing | 0 ps | setup -100.7 ps SS; hold +10.1 ps SS, -0.8 ps FF func, -2.5 ps FF shift (open) | `make flat-timing` on F05 |
| Die insertion delay, SS | core_clk 595 ps, axi_clk 714 ps | core_clk 517.2 ps latest, axi_clk 516.4 ps latest | `make flat-timing` on F05 |
| Skew per clock | 100 ps | tile 32.0 ps; die core_clk 131.2 ps SS func, 132.0 ps SS shift, 69.6 ps FF; axi_clk 17.1 ps (open) | T08; `make flat-timing` on F05 |
| Die area | at most 115,400 um² | 126,517 um² at the 60.48 um strip (open) | F05, P36 |
| Starting utilization | 52% | tile 52.35%; top strip 60.48 um where the outline's 52% gives 32.40 um (open) | T05; P27 |
| Static drop, tile share | 1.0% | 0.216% VDD, 0.244% VSS | T08 |
| Static drop, top and sum | top 2.0%, sum 3% | top 2.687% VSS (open); sum 1.312% VDD, 2.062% VSS on RL03 | F05; `make ir-sum` on RL03 |
| SLVT share | at most 35% | 0% tile, 6.4% top | check-die on RL03 |
| Channel widths | at most 10 um | 9.936 um west, 5.40 um rows, 4.05 um north | check-die on RL03 |
| Top scan shift | every chain shifts | 8 chains of 3,756 flops, 0 errors | scan shift on RL03 |
| Mutants caught, coverage | every drawn mutant, 90% | top 50 of 51 caught (30 of 30 of all kinds, 20 of 20 control), one proved equivalent; lines 273 of 273 and branches 105 of 105 covered; tile 20 of 20 and 100% | function sign-off on `735d88d` (`runs/p38-pair-groups.rst`); tile on `274b096` |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks | T21 (tile of `b992696`, built at `8e19d22`) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 20 passing (open) | F05 |
| Hand-off views | all from one signed-off run | written from RL03's final databases, not signed off (open) | HO01 |

## Open

- The top's RTL has no finished layout. P38 placed that of `e9af7c5` at
  -119.4 ps of setup at SS (ideal clocks, TNS -20,958.7 ps), against a
  placement target of -44 ps: the front end's `transfer_edge_a_q` to
  `feed_base` (-119.4 ps) and the sample increments' cone (-114.8 ps)
  lead, and placements P39 and P40 with other synthesis targets did no
  better. `setup_ready_q` and the stall register take the next block's
  survivors from the alignment registers and the row 0 tiles' mask pins
  across the strip, and read -113.3 to -143.0 ps in those placements.
  P38's tree stage ended at -351.5 ps of setup at SS (TNS -153,663.1
  ps; hold -10.8 ps SS, -40.9 ps FF), every leading path running from
  `skid_full_q` through the pair positions and the admission into the
  enables of the twelve group gates, about 1,050 ps of logic (review
  R29; the six row groups read -90.1 ps there on P36's global route).
  Commit `b0f82dc` forms the block's pair count a cycle ahead and
  takes the admission and the gate enables from that register (no port
  changes: the port comparison with `b0cdf7b` finds no mismatch at
  either lane count); it has not been laid out. P38's global route stage
  was stopped unfinished, since it could not end before this landing. A full layout from an empty build folder (placement,
  tree stage of about 2 h, global route stage of about 1.5 h, detailed
  route of 2 to 5 h, change and final stages, sign-off) takes longer
  than one working session on this machine.
- The row-group RTL of `274b096` was routed as R10 (568 violations over
  the compaction buffer, -126.6 ps at the buffer's group gate enables)
  and its change stage E06 stopped in its route. The shift-mode skew and
  hold of flat timing, which F05 missed at 132.0 ps (SS) and -2.5 ps
  (FF), have not been measured on a layout since.
- Heavy streams that alternate two transfers can fall short of four
  quads a cycle, because a row with one or three survivors leaves half a
  group unused (review R38: 26 of 1,500 random heavy pairs at eight
  lanes and 1 of 1,500 light pairs in the review's cycle model, against
  1 and 0 for a buffer kept at slot granularity). Pairs formed across
  rows would need about 7,000 more cells, against the size limit. A
  refused block's own latency is measured by no bench run (R33).
- The packing run's refused-last-block cases cannot see at the ports
  that the block was refused; a probe inside a scratch build showed the
  refusal on `16be685` only. The axi run's aimed commit-edge rounds are
  sure to meet both cases within eight rounds only when light transfers
  are taken every 4P cycles, and otherwise rely on their bound of 32.
- The die area goal and the starting utilization: the outline's 32.40 um
  strip overflowed in global route with both top designs (O01, O02), and
  the smallest strip whose global route stage ends without overflow is
  60.48 um (P27).
- F05's final netlist failed gate simulation with seed 1's initial
  state because the port checker judged the first edge of a reset by
  `axi_phase`'s power-up value; the checker now starts that rule at cycle
  1 (commit `2f7e213`), and the gate simulation of a routed top has not
  run with it. F05's static drop at VSS is 2.687% at `clock_column_1`,
  whose cause has not been traced.
- `make signoff` on an empty clone end to end has never run, and the
  hand-off views come from RL03, which is not signed off.
- Sign-off builds the top bench at eight lanes only, so its coverage,
  mutants and gate simulation never reach the two-pass logic, which the
  four-lane build covers in RTL only.

## RTL freeze

The RTL was frozen at commit `2d7b71d`. The freeze is reopened for the top
alone, each change with its reason in section 12.4 of the specification:
the column feed and its retiming (reviews R14 to R21), the skid's clock
gate enable (R22 to R24), admission by groups (R25), groups of one
block row (R26), complement registers in the column launch and mask
alignment, and groups of survivor pairs with the stall taken only for a
block behind the skid (R31 and R37). The tile's RTL is unchanged since
the freeze. The new
freeze commit is recorded there and here when the top's RTL is final.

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
