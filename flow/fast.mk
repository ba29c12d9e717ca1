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
  TOP_GRADE_SETUP=flow/fcu_top/fast.tcl TOP_TILE_VIEWS=$(FAST_TILE)/views TOP_TILE_GDS=$(FAST_TILE)/final/fcu_tile.gds \
  CHECK_TILE_VIEWS=$(FAST_TILE)/views CHECK_TOP_DEF=$(FAST_TOP)/place/fcu_top.def TILE_PICTURE_WIDTH=2400 \
  TILE_PICTURE_UNITS=1 TOP_PICTURE_WIDTH=2400 TOP_TIMING_ECO=constraints/fcu_top_fast.shift.sdc \
  TOP_GRADE_FILES=flow/fcu_top/fast_west_pins.tcl

.PHONY: fast-%
fast-%: eco-sources
	$(MAKE) $* $(FAST_VARS)

# Layouts of the grade, RTL to GDS at both levels, the tile's views for the block and the pictures
.PHONY: layouts-fast
layouts-fast: eco-sources
	$(MAKE) final-tile views-tile final-top picture-top $(FAST_VARS)

# Own checks of the grade: the released rules on the grade's final netlists, parasitics, views, constraints and
# sign-off runs, under build/fast
FAST_TILE_RECORD := build/signoff/fcu_tile_fast.record
FAST_TOP_RECORD := build/signoff/fcu_top_fast.record
FAST_SIM_FILES := CHECKS_SIM=$(FAST)/checks_sim TILE_FINAL=$(FAST_TILE)/final/fcu_tile.v \
  TILE_SCAN_REPORT=$(FAST_TILE)/place_global/scan.rpt TOP_FINAL=$(FAST_TOP)/final/fcu_top.v
FAST_LEVEL_FILES := CHECKS=$(FAST)/checks CHECK_TILE_NETLIST=$(FAST_TILE)/final/fcu_tile.v \
  CHECK_TILE_SPEF=$(FAST_TILE)/final/fcu_tile.spef CHECK_TILE_VIEWS=$(FAST_TILE)/views \
  CHECK_TOP_NETLIST=$(FAST_TOP)/final/fcu_top.v CHECK_TOP_SPEF=$(FAST_TOP)/final/fcu_top.spef \
  CHECK_TOP_DEF=$(FAST_TOP)/final/fcu_top.def CHECK_TILE_SIGNOFF=$(FAST_TILE_RECORD) \
  CHECK_TOP_SIGNOFF=$(FAST_TOP_RECORD) CHECK_TILE_SDC=constraints/fcu_tile_fast CHECK_TOP_SDC=constraints/fcu_top_fast

.PHONY: fast-checks-tile fast-checks-top fast-checks fast-checks-bad

# Shift every chain and reset from X, on the final netlists
fast-checks-tile:
	$(MAKE) checks-tile $(FAST_SIM_FILES)

fast-checks-top:
	$(MAKE) checks-top $(FAST_SIM_FILES)

# Flat timing, clock trees, Vt share, IR at each tile instance and the routed top's floorplan
fast-checks:
	$(MAKE) -k checks $(FAST_LEVEL_FILES)

# Each of those checks failing on its bad case
fast-checks-bad:
	$(MAKE) -k checks-bad $(FAST_LEVEL_FILES)

# Sign-off of the grade alone: its layouts, both configurations one after the other, then its own checks.
# Every step after the layouts runs, and the target fails if any of them did.
SIGNOFF_FAILED_FAST := build/signoff-fast.failed

.PHONY: signoff-fast
signoff-fast:
	$(MAKE) layouts-fast
	@rm -f $(SIGNOFF_FAILED_FAST)
	signoff run signoff/fcu_tile_fast.toml -j 8 $(SIGNOFF_FLAGS) --out $(FAST_TILE_RECORD) || echo fcu_tile_fast >> $(SIGNOFF_FAILED_FAST)
	signoff run signoff/fcu_top_fast.toml -j 12 $(SIGNOFF_FLAGS) --out $(FAST_TOP_RECORD) || echo fcu_top_fast >> $(SIGNOFF_FAILED_FAST)
	$(MAKE) fast-checks-tile || echo fast-checks-tile >> $(SIGNOFF_FAILED_FAST)
	$(MAKE) fast-checks-top || echo fast-checks-top >> $(SIGNOFF_FAILED_FAST)
	$(MAKE) fast-checks || echo fast-checks >> $(SIGNOFF_FAILED_FAST)
	$(MAKE) fast-checks-bad || echo fast-checks-bad >> $(SIGNOFF_FAILED_FAST)
	$(call signoff_verdict,$(SIGNOFF_FAILED_FAST))

