# The project's own layout checks, beside sign-off. Included by the Makefile
# after tools/tools.mk; each check also runs on its bad case in tests/cases.

include tools/checks.mk

CHECKS_DIR ?= $(BUILD)/checks
FLAT_DIR = $(CHECKS_DIR)/flat
FLAT_BAD_DIR = $(CHECKS_DIR)/flat_bad
FLAT_MODES = four_branch two_branch scan_shift
FLAT_CORNERS = slow typ fast

.PHONY: check-grid-taps check-grid-taps-bad power-pair-off checks check-flat check-flat-timing check-clock-tree check-top-floorplan check-ir check-antenna check-antenna-bad checks-bad

checks: check-flat-timing check-clock-tree check-top-floorplan check-ir check-antenna checks-bad

# Both levels' sign-off runs, as make signoff leaves them. Their netlists
# hold the antenna diodes that the SPEFs name, and their extraction takes
# maximum RC at the slow corner and minimum RC at the fast one.
SIGNOFF_BRANCH ?= $(BUILD)/signoff/ubc_branch
SIGNOFF_TOP ?= $(BUILD)/signoff/ubc_top

# Flat timing: both final netlists, each level's parasitics, every mode of
# the top at each corner, one corner per session. The specification's limits
# hold at slow and fast; typical gives the chip its nominal clock figures. FLAT_TOP_SPEF or
# FLAT_BRANCH_SPEF gives one file for both corners, such as a flow's
# 6_final.spef, which is nominal.
FLAT_TOP_NETLIST ?= $(SIGNOFF_TOP)/layout/final.v
FLAT_BRANCH_NETLIST ?= $(SIGNOFF_BRANCH)/layout/final.v
FLAT_TOP_SPEF_slow ?= $(or $(FLAT_TOP_SPEF),$(SIGNOFF_TOP)/parasitics/slow_1p08V_125C.spef)
FLAT_TOP_SPEF_typ ?= $(or $(FLAT_TOP_SPEF),$(SIGNOFF_TOP)/parasitics/typ_1p20V_25C.spef)
FLAT_TOP_SPEF_fast ?= $(or $(FLAT_TOP_SPEF),$(SIGNOFF_TOP)/parasitics/fast_1p32V_m40C.spef)
FLAT_BRANCH_SPEF_slow ?= $(or $(FLAT_BRANCH_SPEF),$(SIGNOFF_BRANCH)/parasitics/slow_1p08V_125C.spef)
FLAT_BRANCH_SPEF_typ ?= $(or $(FLAT_BRANCH_SPEF),$(SIGNOFF_BRANCH)/parasitics/typ_1p20V_25C.spef)
FLAT_BRANCH_SPEF_fast ?= $(or $(FLAT_BRANCH_SPEF),$(SIGNOFF_BRANCH)/parasitics/fast_1p32V_m40C.spef)

# The layout flow's views, which sign-off times with too. The kit's own
# Liberty is a later revision, which moved the top's worst slow-corner hold
# by 0.23 ns and setup by 0.14 ns.
FLAT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
flat_libs = $(FLAT_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach macro,$(BRANCH_MACROS) $(TOP_MACROS),$(FLAT_PLATFORM)/lib/$(macro)_$(2).lib)
FLAT_LIBS_slow = $(call flat_libs,slow_1p08V_125C,slow_1p08V_125C)
FLAT_LIBS_typ = $(call flat_libs,typ_1p20V_25C,typ_1p20V_25C)
FLAT_LIBS_fast = $(call flat_libs,fast_1p32V_m40C,fast_1p32V_m55C)
FLAT_LEFS = $(FLAT_PLATFORM)/lef/sg13g2_tech.lef $(FLAT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(BRANCH_MACROS) $(TOP_MACROS),$(FLAT_PLATFORM)/lef/$(macro).lef)

# $(call flat_settings,MODE,CORNER,SDC,FOLDER)
flat_settings = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_OUT=$(4) \
  FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_LEFS='$(FLAT_LEFS)' \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
  FLAT_BRANCH_NETLIST=$(FLAT_BRANCH_NETLIST) FLAT_BRANCH_SPEF=$(FLAT_BRANCH_SPEF_$(2)) \
  FLAT_BRANCHES='u_branch0 u_branch1 u_branch2 u_branch3'

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode).$(corner).session.txt))

