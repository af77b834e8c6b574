top-congestion-2: the hotspot fixes at 39.096 um
=================================================

The three hotspots of top-congestion-1 were taken one at a time on the same
39.096 um floorplan, the routed bank's views and four threads, from commit
130230b on. The first step was built from its floorplan to global route with
six passes, as in top-congestion-1. The second was built from its pins with
the stage's 30 passes, at two threads beside the 35.64 um build of
top-channels, and its tree database was then routed again with six passes at
four threads.

List macro out of the horizontal channel
----------------------------------------

The list macro now stands mirrored (MY) against the west wall of the north
arm, above ``u_bank2``'s corridor, with its pins facing east into the vertical
channel. Across the staging column the horizontal channel then keeps 1,778 free
tracks on M2, M4 and M6, where 692 were left beside the macro, and 1,203 nets
cross there. The six-pass overflow fell from 12,181 to 6,213::

   M6            57571499        213623            0.37%             5 /  1 / 3214
   M7             6461417        363499            5.25%             1 /  5 / 1662
   Total         66391815       1524619            2.30%            13 / 12 / 6213

In the same build the 10% reserve on M6 and M7 was dropped over the banks and
kept in the cross. The router's capacities over the banks came out the same
gcell for gcell, because its halving there comes after the reserve, so that
change was taken out again.

South ports at the mouth
------------------------

The 711 south-edge ports now take M5 and M7 slots at the vertical channel's
mouth and then M3 slots there (338, 278 and 95), and none stands under a bank.
From ``5_1_groute.log`` after 30 passes and 67 minutes::

   M3              721418        328075           45.48%             0 /  2 / 216
   M5              555005        200619           36.15%             1 /  2 / 1719
   M6              654311        220710           33.73%             3 /  1 / 4997
   M7             1290420        355846           27.58%             1 /  2 / 2651
   Congestion: 228 gcells on M4 hold more tracks than cross them, with 807 wires on them
   Timing: groute SS setup WNS -719.4 ps TNS -880850.7 ps, hold WNS -52.7 ps TNS -549.8 ps
   Timing: groute FF setup WNS -124.9 ps TNS -2721.1 ps, hold WNS -70.2 ps TNS -14533.9 ps

The same database routed again with six passes gave 14,340, of it 7,435 on
M6. Neither figure can be set against the first step's 6,213, because the M6
column along the east wall no longer wrapped round, so the wires along
``u_bank1``'s west edge now count. In the builds where it wrapped, six south
ports stood on M7 in that gcell column (``fill_data[562]`` to ``[567]``, x =
176.06 to 176.74 um). Here none stands there, and the column kept its
capacity. The router's code was not read to confirm the cause. The 228 gcells that still wrap lie along the staging
macros' M4 pin edge. At six passes the ports' move took ``u_bank0``'s corridor
mouth from 421 to 363 routed nets, but the overflow counted in and around that
corridor rose from 2,607 to 5,607, so the move is not shown to pay for itself
yet.

What is left
------------

.. image:: ../doc/images/tl1_top_congestion_2.png

*Overflow by gcell after both fixes, horizontal layers left and vertical layers
right, coloured as in top-congestion-1. Made by* ``make top-cuts`` *from this
run's second step.*

Of the 9,603, 550 lie in the channels (the south arm beside the fourth staging
macro) and the rest over the banks: 3,733 in and above ``u_bank0``'s corridor
near its east edge, 3,365 in and above ``u_bank1``'s, and 1,348 in the strips
below the north corridors. ``u_bank0``'s corridor mouth still carries 391
routed nets against about 156 tracks in the router, and what does not fit
steps over the bank's edge. The south arm holds the fill register, the staging
macros and the install sequencer, so the nets between them and the south banks
take the shortest way, sideways into the banks, where only the corridor is
open. No step of this run moved that logic. Where it must sit, so that its
nets reach the south banks from the horizontal channel on M7, is the next
fix.

The other global router was tried once as a diagnostic on the second step's
database (``global_route -use_cugr``, four threads). It ran in 26 seconds and
ended with 28,758 nets and 26,684 wire units in overflow by its own count. It
writes no congestion report, so the stage's overflow check cannot judge its
route, and it was not taken further.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (global route, 39.096 um)
     - top-congestion-1
     - list macro moved (6 passes)
     - and south ports at the mouth (6 passes)
     - the same (30 passes)
   * - overflow
     - 12,181
     - 6,213
     - 14,340
     - 9,603
   * - of it on M6
     - 5,399
     - 3,214
     - 7,435
     - 4,997
   * - gcells with a wrapped capacity
     - 646
     - 642
     - 228
     - 228
   * - routed nets in ``u_bank0``'s corridor mouth
     - 458
     - 421
     - 363
     - 391
   * - nets across the staging column in the horizontal channel, against free tracks
     - 694 of 692
     - 1,203 of 1,778
     - 1,221 of 1,778
     - 1,258 of 1,778
   * - overflow in the strips below the north corridors
     - 2,318
     - 2,171
     - 2,798
     - 1,348
   * - after repair on the tree, setup WNS at SS / FF
     - -535.2 / +1.0 ps
     - -489.0 / +52.5 ps
     - -483.2 / -39.4 ps
     - -483.2 / -39.4 ps
   * - after repair on the tree, hold WNS at SS / FF
     - +17.5 / +2.1 ps
     - -35.9 / -44.3 ps
     - -10.4 / -34.6 ps
     - -10.4 / -34.6 ps
   * - global route, setup WNS at SS / FF
     - -597.4 / -92.7 ps
     - -588.6 / -26.0 ps
     - -630.5 / -88.0 ps
     - -719.4 / -124.9 ps
   * - global route, hold WNS at SS / FF
     - -78.3 / -72.1 ps
     - -66.1 / -79.4 ps
     - -49.1 / -66.1 ps
     - -52.7 / -70.2 ps

Not run
-------

No step reached zero overflow, so no detailed route was started. The worst
setup paths of these builds were not examined, so it is not known why the
30-pass route reads 131 ps worse at SS than the six-pass one.
