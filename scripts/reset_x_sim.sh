#!/bin/bash
# four-state run of the RTL in Icarus: both resets at their minimum length, after which no control output may
# be unknown; with --expect-fail the harness must reject a bad input given as plusargs by its own judgement,
# and a compile error or a crash never counts as that
# usage: scripts/reset_x_sim.sh [--expect-fail] [+plusarg ...], with WORK, FLOW_HOME and FRONTEND (rtl or
# elaborated) in the environment
set -uo pipefail

expect=pass
if [ "${1:-}" = "--expect-fail" ]; then
    expect=fail
    shift
fi
root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-$root/build/scripts_work/reset_x}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"

fail() {
    echo "FAIL reset X run: $*"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -r "$cells" ] || fail "cannot read $cells"

# clock gate model, taken from the kit at run time
# the kit ships the RVT model only, and the LVT cell that hlu_icg instantiates has the same function
awk '/^`ifdef _udp_def_altos_latch_$/ && !done { on = 1 } on { print } on && /^`endif/ { on = 0; done = 1 }' \
    "$cells" > "$work/icg_model.v"
awk '/^module ICGx1_ASAP7_75t_R / { on = 1; sub(/ICGx1_ASAP7_75t_R/, "ICGx1_ASAP7_75t_L") } on { print } on && /^endmodule/ { on = 0 }' \
    "$cells" >> "$work/icg_model.v"
grep -q '^module ICGx1_ASAP7_75t_L ' "$work/icg_model.v" && grep -q '^primitive altos_latch ' "$work/icg_model.v" \
    || fail "no ICGx1 model or latch primitive found in $cells"

mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/hlu.json") || fail "cannot read the file list of designs/hlu.json"
[ ${#sources[@]} -gt 0 ] || fail "designs/hlu.json lists no files"

# a bad input may stand in for one source file: REPLACE=rtl/FILE.sv=tests/cases/FILE.sv
if [ -n "${REPLACE:-}" ]; then
    original=${REPLACE%%=*}
    substitute=${REPLACE#*=}
    [ -r "$root/$substitute" ] || fail "cannot read $substitute"
    found=0
    for index in "${!sources[@]}"; do
        if [ "${sources[$index]}" = "$original" ]; then
            sources[$index]=$substitute
            found=1
        fi
    done
    [ $found -eq 1 ] || fail "$original is not among the sources"
fi

cd "$root"

# FRONTEND=elaborated reads the RTL through Yosys first (read_slang and proc, no optimisation), for RTL that
# Icarus cannot parse; every register stays, and branches become multiplexers, which pass an unknown select
# on as unknown
frontend=${FRONTEND:-rtl}
if [ "$frontend" = elaborated ]; then
    command -v yosys > /dev/null || fail "yosys is not installed"
    cat > "$work/cells.v" <<'CELLS'
(* blackbox *) module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in); endmodule
CELLS
    TMPDIR=/tmp yosys -q -l "$work/elaborate.log" -p "read_verilog -lib $work/cells.v; read_slang ${sources[*]} --top hlu; \
        hierarchy -top hlu; proc; opt_clean; write_verilog -noattr $work/hlu_elaborated.v" > /dev/null 2>&1 \
        || fail "Yosys could not elaborate the RTL ($work/elaborate.log)"
    sources=(rtl/hlu_pkg.sv "$work/hlu_elaborated.v")
elif [ "$frontend" != rtl ]; then
    fail "FRONTEND is $frontend, not rtl or elaborated"
fi

# concurrent assertions are beyond Icarus and are left out of this run; the bench checks them
iverilog -g2012 -gsupported-assertions -o "$work/reset_x.vvp" -s hlu_reset_x_tb \
    "$work/icg_model.v" tb/models/fakeram_256x128.sv "${sources[@]}" tests/hlu_reset_x_tb.sv \
    > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$work/reset_x.vvp" ]; then
    head -n 20 "$work/compile.log"
    fail "the sources ($frontend) do not compile in Icarus (exit $status, $work/compile.log)"
fi

timeout 600 vvp -n "$work/reset_x.vvp" "$@" > "$work/run.log" 2>&1
status=$?
grep -E '^(unknown at|PASS|FAIL)' "$work/run.log" | head -n 30
passed=$(grep -c '^PASS: ' "$work/run.log")
rejected=$(grep -c '^FAIL: ' "$work/run.log")

if [ $expect = pass ]; then
    [ $status -eq 0 ] && [ "$passed" -eq 1 ] && [ "$rejected" -eq 0 ] || fail "run $* (exit $status, $work/run.log)"
    echo "PASS reset X run ($frontend)"
else
    bad=$(echo "$@" "${REPLACE:-}")
    [ $status -ne 0 ] && [ "$rejected" -ge 1 ] && [ "$passed" -eq 0 ] \
        || fail "the harness did not reject the bad input ${bad% } (exit $status, $work/run.log)"
    echo "PASS reset X run ($frontend): the harness rejected the bad input ${bad% }"
fi
