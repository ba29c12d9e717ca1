# Tile layout

TILE_LAYOUT := build/fcu_tile
TILE_VIEWS := $(TILE_LAYOUT)/views
# Settings of a speed grade other than the released one, sourced after setup.tcl (none for the release)
TILE_GRADE_SETUP ?=
TILE_FLOW := flow/lib/platform.tcl flow/lib/stage.tcl flow/lib/ports.tcl flow/fcu_tile/setup.tcl $(TILE_GRADE_SETUP)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TILE_CORNERS := SS TT FF
# Stage whose database the views are written from: final for the hand-off, place for an early start at the top
TILE_VIEW_STAGE ?= final
# Width in pixels of the routed tile's picture
TILE_PICTURE_WIDTH ?= 1200
# 1 to colour the units in it, as in the placed tile's picture
TILE_PICTURE_UNITS ?= 0

# Run a tile stage script with its settings and keep its log beside its database
define tile_stage
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(TILE_LAYOUT) NETLIST=$(TILE_NETLIST) SDC=$(TILE_SDC) \
	  THREADS=$(THREADS) GRADE_SETUP=$(TILE_GRADE_SETUP) $(2) $(PNR) flow/fcu_tile/$(1) 2>&1 | tee $(@D)/$(basename $(1))$(3).log
	$(call check_stage_log,$(@D)/$(basename $(1))$(3).log)
endef

.PHONY: floorplan-tile place-global-tile place-tile abstract-tile pictures-tile \
  check-floorplan-tile check-floorplan-tile-bad

floorplan-tile: $(TILE_LAYOUT)/floorplan/fcu_tile.odb

place-global-tile: $(TILE_LAYOUT)/place_global/fcu_tile.odb

place-tile: $(TILE_LAYOUT)/place/fcu_tile.odb

abstract-tile: $(TILE_VIEWS)/fcu_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/fcu_tile_$(corner).lib)

pictures-tile: $(TILE_LAYOUT)/place/fcu_tile.png $(TILE_LAYOUT)/place/fcu_tile_pins.png

# Stage stamps, each over the content of the stage's inputs
# The floorplan takes the settings up to the placement section, so that a placement setting leaves it alone.
TILE_FLOORPLAN_SETUP = $(shell sed -n '1,/^# Placement/p' flow/fcu_tile/setup.tcl | sha256sum)
# Placement takes them up to the timing scenes, so that a later stage's setting leaves it alone too.
TILE_PLACE_SETUP = $(shell sed -n '1,/^# Timing scenes/p' flow/fcu_tile/setup.tcl | sha256sum)

$(TILE_LAYOUT)/floorplan/inputs.hash: FORCE $(TILE_NETLIST)
	$(call update_stamp,$(call content_hash,$(TILE_NETLIST) $(TILE_SDC) $(filter-out %/setup.tcl,$(TILE_FLOW)) flow/fcu_tile/floorplan.tcl,$(PNR_VERSION) $(TILE_FLOORPLAN_SETUP)))

$(TILE_LAYOUT)/place_global/inputs.hash: FORCE $(TILE_LAYOUT)/floorplan/fcu_tile.odb
	$(call update_stamp,$(call content_hash,$(TILE_LAYOUT)/floorplan/fcu_tile.def $(TILE_SDC) $(filter-out %/setup.tcl,$(TILE_FLOW)) flow/fcu_tile/place.tcl,$(PNR_VERSION) $(TILE_PLACE_SETUP)))

$(TILE_LAYOUT)/place/inputs.hash: FORCE $(TILE_LAYOUT)/place_global/fcu_tile.odb
	$(call update_stamp,$(call content_hash,$(TILE_LAYOUT)/place_global/fcu_tile.def $(TILE_SDC) $(filter-out %/setup.tcl,$(TILE_FLOW)) flow/fcu_tile/place_detail.tcl,$(PNR_VERSION) $(TILE_PLACE_SETUP)))

$(TILE_VIEWS)/inputs.hash: FORCE $(TILE_LAYOUT)/$(TILE_VIEW_STAGE)/fcu_tile.odb
	$(call update_stamp,$(call content_hash,$(TILE_LAYOUT)/$(TILE_VIEW_STAGE)/fcu_tile.def $(TILE_SDC) $(TILE_FLOW) flow/fcu_tile/abstract.tcl flow/fcu_tile/timing_model.tcl,$(PNR_VERSION) $(TILE_VIEW_STAGE)))

# Stages
$(TILE_LAYOUT)/floorplan/fcu_tile.odb: $(TILE_LAYOUT)/floorplan/inputs.hash
	$(call tile_stage,floorplan.tcl)

$(TILE_LAYOUT)/place_global/fcu_tile.odb: $(TILE_LAYOUT)/place_global/inputs.hash
	$(call tile_stage,place.tcl)

$(TILE_LAYOUT)/place/fcu_tile.odb: $(TILE_LAYOUT)/place/inputs.hash
	$(call tile_stage,place_detail.tcl)

$(TILE_LAYOUT)/place/fcu_tile.def $(TILE_LAYOUT)/place/fcu_tile.v: $(TILE_LAYOUT)/place/fcu_tile.odb

# Views for the top, the timing models one corner a session
$(TILE_VIEWS)/fcu_tile.lef: $(TILE_VIEWS)/inputs.hash
	$(call tile_stage,abstract.tcl,VIEW_STAGE=$(TILE_VIEW_STAGE))

