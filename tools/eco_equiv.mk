# Equivalence of the ECO's reference netlist

ECO_TILE_EQUIV := $(ECO)/fcu_tile/equiv

.PHONY: eco-equiv-tile
eco-equiv-tile: $(ECO_TILE_EQUIV)/pass

$(ECO_TILE_EQUIV)/inputs.hash: FORCE $(ECO_TILE_NETLIST)
	$(call update_stamp,$(call content_hash,$(ECO_TILE_NETLIST) $(ECO_TILE_RTL) $(EQUIV_JOB_FILES),$(EQUIV_VERSION)))

# Prove the resynthesized patched tile equal to the patched RTL, with the tile's job file and its synthesis stages
# as hints. The synthesized netlist has no chains yet, but scan_out comes off both sides as in equiv-tile, so
# that one job file serves both proofs.
$(ECO_TILE_EQUIV)/pass: $(ECO_TILE_EQUIV)/inputs.hash
	rm -rf $(ECO_TILE_EQUIV)/in $@
	mkdir -p $(ECO_TILE_EQUIV)/in
	$(SYNTH) ref --top fcu_tile $(addprefix --lib ,$(KIT_LIBS)) --remove-port scan_out \
	  --findings $(ECO_TILE_EQUIV)/in/ref.findings -o $(ECO_TILE_EQUIV)/in/ref.v $(ECO_TILE_RTL)
	tclsh tools/eqcheck/drop_ports.tcl $(ECO_TILE_NETLIST) $(ECO_TILE_EQUIV)/in/net.v scan_out
	cp -r $(ECO_TILE_SYNTH)/stages $(ECO_TILE_EQUIV)/in/stages
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" tools/eqcheck/fcu_tile.yaml.in > $(ECO_TILE_EQUIV)/job.yaml
	@echo "equivalence of $(ECO_TILE_NETLIST) with the patched RTL"
	cd $$(realpath $(ECO_TILE_EQUIV)) && $(EQUIV) --config job.yaml 2>&1 | tee eqcheck.out
	grep -h "Verdict:" $(ECO_TILE_EQUIV)/eqcheck.out > $@
