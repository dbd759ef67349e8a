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

[[crossing]]
scheme = "synchroniser"
from = ["u_control.idle_q", "u_control.sweep_done_q", "u_control.u_cfg_copy.ack_q", "u_control.u_cfg_copy.need_cfg",
  "u_control.u_cfg_copy.request_q", "u_control.u_core_cfg.seed_pending", "u_control.u_counter_read.ack_q",
  "u_control.u_counter_read.request_q"]
reason = "status flags, and the request and acknowledge levels of the configuration copy and the counter read, each held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["u_control.u_reset_tree.core_up_q"]
reason = "the core's out-of-reset flag, synchronised into the pclk domain, where it clears and blocks the injection arm"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_cfg_copy.hold_ctrl", "u_control.u_cfg_copy.hold_arm", "u_control.u_cfg_copy.hold_seed_a",
  "u_control.u_cfg_copy.hold_seed_b"]
reason = "configuration held in the pclk domain from the request until the acknowledge; the core loads it when the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_counter_read.select_q"]
reason = "the counter select is held from the read request until its acknowledge; the core uses it when the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_counter_read.snapshot"]
reason = "the counter snapshot is held from the core's acknowledge until the next request; prdata takes it when the synchronised acknowledge arrives"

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
