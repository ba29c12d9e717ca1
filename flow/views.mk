# Hand-off views

HANDOFF ?= build/views
HANDOFF_RUN ?= build/views_work
TILE_HANDOFF := $(HANDOFF)/fcu_tile
TOP_HANDOFF := $(HANDOFF)/fcu_top
TILE_HANDOFF_RUN := $(HANDOFF_RUN)/fcu_tile
TOP_HANDOFF_RUN := $(HANDOFF_RUN)/fcu_top
HANDOFF_THREADS := 4
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

# Databases and tile views that the hand-off is written from
TILE_FINAL_DIR ?= $(TILE_LAYOUT)/final
TOP_FINAL_DIR ?= $(TOP_RESULTS)/final
HANDOFF_TILE_VIEWS ?= $(TOP_TILE_VIEWS)
# Constraints of each level, as a name that takes .MODE.sdc
HANDOFF_TILE_SDC := $(basename $(basename $(TILE_SDC)))
HANDOFF_TOP_SDC := $(basename $(basename $(TOP_SDC)))
TOP_TILE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/fcu_tile_$(corner).lib)

TILE_HANDOFF_FILES := $(addprefix $(TILE_HANDOFF)/fcu_tile,.gds .lef .v .physical.v .spef .scan.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF)/fcu_top,.gds .lef .v .physical.v .spef .scan.txt .workload.saif \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

.PHONY: handoff views-tile-handoff views-top-handoff

handoff: views-tile-handoff views-top-handoff
	@echo "views: $(words $(TILE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)) files in $(HANDOFF)"

views-tile-handoff: $(TILE_HANDOFF_FILES)

views-top-handoff: $(TOP_HANDOFF_FILES)

# Run a hand-off script of one level and keep its log beside its stamp
# $(1) settings, $(2) script, $(3) log name
define handoff_stage
	@mkdir -p $(@D) $(dir $<)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) VIEWS=$(@D) RUN=$(dir $<) $(1) \
	  $(PNR) $(2) > $(dir $<)$(3).log 2>&1 || (tail -20 $(dir $<)$(3).log; exit 1)
	$(call check_stage_log,$(dir $<)$(3).log)
endef

# Views that the layout stages wrote
TILE_HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(TILE_HANDOFF)/fcu_tile_$(corner).lib)
HANDOFF_COPIES := $(addprefix $(TILE_HANDOFF)/fcu_tile,.gds .v .spef .lef) $(TILE_HANDOFF_LIBS) \
  $(addprefix $(TOP_HANDOFF)/fcu_top,.gds .v .spef)

$(TILE_HANDOFF)/fcu_tile.gds: $(TILE_FINAL_DIR)/fcu_tile.gds
$(TILE_HANDOFF)/fcu_tile.v: $(TILE_FINAL_DIR)/fcu_tile.v
$(TILE_HANDOFF)/fcu_tile.spef: $(TILE_FINAL_DIR)/fcu_tile.spef
$(TILE_HANDOFF)/fcu_tile.lef: $(HANDOFF_TILE_VIEWS)/fcu_tile.lef
$(TILE_HANDOFF_LIBS): $(TILE_HANDOFF)/fcu_tile_%.lib: $(HANDOFF_TILE_VIEWS)/fcu_tile_%.lib
$(TOP_HANDOFF)/fcu_top.gds: $(TOP_FINAL_DIR)/fcu_top.gds
$(TOP_HANDOFF)/fcu_top.v: $(TOP_FINAL_DIR)/fcu_top.v
$(TOP_HANDOFF)/fcu_top.spef: $(TOP_FINAL_DIR)/fcu_top.spef

$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

$(TOP_FINAL_DIR)/fcu_top.spef: $(TOP_FINAL_DIR)/fcu_top.odb

# Stamps of the hand-off steps, each over the content of its inputs
TILE_FINAL_DEF := $(TILE_FINAL_DIR)/fcu_tile.def
TOP_FINAL_DEF := $(TOP_FINAL_DIR)/fcu_top.def
TOP_HANDOFF_SETTINGS := $(TOP_SETTINGS) $(TOP_SCRIPTS)/setup.tcl $(HANDOFF_TILE_VIEWS)/fcu_tile.lef

