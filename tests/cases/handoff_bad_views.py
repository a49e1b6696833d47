#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_bad_views.py
# Hand-off views with three faults for the check
# ----------------------------------------------------------------------
# Usage: handoff_bad_views.py GOOD_VIEWS BAD_VIEWS
# The fast model is the slow one under the fast library's name, as a
# session with both corners loaded would give it; quad_ready's LEF pin is
# moved from M7 to M5; the netlist loses scan_out[7].
import re
import sys
from pathlib import Path

good = Path(sys.argv[1]).resolve()
bad = Path(sys.argv[2])
bad.mkdir(parents=True, exist_ok=True)
for old in bad.iterdir():
    old.unlink()

for view in good.iterdir():
    if view.is_file():
        (bad / view.name).symlink_to(view)

fast = bad / "mauke_fr_ff.lib"
fast.unlink()
fast.write_text((good / "mauke_fr_ss.lib").read_text().replace("library (mauke_fr_ss)", "library (mauke_fr_ff)", 1))

lef = (good / "mauke_fr.lef").read_text()
pin = re.search(r"  PIN quad_ready\n.*?  END quad_ready\n", lef, re.S)
if not pin or "LAYER M7 ;" not in pin.group(0):
    sys.exit("handoff_bad_views: quad_ready is not an M7 pin in %s" % good)
(bad / "mauke_fr.lef").unlink()
(bad / "mauke_fr.lef").write_text(lef.replace(pin.group(0), pin.group(0).replace("LAYER M7 ;", "LAYER M5 ;")))

netlist = (good / "mauke_fr.v").read_text()
if " output [7:0] scan_out;" not in netlist:
    sys.exit("handoff_bad_views: no 8-bit scan_out in %s" % good)
(bad / "mauke_fr.v").unlink()
(bad / "mauke_fr.v").write_text(netlist.replace(" output [7:0] scan_out;", " output [6:0] scan_out;", 1))
