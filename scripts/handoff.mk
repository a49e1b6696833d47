# ----------------------------------------------------------------------
# handoff.mk
# Views for GPU integration and their check
# ----------------------------------------------------------------------

OPENROAD ?= openroad -no_init -no_splash -exit

.PHONY: handoff check-handoff check-handoff-bad check-handoff-selftest pin-map

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
# The final databases of one make signoff run, its tile views and the
# constraints as its sign-off read them. They are not prerequisites, so
# that make reads them as they stand and never starts a stage; a missing
# file stops the target.
HANDOFF_TOP     ?= build/mauke_fr
HANDOFF_TILE    ?= build/mauke_tile
HANDOFF_SIGNOFF ?= build/signoff/mauke_fr
HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    ?= build/handoff_work
HANDOFF_CHECKS  ?= build/checks/handoff

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

HANDOFF_INPUTS = $(addprefix $(HANDOFF_TOP)/,final.odb final.gds final.v final.spef) \
  $(addprefix $(HANDOFF_TILE)/,final.v final.spef views/mauke_tile_ss.lib views/mauke_tile_tt.lib views/mauke_tile_ff.lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/timing/$(mode)/$(corner)/effective.sdc))

# The run that made the databases and the commit of its inputs, as its
# record in runs/ names them, e.g. HANDOFF_RUN=RL03 HANDOFF_COMMIT=8e3a488.
HANDOFF_RUN    ?=
HANDOFF_COMMIT ?=
HANDOFF_WRITER  = $(shell git rev-parse --short HEAD)$(shell git status --porcelain --untracked-files=no | grep -q . && echo ' with uncommitted changes')
HANDOFF_ORIGIN  = run $(HANDOFF_RUN) (make signoff, inputs of commit $(HANDOFF_COMMIT)), written by commit $(HANDOFF_WRITER)

handoff_view = HANDOFF_VIEW=$(1) HANDOFF_TOP_BUILD=$(HANDOFF_TOP) HANDOFF_TILE_VIEWS=$(HANDOFF_TILE)/views \
  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_ORIGIN="$(HANDOFF_ORIGIN)" FLOW_THREADS=$(THREADS) \
  $(OPENROAD) flow/mauke_fr/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(1).log; echo "handoff: the $(1) view failed, see $(HANDOFF_WORK)/$(1).log"; exit 1; }

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# The abstract and one timing model per corner come from their own
# sessions; the layout, netlists, parasitics and constraints are copied.
handoff:
	@test -n "$(HANDOFF_RUN)" -a -n "$(HANDOFF_COMMIT)" \
	  || { echo "handoff: give HANDOFF_RUN and HANDOFF_COMMIT, the run that made the databases and the commit of its inputs"; exit 1; }
	@missing=""; for file in $(HANDOFF_INPUTS); do test -s $$file || missing="$$missing $$file"; done; \
	  test -z "$$missing" || { echo "handoff: missing$$missing"; exit 1; }
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "handoff: abstract"
	@$(call handoff_view,lef)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: $$corner timing model"; \
	  $(call handoff_view,$$corner); \
	done
	cp $(HANDOFF_TOP)/final.gds   $(HANDOFF_DIR)/mauke_fr.gds
	cp $(HANDOFF_TOP)/final.v     $(HANDOFF_DIR)/mauke_fr.v
	cp $(HANDOFF_TOP)/final.spef  $(HANDOFF_DIR)/mauke_fr.spef
	cp $(HANDOFF_TILE)/final.v    $(HANDOFF_DIR)/mauke_tile.v
	cp $(HANDOFF_TILE)/final.spef $(HANDOFF_DIR)/mauke_tile.spef
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SIGNOFF)/timing/$$mode/$$corner/effective.sdc $(HANDOFF_DIR)/mauke_fr_$${mode}_$$(echo $$corner | tr A-Z a-z).sdc; \
	done; done
	@{ echo "# mauke_fr hand-off views, $(HANDOFF_ORIGIN)"; \
	   echo "# written $$(date -u '+%Y-%m-%d %H:%M UTC') from:"; \
	   for file in $(HANDOFF_INPUTS); do echo "#   $$(sha256sum $$file)"; done; \
	   echo "# sha256 and bytes of each view:"; \
	   cd $(HANDOFF_DIR) && for file in $$(ls); do \
	     printf '%s  %12d  %s\n' $$(sha256sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file; done; \
	 } > $(HANDOFF_WORK)/manifest.txt
	@mv $(HANDOFF_WORK)/manifest.txt $(HANDOFF_DIR)/manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------
PYTHON_EXE ?= python3

check_handoff = $(PYTHON_EXE) scripts/handoff/check_handoff.py --views $(1) --tile-views $(HANDOFF_TILE)/views --results $(2)

check-handoff:
	@$(call check_handoff,$(HANDOFF_DIR),$(HANDOFF_CHECKS))

# The fast model swapped for the slow one, one LEF pin on the wrong
# layer and one netlist port bit dropped must each fail.
check-handoff-bad:
	python3 tests/cases/handoff_bad_views.py $(HANDOFF_DIR) $(HANDOFF_CHECKS)_bad/views
	$(call check_handoff,$(HANDOFF_CHECKS)_bad/views,$(HANDOFF_CHECKS)_bad) --corners FF

check-handoff-selftest:
	@mkdir -p $(HANDOFF_CHECKS)_bad
	@if $(MAKE) --no-print-directory check-handoff-bad > $(HANDOFF_CHECKS)_bad/check.log 2>&1; then \
	  echo "check-handoff-selftest: the bad views passed"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_CHECKS)_bad/check.log | cut -c 1-200
	@grep -q "^FAIL ports mauke_fr.v: missing 1 (scan_out\[7\])" $(HANDOFF_CHECKS)_bad/check.log \
	  || { echo "check-handoff-selftest: the dropped port was not reported"; exit 1; }
	@grep -q "^FAIL pins: quad_ready on M5 has no GDS pin shape" $(HANDOFF_CHECKS)_bad/check.log \
	  || { echo "check-handoff-selftest: the moved LEF pin was not reported"; exit 1; }
	@grep -q "^FAIL timing FF: .*clock to output slack" $(HANDOFF_CHECKS)_bad/check.log \
	  || { echo "check-handoff-selftest: the slow model under the fast name was not reported"; exit 1; }
	@echo "check-handoff-selftest: the bad views failed as expected"

# ----------------------------------------------------------------------
# Pin map of the integration notes
# ----------------------------------------------------------------------
pin-map:
	python3 scripts/handoff/pin_map.py --lef $(HANDOFF_DIR)/mauke_fr.lef --manifest $(HANDOFF_DIR)/manifest.txt \
	  --output doc/integration_pins.rst
