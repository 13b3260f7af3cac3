# Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, constraints by mode, pin order and lane table

HANDOFF_DIR := $(BUILD)/handoff
KIT_LIB_DIR := $(KIT)/sky130_fd_sc_hd/lib
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_RULES_ss_100C_1v60 := $(RC_RULES_MAX)
RC_RULES_tt_025C_1v80 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff_n40C_1v95 := $(RC_RULES_MIN)

.PHONY: handoff

# The timing views are written from a copy of the SDC without the driving cell, which would count into every arc.
$(HANDOFF_DIR)/views.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF_DIR)/butare_jbm_%.lib: $(FLOW_DIR)/11_final.def $(HANDOFF_DIR)/views.sdc flow/handoff.tcl
	HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_DIR)/views.sdc \
	HANDOFF_LIBS="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(SRAM_LIBS)" HANDOFF_RC_RULES=$(RC_RULES_$*) \
	HANDOFF_FIRST=$(if $(filter ss_100C_1v60,$*),1,0) \
	$(PNR_RUN) -log $(HANDOFF_DIR)/$*.log flow/handoff.tcl

handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/butare_jbm_$(corner).lib) $(GDS)
	cp $(GDS) $(HANDOFF_DIR)/butare_jbm.gds
	cp $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF_DIR)/
	python3 flow/pin_order.py --def $(FLOW_DIR)/11_final.def --out $(HANDOFF_DIR)/butare_jbm_pins.csv
	cp runs/lane_table.rst $(HANDOFF_DIR)/lane_table.rst
	@ls -l $(HANDOFF_DIR)
