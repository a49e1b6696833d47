# ----------------------------------------------------------------------
# flat_timing.mk
# Flat timing of the die and its bad case
# ----------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow

STA ?= sta -no_init -no_splash -exit

.PHONY: flat-timing flat-timing-selftest

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
# The routed netlists and extracted SPEF of both levels. They are not
# prerequisites, so that a missing file fails the check instead of
# starting the flow.
FLAT_TILE_NETLIST ?= build/mauke_tile/final.v
FLAT_TILE_SPEF    ?= build/mauke_tile/final.spef
FLAT_TOP_NETLIST  ?= build/mauke_fr/final.v
FLAT_TOP_SPEF     ?= build/mauke_fr/final.spef
FLAT_BUILD        ?= build/checks/flat_timing

FLAT_RUNS := func_SS func_FF shift_SS shift_FF

# mode, corner, top netlist, reports folder
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_TOP_NETLIST=$(3) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_KIT=$(FLAT_BUILD)/kit/$(2) FLAT_REPORTS=$(4) $(STA) scripts/flat_timing/flat_timing.tcl

# ----------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------
# Each corner's Liberty is expanded once, ahead of the runs, so that
# parallel runs of one corner never write the same file.
$(FLAT_BUILD)/kit/%.done: flow/common/kit.tcl
	@mkdir -p $(@D)
	echo 'source flow/common/kit.tcl; kit_liberty $* {RVT LVT SLVT} $(FLAT_BUILD)/kit/$*' | tclsh
	@touch $@

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
# Every run leaves its status, so that one failing run does not stop
# the others and make -j can run them side by side.
.PHONY: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(FLAT_BUILD)/kit/SS.done $(FLAT_BUILD)/kit/FF.done
	@mkdir -p $(FLAT_BUILD)/$*
	@rm -f $(FLAT_BUILD)/$*.status
	@echo "flat timing $*"
	@start=$$(date +%s); \
	$(call flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_TOP_NETLIST),$(FLAT_BUILD)/$*) \
	  > $(FLAT_BUILD)/$*.log 2>&1; \
	echo $$? > $(FLAT_BUILD)/$*.status; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $(FLAT_BUILD)/$*.log

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  echo "== $$run ($$(tail -1 $(FLAT_BUILD)/$$run.log))"; \
	  grep -E '^(PASS|FAIL) ' $(FLAT_BUILD)/$$run.log; \
	  if [ "$$(cat $(FLAT_BUILD)/$$run.status 2>/dev/null)" != 0 ]; then \
	    failed=$$((failed + 1)); \
	    grep -q '^FAIL ' $(FLAT_BUILD)/$$run.log || tail -20 $(FLAT_BUILD)/$$run.log; \
	  fi; \
	done; \
	echo "flat-timing: $$failed of $(words $(FLAT_RUNS)) runs failed, reports in $(FLAT_BUILD)"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------
# Tile (2, 1) clocked through 40 hold buffers must fail the insertion
# delay, with one of its own registers as the latest.
FLAT_BAD := $(FLAT_BUILD)/slow_tile_clock

flat-timing-selftest: $(FLAT_BUILD)/kit/SS.done
	@mkdir -p $(FLAT_BAD)
	python3 tests/cases/flat_timing_slow_tile_clock.py $(FLAT_TOP_NETLIST) $(FLAT_BAD)/mauke_fr.v
	@if $(call flat_timing,func,SS,$(FLAT_BAD)/mauke_fr.v,$(FLAT_BAD)) > $(FLAT_BAD).log 2>&1; then \
	  echo "flat-timing-selftest: the bad netlist passed"; exit 1; fi
	@grep -E '^(PASS|FAIL) ' $(FLAT_BAD).log || { tail -20 $(FLAT_BAD).log; exit 1; }
	@grep -q '^FAIL core_clk insertion delay: .*(latest u_tile_r2_c1/' $(FLAT_BAD).log \
	  || { echo "flat-timing-selftest: the bad netlist failed for another reason"; exit 1; }
	@echo "flat-timing-selftest: the bad netlist failed as expected"
