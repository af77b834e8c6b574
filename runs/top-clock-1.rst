top-clock-1: an H-tree with drawn wires, and the estimate that balances it
=========================================================================

The top of top-route-5 had its taps 40.7 ps apart on extracted wires, the east
banks' taps 35 to 40 ps late, while the tree stage had estimated 1.7 ps. Its
own registers were clocked up to 692.7 ps after the root pin against 595 ps.
This run found the cause on top-route-5's routed database, had the tree stage
draw the H-tree's wires, and took a new top through the tree stage, repair and
global route with the bank's final views (bank-route-5, ``bank_fill``) at
three threads. The detailed-route probe was stopped for memory (below).

Cause of the tap spread
-----------------------

The router had taken the tree's double-spacing rule off and routed the H-tree
like any signal through the congested channels. Measured on top-route-5's
``final.def`` and ``final.spef`` (path resistance from the driver, Elmore delay
of the wire alone):

.. list-table::
   :header-rows: 1

   * - Net, part
     - Routed length
     - Layers
     - Vias
     - Path resistance
     - Wire delay
   * - ``clk_trunk_centre_out``, west half
     - 98.3 um
     - M6 89.6, M7 8.5
     - 10
     - 1,255 ohm
     - 23.1 ps
   * - ``clk_trunk_centre_out``, east half
     - 126.8 um
     - M4 65.5, M5 34.4, M6 21.4, M7 4.5
     - 90
     - 3,432 ohm
     - 46.4 ps
   * - ``clk_trunk_middle_out`` (78 um apart)
     - 122.3 um
     - M5 61.5, M4 38.6, M7 16.8
     - 49
     - 2,680 ohm
     - 37.7 ps

The east half reached the tap buffers' inputs 28 ps after the west half (230.3
against 202.1 ps at SS), and its slower slew cost the tap buffers another 13 ps.
The four tap runs over the banks were alike (1,199 to 1,364 ohm of M7). The
trunk's staircase to the centre cost 41 ps, and the centre buffer then took
67 ps on its slow input.

Fix
---

The tree stage now chooses its tracks from the floorplan (trunk on M7 on the
clock pin's track, branch on M6 nearest the centre, columns on the banks' pin
tracks, each 0.12 um clear of the supply straps), places its buffers on free
sites whose staircases are clear, and draws every H-tree wire itself as a FIXED
wire, with an obstruction on the track either side of each run. From
``4_1_cts.log``::

   Tree: trunk on M7 at x 156.688 um, branch on M6 at y 156.688 um, columns on M7 at x 68.560 and 244.816 um
   Tap: paths from the branch's start 177.152 177.152 177.216 177.216 um, within 0.064 um

The global router left the eight nets as drawn (FIXED, no guides). The global
route stage's antenna check then stopped with ``ANT-0008``, because it wants
guides on every net. The global route below ran the stage's script with that
check left out; the stage needs that change (see the clock tree integration
notes).

The estimate
------------

Three faults in the estimate were found on the way, each of which moved the
balance between the taps and the own registers by 20 to 130 ps:

* Reading an extracted SPEF of the H-tree over the estimate dropped the
  estimate of every other net, so the own registers read 130 ps early.
* Repair estimates every net again when it starts, so any parasitics read in
  for the H-tree alone were lost there. With the clock estimate of 34.7
  ohm/um, the taps read 301.5 ps instead of 175.2 ps, and hold was repaired
  against them.
* Setup repair swapped seven BUFx12f and four BUFx4 of the clock tree to LVT,
  which moved the taps by 18 ps and the own registers by 38 ps.

The estimator has one clock resistance and capacitance for the nets that
drive buffers and gates (leaf nets take the signal estimate). These are now
set from top-route-5's 558 extracted non-leaf clock nets, 37.9 ohm/um and
0.208 fF/um, mostly on M4 and M5. The drawn H-tree extracts to about
14 ohm/um and 0.10 fF/um, and its nets carry a rule whose width makes the
estimator divide their resistance by 20. On the tree stage's database of the
first tree (three tap delay buffers):

