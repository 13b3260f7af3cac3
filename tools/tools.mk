# Tool commands of the flow

# versions in use are listed in tools/README.rst
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy

TOOL_THREADS ?= 8

# synthesis
SYNTH_DONT_USE ?= sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfx* sky130_fd_sc_hd__dl* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
# Aim at 93% of the period: layout may add up to 0.7 ns of clock skew at 10 ns, which the estimate leaves out.
SYNTH_AIM ?= 0.93
SYNTH_RUN = SYNTH_THREADS=$(TOOL_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_AIM=$(SYNTH_AIM) $(SYNTH_TOOL) tools/synth.tcl

# synthesis that keeps every module, into AREA_DIR
AREA_SYNTH_RUN = SYNTH_THREADS=$(TOOL_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(SYNTH_TOOL) tools/area.tcl

# place and route, one stage script a call
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(TOOL_THREADS) -exit

# simulation
SIM_RUN = $(SIM_TOOL) sim

# equivalence of a netlist against the RTL: netlist, work folder, synthesis stages as hints
EQUIV_RUN = TOOL_THREADS=$(TOOL_THREADS) tools/hooks/equiv.sh

# gate-level simulation of a testbench and netlist with the kit's cell models: top, then files
GATE_SIM_RUN = tools/hooks/gate_sim.sh --threads $(TOOL_THREADS)
