# Tools of the flow and how each step calls them. The rest of the Makefile names only these variables.

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
SIMULATOR    := poppy
EQUIV_TOOL   := eqcheck

THREADS      ?= 8

# Synthesis, by the script beside this file
SYNTH_EFFORT   ?= medium
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
export SYNTH_THREADS := $(THREADS)
export SYNTH_EFFORT SYNTH_DONT_USE
run_synth = $(SYNTH_TOOL) tools/synth.tcl

# Four-state simulation: $(call run_sim4,FILE_LIST,MORE_FILES,TOP,PLUSARGS,LOG)
run_sim4 = $(SIMULATOR) sim -f $(1) $(2) --top $(3) --seed 1 -DFUNCTIONAL $(4) > $(5) 2>&1

# A bench run, four states on one thread: $(call run_bench,FILE_LIST,MORE_FILES,TOP,PLUSARGS,LOG)
run_bench = $(SIMULATOR) sim -f $(1) $(2) --top $(3) --seed 1 -DFUNCTIONAL --threads 1 --build-threads 1 $(4) > $(5) 2>&1

# Options of the layout tool's own that the layout scripts pass on, with values from their settings: a
# bound on the clock tree's skew, pin latencies built as skew, and metal at its least width in via stacks
export LAYOUT_SKEW_OPTION := -max_skew
export LAYOUT_LATENCY_OPTION := -latency_as_skew
export LAYOUT_STACK_WIDTH_OPTION := -min_width_layers
# The layout tool's own command that evens out a built clock tree, on placed or routed wires
export LAYOUT_TREE_REPAIR := repair_clock_tree

# A layout stage: $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(THREADS) -log $(2) $(1)

# Equivalence of a netlist with the RTL: $(run_equiv) FOLDER NETLIST STAGES, with SLOW_LIB, MACRO_SLOW_LIBS
# and RTL_FILES in the environment
run_equiv = tools/equiv.sh

# Pictures from a DEF, by OpenROAD's viewer without a display
run_picture = QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit

# GDS from a routed DEF, by KLayout's Python without a display
run_gds = klayout -zz -r

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(SIMULATOR) --version; $(EQUIV_TOOL) --version

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)
