# Top layout stages

TOP_RESULTS ?= build/fcu_top
TOP_SCRIPTS := flow/fcu_top
TOP_NETLIST ?= $(TOP_RESULTS)/synth/fcu_top.v
TOP_SDC ?= constraints/fcu_top.func.sdc
TOP_TILE_VIEWS ?= build/fcu_tile/views
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_THREADS ?= 4

TOP_SETTINGS := $(TOP_SCRIPTS)/setup.tcl flow/lib/platform.tcl flow/lib/stage.tcl
TOP_ENV := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(TOP_RESULTS) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
  TILE_VIEWS=$(TOP_TILE_VIEWS) THREADS=$(TOP_THREADS)

# Run a top stage script and keep its log beside its database
define top_stage
	@mkdir -p $(@D)
	$(TOP_ENV) $(1) $(TOP_SCRIPTS)/$(2) > $(@D)/$(basename $(2)).log 2>&1 || (tail -20 $(@D)/$(basename $(2)).log; exit 1)
endef

.PHONY: floorplan-top place-top picture-top

floorplan-top: $(TOP_RESULTS)/floorplan/fcu_top.odb $(TOP_RESULTS)/floorplan/power_sources.toml

place-top: $(TOP_RESULTS)/place/fcu_top.odb

picture-top: $(TOP_RESULTS)/place/fcu_top.png

# Stage stamps, each over the content of the stage's inputs
$(TOP_RESULTS)/floorplan/inputs.hash: FORCE $(TOP_NETLIST) $(TOP_TILE_VIEWS)/fcu_tile.lef
	$(call update_stamp,$(call content_hash,$(TOP_NETLIST) $(TOP_SDC) $(TOP_TILE_VIEWS)/fcu_tile.lef $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SETTINGS),$(PNR_VERSION)))

$(TOP_RESULTS)/floorplan/bumps.hash: FORCE $(TOP_RESULTS)/floorplan/fcu_top.odb
	$(call update_stamp,$(call content_hash,$(TOP_RESULTS)/floorplan/fcu_top.def $(TOP_SCRIPTS)/bumps.tcl $(TOP_SETTINGS),$(PNR_VERSION)))

$(TOP_RESULTS)/place/inputs.hash: FORCE $(TOP_RESULTS)/floorplan/fcu_top.odb $(foreach corner,$(TILE_CORNERS),$(TOP_TILE_VIEWS)/fcu_tile_$(corner).lib)
	$(call update_stamp,$(call content_hash,$(TOP_RESULTS)/floorplan/fcu_top.def $(TOP_SDC) $(wildcard $(TOP_TILE_VIEWS)/fcu_tile*.lib) $(TOP_SCRIPTS)/place.tcl $(TOP_SETTINGS),$(PNR_VERSION)))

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

$(TOP_RESULTS)/place/fcu_top.png: $(TOP_RESULTS)/place/fcu_top.odb $(TOP_SCRIPTS)/picture.tcl
	$(call top_stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init,picture.tcl)
