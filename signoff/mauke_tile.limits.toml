# ----------------------------------------------------------------------
# mauke_tile.limits.toml
# Tile sign-off limits from the specification
# ----------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 48000                         # twice the planned 24,000

[limits]
ir_drop_pct = 1.0                     # the tile's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888                    # 1.125 GHz, rounded down
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0                      # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]
