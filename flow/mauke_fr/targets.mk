# ----------------------------------------------------------------------
# targets.mk
# Top-level make targets and tile views
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Tile views for the top
# ----------------------------------------------------------------------
# Abstract and timing models come from the tile's latest database. Until
# the tile is routed that is its placement, and every figure of the top
# that rests on these views is an estimate.
TILE_DATABASE ?= $(lastword $(wildcard build/mauke_tile/place.odb build/mauke_tile/final.odb))
TILE_VIEWS    := build/mauke_fr/tile_views

$(TILE_VIEWS)/mauke_tile_ss.lib $(TILE_VIEWS)/mauke_tile.lef: $(TILE_DATABASE) flow/mauke_fr/tile_views.tcl sdc/mauke_tile_func.sdc
	@mkdir -p build/mauke_fr/logs
	VIEW_CORNER=SS VIEW_DATABASE=$< VIEW_DIR=$(TILE_VIEWS) FLOW_THREADS=$(THREADS) \
	  $(OPENROAD) flow/mauke_fr/tile_views.tcl > build/mauke_fr/logs/tile_views_ss.log 2>&1

$(TILE_VIEWS)/mauke_tile_ff.lib: $(TILE_DATABASE) flow/mauke_fr/tile_views.tcl sdc/mauke_tile_func.sdc
	@mkdir -p build/mauke_fr/logs
	VIEW_CORNER=FF VIEW_DATABASE=$< VIEW_DIR=$(TILE_VIEWS) FLOW_THREADS=$(THREADS) \
	  $(OPENROAD) flow/mauke_fr/tile_views.tcl > build/mauke_fr/logs/tile_views_ff.log 2>&1

tile-views: $(TILE_VIEWS)/mauke_tile_ss.lib $(TILE_VIEWS)/mauke_tile.lef $(TILE_VIEWS)/mauke_tile_ff.lib

build/mauke_fr/floorplan.odb: $(TILE_VIEWS)/mauke_tile_ss.lib $(TILE_VIEWS)/mauke_tile_ff.lib $(TILE_VIEWS)/mauke_tile.lef

# ----------------------------------------------------------------------
# Top stages beyond the common ones
# ----------------------------------------------------------------------
# The placement guides are built in the pins stage, after scan
# replacement, so that stage also follows regions.tcl and the placement
# settings. The grid stage follows the bump sites.
build/mauke_fr/pins.hash: build/mauke_fr/floorplan.odb FORCE
	@FLOW_THREADS=$(THREADS) flow/common/stamp.sh $@ flow/mauke_fr/config.tcl "Pins Power_grid Placement" $< \
	  flow/common/pins.tcl $(common_tcl) flow/mauke_fr/pins.tcl flow/mauke_fr/regions.tcl

build/mauke_fr/pdn.hash: build/mauke_fr/pins.odb FORCE
	@FLOW_THREADS=$(THREADS) flow/common/stamp.sh $@ flow/mauke_fr/config.tcl "Power_grid" $< \
	  flow/common/pdn.tcl $(common_tcl) flow/mauke_fr/pdn.tcl flow/mauke_fr/bumps.tcl

TOP_STAGE = FLOW_LEVEL=mauke_fr FLOW_BUILD=build/mauke_fr FLOW_THREADS=$(THREADS)

build/mauke_fr/reports/bumps.txt: build/mauke_fr/pdn.odb flow/mauke_fr/feed_points.tcl flow/mauke_fr/bumps.tcl
	$(TOP_STAGE) $(OPENROAD) flow/mauke_fr/feed_points.tcl > build/mauke_fr/logs/feed_points.log 2>&1

# The trial global route runs once per strip height, on the placed top.
build/mauke_fr/strip_route.odb: build/mauke_fr/place.odb flow/mauke_fr/strip_route.tcl flow/mauke_fr/route_keepouts.tcl
	$(TOP_STAGE) ROUTE_STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/mauke_fr/strip_route.tcl \
	  > build/mauke_fr/logs/strip_route.log 2>&1

feed-points-mauke_fr: build/mauke_fr/reports/bumps.txt
strip-route-mauke_fr: build/mauke_fr/strip_route.odb

.PHONY: tile-views feed-points-mauke_fr strip-route-mauke_fr
