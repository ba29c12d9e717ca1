# Top layout stages

TOP_RESULTS ?= build/fcu_top
TOP_SCRIPTS := flow/fcu_top
TOP_NETLIST ?= $(TOP_RESULTS)/synth/fcu_top.v
TOP_SDC ?= constraints/fcu_top.func.sdc
TOP_TILE_VIEWS ?= build/fcu_tile/views
TOP_TILE_GDS ?= build/fcu_tile/final/fcu_tile.gds
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_THREADS ?= 4
# Width in pixels of the routed top's picture
TOP_PICTURE_WIDTH ?= 1600

# Settings of a speed grade other than the released one, sourced after setup.tcl (none for the release)
TOP_GRADE_SETUP ?=
# Files that the grade's settings read, hashed with them
TOP_GRADE_FILES ?=
TOP_SETTINGS := flow/lib/platform.tcl flow/lib/stage.tcl $(TOP_GRADE_SETUP) $(TOP_GRADE_FILES)
TOP_ENV := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(TOP_RESULTS) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
  TILE_VIEWS=$(TOP_TILE_VIEWS) TILE_GDS=$(TOP_TILE_GDS) THREADS=$(TOP_THREADS) GRADE_SETUP=$(TOP_GRADE_SETUP)

# Each stage takes the settings up to its own section, so that a later stage's setting leaves it alone
top_setup = $(shell sed -n '1,/^# $(1)/p' $(TOP_SCRIPTS)/setup.tcl | sha256sum)

# Run a top stage script and keep its log beside its database
define top_stage
	@mkdir -p $(@D)
	$(TOP_ENV) $(1) $(TOP_SCRIPTS)/$(2) > $(@D)/$(basename $(2)).log 2>&1 || (tail -20 $(@D)/$(basename $(2)).log; exit 1)
endef

.PHONY: floorplan-top place-top picture-top cts-top route-top final-top

floorplan-top: $(TOP_RESULTS)/floorplan/fcu_top.odb $(TOP_RESULTS)/floorplan/power_sources.toml

place-top: $(TOP_RESULTS)/place/fcu_top.odb

picture-top: $(TOP_RESULTS)/place/fcu_top.png $(TOP_RESULTS)/final/fcu_top.png

cts-top: $(TOP_RESULTS)/cts/fcu_top.odb

route-top: $(TOP_RESULTS)/route/fcu_top.odb

final-top: $(TOP_RESULTS)/final/fcu_top.gds

# Stage stamps, each over the content of the stage's inputs
$(TOP_RESULTS)/floorplan/inputs.hash: FORCE $(TOP_NETLIST) $(TOP_TILE_VIEWS)/fcu_tile.lef
	$(call update_stamp,$(call content_hash,$(TOP_NETLIST) $(TOP_SDC) $(TOP_TILE_VIEWS)/fcu_tile.lef $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SETTINGS),$(PNR_VERSION) $(call top_setup,Placement)))

$(TOP_RESULTS)/floorplan/bumps.hash: FORCE $(TOP_RESULTS)/floorplan/fcu_top.odb
	$(call update_stamp,$(call content_hash,$(TOP_RESULTS)/floorplan/fcu_top.def $(TOP_SCRIPTS)/bumps.tcl $(TOP_SETTINGS),$(PNR_VERSION) $(call top_setup,Placement)))

$(TOP_RESULTS)/place/inputs.hash: FORCE $(TOP_RESULTS)/floorplan/fcu_top.odb $(foreach corner,$(TILE_CORNERS),$(TOP_TILE_VIEWS)/fcu_tile_$(corner).lib)
	$(call update_stamp,$(call content_hash,$(TOP_RESULTS)/floorplan/fcu_top.def $(TOP_SDC) $(wildcard $(TOP_TILE_VIEWS)/fcu_tile*.lib) $(TOP_SCRIPTS)/place.tcl $(TOP_SETTINGS),$(PNR_VERSION) $(call top_setup,Timing scenes)))

$(TOP_RESULTS)/cts/inputs.hash: FORCE $(TOP_RESULTS)/place/fcu_top.odb
	$(call update_stamp,$(call content_hash,$(TOP_RESULTS)/place/fcu_top.def $(TOP_SDC) $(wildcard $(TOP_TILE_VIEWS)/fcu_tile*.lib) $(TOP_SCRIPTS)/clock.tcl $(TOP_SETTINGS),$(PNR_VERSION) $(call top_setup,Routing)))

$(TOP_RESULTS)/route/inputs.hash: FORCE $(TOP_RESULTS)/cts/fcu_top.odb
	$(call update_stamp,$(call content_hash,$(TOP_RESULTS)/cts/fcu_top.def $(TOP_SDC) $(wildcard $(TOP_TILE_VIEWS)/fcu_tile*.lib) $(TOP_SCRIPTS)/route.tcl $(TOP_SETTINGS) $(TOP_SCRIPTS)/setup.tcl,$(PNR_VERSION)))

# A grade may add a timing ECO stage between routing and the final stage: TOP_TIMING_ECO names the
# constraints that it times (none for the released grade, whose final stage opens the routed database)
TOP_TIMING_ECO ?=
TOP_FINAL_FROM := $(if $(TOP_TIMING_ECO),eco,route)

