# Own sign-off scripts

SCRIPTS_DIR := $(BUILD)/scripts
SCRIPTS_THREADS ?= 4

# final layout and netlist, which the Makefile may name before it includes this file
SIGNOFF_DB ?= $(FLOW_DIR)/final.odb
SIGNOFF_DEF ?= $(FLOW_DIR)/final.def
SIGNOFF_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_NETLIST ?= $(SIGNOFF_NETLIST)
SIGNOFF_SPEF_DIR ?= $(BUILD)/signoff/$(DESIGN_TOP)/parasitics

# die width and height fixed at RTL freeze, in um (WIDTHxHEIGHT)
FROZEN_OUTLINE ?= 2783.92x2233.12

SCRIPT_CORNERS := ss_100C_1v60 ff_n40C_1v95
SCRIPT_MODES := func shift
CORNER_LIB_ss_100C_1v60 := $(SLOW_LIB)
CORNER_LIB_ff_n40C_1v95 := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
CORNER_RC_ss_100C_1v60 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
CORNER_RC_ff_n40C_1v95 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
SCRIPT_LEFS = $(CELL_LEF) $(SRAM_LEFS)
SCRIPT_SRAM_MODELS := $(foreach sram,$(SRAMS),$(SCRIPTS_DIR)/models/$(sram).v)

SCRIPTS_TARGETS := scan-shift clock-tree lane-table outline xcheck-netlist signoff-scripts scripts-selftest power-breakdown clock-levels select-paths tree-trial timing-correlation spare-map
TIMING_FIGURES := $(SCRIPTS_DIR)/timing/done
.PHONY: $(SCRIPTS_TARGETS) FORCE
$(SCRIPTS_TARGETS) $(TIMING_FIGURES): TOOL_THREADS = $(SCRIPTS_THREADS)

# quiet copies of the kit's SRAM models, which print every access
$(SCRIPTS_DIR)/models/%.v: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

# scan shift through every chain, with rx_rst_n high and then low, and the chain order for the hand-off
scan-shift: $(SCRIPT_SRAM_MODELS) $(FLOW_DIR)/views/done
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --lef $(SCRIPT_LEFS) --models $(SCRIPT_SRAM_MODELS) \
		--simulator "$(GATE_SIM_RUN) scan_shift_tb" --out $(SCRIPTS_DIR)/scan

