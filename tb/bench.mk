# Testbench on the RTL with Verilator, every run named in design.json

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 0.909
BENCH_ARGS ?=
BENCH_JOBS ?= 3
BENCH_FILES := tb/brs_ref_model.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
               tb/models/fakeram7_256x32.sv tb/einbeck_brs_tb.sv
BENCH_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_PROGRAM := $(BENCH_DIR)/obj/Veinbeck_brs_tb
VERILATE_BENCH := verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-SPECIFYIGN --x-initial unique --x-assign unique --top-module einbeck_brs_tb

.PHONY: bench bench-build bench-banks bench-banks-build bench-banks-broken ci-banks bench-reset-hold \
        bench-reset-hold-broken

bench-build: $(BENCH_PROGRAM)

# The kit has no model of the LVT clock gate, so the RVT one is copied under its name at build time.
# Its timing-check wires are tied to the pins because Verilator ignores specify blocks.
%/icg_model.v: $(BENCH_KIT_CELLS)
	mkdir -p $(@D)
	awk '/^primitive altos_latch /{ found++ } found == 1 { print } found == 1 && /^endprimitive/{ found++ }' $< > $@.tmp
	awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' $< \
	  | sed -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' -e 's/delayed_//g' >> $@.tmp
	grep -q 'module ICGx1_ASAP7_75t_L' $@.tmp
	mv $@.tmp $@

$(BENCH_PROGRAM): $(RTL_FILES) $(BENCH_FILES) $(BENCH_DIR)/icg_model.v
	$(VERILATE_BENCH) --Mdir $(BENCH_DIR)/obj -o Veinbeck_brs_tb $(BENCH_DIR)/icg_model.v $(RTL_FILES) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1)

# Runs one program over a list of plusargs side by side; each run must end in BENCH PASS.
# $(1) program, $(2) folder for the logs, $(3) file with one run's plusargs a line
define run_bench
	@test -s $(3) || (echo "bench: no runs listed in $(3)"; exit 1)
	@while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/+//g' -e 's/ /,/g'); \
	  ( $(1) $$args $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(2)/run.$$name.log 2>&1 ) & \
	done < $(3); wait
	@status=0; while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/+//g' -e 's/ /,/g'); \
	  log=$(2)/run.$$name.log; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
	    printf 'PASS  %-38s %6s s\n' "$$name" "$$cpu"; \
	  else \
	    printf 'FAIL  %-38s %6s s  %s\n' "$$name" "$$cpu" "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log || echo "$$last")"; \
	    status=1; \
	  fi; \
	done < $(3); exit $$status
endef

# BENCH_RUNS="latency config" picks some runs by test name instead of the list in design.json
BENCH_RUNS ?=

bench: $(BENCH_PROGRAM)
ifeq ($(strip $(BENCH_RUNS)),)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/runs.txt
else
	@printf '+test=%s\n' $(BENCH_RUNS) > $(BENCH_DIR)/runs.txt
endif
	$(call run_bench,$(BENCH_PROGRAM),$(BENCH_DIR),$(BENCH_DIR)/runs.txt)

# Own builds of the bench around a design with other parameters, which the sign-off bench must not
# set: BANKS (6, 7 or 8) and RESET_HOLD_CYCLES. The defines reach the bench's dut instance only here.
BANKS ?= 8
RESET_HOLD_CYCLES ?= 16
VARIANT_DIR := $(BENCH_DIR)_banks$(BANKS)_hold$(RESET_HOLD_CYCLES)
VARIANT_PROGRAM := $(VARIANT_DIR)/obj/Veinbeck_brs_tb

