# BIST with faults put into the SRAM models, on the RTL and on the final
# netlists. Every line of the fault list is one run, and a target fails when
# any run ends with another BIST_STATUS than its line expects.

include tools/bist_sim.mk

BIST_FAULTS ?= tests/cases/bist_faults.txt
BIST_SIM = $(BUILD)/bist_faults
BIST_FAULT_RTL = $(TOP_RTL)

.PHONY: bist-faults bist-faults-bad netlist-bist-faults

# On the RTL
bist-faults:
	mkdir -p $(BIST_SIM)/rtl
	status=0; runs=0; \
	while read -r name expected plusargs; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  runs=$$((runs + 1)); \
	  log=$(BIST_SIM)/rtl/$$name.log; \
	  $(call bist_fault_simulate,$(BIST_FAULT_RTL),$$plusargs,$$log) || true; \
	  seen=$$(sed -n 's/^BIST_STATUS \([01]*\) .*/\1/p' $$log); \
	  if grep -q '^BIST FAULT PASS' $$log && [ "$$seen" = "$$expected" ]; then \
	    echo "$$name: BIST_STATUS $$seen as expected"; \
	  else \
	    echo "$$name: BIST_STATUS '$$seen', expected $$expected, see $$log"; status=1; \
	  fi; \
	done < $(BIST_FAULTS); \
	[ $$runs -gt 0 ] || { echo "no run in $(BIST_FAULTS)"; status=1; }; \
	exit $$status

bist-faults-bad:
	! $(MAKE) --no-print-directory bist-faults BIST_FAULTS=tests/cases/bist_faults_masked.txt BIST_SIM=$(BIST_SIM)/masked
	@echo "bist-faults fails on tests/cases/bist_faults_masked.txt as it must"

# On the final netlists, through the top testbench's bist run. With a fault
# the bench must report exactly the status of the list, and the clean run is
# netlist-bist itself.
netlist-bist-faults: netlist-bist
	mkdir -p $(BIST_SIM)/netlist
	status=0; runs=0; \
	while read -r name expected plusargs; do \
	  case "$$name" in ''|'#'*|clean) continue ;; esac; \
	  runs=$$((runs + 1)); \
	  log=$(BIST_SIM)/netlist/$$name.log; \
	  $(call netlist_simulate,$(BRANCH_NETLIST) $(TOP_NETLIST) $(NETLIST_BENCH),$(FOUR_STATE),+test=bist $$plusargs +period_ns=7.27,$$log) || true; \
	  seen=$$(sed -n 's/.*BIST reports a failure: status \([01]*\).*/\1/p' $$log | head -1); \
	  ports=$$(sed -n 's/^netlist: BIST fault seen at the fail outputs \([01]*\).*/\1/p' $$log); \
	  if [ "$$seen" = "$$expected" ] && [ -n "$$ports" ]; then \
	    echo "$$name: BIST_STATUS $$seen as expected, partition bist_fail $$ports"; \
	  else \
	    echo "$$name: BIST_STATUS '$$seen', expected $$expected, partition bist_fail '$$ports', see $$log"; status=1; \
	  fi; \
	done < $(BIST_FAULTS); \
	[ $$runs -gt 0 ] || { echo "no run in $(BIST_FAULTS)"; status=1; }; \
	exit $$status
