# Release 1.2's metal-only change on release 1.1's layout, as release 1.2 was made up to
# commit a44444f. Its change list names cells and nets of release 1.1's netlist from before the
# core reset mends, so it applies to that netlist only. Neither the Makefile nor CI includes this
# file. At commit a44444f, eco/eco.mk holds these rules and `make signoff` runs them.

ECO_RTL_COPY = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# Each stage: its log in ECO_BUILD/logs, the time it took at the log's end
define eco_stage
	@echo "eco: $(1)"
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@start=$$(date +%s); $(FLOW_ENV) FLOW_BUILD=$(ECO_BUILD) BASE_BUILD=$(FLOW_BUILD) $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	  echo "stage $(1) took $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/$(1).log; \
	  if [ $$status -ne 0 ]; then tail -40 $(ECO_BUILD)/logs/$(1).log; exit $$status; fi
endef

ECO_HASH_synth := $(call flow_hash,$(HASH_lib),flow/synth.tcl $(RTL_FILES) eco/rtl.patch)
ECO_HASH_edit := $(call flow_hash,$(HASH_gds),eco/edit.tcl eco/change_list.tcl eco/base_release_1_1.sha256 eco/check_base.py)
ECO_HASH_route := $(call flow_hash,$(ECO_HASH_edit),eco/route.tcl eco/splice.py)
ECO_HASH_finish := $(call flow_hash,$(ECO_HASH_route),eco/finish.tcl)
ECO_HASH_gds := $(call flow_hash,$(ECO_HASH_finish),flow/gds.py)

.PHONY: eco-synth eco-base-check eco-base-check-broken eco-edit eco-route eco-finish eco-gds eco

eco-synth: $(ECO_BUILD)/synth.v
eco-edit: $(ECO_BUILD)/edit.odb
eco-route: $(ECO_BUILD)/route.def
eco-finish: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds
eco: eco-gds eco-synth

# The changed RTL through the unchanged synthesis script
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash | $(ECO_SRC)/done $(FLOW_LIB)/done
	$(call eco_stage,synth,RTL_FILES="$(ECO_RTL_COPY)" yosys -c flow/synth.tcl)

# The start must be release 1.1's layout: the rebuilt DEF and netlist against run 12's
# checksums, which repeat byte for byte (the GDS carries its write time, so it is compared by
# shapes instead, under eco-masks)
eco-base-check: $(FLOW_BUILD)/final.gds
	python3 eco/check_base.py --sums eco/base_release_1_1.sha256 --build $(FLOW_BUILD)

# The same check on a copy of the netlist with one connection changed, which it must reject
eco-base-check-broken: $(FLOW_BUILD)/final.gds
	@mkdir -p $(ECO_BUILD)/broken_base
	cp $(FLOW_BUILD)/final.def $(ECO_BUILD)/broken_base/final.def
	sed '0,/\.A(/s//.B(/' $(FLOW_BUILD)/final.v > $(ECO_BUILD)/broken_base/final.v
	@if python3 eco/check_base.py --sums eco/base_release_1_1.sha256 --build $(ECO_BUILD)/broken_base; then \
	  echo "eco-base-check-broken: a changed netlist passed"; exit 1; \
	else echo "eco-base-check-broken: the changed netlist was rejected as expected"; fi

# The change list on the base database, then the changed nets routed alone and spliced back
$(ECO_BUILD)/edit.odb: $(ECO_BUILD)/edit.hash | $(FLOW_BUILD)/final.gds
	python3 eco/check_base.py --sums eco/base_release_1_1.sha256 --build $(FLOW_BUILD) > $(ECO_BUILD)/reports/base_check.txt
	$(call eco_stage,edit,$(OPENROAD) eco/edit.tcl)

# Up to six rounds, each in a session of its own, until no new corner is too close to a held one
$(ECO_BUILD)/route.def: $(ECO_BUILD)/route.hash | $(ECO_BUILD)/edit.odb
	rm -f $(ECO_BUILD)/route_keepouts.txt $(ECO_BUILD)/route_scratch.def
	for round in 1 2 3 4 5 6; do \
	  $(MAKE) --no-print-directory eco-route-round ROUTE_ROUND=$$round || exit 1; \
	  test -f $(ECO_BUILD)/route_scratch.def && break; \
	done; test -f $(ECO_BUILD)/route_scratch.def || { echo "eco: corners still too close after six rounds"; exit 1; }
	$(call eco_stage,splice,python3 eco/splice.py --changed-def $(ECO_BUILD)/edit.def \
	  --routed-def $(ECO_BUILD)/route_scratch.def --nets $(ECO_BUILD)/changed_nets.txt \
	  --pin-order $(ECO_BUILD)/pin_order.txt --out $@)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/finish.hash | $(ECO_BUILD)/route.def
	$(call eco_stage,finish,$(OPENROAD) eco/finish.tcl)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.hash | $(ECO_BUILD)/final.odb
	$(call eco_stage,gds,$(PYTHON_EXE) flow/gds.py)

