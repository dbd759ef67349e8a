==========================================================
top-p5: response registers by half, beside the loop
==========================================================

top-p4 left the response path 337 ps short at global route, because each lane's word select
crossed between the two response strips and back to the lane's FIFO, and the strips made two
hot columns in the congestion map. Each half of the banks now has its own response registers
(``hlu_resp_regs``, instantiated for each half in ``hlu_result_path``), which also pick every
lane's hit, way and action word of that half. Only those results, 35 bits a lane, leave each
half, and the lane assembly chooses between the two halves beside its FIFO. Synthesis keeps
the modules apart, so the bucket-A hit can no longer be merged into the bucket-B OR tree. The
two halves are placed on either side of the loop at 45%. A partition's reset and PARITY_EN
each pass two registers, so that one of them can sit halfway along the die.

Synthesis gave 53,939 cells in the size check's count and 16,870 flops. The bench passed all
12 runs, ``latency_cycles`` 9.

Timing-driven global placement stopped twice in its repair, on the port buffer of
``res_ready``, both with the repair kept and with it virtual::

    [CRITICAL RSZ-2008] buffering pin input1054/Y: wire step options empty

Global placement is therefore run without timing weights (``GPL_TIMING_DRIVEN = 0``), and the
regions and the repair after legalisation carry the timing.

On placement parasitics the sign-off constraints read WNS -499 ps, on the scan output of
partition 7, which crosses the die to the west edge in the functional mode. A partition's
``scan_out`` carries no function there and is timed in the shift mode, so its setup is now
left out of the functional mode, as its ``scan_in`` already was. Without it the placed WNS was
-0.2 ps, on the port gate to the result outputs.

A global route of three extra iterations read::

    -435.3  u_reset_tree/core_stage_q -> gen_bank_reset[7].bank_stage_q    17 levels
    -150.7  parity_en_q -> gen_feed[3].u_feed/parity_en_q                   7 levels
     -30.7  u_reset_tree/port_open -> res_tag[0]                           10 levels
     -19.8  g_bucket[0]..g_bank[0].select_q[28] -> g_lane[7].u_fifo entry    7 levels
    +168.4  loop, row to row
    +292.2  loop, pending to pending

Without timing weights the placer put both registers of each relay next to the far end, so
the first hop still crossed the die. The overflow grew to 3,178 and now sat at the bottom of
the band's centre, from 330 to 530 um and up to about 40 um above the partitions, where the
loop and the response registers lay on top of the feed strips of pairs 1 and 2 and under the
key broadcast. These results led to top-p6.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS, functional, global route of 3 iterations)
     - top-p4
     - top-p5
   * - Overflow
     - 1,504
     - 3,178
   * - WNS, TNS (ps)
     - -337, -141,127
     - -435, -1,848
   * - Response path (ps)
     - -337
     - -20
   * - Loop, row to row (ps)
     - +177
     - +168
   * - Cells, size check's count
     - 54,241
     - 53,939

Not checked: the clock tree, hold at FF, the shift mode, and a converged route.
