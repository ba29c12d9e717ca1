# Gate-level checks of the final netlists

CHECKS_SIM ?= build/checks_sim
TILE_FINAL ?= build/fcu_tile/final/fcu_tile.v
TOP_FINAL ?= build/fcu_top/final/fcu_top.v
TILE_SCAN_REPORT ?= build/fcu_tile/place_global/scan.rpt
TOP_SCAN_REPORT ?=
CHECK_SECONDS := 900

.PHONY: checks-tile checks-top scan-tile scan-tile-bad reset-tile reset-tile-bad scan-top reset-top

checks-tile: scan-tile scan-tile-bad reset-tile reset-tile-bad

checks-top: scan-top reset-top

# Cell models
# The kit models only its regular-Vt cells. The LVT and SLVT cells have the same functions, so a run-time
# copy of the models is renamed for each flavor.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(foreach vt,L SL,$(CHECKS_SIM)/cells/asap7_$(vt).v)

$(CHECKS_SIM)/cells/asap7_%.v:
	@mkdir -p $(@D)
	cat $(KIT_MODELS)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v $(KIT_MODELS)/empty.v \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Run a testbench on netlists and require its pass line
# Arguments: the testbench top, its files, the include folder, the log and the pass line.
define run_bench
	@mkdir -p $(dir $(4))
	@echo "$(1): $(4)"
	timeout $(CHECK_SECONDS) $(call gate_sim,$(1),$(2),$(3)) 2>&1 | tee $(4)
	@grep -q '^$(5)' $(4) || { echo "$(1): no '$(5)' line in $(4)"; exit 1; }
endef

# Scan shift through every chain of the tile
SCAN_TILE := $(CHECKS_SIM)/fcu_tile
SCAN_BENCH := tests/scan/scan_shift.sv

scan-tile: $(TILE_FINAL) $(TILE_SCAN_REPORT) $(CELL_MODELS)
	@mkdir -p $(SCAN_TILE)
	python3 scripts/scan_chains.py $(TILE_FINAL) --top fcu_tile --report $(TILE_SCAN_REPORT) \
	  --table $(SCAN_TILE)/chains.txt --header $(SCAN_TILE)/chains.svh
	$(call run_bench,scan_tile_tb,$(CELL_MODELS) $(TILE_FINAL) $(SCAN_BENCH) tests/scan/scan_tile_tb.sv,$(SCAN_TILE),$(SCAN_TILE)/scan.log,SCAN PASS)

# Show that a tile with one chain link cut fails, in the trace and in the shift
SCAN_CUT_CHAIN := 5
SCAN_BAD := $(CHECKS_SIM)/fcu_tile/bad_chain

scan-tile-bad: scan-tile
	@mkdir -p $(SCAN_BAD)
	python3 scripts/tie_pin.py $(TILE_FINAL) $(SCAN_BAD)/fcu_tile.v \
	  "$$(awk '$$1 == $(SCAN_CUT_CHAIN) {print $$4}' $(SCAN_TILE)/chains.txt)" SI
	@if python3 scripts/scan_chains.py $(SCAN_BAD)/fcu_tile.v --top fcu_tile \
	  --table $(SCAN_BAD)/chains.txt --header $(SCAN_BAD)/chains.svh; then \
	  echo "scan_chains: the cut chain passed, so the trace is broken"; exit 1; fi
	@echo "scan_tile_tb: $(SCAN_BAD)/scan.log, with the chains of the good netlist"
	@if timeout $(CHECK_SECONDS) $(call gate_sim,scan_tile_tb,$(CELL_MODELS) $(SCAN_BAD)/fcu_tile.v $(SCAN_BENCH) \
	  tests/scan/scan_tile_tb.sv,$(SCAN_TILE)) > $(SCAN_BAD)/scan.log 2>&1; then \
	  echo "scan_tile_tb: the cut chain passed, so the testbench is broken"; exit 1; fi
	@grep "chain $(SCAN_CUT_CHAIN) fails" $(SCAN_BAD)/scan.log || \
	  { echo "scan_tile_tb: the cut chain did not fail as expected, see $(SCAN_BAD)/scan.log"; exit 1; }
	@echo "scan-tile-bad: the cut chain failed as it must"

