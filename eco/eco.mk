# Release 1.2's RTL and bench: the repository's with eco/rtl.patch and eco/bench.patch applied,
# in a copy that its design description names. Release 1.2's layout is built from its own copy
# of the patched RTL (LAYOUT=release_1_2 in flow/layout.mk). Included after flow/flow.mk.

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/einbeck_brs_eco.toml
ECO_TB_FILES := $(sort $(wildcard tb/*.sv tb/models/*.sv))

ECO_HASH_sources := $(call flow_hash,eco,$(RTL_FILES) $(ECO_TB_FILES) eco/rtl.patch eco/bench.patch)

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/done

$(ECO_BUILD)/%.hash: FORCE
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo '$(ECO_HASH_$*)' | cmp -s - $@ || echo '$(ECO_HASH_$*)' > $@

# The copy: release 1.1's RTL and bench with the two patches
$(ECO_SRC)/done: $(ECO_BUILD)/sources.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < eco/bench.patch
	touch $@

# Release 2.0's rebuild against its release run's checksums (run 22), and the same check on a
# changed netlist, which it must reject. Both run on the compact layout's folder whatever
# LAYOUT is.
COMPACT_BASE_BUILD := build/compact/flow
.PHONY: compact-base-check compact-base-check-broken
compact-base-check:
	$(MAKE) --no-print-directory LAYOUT=compact gds
	python3 eco/check_base.py --sums eco/base_release_2_0.sha256 --build $(COMPACT_BASE_BUILD) --release "release 2.0"

compact-base-check-broken:
	$(MAKE) --no-print-directory LAYOUT=compact gds
	@mkdir -p build/compact/broken_base
	cp $(COMPACT_BASE_BUILD)/final.def build/compact/broken_base/final.def
	sed '0,/\.A(/s//.B(/' $(COMPACT_BASE_BUILD)/final.v > build/compact/broken_base/final.v
	@if python3 eco/check_base.py --sums eco/base_release_2_0.sha256 --build build/compact/broken_base --release "release 2.0"; then \
	  echo "compact-base-check-broken: a changed netlist passed"; exit 1; \
	else echo "compact-base-check-broken: the changed netlist was rejected as expected"; fi

# CI: the patched copy and its function checks
.PHONY: ci-eco
ci-eco: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/ci_eco
