top-eco-1: the top's ECO stage on the routed top of top-route-6
=================================================================

The new ECO stage (``make top-eco``) ran on a copy of the routed database of
top-route-6 (``5_2_route.odb``, one detailed-route pass, 36,632 markers), with
the bank's final views of ``build/bank_fill``, at three threads::

   make top-eco TOP_BUILD=build/top_eco TOP_BANK_VIEWS=build/bank_fill TOP_THREADS=3 \
     TOP_ECO_ROUTE_END_ITER=0 TOP_ALLOW_OVERFLOW=1 -o build/top_eco/5_2_route.odb

The extraction stage took 34 s. The stage's repair part ran to its end three
times with the same figures, and its route stopped every time, so the stage
wrote no ``5_3_eco.odb``.

Repair
------

The figures are on the extracted wires of the routed top, with the new nets
estimated. The routed figures match top-signoff-3 (868 and 40 slew
violators, setup -424.5 ps at SS).

.. list-table::
   :header-rows: 1

   * - Figure
     - routed
     - after the ECO's repair
   * - setup WNS at SS / FF
     - -424.5 / -26.3 ps
     - -384.6 / +80.6 ps
   * - setup TNS at SS
     - -570.4 ns
     - -467.4 ns
   * - hold WNS at SS / FF, function mode
     - -109.7 / -73.4 ps
     - +8.0 / +6.0 ps
   * - hold WNS at SS / FF, both modes (scan_en free)
     - -97.1 / -75.0 ps
     - +8.0 / +6.0 ps
   * - slew violators at SS / FF
     - 868 / 40
     - 287 / 3
   * - of them scan enables (SE)
     - 2 / 2
     - 0 / 0

From the stage's log::

   [INFO RSZ-0034] Found 344 slew violations.
   [INFO RSZ-0038] Inserted 157 buffers in 311 nets.
   [INFO RSZ-0051] Resized 883 instances: 339 up, 0 up match, 0 down, 544 VT
   [INFO RSZ-0032] Inserted 2326 hold buffers.
   ECO: 3241 new or resized cells, 2483 of them new, 2326 of those hold buffers
   ECO: 6531 nets touched, 4048 wires dropped

Setup repair by sizing took the worst 5% of the 4,879 failing endpoints. The
legalization moved no cell more than 71.3 um and kept 51,748 cells locked.

The first attempt stopped in ``repair_design`` on ``RSZ-3006``: the clock
gates were marked not to be touched, and repair cannot put a buffer before
such a cell's enable. The gates are now left free (the don't-use list bars
them from sizing), and a check after repair stops the stage if any clock tree
cell changed. None did.

Of the 287 slew violators left at SS, 156 are AO21x2 outputs on the fill
columns' nets (``column_fill_data``) into two banks each, the worst at
532 ps. ``repair_design`` judges its buffering on its own wire estimate and
left these nets as they were.

Route
-----

The incremental global route finished with the route stage's congestion
(``GRT-0115``). The detailed route then stopped on ``DRT-1231`` in its first
pass in each of four attempts, each time on pins of untouched nets, mostly
bank pins (``u_bank0/miss_data[58]``, ``u_bank1/quad_data[10]`` and others)
and one flip-flop's SI. The stage dropped those nets' wires between attempts
(3, 1 and 4 nets) and stopped after the fourth, as it should. The whole stage
took 80 minutes. A route that still has the first pass's 36,632 markers around
the banks' pins does not leave the router room for them, so this stage is to
be judged again on a routed top with few markers.

Not run or not met
------------------

- No ``5_3_eco.odb`` was written, so the final stage, extraction of the
  repaired top and sign-off did not run on it. The figures above are the
  repair's own, with new nets estimated.
- 287 slew violators remain at SS, and setup misses by 384.6 ps.
- The damage check ``make top-eco-damage`` shows that the stage stops on a
  missing SPEF and on a SPEF whose header names another design.
