# Tool commands and their rules

# Commands
SYNTH := gatesyn
PNR := laypnr -no_init -exit
SIM := poppy sim
EQUIV := eqcheck

# Threads: layout runs on 8, synthesis and the checker on 4
THREADS := 8
SYNTH_THREADS := 4

# Versions, which take part in the stage stamps
SYNTH_VERSION = $(shell $(SYNTH) --version)
PNR_VERSION = $(shell laypnr -version)
SIM_VERSION = $(shell poppy --version)
EQUIV_VERSION = $(shell $(EQUIV) --version)

# Slow-corner libraries for the reference and the checker, LVT first
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS := $(foreach vt,LVT SLVT,\
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Library list for the job file
comma := ,
EQUIV_LIBS := $(subst ' ','$(comma) ',$(foreach lib,$(KIT_LIBS),'$(lib)'))

# Files of the equivalence job, which take part in its stamp
EQUIV_JOB_FILES := $(wildcard tools/eqcheck/*)

# Synthesis
$(TILE_NETLIST): $(TILE_SYNTH)/inputs.hash
	rm -rf $(TILE_SYNTH)/stages
	$(SYNTH) tools/synth.tcl top fcu_tile out $(TILE_SYNTH) sdc $(TILE_SDC) threads $(SYNTH_THREADS) \
	  sources "$(TILE_RTL)" 2>&1 | tee $(TILE_SYNTH)/synth.log

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.hash
	rm -rf $(TOP_SYNTH)/stages
	$(SYNTH) tools/synth.tcl top fcu_top out $(TOP_SYNTH) sdc $(TOP_SDC) threads $(SYNTH_THREADS) \
	  blackbox fcu_tile keep fcu_station sources "$(TOP_RTL)" 2>&1 | tee $(TOP_SYNTH)/synth.log

# Lint
LINT := $(SYNTH) lint --rules chip --ours tools/lint/kit_cells.sv --empty-blackboxes --gate ICGx1_ASAP7_75t_L \
  --no-async --rising-only --no-three-state

lint-tile:
	@echo "lint of fcu_tile"
	$(LINT) --top fcu_tile $(TILE_RTL)

lint-top:
	@echo "lint of fcu_top"
	$(LINT) --top fcu_top $(TOP_RTL)

# Equivalence of a tile netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder of
# build/fcu_tile/equiv with its inputs in in/. The scan outputs are taken off both sides, because
# stitching rewires them.
$(TILE_EQUIV)/pass: $(TILE_EQUIV)/inputs.hash
	rm -rf $(TILE_EQUIV)/in $(TILE_EQUIV)/pass
	mkdir -p $(TILE_EQUIV)/in
	$(SYNTH) ref --top fcu_tile $(addprefix --lib ,$(KIT_LIBS)) --remove-port scan_out \
	  --findings $(TILE_EQUIV)/in/ref.findings -o $(TILE_EQUIV)/in/ref.v $(TILE_RTL)
	tclsh tools/eqcheck/drop_ports.tcl $(TILE_EQ_NETLIST) $(TILE_EQUIV)/in/net.v scan_out
	cp -r $(TILE_SYNTH)/stages $(TILE_EQUIV)/in/stages
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" tools/eqcheck/fcu_tile.yaml.in > $(TILE_EQUIV)/job.yaml
	@echo "equivalence of $(TILE_EQ_NETLIST) with the RTL"
	cd $$(realpath $(TILE_EQUIV)) && $(EQUIV) --config job.yaml 2>&1 | tee eqcheck.out
	grep -h "Verdict:" $(TILE_EQUIV)/eqcheck.out > $@

# Stop a layout stage whose log shows a constraint that matched nothing.
# The router's timer reports a missing pin or port as STA-0363 to STA-0369, and an exception left with an
# empty list as STA-0471; both only warn, so the stage would otherwise go on.
check_stage_log = @if grep -E '\[WARNING STA-(036[3-9]|0471)\]' $(1); then echo "$(1): a constraint matches nothing"; exit 1; fi

# Gate-level simulation
# A netlist runs from X with the kit's cell models and their timing switched off. Arguments: the testbench
# top, the files and the include folder.
gate_sim = $(SIM) -nospecify --seed 1 +incdir+$(3) --top $(1) $(2)
