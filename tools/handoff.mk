# Tool command lines of the hand-off views, included by scripts/handoff.mk

HANDOFF_THREADS ?= 2

# One laypnr session on a Tcl script of OpenROAD commands, with its
# settings passed in the environment
# $(call handoff_session,SCRIPT,LOG,SETTINGS)
define handoff_session
	$(3) $(LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS) $(1) > $(2) 2>&1
endef
