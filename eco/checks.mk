# Release 1.1 checks

include tools/eco_equiv.mk

# Files and folders of the ECO'd layouts
# The own checks of release 1.1 are the released rules, run by a make of their own on these files, so that
# they write under build/eco and leave every result of release 1.0 in place.
ECO_CHECKS := $(ECO)/checks
ECO_CHECKS_SIM := $(ECO)/checks_sim
ECO_TILE_RECORD := build/signoff/fcu_tile_eco.record
ECO_TOP_RECORD := build/signoff/fcu_top_eco.record

ECO_SIM_FILES := CHECKS_SIM=$(ECO_CHECKS_SIM) TILE_FINAL=$(ECO_TILE)/final/fcu_tile.v \
  TILE_SCAN_REPORT=$(ECO_TILE)/eco/scan.rpt TOP_FINAL=$(ECO_TOP)/final/fcu_top.v
ECO_LEVEL_FILES := CHECKS=$(ECO_CHECKS) CHECK_TILE_NETLIST=$(ECO_TILE)/final/fcu_tile.v \
  CHECK_TILE_SPEF=$(ECO_TILE)/final/fcu_tile.spef CHECK_TILE_VIEWS=$(ECO_TILE_VIEWS) \
  CHECK_TOP_NETLIST=$(ECO_TOP)/final/fcu_top.v CHECK_TOP_SPEF=$(ECO_TOP)/final/fcu_top.spef \
  CHECK_TOP_DEF=$(ECO_TOP)/final/fcu_top.def CHECK_TILE_SIGNOFF=$(ECO_TILE_RECORD) CHECK_TOP_SIGNOFF=$(ECO_TOP_RECORD)

.PHONY: eco-checks-tile eco-checks-top eco-checks eco-checks-bad

# Shift every chain at its new length and reset from X, on the final netlists
eco-checks-tile:
	$(MAKE) checks-tile $(ECO_SIM_FILES)

eco-checks-top:
	$(MAKE) checks-top $(ECO_SIM_FILES)

# Check flat timing, clock trees, Vt share, IR at each tile instance and the routed top's floorplan
eco-checks:
	$(MAKE) -k checks $(ECO_LEVEL_FILES)

# Show each of those checks failing on its bad case
eco-checks-bad:
	$(MAKE) -k checks-bad $(ECO_LEVEL_FILES)
