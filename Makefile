# Tonalite-UBC: synthesis, layout, checks and sign-off of both levels.
# The tools and their command lines are in tools/tools.mk.

include tools/tools.mk

BUILD ?= build
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))$(2)))')
BRANCH_RTL := $(call design_list,ubc_branch,["files"])
TOP_RTL := $(call design_list,ubc_top,["files"])
BENCH_FILES := $(call design_list,ubc_top,["bench"]["files"])

BRANCH_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist

# Units whose cells are counted at synthesis
BRANCH_UNITS = ubc_branch_in ubc_state_engine ubc_coef_store ubc_pilot_est ubc_equalizer \
  ubc_phase_loop ubc_mbist ubc_cfg_sink
TOP_UNITS = ubc_sample_in ubc_grant_loader ubc_burst_seq ubc_combiner ubc_pair_ctrl ubc_clamp \
  ubc_ring_node ubc_tap ubc_mbist ubc_start_monitor

# Trial sizes of the partition, such as make synth BRANCH_PARAMETERS=SMOOTH_TAPS=5.
# What the top builds is the default of rtl/ubc_branch.v.
BRANCH_PARAMETERS ?=

BRANCH_SDC = constraints/ubc_branch.func.sdc constraints/ubc_branch.common.sdc
TOP_SDC = constraints/ubc_top.four_branch.sdc constraints/ubc_top.common.sdc \
  constraints/ubc_top.functional.sdc
BRANCH_SYNTH = $(BUILD)/synth/ubc_branch
TOP_SYNTH = $(BUILD)/synth/ubc_top
BRANCH_FLOW = $(BUILD)/ubc_branch/flow
TOP_FLOW = $(BUILD)/ubc_top/flow
BRANCH_RESULTS = $(call flow_results,ubc_branch,$(BRANCH_FLOW))
TOP_RESULTS = $(call flow_results,ubc_top,$(TOP_FLOW))
BRANCH_EQ = $(BUILD)/equivalence/ubc_branch
BRANCH_VIEWS = $(BUILD)/ubc_branch/views
BRANCH_PLACED_VIEWS = $(BUILD)/ubc_branch/views-placed
PLATFORM_REF = $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: all synth place place-top top-check-cases pictures instance-count equivalence early bench bench-mutants bench-bound-bad sim model check ci views signoff clean FORCE
all: synth

# A stage runs again only when the content of its inputs changes. Its stamp
# holds their hashes and is rewritten only when these differ, and the
# stage's result depends on the stamp alone. $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: $(BRANCH_SYNTH)/ubc_branch.v $(TOP_SYNTH)/ubc_top.v

$(BRANCH_SYNTH)/inputs.sha: FORCE
	$(call stamp,$(BRANCH_RTL) $(BRANCH_SDC) tools/synth.tcl tools/tools.mk,$(BRANCH_PARAMETERS))

$(BRANCH_SYNTH)/ubc_branch.v: $(BRANCH_SYNTH)/inputs.sha
	$(call synthesize,ubc_branch,$(@D),$(BRANCH_RTL),$(word 1,$(BRANCH_SDC)),$(BRANCH_MACROS),,$(BRANCH_PARAMETERS),$(BRANCH_UNITS),rst_n)

# The partition is a hardened block, so the top is synthesized around it
$(TOP_SYNTH)/inputs.sha: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk,)

$(TOP_SYNTH)/ubc_top.v: $(TOP_SYNTH)/inputs.sha
	$(call synthesize,ubc_top,$(@D),$(TOP_RTL),$(word 1,$(TOP_SDC)),$(TOP_MACROS),ubc_branch,,$(TOP_UNITS),rst_dsp_n rst_ring_n)

# Layout of the partition through placement, scan stitched
place: $(BRANCH_RESULTS)/3_place.def

