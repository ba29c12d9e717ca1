# Project checks beyond the sign-off command

CHECKS ?= build/checks
CHECK_MODES := func shift
CHECK_CORNERS := SS FF
CHECK_TIMEOUT ?= 3600
TILE_CELL := fcu_tile
TILE_COUNT := 8

# Final views of both levels
CHECK_TILE_NETLIST ?= build/fcu_tile/final/fcu_tile.v
CHECK_TILE_SPEF ?= build/fcu_tile/final/fcu_tile.spef
CHECK_TILE_VIEWS ?= build/fcu_tile/views
CHECK_TILE_LEF := $(CHECK_TILE_VIEWS)/fcu_tile.lef
CHECK_TILE_SIGNOFF ?= build/signoff/fcu_tile.record
CHECK_TOP_SIGNOFF ?= build/signoff/fcu_top.record
CHECK_TOP_DEF ?= build/fcu_top/place/fcu_top.def
# Constraints of each level, as a name that takes .MODE.sdc
CHECK_TILE_SDC ?= constraints/fcu_tile
CHECK_TOP_SDC ?= constraints/fcu_top

# Stage of the top that the top and flat checks read
# Any stage but final has no routed parasitics of the top, so its figures only exercise the scripts and the
# checks then fail.
CHECK_TOP_STAGE ?= final
CHECK_TOP := $(CHECKS)/top_$(CHECK_TOP_STAGE)
ifeq ($(CHECK_TOP_STAGE),final)
CHECK_TOP_NETLIST ?= build/fcu_top/final/fcu_top.v
CHECK_TOP_SPEF ?= build/fcu_top/final/fcu_top.spef
else
CHECK_TOP_NETLIST := $(CHECK_TOP)/fcu_top.v
CHECK_TOP_SPEF :=
CHECK_TOP_BUILT := $(CHECK_TOP_NETLIST)
endif

.PHONY: checks checks-bad check-flat-timing check-flat-timing-bad check-clock-tree check-clock-tree-tile \
  check-clock-tree-bad check-vt-share check-vt-share-bad check-ir-instances check-ir-instances-bad \
  check-floorplan-top check-floorplan-top-bad

checks: check-flat-timing check-clock-tree check-vt-share check-ir-instances check-floorplan-top

checks-bad: check-flat-timing-bad check-clock-tree-bad check-vt-share-bad check-ir-instances-bad \
  check-floorplan-top-bad

# Keep the stamps, library copies and bad constraints that pattern rules make
.PRECIOUS: $(CHECKS)/top_%/def.hash $(CHECKS)/liberty/%.lib $(CHECKS)/bad/%.sdc

# Fail at once where an input is missing, so that no check passes on what it could not read
define require
	@for file in $(1); do \
	  test -s $$file || { echo "check: $$file is missing, so this check can't run"; exit 1; }; \
	done
endef

# Run a check on a bad input and demand that it fails with the given line
# $(1) check command, $(2) its output, $(3) a line that the failure must print
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(1) > $(2); then cat $(2); echo "$(notdir $(basename $(2))): the bad case passed, so the check is broken"; exit 1; fi
	@cat $(2)
	@grep -q -- '$(3)' $(2) || { echo "$(notdir $(basename $(2))): the bad case failed, but not on '$(3)'"; exit 1; }
	@echo "$(notdir $(basename $(2))): the bad case failed as it must"
endef

# Cell libraries of one corner, LVT and SLVT
CHECK_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_libs = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(wildcard $(CHECK_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)) \
  $(CHECKS)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Copy the sequential libraries without the condition on the clock gates' arcs
# OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1, so in shift mode every
# register behind a gate would be left untimed.
$(CHECKS)/liberty/%.lib: $(CHECK_NLDM)/%.lib
	@mkdir -p $(@D)
	grep -q 'when : "(ENA) + (!ENA \* SE)";' $<
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@

