# Testbench on the RTL with Verilator, every run named in design.json

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 0.909
BENCH_ARGS ?=
BENCH_FILES := tb/brs_ref_model.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
               tb/models/fakeram7_256x32.sv tb/einbeck_brs_tb.sv
BENCH_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_PROGRAM := $(BENCH_DIR)/obj/Veinbeck_brs_tb

.PHONY: bench bench-build

bench-build: $(BENCH_PROGRAM)

# The kit has no model of the LVT clock gate, so the RVT one is copied under its name at build time.
# Its timing-check wires are tied to the pins because Verilator ignores specify blocks.
$(BENCH_DIR)/icg_model.v: $(BENCH_KIT_CELLS)
	mkdir -p $(BENCH_DIR)
	awk '/^primitive altos_latch /{ found++ } found == 1 { print } found == 1 && /^endprimitive/{ found++ }' $< > $@.tmp
	awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' $< \
	  | sed -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' -e 's/delayed_//g' >> $@.tmp
	grep -q 'module ICGx1_ASAP7_75t_L' $@.tmp
	mv $@.tmp $@

$(BENCH_PROGRAM): $(RTL_FILES) $(BENCH_FILES) $(BENCH_DIR)/icg_model.v
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-SPECIFYIGN --x-initial unique --x-assign unique --top-module einbeck_brs_tb \
	  --Mdir $(BENCH_DIR)/obj -o Veinbeck_brs_tb $(BENCH_DIR)/icg_model.v $(RTL_FILES) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1)

# Runs go side by side; each must end in BENCH PASS
# BENCH_RUNS="latency config" picks some runs by test name instead of the list in design.json
BENCH_RUNS ?=

bench: $(BENCH_PROGRAM)
ifeq ($(strip $(BENCH_RUNS)),)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/runs.txt
else
	@printf '+test=%s\n' $(BENCH_RUNS) > $(BENCH_DIR)/runs.txt
endif
	@test -s $(BENCH_DIR)/runs.txt || (echo "bench: design.json lists no runs"; exit 1)
	@while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/+//g' -e 's/ /,/g'); \
	  ( $(BENCH_PROGRAM) $$args $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/run.$$name.log 2>&1 ) & \
	done < $(BENCH_DIR)/runs.txt; wait
	@status=0; while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/+//g' -e 's/ /,/g'); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
	    printf 'PASS  %-22s %6s s\n' "$$name" "$$cpu"; \
	  else \
	    printf 'FAIL  %-22s %6s s  %s\n' "$$name" "$$cpu" "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log || echo "$$last")"; \
	    status=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; exit $$status
