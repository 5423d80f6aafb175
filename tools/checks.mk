# OWN CHECKS
POPPY ?= poppy

# $(call run_pnr_check,SCRIPT,LOG,ENVIRONMENT)
define run_pnr_check
cd $(CURDIR) && env $(3) FLOW_THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) \
  timeout $(CHECK_TIMEOUT) $(PNR) -exit $(1) > $(2) 2>&1
endef

# $(call run_xcheck,FILES,LOG)
define run_xcheck
timeout $(CHECK_TIMEOUT) $(POPPY) sim --top xcheck_tb --seed 1 --threads $(CHECK_THREADS) $(1) > $(2) 2>&1
endef
