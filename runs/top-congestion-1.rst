top-congestion-1: where the top's global route overflows at 39.096 um
======================================================================

The top was rebuilt from its floorplan with the routed bank's final views (the
abstract and Liberty written from bank-route-5's filled bank, build folder
``bank_fill``) in place of the tree-stage views of top-route-5, on the flow of
commit a62ccef and top-route-5's synthesis. Channels were 39.096 um, the global
route ran six congestion passes and was handed on with its overflow
(``TOP_GROUTE_PASSES=6 TOP_ALLOW_OVERFLOW=1``), and every stage ran at four
threads. ``make top-cuts`` then wrote the cut-line table and the congestion map
below.

Global route
------------

Repair after the tree left, from ``4_2_cts_repair.log``::

   Timing: legalized SS setup WNS -535.2 ps TNS -480354.1 ps, hold WNS 17.5 ps TNS 0.0 ps
   Timing: legalized FF setup WNS 1.0 ps TNS 0.0 ps, hold WNS 2.1 ps TNS 0.0 ps

From ``5_1_groute.log``::

   M2              528804        206109           38.98%             7 /  1 / 499
   M3              721844        288385           39.95%             0 /  7 / 1060
   M4              553931        241865           43.66%             6 /  1 / 1540
   M5              554988        198519           35.77%             1 /  7 / 1462
   M6            57571499        251025            0.44%            10 /  1 / 5399
   M7             6461417        363499            5.63%             1 /  7 / 2221
   Timing: groute SS setup WNS -597.4 ps TNS -627998.2 ps, hold WNS -78.3 ps TNS -141.0 ps
   Timing: groute FF setup WNS -92.7 ps TNS -3864.4 ps, hold WNS -72.1 ps TNS -662.3 ps

The overflow fell from 21,764 (top-route-5) to 12,181, but the M6 and M7
resources of 57.6 million and 6.5 million tracks are impossible. The router's
capacity wrapped round in 646 gcells: 380 on M6 in the gcell column that
straddles the east banks' west edge, 232 on M4 along the staging macros' pin
edge and 34 on M7 along the north banks' south edge. Those gcells offer 249
tracks where at most 10 cross, so the 3,723 wires that the router put on M6
along the east wall count no overflow. With the tree-stage abstract,
top-route-5's route had the same 232 on M4 but none on M6 or M7. The global
route stage now counts these gcells as congested, and the map marks them in
violet.

.. image:: ../doc/images/tl1_top_congestion.png

*Overflow by gcell on the horizontal layers (left) and the vertical layers
(right): yellow is 1, orange 2 or 3, red 4 and more; violet marks a wrapped
capacity. Made by* ``make top-cuts`` *from this run.*

The router's tracks
-------------------

The global router halves M6 and M7 wherever a macro obstructs the layer below.
This is its rule for layers whose default via is wide against the pitch, and
the stored capacities match it (4 tracks of 9 a gcell). The bank obstructs M5 everywhere and M6 outside its corridor, so each corridor
keeps about 200 of its 474 free M6 tracks in the router, and M7 over a bank
keeps 801 of 1,893. Over a bank the M6 and M7 reserve of 10% changes nothing,
because the halving comes after it (a trial without the reserve there gave the
same capacities). The table's "tracks in the router" are the spare tracks that
the route left plus the routed nets, so they are an upper bound where a
stretch overflows.

Cut lines
---------

