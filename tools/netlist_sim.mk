# Simulator command lines of the netlist benches, included by tb/netlist.mk.
# Every run is four-state, from the kit's cell and SRAM models (SIM_MODELS of
# tools.mk) without timing, and is cut off after NETLIST_SIM_WALL_S seconds.

NETLIST_SIM_THREADS ?= 2
NETLIST_SIM_WALL_S ?= 900

# Scan shift of one level. $(call scan_simulate,NETLISTS,LEVEL,CHAIN_ARGS,LOG)
# LEVEL is 0 for ubc_branch and 1 for ubc_top.
define scan_simulate
	timeout $(NETLIST_SIM_WALL_S) $(POPPY) sim -nospecify --threads $(NETLIST_SIM_THREADS) $(SIM_MODELS) $(1) \
	  tb/ubc_scan_tb.sv --top ubc_scan_tb -G TOP_LEVEL=$(2) -f $(3) > $(4) 2>&1
endef

# One run of the top testbench on a netlist with the four-state checks
# around it. $(call netlist_simulate,FILES,INCLUDE_DIR,PLUSARGS,LOG)
define netlist_simulate
	timeout $(NETLIST_SIM_WALL_S) $(POPPY) sim -nospecify --threads $(NETLIST_SIM_THREADS) -I $(2) $(SIM_MODELS) $(1) \
	  --top ubc_netlist_tb $(3) > $(4) 2>&1
endef
