# einbeck-brs build: bench, models, flow stages, sign-off and hand-off views
THREADS ?= 8
RTL_FILES := $(sort $(wildcard rtl/*.sv))

export TMPDIR := /tmp
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci ci-function ci-early ci-compact ci-fast ci-fast-function signoff power-sources

all: place

include flow/layout.mk
include tb/bench.mk
include flow/flow.mk
include flow/backend.mk
include model/model.mk
include scripts/checks.mk
include flow/handoff.mk
include eco/eco.mk

# CI: function checks, the bench at six banks, release 1.2's function checks and the speed
# grade's bench on its design description, and for each of the three layouts (release 1.1's,
# release 2.0's compact one and release 3.0's speed grade) the flow through global placement,
# early sign-off and our own floorplan check. The four chains run side by side, each at a
# thread count of its own (CI_THREADS, pinned, so that a chain repeats exactly), and each
# step's output goes to build/ci/STEP.log. Every step runs; the logs are shown in order and the
# count of steps that passed closes the log. A step without a recorded status has failed.
CI_THREADS := 4
CI_LOGS := build/ci
CI_CHAINS := function base compact fast
CI_STEPS_function := ci-function ci-banks ci-eco ci-fast-function
CI_STEPS_base := flow-ci ci-early check-floorplan
CI_STEPS_compact := ci-compact
CI_STEPS_fast := ci-fast
CI_STEPS := $(foreach chain,$(CI_CHAINS),$(CI_STEPS_$(chain)))
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@start=$$(date +%s); $(MAKE) --no-print-directory -k -j $(words $(CI_CHAINS)) $(addprefix ci-chain-,$(CI_CHAINS)); \
	  echo "CI chains took $$(( $$(date +%s) - start )) s"; \
	passed=0; failed=0; for step in $(CI_STEPS); do \
	  echo "==== CI step $$step"; cat $(CI_LOGS)/$$step.log 2>/dev/null || echo "no log"; \
	  if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "CI step $$step: PASS"; \
	  else failed=$$((failed + 1)); echo "CI step $$step: FAIL"; fi; \
	done; \
	echo "make ci: $$passed of $(words $(CI_STEPS)) steps passed, $$failed failed"; [ $$failed -eq 0 ]

ci-chain-%:
	@for step in $(CI_STEPS_$*); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step THREADS=$(CI_THREADS) FLOW_THREADS=$(CI_THREADS) > $(CI_LOGS)/$$step.log 2>&1; \
	  echo $$? > $(CI_LOGS)/$$step.status; \
	  echo "CI step $$step took $$(( $$(date +%s) - start )) s" | tee -a $(CI_LOGS)/$$step.log; \
	done

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/ci_function

ci-early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/global_place.odb -j $(THREADS) --out $(CI_OUT)/ci_early

ci-compact:
	$(MAKE) --no-print-directory -k LAYOUT=compact flow-ci ci-early check-floorplan

ci-fast:
	$(MAKE) --no-print-directory -k LAYOUT=fast flow-ci ci-early check-floorplan

# The locked bench on the speed grade's design description, in every landing
ci-fast-function:
	signoff run signoff/einbeck_brs_fast.toml --only lock,design,bench -j $(THREADS) --out build/fast/signoff/ci_function

# IR feed points at the bump sites, from the flow's power grid; the result is committed
power-sources: $(FLOW_BUILD)/pdn.odb
	SOURCES_DB=$(FLOW_BUILD)/pdn.odb SOURCES_TOML=$(LAYOUT_POWER_SOURCES) openroad -no_init -exit scripts/power_sources.tcl

# Whole sign-off of the three delivered releases, each in a chain of its own, the chains side
# by side. Release 1.1: the design built to GDS, the hand-off views that sign-off holds to the
# committed ones, every signoff check, then our own checks and the check of the views. Release
# 1.2: the same in release 1.1's outline from its own RTL copy, with the patched copy that its
# design description names. Release 2.0: the compact layout to GDS, its base check against its
# release run's checksums, its views, its sign-off and the own checks with its floorplan check.
# Release 3.0's chain (the speed grade) is not part of it, since that grade is not delivered.
# The detailed routes take a lock in turn (ROUTE_LOCK), since two together would need more
# memory than the machine has, and each sign-off run takes it too, so that no route shares the
# machine with sign-off's DRC. Each step runs even when one before it fails, and the target
# fails if any did. SIGNOFF_ARGS=--record renews runs/signoff.csv from the run, so the sign-off
# runs also take turns among themselves.
SIGNOFF_ARGS ?=
COMPACT_CONFIG := signoff/einbeck_brs_compact.toml
FAST_CONFIG := signoff/einbeck_brs_fast.toml
SIGNOFF_LOCK := build/signoff.lock
RELEASE_ROUTE_LOCK := $(CURDIR)/build/route.lock
signoff_run = flock $(SIGNOFF_LOCK) flock $(RELEASE_ROUTE_LOCK) signoff run $(1) -j $(THREADS) $(SIGNOFF_ARGS)

.PHONY: signoff-release-1-1 signoff-release-1-2 signoff-release-2-0 signoff-release-3-0
signoff:
	@mkdir -p build
	$(MAKE) -k -j 3 ROUTE_LOCK=$(RELEASE_ROUTE_LOCK) signoff-release-1-1 signoff-release-1-2 signoff-release-2-0

signoff-release-1-1: gds
	status=0; \
	$(MAKE) handoff-views || status=1; \
	$(call signoff_run,$(SIGNOFF_CONFIG)) || status=1; \
	$(MAKE) -k scan-sim four-state-sim design-targets handoff-check NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	exit $$status

signoff-release-1-2:
	status=0; \
	$(MAKE) LAYOUT=release_1_2 gds || status=1; \
	$(MAKE) eco-sources || status=1; \
	$(MAKE) LAYOUT=release_1_2 handoff-views || status=1; \
	$(call signoff_run,$(ECO_CONFIG)) || status=1; \
	$(MAKE) -k LAYOUT=release_1_2 scan-sim four-state-sim design-targets handoff-check || status=1; \
	exit $$status

signoff-release-2-0:
	status=0; \
	$(MAKE) LAYOUT=compact gds || status=1; \
	$(MAKE) compact-base-check || status=1; \
	$(MAKE) LAYOUT=compact handoff-views || status=1; \
	$(call signoff_run,$(COMPACT_CONFIG)) || status=1; \
	$(MAKE) -k LAYOUT=compact scan-sim four-state-sim design-targets handoff-check check-floorplan || status=1; \
	exit $$status

signoff-release-3-0:
	status=0; \
	$(MAKE) LAYOUT=fast gds || status=1; \
	$(MAKE) LAYOUT=fast handoff-views || status=1; \
	$(call signoff_run,$(FAST_CONFIG)) || status=1; \
	$(MAKE) -k LAYOUT=fast scan-sim four-state-sim design-targets handoff-check check-floorplan period-check \
	  handoff-check-release-2-0 || status=1; \
	exit $$status
