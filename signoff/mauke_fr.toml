# ----------------------------------------------------------------------
# mauke_fr.toml
# Top sign-off configuration
# ----------------------------------------------------------------------
include  = "signoff/mauke_fr.limits.toml"
design   = "designs/mauke_fr.json"
patience = 4

[files]
synth = "build/mauke_fr/synth.v"
odb   = "build/mauke_fr/final.odb"
gds   = "build/mauke_fr/final.gds"

# ----------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------
[[macro]]
name = "mauke_tile"
lef  = "build/mauke_tile/views/mauke_tile.lef"
gds  = "build/mauke_tile/final.gds"
lib  = { slow = "build/mauke_tile/views/mauke_tile_ss.lib", typical = "build/mauke_tile/views/mauke_tile_tt.lib", fast = "build/mauke_tile/views/mauke_tile_ff.lib" }

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/mauke_fr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/mauke_fr_shift.sdc"]

# ----------------------------------------------------------------------
# Scan shift ports
# ----------------------------------------------------------------------
# The locked budgets bind the functional mode; shift keeps the same
# figures against core_clk, the only clock in that mode.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "u_tile_r0_c*/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the top's chain segments are inserted by the flow after synthesis, so row 0's tiles take their scan_in from the top's segments rather than from the ports; the tiles read scan_in only in shift"

# ----------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp"]
reason = "responses are OKAY or SLVERR only, and reads are always OKAY (Mauke-FR Interface, section 1)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word-aligned and address bits 1:0 are ignored (Mauke-FR Interface, section 1)"
