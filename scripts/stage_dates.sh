#!/bin/bash
# keeps the flow's results current by content rather than by date
#   stage_dates.sh record LEVEL    after a run: note the inputs' hash for each stage whose result is in order
#   stage_dates.sh refresh LEVEL   before a run: date the results of every stage whose inputs are unchanged
# The flow's make compares dates, and a fresh checkout dates every source after the results kept in
# build/, so unchanged stages would run again. Refresh re-dates them in stage order instead.
set -euo pipefail
cd "$(dirname "$0")/.."

action=${1:?usage: stage_dates.sh record|refresh LEVEL}
level=${2:?usage: stage_dates.sh record|refresh LEVEL}
work=${WORK:-build/$level}
results=$work/results/asap7/$level/base
logs=$work/logs/asap7/$level/base
reports=$work/reports/asap7/$level/base
stamps=$work/stamps

case $level in
    hlu_bank)
        synth_inputs="rtl/*.sv flow/hlu_bank/config.mk flow/sdc/hlu_bank.*.sdc flow/flow.mk"
        layout_inputs="flow/pins/hlu_bank_pins.csv flow/scripts/hlu_bank_*.tcl flow/scripts/views_check.tcl"
        ;;
    hlu)
        synth_inputs="rtl/*.sv flow/hlu/config.mk flow/sdc/hlu.*.sdc flow/top.mk ${VIEWS:-build/hlu_bank/views}/*"
        layout_inputs="flow/pins/hlu_pins.csv flow/scripts/top_*.tcl"
        ;;
    *)
        echo "stage_dates: unknown level $level" >&2
        exit 1
        ;;
esac

stages=(1_synth 2_floorplan 3_place 4_cts 5_route 6_final)

# cumulative hash: synthesis inputs, then the layout scripts for every later stage
hash_of() {
    local files=$1
    local previous=$2
    # shellcheck disable=SC2086
    { echo "$previous"; sha256sum $files; } | sha256sum | cut -d' ' -f1
}

synth_hash=$(hash_of "$synth_inputs" "$level")
layout_hash=$(hash_of "$layout_inputs" "$synth_hash")

stage_hash() {
    if [ "$1" = 1_synth ]; then
        echo "$synth_hash"
    else
        echo "$layout_hash"
    fi
}

mkdir -p "$stamps"

if [ "$action" = record ]; then
    previous=""
    for stage in "${stages[@]}"; do
        result=$results/$stage.odb
        # a result older than the one before it is left from an earlier run and is not recorded
        if [ -f "$result" ] && { [ -z "$previous" ] || [ "$result" -nt "$previous" ]; }; then
            stage_hash "$stage" > "$stamps/$stage"
            previous=$result
        else
            rm -f "$stamps/$stage"
            previous=/nonexistent
        fi
    done
    echo "stage_dates: recorded $(ls "$stamps" | wc -l) stages of $level"
elif [ "$action" = refresh ]; then
    base=$(( $(date +%s) - 20 ))
    step=0
    for stage in "${stages[@]}"; do
        prefix=${stage%%_*}_
        if [ ! -f "$stamps/$stage" ] || [ "$(cat "$stamps/$stage")" != "$(stage_hash "$stage")" ]; then
            echo "stage_dates: $level from $stage on runs by date"
            break
        fi
        step=$((step + 1))
        shopt -s nullglob
        touch -d "@$((base + step))" "$results"/$prefix* "$logs"/$prefix* "$reports"/$prefix*
        shopt -u nullglob
        echo "stage_dates: $level $stage unchanged"
    done
else
    echo "stage_dates: unknown action $action" >&2
    exit 1
fi
