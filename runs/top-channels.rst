top-channels: three attempts at the specification's 12 um channel
==================================================================

The specification limits the top's channels to 12 um. Three well-founded
attempts have now missed it. The channel stays at 39.096 um, where the global
route of top-congestion-2 leaves 9,603 overflow after 30 passes. That is the
lowest figure with the routed bank's views in which no M6 or M7 gcell has a
wrapped capacity (the six-pass 6,213 of the list macro's move alone leaves
380 such gcells on M6 uncounted).

The attempts
------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Channel
     - Basis
     - Result
     - Run
   * - the plan's cross
     - 12 um
     - the plan's estimate of 17,000 cells at the top
     - placement stopped at 163.2% of the free rows (GPL-0301): the top came
       out at 40,896 cells, 6,436 um2 with scan and port buffers, and the cross
       holds 3,943 um2 of rows
     - top-place-2, recorded in top-place-1
   * - the cross sized by area
     - 21.816 um
     - cells plus 15% growth at 65% of the rows
     - placed at 61.5% of the rows, but the global route overflowed by 251,156
       after three passes, inside the cross
     - top-route-3, probe 5
   * - the cross sized by the cut lines
     - 35.64 um
     - the cut-line demand of the placed netlist at 39.096 um, with a margin of
       15%
     - global route overflow 15,924 after 30 passes, against 9,603 at
       39.096 um with the same fixes
     - this run

Width from the cut lines
------------------------

The cut-line table of top-congestion-2's first step (39.096 um, list macro
moved) gives, for each line across the die, the nets with pins on both sides
(D), the router's tracks in the bank rows or columns that the line crosses (F,
which do not change with the channel), and the router's tracks in the channel
per micron of width (g). The width that a line needs is
(1.15 D - F) / g. The margin of 15% covers the detours of the route, which
crossed the west wall with 11% more wires than D, and the denser rows of a
narrower cross.

.. list-table::
   :header-rows: 1

   * - Cut
     - D
     - F
     - g (per um)
     - Width needed
   * - vertical channel, west wall
     - 1,819
     - 381
     - 48.3
     - 35.4 um
   * - vertical channel, east wall
     - 1,548
     - 380
     - 45.3
     - 30.9 um
   * - east arm
     - 1,139
     - 380
     - 45.1
     - 20.6 um
   * - horizontal channel, south wall
     - 2,463
     - 1,615
     - 49.5
     - 24.6 um
   * - horizontal channel, north wall
     - 2,233
     - 1,614
     - 49.2
     - 19.4 um
   * - west arm
     - 705
     - 381
     - 44.1
     - 9.7 um
   * - south arm
     - 1,761
     - 1,615
     - 46.3
     - 8.9 um

The west wall needs the most, 35.4 um, and the next width that puts the east
and north banks on the site and M4 to M7 grids is 35.64 um (100 x 1.728 um
less the bank's 137.16 um). That die is 309.960 um square, 96,075 um2.

The build at 35.64 um
---------------------

The top was rebuilt from synthesis with the hotspot fixes of top-congestion-2
(list macro against the west wall of the north arm, south ports at the mouth),
the routed bank's views and 30 global-route passes, at two threads beside the
39.096 um build. The cells filled 33.0% of the rows after placement. Repair
after the tree left setup at -464.5 ps and hold at -17.2 ps at SS, and setup
at -27.4 ps and hold at -40.2 ps at FF. From ``5_1_groute.log`` after 81
minutes::

   M3              646087        332315           51.44%             1 /  3 / 509
   M5              502163        205634           40.95%             1 /  3 / 1993
   M6              614314        226223           36.83%             4 /  1 / 9128
   M7             1244608        359469           28.88%             1 /  4 / 4207
   Total          3974468       1609893           40.51%            10 / 12 / 15924
   Congestion: 225 gcells on M4 hold more tracks than cross them, with 865 wires on them
   Timing: groute SS setup WNS -745.6 ps TNS -768320.0 ps, hold WNS -40.9 ps TNS -2198.5 ps
   Timing: groute FF setup WNS -151.6 ps TNS -2773.9 ps, hold WNS -62.6 ps TNS -20324.3 ps

The cuts across the channels kept room: at the west wall the horizontal
channel carried 1,457 routed nets against 1,756 tracks in the router. Of the
overflow, 1,442 lie in the channels and 14,473 over the banks, most of it
where the nets of the south arm step sideways into ``u_bank0`` (7,630) and
``u_bank1`` (5,426). ``u_bank0``'s corridor mouth carried 547 routed nets,
against 391 at 39.096 um. The narrower arm brings the fill register, staging
and install logic closer to the south banks' inner edges, and the route then
enters the banks from the side, where only the corridors are open. The
35.64 um channel was therefore not kept, and ``TOP_CHANNEL`` stays at
39.096 um.

What limits 12 um
-----------------

Two limits stand, each alone enough. By area, the cross at 12 um holds about
3,900 um2 of rows against 5,991 um2 of placed cells (top-place-2 and this
run). By routing, the west wall at 12 um offers 381 + 12 x 48.3 = 961 tracks
in the router against 1,819 nets. Of those nets, 834 join a bank or a port to
the rest of the top (the quads of ``u_bank0`` and ``u_bank2`` to the join,
half of the west column's fill data, the requests to the east banks, the
west banks' misses, scan) and 985 join cells that the placer put on both
sides. The bank and port nets alone, with the 15% margin, need 959 tracks.

Most of the overflow that is left lies over the banks, where the router's
tracks (the corridors and the M7 that it halves) are the same at every width.
The width moves that overflow only through where the placer puts the south
arm's logic, and it grew from 9,038 to 14,473 when the channel narrowed by
3.456 um. A die area of at most
82,100 um2 needs channels of at most 11.448 um on the grid (81,710 um2), so
that limit is missed with the channel: 98,247 um2 at 39.096 um.

Not run
-------

No width below 35.64 um was built, and no detailed route was started. The
35.64 um build's timing paths were not examined.
