# Hand-off views of both levels for chip integration, and their checks.
# Included by the Makefile after tb/netlist.mk.

include tools/handoff.mk

.PHONY: handoff handoff-inputs handoff-views handoff-load handoff-timing handoff-upf handoff-bad

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_TOP = $(HANDOFF_DIR)/ubc_top
HANDOFF_BRANCH = $(HANDOFF_DIR)/ubc_branch

# The views come from the routed databases, the partition's views and both
# levels' sign-off runs, whose parasitics are the extraction of record. They
# are read as make signoff leaves them and never rebuilt from here, so every
# step runs on each call, after handoff-inputs.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
TOP_DB = $(TOP_RESULTS)/6_final.odb
BRANCH_DB = $(BRANCH_RESULTS)/6_final.odb

# A sign-off run or a view left from an older layout would give parasitics
# and arcs of other wires. Sign-off writes the DEF again under its own
# header, so the layouts are compared from DIEAREA on, and the views are
# held to the hashes in the stamps of the layouts made with them.
# $(call same_layout,ROUTED_DEF,SIGNOFF_DEF) and $(call same_hashes,STAMP,PATH_PREFIX)
same_layout = { grep -q '^DIEAREA' $(1) && cmp <(sed -n '/^DIEAREA/,$$p' $(1)) <(sed -n '/^DIEAREA/,$$p' $(2)); }
same_hashes = { grep -F '$(2)' $(1) | sha256sum --check --quiet; }

handoff-inputs:
	$(call same_layout,$(TOP_RESULTS)/6_final.def,$(HANDOFF_SIGNOFF)/ubc_top/layout/final.def)
	$(call same_layout,$(BRANCH_RESULTS)/6_final.def,$(HANDOFF_SIGNOFF)/ubc_branch/layout/final.def)
	$(call same_hashes,$(BRANCH_VIEWS)/final.sha,$(BRANCH_RESULTS)/6_final.def)
	$(call same_hashes,$(TOP_FLOW)/final.sha,$(BRANCH_VIEWS)/)

# Corners: the cells' and SRAMs' Liberty and the extraction of each
HANDOFF_CORNERS = slow typ fast
cells_slow = slow_1p08V_125C
cells_typ = typ_1p20V_25C
cells_fast = fast_1p32V_m40C
srams_slow = slow_1p08V_125C
srams_typ = typ_1p20V_25C
srams_fast = fast_1p32V_m55C
extraction_slow = slow_1p08V_125C
extraction_typ = typ_1p20V_25C
extraction_fast = fast_1p32V_m40C

branch_libs = $(call cell_lib,$(cells_$(1))) $(call sram_libs,$(BRANCH_MACROS),$(srams_$(1)))
top_libs = $(call cell_lib,$(cells_$(1))) $(call sram_libs,$(TOP_MACROS),$(srams_$(1))) \
  $(BRANCH_VIEWS)/ubc_branch_$(1).lib
extraction = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(extraction_$(2)).spef

# Modes as each level's sign-off names them
MODES_ubc_branch = func scan_shift
MODES_ubc_top = four_branch two_branch scan_shift
mode_of = $(word 1,$(subst ., ,$(1)))
corner_of = $(word 2,$(subst ., ,$(1)))

HANDOFF_SDCS = $(foreach level,ubc_branch ubc_top,$(foreach mode,$(MODES_$(level)), \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/sdc/$(level).$(mode).$(corner).sdc)))

HANDOFF_VIEWS = $(HANDOFF_TOP)/ubc_top.gds $(HANDOFF_TOP)/ubc_top.def \
  $(HANDOFF_TOP)/ubc_top.v $(HANDOFF_TOP)/ubc_top.lvs.v \
  $(HANDOFF_TOP)/ubc_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ubc_top_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ubc_top_$(corner).spef) \
  $(HANDOFF_BRANCH)/ubc_branch.gds $(HANDOFF_BRANCH)/ubc_branch.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BRANCH)/ubc_branch_$(corner).lib) \
  $(HANDOFF_BRANCH)/ubc_branch.v $(HANDOFF_BRANCH)/ubc_branch.lvs.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BRANCH)/ubc_branch_$(corner).spef) \
  $(HANDOFF_SDCS) $(HANDOFF_DIR)/upf/ubc_top.upf

