#!/bin/bash
# with PARITY_EN set, no lane of hlu_bank may match a way whose key row holds bit 112 (valid) equal to bit 127
# usage: tests/formal/valid_pair.sh, with WORK and PARITY_RTL (a stand-in for rtl/hlu_bank_parity.sv) in the environment
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/formal/valid_pair}
parity=${PARITY_RTL:-rtl/hlu_bank_parity.sv}
mkdir -p "$work"
cd "$root"

fail() {
    echo "FAIL valid pair: $*"
    exit 1
}

for tool in yosys python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    designs/hlu_bank.json) || fail "cannot read the file list of designs/hlu_bank.json"
[ ${#sources[@]} -gt 0 ] || fail "designs/hlu_bank.json lists no files"
sources=("${sources[@]/#rtl\/hlu_bank_parity.sv/$parity}")
for file in "${sources[@]}"; do
    [ -r "$file" ] || fail "cannot read $file"
done

# elaborate once, then cut the key macros, clock gates and registers
# the macro outputs and register outputs are left undriven, so the solver may give them any value
cat > "$work/cells.v" <<'CELLS'
(* blackbox *) module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in); endmodule
CELLS
TMPDIR=/tmp timeout 120 yosys -q -l "$work/elaborate.log" -p "read_verilog -lib $work/cells.v; \
    read_slang ${sources[*]} --top hlu_bank; hierarchy -top hlu_bank; proc; flatten; \
    delete t:\$dff t:fakeram_256x128 t:ICGx1_ASAP7_75t_L; write_rtlil $work/hlu_bank.il" > /dev/null 2>&1 \
    || fail "Yosys could not elaborate hlu_bank ($work/elaborate.log)"

solve() {
    local name=$1
    shift
    TMPDIR=/tmp timeout 120 yosys -q -l "$work/$name.log" -p "read_rtlil $work/hlu_bank.il; sat $*" > /dev/null 2>&1
    local status=$?
    grep -q -E '^SAT (solving|proof) finished' "$work/$name.log" || fail "Yosys did not finish $name ($work/$name.log)"
    return $status
}

pairs() {
    for way in 0 1 2 3; do
        echo -n " -set g_key_macro[$way].u_sram.rdata[112] $1 -set g_key_macro[$way].u_sram.rdata[127] $2"
    done
}

# the rows must be able to match, or the proofs below say nothing
solve good_pair "-set parity_en_q 1 $(pairs 1 0) -set g_lane[0].match 4'b1111 -verify" \
    || fail "no lane key matches every way with good valid pairs ($work/good_pair.log)"
solve parity_off "-set parity_en_q 0 $(pairs 1 1) -set g_lane[0].match 4'b1111 -verify" \
    || fail "no lane key matches every way with broken valid pairs and PARITY_EN clear ($work/parity_off.log)"

for way in 0 1 2 3; do
    for pair in 0 1; do
        row="g_key_macro[$way].u_sram.rdata"
        lanes=""
        for lane in 0 1 2 3 4 5 6 7; do
            lanes="$lanes -prove g_lane[$lane].match[$way] 0"
        done
        solve "way$way.pair$pair" "-set parity_en_q 1 -set $row[112] $pair -set $row[127] $pair $lanes -verify -show $row" \
            || fail "way $way matches with bits 112 and 127 both $pair ($work/way$way.pair$pair.log)"
    done
done

echo "PASS valid pair: no lane matches a way with a broken valid pair while PARITY_EN is set (4 ways, 8 lanes)"
