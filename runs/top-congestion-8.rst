top-congestion-8: the banks' pin rows opened on M7, edge pins off the via pads, every clock gate split
======================================================================================================

This run took the causes of top-congestion-7's route markers and of its late
clock branches into the flow, and built the top again from its grid stage with
the same netlist (synthesis and floorplan of top-congestion-7, commit 9ebf0a9's
RTL) and the rebuilt bank's final views (``build/bank_views``)::

   make top-route TOP_BUILD=build/top8 TOP_BANK_VIEWS=build/bank_views \
     TOP_GROUTE_PASSES=15 TOP_ALLOW_OVERFLOW=1 TOP_ROUTE_END_ITER=11

The changes are in commit 26dc661 and the ECO stage's marker nets (below).

Causes read from top-congestion-7
---------------------------------

**Markers over the banks.** A bank's signal pins are short M6 shapes
(0.256 x 0.032 um) in two rows at bank-local y = 8.83 to 8.99 um and
y = 43.65 um, inside the bank's M6 obstruction, so the router reaches each pin
from M7 above. The top's M7 straps over the banks ran the full bank height,
0.544 um wide, a VDD and a VSS strap every 10.8 um, and stood within 0.1 um of
126 of each bank's 624 signal pins. Of the 755 route markers over the banks,
636 stood within 0.6 um of such a strap: M6 shorts with the bank's
obstruction where the router reached a covered pin on M6, M7 shorts and
spacing with the straps, and V6 cut spacing. The grid stage now cuts the bank
grid's M7 straps and their vias in a band 1.5 um round each pin row (bank-local
7.33 to 10.62 um and 42.02 to 45.18 um; 104 straps and 208 vias cut). The band
leaves out the bank's M6 supply pair at 43.84 to 44.51 um, which the bank's own
grid feeds from its other rows.

**Markers at the west edge.** 103 markers stood on M3 and M4 at x = 0.55 um,
where the request pins (0.5 um long on M4) met the M3 and M4 landing pads of
the rails' via stacks on the first M5 pair at x = 0.54 um. The pin stage
counted only straps as obstacles. It now counts each via's outline on both its
layers; the west edge holds 204 pins on M4 and 92 on M6 (296 on M4 before).

**Late clock branches.** With ``ANA`` scripts that trace each own register's
clock path on top-congestion-7's tree database, the latest natural branches
were the 48 clock gates whose enable had more than 200 ps of slack on an ideal
clock. Those gates kept their ICGx1 and a tree of two BUFx12f levels below it
(the miss table's 24 keys and its M1 and M2 requests, the fill headers), and
came to 475 to 565 ps, against at most 450 ps for every other branch (170 of
the 376 branch heads between 350 and 375 ps). The balancing then delayed every
other branch to them with 1,760 buffers, and the taps by 188 ps. Every gate is
now split into ICGx4 gates of at most 12 registers each.

Clock tree
----------

The tree stage split 89 gates into 521 more copies. The latest natural branch
came to 506.6 ps (599.8 ps in top-congestion-7), 1,355 delay buffers balanced
the 624 branches (1,760), 128 gates were lagged with 141 buffers, and four
delay buffers ahead of the H-tree's branch brought the banks' registers to the
own registers' mean::

   Tap: spread 0.3 ps between the four taps
   Own registers: 7354 clock pins, 486.0 to 572.6 ps, mean 514.1 ps, banks' registers at 511.1 ps
   Own registers: at FF 258.2 to 316.0 ps, mean 287.1 ps, banks' registers at 268.4 ps, taps within 0.2 ps
   Insertion: 572.6 ps at most, limit 595 ps

against 624.8 ps at most in top-congestion-7. The taps stand 336.7 ps after
the root pin at SS. The tree's repair inserted 3,593 hold buffers (2,829) and
ended at -43.0 ps of setup at SS (TNS -6.1 ns, against -81.1 ps and
-33.9 ns), hold +5.3 ps at SS and -0.3 ps at FF.

Global route
------------

Fifteen passes, 176 s, no overflow on any layer, 915,361 um of wire
(926,223 um)::

   M6              909869        232886           25.60%             0 /  0 /  0
   M7             2087697        353924           16.95%             0 /  0 /  0
   Total          5343649       1422901           26.63%             0 /  0 /  0
   Cut: vertical channel, west wall      at x = 137.160 um, 1563 nets cross
   Cut: vertical channel, east wall      at x = 176.256 um, 1440 nets cross
   Cut: horizontal channel, south wall   at y = 137.160 um, 1906 nets cross
   Cut: horizontal channel, north wall   at y = 176.256 um, 2297 nets cross
   Timing: groute SS setup WNS -64.2 ps TNS -18115.6 ps, hold WNS -3.8 ps TNS -3.8 ps
   Timing: groute FF setup WNS 141.4 ps TNS 0.0 ps, hold WNS -11.5 ps TNS -217.5 ps

against -98.1 ps of setup and -56.3 and -37.8 ps of hold in
top-congestion-7. The placement's repair ended at -36.2 ps (TNS -6.0 ns,
ideal clock; -17.0 ps before), with the same arm densities within 0.3 points.