# Tile reset from X
RESET_TILE := $(CHECKS_SIM)/fcu_tile

reset-tile: $(TILE_FINAL) $(CELL_MODELS)
	$(call run_bench,reset_tile_tb,$(CELL_MODELS) $(TILE_FINAL) tests/reset/reset_tile_tb.sv,tests/reset,$(RESET_TILE)/reset.log,RESET PASS)

# Show that the reset check fails on a tile whose clock gate never opens, so that its rows miss the reset,
# and on one whose reset register is never clocked
RESET_BAD := $(CHECKS_SIM)/fcu_tile/bad_reset
RESET_BAD_GATE := u_mask_table.g_link[3].g_base[1].u_gate.u_icg
RESET_BAD_REGISTER := reset$$_DFF_P_

reset-tile-bad: $(TILE_FINAL) $(CELL_MODELS)
	@mkdir -p $(RESET_BAD)
	python3 scripts/tie_pin.py $(TILE_FINAL) $(RESET_BAD)/gate.v '$(RESET_BAD_GATE)' ENA
	python3 scripts/tie_pin.py $(TILE_FINAL) $(RESET_BAD)/register.v '$(RESET_BAD_REGISTER)' CLK
	@for case in gate register; do \
	  echo "reset_tile_tb: $(RESET_BAD)/$$case.log"; \
	  if timeout $(CHECK_SECONDS) $(call gate_sim,reset_tile_tb,$(CELL_MODELS) $(RESET_BAD)/$$case.v \
	    tests/reset/reset_tile_tb.sv,tests/reset) > $(RESET_BAD)/$$case.log 2>&1; then \
	    echo "reset_tile_tb: the $$case case passed, so the testbench is broken"; exit 1; fi; \
	done
	@grep -m 1 "answers with an unknown mask" $(RESET_BAD)/gate.log || \
	  { echo "reset_tile_tb: the closed gate did not fail as expected"; exit 1; }
	@grep -m 1 "unknown before edge" $(RESET_BAD)/register.log || \
	  { echo "reset_tile_tb: the unclocked reset did not fail as expected"; exit 1; }
	@echo "reset-tile-bad: both cases failed as they must"

# Scan shift through every chain of the block, with the tile's final netlist as its model
SCAN_TOP := $(CHECKS_SIM)/fcu_top

scan-top: scan-tile $(TOP_FINAL)
	@mkdir -p $(SCAN_TOP)
	python3 scripts/scan_chains.py $(TOP_FINAL) --top fcu_top --block fcu_tile=$(SCAN_TILE)/chains.txt \
	  $(addprefix --report ,$(TOP_SCAN_REPORT)) --table $(SCAN_TOP)/chains.txt --header $(SCAN_TOP)/chains.svh
	$(call run_bench,scan_top_tb,$(CELL_MODELS) $(TILE_FINAL) $(TOP_FINAL) $(SCAN_BENCH) tests/scan/scan_top_tb.sv,$(SCAN_TOP),$(SCAN_TOP)/scan.log,SCAN PASS)

# Block reset from X
reset-top: $(TILE_FINAL) $(TOP_FINAL) $(CELL_MODELS)
	$(call run_bench,reset_top_tb,$(CELL_MODELS) $(TILE_FINAL) $(TOP_FINAL) tests/reset/reset_top_tb.sv,tests/reset,$(CHECKS_SIM)/fcu_top/reset.log,RESET PASS)

# Netlist of an earlier top stage, for a first run before the final one is routed
# (make reset-top TOP_FINAL=build/checks_sim/fcu_top/cts/fcu_top.v). A static pattern keeps the stage's DEF
# from being taken for an intermediate file, which make would delete.
TOP_EARLY_NETLISTS := $(foreach stage,place cts route,$(CHECKS_SIM)/fcu_top/$(stage)/fcu_top.v)

$(TOP_EARLY_NETLISTS): $(CHECKS_SIM)/fcu_top/%/fcu_top.v: build/fcu_top/%/fcu_top.def build/fcu_tile/views/fcu_tile.lef
	@mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BLOCK_LEFS=build/fcu_tile/views/fcu_tile.lef DEF=$< NETLIST=$@ \
	  $(PNR) scripts/def_netlist.tcl > $(@D)/def_netlist.log
