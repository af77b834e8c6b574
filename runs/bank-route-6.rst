bank-route-6: a shallower tree, port registers at the mean, hold repaired before routing
==========================================================================================

The bank of bank-route-5 (density 0.45) was taken again from its placement, with the
flow of commit 5289697 for the tree and the global route, and the ECO with repair
(``BANK_ECO_REPAIR=1``). The RTL is unchanged, so the input ``miss_ready`` still sets the
worst setup path. The tree and global-route stages were judged in a scratch folder
(``cts_a``) at four threads, and their databases were carried into the build. The
detailed route and the ECO ran at six threads.

Tree
----

The builder clustered the 2,227 free flip-flops into 316 leaves of up to 30 in 50 um, and
drove them through six buffer stages (BUFx12, the leaves BUFx8) of about 50 ps each at SS. Port registers that it
had hung straight on a branch, such as ``fill_stage[96]``, skipped the leaf buffer and
arrived about 60 ps early, which is the port skew that sign-off read in bank-signoff-2.
Three changes were tried on the placed bank, judged on the placement estimate after the
tree's own balancing:

.. list-table::
   :header-rows: 1

   * - Tree
     - free-tree mean at SS
     - flip-flops at SS after balancing
     - setup / hold at SS after the tree
   * - bank-route-5 (clusters of the builder's choice)
     - 292.0 ps
     - 248.6 to 354.5 ps, mean 324.4
     - -128.2 / -58.4 ps
   * - clusters of up to 40 in 60 um
     - 263.0 ps
     - 242.2 to 302.8 ps, mean 285.3
     - -120.3 / -58.9 ps
   * - clusters of up to 60 in 80 um
     - 263.9 ps
     - 247.6 to 314.2 ps, mean 285.6
     - -143.9 / -76.3 ps
   * - clusters of up to 40, two-way branch buffers removed
     - 277.9 ps
     - not reached
     - not reached

Removing the buffers that drive only two others took away the macro tree's root alone,
and the clock port then drove the rest, 15 ps later. The flow now clusters up to 40
flip-flops within 60 um.

After balancing, every port register (694, found by tracing each port through logic to
its flip-flops) that sits more than 20 ps from the mean is hung on the leaf net of its own
domain, the free tree or its gate's subtree, that comes nearest to the mean. That moved
36 registers and left all of them within 28.4 ps of the mean at SS and 22.9 ps at FF::

   balance: 36 of 694 port registers hung on other leaf nets
   port skew: legalized SS 694 port registers, worst -28.4 ps from the mean 284.5 ps, 0 beyond 30 ps

The macros' buffers are still placed on the leaf nets next to them, so the macros are
clocked at 325.7 to 365.6 ps, about 60 ps after the flip-flops' mean.

Hold before routing
-------------------

Hold is now repaired on ``constraints/tl1_bank_hold.sdc``, the function mode with
``scan_en`` free and its own paths cut. The library's hold checks at the scan inputs carry
no condition, so they are timed with ``scan_en`` at 0 as well, and the two modes give the
same hold paths. Held at 1, however, ``scan_en`` stops the queue entries' clock gates in
the timer: on the tree-stage database the hold check at
``u_queue.g_entry[12].payload[17]/SI`` met by 9.4 ps at FF with ``scan_en`` at 0 and
reported ``No paths found`` at 1, so the ECO's former second pass in shift mode could not
see those flip-flops. Three attempts decided the stage:

.. list-table::
   :header-rows: 1

   * - Hold repair in the tree stage
     - hold buffers
     - result
   * - placement estimate, 20 ps margin
     - 5,055
     - stopped, ``RSZ-0060 Max buffer count reached``
   * - placement estimate, 8 ps margin
     - 3,149
     - +2.9 ps at FF on the estimate, but -42.9 ps on the global routes; the next stage
       added 1,744 and stopped on overflow (``GRT-0116``)
   * - global-route parasitics, 10 ps margin
     - 3,906
     - -11.8 ps at FF on the routes; the next stage starts at -25.9 ps

The placement estimate read hold at FF 45 ps better than the global routes, mostly on
scan inputs between queue entries, so a repair on it placed its buffers on the wrong
paths. The tree stage now routes globally for its hold repair alone, and the global-route
stage drops those guides and routes afresh. Its setup repair keeps every buffer, because a
buffer that it removed and restored left an edge of the incremental route at a usage of
65,535 and stopped the stage (``GRT-0228``).

The global-route stage repairs hold in up to two rounds, each legalized and routed
before it is judged, with an 8 ps margin. Its first round inserted two buffers and gave up
(``RSZ-0064``), and the second inserted 436::

   timing: groute FF setup wns 91.3 tns 0.0 hold wns -25.9 tns -590.8
   timing: hold_2 FF setup wns 121.2 tns 0.0 hold wns -13.4 tns -165.2

.. list-table::
   :header-rows: 1

   * - Global route
     - bank-route-5
     - bank-route-6
   * - setup at SS, before / after repair
     - -79.9 / -46.8 ps
     - -80.2 / -63.2 ps
   * - hold at FF, before / after repair
     - -33.7 / -19.6 ps
     - -25.9 / -13.4 ps
   * - hold TNS at FF, before / after repair
     - -1,022 / -290 ps
     - -591 / -165 ps
   * - hold buffers
     - 3,072 (6.2% of cell area)
     - 4,681 (9.3%)
   * - flip-flop clock arrivals at SS
     - 263.0 to 395.4 ps, mean 335.4
     - 247.1 to 346.6 ps, mean 303.2
   * - macro clock arrivals at SS
     - 322.3 to 350.6 ps
     - 338.4 to 384.4 ps
   * - overflow, usage
     - 0, 28.85%
     - 0, 28.84%

Setup after repair is 16 ps worse, on the same input path (``miss_ready`` into the
queue's miss data), because repair no longer removes buffers.

Detailed route and ECO
----------------------

The detailed route converged in seven passes and 62 minutes at six threads, beside
other runs that kept the machine's fifteen cores busy::

   pass       0      1      2      3    4    5    6
   markers    9,632  1,608  1,130  87   1    1    0

   timing: routed SS setup wns -43.5 tns -2020.2 hold wns 21.8 tns 0.0
   timing: routed FF setup wns 108.4 tns 0.0 hold wns -6.3 tns -31.0

The 344 markers of bank-route-5's ECO route were traced on its database. 293 of them had
no new cell within 0.3 um, and 179 lay between a clock net and a supply rail,
mostly M1 and M2 spacing beside the tree's BUFx12 buffers. No clock net had been touched
by the repair, so those wires were not dropped. The route's first attempt had stopped in
its third pass on ``DRT-1231`` at two flip-flop pins (``SE`` and ``D``) beside new buffers
placed flush against them, and the second attempt started from that half-repaired
database and stayed at 344 from its fifth pass on. The likely cause is that restart, and
the access points that the flush buffers took. The ECO now legalizes its new and resized cells with one free site
on each side, so that no pin loses its access points. The repair itself was smaller,
because hold was met with margin before routing:

.. list-table::
   :header-rows: 1

   * - ECO with repair
     - bank-route-5
     - bank-route-6
   * - hold buffers added
     - 444
     - 155
   * - nets touched, wires dropped
     - 948, 493
     - 450, 292
   * - route
     - ``DRT-1231``, then 344 markers after 16 passes
     - one attempt, 1,005 / 258 / 232 / 2 / 0 markers, 31 minutes
   * - router's peak memory
     - 14.5 GB (eight threads)
     - 13.9 GB (six threads)
   * - setup at SS, final
     - -109.8 ps
     - -54.5 ps
   * - hold at FF, final
     - +6.5 ps
     - +2.8 ps

From the stage's log::

   eco: 0 DRC markers after the ECO route
   timing: final SS setup wns -54.5 tns -2330.2 hold wns 17.8 tns 0.0
   timing: final FF setup wns 84.3 tns 0.0 hold wns 2.8 tns 0.0
   insertion: final SS flops  4027 pins, min 225.0 max 318.7 mean 277.8 ps

Setup repair in the ECO now only sizes cells (24 resized) and swaps pins, and setup at
SS still loses 11 ps between the routed database and the final one.

Sign-off
--------

The routed bank then had a whole sign-off run::

   signoff run signoff/tl1_bank.toml -D bank=build/bank -j 4 --out build/signoff/bank_pd

   SIGNOFF FAIL tl1_bank (not signed off): 23 passed; failed: electrical, record;
   open: slack, clocks

``electrical`` failed only on its pending row, under which nothing fails any more, and
``record`` because hold and power moved from the recorded figures. Routing, DRC, LVS,
gate-level simulation and mutants pass.

.. list-table::
   :header-rows: 1

   * - Check
     - bank-signoff-2 (filled, no repair)
     - bank-route-6 (ECO with repair)
   * - setup at SS
     - -45.8 ps, 90 endpoints
     - -59.9 ps, 99 endpoints (``miss_ready`` into the queue's miss offer)
   * - hold at FF / TT
     - -22.2 / -12.5 ps
     - +2.8 / +11.1 ps
   * - slew at SS / FF
     - 25 / 49 pins over 0.32 ns
     - none (worst 0.311 / 0.313 ns)
   * - port skew at SS
     - 58.7 ps (``fill_stage[96]``)
     - 32.3 ps (``fill_low[246]``)
   * - clock-pin slew at TT
     - 46.3 ps
     - 75.8 ps, 142 of 4,027 pins over 60 ps
   * - mean clock arrival at SS, skew
     - 285.7 ps, 117.4 ps
     - 255.6 ps, 82.2 ps
   * - cells, cell area
     - 24,925, 3,606 um2
     - 26,212, 3,663 um2
   * - power (workload)
     - 46.0 mW
     - 44.5 mW

The project's target script on the final database reads 4,836 hold buffers (9.62% of
cell area, against under 10%), insertion 230.9 ps and skew 72.5 ps at SS, and a
utilization of 52.03%, which misses the 52% target by 5.6 um2.

Views
-----

The abstract and the three timing views were written from ``final`` with
``make bank-abstract BANK_ABSTRACT_SOURCE=final``, each view in a session of its own that
reads one corner's Liberty, from ``constraints/tl1_bank_view.sdc``, which sets no port
driver. The FF session's log names no SS or TT library. The clock-to-output arc of
``miss_valid`` at its smallest load is 319.4 ps at SS, 216.4 ps at TT and 157.7 ps at FF,
so the fast view does not carry the slow corner's delay.

Not run or not met
------------------

- Setup at SS misses by 59.9 ps on the input ``miss_ready``, whose budget no repair
  inside the bank can meet. It is 14 ps worse than in bank-signoff-2, most likely
  from the global route's setup repair without buffer removal and from the ECO, which
  lost 11 ps between the routed and the final database.
- The leaf clusters of up to 40 flip-flops give 142 clock pins up to 75.8 ps of slew at
  TT, against 60 ps. The builder's own clusters stayed at 46.3 ps. The tree stage checks
  no clock-pin slew, so this was first seen at sign-off. A larger sink buffer or a slew
  limit on the clock nets for the builder has not been tried.
- Utilization is 52.03% against 52%, and hold buffers take 9.62% of cell area, close
  to their limit.
- The macros are clocked about 60 ps after the flip-flops' mean, because their buffers
  hang on the leaf nets beside them.
- The router took 12.4 GB in the detailed route and 13.9 GB in the ECO at six threads.
- The tree and global-route databases were made in the scratch folder by the stage
  scripts of commit 5289697 and carried into the build by hand, so make did not rebuild
  them. In that run both stages took the layer reserves from a shared procedure, which
  was written out inline afterwards with the same settings.
- Flat timing with the top, ``make targets`` at the top and the scan-shift and
  four-state checks were not run on this bank.
