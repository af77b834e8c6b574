top-route-8: main's top at global route with the bank of bank-route-8
====================================================================

The top of commit 288065c (the RTL and tree stage of top-timing-1) was built
from synthesis to global route in ``build/top_r8`` with the views of the bank
of bank-route-8 after its first ECO round (``build/bank_r9``, abstract and
Liberty written from its final database, one session a corner). The channels
stayed at 39.096 um. Stages ran at four threads, and the global route stopped
after six passes and handed its overflow on
(``TOP_GROUTE_PASSES=6 TOP_ALLOW_OVERFLOW=1``). No detailed route was run.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-7 (views of bank-route-5)
     - top-timing-1, top_t2 (same views)
     - top-route-8
   * - after the tree's repair: setup SS WNS / TNS
     - -180.7 ps / -53.9 ns
     - -130.9 ps / -210.8 ns
     - -143.7 ps / -220.5 ns
   * - after the tree's repair: hold SS / FF
     - -35.4 / -57.8 ps
     - +3.2 / +2.9 ps
     - +6.9 / +6.0 ps
   * - hold buffers inserted by the tree's repair
     - 5,252 (at the cap)
     - 1,708
     - 4,875
   * - global route: setup SS WNS / TNS
     - -247.0 ps / -97.2 ns
     - -186.1 ps / -226.6 ns
     - -249.4 ps / -232.2 ns
   * - global route: setup FF
     - -9.9 ps
     - passes
     - +53.7 ps
   * - global route: hold SS / FF
     - -39.4 / -55.4 ps
     - -43.4 / -43.1 ps
     - -43.6 / -30.6 ps
   * - overflow after six passes
     - 23,279
     - 14,820
     - 14,376
   * - cells after the tree's repair
     -
     -
     - 54,429 (85,030 um2 with the banks, 87% of the die)

Stage times were 4.4 min for placement, 5.6 for repair, 6.8 for the tree,
5.3 for its repair and 4.7 for the global route.

With the new bank views the tree's hold repair needed 4,875 buffers again,
against 1,708 on the older views. The new bank's scan and port registers are
clocked at a different mean, so the budgets at the bank pins moved. The
setup WNS at global route returned to about -250 ps, and the wide TNS of
top-timing-1 remained, from the copies of the split clock gates.

Not run
-------

The detailed route, extraction, the ECO and a sign-off run were not made on
this build. The hold buffers were not traced by hop, as was done for the bank
in bank-route-8, so it is not known how many of them sit on scan hops between
leaves.
