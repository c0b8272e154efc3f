# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
IHP_DONT_USE = sg13g2_sdfbbp* sg13g2_sighold sg13g2_antennanp
# The run record turns a constraint that fails or matches nothing into a nonzero exit.
SYNTHESIZE = $(GATESYN) --run-record $(1)/run.json tools/synth.tcl

# PLACE AND ROUTE
LAYPNR ?= laypnr
# Each stage's wall time and peak memory go to the build's stage log.
PNR = /usr/bin/time -a -o $(BUILD)/stages.log -f '$@ %e s %M kB' $(LAYPNR) -exit
# The tree builder's own repair evens out the clock tree on the global routes.
CLOCK_BALANCE_HOOK = tools/hooks/balance_clocks.tcl
export CLOCK_BALANCE_HOOK
# The router's warnings that edges carry more wires than free tracks, or that detailed routing is unlikely to close.
ROUTE_OVERFLOW = GRT-9012|GRT-9014
# Warnings of a constraint that names nothing, or of an exception left empty by it.
UNMATCHED_CONSTRAINT = STA-0363|STA-0473

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs one below.
EQCHECK ?= eqcheck
define EQUIVALENCE
	mkdir -p $(1)/net
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(2),--lib $(lib)) $(foreach sram,$(SRAMS),--blackbox $(sram)) --remove-port scan_out -o $(1)/net/ref.v $(RTL) $(SRAM_MODELS) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(foreach lib,$(2),'$(realpath $(lib))',)|" -e 's|,]|]|' \
	  -e 's|@HINTS@|$(realpath $(3))|' -e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

# SIMULATION
POPPY ?= poppy
SCAN_SHIFT = POPPY=$(POPPY) LAYPNR=$(LAYPNR) tools/scan_shift.sh
SRAM_HOLD = POPPY=$(POPPY) LAYPNR=$(LAYPNR) tools/sram_hold.sh
XCHECK = POPPY=$(POPPY) LAYPNR=$(LAYPNR) tools/xcheck.sh
ACTIVITY = POPPY=$(POPPY) LAYPNR=$(LAYPNR) tools/activity.sh
BENCH_PERIOD = POPPY=$(POPPY) tools/bench_period.sh
PORT_TRACE = POPPY=$(POPPY) tools/port_trace.sh

# INSTALLATION
# The kit, the sign-off command and these tools come with the machine and have no package.
REQUIRED_COMMANDS = signoff $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) verilator openroad klayout
