include tools/pnr.mk

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
FLOW_COMMON := flow/setup.tcl flow/flow.mk tools/pnr.mk

.PHONY: place-link place-top check-link check-top image-link image-top abstract-link check-tests FORCE
FORCE:

# Stamps are rewritten only when the hash of their inputs changes, so a stage
# reruns on new content and not on new dates.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call level_rules,LEVEL,NETLIST,SDC_FILES,EXTRA_INPUTS,CHECK_OPTIONS)
define level_rules
build/$(1)/floorplan.inputs.sha: $(2) flow/floorplan.tcl flow/$(1).cfg.tcl $(FLOW_COMMON) $(4) FORCE
	$$(stamp)
build/$(1)/2_1_floorplan.odb: build/$(1)/floorplan.inputs.sha
	$$(call run_pnr,$(1),flow/floorplan.tcl,2_1_floorplan,NETLIST=$(2) SDC_FILES="$(3)")

build/$(1)/scan_swap.inputs.sha: build/$(1)/2_1_floorplan.odb flow/scan_swap.tcl FORCE
	$$(stamp)
build/$(1)/2_2_scan_swap.odb: build/$(1)/scan_swap.inputs.sha
	$$(call run_pnr,$(1),flow/scan_swap.tcl,2_2_scan_swap,NETLIST=$(2) SDC_FILES="$(3)")

build/$(1)/pdn.inputs.sha: build/$(1)/2_2_scan_swap.odb flow/pdn.tcl FORCE
	$$(stamp)
build/$(1)/2_3_pdn.odb: build/$(1)/pdn.inputs.sha
	$$(call run_pnr,$(1),flow/pdn.tcl,2_3_pdn,NETLIST=$(2) SDC_FILES="$(3)")

build/$(1)/place.inputs.sha: build/$(1)/2_3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl $(3) FORCE
	$$(stamp)
build/$(1)/3_place.odb build/$(1)/3_place.def build/$(1)/3_place.v &: build/$(1)/place.inputs.sha
	$$(call run_pnr,$(1),flow/place.tcl,3_place,NETLIST=$(2) SDC_FILES="$(3)")

build/$(1)/3_place.png: build/$(1)/3_place.odb flow/image.tcl
	cd $(CURDIR) && LEVEL=$(1) BUILD_DIR=build/$(1) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl > build/$(1)/3_place_image.log 2>&1

build/$(1)/check_floorplan.ok: build/$(1)/3_place.def scripts/check_floorplan.py flow/$(1).cfg.tcl
	$(PYTHON) scripts/check_floorplan.py --level $(1) --floorplan build/$(1)/2_2_scan_swap.def \
	  --placed build/$(1)/3_place.def --settings flow/$(1).cfg.tcl --limits signoff/$(1).limits.toml $(5)
	touch $$@
endef

LINK_NETLIST ?= build/afq_link/1_synth.v
LINK_SDC ?= constraints/afq_link_func.sdc
TOP_NETLIST ?= build/afq_top/1_synth.v
TOP_SDC ?= constraints/afq_top_func.sdc
LINK_ABSTRACT := build/afq_link/afq_link.lef build/afq_link/afq_link_slow.lib

$(eval $(call level_rules,afq_link,$(LINK_NETLIST),$(LINK_SDC),))
$(eval $(call level_rules,afq_top,$(TOP_NETLIST),$(TOP_SDC),$(LINK_ABSTRACT),--lef build/afq_link/afq_link.lef))

# The partition's abstract, written from the placement as an estimate for the top
$(LINK_ABSTRACT) &: build/afq_link/3_place.odb flow/abstract.tcl flow/setup.tcl
	$(call run_pnr,afq_link,flow/abstract.tcl,abstract,NETLIST=$(LINK_NETLIST) SDC_FILES="$(LINK_SDC)")

# The top is synthesized against the partition's timing view
build/afq_top/synth.inputs.sha: $(LINK_ABSTRACT)

place-link: build/afq_link/3_place.odb build/afq_link/3_place.v build/afq_link/3_place.png build/afq_link/check_floorplan.ok
place-top: build/afq_top/3_place.odb build/afq_top/3_place.png build/afq_top/check_floorplan.ok
abstract-link: $(LINK_ABSTRACT)

