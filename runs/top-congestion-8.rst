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

The stage was then changed (commit 882b0f8): a VT swap keeps its cell and
wires, and the H-tree check compares each wire's whole encoding, since the old
signature held a pointer that the Tcl binding makes anew at each call, so that
every H-tree wire read as changed. The eight H-tree nets encode the same in this
run's tree, global-route and route databases. Run again on the same route
(``build/top8e``, twelve threads, 52 minutes), the stage repaired to the same
slacks (setup -52.9 ps at SS, hold +14.3 and +6.0 ps), locked 50,861 cells,
legalized 233 and dropped the wires of 635 nets (2,008 before). Its route
stopped twice on the same two ``DRT-1231`` pins as before, and the third
attempt ran twelve passes (7,284, 2,216, 2,063, 1,909, then 1,890 to 1,873),
found the H-tree unchanged and wrote ``5_3_eco.odb`` with 1,873 markers, most
of them M2 to M5 shorts and end-of-line keep-outs (536 on M2, 375 on M3) and
M7 shorts. The new and moved cells land under wires of nets that stay, which
the router must then take up. That database is not used. The next change is to
drop, after the ECO's legalization, every signal wire but the H-tree's, keep
the incremental global route's guides, and route the whole top again.

Final stage
-----------

``flow/top/final.tcl`` on the route stage's database (``TOP_FINAL_SOURCE=5_2_route``,
two threads) and the GDS stage wrote ``build/top8n``. On extracted wires::

   Timing: final SS setup WNS -121.6 ps TNS -39531.2 ps, hold WNS -8.4 ps TNS -18.8 ps
   Timing: final FF setup WNS 101.8 ps TNS 0.0 ps, hold WNS -13.8 ps TNS -270.0 ps
   Tap: final SS spread 1.7 ps between the four taps
   Insertion: final SS own registers and register files 7354 pins, 460.3 to 560.4 ps, mean 504.8 ps, banks' registers 540.4 to 542.1 ps
   Cells: 50959 cells, 7071.4 um2 without taps and fill, hold buffers 3.7% of that area
   Cells: flavours RVT 48089 LVT 2870 SLVT 0, SLVT 0.0% of 50959 cells

The latest register is clocked 560.4 ps after the root pin (638.5 ps in
top-congestion-7). The own registers spread over 100 ps, and the tree stage's
estimate put them at 486.0 to 573.8 ps: read on the routed database, the
clock estimate that the stage uses (37.9 ohm/um, 0.208 fF/um) is 79 ps late
on average against the extracted wires with a spread of 11 ps (sd) between
registers, most of it on the H-tree, whose drawn wires lose their rule at the
route. The worst setup path is a ``fill_data`` input into the miss receiver's
line register, which the tree clocks about 100 ps before the mean arrival that
the port budgets count from, behind three buffers and about 300 ps of wire.

Sign-off
--------

