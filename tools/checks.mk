# Tool command lines of the project's own layout checks, included by
# scripts/checks.mk

CHECK_THREADS ?= 2

# One laypnr session on a Tcl script of OpenROAD commands,
# with its settings passed in the environment
# $(call timer_session,SCRIPT,LOG,SETTINGS)
define timer_session
	$(3) $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) $(1) > $(2) 2>&1
endef