# CHECK TESTS
# Every own check must fail on its bad input in tests/cases, with the fault it is there for.
CHECK_TEST_DIR := build/afq_link/check_tests
STAGE_CASES := tests/cases/stage_checks
stage_env.unconstrained := SDC_FILES=$(STAGE_CASES)/unconstrained.sdc
stage_fault.unconstrained := CHECK FAIL timing:
stage_env.unmatched := SDC_FILES=$(STAGE_CASES)/unmatched.sdc
stage_fault.unmatched := CHECK FAIL constraints:
stage_env.macro_overlap := CHECK_EDIT=$(STAGE_CASES)/macro_overlap.tcl
stage_fault.macro_overlap := CHECK FAIL macro .* overlaps
stage_env.supply_open := CHECK_EDIT=$(STAGE_CASES)/supply_open.tcl
stage_fault.supply_open := CHECK FAIL supply:
STAGE_CHECK_TESTS := $(addprefix check-test-stage-,unconstrained unmatched macro_overlap supply_open)
CHECK_TESTS := $(STAGE_CHECK_TESTS) check-test-floorplan-link check-test-floorplan-top check-test-withdrawn

# $(call expect_failure,NAME,LOG,FAULT), after a command whose exit status is in $$status
define expect_failure
if [ $$status -eq 0 ]; then echo "$(1): passed its bad input"; exit 1; fi; \
if ! grep -q "$(3)" $(2); then echo "$(1): failed without '$(3)'"; tail -5 $(2); exit 1; fi; \
echo "$(1): fails on its bad input ($$(grep -m1 "$(3)" $(2)))"
endef

check-tests: $(CHECK_TESTS)

check-test-stage-%: build/afq_link/3_place.odb FORCE
	@mkdir -p $(CHECK_TEST_DIR)
	@cd $(CURDIR) && env $(stage_env.$*) LEVEL=afq_link BUILD_DIR=$(CHECK_TEST_DIR) FLOW_THREADS=$(PNR_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) CHECK_DB=build/afq_link/3_place.odb CHECK_NAME=$* \
	  $(PNR) -exit flow/check.tcl > $(CHECK_TEST_DIR)/$*.log 2>&1; status=$$?; \
	  $(call expect_failure,stage check $*,$(CHECK_TEST_DIR)/$*.log,$(stage_fault.$*))

check-test-floorplan-link: FORCE
	@mkdir -p $(CHECK_TEST_DIR)
	@$(PYTHON) scripts/check_floorplan.py --level afq_link --settings flow/afq_link.cfg.tcl \
	  --floorplan tests/cases/check_floorplan/bad_partition.def --placed tests/cases/check_floorplan/bad_partition.def \
	  --limits signoff/afq_link.limits.toml > $(CHECK_TEST_DIR)/floorplan_link.log 2>&1; status=$$?; \
	  $(call expect_failure,floorplan check afq_link,$(CHECK_TEST_DIR)/floorplan_link.log,FAIL chain scan_in\[0\] -> scan_out\[0\] is missing)

check-test-floorplan-top: build/afq_link/afq_link.lef FORCE
	@mkdir -p $(CHECK_TEST_DIR)
	@$(PYTHON) scripts/check_floorplan.py --level afq_top --settings flow/afq_top.cfg.tcl \
	  --floorplan tests/cases/check_floorplan/bad_top.def --placed tests/cases/check_floorplan/bad_top.def \
	  --limits signoff/afq_top.limits.toml --lef build/afq_link/afq_link.lef > $(CHECK_TEST_DIR)/floorplan_top.log 2>&1; status=$$?; \
	  $(call expect_failure,floorplan check afq_top,$(CHECK_TEST_DIR)/floorplan_top.log,FAIL die .* is not 2:1)

check-test-withdrawn: FORCE
	@mkdir -p $(CHECK_TEST_DIR)
	@$(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn_instance.v > $(CHECK_TEST_DIR)/withdrawn.log 2>&1; status=$$?; \
	  $(call expect_failure,withdrawn SRAM check,$(CHECK_TEST_DIR)/withdrawn.log,FAIL: 1 instances of fakeram_256x128)
