# Butare-JBM build

DESIGN_TOP := butare_jbm
BUILD := build
FLOW_DIR := $(BUILD)/flow
export PDK_ROOT ?= /opt/pdk

.DEFAULT_GOAL := all

include tools/tools.mk
-include tools/bench.mk
-include model/model.mk

# kit views
KIT := $(PDK_ROOT)/sky130A/libs.ref
export PLATFORM_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/sky130hd
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach sram,$(SRAMS),$(FLOW_DIR)/views/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(FLOW_DIR)/views/$(sram).lef)

# design inputs
RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell sed -e 's/\#.*//' -e 's://.*::' $(RTL_LIST) 2>/dev/null)
SYNTH_PARAMETERS ?=
FUNC_SDC := constraints/butare_jbm_func.sdc
SHIFT_SDC := constraints/butare_jbm_shift.sdc

.PHONY: all synth floorplan pdn scan place stitch cts shift groute route eco gds layout-picture signoff equiv ci-flow early check-floorplan check-floorplan-case flow-case check-design-files placed-layout picture sources clean-flow FORCE
all: place equiv check-floorplan

# Content sums: a stage reruns only when the text of its inputs changes, not their dates.
define content_sum
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^) /dev/null; echo "$(1)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/sums/views.sum: flow/views.py FORCE
	$(call content_sum,$(SRAMS))
$(FLOW_DIR)/sums/synth.sum: $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call content_sum,$(SYNTH_PARAMETERS) $(SYNTH_DONT_USE) $(SYNTH_AIM))
$(FLOW_DIR)/sums/floorplan.sum: flow/floorplan.py flow/floorplan.toml flow/floorplan.tcl flow/checks.tcl flow/common.tcl flow/settings.tcl FORCE
	$(call content_sum,)
$(FLOW_DIR)/sums/pdn.sum: flow/pdn.tcl flow/checks.tcl flow/common.tcl flow/settings.tcl FORCE
	$(call content_sum,)
$(FLOW_DIR)/sums/scan.sum: flow/scan_swap.tcl flow/common.tcl flow/settings.tcl FORCE
	$(call content_sum,)
$(FLOW_DIR)/sums/place.sum: flow/place.tcl flow/spares.tcl flow/checks.tcl flow/common.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(call content_sum,)
$(FLOW_DIR)/sums/cts.sum: flow/cts.tcl flow/checks.tcl flow/common.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(call content_sum,)
$(FLOW_DIR)/sums/shift.sum: flow/shift_hold.tcl flow/checks.tcl flow/common.tcl flow/settings.tcl $(SHIFT_SDC) FORCE
	$(call content_sum,)
$(FLOW_DIR)/sums/groute.sum: flow/groute.tcl flow/checks.tcl flow/common.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(call content_sum,)
$(FLOW_DIR)/sums/route.sum: flow/route.tcl flow/extract.tcl flow/checks.tcl flow/common.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(call content_sum,)
$(FLOW_DIR)/sums/eco.sum: flow/eco.tcl flow/extract.tcl flow/checks.tcl flow/common.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(call content_sum,)
$(FLOW_DIR)/sums/stitch.sum: flow/scan_stitch.tcl flow/checks.tcl flow/common.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(call content_sum,)

# run-time SRAM views
$(FLOW_DIR)/views/done: $(FLOW_DIR)/sums/views.sum
	python3 flow/views.py --kit $(KIT)/sky130_sram_macros --out $(@D) $(SRAMS)
	touch $@
$(SRAM_LIBS) $(SRAM_LEFS): $(FLOW_DIR)/views/done

