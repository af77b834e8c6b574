bank-route-7: the bank with the registered miss_ready, routed
==============================================================

The bank was built at commit ccd8c3d with the bank's RTL changes after freeze
(the registered ``miss_ready`` with held and next miss offers, 65b7422 to
35e491b) and the flow of bank-route-6 (larger leaf clusters, port registers at
the mean, hold repaired in both modes on global routes). Synthesis and
placement came from a copy of the placed bank of that RTL. Stages ran at four
threads, the detailed route and the ECO at six.

A first build with the first RTL change alone (commit aeebfaf) was stopped at
the start of its detailed route, because global route read -206.8 ps of setup
at SS after repair. Re-timed on its global routes, the worst paths ran from
``u_queue.entry_flight`` through the oldest-entry pick (about 20 cells,
850 ps) into ``u_queue.held_data``, with the capture clock 49 ps early. The
second RTL change (35e491b) loads the held offer from the port alone and starts
the pick at registered candidates.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-route-6 (RTL before)
     - bank-route-7
   * - tree stage, legalized: setup SS / hold FF
     - see bank-route-6
     - +7.1 / -0.9 ps
   * - port registers from their mean at SS (tree stage)
     - within 28.4 ps
     - within 21.0 ps (742)
   * - hold buffers after the tree
     -
     - 2,364, 4.7% of cell area
   * - global route, after repair: setup SS / hold FF
     - -63.2 / -13.4 ps
     - -57.2 / -9.5 ps
   * - detailed route
     - 0 markers, 7 passes
     - 0 markers, 4 passes, 58 minutes, 13.3 GB peak
   * - extracted before the ECO: setup SS / hold FF
     -
     - -43.8 ps (TNS -0.41 ns) / -6.4 ps

Re-timed on a fresh global route, the worst setup path runs from the fill
line's input register ``s0_fill_line`` through the queue's line compare (an
XOR and three wide OR gates of x1 drive) into ``u_queue.entry_mark``, at
-40.8 ps, with the launch clock 40 ps later than the capture: the port
registers are held at the tree's mean while the queue entries behind their
clock gates arrive early.

The ECO stage, with repair, upsized 11 clock buffers for slew (the rule added
after bank-route-6) and touched 256 nets. It had not finished when this record
was first written. Its two rounds and the sign-off run that followed are
recorded in bank-signoff-3.