$(TILE_VIEWS)/fcu_tile_%.lib: $(TILE_VIEWS)/inputs.hash
	$(call tile_stage,timing_model.tcl,CORNER=$* VIEW_STAGE=$(TILE_VIEW_STAGE),_$*)

# Pictures of the placed tile and of the pins at the north edge around the lookup group
TILE_PICTURE := QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TILE_LAYOUT)/place/fcu_tile.def
TILE_UNITS := {u_mask_table.*} {u_cell_receive.*} {u_cell_inject.g_link*} {u_cell_inject.g_slot*} \
  {u_depth_compare.depth* u_depth_compare.level*} {u_depth_compare.threshold*} {u_status_builder.*} {u_lookup.*}

$(TILE_LAYOUT)/place/fcu_tile.png: $(TILE_LAYOUT)/place/fcu_tile.def flow/lib/picture.tcl
	$(TILE_PICTURE) IMAGE=$@ WIDTH=1200 HIGHLIGHT='$(TILE_UNITS)' openroad -exit -no_init flow/lib/picture.tcl

$(TILE_LAYOUT)/place/fcu_tile_pins.png: $(TILE_LAYOUT)/place/fcu_tile.def flow/lib/picture.tcl
	$(TILE_PICTURE) IMAGE=$@ WIDTH=1200 GRID=1 NORTH_CENTRE="16 6" openroad -exit -no_init flow/lib/picture.tcl

# Floorplan and scan targets on the placed tile
check-floorplan-tile: $(TILE_LAYOUT)/place/fcu_tile.def
	python3 scripts/check_floorplan.py --setup flow/fcu_tile/setup.tcl $<

# Show that the check fails on a tile with two outer-edge pins swapped
check-floorplan-tile-bad: $(TILE_LAYOUT)/place/fcu_tile.def
	@mkdir -p $(TILE_LAYOUT)/check_bad
	python3 tests/cases/swap_pins.py $< $(TILE_LAYOUT)/check_bad/fcu_tile.def
	@if python3 scripts/check_floorplan.py --setup flow/fcu_tile/setup.tcl $(TILE_LAYOUT)/check_bad/fcu_tile.def; then \
	  echo "check_floorplan: the bad case passed, so the check is broken"; exit 1; \
	else \
	  echo "check_floorplan: the bad case failed as it must"; \
	fi

# Clock tree, routing and the final database, each restarting from the stage before
.PHONY: cts-tile route-tile final-tile views-tile

cts-tile: $(TILE_LAYOUT)/cts/fcu_tile.odb

route-tile: $(TILE_LAYOUT)/route/fcu_tile.odb

final-tile: $(TILE_LAYOUT)/final/fcu_tile.gds $(TILE_LAYOUT)/final/fcu_tile.png

# The clock tree takes the settings up to the routing section.
TILE_CTS_SETUP = $(shell sed -n '1,/^# Routing/p' flow/fcu_tile/setup.tcl | sha256sum)

$(TILE_LAYOUT)/cts/inputs.hash: FORCE $(TILE_LAYOUT)/place/fcu_tile.odb
	$(call update_stamp,$(call content_hash,$(TILE_LAYOUT)/place/fcu_tile.def $(TILE_SDC) $(filter-out %/setup.tcl,$(TILE_FLOW)) flow/fcu_tile/clock.tcl,$(PNR_VERSION) $(TILE_CTS_SETUP)))

$(TILE_LAYOUT)/route/inputs.hash: FORCE $(TILE_LAYOUT)/cts/fcu_tile.odb
	$(call update_stamp,$(call content_hash,$(TILE_LAYOUT)/cts/fcu_tile.def $(TILE_SDC) $(TILE_FLOW) flow/fcu_tile/route.tcl,$(PNR_VERSION)))

$(TILE_LAYOUT)/final/inputs.hash: FORCE $(TILE_LAYOUT)/route/fcu_tile.odb
	$(call update_stamp,$(call content_hash,$(TILE_LAYOUT)/route/fcu_tile.def $(TILE_SDC) $(TILE_FLOW) flow/fcu_tile/finish.tcl,$(PNR_VERSION)))

$(TILE_LAYOUT)/cts/fcu_tile.odb: $(TILE_LAYOUT)/cts/inputs.hash
	$(call tile_stage,clock.tcl)

$(TILE_LAYOUT)/route/fcu_tile.odb: $(TILE_LAYOUT)/route/inputs.hash
	$(call tile_stage,route.tcl)

# The final stage also writes the netlist and streams the GDS
$(TILE_LAYOUT)/final/fcu_tile.odb: $(TILE_LAYOUT)/final/inputs.hash
	$(call tile_stage,finish.tcl)

$(TILE_LAYOUT)/final/fcu_tile.def $(TILE_LAYOUT)/final/fcu_tile.v $(TILE_LAYOUT)/final/fcu_tile.spef \
  $(TILE_LAYOUT)/final/fcu_tile.gds: $(TILE_LAYOUT)/final/fcu_tile.odb

$(TILE_LAYOUT)/final/fcu_tile.png: $(TILE_LAYOUT)/final/fcu_tile.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ WIDTH=$(TILE_PICTURE_WIDTH) \
	  $(if $(filter 1,$(TILE_PICTURE_UNITS)),HIGHLIGHT='$(TILE_UNITS)') openroad -exit -no_init flow/lib/picture.tcl

# Hand-off: the views, the netlist, the parasitics and the GDS of the final database
views-tile: abstract-tile $(TILE_LAYOUT)/final/fcu_tile.v $(TILE_LAYOUT)/final/fcu_tile.spef $(TILE_LAYOUT)/final/fcu_tile.gds
