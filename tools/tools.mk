# TOOLS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff

# SYNTHESIS
SYNTH_VTS ?= LVT RVT SLVT
SYNTH_EFFORT ?= medium
SYNTH_LATE_DERATE ?= 1.10
SYNTH_THREADS ?= 8
SLVT_LIMIT_PCT ?= 25
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The partition is a hardened block at the top. Its timing view, where one is named in
# SYNTH_TOP_LIBS, replaces the guessed times at its pins.
SYNTH_TOP_LIBS ?=
build/afq_top/synth.inputs.sha build/afq_top/1_synth.v: private SYNTH_BLACKBOXES = afq_link
build/afq_top/synth.inputs.sha build/afq_top/1_synth.v: private SYNTH_EXTRA_LIBS = $(SYNTH_TOP_LIBS)

build/%/synth.inputs.sha: FORCE
	@python3 $(STAMP) $@ $$(python3 scripts/design_files.py $* --designs $(DESIGNS)) \
	  constraints/$*_*.sdc constraints/afq_margins.sdc constraints/afq_port_drivers.sdc \
	  tools/synth.tcl scripts/flatten_sdc.py $(SYNTH_EXTRA_LIBS) \
	  --text "$$($(GATESYN) --version 2>/dev/null)" --text "$(SYNTH_VTS) $(SYNTH_EFFORT) $(SYNTH_LATE_DERATE) $(SLVT_LIMIT_PCT) $(SYNTH_BLACKBOXES)"

build/%/1_synth.v: build/%/synth.inputs.sha
	@rm -f $@
	@echo "synthesis of $*"
	@PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) SYNTH_VTS="$(SYNTH_VTS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_EXTRA_LIBS="$(SYNTH_EXTRA_LIBS)" SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(GATESYN) tools/synth.tcl $* $(@D) $$(python3 scripts/design_files.py $* --designs $(DESIGNS)) \
	  > $(@D)/synth.log 2>&1 || { grep -E "ERROR|SLVT" $(@D)/synth.log | head -20; exit 1; }
	@grep -E "FLOW-04[0-2]" $(@D)/synth.log
	@python3 scripts/flatten_sdc.py constraints/$*_func.sdc > $(@D)/1_synth.sdc
	@python3 scripts/flatten_sdc.py constraints/$*_shift.sdc > $(@D)/1_synth.shift.sdc
	@sed 's/^/  /' $(@D)/synth_cells.txt

# EQUIVALENCE
# eqcheck refuses paths through a symbolic link, so it runs in the real build folder, with its
# inputs one folder below. A stitched netlist is compared with scan_en held at 0 and without the
# scan outputs, which only the netlist drives.
EQ_WALL_S ?= 3600
EQ_THREADS ?= 8
# The partition's last netlist: the flow may name it, else the latest numbered one in its folder.
EQ_LINK_NETLIST ?= $(or $(LINK_LAST_NETLIST),$(lastword $(sort $(wildcard build/afq_link/[0-9]_*.v))),build/afq_link/1_synth.v)
EQ_LINK_DIR = $(shell readlink -f build)/afq_link/eq

build/afq_link/eq.inputs.sha: FORCE $(EQ_LINK_NETLIST)
	@python3 $(STAMP) $@ $(EQ_LINK_NETLIST) $$(python3 scripts/design_files.py afq_link --designs $(DESIGNS)) \
	  build/afq_link/synth_hints/hints.lec tools/eq_prepare.py \
	  --text "$$($(EQCHECK) --version 2>/dev/null) $(EQ_WALL_S) $(SYNTH_VTS)"

