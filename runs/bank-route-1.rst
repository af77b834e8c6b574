bank-route-1: clock tree, and a global route that does not converge
===================================================================

Run ``make -f flow/bank/bank.mk bank-cts`` and then the global route stage,
on the placed bank of bank-place-2, flow of the commit that adds these
stages, 4 threads.

Clock tree
----------

The stock builder put the 27 clock gates and 8 macros on a tree of their own
and padded the register tree with delay buffers, which gave up to 423 ps of
insertion and about 160 ps of skew at SS. The stage removes the padding,
hangs each gate and macro on the register-tree net that reaches it at the
mean register arrival less its own subtree depth, clocks later each gate whose
enable still misses setup, then repairs setup (10 ps margin) and hold (6 ps
margin).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS / TNS
     - -15.6 ps / -21.6 ps (-35.9 ps in a fresh session)
     - +173.7 ps
   * - hold
     - +9.9 ps
     - +1.0 ps
   * - insertion delay to flip-flops
     - 274 to 431 ps (mean 336)
     - 143 to 227 ps
   * - insertion delay to macros
     - 334 to 359 ps
     - 173 to 192 ps

The spread of 157 ps across the flip-flops at SS is over the specification's
100 ps skew. Hold buffers are 3,040 cells and 221.6 um2, 6.5% of the cell
area (limit 10%). The setup misses are the enables of the fill-beat and
queue-entry clock gates, which are driven from bank inputs.

Global route
------------

From ``build/bank/logs/stages/global_route.log``, before any rip-up pass the
overflow was 19,208 (M2 10,197, M3 1,454, M4 5,803, M5 1,663, M6 91). 42 extra
passes in 14 minutes did not clear it, and the run was stopped. Two
diagnostic routes on scratch copies point at the cause:

.. list-table::
   :header-rows: 1

   * - Case
     - Overflow
     - M2
     - M4
   * - as built
     - 19,208
     - 10,197
     - 5,803
   * - corridor's M6 signal blockage removed (diagnostic only)
     - 3,506
     - 59
     - 401
   * - layer adjustment 0
     - 11,601
     - 8,585
     - 2,514

Diagnosis
---------

The data macros block M1 to M4 and stand across the 36 um corridor, where the
corridor rule also takes M6 from the bank's own signals. In the corridor's
height above the macros the bank therefore has almost no horizontal track,
yet every pin sits in that band. A second hot spot is the strip west of data
macro 0, where the request pins and the tag macros meet. Both come from the
floorplan, not from router settings.

Follow-up
---------

The bank floorplan must give the corridor horizontal tracks for the bank's
own wiring: keep the data macros out of the corridor's height (two rows of
macros, above and below it), or let the bank route M6 in the parts of the
corridor that the top does not need. The detailed route, fill and GDS stages
are written but have not run.
