Amarante-TL1 integration notes
==============================

Amarante-TL1 (``tl1_top``) is the texture L1 cache of one texture processor,
delivered as one hard block in ASAP7 for 1.067 GHz at SS 0.63 V 100 C. You
place it once for each texture processor. Inside, four copies of the hardened
bank ``tl1_bank`` stand in a 2x2 grid, and the top's own logic and its nine
register files fill the cross between them.

.. image:: images/tl1_top_route.png
   :width: 60%

*The routed top of run top-congestion-9: the four banks (light blue), the cross's
cells (grey), its nine register files in one column (dark blue), the H-tree
from the root pin at the middle of the south edge to the four bank clock pins
(red), and the top's own clock branches (orange). Made by* ``make
top-route-picture``.

The block is not signed off. Every figure below names the run that measured
it. The picture is the top of run top-congestion-9, whose global route has no
overflow and whose detailed route still has 137 markers at the banks' pin
rows and edges (see Open items). Up to top-congestion-8 the top was built and
timed against bank views written without wire parasitics; top-congestion-9
is the first top built on views written with the bank's SPEF. Views and some figures below still come from top-route-5. The top's floorplan, grid,
clock tree and route, and the bank's timing repair, are being changed in
closure runs now. Figures that those runs will change are marked *(closure)*.

Views
-----

``make handoff`` writes every view into ``build/handoff`` from the routed
databases of both levels, checks the constraints' port delays against the
specification, and lists each file with its hash, the database it was made
from and the commit in ``build/handoff/MANIFEST``. Name kept builds on the
command line::

   make handoff BANK_BUILD=build/bank TOP_BUILD=build/top \
     HANDOFF_BANK_RUN=bank-route-5 HANDOFF_TOP_RUN=top-route-5

The target reads finished databases and builds none, so run ``make signoff``
first. It stops on a missing database or GDS. It also reads each level's
netlist, SS parasitics and functional SDC back into a fresh timer, which must
give the slack of the session that wrote them, as it did on the databases of
bank-route-5 and top-route-5. ``make handoff-damage`` shows that the target
fails on a missing database, on a port delay that differs from the
specification and on views that read back differently.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tl1_top.gds``, ``tl1_bank.gds``
     - layout of each level, as streamed by its GDS stage and judged by
       sign-off. The top's GDS contains the bank's.
   * - ``tl1_bank.lef``
     - the bank's abstract, written from the routed bank
   * - ``tl1_bank_SS.lib``, ``_TT``, ``_FF``
     - the bank's timing views, one for each corner
   * - ``tl1_top.v``, ``tl1_bank.v``
     - netlists without fill and taps, for simulation and timing
   * - ``tl1_top_physical.v``, ``tl1_bank_physical.v``
     - netlists with every instance and the supply pins, for LVS
   * - ``tl1_top_SS.spef`` and so on
     - extracted parasitics of each level at SS, TT and FF
   * - ``tl1_top_func.sdc``, ``tl1_top_shift.sdc``
     - the top's constraints in function and in scan shift
   * - ``tl1_bank_func.sdc``, ``tl1_bank_shift.sdc``
     - the bank's budgeted constraints in each mode

Note these points before you use the views:

* The kit has no layout for the SRAM macros (``fakeram7_64x28``,
  ``fakeram_256x128``, ``fakeregfile_64x64``, ``fakeregfile_128x64``), so
  their cells are empty in both GDS files. The GDS is complete only once
  layouts for these memories are merged into it.
* The kit has one set of extraction rules, so the three SPEF files of a level
  come from one extraction and are identical.
* The SDC files are written from the routed database. Each port delay counts
  from the register nearest the level's mean clock arrival, named with
  ``-reference_pin``, so the SDC must be read with that level's netlist and
  parasitics.
