# Hand-off views

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check
HANDOFF_THREADS ?= 4

# the signed-off layout and the sign-off command's parasitics of it
HANDOFF_DB ?= $(FLOW_DIR)/11_final.odb
HANDOFF_DEF ?= $(FLOW_DIR)/11_final.def
HANDOFF_GDS ?= $(FLOW_DIR)/11_final.gds
HANDOFF_SPEF_DIR ?= $(SIGNOFF_SPEF_DIR)
FROZEN_OUTLINE ?= 2783.92x2233.12

KIT_LIB_DIR := $(KIT)/sky130_fd_sc_hd/lib
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/, butare_jbm.gds butare_jbm.lef butare_jbm.v butare_jbm_pins.toml \
	butare_jbm_scan_chains.txt lane_table.rst $(foreach corner,$(HANDOFF_CORNERS),butare_jbm_$(corner).lib butare_jbm_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),butare_jbm_$(mode).sdc))
HANDOFF_LAYOUT := $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(corner).spef)
HANDOFF_RUN = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) $(PNR_RUN)

.PHONY: handoff handoff-check handoff-selftest FORCE
handoff handoff-check handoff-selftest $(HANDOFF_VIEWS): TOOL_THREADS = $(HANDOFF_THREADS)

handoff: $(HANDOFF_DIR)/SHA256SUMS
	@cat $<

# The views never rebuild the layout: they take it as signed off, and stop where it or its parasitics are missing or stale.
$(HANDOFF_WORK)/layout.sum: FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_LAYOUT) $(SRAM_LIBS) $(SRAM_LEFS); do \
		test -f $$file || { echo "handoff: $$file is missing; run make signoff first"; exit 1; }; \
	done
	@for spef in $(filter %.spef,$(HANDOFF_LAYOUT)); do \
		test $$spef -ot $(HANDOFF_DB) && { echo "handoff: $$spef is older than $(HANDOFF_DB); run make signoff again"; exit 1; }; \
	done; true
	@sha256sum $(HANDOFF_LAYOUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The timing views are written without the driving cells, which would count into every arc.
$(HANDOFF_WORK)/views.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# one session for each corner
$(HANDOFF_DIR)/butare_jbm_%.lib: $(HANDOFF_WORK)/layout.sum $(HANDOFF_WORK)/views.sdc flow/handoff.tcl
	@mkdir -p $(@D)
	HANDOFF_STEP=timing HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc \
	HANDOFF_LIBS="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(SRAM_LIBS)" HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$*.spef \
	$(HANDOFF_RUN) -log $(HANDOFF_WORK)/timing_$*.log flow/handoff.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/timing_$*.log

# constraints of each mode, resolved on the layout at the slow corner
$(HANDOFF_DIR)/butare_jbm_%.sdc: $(HANDOFF_WORK)/layout.sum constraints/butare_jbm_%.sdc flow/handoff.tcl
	@mkdir -p $(@D)
	HANDOFF_STEP=constraints HANDOFF_MODE=$* HANDOFF_SDC=constraints/butare_jbm_$*.sdc \
	HANDOFF_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/ss_100C_1v60.spef \
	$(HANDOFF_RUN) -log $(HANDOFF_WORK)/constraints_$*.log flow/handoff.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_WORK)/constraints_$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/constraints_$*.log

$(HANDOFF_DIR)/butare_jbm.lef $(HANDOFF_DIR)/butare_jbm.v &: $(HANDOFF_WORK)/layout.sum flow/handoff.tcl
	@mkdir -p $(@D)
	HANDOFF_STEP=abstract $(HANDOFF_RUN) -log $(HANDOFF_WORK)/abstract.log flow/handoff.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/abstract.log

$(HANDOFF_DIR)/butare_jbm_%.spef: $(HANDOFF_WORK)/layout.sum
	@mkdir -p $(@D)
	cp $(HANDOFF_SPEF_DIR)/$*.spef $@

$(HANDOFF_DIR)/butare_jbm.gds: $(HANDOFF_WORK)/layout.sum
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/butare_jbm_pins.toml: $(HANDOFF_WORK)/layout.sum flow/pin_order.py
	@mkdir -p $(@D)
	python3 flow/pin_order.py --def $(HANDOFF_DEF) --out $@

