#!/usr/bin/env bash
# ============================================================================
# run_models.sh    build and check the Murphi protocol models
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$root/model/murphi
out=$root/build/model
mkdir -p "$out"
failed=0

# ----------------------------------------------------------------------------
# One run: name, source, expected result, then constant overrides NAME=VALUE
# ----------------------------------------------------------------------------

run() {
    local name=$1 source=$2 expect=$3
    shift 3
    local model=$out/$name.m
    cp "$source_dir/$source" "$model"
    for setting in "$@"; do
        sed -i -E "s/^( *${setting%%=*} *: *)[^;]+;/\1${setting#*=};/" "$model"
        grep -qE "^ *${setting%%=*} *: *${setting#*=};" "$model" || {
            echo "FAIL $name: constant ${setting%%=*} not found"
            failed=1
            return
        }
    done

    rumur --threads 4 --pack-state off --deadlock-detection stuttering --colour off \
        --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1 &&
        cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
            > "$out/$name.cc.log" 2>&1 || {
        echo "FAIL $name: generation or compile, see $out/$name.rumur.log"
        failed=1
        return
    }

    local start=$SECONDS
    timeout 300 "$out/$name" > "$out/$name.log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1)

    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: time-out after 300 s"
        failed=1
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
            echo "PASS $name: $states, ${seconds} s"
        else
            echo "FAIL $name: $(grep -A3 'error trace for' "$out/$name.log" | grep -v 'error trace' | grep -m1 '[a-z]' | sed 's/^\s*//')"
            failed=1
        fi
    else
        if [ "$status" -ne 0 ] && grep -qF "$expect" "$out/$name.log"; then
            echo "PASS $name: stopped as expected ($expect), ${seconds} s"
        else
            echo "FAIL $name: expected \"$expect\", see $out/$name.log"
            failed=1
        fi
    fi
}

# ----------------------------------------------------------------------------
# Models as specified
# ----------------------------------------------------------------------------

run messages          cbc_messages.m pass
run pipeline_evict    cbc_pipeline.m pass
run pipeline_granules cbc_pipeline.m pass LINES=2 GRANULES=2

if [ "${1:-}" = --no-variants ]; then
    exit $failed
fi

# ----------------------------------------------------------------------------
# Broken variants
# ----------------------------------------------------------------------------

# Each variant must stop with its own error, so that a check which no longer
# fires fails the script as well.

run messages_stale_fill    cbc_messages.m "fill response with no fill outstanding"        BUG_STALE_FILL=true
run messages_no_raw        cbc_messages.m "fill returned a word older than its last writeback" BUG_NO_RAW=true
run messages_no_dirty      cbc_messages.m "table tag set only by a tagged store"          BUG_NO_DIRTY=true
run messages_no_clear      cbc_messages.m "CLOAD kept tag 1 after a later clearing store" BUG_NO_CLEAR=true
run messages_no_stall      cbc_messages.m "one fill outstanding per bank"                 BUG_NO_MISS_STALL=true
run messages_keep_window   cbc_messages.m "table tag set only by a tagged store"          BUG_RESET_KEEPS_WINDOW=true
run messages_late_fill     cbc_messages.m "one fill outstanding per bank"                 BUG_LATE_STALE_FILL=true
run messages_early_rebuild cbc_messages.m "table tag set only by a tagged store"          BUG_EARLY_REBUILD=true
run messages_keep_miss     cbc_messages.m "deadlock"                                      BUG_RESET_KEEPS_MISS=true

run pipeline_late_bit      cbc_pipeline.m "CLOAD response with tag 1"                     BUG_LATE_BIT_WINS=true
run pipeline_no_hold       cbc_pipeline.m "CLOAD response with tag 1"                     BUG_NO_STORE_HOLD=true
run pipeline_no_hold_merge cbc_pipeline.m "tag word written with a tag"                   BUG_NO_STORE_HOLD=true LINES=2 GRANULES=2
run pipeline_no_dirty      cbc_pipeline.m "table tag set only by a tagged store"          BUG_NO_DIRTY=true
run pipeline_keep_credit   cbc_pipeline.m "credits conserved"                             BUG_POISON_KEEPS_CREDIT=true
run pipeline_old_dir_data  cbc_pipeline.m "fill requested for a line already in the set"  BUG_OLD_DIR_DATA=true
run pipeline_no_reread     cbc_pipeline.m "deadlock"                                      BUG_NO_REREAD=true
run pipeline_early_read    cbc_pipeline.m "CLOAD response with tag 1"                     BUG_EARLY_TAG_READ=true

exit $failed
