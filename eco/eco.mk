# Metal-only ECO 2 on the layout of release 2.2

ECO_NAME := butare_jbm_eco2
ECO_DIR := $(BUILD)/eco2
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources eco-synth eco-bench eco-start-check

# Patch a copy of the frozen sources: the RTL, the testbench, the reference model and the bench inputs, and write
# the inputs again from the patched model.
$(ECO_DIR)/sums/src.sum: $(RTL_LIST) $(RTL_FILES) $(wildcard tb/*) model/jbm_model.py $(shell find tests/cases -type f) $(ECO_PATCHES) FORCE
	$(call content_sum,)
$(ECO_SRC)/done: $(ECO_DIR)/sums/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed -e 's:^rtl/:$(ECO_SRC)/rtl/:' $(ECO_SRC)/rtl/files.f > $(ECO_SRC)/files.f
	python3 $(ECO_SRC)/tb/make_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_SRC)/cases.log
	python3 $(ECO_SRC)/tb/make_extra_cases.py --out $(ECO_SRC)/tests/cases >> $(ECO_SRC)/cases.log
	grep "STATUS\[2\] read" $(ECO_SRC)/cases.log
	touch $@
eco-sources: $(ECO_SRC)/done

# Synthesis of the patched RTL with the flow's own script and settings: the reference netlist of the ECO
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
$(ECO_DIR)/sums/synth.sum: $(ECO_SRC)/done $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ cat $(ECO_SRC)/files.f $$(cat $(ECO_SRC)/files.f) $(filter-out FORCE $(ECO_SRC)/done,$^); \
		echo "$(SYNTH_PARAMETERS) $(SYNTH_DONT_USE) $(SYNTH_AIM)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_NETLIST): $(ECO_DIR)/sums/synth.sum $(FLOW_DIR)/views/done
	@mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_LIST=$(ECO_SRC)/files.f $(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@tail -3 $(ECO_SYNTH_DIR)/synth.log
eco-synth: $(ECO_NETLIST)

# The testbench of the patched copy, with the runs that eco/design.json lists. It runs from the project's root, as
# the sign-off command runs it, and reads the cases beside its own folder.
ECO_DESIGN := eco/design.json
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_RUNS = $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))")
eco-bench: $(ECO_SRC)/done
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO_BENCH_DIR) BENCH_RTL_LIST=$(ECO_SRC)/files.f \
		BENCH_SOURCES=$(ECO_SRC)/tb/butare_jbm_tb.sv
	python3 $(ECO_SRC)/tb/run_bench.py --program $(ECO_BENCH_DIR)/obj/bench \
		--logs $(ECO_BENCH_DIR)/runs $(foreach run,$(ECO_RUNS),--run "$(subst $(comma), ,$(run))")
comma := ,

# Release 2.2's routed database as make rebuilds it must equal the signed-off one (run 59), DEF for DEF.
eco-start-check: $(FLOW_DIR)/11_final.def
	sha256sum --check eco/release_2_2.sha256
