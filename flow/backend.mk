# Implementation flow from the placed design to GDS, stage-hashed like flow/flow.mk and
# included after it. Each stage reads the database before it in FLOW_BUILD.

PYTHON_EXE ?= python3

HASH_cts := $(call flow_hash,$(HASH_place),flow/cts.tcl)
HASH_route := $(call flow_hash,$(HASH_cts),flow/route.tcl)
HASH_finish := $(call flow_hash,$(HASH_route),flow/finish.tcl)
HASH_gds := $(call flow_hash,$(HASH_finish),flow/gds.py)

.PHONY: cts route finish gds

cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.hash | $(FLOW_BUILD)/place.odb
	$(call flow_stage,cts,$(OPENROAD) flow/cts.tcl)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.hash | $(FLOW_BUILD)/cts.odb
	$(call flow_stage,route,$(OPENROAD) flow/route.tcl)

# The final stage also saves a picture of the layout, which needs a display
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/finish.hash | $(FLOW_BUILD)/route.odb
	$(call flow_stage,finish,xvfb-run -a $(OPENROAD) flow/finish.tcl)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.hash | $(FLOW_BUILD)/final.odb
	$(call flow_stage,gds,$(PYTHON_EXE) flow/gds.py)
