#!/bin/bash
# runs the sign-off steps as make targets in order and writes a summary; a step is NEED:TARGET, where NEED
# names the build that must have completed first (rtl for none, bank, top or eco), and a level's build stops
# at its first failure, so that what needs it is recorded as not run
# usage: SUMMARY=FILE BUILD_BANK='...' BUILD_TOP='...' BUILD_ECO='...' scripts/signoff_steps.sh NEED:TARGET ...
set -uo pipefail

summary=${SUMMARY:?SUMMARY is not set}
logs=$(dirname "$summary")/logs
mkdir -p "$logs"
rules=$(make -pRrq --no-print-directory __rule_list__ 2>/dev/null | grep -oE '^[A-Za-z0-9_.-]+:' | tr -d :)
failed=0
rows=()

record() {
    rows+=("$(printf '%-24s %-8s %s' "$1" "$2" "$3")")
    echo "=== $1: $2 $3"
    [ "$2" = pass ] || failed=$((failed + 1))
}

run() {
    local target=$1
    local log=$logs/$target.log
    if ! grep -qx -- "$target" <<< "$rules"; then
        record "$target" MISSING "no make target of this name"
        return 1
    fi
    echo "=== $target: started $(date -u '+%H:%M') UTC"
    make --no-print-directory "$target" > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^(SIGNOFF [A-Z]+|PASS |FAIL )' "$log" | tail -n 4 | paste -sd ';' -)
    if [ $status -ne 0 ]; then
        record "$target" FAIL "exit $status; $verdict (logs/$target.log)"
        return 1
    fi
    if grep -q '^SIGNOFF ' "$log" && ! grep -q '^SIGNOFF PASS' "$log"; then
        record "$target" OPEN "$verdict"
        return 1
    fi
    record "$target" pass "$verdict"
}

declare -A built=([rtl]=1)

# builds, each level after the one it needs
previous=rtl
for level in bank top eco; do
    variable=BUILD_${level^^}
    complete=${built[$previous]:-}
    for target in ${!variable:-}; do
        if [ -z "$complete" ]; then
            record "$target" "NOT RUN" "an earlier build step did not complete"
        elif ! run "$target"; then
            complete=
        fi
    done
    [ -n "$complete" ] && built[$level]=1
    previous=$level
done

for step in "$@"; do
    need=${step%%:*}
    target=${step#*:}
    if [ -n "${built[$need]:-}" ]; then
        run "$target"
    else
        record "$target" "NOT RUN" "the $need build did not complete"
    fi
done

# a run whose steps leave out the sign-off of a level or a stepping can't end signed off
for target in signoff-bank signoff-top signoff-bank-b0 signoff-top-b0; do
    if ! printf '%s\n' "${@#*:}" | grep -qx -- "$target"; then
        record "$target" MISSING "not among the steps of this run"
    fi
done

{
    echo "make signoff, finished $(date -u '+%Y-%m-%d %H:%M') UTC, commit $(git rev-parse --short HEAD 2>/dev/null)"
    echo
    printf '%-24s %-8s %s\n' step result detail
    printf '%s\n' "${rows[@]}"
    echo
    if [ $failed -eq 0 ]; then
        echo "signed off: every level gave SIGNOFF PASS and every script passed"
    else
        echo "not signed off: $failed steps failed, are open, missing or not run"
    fi
} > "$summary"
cat "$summary"
[ $failed -eq 0 ]