# Constraints against the specification before routing, on the grade's placed layouts; the block's run reads
# the grade's tile views, which take the tile through routing
.PHONY: early-tile-fast early-top-fast
early-tile-fast: eco-sources
	$(MAKE) place-tile $(FAST_VARS)
	signoff run signoff/fcu_tile_fast.toml --early $(FAST_TILE)/place/fcu_tile.def --out build/signoff/fcu_tile_fast.early

early-top-fast: eco-sources
	$(MAKE) place-top $(FAST_VARS)
	signoff run signoff/fcu_top_fast.toml --early $(FAST_TOP)/place/fcu_top.def --out build/signoff/fcu_top_fast.early

# Checks of every landing on the grade: its flow through placement at both levels, the equivalence of the
# placed tile with the release 1.1 RTL, the floorplan and scan targets of both levels and the constraints of
# both levels before routing. Every step runs, and the target fails if any of them did.
.PHONY: ci-fast
ci-fast: eco-sources
	@failed=""; \
	$(MAKE) fast-place-tile || failed="$$failed fast-place-tile"; \
	$(MAKE) fast-equiv-tile || failed="$$failed fast-equiv-tile"; \
	$(MAKE) -k check-floorplan-tile check-floorplan-tile-bad $(FAST_VARS) || failed="$$failed fast-check-floorplan-tile"; \
	$(MAKE) early-tile-fast || failed="$$failed early-tile-fast"; \
	$(MAKE) fast-abstract-tile fast-synth-top || failed="$$failed fast-abstract-tile"; \
	$(MAKE) fast-place-top || failed="$$failed fast-place-top"; \
	$(MAKE) -k check-floorplan-top check-floorplan-top-bad $(FAST_VARS) || failed="$$failed fast-check-floorplan-top"; \
	$(MAKE) early-top-fast || failed="$$failed early-top-fast"; \
	if [ -n "$$failed" ]; then echo "ci-fast: failed:$$failed"; exit 1; fi; \
	echo "ci-fast: every step passed"

# Hand-off views of the grade in build/views_fast: the released set, written by the released rules from the
# grade's final databases, with the workload activity of the patched testbench at 0.8 ns, and the IR maps of
# each level and rail, drawn from the grade's sign-off runs (red at the grade's limit: 0.4% of 0.7 V for the
# tile alone, 2.0% for the block's grid)
FAST_HANDOFF := build/views_fast
FAST_HANDOFF_VARS = HANDOFF=$(FAST_HANDOFF) HANDOFF_RUN=$(FAST)/views_work ACTIVITY_RTL='$(ECO_TOP_RTL)' \
  ACTIVITY_BENCH='$(ECO_BENCH)' WORKLOAD_PERIOD_NS=0.8
FAST_IR_MAPS := $(FAST_HANDOFF)/fcu_tile/fcu_tile.ir_vdd.png $(FAST_HANDOFF)/fcu_tile/fcu_tile.ir_vss.png \
  $(FAST_HANDOFF)/fcu_top/fcu_top.ir_vdd.png $(FAST_HANDOFF)/fcu_top/fcu_top.ir_vss.png
fast_ir_supply = $(if $(filter vdd,$(1)),0.7,0)

.PHONY: views-fast
views-fast: eco-sources
	$(MAKE) final-tile views-tile final-top $(FAST_VARS)
	$(MAKE) handoff $(FAST_VARS) $(FAST_HANDOFF_VARS)
	$(MAKE) $(FAST_IR_MAPS)

$(FAST_HANDOFF)/fcu_tile/fcu_tile.ir_%.png: $(FAST_TILE_RECORD)/ir/$$(call uc,$$*).voltage.csv scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py --supply $(call fast_ir_supply,$*) --scale-mv 2.8 $< $@

$(FAST_HANDOFF)/fcu_top/fcu_top.ir_%.png: $(FAST_TOP_RECORD)/ir/$$(call uc,$$*).voltage.csv scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py --supply $(call fast_ir_supply,$*) --scale-mv 14.0 $< $@

uc = $(subst vdd,VDD,$(subst vss,VSS,$(1)))

