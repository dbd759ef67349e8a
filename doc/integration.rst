==============================
Dinant-HLU integration notes
==============================

Dinant-HLU is delivered as the hard macro ``hlu``, with the bank partition ``hlu_bank``
hardened once inside it. It is placed once in each packet-processing engine, next to
the engine's SIMT core cluster, whose lane order its north-edge pins follow. Its ports
and registers are specified in *Dinant-HLU ports and registers*.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Pin
     - Edge
     - Requirement
   * - ``clk``
     - north, centre
     - 1.0 GHz in functional operation, 100 MHz in scan shift
   * - ``pclk``
     - west
     - 100 MHz, asynchronous to ``clk``. 100 MHz in scan shift.
   * - ``rst_n``
     - north, centre
     - Active low. May be asserted and released at any time. Held low for at least 8
       ``pclk`` periods (80 ns).
   * - ``presetn``
     - west
     - Active low. May be asserted and released at any time. Held low for at least 8
       ``pclk`` periods (80 ns).

The minimum reset length holds for each reset alone and for both together. Both
clocks must run during it, ``clk`` at 1.0 GHz. Both resets are needed at power-up, because the SRAMs and
flops start from unknown values, and after a return from scan shift. The unit clears
its table after each core reset, and the request and update ports open 256 cycles or
more after ``rst_n`` rises. ``scan_mode`` and ``scan_en`` are tied to 0 in functional
operation.

Port timing
===========

The budgets outside the macro count from the mean clock arrival at the port registers
and are met by the engine.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Ports
     - Outside delay
     - Clock
   * - ``req_*``
     - 400 ps
     - ``clk``
   * - ``res_*``
     - 450 ps
     - ``clk``
   * - ``upd_*``
     - 500 ps
     - ``clk``
   * - APB
     - 4.5 ns
     - ``pclk``

Each input is characterised with a ``BUFx4_ASAP7_75t_R`` driver and each output with a
5 fF load.

Pins
====

Request, result and update pins sit on the north edge. Lane 0 is at the west, and each
lane's request and result pins sit together, 158 to a lane, over the middle half of
the edge. The update port's pins lie east of lane 7, and ``clk`` and ``rst_n`` sit at the
centre. APB and scan pins sit on the west edge. The order follows the lane numbering of
the SIMT core cluster and is kept in the pin table of the floorplan scripts, from which
the pins are placed.

The macro routes signals on M1 to M7, and M8 and M9 carry its power grid. Supply is fed
at bump sites on M9. The static drop inside the macro stays within 3% per rail,
assuming 3 mW for each SRAM macro.

Partition reuse
===============

``hlu_bank`` is hardened once and placed eight times in one row under the band,
unturned and unmirrored, with channels of at most 12 um. All copies use the same
views. The top balances the clock taps against the partition's insertion delay from
those views, so a partition rebuilt with a different insertion delay needs the top's
clock tree rebuilt as well.

Views
=====

The A0 and B0 steppings are both delivered, each for ``hlu`` and ``hlu_bank``, as GDS, LEF,
Liberty for each sign-off corner, the netlist, SPEF and the SDC of each mode
(``func`` and ``shift``). Each SDC holds the sign-off constraints of its mode, written out
as plain SDC on the final database, with ``scan_en`` and ``scan_mode`` held at 0 in ``func``
and at 1 in ``shift``, and without the bounds that only the implementation flow uses. The
Liberty views are characterised under the ``func`` file. The SRAM macro has only a typical
model, so figures that rest on it are estimates.

Slow path
=========

The slow path installs, moves and removes entries through the update port and must
follow these rules:

- An entry goes into a way of bucket A or bucket B of its tuple, computed with the
  hashes and seeds in use, as given in the specification, section Hashing.
- Updates become visible to lookups as stated in *Dinant-HLU ports and registers*,
  section An update and lookups on one entry.
- When an entry moves to its other bucket, the new copy is written first. The update
  that removes the old copy, a clear or a write of another key over it, is transferred
  at least T cycles after that write. T is given in the specification, section
  Arbitration, merge and replay, and the same value serves A0 and B0.
- One tuple can be held under at most eight table IDs at once, because all of them
  share one pair of buckets.
- After a seed change, entries installed under the old seeds are found only where the
  new seeds map them to the same buckets, so they must be installed again.