Detailed route
--------------

Twelve passes on twelve threads took 52 minutes:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 to 11
   * - top-congestion-8
     - 24,697
     - 3,533
     - 2,446
     - 467
     - 267
     - 148
     - 145, 140, 139, 138, 138, 138
   * - top-congestion-7
     - 25,783
     - 4,197
     - 3,003
     - 947
     - 891
     - 884
     - 878 (stopped)

Of the 138 markers, 99 are M7 shorts between signal nets at the banks' pin
rows where the pins stand densest: bank 0's north row at x = 38 to 52 um
(``miss_data`` and ``fill_line``, 0.576 um apart), and banks 2 and 3's south
row, whose pins stand in two sub-rows 0.128 um apart (``miss_data`` at
y = 8.83 um over ``fill_ways`` and ``fill_data`` at 8.96 um). There the
corridor's nets that climb to M7 to leave the corridor northwards cross the
pins' own M7 access. Another 34 are M6 shorts of signal wires with the
banks' M6 supply pins and obstruction, one or two per place; none is at the
west edge. The supply straps touch 23.

ECO stage
---------

``make top-eco`` (``TOP_ECO_ROUTE_END_ITER=11``, twelve threads) read the
route's SPEF (extraction 30 s) and repaired the extracted top:

.. list-table::
   :header-rows: 1

   * - Figure
     - routed
     - after the ECO's repair
   * - setup WNS / TNS at SS
     - -121.6 ps / -39.5 ns
     - -52.9 ps / -15.5 ns
   * - hold WNS at SS / FF (both modes)
     - -8.4 / -13.8 ps
     - +14.3 / +6.0 ps
   * - slew violators at SS / FF
     - 33 / 6
     - 13 / 0

Setup sizing took 86 of the 1,738 failing endpoints and resized 954 cells (125
up, 829 to another threshold voltage); hold repair inserted 150 buffers. The
stage locked 50,109 unchanged cells, legalized 985 new or resized ones (at
most 10.8 um moved), and dropped the wires of 2,008 nets, 202 of them named
by the route stage's markers. Its detailed route then failed as a whole:

- it stopped three times on ``DRT-1231`` (no access point) on flip-flop pins
  of untouched nets (``g_key[7]...q[44]/D``, ``g_key[10]...q[9]/SE``, the
  sequencer's ``stage_entry[8]/SE``), each after one or two passes, and the
  stage dropped the net's wires and started again;
- the fourth attempt ran its twelve passes and ended at 2,982 markers
  (10,208, 3,620, 3,304 and then 3,046 to 2,982), spread over M2 to M7, against
  the 138 that the route stage left;
- the router rewired all eight drawn H-tree nets, and the stage stopped on its
  check of them without writing a database.

The stage took 80 minutes. The VT swaps count as changed cells, so their nets
were routed again although a swap between flavours keeps the footprint and
the pins; that is the largest share of the dropped wires and the next change
to the stage. The final stage and sign-off below therefore read the route
stage's database (``TOP_ECO=0``), copied to ``build/top8n``.