* Time the top flat (both netlists and both SPEF files, the bank's under each
  of ``u_bank0`` to ``u_bank3``) for sign-off. The project's flat timing
  script (``scripts/flat_timing.tcl``) reads exactly these files, and on the
  views of bank-route-5 and top-route-5 it gave the figures of top-signoff-2
  at SS. The bank's timing views leave out its internal paths and are meant
  for the chip's own timing runs.

Outline and pins
----------------

The block is 313.416 um wide and 313.470 um tall (run top-route-5). The
banks are 137.16 um square, all in orientation R0, and the channels of the
cross are 39.096 um wide *(closure)*. Signal pins are 0.5 um long and stand
on three edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Span (um)
   * - west
     - ``req0`` to ``req3`` (296 pins)
     - M4
     - y 137.5 to 165.8
   * - east
     - ``rsp0`` to ``rsp3`` (552 pins)
     - M4 and M6
     - y 137.5 to 175.9
   * - south
     - ``miss_*`` and ``fill_*`` (643 pins)
     - M5 and M7
     - x 135.8 to 177.7
   * - south
     - ``clk``
     - M7
     - x 156.688
   * - south
     - ``rst_n``, ``scan_en``, ``scan_in[32:0]``
     - M7
     - x 131.3 to 135.6
   * - south
     - ``scan_out[32:0]``
     - M7
     - x 177.9 to 182.0

The north edge has no signal pin. The block uses every layer up to M9 (M8 and
M9 for its supply mesh), so route no chip wire over it.

The bank's abstract is 137.16 um square. Its signal pins lie inside it on M6,
in a corridor from 8.64 um to 44.64 um above its south edge, and its clock pin
is on M6 at its centre (68.56, 68.56). It blocks M1 to M5 over its whole area
and M6 outside the corridor, apart from a window round the clock pin. Its
supply pins are its M6 straps.

Supply
------

The block has one supply, ``VDD`` at 0.63 V at SS, and ground ``VSS``. Each
rail is fed from a bump array on M9: pins of 1.6 by 16 um on the M9 straps,
50 um apart on each rail, with the two rails offset by 25 um and centred on
the vertical channel (36 ``VDD`` and 25 ``VSS`` pins in run top-route-5)
*(closure)*. Your bumps must land on these pins. Under them the block has M8
and M9 straps, M7 straps over the banks, M5 and M6 straps in the cross, and
M1 and M2 rails. The banks join the top's M7 straps through their M6 straps.

The specification allows a static drop of 3% on each rail, 2% in the top's
grid and 1% in a bank (see Budgets in the Amarante-TL1 specification). The
bank drops 0.87% on ``VDD`` and 0.94% on ``VSS`` (bank-route-9). The top
drops 1.64% on ``VDD`` and 1.41% on ``VSS`` (top-signoff-3, on an older route)
*(closure)*. Both rest on the macro power estimates described below.

Clock
-----

``clk`` enters at the middle of the south edge on M7. An H-tree runs north on
M7 in the vertical channel to the centre, west and east on M6 in the
horizontal channel, and north and south on M7 over the banks to each bank's
clock pin. The top's own registers hang on the trunk and are balanced to the
banks' registers. In scan shift the same pin carries the 100 MHz shift clock.

The H-tree is drawn by the tree stage itself, with one geometry on every
branch, and ``make clock-tree`` runs that stage on its own against a placed
top and prints each tap's insertion delay and the spread between the taps,
estimated and, on a routed top, extracted. The :doc:`clock_tree` guide gives
its settings, what it assumes of the floorplan and what the route stages must
keep.

