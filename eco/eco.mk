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

# The ECO's layout stage on release 2.2's routed database, checked equal to the signed-off one first: spare
# connections, the changed nets routed with every other net held as special wiring, their wires spliced back, and the
# fixed layout written and timed.
ECO_FLOW_DIR := $(ECO_DIR)/flow
$(ECO_DIR)/sums/layout.sum: flow/eco2_edit.tcl flow/held_nets.py flow/eco2_route.tcl flow/eco2_finish.tcl \
		flow/settings.tcl flow/common.tcl flow/extract.tcl $(FUNC_SDC) FORCE
	$(call content_sum,)
$(ECO_DIR)/start.ok: $(FLOW_DIR)/11_final.def eco/release_2_2.sha256
	sha256sum --check eco/release_2_2.sha256
	@mkdir -p $(@D)
	touch $@
$(ECO_FLOW_DIR)/final.def: $(ECO_DIR)/start.ok $(ECO_DIR)/sums/layout.sum
	@mkdir -p $(ECO_FLOW_DIR)/reports
	ECO_FLOW_DIR=$(ECO_FLOW_DIR) $(PNR_RUN) -log $(ECO_FLOW_DIR)/1_edit.log flow/eco2_edit.tcl
	python3 flow/held_nets.py --def $(ECO_FLOW_DIR)/1_edit.def --nets $(ECO_FLOW_DIR)/changed_nets.txt \
		--tech-lef $(TECH_LEF) --out $(ECO_FLOW_DIR)/2_scratch.def
	ECO_FLOW_DIR=$(ECO_FLOW_DIR) $(PNR_RUN) -log $(ECO_FLOW_DIR)/2_route.log flow/eco2_route.tcl
	python3 flow/held_nets.py --def $(ECO_FLOW_DIR)/1_edit.def --routed $(ECO_FLOW_DIR)/2_routed.def \
		--out $(ECO_FLOW_DIR)/3_route.def
	ECO_FLOW_DIR=$(ECO_FLOW_DIR) $(PNR_RUN) -log $(ECO_FLOW_DIR)/final.log flow/eco2_finish.tcl
$(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/spares.tsv: $(ECO_FLOW_DIR)/final.def
.PHONY: eco-layout
eco-layout: $(ECO_FLOW_DIR)/final.def

# GDS of the ECO layout, merged as the base's
$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd technology=$(PLATFORM_DIR)/sky130hd.lyt \
		-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))" -rd cell_gds="$(CELL_GDS)"

# the own scripts on the ECO layout, with the patched RTL for the four-state check and the used spares marked
ECO_SCRIPTS = SIGNOFF_DB=$(ECO_FLOW_DIR)/final.odb SIGNOFF_DEF=$(ECO_FLOW_DIR)/final.def \
	SIGNOFF_NETLIST=$(ECO_FLOW_DIR)/final.v SCAN_NETLIST=$(ECO_FLOW_DIR)/final.v \
	SIGNOFF_SPEF_DIR=$(BUILD)/signoff/$(ECO_NAME)/parasitics SIGNOFF_NAME=$(ECO_NAME) SCRIPTS_DIR=$(ECO_DIR)/scripts \
	BENCH_RTL_LIST=$(ECO_SRC)/files.f BENCH_DIR=$(ECO_DIR)/bench SPARE_DEF=$(ECO_FLOW_DIR)/final.def \
	SPARE_USED=$(ECO_FLOW_DIR)/spares.tsv
.PHONY: eco-scripts
eco-scripts: $(ECO_SRC)/done $(ECO_FLOW_DIR)/final.def
	$(MAKE) --no-print-directory signoff-scripts $(ECO_SCRIPTS)

