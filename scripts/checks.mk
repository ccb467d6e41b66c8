# Our own gate-level checks: scan shift through every chain, and four-state reset

NETLIST ?= build/flow/final.v
CHAIN_REPORT ?= $(dir $(NETLIST))reports/scan_chains.txt
CHECK_DIR ?= build/checks

.PHONY: scan-sim scan-sim-broken four-state-sim four-state-sim-broken

# Each check leaves its lines in CHECK_DIR/NAME.txt and fails with the script
define run_check
	@mkdir -p $(CHECK_DIR)
	@python3 $(1) > $(CHECK_DIR)/$(2).txt 2>&1; status=$$?; cat $(CHECK_DIR)/$(2).txt; exit $$status
endef

# A broken copy must fail on its own faults (status 1 and a line for each), not for want of a tool
define run_broken_check
	@mkdir -p $(CHECK_DIR)
	@python3 $(1) > $(CHECK_DIR)/$(2).txt 2>&1; status=$$?; cat $(CHECK_DIR)/$(2).txt; \
	  missing=0; for line in $(3); do grep -q "$$line" $(CHECK_DIR)/$(2).txt || missing=1; done; \
	  if [ $$status -ne 1 ] || [ $$missing -ne 0 ]; then \
	    echo "$(2): the broken netlist was not rejected as expected"; exit 1; fi; \
	  echo "$(2): rejected as expected"
endef

scan-sim:
	$(call run_check,scripts/scan_shift_sim.py --netlist $(NETLIST) --chain-report $(CHAIN_REPORT) \
	  --work $(CHECK_DIR)/scan_shift,scan_shift)

# Chain 3 loses the scan input of its middle flop, and one SRAM its chip enable
scan-sim-broken:
	$(call run_broken_check,scripts/scan_shift_sim.py --netlist $(NETLIST) --chain-report $(CHAIN_REPORT) \
	  --work $(CHECK_DIR)/scan_shift_broken --break-chain 3,scan_shift_broken,'^FAIL.chain.3.' '^FAIL.SRAM')

four-state-sim:
	$(call run_check,scripts/four_state_sim.py --netlist $(NETLIST) --work $(CHECK_DIR)/four_state,four_state)

# The core reset port drives nothing
four-state-sim-broken:
	$(call run_broken_check,scripts/four_state_sim.py --netlist $(NETLIST) --work $(CHECK_DIR)/four_state_broken \
	  --cut-reset core_rst_n,four_state_broken,'^FAIL.arr_ready')
