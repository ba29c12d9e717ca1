# Tool rules of the release 1.1 ECO

ECO_TILE_SYNTH := $(ECO)/fcu_tile/synth
ECO_TOP_SYNTH := $(ECO)/fcu_top/synth
ECO_TILE_NETLIST := $(ECO_TILE_SYNTH)/fcu_tile.v
ECO_TOP_NETLIST := $(ECO_TOP_SYNTH)/fcu_top.v

# Synthesis of the patched RTL, with the released script and constraints: the sign-off's reference netlist
# of each ECO'd level
$(ECO_TILE_SYNTH)/inputs.hash: FORCE $(ECO_SRC)/applied
	$(call update_stamp,$(call content_hash,$(ECO_TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl,$(SYNTH_VERSION)))

$(ECO_TOP_SYNTH)/inputs.hash: FORCE $(ECO_SRC)/applied
	$(call update_stamp,$(call content_hash,$(ECO_TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl,$(SYNTH_VERSION)))

$(ECO_TILE_NETLIST): $(ECO_TILE_SYNTH)/inputs.hash
	rm -rf $(ECO_TILE_SYNTH)/stages
	$(SYNTH) tools/synth.tcl top fcu_tile out $(ECO_TILE_SYNTH) sdc $(TILE_SDC) threads $(SYNTH_THREADS) \
	  sources "$(ECO_TILE_RTL)" 2>&1 | tee $(ECO_TILE_SYNTH)/synth.log

$(ECO_TOP_NETLIST): $(ECO_TOP_SYNTH)/inputs.hash
	rm -rf $(ECO_TOP_SYNTH)/stages
	$(SYNTH) tools/synth.tcl top fcu_top out $(ECO_TOP_SYNTH) sdc $(TOP_SDC) threads $(SYNTH_THREADS) \
	  blackbox fcu_tile keep fcu_station sources "$(ECO_TOP_RTL)" 2>&1 | tee $(ECO_TOP_SYNTH)/synth.log
