====
Runs
====

Every run that decided something, in order. Setup figures are at SS (0.63 V, 100 C) in
the functional mode with 5% OCV and 30 ps uncertainty; hold is at FF with 8 ps. Placed
figures are the flow's own reports with ideal clocks, before hold repair. Overflow is
from global routing, where it was run. DRC counts come only from detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
   * - `bank-p1 <bank-p1.rst>`_
     - hlu_bank
     - placement
     - +0.35
     - 0
     - not read
     - not run
     - not run
     - 2,126
   * - `bank-p2 <bank-p1.rst>`_
     - hlu_bank
     - placement
     - +2.80
     - 0
     - -7.9
     - not run
     - not run
     - 2,126
   * - `top-p1 <top-p1.rst>`_
     - hlu
     - placement
     - -2,081.6
     - -8,904,540
     - +0.09
     - not run
     - not run
     - 12,702
   * - `top-p2 <top-p2.rst>`_
     - hlu
     - placement repair (failed: placement did not converge)
     - -7,763.4
     - -24,756,200
     - not read
     - not run
     - not run
     - not read
   * - `top-p3 <top-p3.rst>`_
     - hlu
     - placement
     - +22.3
     - 0
     - -3.1 (slow corner, ideal clock)
     - 237 (estimate, not converged)
     - not run
     - 11,841