$(VARIANT_PROGRAM): $(RTL_FILES) $(BENCH_FILES) $(VARIANT_DIR)/icg_model.v
	$(VERILATE_BENCH) +define+BENCH_PARAMETERS +define+BENCH_BANKS=$(BANKS) \
	  +define+BENCH_RESET_HOLD_CYCLES=$(RESET_HOLD_CYCLES) --Mdir $(VARIANT_DIR)/obj -o Veinbeck_brs_tb \
	  $(VARIANT_DIR)/icg_model.v $(RTL_FILES) $(BENCH_FILES) \
	  > $(VARIANT_DIR)/build.log 2>&1 || (grep -m 5 '%Error' $(VARIANT_DIR)/build.log; exit 1)

# Every run of design.json at BANKS banks
bench-banks-build: $(VARIANT_PROGRAM)

bench-banks: $(VARIANT_PROGRAM)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(VARIANT_DIR)/runs.txt
	$(call run_bench,$(VARIANT_PROGRAM),$(VARIANT_DIR),$(VARIANT_DIR)/runs.txt)

# The short set that CI runs at six banks
ci-banks:
	$(MAKE) --no-print-directory bench-banks-build BANKS=6 RESET_HOLD_CYCLES=16
	@printf '+test=%s\n' latency workload stepping classify cases > $(BENCH_DIR)_banks6_hold16/ci_runs.txt
	$(call run_bench,$(BENCH_DIR)_banks6_hold16/obj/Veinbeck_brs_tb,$(BENCH_DIR)_banks6_hold16,$(BENCH_DIR)_banks6_hold16/ci_runs.txt)

# The old stream of 32 groups at four arrivals a cycle rotates unevenly over six banks, and the
# workload run must then miss the rate
bench-banks-broken:
	$(MAKE) --no-print-directory bench-banks-build BANKS=6 RESET_HOLD_CYCLES=16
	@log=$(BENCH_DIR)_banks6_hold16/run.uneven.log; \
	$(BENCH_DIR)_banks6_hold16/obj/Veinbeck_brs_tb +test=workload +stream=uneven +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	grep -e '^FIGURE arrivals_per_cycle' -e '^FIGURE releases_per_cycle' -e BENCH $$log; \
	if grep -q 'BENCH FAIL: workload: .* below' $$log; then echo "bench-banks-broken: the uneven stream fails as it must"; \
	else echo "bench-banks-broken: the uneven stream was not rejected"; exit 1; fi

# The fabric reset runs at both clock ratios with the wait after hresetn set to RESET_HOLD_CYCLES
bench-reset-hold: $(VARIANT_PROGRAM)
	@python3 -c 'import json; print("\n".join(a for a in json.load(open("design.json"))["bench"]["plusargs"] if "fabric_reset" in a))' \
	  > $(VARIANT_DIR)/fabric_runs.txt
	$(call run_bench,$(VARIANT_PROGRAM),$(VARIANT_DIR),$(VARIANT_DIR)/fabric_runs.txt)

# With the wait cut to one cycle both fabric reset runs must fail, each on a check of its own
bench-reset-hold-broken:
	$(MAKE) --no-print-directory bench-banks-build BANKS=8 RESET_HOLD_CYCLES=1
	@python3 -c 'import json; print("\n".join(a for a in json.load(open("design.json"))["bench"]["plusargs"] if "fabric_reset" in a))' \
	  > $(BENCH_DIR)_banks8_hold1/fabric_runs.txt
	@status=0; while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/+//g' -e 's/ /,/g'); \
	  log=$(BENCH_DIR)_banks8_hold1/run.$$name.log; \
	  $(BENCH_DIR)_banks8_hold1/obj/Veinbeck_brs_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q 'BENCH FAIL' $$log && ! grep -q -e '%Error' -e '%Fatal' -e 'watchdog' $$log; then \
	    printf 'FAILS as it must  %-38s %s\n' "$$name" "$$(grep -m 1 'BENCH FAIL' $$log)"; \
	  else \
	    printf 'NOT CAUGHT        %-38s %s\n' "$$name" "$$(grep -v '^- ' $$log | tail -n 1)"; status=1; \
	  fi; \
	done < $(BENCH_DIR)_banks8_hold1/fabric_runs.txt; exit $$status
