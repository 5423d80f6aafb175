#!/bin/sh
# Run from the repository root. Exits non-zero on any error, deadlock, time-out or unexpected pass.
set -u

OUT=build/model
LIMIT=300
THREADS=4
mkdir -p "$OUT" || exit 1
command -v rumur >/dev/null || { echo "rumur not found"; exit 1; }
command -v cc >/dev/null || { echo "cc not found"; exit 1; }

status=0

# NAME SOURCE EXPECT [SED...]; EXPECT is pass or fail, every SED must change the source
check() {
    name=$1 source=$2 expect=$3
    shift 3
    cp "$source" "$OUT/$name.m" || { echo "$name: $source not found"; status=1; return; }
    for edit in "$@"; do
        sed "$edit" "$OUT/$name.m" > "$OUT/$name.tmp" || { status=1; return; }
        if cmp -s "$OUT/$name.m" "$OUT/$name.tmp"; then
            echo "$name: no match for $edit"
            status=1
            return
        fi
        mv "$OUT/$name.tmp" "$OUT/$name.m"
    done

    # Variants that must fail stop early, so they are not worth a full optimisation.
    optimise=-O2
    [ "$expect" = fail ] && optimise=-O1

    rm -f "$OUT/$name" "$OUT/$name.log"
    if ! rumur --threads $THREADS --deadlock-detection stuttering -o "$OUT/$name.c" "$OUT/$name.m" > "$OUT/$name.gen.log" 2>&1 \
        || ! cc $optimise -mcx16 -o "$OUT/$name" "$OUT/$name.c" -lpthread > "$OUT/$name.cc.log" 2>&1; then
        echo "$name: build failed"
        status=1
        return
    fi

    start=$(date +%s)
    timeout $LIMIT "$OUT/$name" > "$OUT/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$OUT/$name.log" | tail -1)

    if [ $code -eq 124 ]; then
        verdict="time-out"
    elif grep -q "No error found" "$OUT/$name.log" && [ $code -eq 0 ]; then
        verdict="pass"
    elif grep -q "error(s) found" "$OUT/$name.log"; then
        message=$(sed -n '/error trace for/{n;n;p;q}; /liveness property .* violated/{p;q}' "$OUT/$name.log")
        verdict="fail: $(echo "$message" | sed 's/^[[:space:]]*//')"
    else
        verdict="crash (exit $code)"
    fi
    printf '%-32s %10s states %5s s  %s\n' "$name" "${states:-?}" "$seconds" "$verdict"

    case "$expect:$verdict" in
        pass:pass) ;;
        fail:fail*) ;;
        *) echo "$name: expected $expect"; status=1 ;;
    esac
}

# NAME EXPECT [SED...] with one lane, two entries, three writes in the network,
# no core reset and FENCE_TIMEOUT above 0
expiry() {
    name=$1 expect=$2
    shift 2
    check "$name" model/pipeline.m "$expect" 's/LANES: 2; /LANES: 1; /' 's/ENTRIES: 3;/ENTRIES: 2;/' \
        's/NET: 4;/NET: 3;/' 's/RESETS: 1;/RESETS: 0;/' 's/EXPIRY: false;/EXPIRY: true; /' "$@"
}

# NAME EXPECT [SED...] with HEAD_WAIT above 0 and a stream of writes to the
# head's peer, no core reset
head_wait() {
    name=$1 expect=$2
    shift 2
    check "$name" model/pipeline.m "$expect" 's/RESETS: 1;/RESETS: 0;/' 's/HEAD_WAIT: false;/HEAD_WAIT: true; /' \
        's/STREAM: false;/STREAM: true; /' "$@"
}

# NAME EXPECT [SED...] with the hold queue's banks alone
banks() {
    name=$1 expect=$2
    shift 2
    check "$name" model/pipeline.m "$expect" 's/BANKS: false;/BANKS: true; /' "$@"
}

# MODELS
check link model/link.m pass
check link_one_reset_each model/link.m pass 's/RESETS: 3;/RESETS: 2;/' 's/RESETS_PER_END: 3;/RESETS_PER_END: 1;/'
check link_keep_count model/link.m pass 's/KEEP_COUNT: false;/KEEP_COUNT: true; /'
check link_repeat_session model/link.m pass 's/REPEAT_SESSION: false;/REPEAT_SESSION: true; /'
check pipeline model/pipeline.m pass
expiry pipeline_expiry pass
expiry pipeline_expiry_reset pass 's/PEERS: 2; /PEERS: 1; /' 's/RESETS: 0;/RESETS: 1;/'
expiry pipeline_expiry_head_wait pass 's/PEERS: 2; /PEERS: 1; /' 's/HEAD_WAIT: false;/HEAD_WAIT: true; /'
head_wait pipeline_head_wait pass
banks pipeline_banks pass

