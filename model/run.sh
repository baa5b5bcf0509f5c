#!/bin/sh
# Checks the two protocol models, then each deliberately broken rule
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

if ! command -v rumur > /dev/null; then
    apt-get install -y rumur
fi

# name; model; deadlock detection; mode; expected checks; constants
# Mode pass: no check may fail. Mode first: the first failed check must be one of the
# expected texts (split by "|"). Mode all: the whole space is explored and every
# expected text must turn up.
runs="
messages_collisions;messages.m;stuck;pass;;REQUESTS=4 EVICTIONS=0 KEY_CHANGES=0
messages_evictions;messages.m;stuck;pass;;REQUESTS=3 EVICTIONS=1 KEY_CHANGES=0 PROGRESS=1
messages_key_change;messages.m;stuck;pass;;REQUESTS=3 EVICTIONS=0 KEY_CHANGES=1
messages_no_merge_slot;messages.m;stuck;first;deadlock;REQUESTS=3 EVICTIONS=1 KEY_CHANGES=0 FAULT=1
messages_no_merge_parking;messages.m;stuck;first;deadlock;REQUESTS=3 EVICTIONS=1 KEY_CHANGES=0 FAULT=2
messages_credit_at_release;messages.m;stuck;first;deadlock;REQUESTS=3 EVICTIONS=1 KEY_CHANGES=0 FAULT=3
messages_read_keeps_line_open;messages.m;stuck;first;read response differs;REQUESTS=3 EVICTIONS=1 KEY_CHANGES=0 FAULT=4
messages_tag_at_command;messages.m;stuck;first;memory differs|read response differs;REQUESTS=3 EVICTIONS=1 KEY_CHANGES=0 FAULT=5
messages_write_passes_read;messages.m;stuck;first;read response differs;REQUESTS=3 EVICTIONS=1 KEY_CHANGES=0 FAULT=6
messages_drain_start_order;messages.m;stuck;first;deadlock|memory differs|read response differs;REQUESTS=3 EVICTIONS=1 KEY_CHANGES=0 FAULT=7
messages_merge_into_older_line;messages.m;stuck;first;memory differs;REQUESTS=3 EVICTIONS=1 KEY_CHANGES=0 FAULT=8
messages_evict_pinned;messages.m;stuck;first;not resident;REQUESTS=3 EVICTIONS=1 KEY_CHANGES=0 FAULT=9
messages_evict_without_write_back;messages.m;stuck;all;one counter|memory differs;REQUESTS=2 EVICTIONS=1 KEY_CHANGES=0 FAULT=10
messages_evict_while_filling;messages.m;stuck;first;nothing expects;REQUESTS=3 EVICTIONS=1 KEY_CHANGES=0 FAULT=11
messages_key_poison_bypass;messages.m;stuck;first;out of request order;REQUESTS=3 EVICTIONS=0 KEY_CHANGES=1 FAULT=12
messages_merge_slot_freed_early;messages.m;stuck;first;one owner;REQUESTS=3 EVICTIONS=1 KEY_CHANGES=0 FAULT=13
messages_credit_twice;messages.m;stuck;first;more credits;REQUESTS=3 EVICTIONS=1 KEY_CHANGES=0 FAULT=14
messages_merge_retry;messages.m;stuck;first;every request can complete;REQUESTS=2 KEY_CHANGES=0 PROGRESS=1 FAULT=15
pipeline_resident;pipeline.m;stuttering;pass;;REQUESTS=3 USE_C=0
pipeline_cold;pipeline.m;stuttering;pass;;REQUESTS=3 WARM=0 USE_B=0 USE_C=0 PARTIALS=0
pipeline_evictions;pipeline.m;stuttering;pass;;REQUESTS=2 USE_A1=0 JOBS=2 ISSUE_CYCLES=1
pipeline_write_back_order;pipeline.m;stuttering;pass;;REQUESTS=4 SCRIPT=1 ISSUE_CYCLES=1
pipeline_pinned_set;pipeline.m;stuttering;pass;;REQUESTS=4 SCRIPT=4 JOBS=2
pipeline_table_reserve;pipeline.m;stuttering;pass;;REQUESTS=5 SCRIPT=2
pipeline_progress;pipeline.m;stuttering;pass;;REQUESTS=2 USE_A1=0 READS=0 PARTIALS=0 JOBS=2 ISSUE_CYCLES=1 PROGRESS=1
pipeline_fixed_timing;pipeline.m;stuttering;pass;;REQUESTS=4 SCRIPT=4 WARM=0 FIXED=1 PROGRESS=1
pipeline_fixed_slow_fills;pipeline.m;stuttering;pass;;REQUESTS=4 SCRIPT=4 WARM=0 FIXED=1 LATENCY=40 PROGRESS=1
pipeline_write_between_reads;pipeline.m;stuttering;pass;;REQUESTS=3 SCRIPT=5 WARM=0 FIXED=1 LATENCY=40 PROGRESS=1
pipeline_three_fills_fixed;pipeline.m;stuttering;pass;;REQUESTS=3 SCRIPT=6 WARM=0 FIXED=1 PROGRESS=1
pipeline_three_fills_slow;pipeline.m;stuttering;pass;;REQUESTS=3 SCRIPT=6 WARM=0 FIXED=1 LATENCY=40 PROGRESS=1
pipeline_no_set_hold;pipeline.m;stuttering;first;lost an update|one counter;REQUESTS=2 WARM=0 USE_B=0 USE_C=0 READS=0 PARTIALS=0 FAULT=1
pipeline_no_pins;pipeline.m;stuttering;first;update pending;REQUESTS=3 SCRIPT=3 JOBS=2 ISSUE_CYCLES=1 FAULT=2
pipeline_line_free_at_command;pipeline.m;stuttering;first;stale tag;REQUESTS=2 USE_C=0 PARTIALS=0 FAULT=3
pipeline_tag_from_lookup;pipeline.m;stuttering;first;lost an update;REQUESTS=2 WARM=0 USE_B=0 USE_C=0 READS=0 PARTIALS=0 FAULT=4
pipeline_wake_only_on_fill;pipeline.m;stuttering;first;deadlock;REQUESTS=4 SCRIPT=4 JOBS=2 FAULT=5
pipeline_reads_take_all;pipeline.m;stuttering;first;deadlock;REQUESTS=5 SCRIPT=2 FAULT=6
pipeline_drain_passes_read;pipeline.m;stuttering;first;stale counter;REQUESTS=2 WARM=0 USE_A1=0 USE_B=0 USE_C=0 PARTIALS=0 FAULT=7
pipeline_fill_passes_write_back;pipeline.m;stuttering;first;stale counter|stale tag;REQUESTS=4 SCRIPT=1 ISSUE_CYCLES=1 FAULT=8
"

