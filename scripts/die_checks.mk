# ----------------------------------------------------------------------
# die_checks.mk
# Die floorplan and cell-mix check of the top
# ----------------------------------------------------------------------

OPENROAD ?= openroad -no_init -no_splash -exit

.PHONY: check-die check-die-selftest

# ----------------------------------------------------------------------
# Inputs and results
# ----------------------------------------------------------------------
# An empty CHECK_DIE_TILE leaves the tile's SLVT share out, and the
# check says so.
CHECK_DIE_DATABASE     ?= build/mauke_fr/final.odb
CHECK_DIE_FLOORPLAN    ?= build/mauke_fr/floorplan.odb
CHECK_DIE_TILE         ?= build/mauke_tile/final.odb
CHECK_DIE_BAD_DATABASE ?= build/mauke_fr/place.odb
CHECK_DIE_RESULTS      ?= build/checks/check_die

check_die = FLOW_LEVEL=mauke_fr FLOW_BUILD=build/mauke_fr CHECK_DATABASE=$(1) \
	  CHECK_FLOORPLAN_DATABASE=$(CHECK_DIE_FLOORPLAN) CHECK_TILE_DATABASE=$(2) CHECK_CASE=$(3) \
	  $(OPENROAD) scripts/check_die.tcl

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------
check-die: $(CHECK_DIE_DATABASE) $(CHECK_DIE_FLOORPLAN) $(CHECK_DIE_TILE)
	@mkdir -p $(CHECK_DIE_RESULTS)
	@$(call check_die,$(CHECK_DIE_DATABASE),$(CHECK_DIE_TILE),) > $(CHECK_DIE_RESULTS)/check_die.log 2>&1; \
	  status=$$?; cat $(CHECK_DIE_RESULTS)/check_die.log; exit $$status

# ----------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------
# One tile moved 3 um east must widen its west channel past the limit
# and pull its pins away from both neighbours in the column.
check-die-selftest: $(CHECK_DIE_BAD_DATABASE)
	@mkdir -p $(CHECK_DIE_RESULTS)
	@if $(call check_die,$<,,tests/cases/check_die_tile_shift.tcl) > $(CHECK_DIE_RESULTS)/check_die_bad.log 2>&1; then \
	  echo "check-die-selftest: the bad case passed"; exit 1; fi
	@grep -E "^FAIL (channel widths|pin facing):" $(CHECK_DIE_RESULTS)/check_die_bad.log | cut -c 1-160
	@grep -qE "^FAIL channel widths:.*u_tile_r1_c2 west [0-9.]+" $(CHECK_DIE_RESULTS)/check_die_bad.log \
	  || { echo "check-die-selftest: no channel width failure for u_tile_r1_c2"; tail -20 $(CHECK_DIE_RESULTS)/check_die_bad.log; exit 1; }
	@grep -qE "^FAIL pin facing:.* [1-9][0-9]* apart \(u_tile_r0_c2/northbound_out_" $(CHECK_DIE_RESULTS)/check_die_bad.log \
	  || { echo "check-die-selftest: no facing failure between u_tile_r0_c2 and u_tile_r1_c2"; tail -20 $(CHECK_DIE_RESULTS)/check_die_bad.log; exit 1; }
	@echo "check-die-selftest: the bad case failed as expected"
