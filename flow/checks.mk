include tools/checks.mk

.PHONY: scan-sim-link scan-sim-top xcheck flat-timing target-checks check-tests-own \
  check-test-scan-sim check-test-xcheck check-test-flat-timing check-test-targets check-test-handoff

# The checks read what the layout stages left in build/ and never rebuild it. Each level's
# latest netlist and DEF are taken: routed where they exist, else placed.
CHECKS_DIR := build/checks
CHECK_THREADS := 4
CHECK_TIMEOUT := 3600
latest = $(or $(lastword $(wildcard $(foreach stage,3_place 6_final,build/$(1)/$(stage).$(2)))),\
  build/$(1)/3_place.$(2))
CHECK_LINK_NETLIST ?= $(call latest,afq_link,v)
CHECK_TOP_NETLIST ?= $(call latest,afq_top,v)
CHECK_LINK_DEF ?= $(call latest,afq_link,def)
CHECK_TOP_DEF ?= $(call latest,afq_top,def)
CHECK_LINK_LEF ?= build/afq_link/views/afq_link.lef

# $(call check_log,NAME,COMMAND): runs COMMAND into build/checks/NAME.log, shows the log, keeps the status
define check_log
mkdir -p $(CHECKS_DIR); $(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; cat $(CHECKS_DIR)/$(1).log; exit $$status
endef

# SCAN SHIFT SIMULATION
# Cells are modelled from the slow Liberty, and the SRAM by the testbench's model. The Liberty
# leaves out the clock gates, which the script models itself.
CHECK_CELL_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
CHECK_MODELS = $(CHECKS_DIR)/cells.v tb/models/fakeram_256x64.sv
SCAN_SIM = $(PYTHON) scripts/scan_sim.py $(addprefix --model ,$(CHECK_MODELS)) --threads $(CHECK_THREADS) \
  --timeout $(CHECK_TIMEOUT)

$(CHECKS_DIR)/cells.v: flow/checks.mk
	@mkdir -p $(@D)
	@test $(words $(CHECK_CELL_LIBS)) -eq 15 || { echo "found $(words $(CHECK_CELL_LIBS)) of 15 cell libraries"; exit 1; }
	@yosys -q -p "read_liberty -ignore_miss_func $(CHECK_CELL_LIBS); write_verilog -noattr $@.new" \
	  > $(CHECKS_DIR)/cells.log 2>&1 || { tail -5 $(CHECKS_DIR)/cells.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

# The partitions' own netlists stand inside the top, so its run shifts all 20 chains end to end.
scan-sim-link: $(CHECKS_DIR)/cells.v FORCE
	@$(call check_log,scan_sim_link,$(SCAN_SIM) --top afq_link --netlist $(CHECK_LINK_NETLIST) \
	  --clock core_clk --build $(CHECKS_DIR)/scan_link)

scan-sim-top: $(CHECKS_DIR)/cells.v FORCE
	@$(call check_log,scan_sim_top,$(SCAN_SIM) --top afq_top --netlist $(CHECK_TOP_NETLIST) \
	  --netlist $(CHECK_LINK_NETLIST) --clock core_clk --clock cfg_clk --build $(CHECKS_DIR)/scan_top)

# FOUR-STATE CHECK AFTER RESET
XCHECK_BENCH = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv scripts/xcheck_tb.sv
XCHECK_RTL = $(shell $(PYTHON) scripts/design_files.py afq_top --designs $(DESIGNS))

# $(call xcheck_run,FILES,LOG)
define xcheck_run
mkdir -p $(CHECKS_DIR); $(call run_xcheck,$(1),$(2)); status=$$?; grep -v "^ *Time:" $(2) | grep "XCHECK"; \
if [ $$status -ne 0 ] || ! grep -q "^XCHECK PASS" $(2); then echo "xcheck: FAIL (exit $$status, log $(2))"; false; \
else echo "xcheck: PASS"; fi
endef

xcheck: FORCE
	@$(call xcheck_run,$(XCHECK_RTL) $(XCHECK_BENCH),$(CHECKS_DIR)/xcheck.log)

# FLAT TIMING
# Each corner and mode runs in a session of its own. A routed netlist is timed with its level's
# extracted SPEF, and a placed one with the placement estimate of the database beside it
# ("estimated"). A SPEF may be named with {corner} standing for slow or fast, and "none" leaves
# the wires ideal. Clocks are propagated once the top's netlist is past placement.
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_RUNS := slow_func slow_shift fast_func fast_shift
flat_default_spef = $(if $(filter %/6_final.v,$(2)),build/$(1)/6_final.spef,estimated)
FLAT_LINK_SPEF ?= $(call flat_default_spef,afq_link,$(CHECK_LINK_NETLIST))
FLAT_TOP_SPEF ?= $(call flat_default_spef,afq_top,$(CHECK_TOP_NETLIST))
FLAT_CLOCK_TREE ?= $(if $(filter %/3_place.v,$(CHECK_TOP_NETLIST)),0,1)
flat_spef = $(if $(filter estimated,$(2)),$(FLAT_DIR)/$(1)_estimated.spef,$(2))

# $(call flat_estimate,LEVEL,NETLIST,SPEF)
define flat_estimate
$(if $(filter estimated,$(3)),\
  $(call run_pnr_check,flow/estimate_spef.tcl,$(FLAT_DIR)/$(1)_estimate.log,LEVEL=$(1) BUILD_DIR=build/$(1) \
    CHECK_DB=$(basename $(2)).odb SPEF_FILE=$(FLAT_DIR)/$(1)_estimated.spef) \
  || { echo "flat timing: FAIL as $(1) has no estimate"; tail -3 $(FLAT_DIR)/$(1)_estimate.log; exit 1; },true)
endef

# $(call flat_runs,LINK_SPEF,TOP_SPEF)
define flat_runs
failed=""; for run in $(FLAT_RUNS); do \
  corner=$${run%_*}; mode=$${run#*_}; \
  $(call run_pnr_check,flow/flat_timing.tcl,$(FLAT_DIR)/$$run.log,LEVEL=afq_top BUILD_DIR=build/afq_top \
    CORNER=$$corner MODE=$$mode REPORT_DIR=$(FLAT_DIR) CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE) \
    LINK_NETLIST=$(CHECK_LINK_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
    LINK_SPEF=$$(echo "$(1)" | sed "s/{corner}/$$corner/") TOP_SPEF=$$(echo "$(2)" | sed "s/{corner}/$$corner/")); \
  if ! grep -E "^flat timing $$corner $$mode: .*: PASS$$" $(FLAT_DIR)/$$run.log; then \
    failed="$$failed $$run"; grep -E "^flat timing|^Error" $(FLAT_DIR)/$$run.log || tail -3 $(FLAT_DIR)/$$run.log; \
  fi; \
done; \
if [ -n "$$failed" ]; then echo "flat timing: FAIL in$$failed"; false; else echo "flat timing: PASS"; fi
endef

flat-timing: FORCE
	@mkdir -p $(FLAT_DIR)
	@$(call flat_estimate,afq_link,$(CHECK_LINK_NETLIST),$(FLAT_LINK_SPEF))
	@$(call flat_estimate,afq_top,$(CHECK_TOP_NETLIST),$(FLAT_TOP_SPEF))
	@$(call flat_runs,$(call flat_spef,afq_link,$(FLAT_LINK_SPEF)),$(call flat_spef,afq_top,$(FLAT_TOP_SPEF)))

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# The partition's clock arrivals may differ from the top's by no more than the setup uncertainty,
# because its port budgets count from its own mean arrival. Skew and insertion come from the
# slow functional run of flat-timing, which must run first.
TARGET_NETLISTS ?= $(wildcard build/afq_link/[0-9]_*.v build/afq_top/[0-9]_*.v)
CLOCK_LEVEL_OFFSET_PS ?= 27
TARGET_CHECKS = $(PYTHON) scripts/check_targets.py --link-floorplan build/afq_link/2_2_scan_swap.def \
  --link-layout $(CHECK_LINK_DEF) --top-floorplan build/afq_top/2_2_scan_swap.def --top-layout $(CHECK_TOP_DEF) \
  --link-lef $(CHECK_LINK_LEF) --slvt-pct $(SLVT_LIMIT_PCT) --level-offset-ps $(CLOCK_LEVEL_OFFSET_PS)
# Instance power of each level's whole sign-off run
SIGNOFF_POWER ?= build/signoff/afq_link/power/instances.tsv build/signoff/afq_top/power/instances.tsv

target-checks: FORCE
	@$(call check_log,targets,(status=0; \
	  $(TARGET_CHECKS) $(addprefix --netlist ,$(TARGET_NETLISTS)) $(addprefix --power ,$(SIGNOFF_POWER)) \
	    --clocks $(FLAT_DIR)/slow_func.clocks || status=1; \
	  $(PYTHON) scripts/check_withdrawn.py $(TARGET_NETLISTS) || status=1; exit $$status))

# BAD INPUTS
# Each check must fail on its bad input in tests/cases, with the fault it is there for.
OWN_TEST_DIR := $(CHECKS_DIR)/check_tests

check-tests-own: check-test-scan-sim check-test-xcheck check-test-flat-timing check-test-targets check-test-handoff

check-test-scan-sim: $(CHECKS_DIR)/cells.v FORCE
	@mkdir -p $(OWN_TEST_DIR)
	@$(SCAN_SIM) --top scan_case --netlist tests/cases/scan_sim/gated_chain.v --clock core_clk \
	  --build $(CHECKS_DIR)/scan_case > $(OWN_TEST_DIR)/scan_sim.log 2>&1; status=$$?; \
	  $(call expect_failure,scan shift simulation,$(OWN_TEST_DIR)/scan_sim.log,\
	    FAIL chain scan_in\[1\]: expected 2 cycles inverted$(,) seen no shift)

check-test-xcheck: FORCE
	@mkdir -p $(OWN_TEST_DIR)
	@($(call xcheck_run,$(filter-out rtl/afq_reset_sync.sv,$(XCHECK_RTL)) tests/cases/xcheck/afq_reset_sync.sv \
	  $(XCHECK_BENCH),$(CHECKS_DIR)/xcheck_case.log)) > $(OWN_TEST_DIR)/xcheck.log 2>&1; status=$$?; \
	  $(call expect_failure,four-state check,$(OWN_TEST_DIR)/xcheck.log,XCHECK axil_bvalid is x from core cycle)

# A SPEF of another block annotates nothing in the partitions, and one that is absent stops the run
check-test-flat-timing: FORCE
	@mkdir -p $(OWN_TEST_DIR)
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(OWN_TEST_DIR)/flat \
	  FLAT_LINK_SPEF=tests/cases/flat_timing/foreign.spef > $(OWN_TEST_DIR)/flat_timing.log 2>&1; status=$$?; \
	  $(call expect_failure,flat timing,$(OWN_TEST_DIR)/flat_timing.log,loaded drivers have no parasitics$(,) such as u_link)
	@rm -f $(CHECKS_DIR)/absent.spef
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(OWN_TEST_DIR)/flat \
	  FLAT_LINK_SPEF=$(CHECKS_DIR)/absent.spef > $(OWN_TEST_DIR)/flat_timing_missing.log 2>&1; status=$$?; \
	  $(call expect_failure,flat timing,$(OWN_TEST_DIR)/flat_timing_missing.log,missing input $(CHECKS_DIR)/absent.spef)

check-test-targets: FORCE
	@mkdir -p $(OWN_TEST_DIR)
	@$(TARGET_CHECKS) --netlist tests/cases/check_targets/slvt_heavy.v \
	  --power tests/cases/check_targets/low_sram_power.tsv \
	  --clocks tests/cases/check_targets/level_offset.clocks > $(OWN_TEST_DIR)/targets.log 2>&1; status=$$?; \
	  $(call expect_failure,target checks,$(OWN_TEST_DIR)/targets.log,FAIL SLVT share in tests/cases/check_targets/) && \
	  $(call expect_failure,target checks,$(OWN_TEST_DIR)/targets.log,FAIL core_clk clock across the levels) && \
	  $(call expect_failure,target checks,$(OWN_TEST_DIR)/targets.log,FAIL SRAM power in tests/cases/check_targets/low_sram_power.tsv)

# HAND-OFF CONSTRAINTS
# The hand-off SDC is read with only the hand-off folder and the kit. A port that the netlist lacks
# and a sourced file must each stop the read.
STA ?= sta
# $(call handoff_sta,HANDOFF_DIR,SDC_FILES), with the hand-off's own SDC files where none are named
handoff_sta = HANDOFF_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILES="$(2)" $(STA) -no_init -exit scripts/handoff_sta.tcl

check-test-handoff: FORCE
	@mkdir -p $(OWN_TEST_DIR)
	@$(call handoff_sta,$(HANDOFF),tests/cases/handoff_sdc/bad.sdc) > $(OWN_TEST_DIR)/handoff_sdc.log 2>&1; status=$$?; \
	  $(call expect_failure,hand-off SDC check,$(OWN_TEST_DIR)/handoff_sdc.log,port 'link4_rx_valid' not found) && \
	  $(call expect_failure,hand-off SDC check,$(OWN_TEST_DIR)/handoff_sdc.log,sources /opt/signoff/sdc.tcl$(,) which is not in the hand-off)