# The lane table comes from make lane-table on the same layout.
$(HANDOFF_DIR)/lane_table.rst: runs/lane_table.rst
	@mkdir -p $(@D)
	cp $< $@

# The chain order comes from a passing make scan-shift on the final netlist, and must be newer than that netlist.
SCAN_CHAINS := $(SCRIPTS_DIR)/scan/chains.txt
$(HANDOFF_DIR)/butare_jbm_scan_chains.txt: $(HANDOFF_WORK)/layout.sum $(wildcard $(SCAN_CHAINS))
	@mkdir -p $(@D)
	@test -f $(SCAN_CHAINS) || { echo "handoff: $(SCAN_CHAINS) is missing; run make scan-shift first"; exit 1; }
	@test $(SCAN_CHAINS) -nt $(SCAN_NETLIST) || { echo "handoff: $(SCAN_CHAINS) is older than $(SCAN_NETLIST); run make scan-shift again"; exit 1; }
	cp $(SCAN_CHAINS) $@

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $^) > SHA256SUMS

# Try the views as a user of the block would. Any view can be swapped for another file, as the self-test does.
CHECK_LEF ?= $(HANDOFF_DIR)/butare_jbm.lef
CHECK_NETLIST ?= $(HANDOFF_DIR)/butare_jbm.v
CHECK_GDS ?= $(HANDOFF_DIR)/butare_jbm.gds
CHECK_PINS ?= $(HANDOFF_DIR)/butare_jbm_pins.toml
CHECK_LIB_ss_100C_1v60 ?= $(HANDOFF_DIR)/butare_jbm_ss_100C_1v60.lib
CHECK_LIB_tt_025C_1v80 ?= $(HANDOFF_DIR)/butare_jbm_tt_025C_1v80.lib
CHECK_LIB_ff_n40C_1v95 ?= $(HANDOFF_DIR)/butare_jbm_ff_n40C_1v95.lib
CHECK_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(CHECK_LIB_$(corner)))
CHECK_OUT ?= $(HANDOFF_CHECK_DIR)

handoff-check: $(HANDOFF_DIR)/SHA256SUMS
	@mkdir -p $(CHECK_OUT)
	@failed=; \
	echo "handoff check: views against each other, the outline and the keep-out"; \
	python3 scripts/handoff_views.py --lef $(CHECK_LEF) --netlist $(CHECK_NETLIST) --gds $(CHECK_GDS) \
		--pins $(CHECK_PINS) --liberty $(CHECK_LIBS) --corners $(HANDOFF_CORNERS) \
		--spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/butare_jbm_$(corner).spef) \
		--sdc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/butare_jbm_$(mode).sdc) \
		--outline $(FROZEN_OUTLINE) --floorplan flow/floorplan.toml || failed="$$failed views"; \
	echo "handoff check: abstract and netlist in a new session"; \
	CHECK_STEP=abstract CHECK_LEF=$(CHECK_LEF) CHECK_NETLIST=$(CHECK_NETLIST) \
	CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" CHECK_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" \
		$(PNR_RUN) -log $(CHECK_OUT)/abstract.log flow/handoff_check.tcl > /dev/null; \
	grep "^\(PASS\|FAIL\|handoff check\)" $(CHECK_OUT)/abstract.log; \
	grep -q "^handoff check: abstract PASS" $(CHECK_OUT)/abstract.log || failed="$$failed abstract"; \
	python3 scripts/handoff_timing.py wrapper --netlist $(CHECK_NETLIST) --sdc $(FUNC_SDC) \
		--flat $(HANDOFF_WORK) --corners $(HANDOFF_CORNERS) --out $(CHECK_OUT) || failed="$$failed wrapper"; \
	for corner in $(HANDOFF_CORNERS); do \
		case $$corner in \
			ss_100C_1v60) lib=$(CHECK_LIB_ss_100C_1v60) ;; \
			tt_025C_1v80) lib=$(CHECK_LIB_tt_025C_1v80) ;; \
			ff_n40C_1v95) lib=$(CHECK_LIB_ff_n40C_1v95) ;; \
		esac; \
		echo "handoff check: timing view $$lib in a wrapper at $$corner"; \
		CHECK_STEP=timing CHECK_CORNER=$$corner CHECK_LIBS=$$lib CHECK_OUT=$(CHECK_OUT) \
			$(PNR_RUN) -log $(CHECK_OUT)/timing_$$corner.log flow/handoff_check.tcl > /dev/null \
			|| { tail -20 $(CHECK_OUT)/timing_$$corner.log; failed="$$failed timing_$$corner"; }; \
	done; \
	for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			echo "handoff check: netlist, parasitics and $$mode constraints at $$corner"; \
			CHECK_STEP=netlist CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_NETLIST=$(CHECK_NETLIST) \
			CHECK_LIBS="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" CHECK_OUT=$(CHECK_OUT) \
			CHECK_SPEF=$(HANDOFF_DIR)/butare_jbm_$$corner.spef CHECK_SDC=$(HANDOFF_DIR)/butare_jbm_$$mode.sdc \
				$(PNR_RUN) -log $(CHECK_OUT)/netlist_$${mode}_$$corner.log flow/handoff_check.tcl > /dev/null \
				|| { tail -20 $(CHECK_OUT)/netlist_$${mode}_$$corner.log; failed="$$failed netlist_$${mode}_$$corner"; }; \
		done; \
	done; \
	python3 scripts/handoff_timing.py compare --flat $(HANDOFF_WORK) --wrapper $(CHECK_OUT) \
		--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) || failed="$$failed timing"; \
	if [ -n "$$failed" ]; then echo "handoff check FAIL:$$failed"; exit 1; fi; \
	echo "handoff check PASS"

