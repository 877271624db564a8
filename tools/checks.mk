# PROJECT CHECK RECIPES
# The project's own checks call the simulator and the layout tool through
# these, with the thread count given by the caller.

# $(call check_sim,file list,top,threads,netlist if not empty)
# A netlist runs with the cell models' specify blocks off, so without delays.
check_sim = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(3) $(if $(4),+nospecify)

# $(call check_pnr,script,threads)
check_pnr = $(PNR) -exit -no_init -threads $(2) $(1)
