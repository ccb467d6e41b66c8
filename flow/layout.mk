# Layout to build: release 1.1's outline (base) or release 2.0's smaller one (compact).
# Release 1.1's stage scripts and own checks are frozen as the base of release 1.2's ECO, so
# the compact layout takes scripts of its own wherever the outline enters, with its figures in
# flow/compact/outline.tcl, and writes every output under build/compact.
LAYOUT ?= base

ifeq ($(LAYOUT),base)
LAYOUT_BUILD := build
LAYOUT_OUTLINE :=
LAYOUT_FLOORPLAN := flow/floorplan.tcl
LAYOUT_GLOBAL_PLACE := flow/global_place.tcl
LAYOUT_ECO := flow/eco.tcl
LAYOUT_CHECK_FLOORPLAN := scripts/check_floorplan.tcl
LAYOUT_DESIGN_TARGETS := scripts/design_targets.tcl
LAYOUT_CHECK_HANDOFF := scripts/check_handoff.py
LAYOUT_POWER_SOURCES := signoff/power_sources.toml
LAYOUT_HANDOFF := handoff
SIGNOFF_CONFIG := signoff/einbeck_brs.toml
else ifeq ($(LAYOUT),compact)
LAYOUT_BUILD := build/compact
LAYOUT_OUTLINE := flow/compact/outline.tcl
LAYOUT_FLOORPLAN := flow/compact/floorplan.tcl
LAYOUT_GLOBAL_PLACE := flow/compact/global_place.tcl
LAYOUT_ECO := flow/compact/eco.tcl
LAYOUT_CHECK_FLOORPLAN := scripts/compact/check_floorplan.tcl
LAYOUT_DESIGN_TARGETS := scripts/compact/design_targets.tcl
LAYOUT_CHECK_HANDOFF := scripts/compact/check_handoff.py
LAYOUT_POWER_SOURCES := signoff/power_sources_compact.toml
LAYOUT_HANDOFF := handoff/release_2_0
SIGNOFF_CONFIG := signoff/einbeck_brs_compact.toml
else
$(error LAYOUT must be base or compact, not $(LAYOUT))
endif

FLOW_BUILD ?= $(LAYOUT_BUILD)/flow
HANDOFF_BUILD ?= $(LAYOUT_BUILD)/handoff
CHECK_DIR ?= $(LAYOUT_BUILD)/checks
CI_OUT ?= $(LAYOUT_BUILD)/signoff
