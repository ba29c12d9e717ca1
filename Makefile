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

.PHONY: all ci mutants synth synth-tile synth-top lint bench equiv-tile early-tile early-top FORCE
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

# Bench on the RTL at both levels, with its coverage now that the RTL is frozen, then the mutants that it must catch
bench:
	signoff run signoff/fcu_tile.toml --only lock,design,bench,coverage --out build/signoff/fcu_tile.bench
	signoff run signoff/fcu_top.toml --only lock,design,bench,coverage --out build/signoff/fcu_top.bench

mutants:
	signoff run signoff/fcu_top.toml --only mutants -j 8 --out build/signoff/fcu_top.mutants

# Equivalence of the tile's last netlist with the RTL
equiv-tile: $(TILE_EQUIV)/pass

$(TILE_EQUIV)/inputs.hash: FORCE $$(TILE_EQ_NETLIST) $(TILE_NETLIST)
	$(call update_stamp,$(call content_hash,$(TILE_EQ_NETLIST) $(TILE_NETLIST) $(TILE_RTL) $(EQUIV_JOB_FILES),$(TILE_EQ_NETLIST) $(EQUIV_VERSION)))

# Constraints against the specification before routing
early-tile: $$(TILE_EARLY)
	signoff run signoff/fcu_tile.toml --early $(TILE_EARLY) --out build/signoff/fcu_tile.early

early-top: $$(TOP_EARLY)
	signoff run signoff/fcu_top.toml --early $(TOP_EARLY) --out build/signoff/fcu_top.early

# Checks of every landing: the bench at both levels, the tile through placement, its equivalence with the
# RTL, the floorplan and scan targets of both levels, and the constraints of both levels before routing
ci: bench
	$(MAKE) mutants
	$(MAKE) place-tile
	$(MAKE) equiv-tile
	$(MAKE) check-floorplan-tile check-floorplan-tile-bad
	$(MAKE) abstract-tile synth-top
	$(MAKE) place-top
	$(MAKE) check-floorplan-top check-floorplan-top-bad
	$(MAKE) early-tile
	$(MAKE) early-top

# Sign-off of both levels from the layouts, then the project's own checks; every step runs, and the target
# fails if any of them did. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	$(MAKE) final-tile views-tile final-top
	@failed=""; \
	signoff run signoff/fcu_tile.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/fcu_tile.record || failed="$$failed fcu_tile"; \
	signoff run signoff/fcu_top.toml -j 12 $(SIGNOFF_FLAGS) --out build/signoff/fcu_top.record || failed="$$failed fcu_top"; \
	$(MAKE) checks-tile || failed="$$failed checks-tile"; \
	$(MAKE) checks-top || failed="$$failed checks-top"; \
	$(MAKE) -k checks || failed="$$failed checks"; \
	$(MAKE) -k checks-bad || failed="$$failed checks-bad"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"
