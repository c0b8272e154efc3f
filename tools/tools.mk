# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
# The run record turns a constraint that fails or matches nothing into a nonzero exit.
SYNTHESIZE = $(GATESYN) --run-record $(1)/run.json tools/synth.tcl

# PLACE AND ROUTE
LAYPNR ?= laypnr
PNR = $(LAYPNR) -exit

# EQUIVALENCE
EQCHECK ?= eqcheck

# SIMULATION
POPPY ?= poppy
