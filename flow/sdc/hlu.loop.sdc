# the arbitration loop keeps 190 ps for the B0 priority flag, so the flow repairs it to 810 ps; it runs
# from the slot, pointer and reservation registers to every register that the pick and merge reach
set loop_starts [get_cells {u_lookup_core/g_lane*.u_queue/pending_* u_lookup_core/g_lane*.u_queue/row_*
  u_lookup_core/g_lane*.u_queue/select_* u_lookup_core/g_lane*.u_queue/slot_lane_valid*
  u_lookup_core/g_lane*.u_queue/head* u_lookup_core/g_lane*.u_queue/count* u_lookup_core/g_lane*.u_queue/credits*
  u_lookup_core/g_bank*.u_arbiter/mask* u_lookup_core/u_update/reserved* u_lookup_core/u_update/bank_open*}]
set loop_ends [concat $loop_starts [get_cells {u_lookup_core/g_bank*.u_arbiter/op_q* u_lookup_core/g_bank*.u_arbiter/row_q*
  u_lookup_core/g_bank*.u_arbiter/lanes_q* u_lookup_core/credit_ok* u_lookup_core/core_idle* u_lookup_core/lane_done*
  u_lookup_core/lane_placeholder* u_lookup_core/lost_*}]]
set_max_delay 810 -from $loop_starts -to $loop_ends
