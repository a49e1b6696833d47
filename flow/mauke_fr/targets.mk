# ----------------------------------------------------------------------
# targets.mk
# Top-level make targets and tile views
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Tile views for the top
# ----------------------------------------------------------------------
# The routed tile's own views are used once the tile flow has written all
# three. Until then they are written here from the placed tile, with
# ideal clocks and estimated parasitics, and every figure of the top that
# rests on them is an estimate. The views are rebuilt only when the hash
# of their sources changes.
TILE_VIEWS        := build/mauke_fr/tile_views
TILE_ROUTED_VIEWS := $(wildcard build/mauke_tile/views/mauke_tile.lef build/mauke_tile/views/mauke_tile_ss.lib \
                       build/mauke_tile/views/mauke_tile_ff.lib)

ifeq ($(words $(TILE_ROUTED_VIEWS)),3)
build/mauke_fr/tile_views.hash: FORCE
	@mkdir -p $(@D)
	@FLOW_THREADS=$(THREADS) flow/common/stamp.sh $@ flow/mauke_tile/config.tcl "Views" $(TILE_ROUTED_VIEWS)

$(TILE_VIEWS)/mauke_tile_ss.lib $(TILE_VIEWS)/mauke_tile_ff.lib $(TILE_VIEWS)/mauke_tile.lef &: build/mauke_fr/tile_views.hash
	@mkdir -p $(TILE_VIEWS)
	cp $(TILE_ROUTED_VIEWS) $(TILE_VIEWS)/
	for corner in ss ff; do echo "copied from build/mauke_tile/views" > $(TILE_VIEWS)/mauke_tile_$$corner.source; done
else
TILE_DATABASE := build/mauke_tile/place.odb

build/mauke_fr/tile_views.hash: FORCE
	@mkdir -p $(@D)
	@FLOW_THREADS=$(THREADS) flow/common/stamp.sh $@ flow/mauke_tile/config.tcl "Views" $(TILE_DATABASE) \
	  flow/mauke_fr/tile_views.tcl flow/common/kit.tcl sdc/mauke_tile_func.sdc

$(TILE_VIEWS)/mauke_tile_ss.lib $(TILE_VIEWS)/mauke_tile.lef &: build/mauke_fr/tile_views.hash
	@mkdir -p build/mauke_fr/logs
	VIEW_CORNER=SS VIEW_DATABASE=$(TILE_DATABASE) VIEW_DIR=$(TILE_VIEWS) FLOW_THREADS=$(THREADS) \
	  $(OPENROAD) flow/mauke_fr/tile_views.tcl > build/mauke_fr/logs/tile_views_ss.log 2>&1

$(TILE_VIEWS)/mauke_tile_ff.lib: build/mauke_fr/tile_views.hash
	@mkdir -p build/mauke_fr/logs
	VIEW_CORNER=FF VIEW_DATABASE=$(TILE_DATABASE) VIEW_DIR=$(TILE_VIEWS) FLOW_THREADS=$(THREADS) \
	  $(OPENROAD) flow/mauke_fr/tile_views.tcl > build/mauke_fr/logs/tile_views_ff.log 2>&1
endif

tile-views: $(TILE_VIEWS)/mauke_tile_ss.lib $(TILE_VIEWS)/mauke_tile.lef $(TILE_VIEWS)/mauke_tile_ff.lib

TILE_VIEW_FILES := $(TILE_VIEWS)/mauke_tile.lef $(TILE_VIEWS)/mauke_tile_ss.lib $(TILE_VIEWS)/mauke_tile_ff.lib

# The top's tree stage builds its own tree and sets the routing keep-outs
# over the tiles, which the database then carries to the later stages.
CTS_INPUTS_mauke_fr := flow/mauke_fr/clock_tree.tcl flow/mauke_fr/route_keepouts.tcl flow/mauke_fr/scan_order.tcl

# The top's change stage adds repairs of its own.
ECO_INPUTS_mauke_fr := flow/mauke_fr/eco_repairs.tcl flow/mauke_fr/eco_hold_buffers.tcl

# The top's GDS takes in the routed tile's layout.
FINISH_INPUTS_mauke_fr := build/mauke_tile/final.gds

# ----------------------------------------------------------------------
# Top stages beyond the common ones
# ----------------------------------------------------------------------
# The floorplan also follows the contents of the tile views.
build/mauke_fr/floorplan.hash: build/mauke_fr/synth.v $(TILE_VIEW_FILES) FORCE
	@FLOW_THREADS=$(THREADS) flow/common/stamp.sh $@ flow/mauke_fr/config.tcl "Synthesis Floorplan" $< \
	  flow/common/floorplan.tcl $(common_tcl) flow/mauke_fr/floorplan.tcl $(wildcard sdc/mauke_fr_*.sdc) $(TILE_VIEW_FILES)

# The placement guides are built in the pins stage, after scan
# replacement, so that stage also follows regions.tcl and the placement
# settings. The grid stage follows the bump sites.
build/mauke_fr/pins.hash: build/mauke_fr/floorplan.odb FORCE
	@FLOW_THREADS=$(THREADS) flow/common/stamp.sh $@ flow/mauke_fr/config.tcl "Pins Power_grid Placement" $< \
	  flow/common/pins.tcl $(common_tcl) flow/mauke_fr/pins.tcl flow/mauke_fr/regions.tcl

build/mauke_fr/pdn.hash: build/mauke_fr/pins.odb FORCE
	@FLOW_THREADS=$(THREADS) flow/common/stamp.sh $@ flow/mauke_fr/config.tcl "Power_grid" $< \
	  flow/common/pdn.tcl $(common_tcl) flow/mauke_fr/pdn.tcl flow/mauke_fr/bumps.tcl

build/mauke_fr/global_place.hash: build/mauke_fr/pdn.odb FORCE
	@FLOW_THREADS=$(THREADS) flow/common/stamp.sh $@ flow/mauke_fr/config.tcl "Placement" $< \
	  flow/common/global_place.tcl $(common_tcl) flow/mauke_fr/scan_chains.tcl $(wildcard sdc/mauke_fr_*.sdc)

TOP_STAGE = FLOW_LEVEL=mauke_fr FLOW_BUILD=build/mauke_fr FLOW_THREADS=$(THREADS)

build/mauke_fr/reports/bumps.txt: build/mauke_fr/pdn.odb flow/mauke_fr/feed_points.tcl flow/mauke_fr/bumps.tcl
	$(TOP_STAGE) $(OPENROAD) flow/mauke_fr/feed_points.tcl > build/mauke_fr/logs/feed_points.log 2>&1

# The trial global route runs once per strip height, on the placed top.
build/mauke_fr/strip_route.hash: build/mauke_fr/place.odb FORCE
	@FLOW_THREADS=$(ROUTE_THREADS) flow/common/stamp.sh $@ flow/mauke_fr/config.tcl "Floorplan Placement" $< \
	  flow/mauke_fr/strip_route.tcl flow/mauke_fr/route_keepouts.tcl flow/common/congestion_image.py \
	  $(backend_tcl) $(wildcard sdc/mauke_fr_*.sdc)

build/mauke_fr/strip_route.odb: build/mauke_fr/strip_route.hash
	$(TOP_STAGE) FLOW_THREADS=$(ROUTE_THREADS) ROUTE_STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui \
	  flow/mauke_fr/strip_route.tcl > build/mauke_fr/logs/strip_route.log 2>&1

feed-points-mauke_fr: build/mauke_fr/reports/bumps.txt
strip-route-mauke_fr: build/mauke_fr/strip_route.odb

.PHONY: tile-views feed-points-mauke_fr strip-route-mauke_fr