# stage environment
export DESIGN_TOP FLOW_DIR
export RTL_LIST SYNTH_PARAMETERS
export SYNTH_DIR := $(FLOW_DIR)/synth
export SYNTH_CELL_LIB := $(SLOW_LIB)
export SYNTH_MACRO_LIBS := $(SRAM_LIBS)
export SYNTH_SDC := $(FUNC_SDC)
export SIGNOFF_SDC_DIR := /opt/signoff
export MACRO_LEFS := $(SRAM_LEFS)
export LIB_FILES := $(SLOW_LIB) $(SRAM_LIBS)
export FAST_LIB_FILES := $(FAST_LIB) $(SRAM_LIBS)
export RC_RULES_MAX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RC_RULES_MIN := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export SLOW_CORNER := ss_100C_1v60
export FAST_CORNER := ff_n40C_1v95
SIGNOFF_NAME := butare_jbm_100mhz
PENDING := tb/pending
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
export SIGNOFF_SPEF_DIR := $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics
export FLOW_SDC := $(FUNC_SDC)
export SHIFT_SDC

# synthesis
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
synth: $(NETLIST)
$(NETLIST): $(FLOW_DIR)/sums/synth.sum $(FLOW_DIR)/views/done
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@tail -5 $(SYNTH_DIR)/synth.log

# cell area by unit and cell class, from a synthesis that keeps every module
AREA_DIR := $(FLOW_DIR)/area
AREA_NETLIST := $(AREA_DIR)/$(DESIGN_TOP).v
export AREA_DIR
.PHONY: area area-case
area: $(AREA_DIR)/breakdown.rst
$(FLOW_DIR)/sums/area.sum: $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) tools/area.tcl tools/tools.mk FORCE
	$(call content_sum,$(SYNTH_PARAMETERS) $(SYNTH_DONT_USE))
$(FLOW_DIR)/sums/breakdown.sum: scripts/area_breakdown.py FORCE
	$(call content_sum,)
$(AREA_NETLIST): $(FLOW_DIR)/sums/area.sum $(FLOW_DIR)/views/done
	@mkdir -p $(AREA_DIR)
	$(AREA_SYNTH_RUN) > $(AREA_DIR)/synth.log 2>&1 || { tail -30 $(AREA_DIR)/synth.log; exit 1; }
	@tail -3 $(AREA_DIR)/synth.log
$(AREA_DIR)/breakdown.rst: $(AREA_NETLIST) $(FLOW_DIR)/sums/breakdown.sum
	python3 scripts/area_breakdown.py --netlist $(AREA_NETLIST) --top $(DESIGN_TOP) \
		--liberty $(SLOW_LIB) --macro-liberty $(SRAM_LIBS) > $@.new
	mv $@.new $@
	@cat $@

# the breakdown must fail on each bad case: AREA_CASE names it
AREA_CASE ?= tests/cases/area_unknown_cell.v
area-case: $(FLOW_DIR)/views/done
	python3 scripts/area_breakdown.py --netlist $(AREA_CASE) --top $(DESIGN_TOP) \
		--liberty $(SLOW_LIB) --macro-liberty $(SRAM_LIBS)

# floorplan
floorplan: $(FLOW_DIR)/2_floorplan.def
$(FLOW_DIR)/floorplan/plan.tcl: $(NETLIST) $(FLOW_DIR)/sums/floorplan.sum
	python3 flow/floorplan.py --netlist $(NETLIST) --liberty $(SLOW_LIB) --lef $(SRAM_LEFS) \
		--settings flow/floorplan.toml --out $(@D)
$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/floorplan/plan.tcl
	$(PNR_RUN) -log $(FLOW_DIR)/2_floorplan.log flow/floorplan.tcl

# power grid
pdn: $(FLOW_DIR)/3_pdn.def
$(FLOW_DIR)/3_pdn.def: $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/sums/pdn.sum
	$(PNR_RUN) -log $(FLOW_DIR)/3_pdn.log flow/pdn.tcl

# scan flops
scan: $(FLOW_DIR)/4_scan.def
$(FLOW_DIR)/4_scan.def: $(FLOW_DIR)/3_pdn.def $(FLOW_DIR)/sums/scan.sum
	$(PNR_RUN) -log $(FLOW_DIR)/4_scan.log flow/scan_swap.tcl

