# Tools of the flow, included by the Makefile. Only this folder names them.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 8
EQCHECK_THREADS ?= 8
EQCHECK_WALL_S ?= 1800
FLOW_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# Kit views, as the layout flow's platform holds them, so that synthesis,
# equivalence, the partition's views and sign-off read one revision of the
# Liberty. Synthesis and equivalence take the slow corner.
PLATFORM_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_SLOW_LIB = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
cell_lib = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_$(1).lib
sram_libs = $(foreach macro,$(1),$(PLATFORM_VIEWS)/lib/$(macro)_$(2).lib)
CELL_LEFS = $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef $(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef
sram_slow_libs = $(foreach macro,$(1),$(PLATFORM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
sram_lefs = $(foreach macro,$(1),$(PLATFORM_VIEWS)/lef/$(macro).lef)

# Synthesis
# $(call synthesize,TOP,FOLDER,RTL,SDC,MACROS,BLACK_BOXES,PARAMETERS,UNITS,RESETS)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_LIBS='$(CELL_SLOW_LIB) $(call sram_slow_libs,$(5))' \
	SYNTH_LEFS='$(CELL_LEFS) $(call sram_lefs,$(5))' \
	SYNTH_BLACKBOXES='$(6)' SYNTH_PARAMETERS='$(7)' SYNTH_UNITS='$(8)' SYNTH_RESETS='$(9)' \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1
	grep -E '^(Note: \[(FLOW-040|PROOF-001)\]|ERROR)' $(2)/synth.log
endef

# Layout flow, on OpenROAD-flow-scripts with the router as OPENROAD_EXE. The
# synthesized netlist and SDC are put in place as the flow's first results.
# $(call layout_flow,DESIGN,WORK,NETLIST,SDC,TARGET,VARIABLES)
flow_results = $(2)/results/ihp-sg13g2/$(1)/base
define layout_flow
	mkdir -p $(call flow_results,$(1),$(2))
	cp $(3) $(call flow_results,$(1),$(2))/1_2_yosys.v
	cp $(4) $(call flow_results,$(1),$(2))/1_2_yosys.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	  WORK_HOME=$(abspath $(2)) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	  SYNTH_NETLIST_FILES=$(abspath $(3)) \
	  -o $(abspath $(call flow_results,$(1),$(2)))/1_2_yosys.v \
	  -o $(abspath $(call flow_results,$(1),$(2)))/1_2_yosys.sdc $(6) $(5)
endef

# A project script, or targets of the layout flow, on a variant of a
# design's layout, with the flow's settings in the environment.
# $(call flow_script,DESIGN,WORK,VARIANT,SCRIPT,LOG,VARIABLES)
# $(call flow_targets,DESIGN,WORK,VARIANT,TARGETS,VARIABLES)
define flow_script
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	  WORK_HOME=$(abspath $(2)) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	  FLOW_VARIANT=$(3) RUN_SCRIPT=$(abspath $(4)) RUN_LOG_NAME_STEM=$(5) $(6) run
endef

define flow_targets
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	  WORK_HOME=$(abspath $(2)) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	  FLOW_VARIANT=$(3) $(5) $(4)
endef

# Timing view of the partition at one corner and its abstract, each corner
# in a session of its own. $(call abstract_view,RESULTS,CORNER,LIBS,STAGE)
define abstract_view
	ABSTRACT_CORNER=$(2) ABSTRACT_LIBS='$(3)' ABSTRACT_STAGE=$(4) RESULTS_DIR=$(1) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) flow/ubc_branch/abstract.tcl > $(1)/abstract_$(2).log 2>&1
endef

# Netlist of a placed database, for the equivalence check
# $(call placed_netlist,ODB,NETLIST)
define placed_netlist
	PLACED_DB='$(1)' NETLIST_OUT='$(2)' $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) tools/placed_netlist.tcl > $(2).log 2>&1
endef

# Equivalence of a netlist with the RTL. The checker refuses inputs in its
# working folder and paths through links, so the job runs in the real
# folder with its inputs one level below.
# $(call equivalence,TOP,FOLDER,RTL,NETLIST,STAGES,MACROS,CLOCKS)
define equivalence
	rm -rf $(2) && mkdir -p $(2)/golden $(2)/candidate
	$(GATESYN) ref --top $(1) --remove-port scan_out --lib $(CELL_SLOW_LIB) \
	  $(foreach lib,$(call sram_slow_libs,$(6)),--lib $(lib)) \
	  --findings $(2)/golden/findings.txt -o $(2)/golden/ref.v $(3) > $(2)/ref.log 2>&1
	python3 tools/equivalence_job.py --top $(1) --folder $(2) --netlist $(4) --stages $(5) \
	  --libs '$(CELL_SLOW_LIB) $(call sram_slow_libs,$(6))' --clocks '$(7)' \
	  --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL_S)
	cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

# Simulation of the bench on the RTL, in four states, with the kit's models
# of its cells and SRAMs and no timing checks
SIM_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
# $(call simulate,FILES,TOP,PLUSARGS)
define simulate
	$(POPPY) sim -nospecify --threads $(FLOW_THREADS) $(SIM_MODELS) $(1) --top $(2) $(3)
endef

# Presence of every tool that CI calls
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) signoff verilator yosys openroad klayout; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Supply checks of the top on a small layout, failing when they find anything
# $(call supply_case,LEFS,DEF,LOG)
define supply_case
	CASE_LEFS='$(1)' CASE_DEF=$(2) $(LAYPNR) -exit -no_init flow/ubc_top/supply_case.tcl > $(3) 2>&1
endef