Each cut is a line across the whole die. "Nets across" counts the nets of the
placed netlist whose pins lie on both sides of it, the least number of wires
that must cross it. Vertical lines are crossed on M2, M4 and M6, horizontal
ones on M3, M5 and M7, and the free tracks are counted from the macro, supply
and pin shapes with the stage's reserve of 25% on M2 to M5 and 10% on M6 and
M7.

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets across
     - Stretch
     - Free tracks after the reserve
     - Tracks in the router
     - Routed nets
   * - west arm (x = 68.580)
     - 694
     - south row
     - 426 (M6 426)
     - 203
     - 127
   * - 
     - 
     - horizontal channel
     - 1,775 (M2 651, M4 609, M6 515)
     - 1,726
     - 581
   * - 
     - 
     - north row
     - 394 (M6 394)
     - 179
     - 4
   * - vertical channel, west wall (x = 137.160)
     - 1,755
     - south row
     - 428 (M6 428)
     - 636
     - 458
   * - 
     - 
     - horizontal channel
     - 1,775 (M2 651, M4 609, M6 515)
     - 1,871
     - 1,418
   * - 
     - 
     - north row
     - 396 (M6 396)
     - 249
     - 114
   * - vertical channel, centre (x = 156.708)
     - 2,716
     - south row
     - 6,216 (M2 2286, M4 2143, M6 1787)
     - 5,695
     - 2,222
   * - 
     - 
     - horizontal channel
     - 1,778 (M2 651, M4 610, M6 517)
     - 1,730
     - 1,213
   * - 
     - 
     - north row
     - 6,219 (M2 2286, M4 2144, M6 1789)
     - 5,812
     - 676
   * - staging column (x = 172.066)
     - 1,681
     - south row
     - 2,598 (M2 423, M4 388, M6 1787)
     - 2,534
     - 772
   * - 
     - 
     - horizontal channel
     - 692 (M2 91, M4 84, M6 517)
     - 727
     - 694
   * - 
     - 
     - north row
     - 2,600 (M2 422, M4 389, M6 1789)
     - 2,555
     - 403
   * - vertical channel, east wall (x = 176.256)
     - 1,585
     - south row
     - 428 (M6 428)
     - 477
     - 440
   * - 
     - 
     - horizontal channel
     - 1,870 (M2 746, M4 609, M6 515)
     - 1,413
     - 954
   * - 
     - 
     - north row
     - 396 (M6 396)
     - 307
     - 259
   * - east arm (x = 244.836)
     - 1,139
     - south row
     - 426 (M6 426)
     - 201
     - 18
   * - 
     - 
     - horizontal channel
     - 1,775 (M2 651, M4 609, M6 515)
     - 1,760
     - 1,254
   * - 
     - 
     - north row
     - 394 (M6 394)
     - 178
     - 2
   * - south arm (y = 68.580)
     - 1,761
     - west column
     - 1,703 (M7 1703)
     - 806
     - 349
   * - 
     - 
     - vertical channel
     - 1,836 (M3 792, M5 567, M7 477)
     - 1,813
     - 1,000
   * - 
     - 
     - east column
     - 1,703 (M7 1703)
     - 809
     - 422
   * - horizontal channel, south wall (y = 137.160)
     - 2,122
     - west column
     - 1,703 (M7 1703)
     - 1,054
     - 444
   * - 
     - 
     - vertical channel
     - 1,836 (M3 792, M5 567, M7 477)
     - 1,844
     - 1,349
   * - 
     - 
     - east column
     - 1,703 (M7 1703)
     - 1,061
     - 598
   * - horizontal channel, centre (y = 156.708)
     - 3,313
     - west column
     - 6,547 (M3 2857, M5 1987, M7 1703)
     - 6,427
     - 1,019
   * - 
     - 
     - vertical channel
     - 1,684 (M3 639, M5 568, M7 477)
     - 1,653
     - 1,208
   * - 
     - 
     - east column
     - 6,552 (M3 2856, M5 1993, M7 1703)
     - 6,569
     - 2,310
   * - horizontal channel, north wall (y = 176.256)
     - 2,131
     - west column
     - 1,703 (M7 1703)
     - 864
     - 550
   * - 
     - 
     - vertical channel
     - 1,857 (M3 813, M5 567, M7 477)
     - 1,876
     - 1,397
   * - 
     - 
     - east column
     - 1,703 (M7 1703)
     - 907
     - 618
   * - north arm (y = 244.836)
     - 279
     - west column
     - 1,703 (M7 1703)
     - 806
     - 1
   * - 
     - 
     - vertical channel
     - 1,857 (M3 813, M5 567, M7 477)
     - 1,800
     - 285
   * - 
     - 
     - east column
     - 1,703 (M7 1703)
     - 808
     - 1

Hotspots
--------

The south corridors where they meet the vertical channel. 458 routed nets
cross the west wall in ``u_bank0``'s corridor, against about 200 M6 tracks in
the router: the bank's 128 quad bits and 75 miss bits, 38 request bits of
``u_bank1`` and 137 nets with no bank pin, many of them south-edge ports that
stand under the bank on M7. What does not fit steps over the bank's edge,
where no horizontal layer is open, so the overflow spreads over
``u_bank0``'s east edge from the die's edge to y = 130 um.

Beside the list and staging macros. The list macro stood at the centre against
the east wall and closed 33.6 um of the horizontal channel's 39.1 um to M1 to
M4. Across the staging column the channel keeps 692 free tracks, almost all on
M6, and 694 nets crossed there.

Below the north banks' lower pin rows. Between the horizontal channel and the
north banks' corridors only M7 is open, at 4 tracks a gcell in the router.
Between 29.7 and 57 um from the bank's west edge 245 pins (half of the fill
data, the fill line and the miss data) stand in 27.3 um, 9.0 a micron, and the
router gives M7 7.0 tracks a micron there.

Not run
-------

No detailed route was run on this global route, since it overflows.