handoff: $(HANDOFF_DIR)/manifest.txt handoff-load handoff-timing handoff-upf handoff-bad

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS)
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --skip work --out $@

# Layout of the top, the partition's abstract and the power intent, as they are
$(HANDOFF_TOP)/ubc_top.gds: handoff-inputs
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.gds $@

$(HANDOFF_TOP)/ubc_top.def: handoff-inputs
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $@

$(HANDOFF_BRANCH)/ubc_branch.gds $(HANDOFF_BRANCH)/ubc_branch.lef: handoff-inputs
	mkdir -p $(@D)
	cp $(BRANCH_VIEWS)/$(@F) $@

$(HANDOFF_BRANCH)/ubc_branch_%.lib: handoff-inputs
	mkdir -p $(@D)
	cp $(BRANCH_VIEWS)/$(@F) $@

$(HANDOFF_DIR)/upf/ubc_top.upf: handoff-inputs
	mkdir -p $(@D)
	cp upf/ubc_top.upf $@

# Parasitics of each corner
$(HANDOFF_TOP)/ubc_top_%.spef: handoff-inputs
	mkdir -p $(@D)
	cp $(call extraction,ubc_top,$*) $@

$(HANDOFF_BRANCH)/ubc_branch_%.spef: handoff-inputs
	mkdir -p $(@D)
	cp $(call extraction,ubc_branch,$*) $@

# Netlists of the final databases: for simulation without the cells that
# have no signal pin, and for LVS with every cell and the supplies
$(HANDOFF_TOP)/ubc_top.v: handoff-inputs
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(call handoff_session,flow/handoff/netlists.tcl,$(HANDOFF_WORK)/ubc_top.netlists.log,HANDOFF_DB=$(TOP_DB) HANDOFF_NETLIST=$@ HANDOFF_LVS_NETLIST=$(HANDOFF_TOP)/ubc_top.lvs.v)

$(HANDOFF_TOP)/ubc_top.lvs.v: $(HANDOFF_TOP)/ubc_top.v

$(HANDOFF_BRANCH)/ubc_branch.v: handoff-inputs
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(call handoff_session,flow/handoff/netlists.tcl,$(HANDOFF_WORK)/ubc_branch.netlists.log,HANDOFF_DB=$(BRANCH_DB) HANDOFF_NETLIST=$@ HANDOFF_LVS_NETLIST=$(HANDOFF_BRANCH)/ubc_branch.lvs.v)

$(HANDOFF_BRANCH)/ubc_branch.lvs.v: $(HANDOFF_BRANCH)/ubc_branch.v

# Constraints of each mode and corner with the port budgets as numbers. The
# mode's SDC is read from the project root, after the tree, on the final
# database with that corner's libraries and extraction.
$(HANDOFF_BRANCH)/sdc/ubc_branch.%.sdc: handoff-inputs
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(call handoff_session,flow/handoff/resolve_sdc.tcl,$(HANDOFF_WORK)/ubc_branch.$*.sdc.log,HANDOFF_LIBS='$(call branch_libs,$(call corner_of,$*))' HANDOFF_DB=$(BRANCH_DB) HANDOFF_SPEF=$(call extraction,ubc_branch,$(call corner_of,$*)) HANDOFF_SDC=constraints/ubc_branch.$(call mode_of,$*).sdc HANDOFF_OUT=$@)

$(HANDOFF_TOP)/sdc/ubc_top.%.sdc: handoff-inputs
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(call handoff_session,flow/handoff/resolve_sdc.tcl,$(HANDOFF_WORK)/ubc_top.$*.sdc.log,HANDOFF_LIBS='$(call top_libs,$(call corner_of,$*))' HANDOFF_DB=$(TOP_DB) HANDOFF_SPEF=$(call extraction,ubc_top,$(call corner_of,$*)) HANDOFF_SDC=constraints/ubc_top.$(call mode_of,$*).sdc HANDOFF_OUT=$@)