# global placement
place: $(FLOW_DIR)/5_place.def
$(FLOW_DIR)/5_place.def: $(FLOW_DIR)/4_scan.def $(FLOW_DIR)/sums/place.sum
	$(PNR_RUN) -log $(FLOW_DIR)/5_place.log flow/place.tcl

# scan chains
stitch: $(FLOW_DIR)/6_stitch.def
$(FLOW_DIR)/6_stitch.def: $(FLOW_DIR)/5_place.def $(FLOW_DIR)/sums/stitch.sum
	$(PNR_RUN) -log $(FLOW_DIR)/6_stitch.log flow/scan_stitch.tcl

# clock trees and timing repair
cts: $(FLOW_DIR)/7_cts.def
$(FLOW_DIR)/7_cts.def: $(FLOW_DIR)/6_stitch.def $(FLOW_DIR)/sums/cts.sum
	$(PNR_RUN) -log $(FLOW_DIR)/7_cts.log flow/cts.tcl

# hold of the scan chains in shift
shift: $(FLOW_DIR)/8_shift.def
$(FLOW_DIR)/8_shift.def: $(FLOW_DIR)/7_cts.def $(FLOW_DIR)/sums/shift.sum
	$(PNR_RUN) -log $(FLOW_DIR)/8_shift.log flow/shift_hold.tcl

# global route and antennas
groute: $(FLOW_DIR)/9_groute.def
$(FLOW_DIR)/9_groute.def: $(FLOW_DIR)/8_shift.def $(FLOW_DIR)/sums/groute.sum
	$(PNR_RUN) -log $(FLOW_DIR)/9_groute.log flow/groute.tcl

# detailed route and fill
route: $(FLOW_DIR)/10_route.def
$(FLOW_DIR)/10_route.def: $(FLOW_DIR)/9_groute.def $(FLOW_DIR)/sums/route.sum
	$(PNR_RUN) -log $(FLOW_DIR)/10_route.log flow/route.tcl

# timing ECO on the routed design, with the sign-off parasitics once a sign-off run has written them
eco: $(FLOW_DIR)/11_final.def
$(FLOW_DIR)/11_final.def: $(FLOW_DIR)/10_route.def $(FLOW_DIR)/sums/eco.sum
	$(PNR_RUN) -log $(FLOW_DIR)/11_final.log flow/eco.tcl

# GDS, merged by KLayout from the final DEF and the cells' own layouts
GDS := $(FLOW_DIR)/11_final.gds
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(sram).gds)
gds: $(GDS)
$(GDS): $(FLOW_DIR)/11_final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd technology=$(PLATFORM_DIR)/sky130hd.lyt \
		-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))" -rd cell_gds="$(CELL_GDS)"

# equivalence of the placed netlist and the RTL
equiv: $(FLOW_DIR)/5_place.def
	$(EQUIV_RUN) $(FLOW_DIR)/5_place.v $(FLOW_DIR)/equiv $(SYNTH_DIR)/stages

# checks of the placed design
FLOW_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
check-floorplan: $(FLOW_DIR)/5_place.def
	python3 scripts/check_floorplan.py --def $< --start $(FLOW_DIR)/2_floorplan.def --lef $(FLOW_LEFS) --pending $(PENDING)

# the check must fail on each bad case: FLOORPLAN_CASE names it
FLOORPLAN_CASE ?= tests/cases/keepout_rows.def
check-floorplan-case: $(FLOW_DIR)/views/done
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASE) --lef $(FLOW_LEFS)

# the stage checks must fail on each bad case: FLOW_CASE names it
flow-case: $(FLOW_DIR)/5_place.def
	FLOW_CASE=$(FLOW_CASE) $(PNR_RUN) flow/check_case.tcl

