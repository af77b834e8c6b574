top-congestion-5: the global router's halved tracks over the banks
===================================================================

Every earlier top overflowed at global route over the south banks, and the
upper-layer trial of top-congestion-4 read that as a demand above M2 to M7.
This run found that most of it was the router's own capacity model, not the
netlist's demand.

Cause
-----

OpenROAD's global router marks a layer as a transition layer when its default
via is wider than 0.8 of its pitch, and it halves that layer's capacity in
every gcell where a macro's blockage covers the layer below. M6 and M7 are
such layers. The bank's abstract blocks M5 over the whole bank and M6 outside
the corridor, so the router halved M6 inside each corridor and M7 over each
bank, where the top only passes over. Blockages of the top's own are not
halved. The stored capacities match this rule (4 tracks of 9 a gcell, run
top-congestion-1), and the table of the specification's Track budget showed
the result without its cause.

Fix
---

The global route stage (``flow/top/route_banks.tcl``) now writes a copy of the
bank's abstract, ``tl1_bank_route``, without the M5 to M9 blockages, and a copy
of its SS and FF Liberty under that name. It copies each bank's M5 and M6
blockages into the top as blockages of the same shapes, swaps each bank to the
copy, routes, and then swaps the banks back and removes the copy and the held
blockages. The detailed router therefore reads the bank's own blockages, and
the guides avoid the same shapes. The ECO stage holds the blockages in the same
way around its incremental route.

Result at global route
----------------------

All builds start from the tree's repaired database of ``top_nocap``
(top-congestion-4), route six passes and hand the overflow on, at four
threads. ``top`` was rebuilt from the floorplan with this flow and repeats
``top_nocap``'s tree repair exactly (-103.4 ps, hold +8.1 and +4.5 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_nocap``
     - ``top`` (held blockages)
   * - M6 tracks in the router, one corridor
     - 134 to 203
     - 423 (426 free after the reserve)
   * - M7 tracks in the router, over one bank
     - 608 to 809
     - 1,658 to 1,662 (1,693 free after the reserve)
   * - M6 / M7 resources after derating
     - 652,524 / 1,274,157
     - 909,869 / 2,077,419
   * - overflow M2 / M3 / M4 / M5 / M6 / M7
     - 17 / 2,806 / 118 / 4,571 / 6,129 / 8,103
     - 0 / 69 / 95 / 70 / 1,377 / 42
   * - overflow, router's total
     - 21,744
     - 1,653
   * - setup SS WNS / TNS
     - -194.5 ps / -117.6 ns
     - -225.4 ps / -54.4 ns
   * - hold SS / FF
     - -1.6 / -11.2 ps
     - -32.0 / -32.0 ps

From ``5_1_groute.log`` of ``top``::

   M6              909869        259801           28.55%             3 /  0 / 1377
   M7             2077419        418597           20.15%             1 /  1 / 42
   Total          5333644       1513968           28.39%             6 /  5 / 1653

The overflow left lies on M6 in a strip about 12 um wide along the south arm's
two walls, over ``u_bank0``'s east edge and ``u_bank1``'s west edge, between
30 and 130 um up. The guides there are M7 runs over the bank's edge joined by
jogs of one or two gcells on M6, where the bank blocks M6. The nets are the
staging register files' read data, the banks' miss data and the miss path's
logic in the south arm, which go north on M7 beside the arm.

.. image:: ../doc/images/tl1_top_congestion_5.png

*Overflow by gcell with the held blockages, horizontal layers left and
vertical layers right, coloured as in top-congestion-1. Made by*
``make top-cuts`` *from* ``top``.

TNS fell by half, and the worst path got worse. A trial of the same change on
``top_nocap``'s database read 1,630 and -247.6 ps after six passes, and there
the worst setup path ran to the miss sender's read grant behind an INVx1 that
drives 36.4 fF with 575.6 ps of slew, a net that the route took round the
crowded arm. Thirty passes of that trial took the overflow to 145, but setup
to -689.4 ps and hold to -305.2 ps, because the extra passes detour the nets,
so the stage keeps six passes and hands the rest to the detailed router.

Detailed route
--------------

``top``'s global route went to the detailed router at five threads. A first run
with the stage's 20 passes was stopped after two, because each pass took about
30 minutes, and the stage was run again with ``TOP_ROUTE_END_ITER=3``, which
repeated those passes to the marker and then ended after the fourth, in
81 minutes (21.0 GB at its peak). The final
stage then filled and extracted it (``TOP_ECO=0``).

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
   * - markers, this run
     - 31,838
     - 7,628
     - 5,091
     - 2,867
   * - markers, top-route-7
     - 63,702
     - 23,970
     - 15,136
     - 12,330
   * - minutes, this run
     - 25
     - 32
     - 15
     - 8

From ``5_2_route.log`` after pass 3::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     34      0     15      0     14      0    140      0
   Metal Spacing        7     10      0     71      0     62      0     18      0     68      0    165
   Short                0     35      1     60      1     42      0     19      0   1351      4    324
   eolKeepOut           0     93      0     48      0     94      0     45      0     37      0     12

