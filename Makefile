# einbeck-brs build: bench, models, flow stages, sign-off and hand-off views
THREADS ?= 8
RTL_FILES := $(sort $(wildcard rtl/*.sv))

export TMPDIR := /tmp
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci ci-function ci-early signoff power-sources

all: place

include flow/layout.mk
include tb/bench.mk
include flow/flow.mk
include flow/backend.mk
include model/model.mk
include scripts/checks.mk
include flow/handoff.mk
include eco/eco.mk

# CI: function checks, the bench at six banks, the flow through global placement, early
# sign-off, our own floorplan check, release 1.2's function checks, and the same flow steps
# for release 2.0's compact layout. Every step runs, and the count of those that passed
# closes the log.
CI_STEPS := ci-function ci-banks flow-ci ci-early check-floorplan ci-eco ci-compact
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

ci-compact:
	$(MAKE) --no-print-directory -k LAYOUT=compact flow-ci ci-early check-floorplan

# IR feed points at the bump sites, from the flow's power grid; the result is committed
power-sources: $(FLOW_BUILD)/pdn.odb
	SOURCES_DB=$(FLOW_BUILD)/pdn.odb SOURCES_TOML=$(LAYOUT_POWER_SOURCES) openroad -no_init -exit scripts/power_sources.tcl

# Whole sign-off of the three releases, each in a chain of its own, the chains side by side.
# Release 1.1: the design rebuilt to GDS, the hand-off views that sign-off holds to the
# committed ones, every signoff check, then our own checks and the check of the views.
# Release 1.2: the base checked against release 1.1's checksums, the metal change on it, its
# masks against release 1.1's, its views, its sign-off and the same own checks. Release 2.0:
# the compact layout to GDS, its views, its sign-off and the own checks with its floorplan
# check. The compact flow starts once release 1.1's GDS is built, since the two detailed routes
# together would need more memory than the machine has (25.6 and 21.5 GB at their peaks). Each
# step runs even when one before it fails, and the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run, so the sign-off runs take turns.
SIGNOFF_ARGS ?=
COMPACT_CONFIG := signoff/einbeck_brs_compact.toml
SIGNOFF_LOCK := build/signoff.lock
signoff_run = flock $(SIGNOFF_LOCK) signoff run $(1) -j $(THREADS) $(SIGNOFF_ARGS)

.PHONY: signoff-release-1-1 signoff-release-1-2 signoff-release-2-0
signoff:
	$(MAKE) -k -j 3 signoff-release-1-1 signoff-release-1-2 signoff-release-2-0

signoff-release-1-1: gds
	status=0; \
	$(MAKE) handoff-views || status=1; \
	$(call signoff_run,$(SIGNOFF_CONFIG)) || status=1; \
	$(MAKE) -k scan-sim four-state-sim design-targets handoff-check NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	exit $$status

signoff-release-1-2: gds
	status=0; \
	$(MAKE) eco-base-check eco-sources eco-synth eco-gds || status=1; \
	$(MAKE) eco-masks || status=1; \
	$(MAKE) eco-handoff-views || status=1; \
	$(call signoff_run,$(ECO_CONFIG)) || status=1; \
	$(MAKE) -k eco-checks eco-handoff-check || status=1; \
	exit $$status

signoff-release-2-0: gds
	status=0; \
	$(MAKE) LAYOUT=compact gds || status=1; \
	$(MAKE) LAYOUT=compact handoff-views || status=1; \
	$(call signoff_run,$(COMPACT_CONFIG)) || status=1; \
	$(MAKE) -k LAYOUT=compact scan-sim four-state-sim design-targets handoff-check check-floorplan || status=1; \
	exit $$status
