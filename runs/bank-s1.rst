=======================================
bank-s1: full sign-off of hlu_bank
=======================================

The routed partition of run bank-r6 was signed off again with
``signoff run signoff/hlu_bank.toml -j 6`` (8 minutes), on the RTL of commit d3e41e3. The
first full run on bank-r6 had left one item open: gate-level simulation failed 24 of 24 runs
from the random starts seed1 and seed3, where the result path's assertion ``zero_while_idle``
fired at 2 ns, on the synthesized and the routed netlist alike. The registers of the reset tree
start at random values there, so the synchronised reset could read low for a few cycles before
the reset from the ports reached it. The assertions now wait until the synchronised reset has
been high for eight cycles (``hlu_reset_seen``, which feeds assertions only), and the
partition's netlists are unchanged.

The verdict::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: synth_cells=15315 cell_area_um2=2286.8 power_mw=34.968 setup_slack_ns=0.004285
             hold_slack_ns=0.000248
    SIGNOFF PASS hlu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - bank-r6, first full run
     - bank-s1
   * - Verdict
     - OPEN (gatesim)
     - PASS
   * - Gate-level runs passing
     - 0 of 24
     - 24 of 24
   * - Setup, hold WNS (ps)
     - +4.3, +0.25
     - +4.3, +0.25

Setup and hold margins are both thin. Flat timing at the top, where hold inside a partition can
read a few picoseconds worse than alone, has not been run on the routed partition.
