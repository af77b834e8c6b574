top-congestion-7: timing-driven placement and the RTL fixes on a rebuilt bank
=============================================================================

The build folder was lost with the workplace's stop after top-congestion-6, so
this run started from an empty folder. It rebuilt the bank, tried the tree and
placement changes on a top placed with early bank views while the bank was
routed, took the RTL fixes of the placement's timing classes, and then built
the top with the bank's final views.

Bank rebuilt
------------

``make bank-gds bank-abstract BANK_ABSTRACT_SOURCE=final`` rebuilt the bank at
commit 5cec2d7's flow (four threads a stage, six for the detailed route and the
ECO rounds) in 2 hours 53 minutes. The route ended with 0 markers, and the
second ECO round's log reads as in bank-signoff-4::

   [INFO RSZ-0032] Inserted 12 hold buffers.
   eco: 0 DRC markers after the ECO route
   timing: final SS setup wns 9.3 tns 0.0 hold wns 18.3 tns 0.0
   timing: final FF setup wns 166.2 tns 0.0 hold wns 10.1 tns 0.0

The merge of the top's RTL fixes first added two constants to the package that
the bank reads, and the bank's synthesis stamp changed. The constants moved to
the top's modules (commit 9ebf0a9), so the package is again as the bank was
built from. The interrupted rebuild had cleared the bank's synthesis results,
so the bank was synthesized again. Its netlist holds the same 21,069
instances, by name and cell, as the bank's floorplan database, and the later
stages were kept.

Early views
-----------

While the bank was routed, the top was placed with timing views written from
the bank's clock-tree database (``build/bank_early``, propagated clock, the
bank's internal insertion 258.1 ps at SS against 209.7 ps routed). These views
serve trials only. The placement with the south arm's cap repeated
top-congestion-6's densities exactly (8.1, 60.2, 25.0 and 17.1% in the south,
centre, west and north arms).

Tree trials on that placement, with the tree's repair after each:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree of top-clock-2
     - Gates split, far gates fed
     - Lag capped
   * - own registers at SS
     - 475.6 to 622.5 ps
     - 482.8 to 608.5 ps
     - 475.6 to 570.1 ps
   * - lag buffers
     - 776
     - not read
     - 425
   * - hold buffers of the tree's repair
     - 2,960
     - 2,965
     - 2,706
   * - setup SS after legalising, WNS / TNS
     - -122.1 ps / -106.5 ns
     - -128.6 ps / -107.5 ns
     - -134.8 ps / -100.7 ns
   * - hold SS / FF after legalising
     - +9.6 / +4.8 ps
     - +9.5 / -1.5 ps
     - +14.2 / +4.0 ps

The lag step clocked 402 clock gates later by one to three 38 ps buffers where
their enables missed, and took the latest registers 95 ps past the branches.
The stage now stops a lag 15 ps short of the insertion limit at the gate's
latest register and inserts a buffer only where its whole 38 ps fits.

Placement classes and RTL
-------------------------

After the placement's repair on the early views (ideal clock), the worst
endpoints were the banks' ``req_reissue`` inputs (-103.4 ps, from a credit
counter's take register through 13 cells and 95 ps of wire), the walk's pick
arbiter (-99.8 ps, from the fill receiver's line tag), the join's issue slot
and event registers (-98.7 ps), the table's bank arbiter (-87.3 ps) and the
credit takes (-51.6 ps). The RTL was changed for these and for the classes of
top-congestion-5's routed timing (the RTL freeze table in the README lists each
change with its class), and ``make function`` passes on the result:

.. list-table::
   :header-rows: 1

   * - Function run
     - Bench
     - Lines / branches
     - Mutants (control)
   * - commit 5cec2d7
     - 14 of 14
     - 99.775 / 99.705%
     - 30 of 30 (20 of 20)
   * - merged RTL fixes (commit 7dae874)
     - 14 of 14
     - 99.786 / 99.713%
     - 29 of 30 (20 of 20)