# One timing session of a level in the mode and corner that the table's name gives (MODE_CORNER.tsv)
# $(1) module, $(2) netlists, $(3) the top's SPEF, $(4) the tile's SPEF for each tile instance, $(5) SDC,
# $(6) more libraries
session_mode = $(word 1,$(subst _, ,$(basename $(notdir $@))))
session_corner = $(word 2,$(subst _, ,$(basename $(notdir $@))))
define sta_session
	$(call require,$(2) $(3) $(4) $(5) $(6))
	@mkdir -p $(@D)
	@echo "sta session: $(1) in $(session_mode) at $(session_corner), $(strip $(5)), log in $(basename $@).log"
	@DESIGN=$(1) HOPS='$(if $(filter fcu_top,$(1)),$(SCAN_HOPS))' NETLISTS='$(strip $(2))' TOP_SPEF='$(strip $(3))' BLOCK_SPEFS='$(if $(strip $(4)),$(TILE_CELL) $(strip $(4)))' \
	  SDC=$(strip $(5)) MODE=$(session_mode) CORNER=$(session_corner) \
	  LIBERTY='$(strip $(call check_libs,$(session_corner)) $(6))' OUT=$@ \
	  timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit scripts/level_timing.tcl 2>&1 \
	  | tee $(basename $@).log | awk '/^level_timing:|^Error/ { print; fflush() }'
endef

# Scan hops from one tile to the next, reported at the top and flat: two tiles side by side, and the hop across
# the die from the north row's east end to the south row's west end
SCAN_HOPS := u_tile_0/scan_out[0] u_tile_1/scan_in[0] u_tile_3/scan_out[0] u_tile_4/scan_in[0]

session_libs = $$(call check_libs,$$(word 2,$$(subst _, ,$$*)))
sessions = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(1)/$(mode)_$(corner).tsv))
TILE_SESSIONS := $(call sessions,$(CHECKS)/tile)
TOP_SESSIONS := $(call sessions,$(CHECK_TOP)/top)
FLAT_SESSIONS := $(call sessions,$(CHECK_TOP)/flat)

# Content stamps of each level's inputs
# The sessions hang on these stamps and never on a file of the layout, so that no check can start a layout stage.
CHECK_TILE_INPUTS := $(CHECK_TILE_NETLIST) $(CHECK_TILE_SPEF) $(CHECK_TILE_SDC).func.sdc $(CHECK_TILE_SDC).shift.sdc
CHECK_TOP_INPUTS := $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_TOP_SDC).func.sdc $(CHECK_TOP_SDC).shift.sdc
CHECK_VIEWS := $(foreach corner,$(CHECK_CORNERS),$(CHECK_TILE_VIEWS)/fcu_tile_$(corner).lib)

$(CHECKS)/tile/inputs.hash: FORCE
	$(call update_stamp,$(call content_hash,$(CHECK_TILE_INPUTS)))

$(CHECK_TOP)/top/inputs.hash: FORCE $(CHECK_TOP_BUILT)
	$(call update_stamp,$(call content_hash,$(CHECK_TOP_INPUTS) $(CHECK_VIEWS)))

$(CHECK_TOP)/flat/inputs.hash: FORCE $(CHECK_TOP_BUILT)
	$(call update_stamp,$(call content_hash,$(CHECK_TILE_INPUTS) $(CHECK_TOP_INPUTS)))

# Tile alone
$(CHECKS)/tile/%.tsv: $(CHECKS)/tile/inputs.hash scripts/level_timing.tcl $(session_libs)
	$(call sta_session,fcu_tile,$(CHECK_TILE_NETLIST),$(CHECK_TILE_SPEF),,$(CHECK_TILE_SDC).$(session_mode).sdc)

# Top, with the tile as its timing view
$(CHECK_TOP)/top/%.tsv: $(CHECK_TOP)/top/inputs.hash scripts/level_timing.tcl $(session_libs)
	$(call sta_session,fcu_top,$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF),,$(CHECK_TOP_SDC).$(session_mode).sdc,\
	  $(CHECK_TILE_VIEWS)/fcu_tile_$(session_corner).lib)

# Both levels flat, the tile's parasitics read into every instance
$(CHECK_TOP)/flat/%.tsv: $(CHECK_TOP)/flat/inputs.hash scripts/level_timing.tcl $(session_libs)
	$(call sta_session,fcu_top,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF),$(CHECK_TILE_SPEF),\
	  $(CHECK_TOP_SDC).$(session_mode).sdc)

# Netlist of an unrouted top, to exercise the scripts before the top is routed
$(CHECKS)/top_%/def.hash: FORCE
	$(call update_stamp,$(call content_hash,build/fcu_top/$*/fcu_top.def $(CHECK_TILE_LEF)))