# Abstract of the top, one corner per session from the main mode's SDC. The
# LEF comes with the slow view.
$(HANDOFF_TOP)/ubc_top_%.lib: $(HANDOFF_TOP)/sdc/ubc_top.four_branch.%.sdc
	$(call handoff_session,flow/handoff/top_abstract.tcl,$(HANDOFF_WORK)/ubc_top_$*.abstract.log,HANDOFF_CORNER=$* HANDOFF_LIBS='$(call top_libs,$*)' HANDOFF_DB=$(TOP_DB) HANDOFF_SPEF=$(call extraction,ubc_top,$*) HANDOFF_SDC=$< HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUT=$@ $(if $(filter slow,$*),HANDOFF_LEF=$(HANDOFF_TOP)/ubc_top.lef))

$(HANDOFF_TOP)/ubc_top.lef: $(HANDOFF_TOP)/ubc_top_slow.lib

# Every LEF and Liberty view loads on its own
HANDOFF_LOADABLE = $(HANDOFF_TOP)/ubc_top.lef $(HANDOFF_BRANCH)/ubc_branch.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ubc_top_$(corner).lib $(HANDOFF_BRANCH)/ubc_branch_$(corner).lib)
HANDOFF_LOADS = $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_WORK)/load/%.txt,$(HANDOFF_LOADABLE))

$(HANDOFF_WORK)/load/%.txt: $(HANDOFF_DIR)/%
	mkdir -p $(@D)
	rm -f $@
	$(call handoff_session,flow/handoff/load_view.tcl,$(@:.txt=.log),HANDOFF_VIEW=$< HANDOFF_CELL=$(firstword $(subst /, ,$*)) HANDOFF_LEFS='$(CELL_LEFS)' HANDOFF_OUT=$@)

handoff-load: $(HANDOFF_LOADS)
	cat $^

# Each SDC on its level's final netlist and extraction at the slow and fast
# corners, against the worst slack of the sign-off run
HANDOFF_TIMED = $(foreach level,ubc_branch ubc_top,$(foreach mode,$(MODES_$(level)), \
  $(foreach corner,slow fast,$(level).$(mode).$(corner))))
TIMING_LEFS_ubc_branch = $(CELL_LEFS) $(call sram_lefs,$(BRANCH_MACROS))
TIMING_LEFS_ubc_top = $(CELL_LEFS) $(call sram_lefs,$(TOP_MACROS)) $(HANDOFF_BRANCH)/ubc_branch.lef

# $(call timing_settings,LEVEL,MODE.CORNER,SDC,RESULT)
timing_settings = HANDOFF_LIBS='$(call $(patsubst ubc_%,%,$(1))_libs,$(call corner_of,$(2)))' HANDOFF_LEFS='$(TIMING_LEFS_$(1))' \
  HANDOFF_NETLISTS=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_TOP=$(1) \
  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(call corner_of,$(2)).spef HANDOFF_SDC=$(3) HANDOFF_OUT=$(4)

$(HANDOFF_WORK)/timing/ubc_branch.%.txt: $(HANDOFF_BRANCH)/sdc/ubc_branch.%.sdc $(HANDOFF_BRANCH)/ubc_branch.v \
    $(HANDOFF_BRANCH)/ubc_branch_slow.spef $(HANDOFF_BRANCH)/ubc_branch_fast.spef
	mkdir -p $(@D)
	rm -f $@
	$(call handoff_session,flow/handoff/time_sdc.tcl,$(@:.txt=.log),$(call timing_settings,ubc_branch,$*,$<,$@))

$(HANDOFF_WORK)/timing/ubc_top.%.txt: $(HANDOFF_TOP)/sdc/ubc_top.%.sdc $(HANDOFF_TOP)/ubc_top.v \
    $(HANDOFF_TOP)/ubc_top_slow.spef $(HANDOFF_TOP)/ubc_top_fast.spef $(HANDOFF_BRANCH)/ubc_branch.lef
	mkdir -p $(@D)
	rm -f $@
	$(call handoff_session,flow/handoff/time_sdc.tcl,$(@:.txt=.log),$(call timing_settings,ubc_top,$*,$<,$@))

handoff-timing: $(foreach case,$(HANDOFF_TIMED),$(HANDOFF_WORK)/timing/$(case).txt)
	python3 scripts/check_handoff_timing.py --results $(HANDOFF_WORK)/timing --signoff $(HANDOFF_SIGNOFF) $(HANDOFF_TIMED)

