#!/bin/bash
# keeps the flow's results current by content rather than by date
#   stage_dates.sh record LEVEL          after a run: note the inputs' hash for each stage whose result is in order
#   stage_dates.sh refresh hlu_bank      before a run: date the results of every stage whose inputs are unchanged
#   stage_dates.sh current LEVEL STAGE   succeeds when the stage's result exists and its inputs are unchanged
#   stage_dates.sh forget LEVEL STAGE    before a run of the stage: drop its note and those of every later stage
#   stage_dates.sh record LEVEL STAGE    after a run of the stage: note its inputs' hash
# The flow's make compares dates, and a fresh checkout dates every source after the results kept in
# build/, so unchanged stages would run again. Refresh re-dates them in stage order instead. The top's
# targets ask current and run a stage only when it fails.
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: stage_dates.sh record LEVEL, refresh hlu_bank, or current|forget|record LEVEL STAGE"
action=${1:?$usage}
level=${2:?$usage}
stage=${3:-}
work=${WORK:-build/$level}
results=$work/results/asap7/$level/base
logs=$work/logs/asap7/$level/base
reports=$work/reports/asap7/$level/base
stamps=$work/stamps

# each stage's own inputs; a stage without any shares the hash of the stage before
case $level in
    hlu_bank)
        stages=(1_synth 2_floorplan 3_place 4_cts 5_route 6_final)
        inputs=(
            "rtl/*.sv flow/hlu_bank/config.mk flow/sdc/hlu_bank.*.sdc flow/flow.mk"
            "flow/pins/hlu_bank_pins.csv flow/scripts/hlu_bank_*.tcl flow/scripts/spare_cells.tcl flow/scripts/views_check.tcl"
            "" "" "" "")
        settings=("" "" "" "" "" "")
        ;;
    hlu)
        stages=(synth floorplan place cts grt route eco eco2 eco3 eco4 final handoff)
        scripts=flow/scripts
        place="$scripts/top_spares.tcl $scripts/spare_cells.tcl $scripts/top_scan_stitch.tcl $scripts/top_regions_release.tcl $scripts/top_place_repair.tcl \
            $scripts/top_feed_repeaters.tcl"
        cts="$scripts/top_pre_cts.tcl $scripts/top_post_cts.tcl $scripts/top_trunk_common.tcl $scripts/top_cts_leaves.tcl \
            $scripts/top_cts_centre.tcl $scripts/top_cts_balance.tcl $scripts/top_scan_reorder.tcl"
        grt="$scripts/top_route_layers.tcl $scripts/top_route_balance.tcl $scripts/top_band_balance.tcl \
            $scripts/top_trunk_balance.tcl $scripts/top_route_repair.tcl $scripts/top_route_rebalance.tcl \
            $scripts/top_route_touchup.tcl $scripts/top_route_clock_guides.tcl $scripts/top_clock_guides_common.tcl \
            $scripts/top_views_obstruction.tcl $scripts/top_route_gates.tcl $scripts/top_route_fix.tcl \
            $scripts/top_eco_gates.tcl $scripts/top_eco_common.tcl"
        eco="$scripts/top_eco.tcl $scripts/top_eco_extract.tcl $scripts/top_eco_clocks.tcl $scripts/top_eco_views.tcl \
            $scripts/top_eco_route.tcl $scripts/top_eco_hold.tcl \
            $scripts/top_eco_dangling.tcl $scripts/top_eco_droute.tcl"
        eco2="$scripts/top_eco2.tcl"
        eco3="$scripts/top_eco3.tcl"
        final="$scripts/top_layer_rc.tcl"
        # the partition pin ECO runs outside the chain (make top-eco-pins)
        outside="$scripts/top_eco_pins.tcl"

        # A script belongs to the first stage that reads it. Any top script not named above counts for the
        # floorplan, so that a new one can only cause too many runs, never too few.
        floorplan="flow/pins/hlu_pins.csv"
        for script in "$scripts"/top_*.tcl; do
            case " $place $cts $grt $eco $eco2 $eco3 $final $outside $scripts/top_image.tcl " in
                *" $script "*) ;;
                *) floorplan="$floorplan $script" ;;
            esac
        done

        # the views' path is hashed too, so make's absolute path and a relative one given by hand must agree
        views=$(realpath -s --relative-to=. "${VIEWS:-build/hlu_bank/views}")

        # the router's passes are given on the command line, so their number joins the route's hash
        iterations=${ROUTE_ITERATIONS:-$(sed -n 's/^TOP_ROUTE_ITERATIONS ?= *//p' flow/top.mk)}
        inputs=(
            "rtl/*.sv flow/hlu/config.mk flow/sdc/hlu.*.sdc flow/top.mk $views/*"
            "$floorplan" "$place" "$cts" "$grt" "" "$eco" "$eco2" "$eco3" "" "$final" "$scripts/views_check.tcl $scripts/handoff_sdc.tcl")
        settings=("" "" "" "" "" "route iterations $iterations" "" "" "" "" "" "")
        ;;
    *)
        echo "stage_dates: unknown level $level" >&2
        exit 1
        ;;
