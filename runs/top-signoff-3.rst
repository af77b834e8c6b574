top-signoff-3: the whole sign-off run of top-route-6
=====================================================

``signoff run signoff/tl1_top.toml -D top=build/top_r6 -D bank=build/bank_fill
-j 4 --record`` ran on top-route-6 from a checkout of commit eb460ed, the
commit that built it, since the RTL changed after. It took 70 minutes. The
verdict was::

   SIGNOFF FAIL tl1_top (not signed off): 18 passed; failed: macros, ir; open: routing, drc, lvs, slack, clocks, electrical, levels, goals

Both failures are stale pending rows: the macros check now passes, because the
top was built with the bank's final views, and IR drop passes with the new
grid. Both rows are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-2
     - top-signoff-3
   * - setup WNS at SS / TT / FF
     - -680.4 / -276.1 / -72.1 ps
     - -424.5 / -135.6 / -28.4 ps
   * - hold WNS at SS / TT / FF
     - -101.6 / -91.0 / -84.1 ps
     - -97.5 / -82.1 / -73.6 ps
   * - output setup (``miss_valid``)
     - -321.9 ps
     - passes
   * - IR drop VDD / VSS
     - 11.4% / 20.2%
     - 1.64% / 1.41% (at the register files' clock buffers)
   * - port-register skew at SS
     - 97.8 ps (599 of 1,973)
     - 67.5 ps (257 of 1,811)
   * - clock slew at TT
     - 100.3 ps on 8 pins
     - passes
   * - slew over 0.32 ns at SS / TT / FF
     - 822 / 41 / 20 pins
     - 868 / 49 / 40 pins
   * - LVS shorts
     - 1,631
     - 1,675
   * - routing rule items failing
     - 39 of 42
     - 40 of 43
   * - DRC rule items failing
     - 22
     - 23 of 26
   * - power (workload, SS)
     - 264.8 mW
     - 265.1 mW
   * - die area
     - 98,246 um2
     - 98,247 um2 (goal 82,100)

The levels check stays open, since the bank's run (bank-signoff-2) says OPEN
and its RTL has changed since. The worst hold paths run from ``scan_in[3]``
into the miss receiver's answer register, because hold repair after the tree
stopped at its buffer cap. The slew misses are the scan enables of copied
clock gates, since ``scan_en`` is not buffered as a tree and no repair runs
after routing. Routing, DRC and LVS judge one detailed-route pass.
