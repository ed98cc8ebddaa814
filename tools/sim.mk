POPPY ?= poppy
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 1800

# the SRAM models need FUNCTIONAL, and a netlist runs with the cells' specify blocks off
SIM_RTL_OPTIONS = +define+FUNCTIONAL
SIM_NETLIST_OPTIONS = +define+FUNCTIONAL -nospecify

# run a file list in four states: file list, top, log, more arguments
define simulate
timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(1) --top $(2) --threads $(SIM_THREADS) $(4) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# net activity of one instance as SAIF: file, instance path with dots, and a start in ticks (ps) if given
sim_activity = --activity $(1) --activity-scope $(2)$(if $(3), --activity-from $(3))
