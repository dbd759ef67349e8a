=============================================
top-p2: placement with the pair feed stage
=============================================

The second placement of the top, on the RTL with the pair feed stage and the partition's
bank-p2 views (``make top-place TOP_WORK=build/hlu_p2``).

The floorplan script first refused the outline, because its count of nets crossing the band
beside the lookup core took every feed-to-partition net as crossing::

    outline: 3556 nets cross the band west of the lookup core and 3683 east of it
    outline: die 833.922 x 383.400 um (2.18:1), core 831.330 x 381.240 um
    [ERROR FLW-0912] die aspect 2.18:1 is not about 2.5:1

Those nets stay below their feed, so the count now takes a feed's inputs in their place::

    outline: 2503 nets cross the band west of the lookup core and 2631 east of it
    outline: 36.46 horizontal tracks per um on M4 and M6, 60% usable, band 120.42 um
    outline: die 833.922 x 335.340 um (2.49:1), core 831.330 x 333.180 um

Synthesis gave 63,897 cells of the top's own, of which 18,668 (29.2%) are SLVT.

Global placement did not converge. With a target density of 0.4, routability mode and the
placement regions of the lookup core and lane front ends, the overflow stayed near 0.40 from
about iteration 1,500 to past 6,800. The flow's metrics after it::

    globalplace__timing__setup__ws   -29676.9
    globalplace__design__instance__count__stdcell 82197
    placeopt__timing__setup__ws      -7763.44
    placeopt__timing__setup__tns     -24756200.0
    placeopt__design__instance__count__stdcell 309311

Repair then added about 227,000 buffers, which shows cells spread far from their nets rather
than a path that logic can fix. The run is recorded as failed at placement. The cause is not
diagnosed yet; the regions, which hold 8,170 dummy instances in the placer, and the density
target are the first suspects, since top-p1 ran without the stuck overflow. Detailed placement
had not finished when this record was written, and no layout picture was taken.