$(TILE_HANDOFF_RUN)/physical/inputs.hash: FORCE $(TILE_FINAL_DIR)/fcu_tile.odb
	$(call update_stamp,$(call content_hash,$(TILE_FINAL_DEF) flow/lib/physical_netlist.tcl,$(PNR_VERSION)))

$(TOP_HANDOFF_RUN)/physical/inputs.hash: FORCE $(TOP_FINAL_DIR)/fcu_top.odb
	$(call update_stamp,$(call content_hash,$(TOP_FINAL_DEF) flow/lib/physical_netlist.tcl,$(PNR_VERSION)))

$(foreach mode,$(HANDOFF_MODES),$(TILE_HANDOFF_RUN)/$(mode)/inputs.hash): $(TILE_HANDOFF_RUN)/%/inputs.hash: \
  FORCE $(TILE_FINAL_DIR)/fcu_tile.odb
	$(call update_stamp,$(call content_hash,$(TILE_FINAL_DEF) $(TILE_FINAL_DIR)/fcu_tile.spef $(HANDOFF_TILE_SDC).$*.sdc \
	  /opt/signoff/sdc.tcl $(TILE_FLOW) flow/fcu_tile/constraints.tcl,$(PNR_VERSION)))

$(TOP_HANDOFF_RUN)/abstract/inputs.hash: FORCE $(TOP_FINAL_DIR)/fcu_top.odb $(HANDOFF_TILE_VIEWS)/fcu_tile.lef
	$(call update_stamp,$(call content_hash,$(TOP_FINAL_DEF) $(TOP_HANDOFF_SETTINGS) $(TOP_SCRIPTS)/abstract.tcl,$(PNR_VERSION)))

$(TOP_HANDOFF_RUN)/model/inputs.hash: FORCE $(TOP_FINAL_DIR)/fcu_top.odb $(TOP_TILE_LIBS)
	$(call update_stamp,$(call content_hash,$(TOP_FINAL_DEF) $(TOP_FINAL_DIR)/fcu_top.spef $(TOP_SDC) $(TOP_TILE_LIBS) \
	  /opt/signoff/sdc.tcl $(TOP_HANDOFF_SETTINGS) $(TOP_SCRIPTS)/timing_model.tcl,$(PNR_VERSION)))

$(foreach mode,$(HANDOFF_MODES),$(TOP_HANDOFF_RUN)/$(mode)/inputs.hash): $(TOP_HANDOFF_RUN)/%/inputs.hash: \
  FORCE $(TOP_FINAL_DIR)/fcu_top.odb $(TOP_TILE_LIBS)
	$(call update_stamp,$(call content_hash,$(TOP_FINAL_DEF) $(TOP_FINAL_DIR)/fcu_top.spef $(HANDOFF_TOP_SDC).$*.sdc \
	  $(TOP_TILE_LIBS) /opt/signoff/sdc.tcl $(TOP_HANDOFF_SETTINGS) $(TOP_SCRIPTS)/constraints.tcl,$(PNR_VERSION)))

# Netlists with the physical cells
$(TILE_HANDOFF)/fcu_tile.physical.v: $(TILE_HANDOFF_RUN)/physical/inputs.hash
	$(call handoff_stage,DATABASE=$(TILE_FINAL_DIR)/fcu_tile.odb NETLIST=$@,flow/lib/physical_netlist.tcl,physical_netlist)

$(TOP_HANDOFF)/fcu_top.physical.v: $(TOP_HANDOFF_RUN)/physical/inputs.hash
	$(call handoff_stage,DATABASE=$(TOP_FINAL_DIR)/fcu_top.odb NETLIST=$@,flow/lib/physical_netlist.tcl,physical_netlist)

