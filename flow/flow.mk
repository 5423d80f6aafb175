include tools/pnr.mk

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
FLOW_COMMON := flow/setup.tcl flow/flow.mk tools/pnr.mk

.PHONY: place-link place-top check-link check-top image-link image-top abstract-link check-tests FORCE \
  route-link views-link signoff-link route-top views-top signoff-top check-test-merge-gds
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

build/$(1)/scan_swap.inputs.sha: build/$(1)/2_1_floorplan.odb flow/scan_swap.tcl flow/$(1).cfg.tcl flow/setup.tcl FORCE
	$$(stamp)
build/$(1)/2_2_scan_swap.odb: build/$(1)/scan_swap.inputs.sha
	$$(call run_pnr,$(1),flow/scan_swap.tcl,2_2_scan_swap,NETLIST=$(2) SDC_FILES="$(3)")

build/$(1)/pdn.inputs.sha: build/$(1)/2_2_scan_swap.odb flow/pdn.tcl flow/$(1).cfg.tcl flow/setup.tcl FORCE
	$$(stamp)
build/$(1)/2_3_pdn.odb: build/$(1)/pdn.inputs.sha
	$$(call run_pnr,$(1),flow/pdn.tcl,2_3_pdn,NETLIST=$(2) SDC_FILES="$(3)")

build/$(1)/place.inputs.sha: build/$(1)/2_3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl $(3) \
  flow/$(1).cfg.tcl flow/setup.tcl FORCE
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

# The top takes the partition by the views of the routed partition, and is
# rebuilt from its floorplan when they change.
LINK_VIEWS := build/afq_link/views
LINK_TOP_VIEWS := $(addprefix $(LINK_VIEWS)/,afq_link.lef afq_link_ss.lib afq_link_tt.lib afq_link_ff.lib)

$(eval $(call level_rules,afq_link,$(LINK_NETLIST),$(LINK_SDC),))
$(eval $(call level_rules,afq_top,$(TOP_NETLIST),$(TOP_SDC),$(LINK_TOP_VIEWS),--lef $(LINK_VIEWS)/afq_link.lef))

# The partition's abstract, written from the placement as an early estimate
$(LINK_ABSTRACT) &: build/afq_link/3_place.odb flow/abstract.tcl flow/setup.tcl
	$(call run_pnr,afq_link,flow/abstract.tcl,abstract,NETLIST=$(LINK_NETLIST) SDC_FILES="$(LINK_SDC)")

# The top is synthesized against the partition's timing view
build/afq_top/synth.inputs.sha: $(SYNTH_TOP_LIBS)

place-link: build/afq_link/3_place.odb build/afq_link/3_place.v build/afq_link/3_place.png build/afq_link/check_floorplan.ok
place-top: build/afq_top/3_place.odb build/afq_top/3_place.png build/afq_top/check_floorplan.ok
abstract-link: $(LINK_ABSTRACT)

# CLOCK TREE, ROUTING AND FINISH
# Each stage reads the checkpoint of the one before. The constraints are read
# again after the tree, so their content is an input of every stage.
# $(call route_rules,LEVEL,STAGE_INPUTS,ENVIRONMENT)
define route_rules
build/$(1)/cts.inputs.sha: build/$(1)/3_place.odb flow/cts.tcl $(2) FORCE
	$$(stamp)
build/$(1)/4_cts.odb: build/$(1)/cts.inputs.sha
	$$(call run_pnr,$(1),flow/cts.tcl,4_cts,$(3))

build/$(1)/route.inputs.sha: build/$(1)/4_cts.odb flow/route.tcl $(2) FORCE
	$$(stamp)
build/$(1)/5_route.odb: build/$(1)/route.inputs.sha
	$$(call run_pnr,$(1),flow/route.tcl,5_route,$(3))

build/$(1)/finish.inputs.sha: build/$(1)/5_route.odb flow/finish.tcl $(2) FORCE
	$$(stamp)
build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef &: \
  build/$(1)/finish.inputs.sha
	$$(call run_pnr,$(1),flow/finish.tcl,6_final,$(3))

build/$(1)/6_final.png: build/$(1)/6_final.def flow/route_image.tcl
	cd $(CURDIR) && LEVEL=$(1) BUILD_DIR=build/$(1) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/route_image.tcl > build/$(1)/6_final_image.log 2>&1