$(TOP_RESULTS)/eco/inputs.hash: FORCE $(TOP_RESULTS)/route/fcu_top.odb
	$(call update_stamp,$(call content_hash,$(TOP_RESULTS)/route/fcu_top.def $(TOP_TIMING_ECO) $(wildcard $(TOP_TILE_VIEWS)/fcu_tile*.lib) $(TOP_SCRIPTS)/timing_eco.tcl flow/lib/eco.tcl $(TOP_SETTINGS) $(TOP_SCRIPTS)/setup.tcl,$(PNR_VERSION)))

$(TOP_RESULTS)/final/inputs.hash: FORCE $(TOP_RESULTS)/$(TOP_FINAL_FROM)/fcu_top.odb $(TOP_TILE_GDS)
	$(call update_stamp,$(call content_hash,$(TOP_RESULTS)/$(TOP_FINAL_FROM)/fcu_top.def $(TOP_SDC) $(wildcard $(TOP_TILE_VIEWS)/fcu_tile*.lib) $(TOP_TILE_GDS) $(TOP_SCRIPTS)/final.tcl $(TOP_SETTINGS) $(TOP_SCRIPTS)/setup.tcl,$(PNR_VERSION) $(TOP_FINAL_FROM)))

# Stages
$(TOP_RESULTS)/floorplan/fcu_top.odb: $(TOP_RESULTS)/floorplan/inputs.hash
	$(call top_stage,$(PNR),floorplan.tcl)
	$(call check_stage_log,$(@D)/floorplan.log)

$(TOP_RESULTS)/floorplan/power_sources.toml: $(TOP_RESULTS)/floorplan/bumps.hash
	$(call top_stage,$(PNR),bumps.tcl)

$(TOP_RESULTS)/place/fcu_top.odb: $(TOP_RESULTS)/place/inputs.hash
	$(call top_stage,$(PNR),place.tcl)
	$(call check_stage_log,$(@D)/place.log)
	cat $(@D)/summary.txt

$(TOP_RESULTS)/place/fcu_top.def: $(TOP_RESULTS)/place/fcu_top.odb

$(TOP_RESULTS)/cts/fcu_top.odb: $(TOP_RESULTS)/cts/inputs.hash
	$(call top_stage,$(PNR),clock.tcl)
	$(call check_stage_log,$(@D)/clock.log)
	cat $(@D)/clock.rpt

$(TOP_RESULTS)/route/fcu_top.odb: $(TOP_RESULTS)/route/inputs.hash
	$(call top_stage,$(PNR),route.tcl)
	$(call check_stage_log,$(@D)/route.log)

# The final stage also writes the netlist and the parasitics and streams the GDS
$(TOP_RESULTS)/eco/fcu_top.odb: $(TOP_RESULTS)/eco/inputs.hash
	$(call top_stage,SDC=$(TOP_TIMING_ECO) $(PNR),timing_eco.tcl)
	$(call check_stage_log,$(@D)/timing_eco.log)
	grep '^eco:' $(@D)/timing_eco.log

$(TOP_RESULTS)/eco/fcu_top.def: $(TOP_RESULTS)/eco/fcu_top.odb

$(TOP_RESULTS)/final/fcu_top.odb: $(TOP_RESULTS)/final/inputs.hash
	$(call top_stage,FINAL_FROM=$(TOP_FINAL_FROM) $(PNR),final.tcl)
	$(call check_stage_log,$(@D)/final.log)
	cat $(@D)/slack.rpt $(@D)/clock.rpt $(@D)/wires.rpt

$(TOP_RESULTS)/final/fcu_top.def $(TOP_RESULTS)/final/fcu_top.v $(TOP_RESULTS)/final/fcu_top.gds: \
  $(TOP_RESULTS)/final/fcu_top.odb

# Pictures of the placed and the routed top
$(TOP_RESULTS)/place/fcu_top.png: $(TOP_RESULTS)/place/fcu_top.odb $(TOP_SCRIPTS)/picture.tcl
	$(call top_stage,QT_QPA_PLATFORM=offscreen STAGE=place $(OPENROAD) -exit -no_init,picture.tcl)

$(TOP_RESULTS)/final/fcu_top.png: $(TOP_RESULTS)/final/fcu_top.odb $(TOP_SCRIPTS)/picture.tcl
	$(call top_stage,QT_QPA_PLATFORM=offscreen STAGE=final WIDTH=$(TOP_PICTURE_WIDTH) $(OPENROAD) -exit -no_init,picture.tcl)

# Copy the bump feed points of the floorplan into the top's sign-off configuration
.PHONY: bumps-top
bumps-top: $(TOP_RESULTS)/floorplan/power_sources.toml
	{ echo "# Bump feed points of fcu_top on its M9 straps"; \
	  echo "# Generated by flow/fcu_top/bumps.tcl from the top's floorplan and copied here by make bumps-top"; \
	  echo; echo "[power]"; sed -n '3,$$p' $<; } > signoff/fcu_top.bumps.toml