early: $(FLOW_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# worst setup path and failing endpoints of each path class at ss, in each mode, on a stage's database as built
CLASSES_STAGE ?= 5_place
CLASSES_WINDOW ?= 40.0
CLASSES_DIR := $(FLOW_DIR)/classes/$(CLASSES_STAGE)
.PHONY: path-classes
path-classes:
	@test -f $(FLOW_DIR)/$(CLASSES_STAGE).odb || { echo "path-classes: no $(FLOW_DIR)/$(CLASSES_STAGE).odb; build that stage first"; exit 1; }
	@mkdir -p $(CLASSES_DIR)
	@for mode in func shift; do \
		CLASSES_STAGE=$(CLASSES_STAGE) CLASSES_WINDOW=$(CLASSES_WINDOW) CLASSES_OUT=$(CLASSES_DIR)/$$mode.txt \
		CLASSES_SDC=constraints/butare_jbm_$$mode.sdc CLASSES_PROPAGATED=$(if $(filter 5_place 6_stitch,$(CLASSES_STAGE)),0,1) \
		CLASSES_SPEF=$(wildcard $(FLOW_DIR)/$(CLASSES_STAGE)_slow.spef) \
		$(PNR_RUN) -log $(CLASSES_DIR)/$$mode.log scripts/path_classes.tcl > /dev/null || { tail -20 $(CLASSES_DIR)/$$mode.log; exit 1; }; \
		echo "== $$mode"; cat $(CLASSES_DIR)/$$mode.txt; \
	done

# legal placement, macros and supply connections of the placed design
placed-layout: $(FLOW_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) -D layout=5_place --only placement,macros,grid

# floorplan and layout pictures for the documents, drawn by OpenROAD's viewer without a window
picture: $(FLOW_DIR)/2_floorplan.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/floorplan.png openroad -no_init -exit flow/picture.tcl
layout-picture: $(FLOW_DIR)/11_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_WIDTH=500 openroad -no_init -exit flow/picture.tcl

# supply feed points for sign-off, from the grid
sources: $(FLOW_DIR)/3_pdn.def
	python3 flow/power_sources.py --def $< --out signoff/butare_jbm.sources.toml

# the extra testbench input of the silence counts, from the reference model
.PHONY: extra-cases
extra-cases: tb/make_extra_cases.py tb/script.py model/jbm_model.py
	python3 tb/make_extra_cases.py --out tests/cases

# design.json lists the RTL exactly as rtl/files.f does
check-design-files:
	@python3 -c "import json, sys; listed = json.load(open('design.json'))['files']; \
	wanted = [line.strip() for line in open('$(RTL_LIST)') if line.strip() and not line.startswith('#')]; \
	print('design.json files match rtl/files.f' if listed == wanted else 'design.json files differ from rtl/files.f'); \
	sys.exit(listed != wanted)"

ci-flow: check-design-files place equiv check-floorplan early placed-layout

# the final layout, for the sign-off command and the own scripts
SIGNOFF_DB := $(FLOW_DIR)/11_final.odb
SIGNOFF_DEF := $(FLOW_DIR)/11_final.def
SIGNOFF_NETLIST := $(FLOW_DIR)/11_final.v
SCAN_NETLIST := $(FLOW_DIR)/11_final.v
-include scripts/scripts.mk

# Build the layout to GDS, then run the sign-off command under each set of limits and every own script on it, each
# even after another fails. The speed grade's limits and the block's own judge the one layout, side by side, each
# run logged in build/; SIGNOFF_ARGS passes options to the sign-off command, for example --record.
SIGNOFF_ARGS ?=
SIGNOFF_NAMES := butare_jbm_100mhz butare_jbm
signoff: $(GDS) $(FLOW_DIR)/6_stitch.def
	status=0; \
	runs=""; \
	for name in $(SIGNOFF_NAMES); do \
		signoff run signoff/$$name.toml $(SIGNOFF_ARGS) > $(BUILD)/signoff-$$name.log 2>&1 & runs="$$runs $$!:$$name"; \
	done; \
	for run in $$runs; do \
		wait $${run%%:*} || status=1; \
		echo "$${run#*:}: $$(tail -1 $(BUILD)/signoff-$${run#*:}.log)"; \
	done; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_DIR)/sums $(FLOW_DIR)/views $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/[0-9]_*

# hand-off views of the final layout and its sign-off parasitics
-include flow/handoff.mk