# The port budgets count from the mean clock arrival at the top, as the
# hand-off SDC of each mode and corner gives them to the chip. Resolved again
# in the flat design, the mean takes in every partition register too: in the
# build of 28ece0f it moved the reference of the input ports 80 ps earlier at
# the fast corner than the top's sign-off and hand-off have it.
FLAT_SDC_DIR ?= $(BUILD)/handoff/ubc_top/sdc

# Sessions run on every call, since their inputs come from other builds
$(FLAT_DIR)/%.session.txt: $(FLAT_SDC_DIR)/ubc_top.%.sdc FORCE
	mkdir -p $(@D)
	rm -f $(FLAT_DIR)/$*.*
	$(call timer_session,scripts/flat_timing.tcl,$(FLAT_DIR)/$*.log,$(call flat_settings,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$<,$(FLAT_DIR)))

check-flat: check-flat-timing check-clock-tree

check-flat-timing: $(FLAT_SESSIONS)
	python3 scripts/check_flat_timing.py --folder $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

# Clock insertion and skew, from the arrivals that the same sessions wrote
check-clock-tree: $(FLAT_SESSIONS)
	python3 scripts/check_clock_tree.py --folder $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

# The top's floorplan, and the partition's, whose check also holds its
# starting utilization
TOP_FLOORPLAN_DEF ?= $(TOP_RESULTS)/3_place.def

