# ECO 1 layout stages, from release 1.1's routed database

ECO1_FLOW := $(ECO_DIR)/flow
ECO1_START_DB := $(FLOW_DIR)/11_final.odb
ECO1_START_NETLIST := $(FLOW_DIR)/11_final.v
ECO1_RELEASE_SYNTH := $(FLOW_DIR)/synth/$(DESIGN_TOP).v
ECO1_RUN = FLOW_DIR=$(ECO1_FLOW) $(PNR_RUN)
ECO1_REGISTERS_RUN = TOOL_THREADS=$(TOOL_THREADS) tools/hooks/eco1_registers.sh

.PHONY: eco1 eco1-registers eco1-cones eco1-netlist eco1-place eco1-repair eco1-shift eco1-route eco1-final eco1-gds
eco1: eco1-gds

# The ECO's stages run on four threads wherever make is called from, so that they repeat exactly.
ECO1_THREADS := 4
$(ECO1_FLOW)/%: TOOL_THREADS = $(ECO1_THREADS)

$(ECO1_FLOW)/sums/registers.sum: tools/hooks/eco1_registers.sh $(ECO_SRC)/done FORCE
	@mkdir -p $(@D)
	@{ cat tools/hooks/eco1_registers.sh $(ECO_SRC)/files.f $$(cat $(ECO_SRC)/files.f); echo "$(ECO1_RELEASE_SYNTH)"; } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO1_FLOW)/sums/cones.sum: flow/eco1_cones.py FORCE
	$(call content_sum,)
$(ECO1_FLOW)/sums/netlist.sum: flow/eco1_netlist.tcl flow/eco1_common.tcl flow/common.tcl flow/checks.tcl flow/settings.tcl FORCE
	$(call content_sum,)
$(ECO1_FLOW)/sums/place.sum: flow/eco1_place.tcl flow/eco1_common.tcl flow/common.tcl flow/checks.tcl flow/settings.tcl FORCE
	$(call content_sum,)
$(ECO1_FLOW)/sums/repair.sum: flow/eco1_repair.tcl flow/eco1_common.tcl flow/common.tcl flow/checks.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(call content_sum,)
$(ECO1_FLOW)/sums/shift.sum: flow/eco1_shift.tcl flow/eco1_common.tcl flow/common.tcl flow/checks.tcl flow/settings.tcl $(SHIFT_SDC) FORCE
	$(call content_sum,)
$(ECO1_FLOW)/sums/route.sum: flow/eco1_route.tcl flow/eco1_common.tcl flow/common.tcl flow/checks.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(call content_sum,)
$(ECO1_FLOW)/sums/final.sum: flow/eco1_final.tcl flow/eco1_common.tcl flow/common.tcl flow/checks.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(call content_sum,)

# Changed registers: the release's synthesized netlist against the patched RTL, register by register. The sum covers
# the patched RTL's text, not the patch step's date. The release's files are read but never named as targets here,
# so that nothing in the release's folder is rebuilt.
eco1-registers: $(ECO1_FLOW)/registers.txt
$(ECO1_FLOW)/registers.txt: $(ECO1_FLOW)/sums/registers.sum
	$(ECO1_REGISTERS_RUN) $(ECO1_RELEASE_SYNTH) $(ECO_SRC)/files.f $(ECO_DIR)/work/registers $@.new
	mv $@.new $@

# fan-in cones of those registers in the new netlist, and the patch's synthesized estimate
eco1-cones: $(ECO1_FLOW)/cones.txt
$(ECO1_FLOW)/cones.txt: $(ECO1_FLOW)/registers.txt $(ECO_NETLIST) $(ECO1_START_NETLIST) $(ECO1_FLOW)/sums/cones.sum
	python3 flow/eco1_cones.py --netlist $(ECO_NETLIST) --layout-netlist $(ECO1_START_NETLIST) \
		--old-netlist $(ECO1_RELEASE_SYNTH) --registers $(ECO1_FLOW)/registers.txt --liberty $(SLOW_LIB) $(SRAM_LIBS) \
		--cones $@.new --report $(ECO1_FLOW)/registers.rst
	mv $@.new $@

# the cones into release 1.1's database, and the old cones swept
eco1-netlist: $(ECO1_FLOW)/1_netlist.def
$(ECO1_FLOW)/1_netlist.def: $(ECO1_FLOW)/cones.txt $(ECO1_START_DB) $(ECO1_FLOW)/sums/netlist.sum
	sha256sum --check eco/release_1_1.sha256
	ECO1_START=$(ECO1_START_DB) ECO1_CONES=$(ECO1_FLOW)/cones.txt $(ECO1_RUN) -log $(ECO1_FLOW)/1_netlist.log flow/eco1_netlist.tcl

# new cells beside the registers of their cones, with every other cell locked
eco1-place: $(ECO1_FLOW)/2_place.def
$(ECO1_FLOW)/2_place.def: $(ECO1_FLOW)/1_netlist.def $(ECO1_FLOW)/sums/place.sum
	$(ECO1_RUN) -log $(ECO1_FLOW)/2_place.log flow/eco1_place.tcl

# setup, hold and limits in the functional mode
eco1-repair: $(ECO1_FLOW)/3_repair.def
$(ECO1_FLOW)/3_repair.def: $(ECO1_FLOW)/2_place.def $(ECO1_FLOW)/sums/repair.sum
	$(ECO1_RUN) -log $(ECO1_FLOW)/3_repair.log flow/eco1_repair.tcl

# hold of the scan chains in shift
eco1-shift: $(ECO1_FLOW)/4_shift.def
$(ECO1_FLOW)/4_shift.def: $(ECO1_FLOW)/3_repair.def $(ECO1_FLOW)/sums/shift.sum
	$(ECO1_RUN) -log $(ECO1_FLOW)/4_shift.log flow/eco1_shift.tcl

# wires of the changed nets and antennas
eco1-route: $(ECO1_FLOW)/5_route.def
$(ECO1_FLOW)/5_route.def: $(ECO1_FLOW)/4_shift.def $(ECO1_FLOW)/sums/route.sum
	$(ECO1_RUN) -log $(ECO1_FLOW)/5_route.log flow/eco1_route.tcl

# Two rounds of repair on the extracted wires, each routing again and filling: a wire that the router took round a
# crowded place in the first round is repaired in the second.
eco1-final: $(ECO1_FLOW)/final.def
$(ECO1_FLOW)/6_repair.def: $(ECO1_FLOW)/5_route.def $(ECO1_FLOW)/sums/final.sum
	ECO1_FROM=5_route ECO1_TO=6_repair $(ECO1_RUN) -log $(ECO1_FLOW)/6_repair.log flow/eco1_final.tcl
$(ECO1_FLOW)/final.def: $(ECO1_FLOW)/6_repair.def $(ECO1_FLOW)/sums/final.sum
	ECO1_FROM=6_repair ECO1_TO=final $(ECO1_RUN) -log $(ECO1_FLOW)/final.log flow/eco1_final.tcl

# GDS as the release's, from the ECO's final DEF
eco1-gds: $(ECO1_FLOW)/final.gds
$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd technology=$(PLATFORM_DIR)/sky130hd.lyt \
		-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))" -rd cell_gds="$(CELL_GDS)"
