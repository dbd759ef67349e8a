=========================================
top-c1: clock tree with a partition trunk
=========================================

The first clock tree of the top (``make top-cts``, ``build/hlu``), on the placement of top-p6
rebuilt with the partition's routed views. The partitions' clock pins are held off the clock
net while the builder makes the band's register tree (``top_pre_cts.tcl``). The post-tree hook
(``top_post_cts.tcl``) then builds the trunk along the band's south side with a tap over each
partition's clock pin, delays the register tree's root until no partition's registers would be
late, and pads each tap until its pin arrival plus the view's insertion delay (353.8 ps at SS,
186.6 ps at FF) meets the band registers' mean. Repair follows with the tree in place.

The trunk balanced the partitions against the band's mean::

    clock: register tree root delayed by 7 buffers
    clock: 47 delay buffers in the partition taps
    clock: band registers' mean 579.5 ps slow, 361.8 ps fast
    clock: gen_bank[3].u_bank pin 373.9 ps, registers 607.3 ps slow; pin 197.9 ps, registers 358.1 ps fast
    clock: gen_bank[0].u_bank pin 348.9 ps, registers 582.2 ps slow; pin 209.5 ps, registers 369.8 ps fast

The band's own tree did not. With the builder's clustering, the leaf net to the control unit's
counters at the west end took 180 ps, and clock gates were grouped up to 425 um apart; the worst
hold path ran from a FIFO entry clocked at 547 ps to a counter clocked at 839 ps (-284 ps), and
hold repair stopped when it reached its buffer limit::

    [INFO RSZ-0046] Found 8720 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 15572 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Leaf clusters of at most 20 registers within 50 um and clock gates in groups of 8 within 50 um
(``CTS_ARGS``) narrowed the worst hold path to -113.6 ps, but 8,918 endpoints still failed hold,
and repair had added 6,974 buffers while the total fell only from -89,374 to -75,980 ps. The run
was stopped. A scratch copy of the same tree read the register arrivals at SS, midway between
early and late, from 492 to 666 ps. The groups lay apart by up to 120 ps: lane front end
registers 542, pair feeds 551, lookup core queues 597, key broadcast 602, control unit 609 to
615, the result path's status registers 643 to 658. The largest groups of hold failures were
the request inputs into the lane front ends (896, since those registers run about 10 ps after
the mean that the input budget counts from, and up to 80 ps), scan hops between clock-gated and
free registers in the queues, FIFOs and feeds (about 1,600), and the key broadcast into the feeds
(805).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (placement parasitics, after the tree)
     - stock clustering
     - 50 um clusters
   * - Hold endpoints failing
     - 8,720
     - 8,918
   * - Worst hold (ps)
     - -284.0
     - -113.6 (during repair)
   * - Setup WNS, flow's constraints (ps)
     - -499.5
     - not read (stopped)
   * - Partition registers against the band's mean, SS (ps)
     - -6 to +38
     - +2 to +31

What is open: the band's register tree must be built as regional subtrees from the trunk, each
balanced to the mean, with the lane front ends and other port registers on leaves near the mean,
before hold repair can converge. Global and detailed routing, fill and GDS of the top were not run.