check-top-floorplan:
	python3 scripts/check_top_floorplan.py --def $(TOP_FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --def $(BRANCH_RESULTS)/3_place.def \
	  --config flow/ubc_branch/config.mk \
	  --record $(BRANCH_FLOW)/reports/ihp-sg13g2/ubc_branch/base/floorplan_size.json

# The taps that the top's sign-off configurations give the IR analysis,
# against those of the routed grid
GRID_TAPS ?= $(TOP_FLOW)/reports/ihp-sg13g2/ubc_top/base/grid_taps.csv
TOP_SIGNOFF_CONFIGS = signoff/ubc_top.toml signoff/ubc_top-pair_off.toml

check-grid-taps:
	python3 scripts/check_grid_taps.py --taps $(GRID_TAPS) $(TOP_SIGNOFF_CONFIGS)

check-grid-taps-bad:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/check_grid_taps.py --taps $(GRID_TAPS) tests/cases/grid_taps_stale.toml > $(CHECKS_DIR)/grid_taps_bad.log
	grep -q "is not a tap of the grid" $(CHECKS_DIR)/grid_taps_bad.log
	@echo "check_grid_taps fails on the taps of release 1.1, tests/cases/grid_taps_stale.toml, as it must"

# IR drop of both levels per rail, from the two levels' sign-off runs
IR_BRANCH_RUN ?= $(SIGNOFF_BRANCH)
IR_TOP_RUN ?= $(SIGNOFF_TOP)

check-ir:
	python3 scripts/check_ir_split.py --branch-run $(IR_BRANCH_RUN) --top-run $(IR_TOP_RUN)

# Power with the pair off: sign-off's power check on the two_branch workload
# with the pair held off, and the VDD_AON share of it
SIGNOFF_PAIR_OFF ?= $(BUILD)/signoff/ubc_top-pair_off
PAIR_OFF_CONFIG ?= signoff/ubc_top-pair_off.toml

power-pair-off:
	mkdir -p $(CHECKS_DIR)
	signoff run -j 4 $(PAIR_OFF_CONFIG) --only power --out $(SIGNOFF_PAIR_OFF) > $(CHECKS_DIR)/power_pair_off.log 2>&1 || \
	  { tail -n 5 $(CHECKS_DIR)/power_pair_off.log; exit 1; }
	python3 scripts/power_pair_off.py --top-run $(SIGNOFF_PAIR_OFF) --branch-run $(SIGNOFF_BRANCH)
	! python3 scripts/power_pair_off.py --top-run tests/cases/power_bad --branch-run $(SIGNOFF_BRANCH) > $(CHECKS_DIR)/power_pair_off_bad.log
	grep -q "FAIL the parts give" $(CHECKS_DIR)/power_pair_off_bad.log
	@echo "power_pair_off fails on tests/cases/power_bad as it must"

# Antennas of the merged top layout, partitions inside, with a diode counted
# only from the metal that joins it. It takes about half an hour.
ANTENNA_GDS ?= $(TOP_RESULTS)/6_final.gds
ANTENNA_THREADS ?= 4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

check-antenna:
	python3 scripts/check_antenna.py --gds $(ANTENNA_GDS) --top ubc_top \
	  --out $(CHECKS_DIR)/antenna --threads $(ANTENNA_THREADS)

# Bad cases: each check must fail on its own, for the reason the case is
# built for
$(FLAT_BAD_DIR)/bad.slow.session.txt: FORCE
	mkdir -p $(@D)
	rm -f $(FLAT_BAD_DIR)/bad.slow.*
	$(call timer_session,scripts/flat_timing.tcl,$(FLAT_BAD_DIR)/bad.slow.log,$(call flat_settings,bad,slow,tests/cases/flat_timing_bad.sdc,$(FLAT_BAD_DIR)))

checks-bad: $(FLAT_BAD_DIR)/bad.slow.session.txt check-antenna-bad
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/check_flat_timing.py --folder $(FLAT_BAD_DIR) --modes bad --corners slow > $(FLAT_BAD_DIR)/judged.log
	grep -q "FAIL bad/slow .*setup slack -" $(FLAT_BAD_DIR)/judged.log
	grep -q "FAIL bad/slow .*unconstrained" $(FLAT_BAD_DIR)/judged.log
	@echo "check_flat_timing fails on tests/cases/flat_timing_bad.sdc as it must"
	! python3 scripts/check_clock_tree.py tests/cases/clock_tree_bad.arrivals.txt > $(CHECKS_DIR)/clock_tree_bad.log
	grep -q "insertion delay" $(CHECKS_DIR)/clock_tree_bad.log
	grep -q "skew" $(CHECKS_DIR)/clock_tree_bad.log
	@echo "check_clock_tree fails on tests/cases/clock_tree_bad.arrivals.txt as it must"
	! python3 scripts/check_top_floorplan.py --def tests/cases/top_floorplan_bad.def > $(CHECKS_DIR)/top_floorplan_bad.log
	grep -q "FAIL split" $(CHECKS_DIR)/top_floorplan_bad.log
	@echo "check_top_floorplan fails on tests/cases/top_floorplan_bad.def as it must"
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	  --config flow/ubc_branch/config.mk --record none > $(CHECKS_DIR)/floorplan_bad.log
	@echo "check_floorplan fails on tests/cases/floorplan_bad.def as it must"
	! python3 scripts/check_ir_split.py --branch-run tests/cases/ir_bad/ubc_branch \
	  --top-run tests/cases/ir_bad/ubc_top > $(CHECKS_DIR)/ir_bad.log
	grep -q "FAIL VDD_SW drops" $(CHECKS_DIR)/ir_bad.log
	grep -q "VSS.voltage.csv is missing" $(CHECKS_DIR)/ir_bad.log
	@echo "check_ir_split fails on tests/cases/ir_bad as it must"

check-antenna-bad:
	mkdir -p $(CHECKS_DIR)/antenna_bad
	$(KLAYOUT_PYTHON) tests/cases/antenna_late_diode.py $(CHECKS_DIR)/antenna_bad/late_diode.gds
	! python3 scripts/check_antenna.py --gds $(CHECKS_DIR)/antenna_bad/late_diode.gds \
	  --top antenna_late_diode --out $(CHECKS_DIR)/antenna_bad > $(CHECKS_DIR)/antenna_bad.log
	grep -q "FAIL Ant.b_Metal2" $(CHECKS_DIR)/antenna_bad.log
	@echo "check_antenna fails on tests/cases/antenna_late_diode.py as it must"
