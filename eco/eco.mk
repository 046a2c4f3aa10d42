# Release 1.4: the start-bound monitor as an ECO on the routed top of
# release 1.3. The patches apply to a copy of rtl/ and tb/ under $(ECO),
# which is synthesized, simulated and signed off in place of the sources.
# The patches are already in rtl/ and tb/ from release 1.5, and the
# Makefile no longer includes this file; the ECO runs at commit 5954163.

ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_TOP_RTL := $(call design_list,ubc_top_eco,["files"])
ECO_BENCH_FILES := $(call design_list,ubc_top_eco,["bench"]["files"])
ECO_SYNTH = $(ECO)/synth

.PHONY: eco-sources eco-synth eco-sim

# Patched copy of the sources
$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(TOP_RTL) $(BENCH_FILES) $(wildcard tb/*) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch; done
	cp $< $@

eco-sources: $(ECO_SRC)/patched

$(ECO_TOP_RTL) $(ECO_BENCH_FILES): $(ECO_SRC)/patched

# Synthesis of the patched top, as release 1.3's top
eco-synth: $(ECO_SYNTH)/ubc_top.v

$(ECO_SYNTH)/inputs.sha: FORCE $(ECO_SRC)/patched
	$(call stamp,$(ECO_TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk,)

$(ECO_SYNTH)/ubc_top.v: $(ECO_SYNTH)/inputs.sha
	$(call synthesize,ubc_top,$(@D),$(ECO_TOP_RTL),$(word 1,$(TOP_SDC)),$(TOP_MACROS),ubc_branch,,$(TOP_UNITS) ubc_start_monitor,rst_dsp_n rst_ring_n)

# One run of the patched bench, such as make eco-sim TEST=start_bound
eco-sim: $(ECO_SRC)/patched
	$(call simulate,$(ECO_TOP_RTL) $(ECO_BENCH_FILES),ubc_tb,+test=$(TEST) +period_ns=7.27)

# The ECO on the routed top of release 1.3, a stage a database. The
# partition's views are used as built.
ECO_FLOW = $(ECO)/flow
ECO_RESULTS = $(ECO_FLOW)/results/ihp-sg13g2/ubc_top/eco
ECO_LOGS = $(ECO_FLOW)/logs/ihp-sg13g2/ubc_top/eco
ECO_REPORTS = $(ECO_FLOW)/reports/ihp-sg13g2/ubc_top/eco
ECO_FLOW_VARIABLES = BRANCH_VIEWS=$(abspath $(BRANCH_VIEWS))

# The read mux of the top station gains STATUS bit 11, so the station's
# outgoing byte register of bits 11 and 3 takes a new cone. Every other
# changed register is new; the sign-off's equivalence check compares the
# result with the patched RTL's netlist.
ECO_CHANGED_REGISTERS = u_ring4/ring_out_data[3]$$_DFF_PN0_

.PHONY: eco-layout
eco-layout: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/start.sha: FORCE $(TOP_RESULTS)/6_final.def
	$(call stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc,)

$(ECO_RESULTS)/eco_0_start.odb: $(ECO_RESULTS)/start.sha
	cp $(TOP_RESULTS)/6_final.odb $@
	cp $(TOP_RESULTS)/6_final.sdc $(@:.odb=.sdc)

$(ECO)/netlist/flat.sha: FORCE $(ECO_SYNTH)/ubc_top.v $(BRANCH_VIEWS)/ubc_branch_slow.lib
	$(call stamp,$(ECO_SYNTH)/ubc_top.v eco/flatten.tcl $(BRANCH_VIEWS)/ubc_branch.lef,)

$(ECO)/netlist/ubc_top.flat.v: $(ECO)/netlist/flat.sha
	ECO_NETLIST=$(abspath $(ECO_SYNTH)/ubc_top.v) ECO_FLAT_NETLIST=$(abspath $@) \
	  $(call flow_script,ubc_top,$(ECO_FLOW),eco,eco/flatten.tcl,eco_flatten,$(ECO_FLOW_VARIABLES)) > $(ECO)/netlist/flatten.log 2>&1 || { tail -20 $(ECO)/netlist/flatten.log; exit 1; }

$(ECO_RESULTS)/edit.sha: FORCE $(ECO_RESULTS)/eco_0_start.odb $(ECO)/netlist/ubc_top.flat.v
	$(call stamp,$(ECO_RESULTS)/eco_0_start.odb $(ECO)/netlist/ubc_top.flat.v eco/edit.tcl eco/patch_netlist.py,$(ECO_CHANGED_REGISTERS))

$(ECO_RESULTS)/eco_1_grt.odb: $(ECO_RESULTS)/edit.sha
	mkdir -p $(ECO_REPORTS)
	ECO_FLAT_NETLIST=$(abspath $(ECO)/netlist/ubc_top.flat.v) ECO_DUMP=$(abspath $(ECO_REPORTS))/eco_dump.txt \
	ECO_PATCH_SCRIPT=$(abspath eco/patch_netlist.py) ECO_CHANGED_REGISTERS='$(ECO_CHANGED_REGISTERS)' \
	ECO_PLAN=$(abspath $(ECO_RESULTS))/eco_plan.tcl ECO_PLAN_RECORD=$(abspath $(ECO_REPORTS))/eco_plan.json \
	ECO_REROUTED=$(abspath $(ECO_REPORTS))/eco_rerouted.txt ECO_DECAP_REMOVED=$(abspath $(ECO_REPORTS))/eco_decap_removed.txt \
	  $(call flow_script,ubc_top,$(ECO_FLOW),eco,eco/edit.tcl,eco_1_edit,$(ECO_FLOW_VARIABLES))
	test -f $@

$(ECO_RESULTS)/route.sha: FORCE $(ECO_RESULTS)/eco_1_grt.odb
	$(call stamp,$(ECO_RESULTS)/eco_1_grt.odb eco/route.tcl,)

$(ECO_RESULTS)/eco_2_route.odb: $(ECO_RESULTS)/route.sha
	$(call flow_script,ubc_top,$(ECO_FLOW),eco,eco/route.tcl,eco_2_route,$(ECO_FLOW_VARIABLES))
	test -f $@

$(ECO_RESULTS)/fill.sha: FORCE $(ECO_RESULTS)/eco_2_route.odb
	$(call stamp,$(ECO_RESULTS)/eco_2_route.odb eco/fill.tcl,)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/fill.sha
	$(call flow_script,ubc_top,$(ECO_FLOW),eco,eco/fill.tcl,eco_3_fill,$(ECO_FLOW_VARIABLES))
	test -f $@

# The flow's last stage: the top's hold ECO, the final report and the
# merged GDS
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(call flow_targets,ubc_top,$(ECO_FLOW),eco,do-6_report do-gds,$(ECO_FLOW_VARIABLES))
	test -f $@

# The project's checks on the top after the ECO: its layout, netlist,
# patched RTL and bench, and its sign-off run, which make signoff writes
# where the top's run would be. The floorplan is release 1.3's.
ECO_CHECK_VARIABLES = TOP_RESULTS=$(ECO_RESULTS) TOP_FLOORPLAN_DEF=$(TOP_RESULTS)/3_place.def \
  TOP_RTL='$(ECO_TOP_RTL)' BENCH_FILES='$(ECO_BENCH_FILES)' \
  NETLIST_BENCH='$(ECO_BENCH_FILES) $(ECO_SRC)/tb/ubc_netlist_tb.sv' \
  TOP_SIGNOFF_CONFIGS='signoff/ubc_top_eco.toml signoff/ubc_top_eco-pair_off.toml' \
  PAIR_OFF_CONFIG=signoff/ubc_top_eco-pair_off.toml

# The patched bench on the patched RTL through sign-off's bench checks
.PHONY: eco-bench eco-bench-mutants
eco-bench: $(ECO_SRC)/patched
	signoff run signoff/ubc_top_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ubc_top_eco.bench

eco-bench-mutants: $(ECO_SRC)/patched
	signoff run signoff/ubc_top_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ubc_top_eco.bench

# Picture of the top after the ECO
.PHONY: eco-pictures
eco-pictures: $(ECO_RESULTS)/6_final.gds
	PICTURE_DEF=$(abspath $(ECO_RESULTS))/6_final.def PICTURE_OUT=doc/images/top_eco_routed.png \
	  PICTURE_LEFS="$(TOP_PICTURE_LEFS)" QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/ubc_top/picture.tcl

# Instances of the routed design after the ECO, four partitions and the top
.PHONY: eco-instance-count
eco-instance-count: $(ECO_RESULTS)/6_final.gds
	python3 scripts/instance_count.py --partition-def $(BRANCH_RESULTS)/6_final.def --top-def $(ECO_RESULTS)/6_final.def

# The project's checks on the top after the ECO, from the sign-off runs
# that make signoff leaves
.PHONY: eco-checks
eco-checks:
	$(MAKE) -k $(ECO_CHECK_VARIABLES) $(LAYOUT_CHECKS)
	$(MAKE) -k -j 4 -O $(ECO_CHECK_VARIABLES) $(RUN_CHECKS)
