# Testbench with the simulator

BUILD ?= build
PDK_ROOT ?= /opt/pdk
SIM_TOOL ?= poppy
BENCH_THREADS ?= 4
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := butare_jbm_tb
BENCH_SOURCES := tb/butare_jbm_tb.sv
BENCH_RTL_LIST := rtl/files.f
BENCH_RTL := $(shell sed -e 's/\#.*//' -e 's://.*::' $(BENCH_RTL_LIST) 2>/dev/null)
BENCH_CASES := $(wildcard tests/cases/*.hex)
BENCH_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_SRAM_MODELS := $(foreach sram,$(BENCH_SRAMS),$(BENCH_DIR)/models/$(sram).v)

# Verilator options, also used by poppy verilate
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps --top-module $(BENCH_TOP) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(BENCH_THREADS) \
	-O1 -CFLAGS -O1 --output-split-cfuncs 1000

.PHONY: bench bench-build bench-selftest cases xcheck xcheck-selftest

# quiet copies of the kit's SRAM models; the kit's own print every access
$(BENCH_DIR)/models/%.v: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

cases: tb/make_cases.py tb/script.py model/jbm_model.py
	python3 tb/make_cases.py --out tests/cases

$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES) $(BENCH_RTL_LIST) $(BENCH_RTL) $(BENCH_SRAM_MODELS)
	@mkdir -p $(BENCH_DIR)
	$(SIM_TOOL) verilate $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o bench \
		-f $(BENCH_RTL_LIST) $(BENCH_SRAM_MODELS) \
		-v $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v \
		$(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_DIR)/obj/bench

bench: $(BENCH_DIR)/obj/bench $(BENCH_CASES)
	python3 tb/run_bench.py --program $(BENCH_DIR)/obj/bench --logs $(BENCH_DIR)/runs

# The bench must fail on a case whose expected answers were altered.
bench-selftest: $(BENCH_DIR)/obj/bench
	python3 tb/run_bench.py --program $(BENCH_DIR)/obj/bench --logs $(BENCH_DIR)/selftest --expect-fail \
		--run "+test=selftest_wrong_answer"

# four-state check of the control outputs after reset
XCHECK_SOURCES := tb/xcheck_tb.sv
XCHECK_FLAGS := --top xcheck_tb --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --seed 1

xcheck xcheck-selftest: TOOL_THREADS = $(BENCH_THREADS)

xcheck: $(BENCH_SRAM_MODELS)
	@mkdir -p $(BENCH_DIR)/xcheck
	$(SIM_TOOL) sim $(XCHECK_FLAGS) -f $(BENCH_RTL_LIST) $(BENCH_SRAM_MODELS) \
		-v $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v \
		$(XCHECK_SOURCES) > $(BENCH_DIR)/xcheck/run.log 2>&1; status=$$?; \
	cat $(BENCH_DIR)/xcheck/run.log; test $$status -eq 0 && grep -q "^XCHECK PASS" $(BENCH_DIR)/xcheck/run.log

# The same check must fail on stand-ins whose outputs are unknown or never answer, in RTL and at gate level.
xcheck-selftest:
	@mkdir -p $(BENCH_DIR)/xcheck
	! $(SIM_TOOL) sim $(XCHECK_FLAGS) tests/cases/xcheck_unreset.sv $(XCHECK_SOURCES) \
		> $(BENCH_DIR)/xcheck/selftest.log 2>&1
	grep -q "^XCHECK FAIL" $(BENCH_DIR)/xcheck/selftest.log
	@echo "xcheck fails on tests/cases/xcheck_unreset.sv as it should"
	! $(SIM_TOOL) sim $(XCHECK_FLAGS) tests/cases/xcheck_silent.sv $(XCHECK_SOURCES) \
		> $(BENCH_DIR)/xcheck/selftest_silent.log 2>&1
	grep -q "^xcheck: 0 of 3 register accesses acknowledged, 0 of 8 playout requests answered" \
		$(BENCH_DIR)/xcheck/selftest_silent.log
	@echo "xcheck fails on tests/cases/xcheck_silent.sv as it should"
	! $(GATE_SIM_RUN) xcheck_tb tests/cases/xcheck_unreset_netlist.v $(XCHECK_SOURCES) \
		> $(BENCH_DIR)/xcheck/selftest_netlist.log 2>&1
	grep -q "^xcheck: unknown control output at .* pl_underrun x" $(BENCH_DIR)/xcheck/selftest_netlist.log
	@echo "xcheck fails on tests/cases/xcheck_unreset_netlist.v at gate level as it should"

# open cycles of every clock gate on one run, counted by tb/load_rates.sv bound into the RTL; LOAD_RATES_RUN names the run
LOAD_RATES_DIR := $(BENCH_DIR)/load_rates
LOAD_RATES_RUN ?= +test=workload +period_ns=10
.PHONY: load-rates
$(LOAD_RATES_DIR)/obj/bench: $(BENCH_SOURCES) tb/load_rates.sv $(BENCH_RTL_LIST) $(BENCH_RTL) $(BENCH_SRAM_MODELS)
	@mkdir -p $(LOAD_RATES_DIR)
	$(SIM_TOOL) verilate $(BENCH_FLAGS) --Mdir $(LOAD_RATES_DIR)/obj -o bench \
		-f $(BENCH_RTL_LIST) $(BENCH_SRAM_MODELS) \
		-v $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v \
		$(BENCH_SOURCES) tb/load_rates.sv > $(LOAD_RATES_DIR)/build.log 2>&1 || { tail -30 $(LOAD_RATES_DIR)/build.log; exit 1; }

load-rates: $(LOAD_RATES_DIR)/obj/bench $(BENCH_CASES)
	$(LOAD_RATES_DIR)/obj/bench +verilator+seed+1 $(LOAD_RATES_RUN) > $(LOAD_RATES_DIR)/run.log 2>&1; status=$$?; \
	grep "^load rates" $(LOAD_RATES_DIR)/run.log; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(LOAD_RATES_DIR)/run.log

# SRAM port clocks against their selects and held rows, by tb/sram_clock_check.sv bound into the memory wrappers
SRAM_CLOCK_DIR := $(BENCH_DIR)/sram_clock
SRAM_CLOCK_SOURCES := $(BENCH_SOURCES) tb/sram_clock_check.sv
SRAM_CLOCK_RUNS := workload linerate pages disable_walk resets
SRAM_CLOCK_MACROS := 10
# The simulator stops at its first $error unless the limit is raised, and the summaries would then be lost.
SRAM_CLOCK_ARGS := +verilator+seed+1 +verilator+error+limit+1000 +period_ns=10
.PHONY: sram-clock-check sram-clock-check-selftest

# build one bench: file list, folder
sram_clock_build = $(SIM_TOOL) verilate $(BENCH_FLAGS) --Mdir $(2)/obj -o bench \
	-f $(1) $(BENCH_SRAM_MODELS) -v $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v \
	$(SRAM_CLOCK_SOURCES) > $(2)/build.log 2>&1 || { tail -30 $(2)/build.log; exit 1; }

# run one bench: program, run, log
sram_clock_run = $(1) $(SRAM_CLOCK_ARGS) +test=$(2) > $(3) 2>&1; echo "exit $$?" >> $(3)

$(SRAM_CLOCK_DIR)/obj/bench: $(SRAM_CLOCK_SOURCES) $(BENCH_RTL_LIST) $(BENCH_RTL) $(BENCH_SRAM_MODELS)
	@mkdir -p $(SRAM_CLOCK_DIR)
	$(call sram_clock_build,$(BENCH_RTL_LIST),$(SRAM_CLOCK_DIR))

sram-clock-check: $(SRAM_CLOCK_DIR)/obj/bench $(BENCH_CASES)
	@mkdir -p $(SRAM_CLOCK_DIR)/runs
	@failed=0; for run in $(SRAM_CLOCK_RUNS); do \
		log=$(SRAM_CLOCK_DIR)/runs/$$run.log; \
		echo "sram clock check $$run ..."; \
		start=$$(date +%s); \
		$(call sram_clock_run,$(SRAM_CLOCK_DIR)/obj/bench,$$run,$$log); \
		grep "^sram clock check: " $$log | sed 's/^/    /'; \
		grep -m 5 "Error" $$log | sed 's/^/    /'; \
		if grep -qx "exit 0" $$log && grep -qx "BENCH PASS" $$log && grep -qx "SRAM CLOCK CHECK PASS" $$log \
			&& test $$(grep -c "^sram clock check: .*: cycles [0-9]*, " $$log) -eq $(SRAM_CLOCK_MACROS); then \
			verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		echo "sram clock check $$run: $$verdict in $$(($$(date +%s) - start)) s (log $$log)"; \
	done; \
	echo "sram clock check: $$failed of $(words $(SRAM_CLOCK_RUNS)) runs failed"; test $$failed -eq 0

# Each bad case replaces both memory wrappers in a copy of the file list.
.PRECIOUS: $(SRAM_CLOCK_DIR)/selftest/%/files.f
$(SRAM_CLOCK_DIR)/selftest/%/files.f: $(BENCH_RTL_LIST) tests/cases/sram_%.sv
	@mkdir -p $(@D)
	sed -e '\:^rtl/mem_512x32\.sv$$:d' -e 's:^rtl/mem_256x32\.sv$$:tests/cases/sram_$*.sv:' $(BENCH_RTL_LIST) > $@
	grep -qx "tests/cases/sram_$*.sv" $@ && ! grep -q "mem_512x32\|mem_256x32" $@ \
		|| { rm -f $@; echo "$(BENCH_RTL_LIST) no longer lists both wrappers"; exit 1; }

$(SRAM_CLOCK_DIR)/selftest/%/obj/bench: $(SRAM_CLOCK_DIR)/selftest/%/files.f $(SRAM_CLOCK_SOURCES) $(BENCH_RTL) $(BENCH_SRAM_MODELS)
	@echo "sram clock check self-test: building with tests/cases/sram_$*.sv"
	$(call sram_clock_build,$<,$(SRAM_CLOCK_DIR)/selftest/$*)

# The check must fail on a port 0 gate held open and on a port 1 gate that leaves a read row open at a write.
sram-clock-check-selftest: $(foreach case,gate_open read_row_open,$(SRAM_CLOCK_DIR)/selftest/$(case)/obj/bench) $(BENCH_CASES)
	@echo "sram clock check self-test: registers run with tests/cases/sram_gate_open.sv"
	@$(call sram_clock_run,$(SRAM_CLOCK_DIR)/selftest/gate_open/obj/bench,registers,$(SRAM_CLOCK_DIR)/selftest/gate_open.log)
	@grep -m 3 "Error" $(SRAM_CLOCK_DIR)/selftest/gate_open.log | sed 's/^/    /'
	@grep "^SRAM CLOCK CHECK" $(SRAM_CLOCK_DIR)/selftest/gate_open.log | sed 's/^/    /'
	@grep -q "Error.*: cycle [0-9]*: port 0 clock without select" $(SRAM_CLOCK_DIR)/selftest/gate_open.log
	@grep -q "^SRAM CLOCK CHECK FAIL: [1-9][0-9]* errors" $(SRAM_CLOCK_DIR)/selftest/gate_open.log
	@echo "sram clock check fails on tests/cases/sram_gate_open.sv as it should"
	@echo "sram clock check self-test: workload run with tests/cases/sram_read_row_open.sv"
	@$(call sram_clock_run,$(SRAM_CLOCK_DIR)/selftest/read_row_open/obj/bench,workload,$(SRAM_CLOCK_DIR)/selftest/read_row_open.log)
	@grep -m 3 "row collision" $(SRAM_CLOCK_DIR)/selftest/read_row_open.log | sed 's/^/    /'
	@grep "^sram clock check: .*: cycles \|^SRAM CLOCK CHECK" $(SRAM_CLOCK_DIR)/selftest/read_row_open.log | sed 's/^/    /'
	@grep -q "Error.*: cycle [0-9]*: row collision: port 0 writes row \([0-9]*\) .* port 1 holds row \1 open" \
		$(SRAM_CLOCK_DIR)/selftest/read_row_open.log
	@grep -q "^SRAM CLOCK CHECK FAIL: [1-9][0-9]* errors" $(SRAM_CLOCK_DIR)/selftest/read_row_open.log
	@echo "sram clock check fails on tests/cases/sram_read_row_open.sv as it should"
