# Hand-off views

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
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
	lane_table.rst $(foreach corner,$(HANDOFF_CORNERS),butare_jbm_$(corner).lib butare_jbm_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),butare_jbm_$(mode).sdc))
HANDOFF_LAYOUT := $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(corner).spef)
HANDOFF_RUN = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) $(PNR_RUN)

.PHONY: handoff FORCE
handoff $(HANDOFF_VIEWS): TOOL_THREADS = $(HANDOFF_THREADS)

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

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $^) > SHA256SUMS
