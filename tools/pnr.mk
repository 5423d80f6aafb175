# Place and route runs on laypnr, which reads the OpenROAD Tcl of flow/.
PNR := laypnr
PNR_THREADS := 8
PNR_HOOKS := tools/pnr_hooks.tcl

# $(call run_pnr,LEVEL,SCRIPT,LOG,ENVIRONMENT)
define run_pnr
cd $(CURDIR) && env $(4) LEVEL=$(1) BUILD_DIR=build/$(1) FLOW_THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) PNR_HOOKS=$(PNR_HOOKS) \
  $(PNR) -exit $(2) > build/$(1)/$(3).log 2>&1 || { tail -20 build/$(1)/$(3).log; exit 1; }
endef