# Masks: the ECO's GDS against release 1.1's, layer by layer. Nothing below M1 may change,
# nor M5 and above with their vias, since the change was routed on M2 to M4.
ECO_UNCHANGED_LAYERS := base,V4,M5,V5,M6,V6,M7,V7,M8,V8,M9
.PHONY: eco-route-round
eco-route-round:
	$(call eco_stage,route_$(ROUTE_ROUND),ROUTE_ROUND=$(ROUTE_ROUND) $(OPENROAD) eco/route.tcl)

.PHONY: eco-masks eco-masks-broken
eco-masks: $(ECO_BUILD)/final.gds
	@mkdir -p $(ECO_BUILD)/masks
	@PLATFORM_DIR=$(FLOW_PLATFORM) $(PYTHON_EXE) scripts/mask_compare.py $(FLOW_BUILD)/final.gds $(ECO_BUILD)/final.gds \
	  --tsv $(ECO_BUILD)/masks/mask_compare.tsv --expect-unchanged $(ECO_UNCHANGED_LAYERS) \
	  > $(ECO_BUILD)/masks/mask_compare.txt 2>&1; status=$$?; cat $(ECO_BUILD)/masks/mask_compare.txt; exit $$status

# A copy of the base GDS with a shape added on M3, one removed on M2 and one on Active: the
# comparison must name exactly those three layers and fail on the two it must hold
eco-masks-broken: $(FLOW_BUILD)/final.gds
	@mkdir -p $(ECO_BUILD)/masks
	$(PYTHON_EXE) scripts/mask_compare_break.py $(FLOW_BUILD)/final.gds $(ECO_BUILD)/masks/broken.gds
	@PLATFORM_DIR=$(FLOW_PLATFORM) $(PYTHON_EXE) scripts/mask_compare.py $(FLOW_BUILD)/final.gds $(ECO_BUILD)/masks/broken.gds \
	  --tsv $(ECO_BUILD)/masks/broken.tsv --expect-unchanged base,M2,M8,M9 > $(ECO_BUILD)/masks/broken.txt 2>&1; \
	  status=$$?; cat $(ECO_BUILD)/masks/broken.txt; rm -f $(ECO_BUILD)/masks/broken.gds; \
	  if [ $$status -ne 1 ]; then echo "eco-masks-broken: exit $$status, expected 1"; exit 1; fi; \
	  grep -qx 'masks changed: Active M2 M3' $(ECO_BUILD)/masks/broken.txt || { echo "eco-masks-broken: wrong layers"; exit 1; }; \
	  echo "eco-masks-broken: the broken copy was rejected as expected"

# Pictures of the two zones, the taken spares and the changed nets marked
ECO_ZONES := engines 170 30 230 170 config 35 0 80 50
.PHONY: eco-pictures
eco-pictures: $(ECO_BUILD)/final.odb
	PICTURES_DB=$(ECO_BUILD)/final.odb PICTURES_DIR=$(ECO_BUILD)/reports/zones ZONES="$(ECO_ZONES)" \
	  TAKEN="$$(awk '/^taken spare cells/{f=1; next} /^pins taken/{f=0} f {print $$1}' $(ECO_BUILD)/reports/change.txt | tr '\n' ' ')" \
	  CHANGED_NETS="$$(grep -v tie_net $(ECO_BUILD)/changed_nets.txt | tr '\n' ' ')" \
	  xvfb-run -a openroad -no_init -exit -threads 4 eco/zone_pictures.tcl

# Hand-off views of release 1.2 and our own check of them, in a folder of their own
ECO_HANDOFF := FLOW_BUILD=$(ECO_BUILD) FLOW_LIB=$(FLOW_LIB) HANDOFF_BUILD=$(ECO_BUILD)/handoff ECO_BUILD=$(ECO_BUILD)/unused
.PHONY: eco-handoff-views eco-handoff-check eco-handoff-record
eco-handoff-views: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF)

eco-handoff-check: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF)

eco-handoff-record:
	$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF)
	mkdir -p handoff/release_1_2
	cp $(addprefix $(ECO_BUILD)/handoff/,$(notdir $(HANDOFF_SMALL))) handoff/release_1_2/

# Our own checks on the changed netlist: the chains are release 1.1's, so their report stands
ECO_CHECKS := NETLIST=$(ECO_BUILD)/final.v CHAIN_REPORT=$(FLOW_BUILD)/reports/scan_chains.txt CHECK_DIR=$(ECO_BUILD)/checks \
              TARGETS_DB=$(ECO_BUILD)/final.odb TARGETS_SPEF=$(ECO_BUILD)/final.spef
.PHONY: eco-checks
eco-checks: $(ECO_BUILD)/final.odb
	$(MAKE) --no-print-directory -k scan-sim four-state-sim design-targets $(ECO_CHECKS)

