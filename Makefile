DESIGNS ?= designs
STAMP = scripts/stamp.py
, := ,

.DELETE_ON_ERROR:
.PRECIOUS: build/%/synth.inputs.sha
.PHONY: synth-link synth-top eq-link eq-top eq-link-final eq-top-final ci model bench bench-four-state sram-list signoff handoff handoff-check FORCE

synth-link: build/afq_link/1_synth.v
synth-top: build/afq_top/1_synth.v
eq-link: build/afq_link/eq/pass
eq-top: build/afq_top/eq/pass

FORCE:

# The placed netlists are the ones proved in CI, which routes no top. The whole sign-off proves the
# routed netlists, which are the ones handed off. The routed partition's slow view stands in for
# the partition when the top is synthesized.
LINK_LAST_NETLIST = build/afq_link/3_place.v
TOP_LAST_NETLIST = build/afq_top/3_place.v
eq-link-final:
	@$(MAKE) --no-print-directory eq-link LINK_LAST_NETLIST=build/afq_link/6_final.v
eq-top-final:
	@$(MAKE) --no-print-directory eq-top TOP_LAST_NETLIST=build/afq_top/6_final.v
SYNTH_TOP_LIBS ?= build/afq_link/views/afq_link_ss.lib

# PROTOCOL MODELS, BENCH AND MEMORIES
# The Murphi models run outside CI (Debian package rumur).
model:
	sh model/run_models.sh

bench:
	sh tests/run_bench.sh

sram-list:
	$(PYTHON) scripts/sram_list.py --csv build/sram/sram_list.csv --rst doc/generated/sram_list.rst

include tools/tools.mk
-include flow/flow.mk
include flow/checks.mk

# CONTINUOUS INTEGRATION
# The steps run in order and the first failure ends the run. The top is synthesized against
# the routed partition's views, which CI builds, and its constraints are judged early on its
# synthesized netlist; the top's layout is built outside CI.
SIGNOFF ?= signoff
CI_NETLISTS = build/afq_link/1_synth.v build/afq_link/3_place.v build/afq_top/1_synth.v

define ci_step
step "$(1)" $(2);
endef

ci:
	@passed=0; failed=0; \
	step() { \
	  name=$$1; shift; start=$$(date +%s); echo "== $$name"; \
	  if "$$@"; then \
	    passed=$$((passed + 1)); echo "== $$name: passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "== $$name: FAILED after $$(( $$(date +%s) - start )) s"; \
	    echo "$$passed passed, $$failed failed"; exit 1; \
	  fi; \
	}; \
	$(call ci_step,lock,$(SIGNOFF) lock) \
	$(call ci_step,afq_link design bench mutants coverage,$(SIGNOFF) run signoff/afq_link.toml --only lock$(,)design$(,)bench$(,)mutants$(,)coverage --out build/signoff/ci_link) \
	$(call ci_step,afq_top design bench mutants coverage,$(SIGNOFF) run signoff/afq_top.toml --only lock$(,)design$(,)bench$(,)mutants$(,)coverage --out build/signoff/ci_top) \
	$(call ci_step,afq_link placement,$(MAKE) --no-print-directory place-link) \
	$(call ci_step,afq_link equivalence,$(MAKE) --no-print-directory eq-link) \
	$(call ci_step,afq_link early sign-off,$(SIGNOFF) run signoff/afq_link.toml --early build/afq_link/3_place.def) \
	$(call ci_step,afq_top synthesis on the routed partition views,$(MAKE) --no-print-directory views-link synth-top) \
	$(call ci_step,afq_top early sign-off,$(SIGNOFF) run signoff/afq_top.toml --early build/afq_top/1_synth.v) \
	$(call ci_step,afq_link floorplan check,$(PYTHON) scripts/check_floorplan.py --level afq_link \
	  --floorplan build/afq_link/2_2_scan_swap.def --placed build/afq_link/3_place.def \
	  --settings flow/afq_link.cfg.tcl --limits signoff/afq_link.limits.toml) \
	$(call ci_step,withdrawn SRAM check,$(PYTHON) scripts/check_withdrawn.py $(CI_NETLISTS)) \
	$(foreach test,$(CHECK_TESTS),$(call ci_step,$(test),$(MAKE) --no-print-directory $(test))) \
	echo "$$passed passed, $$failed failed"

# SIGN-OFF OF EVERY LEVEL
# Rebuilds both levels from the RTL to GDS, runs the sign-off command on each, then the project's
# own checks. Every step runs; the summary counts the failures, which are the next work.
signoff:
	@passed=0; failed=0; \
	for step in "route-link views-link" signoff-link "route-top views-top" signoff-top eq-link-final eq-top-final scan-sim-link \
	    scan-sim-top xcheck flat-timing target-checks; do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step: FAILED"; fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# HAND-OFF VIEWS
# Both levels' views for chip integration: GDS, LEF, Liberty per corner, netlist, SPEF and
# constraints of each mode.
HANDOFF := build/handoff
handoff: route-link views-link route-top views-top
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/afq_link $(HANDOFF)/afq_top
	cp build/afq_link/6_final.gds $(HANDOFF)/afq_link/afq_link.gds
	cp build/afq_link/6_final.v $(HANDOFF)/afq_link/afq_link.v
	cp build/afq_link/views/afq_link.lef build/afq_link/views/afq_link.spef build/afq_link/views/afq_link_*.lib \
	  $(HANDOFF)/afq_link/
	$(PYTHON) scripts/flatten_sdc.py --standalone constraints/afq_link_func.sdc > $(HANDOFF)/afq_link/afq_link_func.sdc
	$(PYTHON) scripts/flatten_sdc.py --standalone constraints/afq_link_shift.sdc > $(HANDOFF)/afq_link/afq_link_shift.sdc
	cp build/afq_top/6_final.gds $(HANDOFF)/afq_top/afq_top.gds
	cp build/afq_top/6_final.v $(HANDOFF)/afq_top/afq_top.v
	cp build/afq_top/views/afq_top.lef build/afq_top/views/afq_top.spef build/afq_top/views/afq_top_*.lib \
	  $(HANDOFF)/afq_top/
	$(PYTHON) scripts/flatten_sdc.py --standalone constraints/afq_top_func.sdc > $(HANDOFF)/afq_top/afq_top_func.sdc
	$(PYTHON) scripts/flatten_sdc.py --standalone constraints/afq_top_shift.sdc > $(HANDOFF)/afq_top/afq_top_shift.sdc
	@ls -R $(HANDOFF)

# The top's constraints of both modes, read in a plain timing session with only the hand-off folder
# and the kit. Outside CI, because it needs the routed top.
handoff-check: handoff
	@mkdir -p $(CHECKS_DIR)
	@$(call handoff_sta,$(HANDOFF)) > $(CHECKS_DIR)/handoff_check.log 2>&1; status=$$?; \
	  grep "^handoff check" $(CHECKS_DIR)/handoff_check.log || tail -5 $(CHECKS_DIR)/handoff_check.log; exit $$status