endef

LINK_CONSTRAINTS := constraints/afq_link_func.sdc constraints/afq_link_ports.sdc constraints/afq_margins.sdc \
  constraints/afq_port_drivers.sdc
LINK_STAGE_COMMON := flow/setup.tcl flow/stages.tcl flow/checks.tcl flow/afq_link.cfg.tcl tools/pnr.mk $(PNR_HOOKS) \
  $(LINK_CONSTRAINTS)
LINK_PNR_ENV := NETLIST=$(LINK_NETLIST) SDC_FILES="$(LINK_SDC)"
TOP_CONSTRAINTS := constraints/afq_top_func.sdc constraints/afq_top_ports.sdc constraints/afq_margins.sdc \
  constraints/afq_port_drivers.sdc
TOP_STAGE_COMMON := flow/setup.tcl flow/stages.tcl flow/checks.tcl flow/afq_top.cfg.tcl tools/pnr.mk $(PNR_HOOKS) \
  $(TOP_CONSTRAINTS) $(LINK_TOP_VIEWS)
TOP_PNR_ENV := NETLIST=$(TOP_NETLIST) SDC_FILES="$(TOP_SDC)"
PLATFORM_ASAP7 := $(FLOW_HOME)/platforms/asap7

$(eval $(call route_rules,afq_link,$(LINK_STAGE_COMMON),$(LINK_PNR_ENV)))
$(eval $(call route_rules,afq_top,$(TOP_STAGE_COMMON),$(TOP_PNR_ENV)))

# GDS
# The GDS is streamed by KLayout from the DEF, with the kit's cells as instances.
# The memories have no layout and stay empty cells. At the top the partitions
# come from the partition's own GDS.
LINK_GDS_LEFS := $(PLATFORM_ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_ASAP7)/lef/fakeram_256x64.lef
LINK_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_GDS_LEFS := $(LINK_GDS_LEFS) $(LINK_VIEWS)/afq_link.lef
TOP_GDS_CELLS := build/afq_link/6_final.gds $(LINK_GDS_CELLS)

# $(call gds_rules,LEVEL,LEFS,GDS)
define gds_rules
build/$(1)/gds.inputs.sha: build/$(1)/6_final.def scripts/merge_gds.py $(filter build/%,$(2) $(3)) FORCE
	$$(stamp)
build/$(1)/6_final.gds: build/$(1)/gds.inputs.sha
	$(PYTHON) scripts/merge_gds.py --def build/$(1)/6_final.def --tech $(PLATFORM_ASAP7)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(2)) $(addprefix --gds ,$(3)) --black-box 'fakeram_.*' \
	  -o $$@.new > build/$(1)/6_final_gds.log 2>&1 || { tail -5 build/$(1)/6_final_gds.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call gds_rules,afq_link,$(LINK_GDS_LEFS),$(LINK_GDS_CELLS)))
$(eval $(call gds_rules,afq_top,$(TOP_GDS_LEFS),$(TOP_GDS_CELLS)))

# HAND-OFF VIEWS
# One session for each corner, from constraints without the port drivers. The
# slow session also writes the abstract and copies the parasitics, which are
# the same at every corner.
# $(call views_rules,LEVEL,STAGE_INPUTS,ENVIRONMENT)
define views_rules
build/$(1)/views.inputs.sha: build/$(1)/6_final.odb build/$(1)/6_final.spef flow/views.tcl $(2) FORCE
	$$(stamp)
build/$(1)/views/$(1)_ss.lib build/$(1)/views/$(1).lef build/$(1)/views/$(1).spef &: build/$(1)/views.inputs.sha
	$$(call run_pnr,$(1),flow/views.tcl,views_ss,$(3) CORNER=ss WRITE_LEF=1)
build/$(1)/views/$(1)_%.lib: build/$(1)/views.inputs.sha
	$$(call run_pnr,$(1),flow/views.tcl,views_$$*,$(3) CORNER=$$*)
endef

$(eval $(call views_rules,afq_link,$(LINK_STAGE_COMMON),$(LINK_PNR_ENV)))
$(eval $(call views_rules,afq_top,$(TOP_STAGE_COMMON),$(TOP_PNR_ENV)))
TOP_VIEWS := $(addprefix build/afq_top/views/,afq_top.lef afq_top.spef afq_top_ss.lib afq_top_tt.lib afq_top_ff.lib)

