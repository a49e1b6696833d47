# Mauke-FR

Mauke-FR is the fine-raster quad coverage array of a desktop GPU raster
engine. It takes one triangle and one 16x16-pixel tile per transfer from the
coarse stage, tests up to eight sample positions in every pixel against the
three edge functions, and delivers up to four covered 2x2 quads per cycle to
shader launch. It is built in ASAP7 at 1.125 GHz (888.8 ps at SS, 0.63 V,
100 C) as a top level (`mauke_fr`) and 16 placed instances of one
logic-only tile (`mauke_tile`) in a 4x4 grid.

![Placed tile](doc/images/mauke_tile_place.png)

The picture shows the placed tile (run T05): flops in red, logic in blue,
taps and fill in green. The placed top (run P04) is in
`doc/images/mauke_fr_place.png` and the tile's routing congestion in
`doc/images/mauke_tile_congestion.png`.

**Status: not signed off.** Both levels are placed at the real clock, and
the tile is routed to GDS. The figures below come from the runs of commit
`3df152e` (recorded in `runs/`); later commits change only the tile's
closure scripts and constraints, which have not yet been through a full
rebuild. Open items are listed in `signoff/pending`.

## Targets and measured results

The table compares the specification's targets with the latest runs (see
`runs/README.rst` for each run).

| Item | Target | Measured | Run |
|---|---|---|---|
| Block rate, sparse blocks | 100% | 100 | top bench `+test=workload` |
| Quad rate, full blocks | 100% | 100 | top bench `+test=workload` |
| Mixed stream (1 full + 3 empty blocks) | 4 cycles a transfer | 4 | top bench `+test=workload` |
| Block latency | at most 17 cycles | 11 | top bench `+test=workload` |
| Tile placed WNS, SS func | -44 ps or better | -5.0 ps | T05 |
| Top placed WNS, SS func | -44 ps or better | -228.3 ps (open) | P04 |
| Tile cells (synthesis) | plan 24,000 | 21,360 | T05 |
| Top cells (synthesis) | plan 16,000, size limit 48,000 | 37,225 | P04 |
| Tile starting utilization | 52% | 52.35% | T05 |
| Tile insertion delay, SS | 250 ps of 595 | 196.4 to 228.5 ps | T06 |
| Skew per clock | 100 ps | 32.1 ps (tile) | T06 |
| SLVT share | at most 35% | 0% (tile) | T05 |
| Tile routed WNS / hold, SS and FF | 0 ps / 0 ps | -54.2 ps / +1.7 ps (open) | T06 |
| Tile router violations, DRC, LVS | none | 0, pass, pass | T06 |
| Mutants caught | 26 of 30, 14 of 20 | 30/30 and 20/20 on both levels | bench runs of this commit |
| Coverage, lines and branches | 90% | 100% on both levels | bench runs of this commit |
| Sign-off, tile | SIGNOFF PASS | FAIL: slack, record | T06 |
| Sign-off, top | SIGNOFF PASS | function checks pass; layout not routed | P04 |

## Closed and open

Closed: the specification and interface, the reference model, the RTL at
full size (SAMPLE_LANES = 8, the largest the specification accepts, is the
nearest to the planned 24,000 tile cells at 21,360), both testbenches with
every workload figure met and every drawn mutant caught, the constraints of
both modes of both levels, the flow from synthesis to GDS for the tile and
to placement for the top, the own scan-shift and four-state reset checks,
and CI.

Open:

- Tile timing after routing: setup -54.2 ps at SS and hold +1.7 ps at FF
  (T06). The valid budget is split 400/490 ps and a post-route ECO stage is
  written; the ECO alone gave +0.8 ps and +6.8 ps on the T06 database in a
  trial, but the full rebuild has not finished.
- Top placed timing: -228.3 ps at SS (P04) against the -44 ps placement
  target, on the launch column bases, the packer crossbar and the increment
  halves.
- Top clock tree, routing, GDS, views and the full sign-off run; the strip
  height (review R7), flat timing, insertion delay and skew of the die,
  the sum of static drop, and the SLVT share of the top.
- The `scan_out` outputs are timed in `func` like every other output
  (no exception). In run P04 the wire from row 3 to the west pins made them
  miss; ending each chain on a top flop beside its pin is the planned fix.

## Using the repository

The tools the project needs are on the ASAP7 machine image: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the `signoff` command, which is the project's sign-off. The
flow reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
tile through global placement with its floorplan check, the top's
synthesis, and `signoff run --early` on both levels, and ends with one
pass/fail count.

Other targets: `make place-mauke_tile`, `make route-mauke_tile`,
`make place-mauke_fr`, `make check-floorplan-mauke_tile`,
`tb/run_bench.sh mauke_fr` (the top bench alone), and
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
