=================================================
top-s1: first full sign-off of the top (top-r1)
=================================================

``signoff run signoff/hlu.toml -j 8`` on the dirty GDS of run top-r1, from a checkout of commit
d4326f6, whose RTL the layout was built from (the frozen RTL adds only the kept module of run
eco-trial). The partition's own run on the same commit (``build/signoff/hlu_bank``) ended
SIGNOFF PASS with the figures of bank-s1, for the check of levels. The run was made to see every
class of violation at the top, as the layout is known to be far from closed.

Checks that passed: lock, size, placement, design, equiv, rtl, bench (16 of 16), coverage,
mutants, gatesim (24 of 24, every bench run on the top's netlist from all-ones and random
starts), grid, power, parasitics, corners, ir, constrained, exceptions and sdc.

Checks that failed::

    FAIL  structure    fail unread_input: 18 unread inputs not listed under [[allow]]
    FAIL  crossings    fail unlisted/func: 429 crossings with no [[crossing]] entry
    FAIL  macros       fail lef/hlu_bank: 8 differences from the LEF that the layout was made with
    FAIL  electrical   fail slew/func/SS: 6882 pins over; worst gen_feed[1].u_feed/_1138_/Y 1.324 ns (at most 0.32)
                       fail capacitance/func/SS: 418 pins over; worst gen_feed[1].u_feed/_1138_/Y 82.89 fF (at most 46.08)
    FAIL  slack        fail setup/func/SS: -0.15643 ns, wr_action[6] to gen_feed[0].u_feed/action_q[6]; 63 of 42401 endpoints
                       fail output_setup/func/SS: -0.082873 ns, to scan_out[4]
                       fail hold/func/FF: -0.14238 ns, gen_feed[0].u_feed/key_q[529] to key_q[525]/SI; 3934 of 42400 endpoints
    FAIL  clocks       fail slew/func/TT: 378.22 ps (at most 60), gen_feed[0].u_feed/key_q[514]$_DFF_P_/CLK; 169 of 16870 pins over
                       fail port_skew/func/FF/clk: 0.0593 ns (at most 0.05); 4 of 1512 port registers over
    FAIL  lvs          fail shorts: 926 shorts: VDD to VSS to _084_ to bank_lanes[2], ...

Causes and what was done
========================

- structure and crossings were gaps in the top's configuration, not in the design. The 18
  unread inputs are ``paddr[1:0]``, which the register map ignores, and ``pwdata[31:16]``, since
  no register has a writable field above bit 15; they are now listed with that reason. The
  crossings are the status and handshake synchronisers, the core's out-of-reset flag, and the
  configuration, counter select and snapshot that stay held across their handshakes; with them
  named, ``--only crossings`` passes 8 of 8 on the same layout.
- macros: the top was placed with an earlier abstract of the partition, whose obstructions start
  48 nm further west than those of the views written from the signed-off partition. The next
  placement of the top reads the current views.
- electrical, slack and clocks come from the clock tree and the route of top-r1: long leaves
  (bounded in top-c3), the flow's repair after global routing skipped, and the detailed route
  stopped after two passes.
- lvs: the 926 shorts, VDD to VSS among them, are the router's violations left in the layout.

The remaining misses are listed in ``signoff/pending``. Not judged here: the ECO stage, which
was not run on the top, and flat timing across the partitions, which the project's own scripts
do once the top is clean.
