include = "signoff/hlu_bank.limits.toml"
design = "designs/hlu_bank.json"

[files]
synth = "build/hlu_bank/results/asap7/hlu_bank/base/1_2_yosys.v"
odb = "build/hlu_bank/results/asap7/hlu_bank/base/6_final.odb"
gds = "build/hlu_bank/results/asap7/hlu_bank/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/hlu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hlu_bank.shift.sdc"]

# partition budgets: inputs arrive by 550 ps, outputs leave by 200 ps
[[timing.port]]
name = ["look_*", "key_*", "wr_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["resp_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# the partition's own ports, beside the top's bench, which reaches only the operations that the top issues
[[extra_bench]]
top = "hlu_bank_tb"
files = ["tb/models/fakeram_256x128.sv", "tb/hlu_ref_model.sv", "tb/hlu_tb_keys.sv", "tb/hlu_bank_tb.sv"]
inc = ["tb"]
plusargs = ["+test=operations"]