# Boundary cost of each tile interface, from the tile's and the block's setup slack on the same pins at the slow
# corner (scripts/boundary_slack.tcl, scripts/boundary_budgets.py): on release 1.1, which sets the grade's tile
# budgets, and on the grade's own layouts, which shows what they cost there
BOUNDARY := build/boundary
BOUNDARY_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# $(1) design, $(2) netlist, $(3) SPEF, $(4) SDC, $(5) more libraries
define boundary_session
	$(call require,$(2) $(3) $(4) $(5))
	@mkdir -p $(@D)
	DESIGN=$(1) NETLISTS=$(2) SPEF=$(3) SDC=$(4) LIBERTY='$(BOUNDARY_LIBS) $(5)' OUT=$@ \
	  sta -no_init -no_splash -exit scripts/boundary_slack.tcl > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
endef
# Interfaces with the budgets of $(1) (tile) and $(2) (block) for the outer edge, and the tile's for the spine
boundary_args = --edge 'rx=rx_*:$(word 1,$(1)):$(word 1,$(2))' \
  --edge 'tx_out=tx_valid*,tx_sop*,tx_data*:$(word 2,$(1)):$(word 2,$(2))' \
  --edge 'tx_ready=tx_ready*:$(word 3,$(1)):$(word 3,$(2))' --edge 'qd=qd_depth*:$(word 4,$(1)):$(word 4,$(2))' \
  --edge 'lk_req=lk_req_*:$(word 5,$(1)):$(word 5,$(2))' --edge 'lk_rsp=lk_rsp_*:$(word 6,$(1)):$(word 6,$(2))' \
  --spine 'st=st_*:$(word 7,$(1))' --spine 'fs=fs_*:$(word 8,$(1))' --spine 'cfg=cfg_*:$(word 9,$(1))' \
  --spine 'rst=rst_n:$(word 10,$(1))' --spine 'scan_in=scan_in*:$(word 11,$(1))' --spine 'scan_out=scan_out*:$(word 12,$(1))'
# Budgets in ps, in the order rx, tx out, tx_ready, qd, lk_req, lk_rsp, st, fs, cfg, rst_n, scan_in, scan_out
BOUNDARY_TILE_1.1 := 440 440 440 490 390 540 500 500 500 500 500 500
BOUNDARY_BLOCK_1.1 := 400 400 400 450 350 500
BOUNDARY_TILE_FAST := 400 480 405 440 360 600 440 285 400 400 600 620
BOUNDARY_BLOCK_FAST := 320 320 320 360 280 400

.PHONY: boundary-1.1 boundary-fast
boundary-1.1: $(BOUNDARY)/release_1_1/tile.tsv $(BOUNDARY)/release_1_1/block.tsv
	python3 scripts/boundary_budgets.py --tile $(word 1,$^) --block $(word 2,$^) \
	  $(call boundary_args,$(BOUNDARY_TILE_1.1),$(BOUNDARY_BLOCK_1.1)) | tee $(BOUNDARY)/release_1_1/costs.txt

boundary-fast: $(BOUNDARY)/fast/tile.tsv $(BOUNDARY)/fast/block.tsv
	python3 scripts/boundary_budgets.py --tile $(word 1,$^) --block $(word 2,$^) \
	  $(call boundary_args,$(BOUNDARY_TILE_FAST),$(BOUNDARY_BLOCK_FAST)) | tee $(BOUNDARY)/fast/costs.txt

$(BOUNDARY)/release_1_1/tile.tsv: FORCE scripts/boundary_slack.tcl
	$(call boundary_session,fcu_tile,$(ECO_TILE)/final/fcu_tile.v,$(ECO_TILE)/final/fcu_tile.spef,constraints/fcu_tile.func.sdc)

$(BOUNDARY)/release_1_1/block.tsv: FORCE scripts/boundary_slack.tcl
	$(call boundary_session,fcu_top,$(ECO_TOP)/final/fcu_top.v,$(ECO_TOP)/final/fcu_top.spef,constraints/fcu_top.func.sdc,$(ECO_TILE_VIEWS)/fcu_tile_SS.lib)

$(BOUNDARY)/fast/tile.tsv: FORCE scripts/boundary_slack.tcl
	$(call boundary_session,fcu_tile,$(FAST_TILE)/final/fcu_tile.v,$(FAST_TILE)/final/fcu_tile.spef,constraints/fcu_tile_fast.func.sdc)

$(BOUNDARY)/fast/block.tsv: FORCE scripts/boundary_slack.tcl
	$(call boundary_session,fcu_top,$(FAST_TOP)/final/fcu_top.v,$(FAST_TOP)/final/fcu_top.spef,constraints/fcu_top_fast.func.sdc,$(FAST_TILE)/views/fcu_tile_SS.lib)