$(CHECKS)/top_%/fcu_top.v: $(CHECKS)/top_%/def.hash scripts/placed_netlist.tcl
	$(call require,build/fcu_top/$*/fcu_top.def $(CHECK_TILE_LEF))
	DEF=build/fcu_top/$*/fcu_top.def TILE_LEF=$(CHECK_TILE_LEF) OUT=$@ \
	  openroad -no_init -no_splash -exit scripts/placed_netlist.tcl > $(@D)/placed_netlist.log 2>&1 \
	  || { tail -20 $(@D)/placed_netlist.log; exit 1; }

# Flat timing in both modes at both corners
check-flat-timing: $(FLAT_SESSIONS) $(TILE_SESSIONS) $(TOP_SESSIONS)
	$(call require,$(CHECK_TILE_NETLIST) $(CHECK_TILE_SPEF) $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF))
	python3 scripts/flat_timing.py $(CHECK_TOP)/flat --blocks $(TILE_CELL)=$(TILE_COUNT) --top-stage $(CHECK_TOP_STAGE) \
	  --levels tile=$(CHECKS)/tile top=$(CHECK_TOP)/top

# Show that flat timing fails on the tile with a hold uncertainty far over the specification's, and with the
# scan enable held at 1 in shift mode, which leaves the enable pins untimed
BAD_TIMING := $(CHECKS)/bad/timing
$(BAD_TIMING)/fcu_tile.%.sdc: $(CHECK_TILE_SDC).%.sdc
	@mkdir -p $(@D)
	{ cat $<; echo 'set_clock_uncertainty -hold 100 [get_clocks core_clk]'; \
	  if [ $* = shift ]; then echo 'set_case_analysis 1 [get_ports scan_en]'; fi; } > $@

$(BAD_TIMING)/%.tsv: $(CHECKS)/tile/inputs.hash $(BAD_TIMING)/fcu_tile.$$(word 1,$$(subst _, ,$$*)).sdc \
  scripts/level_timing.tcl $(session_libs)
	$(call sta_session,fcu_tile,$(CHECK_TILE_NETLIST),$(CHECK_TILE_SPEF),,$(BAD_TIMING)/fcu_tile.$(session_mode).sdc)

check-flat-timing-bad: $(call sessions,$(BAD_TIMING))
	$(call expect_failure,python3 scripts/flat_timing.py $(BAD_TIMING),$(BAD_TIMING)/flat_timing.txt,FAIL func SS: hold slack)
	@grep -q -- 'FAIL shift SS: .* scan enable pins have no hold check' $(BAD_TIMING)/flat_timing.txt \
	  || { echo "flat_timing: the bad case did not fail on its untimed scan enables"; exit 1; }

# Clock insertion, skew and slew at the tile, at the top and flat
check-clock-tree: $(TILE_SESSIONS) $(TOP_SESSIONS) $(FLAT_SESSIONS)
	$(call require,$(CHECK_TILE_NETLIST) $(CHECK_TILE_SPEF) $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF))
	python3 scripts/clock_tree.py --tile $(CHECKS)/tile --top $(CHECK_TOP)/top --flat $(CHECK_TOP)/flat \
	  --tile-cell $(TILE_CELL) --tiles $(TILE_COUNT) --top-stage $(CHECK_TOP_STAGE)

check-clock-tree-tile: $(TILE_SESSIONS)
	$(call require,$(CHECK_TILE_NETLIST) $(CHECK_TILE_SPEF))
	python3 scripts/clock_tree.py --tile $(CHECKS)/tile

# Show that the clock check fails on the tile with 400 ps of wire in front of one register's clock pin and a
# clock-path slew limit that no pin meets
BAD_CLOCK := $(CHECKS)/bad/clock
$(BAD_CLOCK)/fcu_tile.%.sdc: $(CHECK_TILE_SDC).%.sdc
	@mkdir -p $(@D)
	{ cat $<; \
	  echo 'set late [lindex [all_registers -clock_pins -edge_triggered] 0]'; \
	  echo 'set_assigned_delay -net -from [get_pins -of_objects [get_nets -of_objects $$late] -filter "direction == output"] -to $$late 400'; \
	  echo 'set_max_transition -clock_path 5 [get_clocks core_clk]'; } > $@

$(BAD_CLOCK)/%.tsv: $(CHECKS)/tile/inputs.hash $(BAD_CLOCK)/fcu_tile.$$(word 1,$$(subst _, ,$$*)).sdc \
  scripts/level_timing.tcl $(session_libs)
	$(call sta_session,fcu_tile,$(CHECK_TILE_NETLIST),$(CHECK_TILE_SPEF),,$(BAD_CLOCK)/fcu_tile.$(session_mode).sdc)