# Constraints of each mode, with the port budgets resolved on the final layout
$(TILE_HANDOFF)/fcu_tile.%.sdc: $(TILE_HANDOFF_RUN)/%/inputs.hash
	$(call handoff_stage,RESULTS=$(TILE_HANDOFF_RUN) FINAL=$(TILE_FINAL_DIR) MODE=$* SDC=$(HANDOFF_TILE_SDC).$*.sdc,\
	  flow/fcu_tile/constraints.tcl,constraints)

$(TOP_HANDOFF)/fcu_top.%.sdc: $(TOP_HANDOFF_RUN)/%/inputs.hash
	$(call handoff_stage,RESULTS=$(TOP_HANDOFF_RUN) FINAL=$(TOP_FINAL_DIR) TILE_VIEWS=$(HANDOFF_TILE_VIEWS) MODE=$* \
	  SDC=$(HANDOFF_TOP_SDC).$*.sdc,$(TOP_SCRIPTS)/constraints.tcl,constraints)

# Block abstract
$(TOP_HANDOFF)/fcu_top.lef: $(TOP_HANDOFF_RUN)/abstract/inputs.hash
	$(call handoff_stage,RESULTS=$(TOP_HANDOFF_RUN) FINAL=$(TOP_FINAL_DIR) TILE_VIEWS=$(HANDOFF_TILE_VIEWS),\
	  $(TOP_SCRIPTS)/abstract.tcl,abstract)

# Block timing models, one corner a session, on the tile's views
$(TOP_HANDOFF)/fcu_top_%.lib: $(TOP_HANDOFF_RUN)/model/inputs.hash
	$(call handoff_stage,RESULTS=$(TOP_HANDOFF_RUN) FINAL=$(TOP_FINAL_DIR) TILE_VIEWS=$(HANDOFF_TILE_VIEWS) CORNER=$* \
	  SDC=$(TOP_SDC),$(TOP_SCRIPTS)/timing_model.tcl,timing_model_$*)

# Scan chains in shift order, the tile's before the block's, which passes through them
SCAN_SCRIPTS := scripts/scan_chains.py scripts/netlist.py

$(TILE_HANDOFF_RUN)/scan/inputs.hash: FORCE $(TILE_FINAL_DIR)/fcu_tile.v
	$(call update_stamp,$(call content_hash,$(TILE_FINAL_DIR)/fcu_tile.v $(SCAN_SCRIPTS)))

$(TOP_HANDOFF_RUN)/scan/inputs.hash: FORCE $(TOP_FINAL_DIR)/fcu_top.v $(TILE_HANDOFF)/fcu_tile.scan.txt
	$(call update_stamp,$(call content_hash,$(TOP_FINAL_DIR)/fcu_top.v $(TILE_HANDOFF_RUN)/scan/chains.txt $(SCAN_SCRIPTS)))

$(TILE_HANDOFF)/fcu_tile.scan.txt: $(TILE_HANDOFF_RUN)/scan/inputs.hash
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(TILE_FINAL_DIR)/fcu_tile.v --top fcu_tile \
	  --table $(dir $<)chains.txt --order $@ | tee $(dir $<)scan_chains.log

$(TOP_HANDOFF)/fcu_top.scan.txt: $(TOP_HANDOFF_RUN)/scan/inputs.hash
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(TOP_FINAL_DIR)/fcu_top.v --top fcu_top --block fcu_tile=$(TILE_HANDOFF_RUN)/scan/chains.txt \
	  --table $(dir $<)chains.txt --order $@ | tee $(dir $<)scan_chains.log

