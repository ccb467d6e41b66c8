# Flow stages, one database each in FLOW_BUILD

# A stage runs again when the content of its inputs changes, not their dates. Each keeps the
# hash of its scripts, its constraints and the stage before it in FLOW_BUILD/STAGE.hash, which
# is rewritten only when the hash differs, and the stage before it is an order-only prerequisite.

THREADS ?= 8
# The flow runs at a pinned count of its own, since its results repeat exactly only at a fixed count
FLOW_THREADS ?= 12
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_TOP := einbeck_brs
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_LIB := $(FLOW_BUILD)/lib
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_CONSTRAINTS := constraints/func.sdc constraints/crossings.sdc
FLOW_ENV := FLOW_BUILD=$(FLOW_BUILD) LIB_DIR=$(FLOW_LIB) PLATFORM_DIR=$(FLOW_PLATFORM) \
            DESIGN_TOP=$(FLOW_TOP) THREADS=$(FLOW_THREADS) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) TMPDIR=/tmp $(FLOW_ENV_FAST)
OPENROAD := openroad -no_init -exit -threads $(FLOW_THREADS)

# Stage hashes, each over its own inputs and the hash of the stage before it. The values that
# the makefiles hand the stages (FLOW_ENV's top, thread count and period, the constraint list,
# the layout and its synthesis script, and the speed grade's variant) enter the first hash, so
# that a change to any of them runs every stage again.
FLOW_VALUES := top=$(FLOW_TOP) threads=$(FLOW_THREADS) period=$(CLOCK_PERIOD_PS) constraints=$(FLOW_CONSTRAINTS) \
               layout=$(LAYOUT) synth=$(LAYOUT_SYNTH) rtl=$(LAYOUT_RTL) $(LAYOUT_VALUES)
flow_hash = $(shell cat $(2) | sha256sum | cut -c1-32 | sed 's/^/$(1) /' | sha256sum | cut -c1-32)
# The kit's Liberty at SS and FF in three flavours; its second FF view of the RVT simple
# cells (250407) is left out so that each corner has one view of every cell
FLOW_KIT_LIBS := $(foreach lib,$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SF][SF]_nldm_2*.lib*),$(if $(findstring 250407,$(lib)),,$(lib))) \
                 $(addprefix $(FLOW_PLATFORM)/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x32.lib)
HASH_lib := $(shell echo $(FLOW_KIT_LIBS) $(FLOW_VALUES) | sha256sum | cut -c1-32)
HASH_synth := $(call flow_hash,$(HASH_lib),$(LAYOUT_SYNTH) $(LAYOUT_RTL_HASHED))
HASH_floorplan := $(call flow_hash,$(HASH_synth),$(LAYOUT_FLOORPLAN) $(LAYOUT_OUTLINE) flow/libraries.tcl)
HASH_pdn := $(call flow_hash,$(HASH_floorplan),flow/pdn.tcl)
HASH_scan := $(call flow_hash,$(HASH_pdn),flow/scan.tcl)
HASH_global_place := $(call flow_hash,$(HASH_scan),$(LAYOUT_GLOBAL_PLACE) $(LAYOUT_OUTLINE) flow/port_cells.tcl flow/libraries.tcl $(FLOW_CONSTRAINTS))
HASH_place := $(call flow_hash,$(HASH_global_place),flow/place.tcl flow/layout_image.tcl)

.PHONY: synth floorplan pdn scan global-place place flow-ci check-floorplan check-floorplan-broken FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
scan: $(FLOW_BUILD)/scan.odb
global-place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/place.odb

# CI: the flow through global placement, whose script fails on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply
flow-ci: global-place

$(FLOW_BUILD)/%.hash: FORCE
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@echo '$(HASH_$*)' | cmp -s - $@ || echo '$(HASH_$*)' > $@