esac

# the routed database before the ECOs is kept aside, the first three ECOs' results too, and the fourth, which
# runs the third's script again, replaces 5_route.odb
result_of() {
    case $level:$1 in
        hlu:synth) echo "$results/1_synth.odb" ;;
        hlu:floorplan) echo "$results/2_floorplan.odb" ;;
        hlu:place) echo "$results/3_place.odb" ;;
        hlu:cts) echo "$results/4_cts.odb" ;;
        hlu:grt) echo "$results/5_1_grt.odb" ;;
        hlu:route) echo "$results/5_route_pre_eco.odb" ;;
        hlu:eco) echo "$results/5_route_eco1.odb" ;;
        hlu:eco2) echo "$results/5_route_eco2.odb" ;;
        hlu:eco3) echo "$results/5_route_eco3.odb" ;;
        hlu:eco4) echo "$results/5_route.odb" ;;
        hlu:final) echo "$results/6_final.odb" ;;
        hlu:handoff) echo "$work/handoff/hlu.lef" ;;
        *) echo "$results/$1.odb" ;;
    esac
}

# cumulative hash: each stage's inputs on top of the hash of the stage before
hash_of() {
    local files=$1
    local setting=$2
    local lines=$3
    if [ -n "$files" ]; then
        # shellcheck disable=SC2086
        lines+=$'\n'$(sha256sum $files) || return 1
    fi
    if [ -n "$setting" ]; then
        lines+=$'\n'$setting
    fi
    echo "$lines" | sha256sum | cut -d' ' -f1
}

declare -A hashes
previous=$level
for index in "${!stages[@]}"; do
    if [ -n "${inputs[index]}${settings[index]}" ]; then
        previous=$(hash_of "${inputs[index]}" "${settings[index]}" "$previous")
    fi
    hashes[${stages[index]}]=$previous
done

stage_hash() {
    echo "${hashes[$1]}"
}

if [ -n "$stage" ] && [ -z "${hashes[$stage]:-}" ]; then
    echo "stage_dates: $level has no stage $stage" >&2
    exit 1
fi

if [ "$action" = record ] && [ -n "$stage" ]; then
    result=$(result_of "$stage")
    if [ ! -f "$result" ]; then
        echo "stage_dates: $level $stage left no $result" >&2
        exit 1
    fi
    mkdir -p "$stamps"
    stage_hash "$stage" > "$stamps/$stage"
    echo "stage_dates: recorded $level $stage"
elif [ "$action" = record ]; then
    # This adopts a build whose stages ran outside these notes, such as a run started by hand. It trusts that
    # every result present in stage order was built from the sources as they stand now.
    mkdir -p "$stamps"
    previous=""
    recorded=0
    for stage in "${stages[@]}"; do
        result=$(result_of "$stage")
        # a result older than the one before it is left from an earlier run, and neither it nor any later
        # result is recorded
        if [ "$previous" != none ] && [ -f "$result" ] && { [ -z "$previous" ] || [ "$result" -nt "$previous" ]; }; then
            stage_hash "$stage" > "$stamps/$stage"
            previous=$result
            recorded=$((recorded + 1))
        else
            rm -f "$stamps/$stage"
            previous=none
        fi
    done
    echo "stage_dates: recorded $recorded stages of $level"
elif [ "$action" = current ] && [ -n "$stage" ]; then
    if [ ! -f "$(result_of "$stage")" ]; then
        echo "stage_dates: $level $stage has no result"
        exit 1
    elif [ ! -f "$stamps/$stage" ]; then
        echo "stage_dates: $level $stage has no record of its inputs"
        exit 1
    elif [ "$(cat "$stamps/$stage")" != "$(stage_hash "$stage")" ]; then
        echo "stage_dates: $level $stage inputs changed"
        exit 1
    fi
    echo "stage_dates: $level $stage unchanged"
elif [ "$action" = forget ] && [ -n "$stage" ]; then
    later=""
    for name in "${stages[@]}"; do
        [ "$name" = "$stage" ] && later=1
        [ -z "$later" ] || rm -f "$stamps/$name"
    done
elif [ "$action" = refresh ] && [ "$level" = hlu_bank ]; then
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
        touch -d "@$((base + step))" "$results/$prefix"* "$logs/$prefix"* "$reports/$prefix"*
        shopt -u nullglob
        echo "stage_dates: $level $stage unchanged"
    done
else
    echo "$usage" >&2
    exit 1
fi
