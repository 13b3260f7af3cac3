# Functional ECO 1 on the layout of release 1.1

ECO_NAME := butare_jbm_eco1
ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CASES_SOURCES := $(wildcard tb/*.py) model/jbm_model.py

.PHONY: eco-sources eco-synth eco-cases

# Patch a copy of the frozen sources: the RTL, the testbench, the reference model and the bench inputs.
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
	touch $@
eco-sources: $(ECO_SRC)/done

# Synthesis of the patched RTL with the flow's own script and settings
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
$(ECO_DIR)/sums/synth.sum: $(ECO_SRC)/done $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ cat $(ECO_SRC)/files.f $$(cat $(ECO_SRC)/files.f) $(filter-out FORCE $(ECO_SRC)/done,$^); \
		echo "$(SYNTH_PARAMETERS) $(SYNTH_DONT_USE)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_NETLIST): $(ECO_DIR)/sums/synth.sum $(FLOW_DIR)/views/done
	@mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_LIST=$(ECO_SRC)/files.f $(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@tail -5 $(ECO_SYNTH_DIR)/synth.log
eco-synth: $(ECO_NETLIST)

# The testbench of the patched copy, with the runs that eco/design.json lists
ECO_DESIGN := eco/design.json
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_RUNS = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))")
.PHONY: eco-bench
eco-bench: $(ECO_SRC)/done
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO_BENCH_DIR) BENCH_RTL_LIST=$(ECO_SRC)/files.f \
		BENCH_SOURCES=$(ECO_SRC)/tb/butare_jbm_tb.sv
	python3 $(ECO_SRC)/tb/run_bench.py --program $(ECO_BENCH_DIR)/obj/bench --logs $(ECO_BENCH_DIR)/runs \
		$(foreach run,$(ECO_RUNS),--run "$(run)")

# Release 1.1's layout as make rebuilds it must equal the signed-off one (run 31), DEF for DEF.
.PHONY: eco-start-check
eco-start-check: $(FLOW_DIR)/11_final.def
	sha256sum --check eco/release_1_1.sha256

# The ECO's layout stages, from release 1.1's routed database
-include flow/eco1.mk

# the ECO layout, for the sign-off command and the own scripts
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_SCRIPTS = SIGNOFF_DB=$(ECO_FLOW_DIR)/final.odb SIGNOFF_DEF=$(ECO_FLOW_DIR)/final.def \
	SIGNOFF_NETLIST=$(ECO_FLOW_DIR)/final.v SCAN_NETLIST=$(ECO_FLOW_DIR)/final.v \
	SIGNOFF_SPEF_DIR=$(BUILD)/signoff/$(ECO_NAME)/parasitics SCRIPTS_DIR=$(ECO_DIR)/scripts \
	BENCH_RTL_LIST=$(ECO_SRC)/files.f BENCH_DIR=$(ECO_DIR)/bench
.PHONY: eco-signoff eco-scripts
eco-scripts: $(ECO_SRC)/done
	$(MAKE) --no-print-directory signoff-scripts $(ECO_SCRIPTS)
eco-signoff: $(ECO_FLOW_DIR)/final.gds $(ECO_SRC)/done $(ECO_NETLIST)
	status=0; \
	signoff run signoff/$(ECO_NAME).toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-scripts || status=1; \
	exit $$status

# the frozen table of the ECO's sign-off configuration, from the ECO's netlist edit
.PHONY: eco-frozen
eco-frozen: $(ECO_FLOW_DIR)/1_netlist.def
	python3 scripts/eco1_frozen.py --names $(ECO_FLOW_DIR)/frozen_except.txt --start $(FLOW_DIR)/11_final.def \
		--out signoff/$(ECO_NAME).frozen.toml

# the layout picture of release 1.2, from the ECO's final DEF
.PHONY: eco-layout-picture
eco-layout-picture: $(ECO_FLOW_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_WIDTH=500 openroad -no_init -exit flow/picture.tcl

# The ECO layout as make rebuilds it must equal release 1.2's (run 33), DEF for DEF.
.PHONY: eco-repeat-check
eco-repeat-check: $(ECO_FLOW_DIR)/final.def
	sha256sum --check eco/release_1_2.sha256
