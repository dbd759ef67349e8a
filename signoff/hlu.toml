include = "signoff/hlu.limits.toml"
design = "designs/hlu.json"
patience = 4

[files]
synth = "build/hlu/results/asap7/hlu/base/1_2_yosys.v"
odb = "build/hlu/results/asap7/hlu/base/6_final.odb"
gds = "build/hlu/results/asap7/hlu/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "hlu_bank"
lef = "build/hlu_bank/views/hlu_bank.lef"
gds = "build/hlu_bank/results/asap7/hlu_bank/base/6_final.gds"
lib = { slow = "build/hlu_bank/views/hlu_bank_slow.lib", typical = "build/hlu_bank/views/hlu_bank_typical.lib", fast = "build/hlu_bank/views/hlu_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/hlu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hlu.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are synchronised in each clock domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]",
  "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]",
  "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word aligned, so paddr[1:0] is ignored, and no register has a writable field above bit 15"
