=====================================================
top-p6: loop and responses in the band's upper half
=====================================================

top-p5 left the overflow at the bottom of the band's centre, where the loop and the response
registers lay on the feed strips of pairs 1 and 2 and under the key broadcast, and two relays
still crossed the die in one hop. The fixes, all in this run:

- The loop and the two halves of the response registers now stand side by side under the lane
  front ends, and the rest of the lookup core below them down to the feeds
  (``top_regions.tcl``). Their nets run up to the lanes, and the band's south side is left to
  the feed nets and the key broadcast.
- A region between the two middle lane front ends holds the port gate, the first register of
  each partition's reset and the first PARITY_EN register, so that each relay's long hop is
  cut in two and the port gate sits among the result pins.
- The repair after legalisation works to 50 ps of slack (``top_place_repair.tcl``), since
  global routing reads the band's long paths 30 to 60 ps slower than the placement estimate.

The netlist is top-p5's: 53,939 cells in the size check's count, 16,870 flops. Placement
reached 62.1% utilization with 12,540 um2 of cells, 23.1% of them SLVT, and the sign-off
constraints read WNS +60.5 ps on placement parasitics.

Global routing on a copy of ``3_place.odb`` with the hook's layer capacities
(``global_route -congestion_iterations 10``) converged in 13 minutes::

    Total         20741496       4515156           21.77%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2910768 um

On its parasitics, at SS in the functional mode::

    -43.2  u_queue/entry[49] -> scan_out[4]                    band scan chain end, 9 levels
    -41.5  upd_clear -> u_lookup_core/u_update/wr_inject         5 levels
    -25.8  upd_clear -> u_lookup_core/u_update/inject_pending    5 levels
     -6.2  u_reset_tree/port_open -> res_tag[31]                 9 levels
    +158.1 response registers -> lane FIFO
    +192.6 loop, row to row
    +299.6 loop, pending to pending
    +202.5 loop, slot to the credit flag

Hold read +12.2 ps at SS with ideal clocks. The scan path ends a band chain on a lookup core
flop about 330 um from the west edge. The update port takes its inputs at 500 ps after the
clock, and its registers are placed with the lookup core on the band's south side, about
270 um from the update pins.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (SS, functional, global route)
     - top-p3
     - top-p5
     - top-p6
   * - Extra iterations, overflow
     - 10, 237
     - 3, 3,178
     - 10, 0
   * - WNS, TNS (ps)
     - -703, -1,094,741
     - -435, -1,848
     - -43.2, -122.3
   * - Response path (ps)
     - -703
     - -20
     - +158
   * - Loop, row to row (ps)
     - -176
     - +168
     - +193
   * - Loop, pending to pending (ps)
     - +150
     - +292
     - +300
   * - Core reset (ps)
     - -514
     - +182
     - +145
   * - Wirelength (um)
     - 3,531,067
     - 3,112,298
     - 2,910,768
   * - Cells, size check's count
     - 59,372
     - 53,939
     - 53,939

These figures are from ideal clocks and global-route estimates, before any repair at that
stage. Not checked here: the clock tree, hold at FF, the shift mode and detailed routing.