check-clock-tree-bad: $(call sessions,$(BAD_CLOCK))
	$(call expect_failure,python3 scripts/clock_tree.py --tile $(BAD_CLOCK),$(BAD_CLOCK)/clock_tree.txt,FAIL tile: insertion)
	@grep -q 'FAIL tile: skew' $(BAD_CLOCK)/clock_tree.txt && grep -q 'over the clock-path limit' $(BAD_CLOCK)/clock_tree.txt \
	  || { echo "clock_tree: the bad case missed its skew or slew fault"; exit 1; }

# SLVT share of each level's final netlist
check-vt-share: $(CHECK_TOP_BUILT)
	$(call require,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST))
	python3 scripts/vt_share.py --level $(TILE_CELL)=$(CHECK_TILE_NETLIST) --level fcu_top=$(CHECK_TOP_NETLIST) \
	  --top-stage $(CHECK_TOP_STAGE)

# Show that the share check fails on a tile with its AO, OA and smallest inverter cells swapped to SLVT
BAD_VT := $(CHECKS)/bad/vt
check-vt-share-bad:
	$(call require,$(CHECK_TILE_NETLIST))
	@mkdir -p $(BAD_VT)
	sed -E 's/^( *(AO|OA)[0-9a-z]*|^ *INVx1)_ASAP7_75t_L /\1_ASAP7_75t_SL /' $(CHECK_TILE_NETLIST) > $(BAD_VT)/fcu_tile.v
	$(call expect_failure,python3 scripts/vt_share.py --level $(TILE_CELL)=$(BAD_VT)/fcu_tile.v,$(BAD_VT)/vt_share.txt,FAIL fcu_tile: SLVT is)

# Static IR of each tile instance, from both levels' sign-off runs
check-ir-instances:
	python3 scripts/ir_instances.py --tile $(CHECK_TILE_SIGNOFF) --top $(CHECK_TOP_SIGNOFF) \
	  --cell $(TILE_CELL) --instances $(TILE_COUNT)

# Show that the IR check fails where the top's grid leaves one instance 20 mV short on VDD
BAD_IR := $(CHECKS)/bad/ir
check-ir-instances-bad:
	rm -rf $(BAD_IR)
	python3 tests/cases/ir_bad_case.py $(CHECK_TILE_SIGNOFF) $(BAD_IR)/top
	$(call expect_failure,python3 scripts/ir_instances.py --tile $(CHECK_TILE_SIGNOFF) --top $(BAD_IR)/top,$(BAD_IR)/ir_instances.txt,FAIL u_tile_5 VDD)

# Floorplan targets of the placed top
CHECK_TOP_FLOORPLAN := python3 scripts/check_top_floorplan.py --setup flow/fcu_top/setup.tcl --tile-lef $(CHECK_TILE_LEF)
check-floorplan-top:
	$(CHECK_TOP_FLOORPLAN) $(CHECK_TOP_DEF)

# Show that the floorplan check fails on a top with one south tile unmirrored, a channel widened by 5 um
# (5000 units of the DEF) and chain 5 led into chain 6 of tile 3
BAD_FLOORPLAN := $(CHECKS)/bad/floorplan
check-floorplan-top-bad:
	$(call require,$(CHECK_TOP_DEF))
	@mkdir -p $(BAD_FLOORPLAN)
	awk '$$2 == "u_tile_5" && $$3 == "$(TILE_CELL)" { $$10 = "N" } $$2 == "u_tile_2" && $$3 == "$(TILE_CELL)" { $$7 += 5000 } { print }' \
	  $(CHECK_TOP_DEF) | sed 's/( u_tile_3 scan_in\[5\] )/( u_tile_3 scan_in[6] )/' > $(BAD_FLOORPLAN)/fcu_top.def
	$(call expect_failure,$(CHECK_TOP_FLOORPLAN) $(BAD_FLOORPLAN)/fcu_top.def,$(BAD_FLOORPLAN)/check_top_floorplan.txt,u_tile_5 in the south row)
	@grep -q 'the channel between u_tile_1 and u_tile_2' $(BAD_FLOORPLAN)/check_top_floorplan.txt \
	  || { echo "check_top_floorplan: the bad case missed the wide channel"; exit 1; }
	@grep -q 'chain 5 enters u_tile_3 at scan_in\[6\]' $(BAD_FLOORPLAN)/check_top_floorplan.txt \
	  || { echo "check_top_floorplan: the bad case missed the misled chain"; exit 1; }
