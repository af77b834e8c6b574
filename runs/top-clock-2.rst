top-clock-2: own sinks on the nearest arm root
==============================================

With the south arm's density cap of top-congestion-6, the tree's hold repair
ran into its buffer limit (5,301 buffers) and the top's own registers stood
up to 657.0 ps after the root at SS, against 595 ps. The latest branches were
the gates at the inner end of the south arm, which hung on the south arm's
root 105 um out and came back, and the south root itself took 203 ps of input
slew from one unbuffered feed from ``clk_top_root``, 123 um long.

Fix
---

``flow/top/clock_tree.tcl`` now hangs each own sink on the arm root whose
sinks' middle is nearest, in two passes, and the register files take the
nearest arm root too. An arm root more than 100 um from ``clk_top_root`` gets
a BUFx16f repeater on its feed, which is the south root on this floorplan.

Results
-------

Estimates on placement wires at SS, on ``top_cap25``'s placed and repaired
database of top-congestion-6 (the same synthesis and bank views):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - branches before balancing
     - 322.9 to 573.4 ps
     - 330.3 to 503.4 ps
   * - branch delay buffers
     - 2,199
     - 1,139
   * - lag buffers / tap delay buffers
     - 201 / 6
     - 435 / 4
   * - taps
     - 406.1 ps
     - 336.7 ps
   * - own registers (mean)
     - 549.3 to 657.0 ps (581.4 ps)
     - 451.0 to 596.4 ps (517.8 ps)
   * - insertion
     - 657.0 ps
     - 596.4 ps
   * - hold buffers of the tree's repair
     - 5,301 (at the limit)
     - 4,072
   * - setup at SS after legalising, WNS / TNS
     - -148.4 ps / -167.9 ns
     - -126.9 ps / -53.0 ns
   * - hold at FF / SS after legalising
     - -40.3 / +4.8 ps
     - +4.3 / +9.6 ps

Insertion still misses 595 ps by 1.4 ps on the estimate, and extracted wires
added about 100 ps to the estimate in top-route-5. The build was lost with the
workplace's stop before it was routed, so no extracted figure stands for this
tree.

A second change
---------------

A second change split every clock gate into gates of at most 12 registers
(not only those with a short enable) and gave a gate more than 40 um from its
leaf buffer a feed of its own. It was tried in top-congestion-7 on a top
placed with the bank's views from its clock-tree stage (103 gates split
against 45, 5 far gates fed), from the same placed database as the stage
without it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without
     - With
   * - own registers at SS (mean)
     - 475.6 to 622.5 ps (531.9 ps)
     - 482.8 to 608.5 ps (532.6 ps)
   * - hold buffers of the tree's repair
     - 2,960
     - 2,965
   * - after legalising, setup SS WNS / TNS
     - -122.1 ps / -106.5 ns
     - -128.6 ps / -107.5 ns
   * - after legalising, hold SS / FF
     - +9.6 / +4.8 ps
     - +9.5 / -1.5 ps

It took 14 ps off the latest register but lost 6.5 ps of setup and left hold
at FF failing, so it was not kept.
