# Four-state simulation of a netlist with the kit's cell models and no timing:
# $(call run_sim4_netlist,FILE_LIST,MORE_FILES,TOP,PLUSARGS,LOG,THREADS)
run_sim4_netlist = $(SIMULATOR) sim -f $(1) -nospecify --threads $(6) --build-threads $(6) $(2) --top $(3) --seed 1 -DFUNCTIONAL $(4) > $(5) 2>&1