# Run-time copy of the kit's Liberty, unpacked, at the slow and fast corners
$(FLOW_LIB)/done: $(FLOW_BUILD)/lib.hash
	mkdir -p $(FLOW_LIB)
	for lib in $(FLOW_KIT_LIBS); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(FLOW_LIB)/$$(basename $$lib .gz) ;; *) cp $$lib $(FLOW_LIB)/ ;; esac; \
	done
	touch $@

# Each stage: its log in FLOW_BUILD/logs, the time it took at the log's end
define flow_stage
	@echo "flow: $(1)"
	@start=$$(date +%s); $(LAYOUT_RUN) $(FLOW_ENV) $(2) > $(FLOW_LOGS)/$(1).log 2>&1; status=$$?; \
	  echo "stage $(1) took $$(( $$(date +%s) - start )) s" >> $(FLOW_LOGS)/$(1).log; \
	  if [ $$status -ne 0 ]; then tail -40 $(FLOW_LOGS)/$(1).log; exit $$status; fi
endef

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.hash | $(FLOW_LIB)/done $(LAYOUT_SRC_DONE)
	$(call flow_stage,synth,RTL_FILES="$(LAYOUT_RTL)" yosys -c $(LAYOUT_SYNTH))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.hash | $(FLOW_BUILD)/synth.v $(LAYOUT_SRC_DONE)
	$(call flow_stage,floorplan,$(OPENROAD) $(LAYOUT_FLOORPLAN))

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.hash | $(FLOW_BUILD)/floorplan.odb $(LAYOUT_SRC_DONE)
	$(call flow_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.hash | $(FLOW_BUILD)/pdn.odb $(LAYOUT_SRC_DONE)
	$(call flow_stage,scan,$(OPENROAD) flow/scan.tcl)

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/global_place.hash | $(FLOW_BUILD)/scan.odb $(LAYOUT_SRC_DONE)
	$(call flow_stage,global_place,$(OPENROAD) $(LAYOUT_GLOBAL_PLACE))

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.hash | $(FLOW_BUILD)/global_place.odb $(LAYOUT_SRC_DONE)
	$(call flow_stage,place,$(OPENROAD) flow/place.tcl)
	$(call flow_stage,layout_image,xvfb-run -a $(OPENROAD) flow/layout_image.tcl)

# Our own check of the floorplan and scan targets, on the design placed in CI
CHECK_DB ?= $(FLOW_BUILD)/global_place.odb
check-floorplan: $(CHECK_DB) $(LAYOUT_SRC_DONE)
	$(LAYOUT_RUN) CHECK_DB=$(CHECK_DB) $(FLOW_ENV) $(OPENROAD) $(LAYOUT_CHECK_FLOORPLAN) \
	  > $(FLOW_BUILD)/reports/check_floorplan.txt 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check_floorplan|Error)' $(FLOW_BUILD)/reports/check_floorplan.txt; exit $$status

# The same check on broken copies, which it must reject: one SRAM turned the wrong way, one
# spare flip-flop cut from its clock, and in the compact layout one south pin under an M7 strap
check-floorplan-broken: $(CHECK_DB) $(LAYOUT_SRC_DONE)
	@status=0; for case in FLOORPLAN:orientation SPARES:spare_cells $(if $(filter compact,$(LAYOUT)),PINS:south_pins); do \
	  variable=$${case%%:*}; expected=$${case#*:}; report=$(FLOW_BUILD)/reports/check_floorplan_broken_$$expected.txt; \
	  ( $(LAYOUT_RUN) env CHECK_DB=$(CHECK_DB) BREAK_$$variable=1 $(FLOW_ENV) $(OPENROAD) $(LAYOUT_CHECK_FLOORPLAN) > $$report 2>&1 ); result=$$?; \
	  grep -E '^(BROKEN|FAIL|check_floorplan|Error)' $$report; \
	  if [ $$result -eq 0 ] || ! grep -q "^FAIL $$expected" $$report; then \
	    echo "check_floorplan passed a broken copy ($$expected)"; status=1; \
	  else echo "check-floorplan-broken: $$expected rejected as expected"; fi; \
	done; exit $$status