``signoff run signoff/tl1_top.toml -D top=build/top8n -j 12`` (a whole run, 25
minutes)::

   SIGNOFF FAIL tl1_top (not signed off): 19 passed; failed: rtl, clocks, levels, record;
     open: routing, drc, lvs, slack, electrical, goals

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, crossings, structure, design, equiv, placement, grid, bench,
       parasitics, corners, coverage, macros, power, gatesim, exceptions,
       constrained, sdc, mutants
     - pass
   * - ir
     - pass: 1.64% on VDD, 1.32% on VSS
   * - rtl
     - error: the configuration listed the credit counters' ``first_q`` as merged
       by synthesis, a register that the one-gate credit flags removed; the
       entry is gone (commit 99f61ae) and the check passes 6 of 6
   * - clocks
     - fail: slew 74.5 ps at TT on 13 fill-header registers (limit 60 ps);
       skew 94.4 ps and port-register skew 42.4 ps pass
   * - routing
     - open: 100 M7 and 34 M6 shorts, 3 V6 cut spacing, 2 M3 spacing, 2 V5 cut
       shorts on the H-tree's ``clk_trunk_centre_out``; 115 shorts in the trace
   * - drc
     - open: 17 M6.AUX.3 at x = 176.26 um (the channel's M6 straps meeting the
       banks' M6 supply pins), 2 V6.S.1-2-3 at bank 0's north pin row
   * - lvs
     - open: 89 shorts, VDD to VSS through signal wires among them
   * - slack
     - open: setup -121.6 ps at SS (1,737 endpoints, TNS 39.5 ns), output setup
       -4.3 ps on ``scan_out[21]``; hold -8.4 ps at SS, -7.7 ps at TT and
       -13.8 ps at FF
   * - electrical
     - open: 33 pins over the slew limit at SS, 6 at TT and FF
   * - levels
     - fail: nothing failed under the pending row ``tl1_top:levels``; the row is
       gone
   * - goals
     - open: die area 98,247 um2
   * - record
     - fail: the recorded figures were those of an older run

The pending list then took these figures, and the run was made again from main
at commit 2abca3c with ``--record`` (``-D top=build/top8n``, 26 minutes), which
wrote this run's figures to ``runs/signoff.csv``::

   SIGNOFF OPEN tl1_top (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks,
     electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every miss now stands under a pending row; rtl and levels pass, and the
figures of each open check are those of the first run.

Project scripts
---------------

``make flat-timing`` (``VIEWS_TOP=build/top8n``, bank-signoff-4's bank):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - Insertion / skew
   * - function SS
     - -287.4 ps (TNS -460.9 ns)
     - -18.8 ps
     - 715.5 / 255.3 ps
   * - function FF
     - +30.4 ps
     - -45.1 ps
     - 435.2 / 175.4 ps
   * - shift SS
     - +4,030.0 ps
     - 
     - 715.5 / 255.3 ps
   * - shift FF
     - +4,830.5 ps
     - -45.1 ps
     - 435.2 / 175.4 ps

The taps agree within 1.8 ps. Flat timing clocks the banks' flip-flops up to
342 ps behind their taps, where the bank's view places its registers 174.3 ps
behind (the middle of its earliest and latest) and the bank's own run 209.7 ps
at the latest; that difference is not yet explained and sets the flat
insertion delay and most of the flat setup miss. A flat session of the same
inputs that lists the latest clock pins (a copy of the script's loading part)
finds bank 3's ``u_queue.g_entry[5].payload`` flip-flops latest at 715.5 ps
and bank 0's flip-flops between 633.4 and 712.7 ps. On the launch clock of one
such path, the tap buffer's output stands at 358.4 ps, the bank's root buffer
``clkbuf_regs_0_clk`` at 424.0 ps, and four BUFx12 and BUFx8 levels of 53 to
83 ps each take the register to 685.5 ps: 327 ps from the tap's output to the
register. The next step is to time the bank alone on the same netlist and
SPEF and compare it stage by stage.

``make scan-shift reset-x`` on ``build/top8n`` and bank-signoff-4's bank: the
top's 33 chains shift (23,945 flip-flops, the longest 817, 1,698 cycles); the
four-state reset check passes on the RTL and the netlists of both levels, and
fails on the damaged RTL as it must.

``scripts/check_targets.tcl`` on ``build/top8n/final.odb``: hold buffers
3.70% of cell area (passes), SLVT 0% (passes), the four channels 39.10 um
against 12 um (miss).

.. image:: ../doc/images/tl1_top_route.png

*The routed top of this run, drawn by* ``make top-route-picture``.

Next
----

- In the ECO stage, drop every signal wire but the H-tree's after legalization
  and route the whole top again from the incremental guides.
- Bound each split gate's group by span as well as by count, for the fill
  headers' clock slew.
- Reconcile the bank's view latency with flat timing.
- Calibrate the tree stage's clock estimate on this route's extracted clock
  nets, and balance the receiver's line register to the mean arrival.
