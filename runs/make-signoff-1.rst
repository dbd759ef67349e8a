===================================================
make-signoff-1: make signoff from a clean checkout
===================================================

``make signoff JOBS=4`` ran on a fresh clone of commit 53c3ec6, with its own empty ``build/``
and at a lower scheduling priority than the routing runs beside it. It rebuilt the partition
from synthesis to GDS and views in 38 minutes, and the top from synthesis through its clock tree
in 41 minutes. The top's global route was stopped by hand at 14:46, seven minutes into its
repair, to free the machine for the detailed route of run top-r1, so the top's sign-off and the
steps that need the top's final database did not run. The summary, as written by
``scripts/signoff_steps.sh``::

    make signoff, finished 2026-12-25 15:23 UTC, commit 53c3ec6

    bank-synth ... bank-views   pass (7 steps)
    top-synth, top-floorplan, top-place, top-cts   pass
    top-route                FAIL     exit 2 (stopped by hand)
    top-eco, top-final       NOT RUN  an earlier build step did not complete
    signoff-bank             FAIL     SIGNOFF FAIL hlu_bank (not signed off): 26 passed; failed: slack
    floorplan-bank           pass
    scan-flush-bank          pass
    vt-share-bank            pass     PASS SLVT share hlu_bank: 0.00%, limit 25%
    reset-x                  pass     PASS reset X run (elaborated)
    reset-x-bad              pass     (four bad inputs rejected)
    vt-share-bad             pass     FAIL SLVT share hlu_bank: 33.33% is over the specification's 25%
    signoff-top, floorplan-top, scan-flush-top, vt-share-top, flat-timing, flat-timing-bad,
    port-skew-bad            NOT RUN  the top build did not complete

    not signed off: 11 steps failed, are open, missing or not run

The rebuilt partition
=====================

The partition rebuilt from a clean checkout is not the signed-off one of run bank-r6, which was
routed from an earlier synthesis and carried forward stage by stage. Its sign-off passed every
check but hold, which two SRAM address pins miss at FF::

    fail hold/func/FF: -0.002504 ns (at least 0), look_row[3] to g_key_macro[2].u_sram/u_macro/addr_in[3];
      2 of 3118 endpoints miss, by 0.00401 ns in all

The path runs from the input port ``look_row[3]`` through its port buffer and one placement
buffer to the macro. The flow's own report of bank-r6 had read 4.7 ps of hold at the same kind of
pin where sign-off read 0.25 ps, so the flow's hold margin leaves too little at the SRAM inputs
for a rebuild to land on the right side. Not done: a larger hold margin on the SRAM inputs, or the
ECO stage applied to the partition in its own build, followed by a new sign-off.
