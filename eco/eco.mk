# Release 1.1: the link fault ECO on the release 1.0 databases

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_TILE_RTL := $(addprefix $(ECO_SRC)/,$(TILE_RTL))
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_BENCH := $(addprefix $(ECO_SRC)/,tb/fcu_model_pkg.sv tb/fcu_tb.sv)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# Patched copies of the released RTL and testbench. The stamp hashes every released source by its own list,
# not by TOP_RTL, which the 1.25 GHz grade's sub-makes set to the patched copies: hashed by that, the stamp
# read as changed in those sub-makes and the copy was written again while other steps read it.
ECO_RELEASED_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv rtl/*/*.f))
$(ECO_SRC)/inputs.hash: FORCE
	$(call update_stamp,$(call content_hash,$(ECO_RELEASED_SOURCES) tb/fcu_model_pkg.sv tb/fcu_tb.sv $(wildcard $(ECO_PATCHES))))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.hash
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(wildcard $(ECO_PATCHES)); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

$(ECO_TILE_RTL) $(ECO_TOP_RTL) $(ECO_BENCH): $(ECO_SRC)/applied

include tools/eco.mk

.PHONY: eco-synth
eco-synth: $(ECO_TILE_NETLIST) $(ECO_TOP_NETLIST)

# Tile ECO on the release 1.0 routed tile, then the released final and view scripts on its result
ECO_TILE := $(ECO)/fcu_tile
ECO_TILE_VIEWS := $(ECO_TILE)/views

define eco_tile_stage
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(ECO_TILE) SDC=$(TILE_SDC) THREADS=$(THREADS) $(2) \
	  $(PNR) flow/fcu_tile/$(1) 2>&1 | tee $(@D)/$(basename $(1))$(3).log
	$(call check_stage_log,$(@D)/$(basename $(1))$(3).log)
endef

.PHONY: eco-tile eco-tile-views
eco-tile: $(ECO_TILE)/final/fcu_tile.gds $(ECO_TILE)/final/fcu_tile.png

eco-tile-views: $(ECO_TILE_VIEWS)/fcu_tile.lef $(foreach corner,$(TILE_CORNERS),$(ECO_TILE_VIEWS)/fcu_tile_$(corner).lib)

$(ECO_TILE)/route/inputs.hash: FORCE $(TILE_LAYOUT)/final/fcu_tile.odb
	$(call update_stamp,$(call content_hash,$(TILE_LAYOUT)/final/fcu_tile.def $(TILE_SDC) $(TILE_FLOW) flow/lib/eco.tcl flow/fcu_tile/eco.tcl,$(PNR_VERSION)))

$(ECO_TILE)/final/inputs.hash: FORCE $(ECO_TILE)/route/fcu_tile.odb
	$(call update_stamp,$(call content_hash,$(ECO_TILE)/route/fcu_tile.def $(TILE_SDC) $(TILE_FLOW) flow/fcu_tile/finish.tcl,$(PNR_VERSION)))

$(ECO_TILE_VIEWS)/inputs.hash: FORCE $(ECO_TILE)/final/fcu_tile.odb
	$(call update_stamp,$(call content_hash,$(ECO_TILE)/final/fcu_tile.def $(TILE_SDC) $(TILE_FLOW) flow/fcu_tile/abstract.tcl flow/fcu_tile/timing_model.tcl,$(PNR_VERSION)))

$(ECO_TILE)/route/fcu_tile.odb: $(ECO_TILE)/route/inputs.hash
	$(call eco_tile_stage,eco.tcl,START=$(TILE_LAYOUT)/final/fcu_tile.odb)

$(ECO_TILE)/route/fcu_tile.def: $(ECO_TILE)/route/fcu_tile.odb

$(ECO_TILE)/final/fcu_tile.odb: $(ECO_TILE)/final/inputs.hash
	$(call eco_tile_stage,finish.tcl)

$(ECO_TILE)/final/fcu_tile.def $(ECO_TILE)/final/fcu_tile.v $(ECO_TILE)/final/fcu_tile.spef \
  $(ECO_TILE)/final/fcu_tile.gds: $(ECO_TILE)/final/fcu_tile.odb

$(ECO_TILE_VIEWS)/fcu_tile.lef: $(ECO_TILE_VIEWS)/inputs.hash
	$(call eco_tile_stage,abstract.tcl,VIEW_STAGE=final)

$(ECO_TILE_VIEWS)/fcu_tile_%.lib: $(ECO_TILE_VIEWS)/inputs.hash
	$(call eco_tile_stage,timing_model.tcl,CORNER=$* VIEW_STAGE=final,_$*)

# Picture of the ECO'd tile, its added cells in one colour and the released cells wired anew in another
$(ECO_TILE)/final/fcu_tile.png: $(ECO_TILE)/final/fcu_tile.def flow/lib/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ WIDTH=2400 \
	  ADDED=$(ECO_TILE)/eco/added.txt REWIRED=$(ECO_TILE)/eco/rewired.txt openroad -exit -no_init flow/lib/eco_picture.tcl

# Block ECO on the release 1.0 routed block with the ECO tile's views, then the released final script,
# which merges the ECO tile's GDS
ECO_TOP := $(ECO)/fcu_top
ECO_TOP_ENV := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS=$(ECO_TOP) SDC=$(TOP_SDC) TILE_VIEWS=$(ECO_TILE_VIEWS) \
  TILE_GDS=$(ECO_TILE)/final/fcu_tile.gds THREADS=$(TOP_THREADS)
ECO_TILE_LIBS := $(foreach corner,$(TILE_CORNERS),$(ECO_TILE_VIEWS)/fcu_tile_$(corner).lib)

define eco_top_stage
	@mkdir -p $(@D)
	$(ECO_TOP_ENV) $(2) $(PNR) $(TOP_SCRIPTS)/$(1) > $(@D)/$(basename $(1)).log 2>&1 || (tail -20 $(@D)/$(basename $(1)).log; exit 1)
	$(call check_stage_log,$(@D)/$(basename $(1)).log)
endef

.PHONY: eco-top
eco-top: $(ECO_TOP)/final/fcu_top.gds

$(ECO_TOP)/route/inputs.hash: FORCE $(TOP_RESULTS)/final/fcu_top.odb $(ECO_TILE_VIEWS)/fcu_tile.lef $(ECO_TILE_LIBS)
	$(call update_stamp,$(call content_hash,$(TOP_RESULTS)/final/fcu_top.def $(TOP_SDC) $(ECO_TILE_VIEWS)/fcu_tile.lef $(ECO_TILE_LIBS) $(TOP_SETTINGS) $(TOP_SCRIPTS)/setup.tcl flow/lib/eco.tcl $(TOP_SCRIPTS)/eco.tcl,$(PNR_VERSION)))

$(ECO_TOP)/final/inputs.hash: FORCE $(ECO_TOP)/route/fcu_top.odb $(ECO_TILE)/final/fcu_tile.gds
	$(call update_stamp,$(call content_hash,$(ECO_TOP)/route/fcu_top.def $(TOP_SDC) $(ECO_TILE_LIBS) $(ECO_TILE)/final/fcu_tile.gds $(TOP_SETTINGS) $(TOP_SCRIPTS)/setup.tcl $(TOP_SCRIPTS)/final.tcl,$(PNR_VERSION)))

$(ECO_TOP)/route/fcu_top.odb: $(ECO_TOP)/route/inputs.hash
	$(call eco_top_stage,eco.tcl,START=$(TOP_RESULTS)/final/fcu_top.odb)
	grep '^eco:' $(@D)/eco.log

$(ECO_TOP)/final/fcu_top.odb: $(ECO_TOP)/final/inputs.hash
	$(call eco_top_stage,final.tcl)
	cat $(@D)/slack.rpt $(@D)/clock.rpt

$(ECO_TOP)/final/fcu_top.def $(ECO_TOP)/final/fcu_top.v $(ECO_TOP)/final/fcu_top.spef \
  $(ECO_TOP)/final/fcu_top.gds: $(ECO_TOP)/final/fcu_top.odb