# The check must fail on each bad case: an abstract without a pin, an abstract closed over the keep-out, and the slow timing view handed off as the fast one.
handoff-selftest: $(HANDOFF_DIR)/SHA256SUMS
	@mkdir -p $(HANDOFF_CHECK_DIR)/selftest
	! $(MAKE) --no-print-directory handoff-check CHECK_LEF=tests/cases/handoff_missing_pin.lef \
		CHECK_OUT=$(HANDOFF_CHECK_DIR)/selftest/missing_pin > $(HANDOFF_CHECK_DIR)/selftest/missing_pin.log 2>&1
	grep -q "^FAIL lef ports: rx_ctl1 missing" $(HANDOFF_CHECK_DIR)/selftest/missing_pin.log
	grep -q "^FAIL port rx_ctl1: in the netlist, not in the abstract" $(HANDOFF_CHECK_DIR)/selftest/missing_pin.log
	@echo "handoff check fails on tests/cases/handoff_missing_pin.lef as it should"
	! $(MAKE) --no-print-directory handoff-check CHECK_LEF=tests/cases/handoff_closed_keepout.lef \
		CHECK_OUT=$(HANDOFF_CHECK_DIR)/selftest/closed_keepout > $(HANDOFF_CHECK_DIR)/selftest/closed_keepout.log 2>&1
	grep -q "^FAIL lef keep-out: met1 obstruction" $(HANDOFF_CHECK_DIR)/selftest/closed_keepout.log
	@echo "handoff check fails on tests/cases/handoff_closed_keepout.lef as it should"
	! $(MAKE) --no-print-directory handoff-check CHECK_LIB_ff_n40C_1v95=$(CHECK_LIB_ss_100C_1v60) \
		CHECK_OUT=$(HANDOFF_CHECK_DIR)/selftest/slow_as_fast > $(HANDOFF_CHECK_DIR)/selftest/slow_as_fast.log 2>&1
	grep -q "^FAIL liberty ff_n40C_1v95 corner" $(HANDOFF_CHECK_DIR)/selftest/slow_as_fast.log
	grep -q "^FAIL ff_n40C_1v95 hold" $(HANDOFF_CHECK_DIR)/selftest/slow_as_fast.log
	@echo "handoff check fails with the slow timing view as the fast one, as it should"
	@echo "handoff selftest PASS"