build/afq_link/eq/pass: build/afq_link/eq.inputs.sha
	@rm -rf $(EQ_LINK_DIR) && mkdir -p $(EQ_LINK_DIR)/in
	@scan=""; if grep -q "SDFH" $(EQ_LINK_NETLIST); then scan=1; fi; \
	$(GATESYN) ref --top afq_link $(addprefix --lib ,$(SYNTH_LIBS)) $${scan:+--remove-port scan_out} \
	  -o $(EQ_LINK_DIR)/in/ref.v --findings $(EQ_LINK_DIR)/in/ref.findings \
	  $$(python3 scripts/design_files.py afq_link --designs $(DESIGNS)) > $(EQ_LINK_DIR)/ref.log 2>&1 \
	  || { tail -5 $(EQ_LINK_DIR)/ref.log; exit 1; }; \
	python3 tools/eq_prepare.py --dir $(EQ_LINK_DIR) --top afq_link --netlist $(EQ_LINK_NETLIST) \
	  --hints build/afq_link/synth_hints --clock core_clk $(addprefix --lib ,$(SYNTH_LIBS)) \
	  $${scan:+--scan-enable scan_en --scan-outputs scan_out} --wall $(EQ_WALL_S) --threads $(EQ_THREADS)
	@echo "equivalence of $(EQ_LINK_NETLIST) against the RTL"
	@cd $(EQ_LINK_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved"; exit 1; fi
	@touch $@

# The top's placed netlist against its RTL, the partitions and SRAMs compared at their pins. Its
# two clocks leave glitches and crossings to the sign-off's own checks.
EQ_TOP_NETLIST ?= $(or $(TOP_LAST_NETLIST),build/afq_top/1_synth.v)
EQ_TOP_DIR = $(shell readlink -f build)/afq_top/eq

build/afq_top/eq.inputs.sha: FORCE $(EQ_TOP_NETLIST)
	@python3 $(STAMP) $@ $(EQ_TOP_NETLIST) $$(python3 scripts/design_files.py afq_top --designs $(DESIGNS)) \
	  build/afq_top/synth_hints/hints.lec tools/eq_prepare.py \
	  --text "$$($(EQCHECK) --version 2>/dev/null) $(EQ_WALL_S) $(SYNTH_VTS)"

build/afq_top/eq/pass: build/afq_top/eq.inputs.sha
	@rm -rf $(EQ_TOP_DIR) && mkdir -p $(EQ_TOP_DIR)/in
	@scan=""; if grep -q "SDFH" $(EQ_TOP_NETLIST); then scan=1; fi; \
	$(GATESYN) ref --top afq_top $(addprefix --lib ,$(SYNTH_LIBS)) --blackbox afq_link $${scan:+--remove-port scan_out} \
	  -o $(EQ_TOP_DIR)/in/ref.v --findings $(EQ_TOP_DIR)/in/ref.findings \
	  $$(python3 scripts/design_files.py afq_top --designs $(DESIGNS)) > $(EQ_TOP_DIR)/ref.log 2>&1 \
	  || { tail -5 $(EQ_TOP_DIR)/ref.log; exit 1; }; \
	python3 tools/eq_prepare.py --dir $(EQ_TOP_DIR) --top afq_top --netlist $(EQ_TOP_NETLIST) \
	  --hints build/afq_top/synth_hints --clock core_clk --clock cfg_clk $(addprefix --lib ,$(SYNTH_LIBS)) \
	  $${scan:+--scan-enable scan_en --scan-outputs scan_out} --wall $(EQ_WALL_S) --threads $(EQ_THREADS)
	@echo "equivalence of $(EQ_TOP_NETLIST) against the RTL"
	@cd $(EQ_TOP_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved"; exit 1; fi
	@touch $@

# FOUR-STATE RUNS OF THE TESTBENCH
# Every test of the bench, once, in the four-state simulator.
POPPY ?= poppy
BENCH_TESTS := workload release_burst latency link_errors credit_one full saturate same_peer core_reset \
  cfg_reset registers replay_stream write_stream far_held lost_acks cfg_reset_epoch double_reset \
  release_gaps init_echo replay_single tracker_refill hold_walk reset_fill held_flits \
  review_ack_pool review_late_write review_dead_link review_timeout_change review_expire_many \
  review_reset_fence review_both_resets review_both_epoch review_replay_release review_reset_inflight \
  review_nak_edges both_resets_next_count written_off_window nak_nothing_unacked expiry_off old_handshake_in_up \
  large_far_limits bad_headers_after_up short_replay_timeout written_off_every_entry count_every_entry \
  timeout_lowered_ports timeout_off_boundary_ports review_release_rate review_reset_late_request \
  review_init_header review_crc_after_reset review_timeout_below_count review_timeout_release_run \
  review_timeout_ack_at_hit review_head_read_starved review_queues_release_rate

.PHONY: bench-four-state
bench-four-state:
	@mkdir -p build/poppy; passed=0; failed=0; \
	for test in $(BENCH_TESTS); do \
	  timeout 900 $(POPPY) sim -f tb/afq_tb.f --top afq_tb --seed 1 --threads 4 +test=$$test +period_ns=0.909 \
	    > build/poppy/$$test.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" build/poppy/$$test.log && ! grep -q "BENCH FAIL" build/poppy/$$test.log; then \
	    passed=$$((passed + 1)); echo "PASS $$test"; \
	  else failed=$$((failed + 1)); echo "FAIL $$test (exit $$status)"; fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