# Name the layout in a file of its own, so that pointing SIGNOFF_DB at another layout reruns the timing.
$(SCRIPTS_DIR)/timing/layout: FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(SIGNOFF_DB))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# clock and lane timing in each mode at each corner, one session each
$(TIMING_FIGURES): $(SCRIPTS_DIR)/timing/layout $(SIGNOFF_DB) $(wildcard $(SIGNOFF_SPEF_DIR)/*.spef) \
		scripts/timing_figures.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/views/done
	@rm -f $@
	@for mode in $(SCRIPT_MODES); do \
		case $$mode in \
			func) sdc=$(FUNC_SDC) ;; \
			shift) sdc=$(SHIFT_SDC) ;; \
		esac; \
		mkdir -p $(SCRIPTS_DIR)/timing/$$mode; \
		for corner in $(SCRIPT_CORNERS); do \
			case $$corner in \
				ss_100C_1v60) lib="$(CORNER_LIB_ss_100C_1v60)"; rc="$(CORNER_RC_ss_100C_1v60)" ;; \
				ff_n40C_1v95) lib="$(CORNER_LIB_ff_n40C_1v95)"; rc="$(CORNER_RC_ff_n40C_1v95)" ;; \
			esac; \
			spef=$(SIGNOFF_SPEF_DIR)/$$corner.spef; \
			if [ ! -f "$$spef" ] || [ "$$spef" -ot "$(SIGNOFF_DB)" ]; then spef=; fi; \
			log=$(SCRIPTS_DIR)/timing/$$mode/$$corner.log; \
			SCRIPTS_DB=$(SIGNOFF_DB) SCRIPTS_LEFS="$(TECH_LEF) $(SCRIPT_LEFS)" SCRIPTS_CORNER=$$corner \
			SCRIPTS_MODE=$$mode SCRIPTS_LIBS="$$lib $(SRAM_LIBS)" SCRIPTS_SDC=$$sdc SCRIPTS_SPEF=$$spef \
			SCRIPTS_RC_RULES=$$rc SCRIPTS_OUT=$(SCRIPTS_DIR)/timing/$$mode/$$corner \
			$(PNR_RUN) -log $$log scripts/timing_figures.tcl > /dev/null || { tail -20 $$log; exit 1; }; \
			grep "^timing figures" $$log; \
		done; \
	done
	@touch $@

# skew and insertion of every clock
clock-tree: $(TIMING_FIGURES)
	python3 scripts/clock_tree.py --figures $(SCRIPTS_DIR)/timing --modes $(SCRIPT_MODES) --corners $(SCRIPT_CORNERS) \
		--table $(SCRIPTS_DIR)/clock_tree.rst

# per-lane capture table, regenerated from the signed-off layout; LAYOUT_NAME names its commit and run
LAYOUT_NAME ?= built from commit $(shell git rev-parse --short HEAD 2>/dev/null)
lane-table: $(TIMING_FIGURES)
	python3 scripts/lane_table.py --figures $(SCRIPTS_DIR)/timing/func --corners $(SCRIPT_CORNERS) \
		--database $(SIGNOFF_DB) --table runs/lane_table.rst --layout "$(LAYOUT_NAME)"

# outline and starting utilization
outline: $(FLOW_DIR)/views/done
	python3 scripts/outline.py --def $(SIGNOFF_DEF) --start $(FLOW_DIR)/2_floorplan.def --lef $(SCRIPT_LEFS) \
		--frozen "$(FROZEN_OUTLINE)" --pending $(PENDING)

# spare groups of the placed design: counts, area, each row's distance to the nearest group, and their map
# (SPARE_PNG=doc/spare_map.png draws the documents' picture)
SPARE_DEF ?= $(FLOW_DIR)/5_place.def
SPARE_REACH ?= 200
SPARE_PNG ?= $(SCRIPTS_DIR)/spare_map.png
spare-map: $(FLOW_DIR)/views/done
	@mkdir -p $(SCRIPTS_DIR)
	python3 scripts/spare_map.py --def $(SPARE_DEF) --lef $(SCRIPT_LEFS) --reach $(SPARE_REACH) --png $(SPARE_PNG) \
		$(if $(SPARE_USED),--used $(SPARE_USED))

# four-state check of the control outputs on the final netlist
xcheck-netlist: $(SCRIPT_SRAM_MODELS) $(SIGNOFF_NETLIST)
	@mkdir -p $(SCRIPTS_DIR)/xcheck
	@echo "xcheck: $(SIGNOFF_NETLIST)"
	@$(GATE_SIM_RUN) xcheck_tb $(SCRIPT_SRAM_MODELS) $(SIGNOFF_NETLIST) tb/xcheck_tb.sv \
		> $(SCRIPTS_DIR)/xcheck/netlist.log 2>&1; status=$$?; \
	grep -E "^(xcheck|XCHECK|ERROR)" $(SCRIPTS_DIR)/xcheck/netlist.log; \
	test $$status -eq 0 && grep -q "^XCHECK PASS" $(SCRIPTS_DIR)/xcheck/netlist.log \
		|| { tail -20 $(SCRIPTS_DIR)/xcheck/netlist.log; exit 1; }

# power by unit, cell class and register group, from the sign-off power run of the final layout
SIGNOFF_OUT ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
power-breakdown:
	@mkdir -p $(SCRIPTS_DIR)
	python3 scripts/power_breakdown.py --instances $(SIGNOFF_OUT)/power/instances.tsv --netlist $(SIGNOFF_NETLIST) \
		--activity $(SIGNOFF_OUT)/activity/activity.tcl --layout "$(LAYOUT_NAME)" > $(SCRIPTS_DIR)/power.rst
	@cat $(SCRIPTS_DIR)/power.rst

# core_clk tree level by level at ss, with the sign-off parasitics
clock-levels: $(FLOW_DIR)/views/done
	@mkdir -p $(SCRIPTS_DIR)/clock_levels
	SCRIPTS_DB=$(SIGNOFF_DB) SCRIPTS_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" SCRIPTS_SDC=$(FUNC_SDC) \
		SCRIPTS_SPEF=$(SIGNOFF_SPEF_DIR)/ss_100C_1v60.spef SCRIPTS_OUT=$(SCRIPTS_DIR)/clock_levels \
		$(PNR_RUN) -log $(SCRIPTS_DIR)/clock_levels/run.log scripts/clock_levels.tcl > /dev/null

# setup at ss and hold at ff of every SRAM chip select, with the sign-off parasitics
select-paths: $(FLOW_DIR)/views/done
	@mkdir -p $(SCRIPTS_DIR)/selects
	SCRIPTS_DB=$(SIGNOFF_DB) SCRIPTS_CORNER=ss_100C_1v60 SCRIPTS_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" SCRIPTS_SDC=$(FUNC_SDC) \
		SCRIPTS_SPEF=$(SIGNOFF_SPEF_DIR)/ss_100C_1v60.spef SCRIPTS_OUT=$(SCRIPTS_DIR)/selects/ss_100C_1v60.tsv \
		$(PNR_RUN) -log $(SCRIPTS_DIR)/selects/ss_100C_1v60.log scripts/select_paths.tcl > /dev/null
	SCRIPTS_DB=$(SIGNOFF_DB) SCRIPTS_CORNER=ff_n40C_1v95 SCRIPTS_LIBS="$(FAST_LIB) $(SRAM_LIBS)" SCRIPTS_SDC=$(FUNC_SDC) \
		SCRIPTS_SPEF=$(SIGNOFF_SPEF_DIR)/ff_n40C_1v95.spef SCRIPTS_OUT=$(SCRIPTS_DIR)/selects/ff_n40C_1v95.tsv \
		$(PNR_RUN) -log $(SCRIPTS_DIR)/selects/ff_n40C_1v95.log scripts/select_paths.tcl > /dev/null
	@cat $(SCRIPTS_DIR)/selects/ss_100C_1v60.tsv $(SCRIPTS_DIR)/selects/ff_n40C_1v95.tsv

# the builder's tree on a stitched layout, rebuilt in memory; TREE_DROP_GROUPS leaves placement groups out
TREE_DROP_GROUPS ?=
tree-trial: $(FLOW_DIR)/views/done
	@mkdir -p $(SCRIPTS_DIR)
	SCRIPTS_DB=$(FLOW_DIR)/6_stitch.odb SCRIPTS_LIBS="$(LIB_FILES)" SCRIPTS_FAST_LIBS="$(FAST_LIB_FILES)" \
		SCRIPTS_SDC=$(FUNC_SDC) SCRIPTS_DROP_GROUPS='$(TREE_DROP_GROUPS)' \
		$(PNR_RUN) -log $(SCRIPTS_DIR)/tree_trial.log scripts/tree_trial.tcl > /dev/null
	@tail -n 40 $(SCRIPTS_DIR)/tree_trial.log

# the flow's slack against the sign-off's on the worst endpoints of each mode, from both runs' parasitics of the final layout
CORRELATION_DIR := $(SCRIPTS_DIR)/correlation
timing-correlation: $(FLOW_DIR)/views/done
	@mkdir -p $(CORRELATION_DIR)
	@for mode in $(SCRIPT_MODES); do \
		CORRELATION_DB=$(SIGNOFF_DB) CORRELATION_SDC=constraints/butare_jbm_$$mode.sdc CORRELATION_MODE=$$mode \
		CORRELATION_OUT=$(CORRELATION_DIR)/$$mode.tsv \
		CORRELATION_FLOW_SLOW_SPEF=$(FLOW_DIR)/11_final_slow.spef CORRELATION_FLOW_FAST_SPEF=$(FLOW_DIR)/11_final_fast.spef \
		CORRELATION_SIGNOFF_SLOW_SPEF=$(SIGNOFF_SPEF_DIR)/ss_100C_1v60.spef \
		CORRELATION_SIGNOFF_FAST_SPEF=$(SIGNOFF_SPEF_DIR)/ff_n40C_1v95.spef \
		$(PNR_RUN) -log $(CORRELATION_DIR)/$$mode.log scripts/timing_correlation.tcl > /dev/null \
			|| { tail -20 $(CORRELATION_DIR)/$$mode.log; exit 1; }; \
	done
	python3 scripts/timing_correlation.py --limit 0.05 $(CORRELATION_DIR)/func.tsv $(CORRELATION_DIR)/shift.tsv

# every script, each one run even after another fails
signoff-scripts:
	@failed=; \
	for target in scan-shift clock-tree lane-table outline spare-map xcheck xcheck-netlist; do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own sign-off scripts FAIL:$$failed"; exit 1; fi; \
	if grep -q "^[^:[:space:]]*/" $(PENDING) 2>/dev/null; then echo "own sign-off scripts PASS but for the open items of $(PENDING)"; \
	else echo "own sign-off scripts PASS"; fi

# Each script must fail on its bad case in tests/cases.
scripts-selftest: $(FLOW_DIR)/views/done
	@mkdir -p $(SCRIPTS_DIR)/selftest
	! python3 scripts/scan_shift.py --netlist tests/cases/scan_lane_reset.v --lef $(SCRIPT_LEFS) --bits 64 \
		--simulator "$(GATE_SIM_RUN) scan_shift_tb" --out $(SCRIPTS_DIR)/selftest/scan > $(SCRIPTS_DIR)/selftest/scan.log 2>&1
	grep -q "^FAIL chain 5 rx_rst_n low" $(SCRIPTS_DIR)/selftest/scan.log
	@echo "scan shift fails on tests/cases/scan_lane_reset.v as it should"
	! python3 scripts/clock_tree.py --figures tests/cases/clock_skew --modes $(SCRIPT_MODES) --corners $(SCRIPT_CORNERS) \
		> $(SCRIPTS_DIR)/selftest/clock.log 2>&1
	@for expected in "func ss_100C_1v60 rx_lclk2 skew" "func ff_n40C_1v95 parasitics" "func ff_n40C_1v95 rx_lclk\* present" \
			"shift ss_100C_1v60 core_clk skew" "shift ss_100C_1v60 core_clk insertion" "shift ss_100C_1v60 unclocked" \
			"shift ss_100C_1v60 rx_lclk0 limits" "shift ff_n40C_1v95 figures"; do \
		grep -q "^FAIL $$expected" $(SCRIPTS_DIR)/selftest/clock.log || { echo "clock tree did not fail on $$expected"; exit 1; }; \
	done
	@echo "clock tree fails on each item of tests/cases/clock_skew as it should"
	! python3 scripts/lane_table.py --figures tests/cases/lane_hold --corners ff_n40C_1v95 --lanes 1 \
		--database tests/cases/lane_hold --table $(SCRIPTS_DIR)/selftest/lane_table.rst > $(SCRIPTS_DIR)/selftest/lane.log 2>&1
	grep -q "^FAIL lane 1 fall_start ff_n40C_1v95" $(SCRIPTS_DIR)/selftest/lane.log
	@echo "lane table fails on tests/cases/lane_hold as it should"
	! python3 scripts/outline.py --def tests/cases/outline_square.def --start tests/cases/outline_square.def \
		--lef $(SCRIPT_LEFS) --frozen 400x400 > $(SCRIPTS_DIR)/selftest/outline.log 2>&1
	grep -q "^FAIL aspect" $(SCRIPTS_DIR)/selftest/outline.log
	@echo "outline fails on tests/cases/outline_square.def as it should"
	! python3 scripts/outline.py --def tests/cases/outline_square.def --start tests/cases/outline_square.def \
		--lef $(SCRIPT_LEFS) --frozen 400x400 --pending tests/cases/pending_stale_rows > $(SCRIPTS_DIR)/selftest/pending.log 2>&1
	grep -q "^FAIL cell views: .*nothing fails under its pending row" $(SCRIPTS_DIR)/selftest/pending.log
	grep -q "^FAIL no_such_item: the pending list names" $(SCRIPTS_DIR)/selftest/pending.log
	@echo "outline fails on the stale pending rows of tests/cases/pending_stale_rows as it should"
	! python3 scripts/power_breakdown.py --instances tests/cases/power_short_line.tsv --netlist $(SIGNOFF_NETLIST) \
		> $(SCRIPTS_DIR)/selftest/power.log 2>&1
	grep -q "power_short_line.tsv:3: 5 fields, 6 expected" $(SCRIPTS_DIR)/selftest/power.log
	@echo "power breakdown fails on tests/cases/power_short_line.tsv as it should"
	! python3 scripts/timing_correlation.py tests/cases/correlation_empty.tsv > $(SCRIPTS_DIR)/selftest/correlation.log 2>&1
	grep -q "^FAIL tests/cases/correlation_empty.tsv: no endpoints" $(SCRIPTS_DIR)/selftest/correlation.log
	@echo "timing correlation fails on tests/cases/correlation_empty.tsv as it should"
	! python3 scripts/spare_map.py --def tests/cases/outline_square.def --lef $(SCRIPT_LEFS) --reach 200 \
		> $(SCRIPTS_DIR)/selftest/spares.log 2>&1
	grep -q "^FAIL .*no spare groups" $(SCRIPTS_DIR)/selftest/spares.log
	! python3 scripts/spare_map.py --def tests/cases/spares_far_row.def --lef $(SCRIPT_LEFS) --reach 200 \
		> $(SCRIPTS_DIR)/selftest/spares_far.log 2>&1
	grep -q "^FAIL group mix" $(SCRIPTS_DIR)/selftest/spares_far.log
	grep -q "^FAIL reach" $(SCRIPTS_DIR)/selftest/spares_far.log
	@echo "spare map fails on tests/cases/outline_square.def and tests/cases/spares_far_row.def as it should"
	@echo "scripts selftest PASS"
