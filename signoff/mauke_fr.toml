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
lib  = { slow = "build/mauke_tile/views/mauke_tile_ss.lib", fast = "build/mauke_tile/views/mauke_tile_ff.lib" }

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
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the top's chain segments are inserted by the flow after synthesis"
