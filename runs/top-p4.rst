===========================================================
top-p4: loop region, flushed pipelines and reset leaves
===========================================================

Global routing of the top-p3 placement was repeated with the paths and the congestion map
written out (``global_route -allow_congestion``, ten extra iterations, 36 minutes). It ended
with 237 overflows and read setup WNS -703 ps at SS in the functional mode::

    -703.2  u_resp_regs/g_bank[7].hit_q[0] -> g_lane[0].u_fifo/g_entry[5].entry_q[19]   12 levels
    -514.2  u_reset_tree/rst -> u_resp_regs/served_e4[22]                                 13 levels
    -453.3  u_core_cfg/parity_en -> gen_feed[3].u_feed/parity_en_q                          9 levels
    -291.5  u_key_bcast/g_lane[3].lane_key_q[81] -> gen_feed[0].u_feed/key_q[417]           4 levels
    -218.2  g_lane[2].u_queue/row_b[7] -> credit_ok                                        16 levels
    -176.0  g_lane[2].u_queue/row_b[7] -> g_lane[2].u_queue/row_b[7]                       14 levels

The map showed the whole band between x = 270 and 560 um near full, with the overflow at
the channel mouths inside pairs 1 and 2, where every feed net crosses from one partition to
the other. The paths had four causes:

- Lane 0's assembly cells lay between 307 and 539 um, and its response path ran east and
  back west, with 240 and 190 ps hops of wire. Each lane read 1,024 value bits and decoded
  every bank's way itself, about twelve levels.
- The core reset left one register at the west end and reached about 12,000 loads, the
  pipeline registers and the result registers among them.
- PARITY_EN crossed 650 um from the control unit to the east feed in one cycle.
- In the loop, ``row_b[7]`` drove its comparators and four arbiters through an INVx1 and
  70 um of wire (204 ps), because the loop's cells were spread among the 3,100 queue key
  flops of the lookup core. The key broadcast lost 570 ps on one detoured net near the
  channel mouth of pair 1.

The fixes, all in this run: the response registers store each served lane's hit and way as
one select bit for each way, so that each bucket's word is an OR of one-hot selects
(``hlu_resp_regs``, ``hlu_lane_assemble``). The pipeline, feed, grant row and result
registers that the reset flushes lost their reset terms. The core reset reaches the lookup
core, the result path and each lane front end through a register of its own (``hlu.sv``).
PARITY_EN passes a register at the band. The loop, found as the fan-in of the slot, pointer,
grant and status registers in the lookup core (5,426 cells), is placed in a square of its
own at 50% on the band's centre line, and the flow alone constrains its paths to 810 ps so
that repair keeps the 190 ps for B0. The feed strips are placed at 15% instead of 30%, the
response registers in strips beside the lookup core, and global routing keeps back 0.10
of M4 to M7 instead of 0.25 (``PRE_GLOBAL_ROUTE_TCL``).

Synthesis gave 54,241 cells in the size check's count (without buffers and ties), 5,131
fewer than top-p3: the lane assembly lost 4,344, the arbiters 1,056 and the result registers
323, and the response registers gained 639. Flops rose by 75 (select bits, reset leaves).
The bench passed all 12 runs with ``latency_cycles`` 9 and ``batch_cycles`` 2.33.

Placement met the flow's constraints to -3.4 ps, which includes the loop's 190 ps. A global
route of three extra iterations (5 minutes, not converged) read::

    -336.6  g_bucket..select_q -> g_lane[1].u_fifo entry        11 levels
    -237.5  u_reset_tree/core_stage_q -> gen_bank_reset[7].bank_rst_n_q
    +177.3  loop, row to row
    +277.2  loop, pending to pending

The map now peaked in two columns at the response strips (x = 330 to 340 and 490 to 500 um),
each 7.8 um wide, where 1,300 response nets arrived and 1,280 value nets left, next to the
channel mouths. Lane 1's path picked bucket B's word at the east strip, then carried the
result 230 um west to its FIFO, because synthesis had merged the bucket-A hit into the
bucket-B OR tree. A route of 30 iterations had not converged after 35 minutes and was
stopped. These results led to top-p5.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS, functional, global-route parasitics)
     - top-p3
     - top-p4
   * - Extra iterations, overflow
     - 10, 237
     - 3, 1,504 (not converged)
   * - WNS, TNS (ps)
     - -703, -1,094,741
     - -337, -141,127
   * - Loop, row to row (ps)
     - -176
     - +177
   * - Loop, pending to pending (ps)
     - +150
     - +277
   * - Wirelength (um)
     - 3,531,067
     - 3,154,280
   * - Cells, size check's count
     - 59,372
     - 54,241

Not checked: the clock tree, hold at FF, the shift mode, and the converged route.
