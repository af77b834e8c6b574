top-route-4: the top with 39.096 um channels, through the tree to detailed route
==============================================================================

The top of run top-route-3's probe 6 (39.096 um channels, the bank's pins in
rows, RTL of 69bb132) was taken on from its placement through repair, the
H-tree, repair after the tree and global route, at four threads. The bank views
were the abstract written from the bank's pin stage of this change (the pins and
blockages that the routed bank keeps) and the Liberty views of bank-route-2's
placed bank. The stages were run one by one from the flow's own scripts, in a
build folder of their own.

Repair and tree
---------------

Repair after placement left setup at -458.5 ps (SS, placement parasitics),
against -819.6 ps in the 21.816 um cross of top-route-2. From
``4_1_cts.log``::

   Tap: spread 1.7 ps between the four taps
   Own registers: 7136 clock pins, 423.8 to 787.4 ps, mean 535.3 ps, aimed at 528.0 ps, banks' registers at 528.0 ps, 1 delay buffers

Hold repair after the tree stopped again at its cap (``RSZ-0060`` after 5,126
buffers). From ``4_2_cts_repair.log``::

   Timing: legalized SS setup WNS -588.5 ps TNS -653166.0 ps, hold WNS -134.7 ps TNS -12658.7 ps
   Timing: legalized FF setup WNS -87.6 ps TNS -6219.4 ps, hold WNS -146.1 ps TNS -48413.2 ps

The worst setup path starts at ``u_bank1/req_ready``, whose view gives 636.7 ps
from the clock pin (the bank's 375 ps budget taken in full), and runs through
about 20 cells and repeaters of the crossbar's grant into the clock-gate enable
of ``g_request[1].u_buffer``, 841 ps of top logic and wire against the 562 ps
budget. Repair cannot reach that, so the path needs a pipeline register or a
shorter grant, which is an RTL change. 4,710 endpoints miss setup at SS.

Global route
------------

The stage as first written (30 congestion passes, the tree's double-spacing
rule kept) had reached its 22nd pass after 77 minutes and was stopped by hand.
A copy with 8 passes showed why the passes slow down: under congestion the
router drops the spacing rule from a few tree nets and starts all its passes
again. The stage now takes the rule off the 140 tree nets first. A run with 10
passes then ended in 17 minutes with an overflow of 18,193, and stopped on 10
guides that overflowing nets had left on the closed M8. Those guides are now
moved to M7 and M6. The run that was kept used 6 passes
(``TOP_GROUTE_PASSES=6``) and handed its congested route on to the detailed
router (``TOP_ALLOW_OVERFLOW=1``)::

   M5              554988        191371           34.48%             1 /  4 / 4243
   M6              655955        233925           35.66%             6 /  2 / 9003
   M7             1293940        359575           27.79%             1 /  5 / 4517
   Total          4309676       1550188           35.97%            23 / 20 / 20902
   Cut: vertical channel, west wall      at x = 137.160 um, 1877 nets cross
   Cut: horizontal channel, south wall   at y = 137.160 um, 2339 nets cross
   Route: 10 guides moved from M8 to M7 and M6
   Timing: groute SS setup WNS -648.1 ps TNS -685432.7 ps, hold WNS -139.3 ps TNS -41984.3 ps
   Timing: groute FF setup WNS -7.0 ps TNS -20.8 ps, hold WNS -128.5 ps TNS -60123.3 ps

The congestion map shows four places: the south corridors where they meet the
vertical channel (the east beat bus, fill and quads of ``u_bank0`` and
``u_bank1`` share about 460 usable M6 tracks there), the centre beside the list
macro, the south arm beside the staging macros, and the strip between the
horizontal channel and the north banks' lower pin rows, where only M7 is open.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2 (21.816 um)
     - top-route-4 (39.096 um)
   * - setup WNS at SS after placement repair
     - -819.6 ps
     - -458.5 ps
   * - own registers' clock arrival
     - 357.9 to 946.4 ps
     - 423.8 to 787.4 ps
   * - hold WNS at FF after repair
     - -324.0 ps
     - -146.1 ps
   * - global route overflow
     - 156,291 (3 passes, M6 open over the banks)
     - 20,902 (6 passes, corridor abstract)

Detailed route
--------------

The detailed route first stopped at once on ``DRT-0509`` (``-bottom_routing_layer``
is deprecated), and now takes its layers from ``set_routing_layers``. Its first
pass, at seven threads, took 58 minutes and left 60,950 markers, most of them
shorts and end-of-line keep-outs on M2 and M6::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   3764    314   2598     99   1995    125   1760    138   5675    389   2194
   eolKeepOut           0   8522      0   2909      0   3441      0   2102      0   2830      0   2404

The run of 20 passes was stopped in its second pass, because it could not end
within the session. A run of the first pass alone (``TOP_ROUTE_END_ITER=0``)
was started to give a first routed database for the final stage, the GDS and
flat timing. It wrote ``5_2_route.odb`` after an hour with 40,756 markers
(``Route: 40756 DRC markers after detailed routing``).

Final stage
-----------

The final stage filled, extracted and timed the routed top (one extraction
for both corners). From ``final.log``::

   Timing: final SS setup WNS -640.8 ps TNS -772517.2 ps, hold WNS -107.2 ps TNS -24238.4 ps
   Timing: final FF setup WNS -53.5 ps TNS -1001.1 ps, hold WNS -114.5 ps TNS -43139.2 ps
   Tap: final SS spread 50.1 ps between the four taps
   Insertion: final SS own registers and register files 7136 pins, 451.2 to 807.4 ps, mean 581.6 ps, banks' registers 542.5 to 592.5 ps
   Cells: 52440 cells, 7353.6 um2 without taps and fill, hold buffers 5.1% of that area

On extracted wires the taps spread by 50.1 ps at SS, against 1.7 ps on the
tree's estimate: the taps of ``u_bank1`` and ``u_bank3`` arrive 35 to 50 ps
after those of the west banks. The trunk's wires were routed with 40,756
markers around them, so this figure is only a first one.

The GDS was streamed from the final DEF with the bank's GDS of run
bank-route-3 (``final.gds``, 180 MB). Flat timing (``scripts/flat_timing.tcl``,
function mode) on this top and the routed bank read setup -620.1 ps at SS,
hold -114.5 ps at FF, insertion 807.4 ps and skew 249.7 ps over the
flip-flops.

Not run or open
---------------

``signoff run`` on the top, flat timing in shift mode, and a routed top with a clean detailed route, its fill, extraction, GDS and
sign-off. The insertion limit (787.4 ps against 595 ps), setup and hold are
still missed.