# Release 1.1's routed tile drawn as the grade's is, 2,400 pixels wide with its units coloured
.PHONY: picture-tile-1.1
picture-tile-1.1: $(ECO_TILE)/final/fcu_tile_units.png

$(ECO_TILE)/final/fcu_tile_units.png: $(ECO_TILE)/final/fcu_tile.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ WIDTH=2400 HIGHLIGHT='$(TILE_UNITS)' \
	  openroad -exit -no_init flow/lib/picture.tcl

# Worst setup path of each group of paths named in the grade's record, at the slow corner, on release 1.1 and
# on the grade (scripts/path_groups.tcl)
TILE_PATH_GROUPS := {reg_to_reg reg reg} {inputs_to_reg in reg} {reg_to_outputs reg out} \
  {tx_ready_to_tx_data port:tx_ready* u_cell_inject.g_link*.u_link.tx_data*} \
  {fs_to_inject port:fs_* u_cell_inject.*} {inject_tx_data reg u_cell_inject.g_link*.u_link.tx_data*} \
  {lookup_columns reg u_lookup.*} {lookup_outputs reg port:lk_rsp_*} {depth_compare reg u_depth_compare.*}
TOP_PATH_GROUPS := {reg_to_reg reg reg} {counters reg u_station_*/u_*_counter.*} {packer reg u_packer.*} \
  {sender reg u_sender.*} {tx_ready_feed_through port:tx_ready* u_tile_*} {inputs_to_tiles in u_tile_*} \
  {tiles_to_outputs u_tile_* out} {tiles_to_spine u_tile_* u_station_*} {spine_to_tiles u_station_* u_tile_*}
# $(1) design, $(2) netlist, $(3) SPEF, $(4) SDC, $(5) groups, $(6) more libraries
define path_groups_session
	$(call require,$(2) $(3) $(4) $(6))
	@mkdir -p $(@D)
	DESIGN=$(1) NETLISTS=$(2) SPEF=$(3) SDC=$(4) PATH_GROUPS='$(5)' LIBERTY='$(BOUNDARY_LIBS) $(6)' OUT=$@ \
	  sta -no_init -no_splash -exit scripts/path_groups.tcl > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	cat $@
endef
PATHS := build/paths

.PHONY: paths-1.1 paths-fast
paths-1.1: $(PATHS)/release_1_1/tile.tsv $(PATHS)/release_1_1/top.tsv
paths-fast: $(PATHS)/fast/tile.tsv $(PATHS)/fast/top.tsv

$(PATHS)/release_1_1/tile.tsv: FORCE scripts/path_groups.tcl
	$(call path_groups_session,fcu_tile,$(ECO_TILE)/final/fcu_tile.v,$(ECO_TILE)/final/fcu_tile.spef,constraints/fcu_tile.func.sdc,$(TILE_PATH_GROUPS))

$(PATHS)/release_1_1/top.tsv: FORCE scripts/path_groups.tcl
	$(call path_groups_session,fcu_top,$(ECO_TOP)/final/fcu_top.v,$(ECO_TOP)/final/fcu_top.spef,constraints/fcu_top.func.sdc,$(TOP_PATH_GROUPS),$(ECO_TILE_VIEWS)/fcu_tile_SS.lib)

$(PATHS)/fast/tile.tsv: FORCE scripts/path_groups.tcl
	$(call path_groups_session,fcu_tile,$(FAST_TILE)/final/fcu_tile.v,$(FAST_TILE)/final/fcu_tile.spef,constraints/fcu_tile_fast.func.sdc,$(TILE_PATH_GROUPS))

$(PATHS)/fast/top.tsv: FORCE scripts/path_groups.tcl
	$(call path_groups_session,fcu_top,$(FAST_TOP)/final/fcu_top.v,$(FAST_TOP)/final/fcu_top.spef,constraints/fcu_top_fast.func.sdc,$(TOP_PATH_GROUPS),$(FAST_TILE)/views/fcu_tile_SS.lib)

# Release 1.1's west-edge pins of the block, which the grade's floorplan places as they are: regenerate the
# committed file from release 1.1's final block DEF
.PHONY: west-pins
west-pins: $(ECO_TOP)/final/fcu_top.def
	python3 scripts/west_pins.py $< flow/fcu_top/fast_west_pins.tcl
