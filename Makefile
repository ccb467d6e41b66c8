# einbeck-brs build: bench, models, flow stages, sign-off and hand-off views
THREADS ?= 8
SIGNOFF_CONFIG := signoff/einbeck_brs.toml
RTL_FILES := $(sort $(wildcard rtl/*.sv))

export TMPDIR := /tmp
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci ci-function ci-early signoff power-sources

all: place

include tb/bench.mk
include flow/flow.mk
include flow/backend.mk
include model/model.mk
include scripts/checks.mk
include flow/handoff.mk

# CI: function checks, the bench at six banks, the flow through global placement, early
# sign-off and our own floorplan check
CI_OUT ?= build/signoff
ci: ci-function ci-banks flow-ci ci-early check-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/ci_function

ci-early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/global_place.odb -j $(THREADS) --out $(CI_OUT)/ci_early

# IR feed points at the bump sites, from the flow's power grid; the result is committed
power-sources: $(FLOW_BUILD)/pdn.odb
	SOURCES_DB=$(FLOW_BUILD)/pdn.odb SOURCES_TOML=signoff/power_sources.toml openroad -no_init -exit scripts/power_sources.tcl

# Whole sign-off: the design rebuilt to GDS, the hand-off views that sign-off holds to the
# committed ones, every signoff check, then our own checks and the check of the views. Each
# step runs even when one before it fails, and the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
signoff: gds
	status=0; \
	$(MAKE) handoff-views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k scan-sim four-state-sim design-targets handoff-check NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	exit $$status