# The power intent on the top's netlists. The reader takes a UPF whose
# elements do not exist, so the project's own script resolves every element,
# supply, isolation signal and clamp.
handoff-upf: $(HANDOFF_TOP)/ubc_top.v $(HANDOFF_TOP)/ubc_top.lvs.v $(HANDOFF_DIR)/upf/ubc_top.upf $(HANDOFF_BRANCH)/ubc_branch.lef
	$(call handoff_session,flow/handoff/read_upf.tcl,$(HANDOFF_WORK)/read_upf.log,HANDOFF_LEFS='$(CELL_LEFS) $(call sram_lefs,$(TOP_MACROS)) $(HANDOFF_BRANCH)/ubc_branch.lef' HANDOFF_NETLIST=$(HANDOFF_TOP)/ubc_top.v HANDOFF_TOP=ubc_top HANDOFF_UPF=$(HANDOFF_DIR)/upf/ubc_top.upf)
	tail -n 1 $(HANDOFF_WORK)/read_upf.log
	python3 scripts/check_upf.py --upf $(HANDOFF_DIR)/upf/ubc_top.upf --netlist $(HANDOFF_TOP)/ubc_top.lvs.v \
	  --partition-lef $(HANDOFF_BRANCH)/ubc_branch.lef --kit $(KIT_REF)

# Bad cases: each check must fail, for the reason the case is built for
HANDOFF_BAD = $(HANDOFF_WORK)/bad

handoff-bad: $(HANDOFF_TOP)/ubc_top.lvs.v $(HANDOFF_BRANCH)/ubc_branch.v $(HANDOFF_BRANCH)/ubc_branch_slow.spef $(HANDOFF_BRANCH)/ubc_branch.lef
	mkdir -p $(HANDOFF_BAD)
	rm -f $(HANDOFF_BAD)/*
	! $(call handoff_session,flow/handoff/load_view.tcl,$(HANDOFF_BAD)/view.log,HANDOFF_VIEW=tests/cases/handoff_view_bad.lib HANDOFF_CELL=ubc_top HANDOFF_LEFS='$(CELL_LEFS)' HANDOFF_OUT=$(HANDOFF_BAD)/view.txt)
	test ! -e $(HANDOFF_BAD)/view.txt
	@echo "load_view fails on tests/cases/handoff_view_bad.lib as it must"
	$(call handoff_session,flow/handoff/time_sdc.tcl,$(HANDOFF_BAD)/timing.log,$(call timing_settings,ubc_branch,func.slow,tests/cases/handoff_branch_bad.sdc,$(HANDOFF_BAD)/ubc_branch.func.slow.txt))
	! python3 scripts/check_handoff_timing.py --results $(HANDOFF_BAD) --signoff $(HANDOFF_SIGNOFF) ubc_branch.func.slow > $(HANDOFF_BAD)/timing.judged
	grep -q "setup off by" $(HANDOFF_BAD)/timing.judged
	grep -q "unconstrained endpoints" $(HANDOFF_BAD)/timing.judged
	@echo "check_handoff_timing fails on tests/cases/handoff_branch_bad.sdc as it must"
	! python3 scripts/check_upf.py --upf tests/cases/upf_bad.upf --netlist $(HANDOFF_TOP)/ubc_top.lvs.v \
	  --partition-lef $(HANDOFF_BRANCH)/ubc_branch.lef --kit $(KIT_REF) > $(HANDOFF_BAD)/upf.log
	grep -q "u_branch1.* without a clamp" $(HANDOFF_BAD)/upf.log
	grep -q "supply port VDD_SWITCH" $(HANDOFF_BAD)/upf.log
	@echo "check_upf fails on tests/cases/upf_bad.upf as it must"
	! $(call same_layout,$(TOP_RESULTS)/6_final.def,tests/cases/handoff_stale.def) > $(HANDOFF_BAD)/layout.log
	grep -q "differ" $(HANDOFF_BAD)/layout.log
	@echo "same_layout fails on tests/cases/handoff_stale.def as it must"
	! $(call same_hashes,tests/cases/handoff_stale_views.sha,$(BRANCH_VIEWS)/) > $(HANDOFF_BAD)/views.log 2>&1
	grep -q "FAILED" $(HANDOFF_BAD)/views.log
	@echo "same_hashes fails on tests/cases/handoff_stale_views.sha as it must"
