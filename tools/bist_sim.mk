# Simulator command lines of the BIST fault runs, included by tb/bist.mk.

BIST_SIM_WALL_S ?= 600

# One BIST run of the RTL with a fault. $(call bist_fault_simulate,FILES,PLUSARGS,LOG)
define bist_fault_simulate
	timeout $(BIST_SIM_WALL_S) $(POPPY) sim -nospecify --threads $(FLOW_THREADS) -I tb $(SIM_MODELS) $(1) \
	  tb/ubc_bist_fault_tb.sv --top ubc_bist_fault_tb $(2) > $(3) 2>&1
endef
