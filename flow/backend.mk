# Implementation flow from the placed design to GDS, stage-hashed like flow/flow.mk and
# included after it. Each stage reads the database before it in FLOW_BUILD.

PYTHON_EXE ?= python3

HASH_cts := $(call flow_hash,$(HASH_place),flow/cts.tcl flow/clock_balance.tcl flow/port_cells.tcl)
HASH_route := $(call flow_hash,$(HASH_cts),flow/route.tcl flow/route_layers.tcl)
HASH_eco := $(call flow_hash,$(HASH_route),$(LAYOUT_ECO) flow/eco_apply.tcl)
HASH_finish := $(call flow_hash,$(HASH_eco),flow/finish.tcl)
HASH_gds := $(call flow_hash,$(HASH_finish),flow/gds.py)

.PHONY: cts route eco finish gds

cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.hash | $(FLOW_BUILD)/place.odb
	$(call flow_stage,cts,$(OPENROAD) flow/cts.tcl)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.hash | $(FLOW_BUILD)/cts.odb
	$(call flow_stage,route,$(OPENROAD) flow/route.tcl)

# The last setup misses, mended on the routed database by threshold swaps
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.hash | $(FLOW_BUILD)/route.odb
	$(call flow_stage,eco,$(OPENROAD) $(LAYOUT_ECO))
	$(call flow_stage,eco_apply,$(OPENROAD) flow/eco_apply.tcl)

# The final stage also saves a picture of the layout, which needs a display
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/finish.hash | $(FLOW_BUILD)/eco.odb
	$(call flow_stage,finish,xvfb-run -a $(OPENROAD) flow/finish.tcl)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.hash | $(FLOW_BUILD)/final.odb
	$(call flow_stage,gds,$(PYTHON_EXE) flow/gds.py)

# Pictures of the final layout for the run records: the block with its SRAMs named by bank,
# and the clock tree
.PHONY: pictures
pictures: $(FLOW_BUILD)/final.odb
	$(call flow_stage,pictures,PICTURES_DB=$(FLOW_BUILD)/final.odb PICTURES_DIR=$(FLOW_BUILD)/reports xvfb-run -a $(OPENROAD) flow/pictures.tcl)
	for picture in layout clock_tree; do \
	  python3 scripts/png_palette.py $(FLOW_BUILD)/reports/$$picture.png $(FLOW_BUILD)/reports/$${picture}_small.png || exit 1; \
	done

# Congestion map of the final netlist's global route, for the run records
.PHONY: congestion-map
congestion-map: $(FLOW_BUILD)/final.odb
	$(call flow_stage,congestion_map,xvfb-run -a $(OPENROAD) flow/congestion_map.tcl)
	python3 scripts/png_palette.py $(FLOW_BUILD)/congestion.png $(FLOW_BUILD)/congestion_small.png
