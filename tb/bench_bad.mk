# Bad copies of the sources for the start-bound and ring-reset checks of the
# bench. Each copy takes one patch from tests/cases, and its run must fail
# with the message given, or the target fails.

MONITOR_BAD = $(BUILD)/monitor_bad

# $(call monitor_bad_case,NAME,PATCH,PLUSARGS,MESSAGE)
define monitor_bad_case
	rm -rf $(MONITOR_BAD)/$(1)
	mkdir -p $(MONITOR_BAD)/$(1)
	cp -r rtl tb $(MONITOR_BAD)/$(1)/
	patch -s -d $(MONITOR_BAD)/$(1) -p1 < $(2)
	! $(call simulate,$(addprefix $(MONITOR_BAD)/$(1)/,$(TOP_RTL) $(BENCH_FILES)),ubc_tb,$(3) +period_ns=7.27) > $(MONITOR_BAD)/$(1)/sim.log 2>&1
	grep -m1 "$(4)" $(MONITOR_BAD)/$(1)/sim.log
endef

.PHONY: monitor-bench-bad
monitor-bench-bad:
	$(call monitor_bad_case,window11,tests/cases/eco_monitor_window11.patch,+test=start_bound_five,START_BOUND still reads 0)
	$(call monitor_bad_case,window13,tests/cases/eco_monitor_window13.patch,+test=start_bound_four,START_BOUND reads 1 in read)
	$(call monitor_bad_case,window13_hazards,tests/cases/eco_monitor_window13.patch,+test=underrun +then=hazards,after the hazard cases: station 4 register 00000010 reads 00000fc0)
	$(call monitor_bad_case,every_subcarrier,tests/cases/eco_monitor_every_subcarrier.patch,+test=workload,START_BOUND reads 1 at the end)
	$(call monitor_bad_case,frame_only,tests/cases/eco_monitor_frame_only.patch,+test=start_bound_idle,with no frame since reset.*START_BOUND still reads 0)
	$(call monitor_bad_case,late,tests/cases/eco_monitor_late.patch,+test=start_bound_clear,FLAG_CLEAR cleared one of ALIGN_ERROR and START_BOUND)
	$(call monitor_bad_case,clear_wins,tests/cases/eco_monitor_clear_wins.patch,+test=start_bound_clear,FLAG_CLEAR cleared one of ALIGN_ERROR and START_BOUND)
	$(call monitor_bad_case,clear_by_drop,tests/cases/eco_monitor_clear_by_drop.patch,+test=start_bound_clear,FLAG_CLEAR of bits 1 to 4 with START_BOUND set)
	$(call monitor_bad_case,drop_by_bit11,tests/cases/eco_monitor_drop_by_bit11.patch,+test=start_bound_clear,FLAG_CLEAR of START_BOUND alone)
	$(call monitor_bad_case,snapshot_live,tests/cases/eco_monitor_snapshot_live.patch,+test=start_bound_snapshot,ALIGN_ERROR and START_BOUND differ)
	$(call monitor_bad_case,history_kept,tests/cases/eco_monitor_history_kept.patch,+test=start_bound_dsp_reset,four starts before rst_dsp_n and one after: START_BOUND reads 1)
	$(call monitor_bad_case,incomplete_shown,tests/cases/eco_monitor_incomplete_shown.patch,+test=start_bound_dsp_reset,STATUS during rst_dsp_n with START_BOUND set)
	$(call monitor_bad_case,ring_reset_clears,tests/cases/eco_monitor_ring_reset_clears.patch,+test=start_bound_ring_reset,START_BOUND not shown again)
	$(call monitor_bad_case,pair_off_clears,tests/cases/eco_monitor_pair_off_clears.patch,+test=start_bound_pair,START_BOUND with the pair off)

.PHONY: ring-reset-bad
ring-reset-bad:
	$(call monitor_bad_case,hold_cleared,tests/cases/ring_reset_hold_cleared.patch,+test=resets +then=ring_reset_transfer,request's synchronizer.: [1-9][0-9]* checks failed)
	$(call monitor_bad_case,snapshot_cleared,tests/cases/ring_reset_snapshot_cleared.patch,+test=resets +then=ring_reset_reads,after a rst_ring_n of two cycles: station 4 register 1[0-2] reads 0000, not a value of the last 16)
	$(call monitor_bad_case,mirror_stops,tests/cases/ring_reset_mirror_stops.patch,+test=resets +then=ring_reset_reads,FRAME_COUNT read in the first cycle after a long rst_ring_n.*not a value of the last 16)
	$(call monitor_bad_case,branch_status_late,tests/cases/ring_reset_branch_status_late.patch,+test=resets +then=ring_reset_reads,station 0 register 10 reads 0000.*expected INIT_DONE alone)