M2 to M5 keep about 700 markers. Of the 1,351 M6 shorts, 911 are between
signal wires and 440 touch a supply. They lie where the global route left its
overflow: 600 over ``u_bank0``'s east edge (x = 120 to 137 um, y = 60 to
120 um) and about 380 along the register-file column and ``u_bank1``'s west
edge (x = 170 to 180 um). There the guides jog on M6 inside the bank's M6
blockage, so the detailed router has no legal way along them. The next fix is
therefore at global route, to keep the router's vertical overflow off the
banks' edges beside the south arm, before another detailed route.

The filled and extracted route reads, at SS, setup -355.2 ps (TNS
-245.9 ns), the miss receiver's line tag worst, and hold -49.3 ps, and at FF
hold -60.7 ps at the receiver's line data (``6_final.log``). The ECO stage,
which repairs slew and hold, was not run on it. The four taps spread by 3.0 ps
at SS, and the top's own registers and register files are clocked 492.5 to
722.5 ps after the root, the banks' registers 573.2 to 576.2 ps.

Sign-off checks on the route
----------------------------

The checks of the layout and timing groups were run alone on this route
(``signoff run signoff/tl1_top.toml --only placement,macros,grid,routing,antenna,lvs,corners,parasitics,slack,clocks,electrical``,
into a folder of its own). DRC, IR, power and the function and logic checks
were not run on it.

.. list-table::
   :header-rows: 1

   * - Check
     - top-signoff-3 (one pass, older RTL)
     - this route (four passes)
   * - placement, grid, macros, parasitics, corners
     - pass
     - pass
   * - routing
     - 40 of 43 items fail
     - 34 of 37 items fail, 2,986 violations
   * - LVS
     - 1,675 shorts
     - 140 shorts
   * - setup SS / TT
     - -424.5 / -135.6 ps
     - -349.8 ps (3,585 of 17,370 endpoints) / -104.9 ps (2 endpoints)
   * - hold SS / FF
     - -97.5 / -73.6 ps
     - -56.8 / -55.7 ps
   * - slew over 0.32 ns at SS / TT / FF
     - 868 / 49 / 40 pins
     - 186 / 34 / 8 pins
   * - port registers from their mean at SS
     - 67.5 ps
     - 108.4 ps (802 of 1,809)

The worst setup path runs from ``fill_valid`` into the miss receiver's line tag
behind 0.74 ns of slew, and the worst hold paths from the fill link's data
into the receiver's line register. Both are for the ECO stage's slew and hold
repair, which was not run here. Flat timing (``scripts/flat_timing.tcl``, the
function sessions at SS and FF, with bank-signoff-4's bank) reads setup
-433.5 ps at SS and -20.1 ps at FF, hold -7.8 ps at SS and -45.6 ps at FF, a
tap spread of 2.9 ps, an insertion delay of 749.1 ps and a skew of 256.6 ps
over the flip-flops. ``make targets``' script on the route reads 2.92% of the
cell area in hold buffers and no SLVT cell.

Repair on the global routes
---------------------------

Slew, setup and hold repair were tried inside the global route stage, with an
incremental route after each legalisation, as the stock flow does, on the same
trial database. Slew repair found 31 violations and inserted 44 buffers, but
the incremental route after the legalisation had not ended after 25 minutes,
and the trial was stopped.
The repair stays in the ECO stage on the extracted route.

A lower placement density
-------------------------

The placer's target density is held at 0.70 or more, although the cross's rows
are 29.5% full, so the south arm's cells pack to 0.74 to 0.76 in 4 um bins
(``3_place_density.tsv``). A build with a target of 0.45 (``top_d45``, a trial
setting on a branch of its own) read -134.2 ps and -90.5 ns after the tree's
repair, and 1,520 overflow with -256.8 ps, -173.1 ns and hold -96.8 ps at SS
after global route. The spread cells lengthen the paths more than they relieve
the route, so the density stays.

A narrower channel
------------------

With the router's tracks now equal to the free tracks, the cut lines of
``top`` give a channel of 18.2 um at the vertical channel's west wall and
19.5 um at its east wall ((1.15 D - F) / g, as in the specification's Channel
width), and none at the horizontal channel's walls. The area floor is about
21 um, and the cross holds the top's cells and register files at 59% of its
area at 28.728 um. That width (``top_ch28``, die 303.048 um) was built from the
floorplan with the same flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top`` (39.096 um)
     - ``top_ch28`` (28.728 um)
   * - after the tree's repair: setup SS WNS / TNS
     - -103.4 ps / -59.5 ns
     - -107.2 ps / -90.6 ns
   * - overflow after six passes
     - 1,653
     - 14,971
   * - of it in the south arm / ``u_bank0`` / ``u_bank1``
     - 161 / 885 / 597
     - 3,059 / 5,917 / 5,554
   * - nets on M6 across ``u_bank0``'s corridor at the west wall
     - 433 of 428 after the reserve
     - 676 of 428
   * - global route: setup SS WNS
     - -225.4 ps
     - -287.0 ps

The narrower south arm sends more of the south banks' nets along their
corridors, and the corridors, not the channel's own tracks, bind. The channel
stays at 39.096 um. This is the fourth attempt at the channel, after the three
of top-channels.
