#!/bin/bash
# trial synthesis of the B0 changes against A0, with the flow's own configuration
# usage: eco/trial_synth.sh [eco1] [eco2]    (both when none is named; ECO_RTL names another A0 source folder)
set -euo pipefail
export LC_ALL=C

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${ECO_SYNTH_WORK:-$root/build/eco_work/synth}
views=${HLU_BANK_VIEWS:-$root/build/hlu_bank/views}
rtl_source=${ECO_RTL:-$root/rtl}
: "${BANK_DONT_USE:?BANK_DONT_USE is set by make eco-trial}"
: "${TOP_DONT_USE:?TOP_DONT_USE is set by make eco-trial}"

ecos=("$@")
if [ ${#ecos[@]} -eq 0 ]; then
  ecos=(eco1 eco2)
fi

level_of() {
  case $1 in
    eco1) echo hlu ;;
    eco2) echo hlu_bank ;;
    *) echo "unknown ECO $1" >&2; exit 1 ;;
  esac
}

patch_of() {
  case $1 in
    eco1) echo "$root/eco/b0/eco1_replay_priority.patch" ;;
    eco2) echo "$root/eco/b0/eco2_table_wildcard.patch" ;;
  esac
}

# source tree: a copy of rtl/ and a link to flow/, so that the flow's config.mk finds both through HLU_HOME
make_tree() {
  local tree=$1
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r "$rtl_source" "$tree/rtl"
  ln -s "$root/flow" "$tree/flow"
}

synthesize() {
  local level=$1
  local tree=$2
  local dont_use=$3
  make --no-print-directory -C "$flow_home" \
    DESIGN_CONFIG="$root/flow/$level/config.mk" \
    HLU_HOME="$tree" \
    HLU_BANK_VIEWS="$views" \
    WORK_HOME="$tree/work" \
    NUM_CORES=1 \
    DONT_USE_CELLS="$dont_use" \
    synth > "$tree/synth.log" 2>&1
}

# per module: instances and cells, from the local counts of Yosys's stat; uniquified names lose their $ suffix
module_counts() {
  local stat=$1
  awk '
    /^=== design hierarchy ===/ { exit }
    /^=== .* ===$/ { name = $2; sub(/\$.*/, "", name); instances[name]++; current = name; next }
    current != "" && $NF == "cells" { cells[current] += $1; found[current] = 1; current = "" }
    END {
      for (name in instances) {
        if (!(name in found)) { print "no cell count for " name > "/dev/stderr"; exit 1 }
        print name, instances[name], cells[name]
      }
    }' "$stat" | sort
}

# cells of the whole level, submodules included
level_total() {
  local stat=$1
  local level=$2
  awk -v level="$level" '
    /^=== design hierarchy ===/ { inside = 1; next }
    inside && $3 == level { print $1; found = 1; exit }
    END { if (!found) exit 1 }' "$stat"
}

report=$work/eco_trial.txt
mkdir -p "$work"
: > "$report"

# A0 and then B0 from one source folder and one work folder, so that the two netlists differ by the
# patch alone: Yosys's names carry the source path, and a copy in a second folder moved one cell
trial() {
  local eco=$1
  local level
  local dont_use
  level=$(level_of "$eco")
  dont_use=$([ "$level" = hlu ] && echo "$TOP_DONT_USE" || echo "$BANK_DONT_USE")
  rm -rf "$work/$eco"
  make_tree "$work/$eco/tree"
  synthesize "$level" "$work/$eco/tree" "$dont_use" || { echo "$eco: A0 synthesis failed" >&2; return 1; }
  mv "$work/$eco/tree/work" "$work/$eco/a0"
  mv "$work/$eco/tree/synth.log" "$work/$eco/a0/synth.log"
  patch -s -p1 -d "$work/$eco/tree" < "$(patch_of "$eco")"
  synthesize "$level" "$work/$eco/tree" "$dont_use" || { echo "$eco: B0 synthesis failed" >&2; return 1; }
  mv "$work/$eco/tree/work" "$work/$eco/b0"
  mv "$work/$eco/tree/synth.log" "$work/$eco/b0/synth.log"
}

if [ ! -f "$views/hlu_bank_slow.lib" ]; then
  echo "missing partition view $views/hlu_bank_slow.lib" >&2
  exit 1
fi

# the ECOs side by side, one thread each
jobs_started=()
for eco in "${ecos[@]}"; do
  level_of "$eco" > /dev/null
  trial "$eco" &
  jobs_started+=($!)
done
status=0
for job in "${jobs_started[@]}"; do
  wait "$job" || status=1
done
if [ $status -ne 0 ]; then
  echo "a trial synthesis failed, see $work/*/tree/synth.log" >&2
  exit 1
fi

for eco in "${ecos[@]}"; do
  level=$(level_of "$eco")
  a0_stat=$work/$eco/a0/reports/asap7/$level/base/synth_stat.txt
  b0_stat=$work/$eco/b0/reports/asap7/$level/base/synth_stat.txt
  module_counts "$a0_stat" > "$work/$eco/a0_modules.txt"
  module_counts "$b0_stat" > "$work/$eco/b0_modules.txt"
  a0_total=$(level_total "$a0_stat" "$level") || { echo "$eco: no total in $a0_stat" >&2; exit 1; }
  b0_total=$(level_total "$b0_stat" "$level") || { echo "$eco: no total in $b0_stat" >&2; exit 1; }

  {
    echo "$eco at $level: A0 $a0_total cells, B0 $b0_total cells, difference $((b0_total - a0_total))"
    printf '%-24s %10s %10s %10s %10s %10s\n' module a0_inst a0_cells b0_inst b0_cells added
    join -a1 -a2 -e 0 -o 0,1.2,1.3,2.2,2.3 "$work/$eco/a0_modules.txt" "$work/$eco/b0_modules.txt" |
      awk '{ printf "%-24s %10d %10d %10d %10d %10d\n", $1, $2, $3, $4, $5, $5 - $3; sum += $5 - $3 }
           END { printf "%-24s %54d\n", "sum of modules", sum }'
    echo
  } | tee -a "$report"

  # the module sums must account for the whole level
  module_sum=$(awk '/^sum of modules/ { print $NF }' "$report" | tail -n 1)
  if [ "$module_sum" -ne $((b0_total - a0_total)) ]; then
    echo "$eco: module differences add up to $module_sum, the level's to $((b0_total - a0_total))" >&2
    exit 1
  fi
done

echo "report: $report"