# SKEW BETWEEN THE CLOCK PORTS
# The least setup or hold slack between the two domains at each corner of the routed top.
.PHONY: crossing-slack
crossing-slack: build/afq_top/6_final.odb build/afq_top/6_final.spef
	@rm -f build/afq_top/crossing_slack.txt
	@for corner in ss tt ff; do \
	  $(call run_pnr,afq_top,flow/crossing_slack.tcl,crossing_$$corner,$(TOP_PNR_ENV) CORNER=$$corner); \
	  grep "^crossing " build/afq_top/crossing_$$corner.log >> build/afq_top/crossing_slack.txt; \
	done
	@[ $$(grep -c "^crossing " build/afq_top/crossing_slack.txt) -eq 12 ] || { echo "crossing-slack: 12 figures expected"; exit 1; }
	@cat build/afq_top/crossing_slack.txt

route-link: build/afq_link/6_final.gds build/afq_link/6_final.v build/afq_link/6_final.png
views-link: $(addprefix $(LINK_VIEWS)/,afq_link.lef afq_link.spef afq_link_ss.lib afq_link_tt.lib afq_link_ff.lib)
route-top: build/afq_top/6_final.gds build/afq_top/6_final.v build/afq_top/6_final.png
views-top: $(TOP_VIEWS)

# SIGN-OFF
# Only one whole sign-off may run on the machine at a time, so this waits for
# any other whole run to end. The pattern keeps the waiting shell from finding
# itself.
SIGNOFF_CORES ?= 8

define wait_for_signoff
@while pgrep -af "signoff ru[n]" | grep -v -e "--only" -e "--early" | grep -q .; do \
  echo "waiting for another whole sign-off to end"; sleep 60; done
endef

# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run; --release applies the release bars
SIGNOFF_ARGS ?=

signoff-link: route-link
	$(wait_for_signoff)
	$(SIGNOFF) run signoff/afq_link.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# The top reads the partition's views and GDS, which route-top has brought up to date.
signoff-top: route-top $(LINK_TOP_VIEWS)
	$(wait_for_signoff)
	$(SIGNOFF) run signoff/afq_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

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

check-test-floorplan-top: $(LINK_VIEWS)/afq_link.lef FORCE
	@mkdir -p $(CHECK_TEST_DIR)
	@$(PYTHON) scripts/check_floorplan.py --level afq_top --settings flow/afq_top.cfg.tcl \
	  --floorplan tests/cases/check_floorplan/bad_top.def --placed tests/cases/check_floorplan/bad_top.def \
	  --limits signoff/afq_top.limits.toml --lef $(LINK_VIEWS)/afq_link.lef > $(CHECK_TEST_DIR)/floorplan_top.log 2>&1; status=$$?; \
	  $(call expect_failure,floorplan check afq_top,$(CHECK_TEST_DIR)/floorplan_top.log,FAIL die .* is not 2:1)

# The placed DEF holds cells of all three thresholds; with one library's layouts
# the merge must refuse it.
CHECK_TESTS += check-test-merge-gds
check-test-merge-gds: build/afq_link/3_place.def FORCE
	@mkdir -p $(CHECK_TEST_DIR)
	@$(PYTHON) scripts/merge_gds.py --def build/afq_link/3_place.def --tech $(PLATFORM_ASAP7)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LINK_GDS_LEFS)) --gds $(firstword $(LINK_GDS_CELLS)) --black-box 'fakeram_.*' \
	  -o $(CHECK_TEST_DIR)/merge_gds.gds > $(CHECK_TEST_DIR)/merge_gds.log 2>&1; status=$$?; \
	  $(call expect_failure,GDS merge,$(CHECK_TEST_DIR)/merge_gds.log,no layout for)

check-test-withdrawn: FORCE
	@mkdir -p $(CHECK_TEST_DIR)
	@$(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn_instance.v > $(CHECK_TEST_DIR)/withdrawn.log 2>&1; status=$$?; \
	  $(call expect_failure,withdrawn SRAM check,$(CHECK_TEST_DIR)/withdrawn.log,FAIL: 1 instances of fakeram_256x128)
