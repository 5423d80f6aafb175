#!/bin/sh
# Build the top-level testbench once with Verilator and run every test.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
mkdir -p "$build"
cd "$root" || exit 1

command -v verilator >/dev/null 2>&1 || { echo "verilator not found"; echo "0 passed, 1 failed"; exit 1; }
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module afq_tb -Mdir "$build/obj" \
    +define+AFQ_TB_WHITE_BOX \
    -f tb/afq_tb.f > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

period_ns=${PERIOD_NS:-0.909}
passed=0
failed=0
# SEEDS="1 2 3" runs every test once per seed
for seed in ${SEEDS:-${SEED:-1}}; do
  for test in workload release_burst latency link_errors credit_one full saturate same_peer core_reset \
              cfg_reset registers replay_stream write_stream far_held lost_acks cfg_reset_epoch double_reset \
              release_gaps init_echo replay_single tracker_refill hold_walk reset_fill held_flits \
              review_ack_pool review_late_write review_dead_link review_timeout_change review_expire_many \
              review_reset_fence review_both_resets review_both_epoch review_replay_release \
              review_reset_inflight review_nak_edges both_resets_next_count written_off_window nak_nothing_unacked \
              expiry_off old_handshake_in_up large_far_limits bad_headers_after_up short_replay_timeout \
              written_off_every_entry count_every_entry timeout_lowered_ports timeout_off_boundary_ports \
              review_timeout_lowered review_timeout_off_boundary review_reset_late_request \
              review_release_rate review_init_header review_crc_after_reset review_timeout_below_count \
              review_timeout_release_run review_timeout_ack_at_hit review_head_read_starved \
              review_queues_release_rate; do
    log=$build/$test.$seed.log
    timeout 300 "$build/obj/Vafq_tb" +test=$test +seed=$seed +period_ns=$period_ns > "$log" 2>&1
    status=$?
    # Verilator's own closing lines start with "- "
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      passed=$((passed + 1))
      echo "PASS $test seed $seed $(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | tr '\n' ' ')"
    else
      failed=$((failed + 1))
      echo "FAIL $test seed $seed (exit $status): $(grep -m1 'BENCH FAIL' "$log" || echo "$last")"
    fi
  done

  # Expected failure: after the core reset the far ends advertise room for flits they still hold, so
  # the run passes here only if it stops on the overflow of a far-end receive buffer.
  log=$build/far_overrun_after_reset.$seed.log
  timeout 300 "$build/obj/Vafq_tb" +test=core_reset +far_overrun_after_reset +seed=$seed +period_ns=$period_ns \
      > "$log" 2>&1
  status=$?
  message=$(grep -m1 'BENCH FAIL' "$log")
  if [ $status -ne 0 ] && [ $status -ne 124 ] && echo "$message" | grep -q 'receive buffer overflow' &&
     ! grep -q 'BENCH PASS' "$log"; then
    passed=$((passed + 1))
    echo "PASS far_overrun_after_reset seed $seed (fails as expected): $message"
  else
    failed=$((failed + 1))
    echo "FAIL far_overrun_after_reset seed $seed (exit $status, expected an overflow): ${message:-$(tail -1 "$log")}"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