Placed again from the new synthesis (reset copies, read pick mask, install
start, join gates) without timing-driven placement, the front missed by
337.9 ps: the placer pulled the crossbar to the request ports (flip-flops at
x = 30 to 52 um) and the credit counters to the response ports (x = 214 to
221 um), and the join's issue slot, the credit takes and the banks'
``req_reissue`` ran across the die. With ``global_placement -timing_driven``
on the same netlist and views, the worst after repair is -91.1 ps (TNS
-114.3 ns, against -22.7 ns), and all of the 400 worst endpoints are the join
store's slot data. The top now places by timing.

The top with the bank's final views
-----------------------------------

The top was then built at commit 9ebf0a9 with the rebuilt bank's final views
(copied to ``build/bank_views``, so that the top's make has no rule that
reaches the bank)::

   make top-gds TOP_BANK_VIEWS=build/bank_views TOP_GROUTE_PASSES=15 TOP_ALLOW_OVERFLOW=1 TOP_ROUTE_END_ITER=11

Timing-driven placement took 791 s against 328 s. With the south arm's cap
the arms hold 9.9% (south), 56.8% (centre), 29.9% (west) and 16.4% (north) of
their rows in cells. After the placement's repair (ideal clock, SS) setup
misses by 17.0 ps on 121 endpoints (TNS -0.53 ns), against -103.4 ps and
-24.1 ns before the RTL fixes and timing-driven placement. No class misses by
more than 5% of the period:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack
   * - install sequencer's ``stage_bank[0]``
     - -17.0 ps
   * - join 1's response word register
     - -13.8 ps
   * - ``u_bank0/req_data[74]``
     - -12.9 ps
   * - walk's ``pick_entry`` and ``pick_above``
     - -11.9 ps
   * - credit counter 0's count
     - -11.2 ps

The tree stage took 606 s and its repair 434 s. The rebuilt bank's view gives
an insertion of 174.3 ps at SS. The latest own branch came to 624.1 ps, the
branches were aimed at 599.8 ps with 1,760 delay buffers, no gate needed a lag,
and six delay buffers ahead of the H-tree's branch brought the banks'
registers to 580.5 ps::

   Tap: spread 0.3 ps between the four taps
   Own registers: 7354 clock pins, 558.2 to 624.8 ps, mean 602.2 ps, banks' registers at 580.5 ps
   Insertion: 624.8 ps at most, limit 595 ps

The tree's repair inserted 2,829 hold buffers (2,987 in top-congestion-5,
5,301 in top-congestion-6) and ended at -81.1 ps of setup at SS (TNS
-33.9 ns) with hold met at both corners (+5.4 ps SS, +3.2 ps FF).

Global route
------------

Fifteen passes ended with no overflow on any layer, for the first time at
39.096 um channels, in 346 s::

   M6              909869        226510           24.89%             0 /  0 /  0
   M7             2077419        353457           17.01%             0 /  0 /  0
   Total          5333747       1436142           26.93%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 926223 um
   Congestion: 0 congested regions in build/top/5_1_congestion.rpt
   Congestion: 228 gcells on M4 hold more tracks than cross them, with 722 wires on them

The 228 gcells are the router's wrapped capacities along the staging macros'
pin edge, seen in every build since top-congestion-1, which the stage counts
as congested and hands on with ``TOP_ALLOW_OVERFLOW=1``. On the global routes
setup misses by 98.1 ps at SS (TNS -17.8 ns) and hold by 56.3 ps at SS and
37.8 ps at FF, against -270.9 ps (TNS -240.1 ns) and 11 of overflow after
fifteen passes in top-congestion-6. The wire is 926,223 um against 999,929 um.

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets crossing
   * - vertical channel, west wall
     - 1,571
   * - vertical channel, east wall
     - 1,451
   * - horizontal channel, south wall
     - 1,890
   * - horizontal channel, north wall
     - 2,271

.. image:: ../doc/images/tl1_top_congestion_7.png

*Overflow by gcell after fifteen passes, horizontal layers left and vertical
layers right: none. The marks beside the staging macros are the wrapped M4
gcells. Made by* ``make top-cuts`` *from this run's* ``top``.

Detailed route
--------------

The detailed route ran on twelve threads (23.7 GB at its peak) and stopped
after pass 6, when the markers no longer fell, in 92 minutes:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - markers, this run
     - 25,783
     - 4,197
     - 3,003
     - 947
     - 891
     - 884
     - 878
   * - markers, top-congestion-6
     - 27,108
     - 6,730
     - 4,591
     - 2,502
     - 2,001
     - 1,769
     - not read

