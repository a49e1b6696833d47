# ----------------------------------------------------------------------
# checks.mk
# Scan shift and four-state reset checks
# ----------------------------------------------------------------------

OPENROAD ?= openroad -no_init -no_splash -exit

.PHONY: scan-shift-mauke_tile scan-shift-mauke_fr scan-shift-selftest reset-four-state reset-four-state-selftest

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------
# Each level is checked on its routed database once it has one, and on
# its placement before that.
SCAN_STAGE_mauke_tile ?= $(if $(wildcard build/mauke_tile/final.odb),final,place)
SCAN_STAGE_mauke_fr   ?= $(if $(wildcard build/mauke_fr/final.odb),final,place)

SCAN_NETLIST_mauke_tile := build/checks/mauke_tile/$(SCAN_STAGE_mauke_tile).v
SCAN_NETLIST_mauke_fr   := build/checks/mauke_fr/$(SCAN_STAGE_mauke_fr).v

# Icarus keeps X visible, which the tile can afford. It is too slow for
# the whole die, so the top's flush runs on Verilator.
SCAN_SIMULATOR_mauke_tile ?= icarus
SCAN_SIMULATOR_mauke_fr   ?= verilator

SCAN_TIMEOUT_mauke_tile ?= 900
SCAN_TIMEOUT_mauke_fr   ?= 3600

define write_netlist
	@mkdir -p $(@D)
	SCAN_DATABASE=$< SCAN_NETLIST=$@ $(OPENROAD) scripts/scan_shift/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }
endef

build/checks/%/place.v: build/%/place.odb scripts/scan_shift/write_netlist.tcl
	$(write_netlist)

build/checks/%/final.v: build/%/final.odb scripts/scan_shift/write_netlist.tcl
	$(write_netlist)

scan_shift = python3 scripts/scan_shift/scan_shift.py --top $(1) $(addprefix --netlist ,$(2)) \
	  --build $(3) --timeout $(SCAN_TIMEOUT_$(1)) --simulator $(SCAN_SIMULATOR_$(1))

scan-shift-mauke_tile: $(SCAN_NETLIST_mauke_tile)
	$(call scan_shift,mauke_tile,$^,build/checks/mauke_tile/scan_shift)

# The top's chains run through the tiles, so the tile's netlist is read too.
scan-shift-mauke_fr: $(SCAN_NETLIST_mauke_fr) $(SCAN_NETLIST_mauke_tile)
	$(call scan_shift,mauke_fr,$^,build/checks/mauke_fr/scan_shift)

# A cut chain link must fail the trace, and a scan flop whose enable is
# tied low must fail the shift simulation.
SCAN_BAD := build/checks/scan_shift_bad

scan-shift-selftest: $(SCAN_NETLIST_mauke_tile)
	@mkdir -p $(SCAN_BAD)
	python3 tests/cases/scan_shift_bad_link.py $< $(SCAN_BAD)/bad_link.v
	python3 tests/cases/scan_shift_bad_enable.py $< $(SCAN_BAD)/bad_enable.v
	@for case in bad_link bad_enable; do \
	  if $(call scan_shift,mauke_tile,$(SCAN_BAD)/$$case.v,$(SCAN_BAD)/$$case) > $(SCAN_BAD)/$$case.log 2>&1; then \
	    echo "scan-shift-selftest: the $$case netlist passed"; exit 1; fi; \
	  grep "^SCAN SHIFT" $(SCAN_BAD)/$$case.log; \
	done
	@grep -q "^SCAN SHIFT mauke_tile: FAIL, chain scan_in\[[01]\] ends at .* without reaching a scan output" $(SCAN_BAD)/bad_link.log \
	  || { echo "scan-shift-selftest: bad_link failed for another reason"; exit 1; }
	@grep -q "^SCAN SHIFT mauke_tile: FAIL, 1 of 2 chains shift wrongly" $(SCAN_BAD)/bad_enable.log \
	  || { echo "scan-shift-selftest: bad_enable failed for another reason"; exit 1; }
	@echo "scan-shift-selftest: both bad netlists failed as expected"

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------
reset-four-state:
	python3 scripts/reset_four_state/reset_four_state.py --level mauke_tile --level mauke_fr \
	  --build build/checks/reset_four_state

# Each patch removes one reset term from a copy of the RTL, and the
# output that it leaves unknown must be reported.
RESET_BAD := build/checks/reset_four_state_bad

reset-four-state-selftest:
	@for case in axi_reset tile_reset; do \
	  rm -rf $(RESET_BAD)/$$case; mkdir -p $(RESET_BAD)/$$case; cp -r rtl $(RESET_BAD)/$$case/; \
	  patch -s -p1 -d $(RESET_BAD)/$$case < tests/cases/reset_four_state_bad_$$case.patch \
	    || { echo "reset-four-state-selftest: $$case patch does not apply"; exit 1; }; \
	  if python3 scripts/reset_four_state/reset_four_state.py --level mauke_tile --level mauke_fr \
	       --rtl-root $(RESET_BAD)/$$case --build $(RESET_BAD)/$$case > $(RESET_BAD)/$$case.log 2>&1; then \
	    echo "reset-four-state-selftest: the $$case copy passed"; exit 1; fi; \
	  grep "^RESET FOUR STATE" $(RESET_BAD)/$$case.log; \
	done
	@grep -q "^mauke_fr: s_axi_wready .* unknown in" $(RESET_BAD)/axi_reset.log \
	  || { echo "reset-four-state-selftest: axi_reset failed for another reason"; exit 1; }
	@grep -q "^mauke_tile: northbound_out_valid .* unknown in" $(RESET_BAD)/tile_reset.log \
	  || { echo "reset-four-state-selftest: tile_reset failed for another reason"; exit 1; }
	@echo "reset-four-state-selftest: both bad copies failed as expected"
