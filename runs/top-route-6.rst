top-route-6: the top with the drawn H-tree, the new grid and the moved list macro
==================================================================================

The top was rebuilt from its floorplan at commit eb460ed, with the RTL's first
timing round (the registered install pick, the miss link's spare entry and the
fill link's plain loads), the list macro against the west wall of the north arm
and the south pins in the vertical channel's mouth (top-congestion-2), the grid
of top-ir-1 and the drawn H-tree of top-clock-1. The bank views were the routed
bank's final views of bank-route-5 (``build/bank_fill``), so the top was
balanced and repaired against the views that sign-off reads. The settings were
those of ``make signoff``: six global-route passes handed on with their
overflow, and one detailed-route pass. Stages ran at four threads, the detailed
route at five (19.6 GB at its peak).

The same flow then took the RTL's second timing round (commit 2b40f33, the top's
RTL of 989ab60) through global route, in build folder ``top_r7``, to judge it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5
     - top-route-6
     - second RTL round, global route
   * - setup WNS at SS after the tree's repair
     - -562.3 ps
     - -397.2 ps
     - -180.7 ps
   * - hold WNS at SS / FF after the tree's repair
     - -51.6 / -31.5 ps
     - -89.8 / -58.6 ps
     - -35.4 / -57.8 ps
   * - hold buffers inserted (cap about 5,150)
     - 5,150
     - 5,108, stopped at the cap (RSZ-0060)
     - 5,252, stopped at the cap
   * - global-route overflow after six passes
     - 21,764
     - 16,201
     - 23,279
   * - setup WNS at SS / FF on global routes
     - -619.8 / -26.4 ps
     - -453.5 / +25.3 ps
     - -247.0 / -9.9 ps
   * - router markers after one pass
     - 40,440
     - 36,632
     - not routed
   * - setup WNS at SS / FF, final, extracted
     - -680.4 / -71.9 ps
     - -424.5 / -26.5 ps
     -
   * - hold WNS at SS / FF, final, extracted
     - -51.5 / -51.1 ps
     - -97.1 / -75.0 ps
     -
   * - cells, area without taps and fill
     - 52,720, 7,385 um2
     - 52,524, 7,412 um2
     -

Stage times of top-route-6: placement 268 s, repair 259 s, tree 102 s, repair
after the tree 318 s, global route 342 s, detailed route 2,454 s, final 278 s.

The clock
---------

``make clock-tree CLOCK_TREE_FROM=build/top_r6`` on the routed top gave::

   Tap: extracted SS spread 3.4 ps between the four taps
   Insertion: extracted SS own registers and register files 7209 pins, 539.0 to 668.4 ps, mean 620.2 ps, banks' registers 584.6 to 588.0 ps
   Tap: extracted FF spread 2.9 ps between the four taps
   clock-tree: target tap spread (extracted) 3.4 ps, limit <= 10.0 ps, PASS

and ``make flat-timing VIEWS_BANK=build/bank_fill VIEWS_TOP=build/top_r6``::

   flat: func SS setup WNS -597.8 ps TNS -1077836.4 ps, hold WNS -39.1 ps TNS -859.6 ps
   flat: target tap spread                       3.5 ps, limit <= 10.0 ps, PASS
   flat: target insertion delay                772.6 ps, limit <= 595.0 ps, MISS
   flat: target skew over the flip-flops       224.0 ps, limit <= 100.0 ps, MISS
   flat: func FF setup WNS -64.5 ps TNS -64.5 ps, hold WNS -38.7 ps TNS -6296.1 ps
   flat: shift FF setup WNS 4366.1 ps TNS 0.0 ps, hold WNS -34.5 ps TNS -6275.3 ps

The drawn H-tree cured the tap spread (40.7 ps in top-signoff-2), and the
router left its FIXED wires alone. Insertion delay and skew got worse. The
top's own registers are late, the latest behind the fill receiver's clock gate
of 256 registers (one ICGx1), so the tree stage puts five delay buffers ahead
of the branch, and the taps reach the banks' clock pins at about 400 ps instead
of 285 to 325 ps. The banks' own 242 ps on top of that gives 772.6 ps. The
cure lies at the own registers' latest branch (a split or stronger clock gate),
not at the H-tree.

What failed or was not run
--------------------------

- Hold repair after the tree stopped at its buffer cap again, in both builds.
- The global route did not converge. The moved list macro and the south pins
  took the overflow from 21,764 to 16,201 at six passes, while top-congestion-2
  read 14,340 on the same floorplan with the old grid, so the new grid's straps
  over the register files cost about 1,900. The second RTL round raised it to
  23,279, with the same floorplan and 15 more flip-flops, which was not
  explained.
- The detailed route had one pass, so LVS, routing and DRC judge an
  unfinished route.
