# ----------------------------------------------------------------------
# mauke_tile.toml
# Tile sign-off configuration
# ----------------------------------------------------------------------
include = "signoff/mauke_tile.limits.toml"
design  = "designs/mauke_tile.json"

[vars]
tile_build = "build/mauke_tile"

[files]
synth = "$tile_build/synth.v"
odb   = "$tile_build/final.odb"
gds   = "$tile_build/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/mauke_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/mauke_tile_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets derived from the neighbor paths
# ----------------------------------------------------------------------
[[timing.port]]
name      = "*"
input_ns  = [0.015, 0.4]
output_ns = [0.0, 0.3]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "northbound_in_valid"
input_ns  = [0.015, 0.4]

[[timing.port]]
name      = "northbound_in_*"
input_ns  = [0.015, 0.6]

[[timing.port]]
name      = "southbound_in_*"
input_ns  = [0.015, 0.6]

[[timing.port]]
name      = "northbound_out_valid"
output_ns = [0.0, 0.49]

[[timing.port]]
name      = "northbound_out_*"
output_ns = [0.0, 0.32]

[[timing.port]]
name      = "southbound_out_*"
output_ns = [0.0, 0.32]

[[timing.port]]
name      = "stall"
input_ns  = [0.0, 0.45]

# Control and scan inputs from the top: minimum 0 ps (specification,
# section 11)
[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = "scan_in*"
input_ns  = [0.0, 0.4]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
