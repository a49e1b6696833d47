# ----------------------------------------------------------------------
# backend.mk
# Clock tree, routing, final views and timing models
# ----------------------------------------------------------------------

backend_tcl  = $(common_tcl) flow/common/backend.tcl flow/common/backend_defaults.tcl
level_sdc    = $(wildcard sdc/$(1)_*.sdc)

# Detailed routing, in the route and change stages, takes more threads.
# The setting is private, so that the stages before keep their hashes,
# and overrides THREADS given on make's command line.
ROUTE_THREADS ?= 8
build/%/route.hash build/%/route.odb build/%/eco.hash build/%/eco.odb: private override THREADS = $(ROUTE_THREADS)

# The global route stage runs in a GUI session on an offscreen display,
# because OpenROAD fills the congestion heat map only there.
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit

# ----------------------------------------------------------------------
# Stage hashes
# ----------------------------------------------------------------------
# A level adds the scripts that its tree stage sources as CTS_INPUTS_LEVEL.
build/%/cts.hash: build/%/place.odb FORCE
	@$(stamp) "Placement Clock_tree" $< flow/common/cts.tcl $(CTS_INPUTS_$*) \
	  $(backend_tcl) $(call level_sdc,$*)

build/%/global_route.hash: build/%/cts.odb FORCE
	@$(stamp) "Placement Clock_tree Global_routing" $< flow/common/global_route.tcl \
	  flow/common/congestion_image.py $(backend_tcl) $(call level_sdc,$*)

build/%/route.hash: build/%/global_route.odb FORCE
	@$(stamp) "Placement Clock_tree Detailed_routing Finishing" $< flow/common/detail_route.tcl \
	  $(backend_tcl) $(call level_sdc,$*)

# A level adds its own change-stage repairs as ECO_INPUTS_LEVEL.
build/%/eco.hash: build/%/route.odb FORCE
	@$(stamp) "Placement Clock_tree Global_routing Detailed_routing Change_stage Finishing" $< build/$*/route.spef \
	  build/$*/reports/detail_route_drc.rpt flow/common/eco.tcl $(ECO_INPUTS_$*) \
	  $(backend_tcl) $(call level_sdc,$*)

# A level adds the layouts of its hardened blocks as FINISH_INPUTS_LEVEL.
build/%/final.hash: build/%/eco.odb FORCE
	@$(stamp) "Clock_tree Finishing" $< flow/common/finish.tcl flow/common/gds.py \
	  $(backend_tcl) $(call level_sdc,$*) $(FINISH_INPUTS_$*)

build/%/views.hash: build/%/final.odb FORCE
	@$(stamp) "Views" $< build/$*/final.spef flow/common/views.tcl $(backend_tcl) $(call level_sdc,$*)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
build/%/cts.odb: build/%/cts.hash
	$(call run_stage,$(OPENROAD) flow/common/cts.tcl,clock tree,cts)

build/%/global_route.odb: build/%/global_route.hash
	$(call run_stage,$(OPENROAD_GUI) flow/common/global_route.tcl,global route,global_route)

build/%/route.odb: build/%/route.hash
	$(call run_stage,$(OPENROAD) flow/common/detail_route.tcl,detailed route,detail_route)

build/%/route.spef: build/%/route.odb ;

build/%/eco.odb: build/%/eco.hash
	$(call run_stage,$(OPENROAD) flow/common/eco.tcl,engineering change,eco)

build/%/final.odb: build/%/final.hash
	$(call run_stage,$(OPENROAD) flow/common/finish.tcl,finishing,finish)

build/%/final.def build/%/final.v build/%/final_power.v build/%/final.spef build/%/final.gds: build/%/final.odb ;

# ----------------------------------------------------------------------
# Views for the level above
# ----------------------------------------------------------------------
# Each Liberty view comes from a session with one corner loaded: with
# both, the fast view gets the slow clock-to-output.
build/%/views/abstract.done: build/%/views.hash
	$(call run_stage,VIEW=lef $(OPENROAD) flow/common/views.tcl,abstract,views_lef)
	@touch $@

build/%/views/ss.done: build/%/views.hash
	$(call run_stage,VIEW=SS $(OPENROAD) flow/common/views.tcl,slow timing model,views_ss)
	@touch $@

build/%/views/tt.done: build/%/views.hash
	$(call run_stage,VIEW=TT $(OPENROAD) flow/common/views.tcl,typical timing model,views_tt)
	@touch $@

build/%/views/ff.done: build/%/views.hash
	$(call run_stage,VIEW=FF $(OPENROAD) flow/common/views.tcl,fast timing model,views_ff)
	@touch $@

cts-%:          build/%/cts.odb ;
global-route-%: build/%/global_route.odb ;
route-%:        build/%/route.odb ;
eco-%:          build/%/eco.odb ;
final-%:        build/%/final.odb ;
views-%:        build/%/views/abstract.done build/%/views/ss.done build/%/views/tt.done build/%/views/ff.done ;

# ----------------------------------------------------------------------
# Routed layout picture
# ----------------------------------------------------------------------
# Drawn again at every call; it takes seconds.
build/%/reports/final_layout.png: build/%/final.odb FORCE
	klayout -zz -r flow/common/gds_image.py -rd gds=build/$*/final.gds -rd png=$@

picture-%: build/%/reports/final_layout.png ;