# Power-virus activity of the final netlists of both levels, over the whole workload run
# The workload is the sign-off's power run: test=workload at the grade's core clock (1 ns released), from time 0 to its end.
# Verilator stops with an internal error when it traces the testbench, whose tasks run under fork, so the
# workload runs once on the RTL and records the block's inputs and outputs, and a plain replay of that record
# drives the final netlists with the trace on. The replay fails where an output differs from the recording.
ACTIVITY := $(TOP_HANDOFF_RUN)/activity
ACTIVITY_RTL ?= $(TOP_RTL)
ACTIVITY_BENCH ?= tb/fcu_model_pkg.sv tb/fcu_tb.sv
ACTIVITY_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
ACTIVITY_NETLISTS := $(ACTIVITY)/cells.v flow/fcu_top/activity_cells.sv $(TILE_FINAL_DIR)/fcu_tile.v $(TOP_FINAL_DIR)/fcu_top.v
VERILATE := verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint \
  -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(HANDOFF_THREADS) --output-groups $(HANDOFF_THREADS) \
  --output-split-cfuncs 1000 -MAKEFLAGS OPT_FAST=-O1
# Core clock period of the workload run, in ns: 1 for the released grade
WORKLOAD_PERIOD_NS ?= 1
WORKLOAD := +verilator+seed+1 +test=workload +period_ns=$(WORKLOAD_PERIOD_NS)
VERILATOR_VERSION = $(shell verilator --version)

$(ACTIVITY)/capture/inputs.hash: FORCE $(ACTIVITY_RTL) $(ACTIVITY_BENCH)
	$(call update_stamp,$(call content_hash,$(ACTIVITY_RTL) $(ACTIVITY_BENCH) flow/fcu_top/activity_cells.sv \
	  flow/fcu_top/activity_capture.sv,$(VERILATE) $(WORKLOAD) $(VERILATOR_VERSION)))

$(ACTIVITY)/replay/inputs.hash: FORCE $(ACTIVITY)/stimulus.txt $(ACTIVITY_NETLISTS)
	$(call update_stamp,$(call content_hash,$(ACTIVITY)/stimulus.txt $(ACTIVITY_NETLISTS) flow/fcu_top/activity_replay.sv \
	  flow/fcu_top/activity.vlt,$(VERILATE) $(VERILATOR_VERSION)))

# Record the workload's run on the RTL
$(ACTIVITY)/stimulus.txt: $(ACTIVITY)/capture/inputs.hash
	rm -rf $(dir $<)obj
	$(VERILATE) --top-module fcu_tb --Mdir $(dir $<)obj -o bench flow/fcu_top/activity_cells.sv $(ACTIVITY_RTL) \
	  $(ACTIVITY_BENCH) flow/fcu_top/activity_capture.sv > $(dir $<)build.log 2>&1 || (grep -A4 '%Error' $(dir $<)build.log; exit 1)
	$(dir $<)obj/bench $(WORKLOAD) +stimulus=$@ > $(dir $<)run.log 2>&1 || (tail -20 $(dir $<)run.log; rm -f $@; exit 1)
	@grep -q '^BENCH PASS' $(dir $<)run.log || { echo "activity: the workload did not pass, see $(dir $<)run.log"; rm -f $@; exit 1; }
	@grep '^FIGURE\|^BENCH' $(dir $<)run.log

# Write the kit's cells as models from their Liberty functions, as sign-off's gate-level runs take them
$(ACTIVITY)/cells.v: $(ACTIVITY_LIBS)
	@mkdir -p $(@D)
	yosys -q -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# Replay the record on the final netlists and write the activity
$(TOP_HANDOFF)/fcu_top.workload.saif: $(ACTIVITY)/replay/inputs.hash
	@mkdir -p $(@D)
	rm -rf $(dir $<)obj
	$(VERILATE) --top-module fcu_activity_replay --trace-saif --trace-underscore --Mdir $(dir $<)obj -o replay \
	  flow/fcu_top/activity.vlt $(ACTIVITY_NETLISTS) flow/fcu_top/activity_replay.sv > $(dir $<)build.log 2>&1 \
	  || (grep -A4 '%Error' $(dir $<)build.log; exit 1)
	$(dir $<)obj/replay +stimulus=$(ACTIVITY)/stimulus.txt +saif=$@ 2>&1 | tee $(dir $<)run.log
	@grep -q '^REPLAY PASS' $(dir $<)run.log || { echo "activity: the replay did not pass, see $(dir $<)run.log"; rm -f $@; exit 1; }