From ``5_2_route.log`` after the last pass::

   Viol/Layer          M3     V3     M4     M5     V5     M6     V6     M7
   CutSpcTbl            0      5      0      0      1      0     66      0
   EOL                  1      0      6      0      0      0      0      0
   Metal Spacing        4      0     32      0      0     51      0    144
   Short                7      0     21      4      0    206      0    276
   eolKeepOut           2      0     45      0      0      7      0      0

Of the 878 markers in ``5_2_route_drc.rpt``, 723 lie on M6, V6 and M7 over the
banks at the rows of the banks' own signal pins, at the corridor's bottom
(8.6 to 9.0 um up in the bank, 482) and top (43.3 to 43.7 um, 241), beside the
pins of ``quad_data``, ``quad_info`` and ``fill_line``. There the router
reaches a pin on M6 against the bank's obstruction (190 shorts with
``inst:u_bankN``) or steps up to M7 with a V6 cut, where the top's VSS straps
and the neighbouring pins' jogs stand (113 M7 shorts and 144 M7 spacing
markers with VSS, 163 M7 shorts between signals, 66 V6 cut-spacing
markers). A further 103 lie on M3 and M4 at the die's west edge (x = 0.55 um),
where the request ports' wires touch a VDD shape, and 15 on M6 at the east
wall of the vertical channel against VSS. The global route's overflow, which
set the markers of top-congestion-5 and -6, is gone: no marker lies in the
south arm.

Final stage
-----------

The final stage took the route without the ECO (``TOP_ECO=0``), filled and
extracted it::

   Timing: final SS setup WNS -124.4 ps TNS -42672.0 ps, hold WNS -56.0 ps TNS -157.4 ps
   Timing: final FF setup WNS 114.9 ps TNS 0.0 ps, hold WNS -39.5 ps TNS -1066.4 ps
   Tap: final SS spread 0.4 ps between the four taps
   Insertion: final SS own registers and register files 7354 pins, 549.4 to 638.5 ps, mean 595.7 ps, banks' registers 612.5 to 612.9 ps
   Cells: hold       4289 cells     312.7 um2

against -349.8 ps (TNS -244.5 ns) of setup and -56.8 ps of hold at SS on
top-congestion-5's route. The latest own branch came to 599.8 ps before
balancing, and the branch delay buffers, rounded to whole buffers, took it to
624.1 ps on the estimate and 638.5 ps on extracted wires.

.. image:: ../doc/images/tl1_top_route.png

*The routed top of this run, drawn by* ``make top-route-picture``.

Sign-off's checks
-----------------

Sign-off's layout and timing checks ran alone on this route
(``signoff run signoff/tl1_top.toml --only placement,macros,grid,routing,antenna,lvs,corners,parasitics,slack,clocks,electrical``)::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        28 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   OPEN  lvs          6 of 7 items passed
   OPEN  routing      3 of 22 items passed
   FAIL  clocks       10 of 11 items passed

Setup misses by 124.4 ps at SS on 2,236 of 17,249 endpoints (TNS 42.4 ns),
the miss sender's read grant into its message register the worst, and output
setup by 6.3 ps on ``scan_out[21]``. Hold misses by 56.0 ps at SS on 8
endpoints and by 39.5 ps at FF on 132. LVS finds 116 shorts, VDD to VSS among
them, and the routing check 881 violations. 29 pins exceed the slew limit at
SS. The clocks check passes every measured item (port registers within
41.2 ps of their mean against 46.9 ps, clock skew 88.5 ps, clock slew
47.9 ps) and fails only because its pending row no longer applies, so the row
was removed.

Not run
-------

The ECO stage, sign-off's DRC and IR checks on this route,
``make flat-timing``, ``make scan-shift``,
``make reset-x`` and ``make targets`` on the top were not run in this
session. The placement's figures with early views rest on the bank's
clock-tree database and are trials only.

Next
----

Clear the pin rows: keep the top's M7 straps off the tracks above the banks'
pin rows, or move the bank's pins a track inside its corridor (which rebuilds
the bank), and move the request pins off the VDD shape at the west edge. Then
run the ECO, which repairs the hold that the route leaves, and sign-off.
