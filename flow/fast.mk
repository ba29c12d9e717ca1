# The 1.25 GHz grade: both levels built afresh from the release 1.1 RTL at a 0.8 ns core clock, with release
# 1.1's outline and pins, in a build folder of its own
#
# Every fast-TARGET runs the released rule TARGET in a make of its own, with the grade's sources, constraints,
# settings and folders in place of the released ones, so the released stages, stamps and checks serve both
# grades: make fast-place-tile, fast-final-top, fast-checks and so on.

FAST := build/fast
FAST_TILE := $(FAST)/fcu_tile
FAST_TOP := $(FAST)/fcu_top

FAST_VARS = TILE_RTL='$(ECO_TILE_RTL)' TOP_RTL='$(ECO_TOP_RTL)' \
  TILE_LAYOUT=$(FAST_TILE) TILE_SYNTH=$(FAST_TILE)/synth TILE_SDC=constraints/fcu_tile_fast.func.sdc \
  TILE_GRADE_SETUP=flow/fcu_tile/fast.tcl TILE_EQUIV=$(FAST_TILE)/equiv TILE_EQ_NETLIST=$(FAST_TILE)/place/fcu_tile.v \
  TOP_RESULTS=$(FAST_TOP) TOP_SYNTH=$(FAST_TOP)/synth TOP_SDC=constraints/fcu_top_fast.func.sdc \
  TOP_GRADE_SETUP=flow/fcu_top/fast.tcl TOP_TILE_VIEWS=$(FAST_TILE)/views TOP_TILE_GDS=$(FAST_TILE)/final/fcu_tile.gds

.PHONY: fast-%
fast-%: eco-sources
	$(MAKE) $* $(FAST_VARS)