.. list-table::
   :header-rows: 1

   * - Figure, extracted wires
     - Limit
     - Measured
     - Run
   * - insertion delay, root pin to any register at SS
     - 595 ps
     - 615.6 ps flat *(closure)*; 586.3 ps for the own registers in the
       final stage's report
     - top-replay-2 (``make flat-timing``, final stage)
   * - root pin to a bank clock pin at SS
     - 345 ps
     - 337.4 to 339.5 ps
     - top-replay-2 (final stage)
   * - spread of the four bank clock pins at SS
     - 10 ps
     - 2.0 ps
     - top-replay-2 (``make flat-timing``)
   * - skew over every flip-flop and macro clock pin at SS
     - 100 ps
     - 150.8 ps *(closure)*
     - top-replay-2 (``make flat-timing``)
   * - registers on the two sides of a bank boundary at SS, TT and FF
     - 30 ps
     - 89.8, 69.3 and 59.1 ps *(closure)*
     - top-replay-2 (``make flat-timing``)
   * - insertion delay at FF
     -
     - 387.5 ps
     - top-replay-2 (``make flat-timing``)

The insertion delay is capped because the neighbouring blocks of the chip
have a fixed insertion delay of their own, and every port budget counts from
the mean clock arrival. The limit is split at the bank's clock pin as 345 ps
for the top's tree and 250 ps inside the bank (see Budgets in the
Amarante-TL1 specification); the bank overruns its share, since its latest
register is clocked 280.8 ps after its clock pin at SS with its extracted
parasitics and its tree of LVT buffers (bank-route-10; 347.5 ps with RVT
buffers in bank-route-9). The H-tree is drawn with one geometry on every
branch, so the taps agree within 2.0 ps on extracted wires (top-replay-2).
In that run the taps arrive 35 to 37 ps later on extracted wires than on the
tree stage's estimate of 303.8 ps, which takes the flat insertion delay past
its limit. The cause has not been traced. The top's own
registers set the taps' delay: the tree stage balances the own registers'
branches to the latest of them and then delays the taps so that the banks'
registers meet the own registers' mean. Since every clock gate drives its
registers directly (top-congestion-8), the latest own branch comes to 506.6 ps
on the stage's estimate, against 599.8 ps when 48 gates drove trees of their
own. In flat timing of top-congestion-8 the banks' flip-flops stood up to
342 ps behind their taps, against 174.3 ps in the middle of the bank's view:
the bank's timing views were written without wire parasitics until commit
d47c142, so every top run up to top-congestion-8 was balanced to a bank that
clocked its registers about 90 ps early and answered about 140 ps early at SS.
The views are now written with the bank's SPEF; bank-route-10's place the
bank's registers 167.3 to 250.4 ps behind the clock pin at SS, and the tree
stage of top-congestion-10 needs no delay ahead of the taps (234.8 ps at the
clock pins on its estimate).

Port timing
-----------

Every port is registered inside the block behind a buffer, and no path runs
from an input to an output port. Each delay below is the time allowed outside
the block, counted from the mean clock arrival at the block's registers, with
a minimum of 0. Drive each input with at least the strength of a
``BUFx4f_ASAP7_75t_R`` and load each output with at most 5 fF. The
specification's table of port delays is the one that ``make handoff`` checks.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Outside, function
     - Outside, shift
   * - address unit
     - ``req*_valid``, ``req*_data``, ``req*_ready``
     - 375 ps
     - 4,000 ps
   * - filter
     - ``rsp*_valid``, ``rsp*_data``, ``rsp*_credit``
     - 375 ps
     - 4,000 ps
   * - L2 fabric
     - ``miss_*``, ``fill_*``
     - 516 ps
     - 4,000 ps
   * - reset and scan
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 375 ps
     - 4,000 ps

Because the delays count from the mean arrival, a neighbour must count its
own budget from the same mean, which is 484.5 ps after the root pin at SS on
the route of top-congestion-9 *(closure)*. There 31 of the top's 1,819 port
registers stand more than 46.9 ps from that mean, the joins' response word
registers latest at 48.5 ps.

Reset
-----

``rst_n`` is synchronous and active low. Hold it low for at least 1,024
cycles of ``clk``. The block registers it at the top and again in the miss
path and in each bank, so the ports follow it a few cycles late, as Reset in
the Amarante-TL1 interface document gives.

The reset length rests on two requirements on the system, which the block
cannot check:

* The L2 fabric answers every line read with its fill, and every
  resynchronization message with its answer, within 1,000 cycles. A fill or
  an answer for a message sent before the reset then arrives while ``rst_n``
  is still low and is dropped.
* The fabric sends again, after the resynchronization answer, every
  configuration packet that is still unanswered when it sends that answer.
  The block drops every packet that arrives while it waits for the answer.

The filter must be reset by the same ``rst_n``, because the block's credit
counters restart full.

Scan
----

Scan is muxed-D. Raise ``scan_en`` to shift and run ``clk`` at 100 MHz.
Every chain inverts its data, because the scan flip-flop has an inverted
output only.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flip-flops per chain
     - Run
   * - the top's own, 9
     - ``scan_in[8:0]``, ``scan_out[8:0]``
     - 882 to 883
     - top-replay-2
   * - bank *b*, 6 each
     - ``scan_in[9+6b+5:9+6b]``, ``scan_out[9+6b+5:9+6b]``
     - 691 to 692
     - bank-rebuild-1

``make scan-shift`` shifted every chain of both routed netlists in
top-replay-2, 1,830 shift cycles in all. Clock gates have their test
enable tied to ``scan_en``, so every register shifts. Hold in shift misses by
37.4 ps at SS and 17.4 ps at FF in flat timing (top-replay-2), from one
miss-table key register into the scan input of the next *(closure)*.

Estimates
---------

The four SRAM macros have one typical timing view for every corner and no
power view of their own at the workload. These figures are therefore
estimates:

* every timing path that starts or ends at a macro, which is derated by 10%
  where cells get 5%, in both levels and in the bank's timing views
* the power of each level, to which sign-off adds the specification's
  estimate for each macro (3.2 mW per 256x128, 0.5 mW per 64x28, 1.4 mW per
  64x64 and 1.6 mW per 128x64) on top of the power that its Liberty view gives
* the static IR drop of both levels, which rests on that power

The bank draws 46.0 mW in the workload, 39.1 mW of it in its macros
(bank-signoff-2). The whole block draws 267.2 mW in top-replay-2's sign-off
run.

Open items
----------

These misses stand in the project's pending list at the time of writing. The
first column is the key under which you find the figure there.

.. list-table::
   :header-rows: 1

   * - Key
     - Miss
     - Run
   * - ``tl1_top:routing``, ``tl1_top:drc``, ``tl1_top:lvs``
     - twelve detailed-route passes leave 36 markers, 29 of them M6 jogs
       inside bank 1's west and bank 0's east edges; sign-off's trace finds
       16 shorts and LVS 3, the deck 6 M6.AUX.3 at those jogs and 2 M4.S.1
       in the cross *(closure)*
     - top-replay-2
   * - ``top_channels``, ``tl1_top:goals:die_area_um2``
     - channels 39.096 um wide against 12 um, die 98,247 um2 against
       82,100 um2
     - top-channels, top-congestion-5, top-replay-2
   * - ``tl1_top:slack``, ``flat_timing``
     - setup -123.6 ps at SS on the route without ECO, the joins into the
       credit counters the worst; hold misses by 37.4 ps at SS and 17.4 ps
       at FF on scan inputs in the miss table; flat timing -176.9 ps of setup
       at SS, 150.8 ps of skew, a bank-boundary window of 89.8 ps at SS and
       an insertion delay of 615.6 ps *(closure)*
     - top-replay-2
   * - ``tl1_top:electrical``
     - 73 pins over the 0.32 ns slew limit at SS without the ECO stage's
       repair *(closure)*
     - top-replay-2
   * - ``bank_utilization``
     - the bank's cells, taps and macros fill 52.11% of its core against 52%
     - bank-route-10, bank-rebuild-1
   * - ``review_r2_5``
     - a pair that waits on a miss holds a join slot and two credits, so it
       slows trilinear hits on its port pair
     - design review
