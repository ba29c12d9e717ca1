# Champagne-FCU

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.SECONDEXPANSION:
.DELETE_ON_ERROR:

# Sources
COMMON_RTL := rtl/fcu_pkg.sv $(sort $(wildcard rtl/common/*.sv))
TILE_RTL := $(COMMON_RTL) $(shell grep -v '^ *//' rtl/tile/files.f)
TOP_RTL := $(TILE_RTL) $(shell grep -v '^ *//' rtl/top/files.f)

# Constraints
TILE_SDC := constraints/fcu_tile.func.sdc
TOP_SDC := constraints/fcu_top.func.sdc

# Build folders and the synthesized netlists
TILE_SYNTH := build/fcu_tile/synth
TOP_SYNTH := build/fcu_top/synth
TILE_NETLIST := $(TILE_SYNTH)/fcu_tile.v
TOP_NETLIST := $(TOP_SYNTH)/fcu_top.v
TILE_EQUIV := build/fcu_tile/equiv

# The netlist that the equivalence check proves, and the database that the early sign-off run reads
TILE_EQ_NETLIST ?= build/fcu_tile/place/fcu_tile.v
TILE_EARLY ?= build/fcu_tile/place/fcu_tile.def
TOP_EARLY ?= build/fcu_top/place/fcu_top.def

# Content stamps
# A stage depends on a stamp that holds the hash of its inputs' content and is rewritten only when that hash
# changes. A fresh checkout beside an existing build/ folder then redoes only the stages whose inputs changed.
content_hash = $(firstword $(shell { cat $(1); echo '$(2)'; } | sha256sum))
define update_stamp
	@mkdir -p $(@D)
	@echo '$(1)' | cmp -s - $@ || { echo '$(1)' > $@; echo "$(@D): inputs changed"; }
endef

# Tool rules, then the layout's
include tools/tools.mk
-include flow/layout.mk
ifeq ($(filter flow/top.mk,$(MAKEFILE_LIST)),)
-include flow/top.mk
endif
-include tests/tests.mk
-include scripts/checks.mk
-include flow/views.mk
-include eco/eco.mk
-include eco/checks.mk
-include flow/fast.mk

.PHONY: all ci ci-1.0 mutants mutants-1.0 synth synth-tile synth-top lint bench bench-tile bench-top bench-1.0 equiv-tile early-tile early-top \
  early-tile-1.0 early-top-1.0 FORCE
FORCE:

all: synth

synth: synth-tile synth-top

synth-tile: $(TILE_NETLIST)

synth-top: $(TOP_NETLIST)

# Synthesis stamps
$(TILE_SYNTH)/inputs.hash: FORCE
	$(call update_stamp,$(call content_hash,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl,$(SYNTH_VERSION)))

$(TOP_SYNTH)/inputs.hash: FORCE
	$(call update_stamp,$(call content_hash,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl,$(SYNTH_VERSION)))

# Lint
lint: lint-tile lint-top

# Bench with coverage at both levels, then the mutants that it must catch, on the patched RTL of release 1.1
bench: bench-tile bench-top

bench-tile: eco-sources
	signoff run signoff/fcu_tile_eco.toml --only lock,design,bench,coverage --out build/signoff/fcu_tile_eco.bench

bench-top: eco-sources
	signoff run signoff/fcu_top_eco.toml --only lock,design,bench,coverage --out build/signoff/fcu_top_eco.bench

mutants: eco-sources
	signoff run signoff/fcu_top_eco.toml --only mutants -j 8 --out build/signoff/fcu_top_eco.mutants

# The same on the released RTL
bench-1.0:
	signoff run signoff/fcu_tile.toml --only lock,design,bench,coverage --out build/signoff/fcu_tile.bench
	signoff run signoff/fcu_top.toml --only lock,design,bench,coverage --out build/signoff/fcu_top.bench

mutants-1.0:
	signoff run signoff/fcu_top.toml --only mutants -j 8 --out build/signoff/fcu_top.mutants

# Equivalence of the tile's last netlist with the RTL
equiv-tile: $(TILE_EQUIV)/pass

$(TILE_EQUIV)/inputs.hash: FORCE $$(TILE_EQ_NETLIST) $(TILE_NETLIST)
	$(call update_stamp,$(call content_hash,$(TILE_EQ_NETLIST) $(TILE_NETLIST) $(TILE_RTL) $(EQUIV_JOB_FILES),$(TILE_EQ_NETLIST) $(EQUIV_VERSION)))

# Constraints against the specification before routing, on the placed layouts that the ECO starts from
early-tile: $$(TILE_EARLY) eco-sources
	signoff run signoff/fcu_tile_eco.toml --early $(TILE_EARLY) --out build/signoff/fcu_tile_eco.early

early-top: $$(TOP_EARLY) eco-sources
	signoff run signoff/fcu_top_eco.toml --early $(TOP_EARLY) --out build/signoff/fcu_top_eco.early

early-tile-1.0: $$(TILE_EARLY)
	signoff run signoff/fcu_tile.toml --early $(TILE_EARLY) --out build/signoff/fcu_tile.early

early-top-1.0: $$(TOP_EARLY)
	signoff run signoff/fcu_top.toml --early $(TOP_EARLY) --out build/signoff/fcu_top.early

# Checks of every landing, on both grades. Shared: the bench at both levels and the mutants on the patched RTL,
# which both grades build from. Release 1.1: the tile through placement and its equivalence with the RTL, the
# patched tile's netlist against the patched RTL, the floorplan and scan targets of both levels, and the
# constraints of both levels before routing; the top's early run reads the ECO'd tile's views, which take the
# tile through the ECO. Once the patched sources are written, three streams run side by side: the release 1.1
# steps, the 1.25 GHz grade (ci-fast, the longest stream) and the bench followed by the mutants. The output of
# the last two is kept in build/ci-fast.log and build/ci-bench.log and printed at the end. Every step runs,
# and the target fails if any of them did.
CI_FAST_LOG := build/ci-fast.log
CI_BENCH_LOG := build/ci-bench.log
ci:
	@failed=""; \
	$(MAKE) eco-sources || failed="$$failed eco-sources"; \
	mkdir -p build; rm -f $(CI_FAST_LOG).rc $(CI_BENCH_LOG).rc $(CI_BENCH_LOG).mutants.rc; \
	{ $(MAKE) ci-fast > $(CI_FAST_LOG) 2>&1; echo $$? > $(CI_FAST_LOG).rc; } & fast=$$!; \
	{ $(MAKE) -k bench > $(CI_BENCH_LOG) 2>&1; echo $$? > $(CI_BENCH_LOG).rc; \
	  $(MAKE) mutants >> $(CI_BENCH_LOG) 2>&1; echo $$? > $(CI_BENCH_LOG).mutants.rc; } & bench=$$!; \
	$(MAKE) place-tile || failed="$$failed place-tile"; \
	$(MAKE) equiv-tile || failed="$$failed equiv-tile"; \
	$(MAKE) eco-equiv-tile || failed="$$failed eco-equiv-tile"; \
	$(MAKE) -k check-floorplan-tile check-floorplan-tile-bad || failed="$$failed check-floorplan-tile"; \
	$(MAKE) abstract-tile synth-top || failed="$$failed abstract-tile"; \
	$(MAKE) place-top || failed="$$failed place-top"; \
	$(MAKE) -k check-floorplan-top check-floorplan-top-bad || failed="$$failed check-floorplan-top"; \
	$(MAKE) early-tile || failed="$$failed early-tile"; \
	$(MAKE) eco-tile-views || failed="$$failed eco-tile-views"; \
	$(MAKE) early-top || failed="$$failed early-top"; \
	wait $$bench; \
	echo "ci: output of bench and mutants"; cat $(CI_BENCH_LOG); \
	[ "$$(cat $(CI_BENCH_LOG).rc 2>/dev/null)" = 0 ] || failed="$$failed bench"; \
	[ "$$(cat $(CI_BENCH_LOG).mutants.rc 2>/dev/null)" = 0 ] || failed="$$failed mutants"; \
	wait $$fast; \
	echo "ci: output of ci-fast"; cat $(CI_FAST_LOG); \
	[ "$$(cat $(CI_FAST_LOG).rc 2>/dev/null)" = 0 ] || failed="$$failed ci-fast"; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: every step passed"

# Checks of every landing on release 1.0, as it was released
ci-1.0: bench-1.0
	$(MAKE) mutants-1.0
	$(MAKE) place-tile
	$(MAKE) equiv-tile
	$(MAKE) check-floorplan-tile check-floorplan-tile-bad
	$(MAKE) abstract-tile synth-top
	$(MAKE) place-top
	$(MAKE) check-floorplan-top check-floorplan-top-bad
	$(MAKE) early-tile-1.0
	$(MAKE) early-top-1.0

# Both grades from a clean checkout: the layouts of release 1.1 and of the 1.25 GHz grade side by side, the
# sign-off of the four configurations one after the other, release 1.1's own checks beside the grade's two
# sign-offs (they read release 1.1's sign-off runs, which are done by then), and the grade's own checks last.
# Release 1.1 is release 1.0's layouts, the ECO on them and the reference netlists of the patched RTL; the
# 1.25 GHz grade is built afresh from the patched RTL (flow/fast.mk). Every step after the layouts runs, and
# the target fails if any of them did. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# Keep each sign-off run on a line without a sub-make, because make -n carries out every line that names the
# variable MAKE and would start the runs. The steps that fail are listed in a file instead.
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED := build/signoff.failed
SIGNOFF_FAILED_1.1 := build/signoff-1.1.failed
SIGNOFF_FAILED_1.0 := build/signoff-1.0.failed

# Report the steps that failed, and fail if there are any
define signoff_verdict
	@if [ -s $(1) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(1))"; exit 1; fi
	@echo "signoff: every level and check passed"
endef

# Own checks of release 1.1 and of the 1.25 GHz grade, each step's failure listed in the file $(1)
define checks_1.1
	$(MAKE) eco-checks-tile || echo eco-checks-tile >> $(1); \
	$(MAKE) eco-checks-top || echo eco-checks-top >> $(1); \
	$(MAKE) eco-checks || echo eco-checks >> $(1); \
	$(MAKE) eco-checks-bad || echo eco-checks-bad >> $(1)
endef
define checks_fast
	$(MAKE) fast-checks-tile || echo fast-checks-tile >> $(1); \
	$(MAKE) fast-checks-top || echo fast-checks-top >> $(1); \
	$(MAKE) fast-checks || echo fast-checks >> $(1); \
	$(MAKE) fast-checks-bad || echo fast-checks-bad >> $(1)
endef

.PHONY: signoff signoff-1.1 signoff-1.0 layouts-1.1
signoff:
	$(MAKE) -j 2 layouts-1.1 layouts-fast
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/fcu_tile_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(ECO_TILE_RECORD) || echo fcu_tile_eco >> $(SIGNOFF_FAILED)
	signoff run signoff/fcu_top_eco.toml -j 12 $(SIGNOFF_FLAGS) --out $(ECO_TOP_RECORD) || echo fcu_top_eco >> $(SIGNOFF_FAILED)
	$(MAKE) -j 2 signoff-runs-fast signoff-checks-1.1
	{ $(call checks_fast,$(SIGNOFF_FAILED)); } > build/checks-fast.log 2>&1; cat build/checks-1.1.log build/checks-fast.log || true
	$(call signoff_verdict,$(SIGNOFF_FAILED))

# Steps of make signoff: the grade's two sign-offs in turn, and release 1.1's own checks beside them
.PHONY: signoff-runs-fast signoff-checks-1.1
signoff-runs-fast:
	signoff run signoff/fcu_tile_fast.toml -j 8 $(SIGNOFF_FLAGS) --out $(FAST_TILE_RECORD) || echo fcu_tile_fast >> $(SIGNOFF_FAILED)
	signoff run signoff/fcu_top_fast.toml -j 12 $(SIGNOFF_FLAGS) --out $(FAST_TOP_RECORD) || echo fcu_top_fast >> $(SIGNOFF_FAILED)

signoff-checks-1.1:
	{ $(call checks_1.1,$(SIGNOFF_FAILED)); } > build/checks-1.1.log 2>&1

# Release 1.1's layouts
layouts-1.1: eco-sources
	$(MAKE) final-tile views-tile final-top
	$(MAKE) eco-synth eco-tile eco-tile-views eco-top

# Release 1.1 alone
signoff-1.1:
	$(MAKE) layouts-1.1
	@rm -f $(SIGNOFF_FAILED_1.1)
	signoff run signoff/fcu_tile_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(ECO_TILE_RECORD) || echo fcu_tile_eco >> $(SIGNOFF_FAILED_1.1)
	signoff run signoff/fcu_top_eco.toml -j 12 $(SIGNOFF_FLAGS) --out $(ECO_TOP_RECORD) || echo fcu_top_eco >> $(SIGNOFF_FAILED_1.1)
	$(call checks_1.1,$(SIGNOFF_FAILED_1.1))
	$(call signoff_verdict,$(SIGNOFF_FAILED_1.1))

# Release 1.0 alone
signoff-1.0:
	$(MAKE) final-tile views-tile final-top
	@rm -f $(SIGNOFF_FAILED_1.0)
	signoff run signoff/fcu_tile.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/fcu_tile.record || echo fcu_tile >> $(SIGNOFF_FAILED_1.0)
	signoff run signoff/fcu_top.toml -j 12 $(SIGNOFF_FLAGS) --out build/signoff/fcu_top.record || echo fcu_top >> $(SIGNOFF_FAILED_1.0)
	$(MAKE) checks-tile || echo checks-tile >> $(SIGNOFF_FAILED_1.0)
	$(MAKE) checks-top || echo checks-top >> $(SIGNOFF_FAILED_1.0)
	$(MAKE) -k checks || echo checks >> $(SIGNOFF_FAILED_1.0)
	$(MAKE) -k checks-bad || echo checks-bad >> $(SIGNOFF_FAILED_1.0)
	$(call signoff_verdict,$(SIGNOFF_FAILED_1.0))

# Hand-off views of release 1.1 in build/views, from the ECO'd layouts and with the workload activity of the
# patched testbench, those of the 1.25 GHz grade in build/views_fast (flow/fast.mk), and those of release 1.0
# in build/views_1.0
ECO_HANDOFF = HANDOFF=build/views HANDOFF_RUN=$(ECO)/views_work TILE_FINAL_DIR=$(ECO_TILE)/final \
  TOP_FINAL_DIR=$(ECO_TOP)/final HANDOFF_TILE_VIEWS=$(ECO_TILE_VIEWS) ACTIVITY_RTL='$(ECO_TOP_RTL)' \
  ACTIVITY_BENCH='$(ECO_BENCH)'

.PHONY: views views-1.1 views-1.0
views: views-1.1 views-fast

views-1.1:
	$(MAKE) eco-tile eco-tile-views eco-top
	$(MAKE) handoff $(ECO_HANDOFF)

views-1.0:
	$(MAKE) final-tile final-top
	$(MAKE) handoff HANDOFF=build/views_1.0