# Generate every checker, then compile them side by side
echo "$runs" | while IFS=';' read -r name model deadlock mode expect settings; do
    [ -n "$name" ] || continue
    source="$out/$name.m"
    cp "$here/$model" "$source"
    for setting in $settings; do
        sed -i "s/^\(  ${setting%%=*}: \)[0-9]*;/\1${setting#*=};/" "$source"
    done
    errors=1
    if [ "$mode" = all ]; then
        errors=1000000
    fi
    rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
        --max-errors "$errors" --output "$out/$name.c" "$source"
    echo "$name"
done > "$out/checkers.txt"
xargs -P "$threads" -I NAME cc -O2 -mcx16 -o "$out/NAME" "$out/NAME.c" -lpthread < "$out/checkers.txt"

# Run them one at a time
status=0
echo "$runs" | {
while IFS=';' read -r name model deadlock mode expect settings; do
    [ -n "$name" ] || continue
    start=$(date +%s)
    "$out/$name" > "$out/$name.log" 2>&1 || true
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log")
    first=$(grep -m1 -A2 'error trace for' "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: //')
    if [ -z "$first" ]; then
        first=$(grep -m1 'property .* violated' "$out/$name.log" | sed 's/^[[:space:]]*//; s/:$//')
    fi

    if [ "$mode" = pass ]; then
        if grep -q "No error found" "$out/$name.log"; then
            result="pass"
        else
            result="FAIL: $first"
            status=1
        fi
    else
        matched=0
        missing=
        rest=$expect
        while [ -n "$rest" ]; do
            text=${rest%%|*}
            if [ "$mode" = first ]; then
                case $first in *"$text"*) matched=1 ;; esac
            elif ! grep -q "$text" "$out/$name.log"; then
                missing=$text
            fi
            case $rest in
                *"|"*) rest=${rest#*|} ;;
                *) rest= ;;
            esac
        done
        if [ "$mode" = first ] && [ $matched = 1 ]; then
            result="caught: $first"
        elif [ "$mode" = all ] && [ -z "$missing" ]; then
            result="caught: $expect"
        else
            result="NOT CAUGHT: $first"
            status=1
        fi
    fi
    printf '%-34s %9s states %4s s  %s\n' "$name" "$states" "$seconds" "$result"
done
exit $status
}