# FENCE_TIMEOUT WRITTEN WHILE THE CORE RUNS
expiry pipeline_timeout_off pass 's/PEERS: 2; /PEERS: 1; /' 's/TIMEOUT_OFF: false;/TIMEOUT_OFF: true; /'
expiry pipeline_timeout_lowered pass 's/PEERS: 2; /PEERS: 1; /' 's/TIMEOUT_LOWERED: false;/TIMEOUT_LOWERED: true; /' \
    's/TIMEOUT_RAISED: false;/TIMEOUT_RAISED: true; /'

# VARIANTS THAT MUST FAIL
check link_clear_count model/link.m fail 's/CLEAR_COUNT: false;/CLEAR_COUNT: true; /'
check link_count_wraps model/link.m fail 's/RESETS: 3;/RESETS: 4;/' 's/RESETS_PER_END: 3;/RESETS_PER_END: 4;/'
check link_first_handshake model/link.m fail 's/FIRST_HANDSHAKE: false;/FIRST_HANDSHAKE: true; /'
check link_three_code model/link.m fail 's/THREE_CODE: false;/THREE_CODE: true; /'
check link_full_limit model/link.m fail 's/FULL_LIMIT: false;/FULL_LIMIT: true; /'
check link_no_replay_timer model/link.m fail 's/NO_REPLAY_TIMER: false;/NO_REPLAY_TIMER: true; /'
check link_no_renew model/link.m fail 's/NO_RENEW: false;/NO_RENEW: true; /'
check link_repeat_no_renew model/link.m fail 's/REPEAT_SESSION: false;/REPEAT_SESSION: true; /' \
    's/NO_RENEW: false;/NO_RENEW: true; /'
check pipeline_early_lookup model/pipeline.m fail 's/EARLY_LOOKUP: false;/EARLY_LOOKUP: true; /'
check pipeline_free_ignores_pending model/pipeline.m fail 's/FREE_IGNORES_PENDING: false;/FREE_IGNORES_PENDING: true; /'
check pipeline_ready_ignores_pending model/pipeline.m fail 's/READY_IGNORES_PENDING: false;/READY_IGNORES_PENDING: true; /'
expiry pipeline_expired_head_released fail 's/EXPIRED_HEAD_RELEASED: false;/EXPIRED_HEAD_RELEASED: true; /'
expiry pipeline_discard_released fail 's/DISCARD_RELEASES: false;/DISCARD_RELEASES: true; /'
expiry pipeline_discard_uncounted fail 's/DISCARD_UNCOUNTED: false;/DISCARD_UNCOUNTED: true; /'
expiry pipeline_free_ignores_queue fail 's/FREE_IGNORES_QUEUE: false;/FREE_IGNORES_QUEUE: true; /'
expiry pipeline_free_ignores_age fail 's/FREE_IGNORES_AGE: false;/FREE_IGNORES_AGE: true; /'
expiry pipeline_discard_not_owed fail 's/PEERS: 2; /PEERS: 1; /' 's/DISCARD_NOT_OWED: false;/DISCARD_NOT_OWED: true; /'
expiry pipeline_hold_ignores_window fail 's/HOLD_IGNORES_WINDOW: false;/HOLD_IGNORES_WINDOW: true; /'
head_wait pipeline_hold_ignores_head fail 's/HOLD_IGNORES_HEAD: false;/HOLD_IGNORES_HEAD: true; /'
head_wait pipeline_wait_needs_eligible fail 's/WAIT_NEEDS_ELIGIBLE: false;/WAIT_NEEDS_ELIGIBLE: true; /'
expiry pipeline_take_ignores_risk fail 's/PEERS: 2; /PEERS: 1; /' 's/TIMEOUT_LOWERED: false;/TIMEOUT_LOWERED: true; /' \
    's/TAKE_IGNORES_RISK: false;/TAKE_IGNORES_RISK: true; /'
expiry pipeline_off_take_ignores_risk fail 's/PEERS: 2; /PEERS: 1; /' 's/TIMEOUT_OFF: false;/TIMEOUT_OFF: true; /' \
    's/TAKE_IGNORES_RISK: false;/TAKE_IGNORES_RISK: true; /'
expiry pipeline_off_take_waits_for_risk fail 's/PEERS: 2; /PEERS: 1; /' 's/TIMEOUT_OFF: false;/TIMEOUT_OFF: true; /' \
    's/TAKE_WAITS_FOR_RISK: false;/TAKE_WAITS_FOR_RISK: true; /'
expiry pipeline_off_zero_at_period_end fail 's/PEERS: 2; /PEERS: 1; /' 's/TIMEOUT_OFF: false;/TIMEOUT_OFF: true; /' \
    's/ZERO_AT_PERIOD_END: false;/ZERO_AT_PERIOD_END: true; /'
banks pipeline_read_gives_way fail 's/READ_GIVES_WAY: false;/READ_GIVES_WAY: true; /' 's/STAGING: 6;/STAGING: 4;/'

exit $status
