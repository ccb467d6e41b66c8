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
include eco/eco.mk

# CI: function checks, the bench at six banks, the flow through global placement, early
# sign-off, our own floorplan check, and release 1.2's function checks. Every step runs, and
# the count of those that passed closes the log.
CI_OUT ?= build/signoff
CI_STEPS := ci-function ci-banks flow-ci ci-early check-floorplan ci-eco
ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI step $$step: PASS"; \
	  else failed=$$((failed + 1)); echo "CI step $$step: FAIL"; fi; \
	done; \
	echo "make ci: $$passed of $(words $(CI_STEPS)) steps passed, $$failed failed"; [ $$failed -eq 0 ]

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/ci_function

ci-early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/global_place.odb -j $(THREADS) --out $(CI_OUT)/ci_early

# IR feed points at the bump sites, from the flow's power grid; the result is committed
power-sources: $(FLOW_BUILD)/pdn.odb
	SOURCES_DB=$(FLOW_BUILD)/pdn.odb SOURCES_TOML=signoff/power_sources.toml openroad -no_init -exit scripts/power_sources.tcl

# Whole sign-off of both releases. Release 1.1: the design rebuilt to GDS, the hand-off
# views that sign-off holds to the committed ones, every signoff check, then our own checks
# and the check of the views. Release 1.2: the base checked against release 1.1's checksums,
# the metal change on it, its masks against release 1.1's, its views, its sign-off and the
# same own checks. Each step runs even when one before it fails, and the target fails if
# any did. SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
signoff: gds
	status=0; \
	$(MAKE) handoff-views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k scan-sim four-state-sim design-targets handoff-check NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	$(MAKE) eco-base-check eco-sources eco-synth eco-gds || status=1; \
	$(MAKE) eco-masks || status=1; \
	$(MAKE) eco-handoff-views || status=1; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k eco-checks eco-handoff-check || status=1; \
	exit $$status