# the layout picture of release 2.3, from the ECO's final DEF
.PHONY: eco-layout-picture
eco-layout-picture: $(ECO_FLOW_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_WIDTH=500 openroad -no_init -exit flow/picture.tcl

# Masks of the ECO layout against release 2.2's: only mcon, met1 to met4 and via to via3 may differ. The check must fail
# when met3, which the fix changed, is left out of the allowed layers.
ECO_CHANGED_LAYERS := mcon met1 via met2 via2 met3 via3 met4
.PHONY: eco-masks eco-masks-selftest
eco-masks: $(GDS) $(ECO_FLOW_DIR)/final.gds
	@mkdir -p $(ECO_DIR)/scripts
	python3 scripts/mask_diff.py --before $(GDS) --after $(ECO_FLOW_DIR)/final.gds --allow $(ECO_CHANGED_LAYERS) \
		--threads $(SCRIPTS_THREADS) | tee $(ECO_DIR)/scripts/masks.txt
eco-masks-selftest: $(GDS) $(ECO_FLOW_DIR)/final.gds
	@mkdir -p $(ECO_DIR)/scripts
	! python3 scripts/mask_diff.py --before $(GDS) --after $(ECO_FLOW_DIR)/final.gds --layers met3 met5 \
		--allow $(filter-out met3,$(ECO_CHANGED_LAYERS)) > $(ECO_DIR)/scripts/masks_selftest.txt 2>&1
	grep -q "^| met3 .* FAIL changed |$$" $(ECO_DIR)/scripts/masks_selftest.txt
	@echo "mask diff fails on met3 left out of the allowed layers as it should"

# setup and hold of the paths that the ECO made or opened, in each mode at ss and ff, with the sign-off parasitics
.PHONY: eco-paths
eco-paths: $(ECO_FLOW_DIR)/final.def
	@mkdir -p $(ECO_DIR)/scripts/paths
	@for mode in func shift; do \
		for corner in ss_100C_1v60 ff_n40C_1v95; do \
			case $$corner in \
				ss_100C_1v60) lib="$(SLOW_LIB)" ;; \
				ff_n40C_1v95) lib="$(FAST_LIB)" ;; \
			esac; \
			SCRIPTS_DB=$(ECO_FLOW_DIR)/final.odb SCRIPTS_LIBS="$$lib $(SRAM_LIBS)" \
			SCRIPTS_SDC=constraints/butare_jbm_$$mode.sdc SCRIPTS_SPEF=$(BUILD)/signoff/$(ECO_NAME)/parasitics/$$corner.spef \
			SCRIPTS_TABLE=$(ECO_FLOW_DIR)/spares.tsv SCRIPTS_OUT=$(ECO_DIR)/scripts/paths/$$mode-$$corner.txt \
			$(PNR_RUN) -log $(ECO_DIR)/scripts/paths/$$mode-$$corner.log scripts/eco_paths.tcl > /dev/null \
				|| { tail -5 $(ECO_DIR)/scripts/paths/$$mode-$$corner.log; exit 1; }; \
			echo "== $$mode $$corner"; cat $(ECO_DIR)/scripts/paths/$$mode-$$corner.txt; \
		done; \
	done

# hand-off views of the ECO layout, with the ECO's sign-off parasitics and its scan chain order
ECO_HANDOFF = HANDOFF_DB=$(ECO_FLOW_DIR)/final.odb HANDOFF_DEF=$(ECO_FLOW_DIR)/final.def \
	HANDOFF_GDS=$(ECO_FLOW_DIR)/final.gds HANDOFF_SPEF_DIR=$(BUILD)/signoff/$(ECO_NAME)/parasitics \
	SCRIPTS_DIR=$(ECO_DIR)/scripts HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_WORK=$(ECO_DIR)/handoff_work \
	HANDOFF_CHECK_DIR=$(ECO_DIR)/handoff_check
.PHONY: eco-handoff eco-handoff-check eco-handoff-selftest
eco-handoff eco-handoff-check eco-handoff-selftest: eco-%:
	$(MAKE) --no-print-directory $* $(ECO_HANDOFF)