.. list-table::
   :header-rows: 1

   * - Estimate of the H-tree (SS)
     - u_bank0's tap
   * - rule ratio 2.6 (the wires' true resistance)
     - 349.7 ps
   * - rule ratio 20
     - 302.1 ps
   * - the drawn wires extracted
     - 291.3 ps

On the final tree ``make clock-tree`` gives::

   clock-tree: 8 drawn nets extracted, taps at 357.7 ps at SS, 13.7 ps before the estimate's
   clock-tree: target tap spread (estimated) 0.3 ps, limit <= 10.0 ps, PASS
   clock-tree: target tap spread (tree-extracted) 0.5 ps, limit <= 10.0 ps, PASS

At FF the extracted taps (204.2 ps) come 9.8 ps after the estimate's, because
the ratio that offsets the capacitance at SS takes too much resistance away at
FF. Repair now leaves the clock cells alone, and the estimate is the same in
the tree stage, in repair and in the tap report. ``make clock-tree-damage``
failed on its missing input and on the moved bank, as it must::

   ERROR: the banks' clock pins are not mirrored about the centre (offsets 85.408 88.108 90.848 88.108 90.808 88.148 90.848 88.148 um)

Results
-------

The own registers' latest branch is the miss receiver's fill line (256
registers behind one ICGx1, which alone takes 71 ps) at about 560 ps at SS.
Their branches are delayed to it, and five BUFx4 ahead of the branch then
delay the four taps until the banks' registers meet them. From
``4_1_cts.log`` and ``4_2_cts_repair.log``::

   Balance: round 3, own registers -15.5 ps from the banks' at SS and +10.8 ps at FF, -2.5 ps to close on the taps side, 0 own and 5 tap delay buffers
   Tap: spread 0.3 ps between the four taps
   Own registers: 7136 clock pins, 485.7 to 569.4 ps, mean 540.1 ps, banks' registers at 555.6 ps
   Insertion: 592.5 ps at most, limit 595 ps
   [INFO RSZ-0032] Inserted 5139 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   Timing: legalized SS setup WNS -565.2 ps TNS -594857.2 ps, hold WNS -16.8 ps TNS -16.8 ps
   Timing: legalized FF setup WNS -17.5 ps TNS -22.8 ps, hold WNS -22.2 ps TNS -4282.1 ps

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - top-route-5
     - top-clock-1
   * - tap spread, tree stage estimate
     - 1.7 ps
     - 0.3 ps
   * - tap spread, extracted
     - 40.6 ps (routed)
     - 0.5 ps (drawn H-tree alone)
   * - taps after the root pin, tree stage
     - 265 to 267 ps
     - 371.2 to 371.5 ps (five delay buffers included)
   * - own registers, tree stage
     - 534.8 to 591.8 ps
     - 485.7 to 569.4 ps
   * - banks' registers, mean (bank views of the run)
     - 536.9 ps (tree-stage views)
     - 555.6 ps (final views)
   * - latest register, tree stage
     - 591.8 ps
     - 592.5 ps (a bank register)
   * - hold buffers after the tree
     - 5,150 (cap)
     - 5,139 (cap)
   * - hold after repair and legalisation, SS / FF
     - -51.6 / -31.5 ps
     - -16.8 / -22.2 ps
   * - setup after repair and legalisation
     - -562.3 ps
     - -565.2 ps

Hold repair still needs more than its cap, which is 10% of the instances. The
5,139 buffers are 5.1% of the cell area (7,368.8 um2 on the globally routed
top), under the specification's 10%. Counted by the pin that each hold
buffer finally drives (on an earlier tree of this run, 5,079 buffers that met
hold): scan inputs along the chains about 1,320, the staging register files'
write data 420 (the macros' own hold time), the fill receiver's data inputs
214 and the request buffers' inputs 275.

Global route
------------

Both trees went through global route, six passes with the overflow handed on,
as in top-route-5:

.. list-table::
   :header-rows: 1

   * - Figure (global routes)
     - top-route-5
     - first tree (3 tap delays, hold met at 5,079 buffers)
     - final tree
   * - overflow
     - 21,764
     - 22,082
     - 21,846
   * - setup WNS at SS / FF
     - -619.8 / -26.4 ps
     - -647.7 / -79.8 ps
     - -671.9 / -68.5 ps
   * - hold WNS at SS / FF
     - -76.7 / -60.8 ps
     - -23.8 / -54.0 ps
     - -52.2 / -53.7 ps

The H-tree's nets have no global routes, so the global-route estimate of
their parasitics does not come from the drawn wires, and these figures are
uncertain by up to the H-tree's wire delay.

What was not run
----------------

The detailed-route probe (one pass, three threads) was stopped at 20% of its
first pass, 15,185 markers in, because it had grown to 12.8 GB against the
10 GB allowed to it. There are therefore no routed and extracted figures for
the new tree: the own registers' extracted insertion, the flat skew over the
flip-flops and the port-register skew at sign-off are not measured. The
extracted tap spread above is that of the drawn H-tree extracted before
routing, without its future neighbours, which the obstructions keep one track
away. On the estimate the skew over the flip-flops is 106.8 ps (485.7 to
592.5 ps), against 100 ps.
