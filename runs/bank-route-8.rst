bank-route-8: shorter clock leaves, split scan enables, chains along the leaves
===============================================================================

bank-signoff-3 left two misses that the ECO could not reach. The far pins of a
queue entry's clock leaf read 71.0 ps of slew at TT behind a driver of 15 ps,
so the slew came from the leaf's own wire (about 37 um across). The scan
enables of the queue's payload bits read up to 0.3425 ns, on nets where
``repair_design`` had hung 60 to 94 enables behind one BUFx24. This run
changed the tree stage for both and rebuilt the bank at commit af193a5's RTL
(the miss port's select copies set by the reset). Stages ran at four threads,
the detailed route and the ECO at six.

First try (build ``bank_r8``)
-----------------------------

The tree's leaves were limited to 30 um and 30 sinks (60 um and 40 before), and
every net with more than 24 scan enables was split behind BUFx6f buffers, cut
at the median of its longer side (61 nets, 242 buffers). The global route
stage then read -188.0 ps of setup at SS after repair, against -57.2 ps in
bank-route-7, with 4,040 hold buffers (3,224 before). The run was stopped in
its detailed route.

Counting the hold buffers by the hop that they sit on showed the cause. Of the
4,144 hops of the six scan chains, 2,974 joined flip-flops on different
leaves of the tree, and those hops carried all 1,919 hold buffers on scan
inputs. The 1,170 hops within one leaf carried none. Smaller leaves put more
hops between leaves, and the extra buffers crowded the queue, where setup
repair then lost its gains when the touched nets were routed.

Second try (build ``bank_r9``)
------------------------------

The tree stage now restitches each chain after the tree is built
(``scan_reorder`` in the common scan script). Each chain keeps its flip-flops,
its length and its ports, and walks the leaves and their flip-flops nearest
first. The chain record is written again.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-route-7
     - bank_r8
     - bank_r9
   * - scan hops between leaves
     - 
     - 2,974 of 4,144
     - 491 of 4,144
   * - hold buffers after the tree stage
     - 2,364
     - 1,980
     - 1,882 (113 on scan inputs)
   * - global route after repair: setup SS / hold FF
     - -57.2 / -9.5 ps
     - -188.0 / +1.9 ps
     - -70.9 / +3.1 ps
   * - hold buffers after the global route stage
     - 3,224 (235.0 um2)
     - 4,040 (294.5 um2)
     - 2,413 (175.9 um2)
   * - detailed route
     - 0 markers, 4 passes
     - stopped
     - 0 markers, 8 passes, 57 minutes, 12.9 GB peak
   * - extracted before the ECO: setup SS / hold FF
     - -43.8 / -6.4 ps
     -
     - -58.3 / +2.2 ps

The worst path after the global route runs from ``s3_offsets`` through the
quad select's buffer tree (a BUFx6f with 24 loads, then a BUFx5 with 43) into
``quad_data``. Most failing endpoints are the queue's miss candidates into
``u_queue.next_data``.

The ECO (first round, margins of bank-signoff-3) resized 53 cells, buffered 10
slew nets, inserted 237 hold buffers and upsized one clock buffer. Its route
ended with 0 markers. Its own timing after the route read -10.7 ps of setup
and +2.0 ps of hold at FF, so the rerouted nets took 23 ps of its 12 ps
margin.

Sign-off of the first ECO round
-------------------------------

``signoff run signoff/tl1_bank.toml -D bank=build/bank_r9`` (without
``--record``, folder ``build/signoff/tl1_bank.r9``)::

   SIGNOFF FAIL tl1_bank (not signed off): 25 passed; failed: slack, electrical, record; open: clocks
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row tl1_bank:electrical: remove the row
   FAIL  slack        34 of 36 items passed
         fail setup/func/SS: -0.010714 ns (at least 0), s0_fill_line[9]$_DFF_P_/QN to u_queue.miss_candidate[3]$_SDFF_PN0_/D; 2 of 9020 endpoints miss
         fail output_setup/func/SS: -0.004866 ns (at least 0), u_queue.next_data[67]$_DFFE_PN_/QN to miss_data[67]; 1 of 240 endpoints miss
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 60.859 ps (at most 60), u_queue.g_entry[22].payload[50]$_DFF_P_/CLK; 2 of 4150 pins over

The slew limit now passes everywhere. Clock-pin slew is over on two pins by
0.9 ps, behind a BUFx12 whose pins read 67.7 ps at SS, under the ECO's 68 ps
bound for upsizing. On such wire-bound leaves TT reads 0.9 of SS, so the bound
became 62 ps. Hold passes (+2.0 ps at FF), port skew reads 26.9 ps, IR drop
0.94%, power 44.8 mW (estimate) and cell area 3,724 um2.

Second ECO round
----------------

The ECO now runs twice (``5_3_eco`` and then ``final``), the second round on the
first's result and its extraction, because the first round's rerouted nets
spent its margin. On this build the first round was the earlier single ECO,
whose output held fill; the second round removes the fill before it repairs.

The second round upsized five clock buffers (from 62 ps at SS), resized 35
cells, inserted 16 hold buffers and touched 155 nets, and its route ended with
0 markers. Its own timing read +13.0 ps of setup before the route and -5.1 ps
after it. The sign-off run on it (``build/signoff/tl1_bank.r9b``, without
``--record``)::

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row tl1_bank:electrical: remove the row
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.005092 ns (at least 0), s0_fill_line[9]$_DFF_P_/QN to u_queue.miss_candidate[3]$_SDFF_PN0_/D; 2 of 9020 endpoints miss
   FAIL  clocks       10 of 11 items passed
         fail pending/*: nothing fails under the pending row tl1_bank:clocks: remove the row

Every other check passes, among them routing, DRC, LVS, IR (0.94%), the
bench, gate-level simulation and equivalence. Hold reads +13.4 ps at SS and
+1.4 ps at FF, port skew 38.9 ps. The pending rows for electrical and clocks
were removed after this run. On the same database the four-state reset check
passes on the netlist, scan shift passes through all six restitched chains
(at most 692 flip-flops), and the target script reads 52.37% utilization,
2,666 hold buffers (5.22% of cell area), insertion 209.7 ps and skew 23.3 ps
at SS.

Two further tries stopped in setup repair on RSZ-0074, where the resizer
found a net whose global route does not reach all its pins: a third round on
the second round's result (25 ps and then 20 ps margin, net ``net2659``), and
a second round from the first round's result with a 20 ps margin at seven
threads (net ``_10387_``). The 12 ps round did not meet the error. Its cause
was not found, so the bank stays at the second round's -5.1 ps.

The make flow's two rounds (``5_3_eco`` without fill, then ``final``) were not
run from the detailed route in this form. The first round of this build was the
earlier single ECO, whose result held fill, and the second removed it.
