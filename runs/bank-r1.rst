==========================================
bank-r1: clock tree and first routed layout
==========================================

The first run of ``hlu_bank`` past placement, from the bank-p2 database through the clock
tree (``make bank-cts``), global and detailed routing (``make bank-route``), fill and GDS
(``make bank-final``).

Clock tree
==========

The SRAM clock pins are taken off the clock net before the tree is built, so that the tree
builder makes no macro tree for them. After the tree, each SRAM gets its own BUFx12f beside
its clock pin, fed from the first-level branch nearest to it, which runs about 110 ps ahead of
the registers' mean at the slow corner. The SRAMs then capture 20 to 45 ps ahead of the
registers, which takes part of the SRAM's 50 ps hold off the input and write-data paths and
gives the compare path the same time::

    clock: g_key_macro[0].u_sram/u_macro at 152.3 ps, registers' mean 196.5 ps at the slow corner
    clock: g_key_macro[1].u_sram/u_macro at 175.1 ps, registers' mean 196.5 ps at the slow corner

Hold is repaired at both corners with a 10 ps margin, since every partition input has a
minimum delay of 0 against the registers' mean. Of the 1,223 endpoints, most are the 896 key
registers and the scan inputs. With the platform's buffer list, repair inserted 3,947 buffers.
With the HB delay cells released for this one repair, it inserted 1,487, and those are kept.

First route
===========

Global routing had no overflow (23% of the resources used) and 0.34 ps of setup slack at
the slow corner. Detailed routing converged to no violations in 28 minutes. The flow's
extraction after routing then showed 72 pins over their slew limit and the worst setup path
on a scan enable pin::

    place4910/Y (BUFx10_ASAP7_75t_L)   fanout 96   slew 113 ps
    g_lane[4].key_q[108]$_DFF_P_/SE    slew 437 ps (limit 320)   slack -12.69 ps

The placer had buffered the scan enable into leaf nets of up to 96 loads over about 25 um.
The global-route estimate in a fresh session already showed 390 ps at their far pins, but the
repair in the global-route stage did not count them. A repair on extracted parasitics at the
end of the route stage was tried on the saved database and failed: after 842 nets had been
ripped up, the router reported 306,322 markers at 30% of its first pass and crashed. The fix
went upstream instead. The post-tree hook sets a fanout limit of 32 for its own repair, which
split 22 nets with 36 buffers, and bank-r2 routed from there.

==========================  ==============  ==============  ==============
figure                      bank-p2 placed  bank-r1 tree    bank-r1 routed
==========================  ==============  ==============  ==============
setup WNS at SS (ps)        +2.80           -4.48           -12.69
setup TNS (ps)              0               -4.48           -251.8
hold WNS (ps)               -7.87           +9.95           +2.12
global-route overflow       not run         0               0
router violations           not run         not run         0
standard-cell area (um2)    2,126           2,353           2,356
==========================  ==============  ==============  ==============

The tree and routed figures come from the flow's databases in a session of their own, with
both corners loaded and, after routing, the flow's extraction read for each corner. The
sign-off checks were not run on this layout.
