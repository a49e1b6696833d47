# ----------------------------------------------------------------------
# mauke_fr.limits.toml
# Top sign-off limits from the specification
# ----------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 32000                         # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                     # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.7776                    # core_clk divided by 2
uncertainty_ns = [0.008, 0.025]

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

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]               # setup port, and every other core_clk input
output_ns = [0.0, 0.4]                # quad port, and every other core_clk output
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_block_rate_pct"       # FIGURE block_rate_pct of the workload run
min = 100

[[goal]]
figure = "bench_quad_rate_pct"        # FIGURE quad_rate_pct of the workload run
min = 100

# ----------------------------------------------------------------------
# Outline at 52% starting utilization
# ----------------------------------------------------------------------
# Tiles of 89.424 x 59.40 um (52.35% at start) in the specification's
# channels give a 397.44 um die width and 257.85 um of array. The top's
# 6,325.1 um2 of cells at start (RTL freeze) fill a 32.40 um strip at
# 52%, so the die is 397.44 x 290.25 um.
[[goal]]
figure = "die_area_um2"
max = 115400
