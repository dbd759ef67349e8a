=====================================================================
top-e7: second round of the partition pin ECO, on top-e6's route
=====================================================================

``make top-eco-pins HLU_ECO_PIN_ODB=5_route_pins1.odb HLU_ECO_PIN_SPEF=5_eco_pins1_after.spef
HLU_ECO_PIN_CELL_SLEW=310`` at commit 14fbb2f runs the stage of run top-e6 again, on top-e6's
routed database and extraction (copied to those names, with the first round's reports kept as
``5_eco_pins1*.rpt``). Besides the partition pins over 300 ps it lists the cell input pins over
310 ps, whose buffers go halfway between driver and pin in both directions. A first start stopped
at once: its new buffers took the names of the first round's (commit 14fbb2f gives them the next
free ones).

The stage's report (``5_eco_pins.rpt``)::

    before: setup 5.6 ps, hold 4.1 ps, 39 pins over their slew limit
    partition pins over 300 ps at the slow corner: 160 on 159 nets
    cell pins over 310 ps at the slow corner: 6
    buffers added: 166
    changed or new cells: 166, locked: 83870
    nets routed again: 330

Five of the six cell pins are repair buffers' inputs (``wire*``), 102 to 108 um from their
drivers, and one a feed register's D input. The hold slack read at the listed pins was 63.1 ps
and more (59.7 ps in the first round). The plain global route of the 330 nets took 9 overflow iterations and ended with none
(1 min 11 s)::

    Total         19349545         48972            0.25%             0 /  0 /  0

The detailed route of the whole die started from those guides and read 54,426 violations after
its first pass. The machine was replaced while that route ran: the run ended there, and with it
every result in ``build/`` (the routed databases of top-e5 and top-e6 among them). No figure of
this round exists beyond those above. A layout of the top is now rebuilt from a clean checkout
with the present flow (run make-signoff-3), whose placement sees the partitions' pin limits; the
pin ECO, which was written for top-e5's database, is not run on it unless its pins need it.