$(BRANCH_FLOW)/place.sha: FORCE $(BRANCH_SYNTH)/ubc_branch.v
	$(call stamp,$(BRANCH_SYNTH)/ubc_branch.v $(BRANCH_SDC) $(wildcard flow/ubc_branch/*),)

$(BRANCH_RESULTS)/3_place.def: $(BRANCH_FLOW)/place.sha
	rm -rf $(BRANCH_FLOW)/results $(BRANCH_FLOW)/logs $(BRANCH_FLOW)/reports $(BRANCH_FLOW)/objects
	$(call layout_flow,ubc_branch,$(BRANCH_FLOW),$(BRANCH_SYNTH)/ubc_branch.v,$(word 1,$(BRANCH_SDC)),place)

# Equivalence of the partition's last netlist, the placed one with its scan
# chains, with its RTL
equivalence: $(BRANCH_EQ)/passed

$(BRANCH_EQ)/placed.sha: FORCE $(BRANCH_RESULTS)/3_place.def
	$(call stamp,$(BRANCH_RESULTS)/3_place.odb,)

$(BRANCH_EQ)/placed/ubc_branch.v: $(BRANCH_EQ)/placed.sha
	mkdir -p $(@D)
	$(call placed_netlist,$(BRANCH_RESULTS)/3_place.odb,$@)

$(BRANCH_EQ)/inputs.sha: FORCE $(BRANCH_EQ)/placed/ubc_branch.v
	$(call stamp,$(BRANCH_RTL) $(BRANCH_EQ)/placed/ubc_branch.v tools/equivalence_job.py tools/tools.mk,)

$(BRANCH_EQ)/passed: $(BRANCH_EQ)/inputs.sha
	$(call equivalence,ubc_branch,$(BRANCH_EQ)/job,$(BRANCH_RTL),$(BRANCH_EQ)/placed/ubc_branch.v,$(BRANCH_SYNTH)/stages,$(BRANCH_MACROS),clk_dsp)
	cp $< $@

# Constraints and taps before routing: the partition on its placed DEF, and
# the top, which CI does not place, on its synthesized netlist
early: $(BRANCH_RESULTS)/3_place.def $(TOP_SYNTH)/ubc_top.v
	signoff run signoff/ubc_branch.toml --early $(BRANCH_RESULTS)/3_place.def --out $(BUILD)/signoff/ubc_branch.early
	signoff run signoff/ubc_top.toml --early $(TOP_SYNTH)/ubc_top.v --out $(BUILD)/signoff/ubc_top.early

# Testbench on the RTL at both levels, and with coverage and mutants
bench:
	signoff run signoff/ubc_branch.toml --only lock,design,bench --out $(BUILD)/signoff/ubc_branch.bench
	signoff run signoff/ubc_top.toml --only lock,design,bench --out $(BUILD)/signoff/ubc_top.bench

bench-mutants:
	signoff run signoff/ubc_branch.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ubc_branch.bench
	signoff run signoff/ubc_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ubc_top.bench

# One run of the bench on the RTL in four states, such as make sim TEST=pair
TEST ?= workload
sim:
	$(call simulate,$(TOP_RTL) $(BENCH_FILES),ubc_tb,+test=$(TEST) +period_ns=7.27)

# The bench's check of the subchannel-start bound must fail on a stimulus
# that starts five subchannels in 12 cycles
bench-bound-bad:
	rm -rf $(BUILD)/bench_bound_bad
	mkdir -p $(BUILD)/bench_bound_bad/tb
	cp $(BENCH_FILES) $(BUILD)/bench_bound_bad/tb/
	patch -s -d $(BUILD)/bench_bound_bad -p1 < tests/cases/bench_start_bound.patch
	! $(call simulate,$(TOP_RTL) $(addprefix $(BUILD)/bench_bound_bad/,$(BENCH_FILES)),ubc_tb,+test=underrun +then=hazards +period_ns=7.27) > $(BUILD)/bench_bound_bad/sim.log 2>&1
	grep -m1 "stimulus out of bounds" $(BUILD)/bench_bound_bad/sim.log

# Protocol models
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing"
	@false
endif

# Placed partition and flow settings against the floorplan and scan targets
check: $(BRANCH_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $(BRANCH_RESULTS)/3_place.def \
	  --config flow/ubc_branch/config.mk \
	  --record $(BRANCH_FLOW)/reports/ihp-sg13g2/ubc_branch/base/floorplan_size.json
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	  --config flow/ubc_branch/config.mk --record none > $(BUILD)/check_bad_case.log 2>&1
	@echo "check_floorplan fails on tests/cases/floorplan_bad.def as it must"
	@tail -n 3 $(BUILD)/check_bad_case.log
	! python3 scripts/check_floorplan.py --def $(BRANCH_RESULTS)/3_place.def \
	  --config flow/ubc_branch/config.mk --record tests/cases/floorplan_57pct.json > $(BUILD)/check_57pct_case.log 2>&1
	grep -q "starting utilization 57.3.%, not 52%" $(BUILD)/check_57pct_case.log
	@echo "check_floorplan fails on the 57.4% core of release 1.1, tests/cases/floorplan_57pct.json, as it must"

# What CI runs on every landing, in order
ci:
	$(MAKE) bench-mutants
	$(MAKE) bench-bound-bad
	$(MAKE) monitor-bench-bad
	$(MAKE) ring-reset-bad
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check

# The top through placement, on views written from the placed partition.
# They serve the top's floorplan and placement only: the partition's clock
# tree is not built yet, so its timing arcs are estimates. They have a
# folder of their own, so that they never stand in for the routed views.
place-top: $(TOP_RESULTS)/3_place.def

$(BRANCH_PLACED_VIEWS)/placed.sha: FORCE $(BRANCH_RESULTS)/3_place.def
	$(call stamp,$(BRANCH_RESULTS)/3_place.def flow/ubc_branch/abstract.tcl,)

$(BRANCH_PLACED_VIEWS)/ubc_branch.lef: $(BRANCH_PLACED_VIEWS)/placed.sha
	$(call abstract_view,$(BRANCH_RESULTS),fast,$(call cell_lib,fast_1p32V_m40C) $(call sram_libs,$(BRANCH_MACROS),fast_1p32V_m55C),3_place)
	$(call abstract_view,$(BRANCH_RESULTS),typ,$(call cell_lib,typ_1p20V_25C) $(call sram_libs,$(BRANCH_MACROS),typ_1p20V_25C),3_place)
	$(call abstract_view,$(BRANCH_RESULTS),slow,$(call cell_lib,slow_1p08V_125C) $(call sram_libs,$(BRANCH_MACROS),slow_1p08V_125C),3_place)
	mkdir -p $(@D)
	cp $(BRANCH_RESULTS)/ubc_branch_fast.lib $(BRANCH_RESULTS)/ubc_branch_typ.lib $(BRANCH_RESULTS)/ubc_branch_slow.lib $(@D)
	cp $(BRANCH_RESULTS)/ubc_branch.lef $@

$(TOP_FLOW)/place.sha: FORCE $(TOP_SYNTH)/ubc_top.v $(BRANCH_PLACED_VIEWS)/ubc_branch.lef
	$(call stamp,$(TOP_SYNTH)/ubc_top.v $(TOP_SDC) $(wildcard flow/ubc_top/*) $(BRANCH_PLACED_VIEWS)/ubc_branch.lef,)

$(TOP_RESULTS)/3_place.def: $(TOP_FLOW)/place.sha
	rm -rf $(TOP_FLOW)/results $(TOP_FLOW)/logs $(TOP_FLOW)/reports $(TOP_FLOW)/objects
	$(call layout_flow,ubc_top,$(TOP_FLOW),$(TOP_SYNTH)/ubc_top.v,$(word 1,$(TOP_SDC)),place,BRANCH_VIEWS=$(abspath $(BRANCH_PLACED_VIEWS)))

# Both levels to GDS, the partition's views for the top, and the whole
# sign-off of each level, outside CI
$(BRANCH_FLOW)/final.sha: FORCE $(BRANCH_SYNTH)/ubc_branch.v
	$(call stamp,$(BRANCH_SYNTH)/ubc_branch.v $(BRANCH_SDC) $(wildcard flow/ubc_branch/*),)

$(BRANCH_RESULTS)/6_final.def: $(BRANCH_FLOW)/final.sha
	rm -rf $(BRANCH_FLOW)/results $(BRANCH_FLOW)/logs $(BRANCH_FLOW)/reports $(BRANCH_FLOW)/objects
	$(call layout_flow,ubc_branch,$(BRANCH_FLOW),$(BRANCH_SYNTH)/ubc_branch.v,$(word 1,$(BRANCH_SDC)),finish)

# Views of the routed partition for the top: LEF, GDS and one Liberty view
# per corner, each written in a session of its own
views: $(BRANCH_VIEWS)/ubc_branch_slow.lib

$(BRANCH_VIEWS)/final.sha: FORCE $(BRANCH_RESULTS)/6_final.def
	$(call stamp,$(BRANCH_RESULTS)/6_final.def flow/ubc_branch/abstract.tcl,)

$(BRANCH_VIEWS)/ubc_branch_slow.lib: $(BRANCH_VIEWS)/final.sha
	$(call abstract_view,$(BRANCH_RESULTS),fast,$(call cell_lib,fast_1p32V_m40C) $(call sram_libs,$(BRANCH_MACROS),fast_1p32V_m55C),6_final)
	$(call abstract_view,$(BRANCH_RESULTS),typ,$(call cell_lib,typ_1p20V_25C) $(call sram_libs,$(BRANCH_MACROS),typ_1p20V_25C),6_final)
	$(call abstract_view,$(BRANCH_RESULTS),slow,$(call cell_lib,slow_1p08V_125C) $(call sram_libs,$(BRANCH_MACROS),slow_1p08V_125C),6_final)
	mkdir -p $(@D)
	cp $(BRANCH_RESULTS)/ubc_branch.lef $(BRANCH_RESULTS)/ubc_branch_fast.lib $(BRANCH_RESULTS)/ubc_branch_typ.lib $(@D)
	cp $(BRANCH_RESULTS)/6_final.gds $(@D)/ubc_branch.gds
	cp $(BRANCH_RESULTS)/ubc_branch_slow.lib $@

$(TOP_FLOW)/final.sha: FORCE $(TOP_SYNTH)/ubc_top.v $(BRANCH_VIEWS)/ubc_branch_slow.lib
	$(call stamp,$(TOP_SYNTH)/ubc_top.v $(TOP_SDC) $(wildcard flow/ubc_top/*) $(wildcard $(BRANCH_VIEWS)/*),)

$(TOP_RESULTS)/6_final.def: $(TOP_FLOW)/final.sha
	rm -rf $(TOP_FLOW)/results $(TOP_FLOW)/logs $(TOP_FLOW)/reports $(TOP_FLOW)/objects
	$(call layout_flow,ubc_top,$(TOP_FLOW),$(TOP_SYNTH)/ubc_top.v,$(word 1,$(TOP_SDC)),finish,BRANCH_VIEWS=$(abspath $(BRANCH_VIEWS)))

# The top's own layout checks must fail on their bad cases
top-check-cases:
	mkdir -p $(BUILD)/ubc_top
	! $(call supply_case,$(PLATFORM_REF)/lef/sg13g2_tech.lef $(PLATFORM_REF)/lef/sg13g2_stdcell.lef tests/cases/top_supply_bad.lef,tests/cases/top_supply_bad.def,$(BUILD)/ubc_top/supply_bad_case.log)
	@echo "supply_checks fails on tests/cases/top_supply_bad.def as it must"
	@grep -c "^Supply check:" $(BUILD)/ubc_top/supply_bad_case.log

# Pictures of both levels, placed and routed, for doc/images
BRANCH_PICTURE_LEFS = $(PLATFORM_REF)/lef/sg13g2_tech.lef $(PLATFORM_REF)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(BRANCH_MACROS),$(PLATFORM_REF)/lef/$(macro).lef)
TOP_PICTURE_LEFS = $(PLATFORM_REF)/lef/sg13g2_tech.lef $(PLATFORM_REF)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_REF)/lef/$(TOP_MACROS).lef $(abspath $(BRANCH_VIEWS))/ubc_branch.lef

pictures: $(BRANCH_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def
	for stage in 3_place:placed 6_final:routed; do \
	  PICTURE_DEF=$(abspath $(BRANCH_RESULTS))/$${stage%%:*}.def PICTURE_OUT=doc/images/ubc_branch_$${stage##*:}.png \
	    PICTURE_LEFS="$(BRANCH_PICTURE_LEFS)" QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/ubc_branch/picture.tcl; \
	  PICTURE_DEF=$(abspath $(TOP_RESULTS))/$${stage%%:*}.def PICTURE_OUT=doc/images/top_$${stage##*:}.png \
	    PICTURE_LEFS="$(TOP_PICTURE_LEFS)" QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/ubc_top/picture.tcl; \
	done
	$(KLAYOUT_PYTHON) scripts/picture_overview.py --gds $(TOP_RESULTS)/6_final.gds --out doc/images/top_overview.png

# Instances of the routed design by kind, four partitions and the top
instance-count: $(BRANCH_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def
	python3 scripts/instance_count.py --partition-def $(BRANCH_RESULTS)/6_final.def --top-def $(TOP_RESULTS)/6_final.def

# Sign-off of both levels, the project's own checks on the same layouts and
# the hand-off views. The partition's run starts while the top is laid out,
# the checks that read only the layouts run beside the top's run, and those
# that read a sign-off run's netlist, extraction or IR come after it. Every
# step runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_JOBS ?= 8
LAYOUT_CHECKS = check-top-floorplan check-grid-taps check-grid-taps-bad check-antenna check-antenna-bad netlist-checks netlist-bist-faults \
  bist-faults bist-faults-bad top-check-cases
RUN_CHECKS = check-flat-timing check-clock-tree check-ir checks-bad handoff power-pair-off

signoff: $(BRANCH_VIEWS)/ubc_branch_slow.lib
	mkdir -p $(BUILD)/logs
	status=0; \
	$(MAKE) $(TOP_RESULTS)/6_final.def > $(BUILD)/logs/top_layout.log 2>&1 & top_layout=$$!; \
	signoff run -j $(SIGNOFF_JOBS) signoff/ubc_branch.toml --record --out $(BUILD)/signoff/ubc_branch || status=1; \
	wait $$top_layout || { tail -n 30 $(BUILD)/logs/top_layout.log; exit 1; }; \
	$(MAKE) -k $(LAYOUT_CHECKS) > $(BUILD)/logs/layout_checks.log 2>&1 & layout_checks=$$!; \
	signoff run -j $(SIGNOFF_JOBS) signoff/ubc_top.toml --record --out $(BUILD)/signoff/ubc_top || status=1; \
	$(MAKE) -k -j 4 -O $(RUN_CHECKS) || status=1; \
	wait $$layout_checks || status=1; \
	cat $(BUILD)/logs/layout_checks.log; \
	exit $$status

# The project's own layout checks and the netlist simulations
include scripts/checks.mk
include tb/netlist.mk
include scripts/handoff.mk
include tb/bench_bad.mk

clean:
	rm -rf $(BUILD)/synth $(BUILD)/ubc_branch $(BUILD)/ubc_top $(BUILD)/equivalence $(BUILD)/signoff

FORCE:
