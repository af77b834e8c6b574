bank-route-3: the bank with its pins in rows, routed again
========================================================

The bank was rebuilt from its power stage with three changes of this session:
the pins in rows along the corridor's edges and the blockage cut round each
pin's window (run top-route-3), M5 straps every 1.08 um over the macros, and
slew repair in the ECO stage. The RTL is that of 69bb132. Placement, the tree
and global route ran at four threads, the detailed route at eight
(``BANK_THREADS=8 BANK_ROUTE_END_ITER=24``).

Placement and tree
------------------

``make check-floorplan-bank`` passes on the new placement: 49.5% utilization,
the six chains of 671 or 672 flip-flops, and every pin on M6 in the corridor.
From the tree stage's log, at SS::

   insertion: legalized SS flops  4027 pins, min 250.3 max 351.6 mean 321.1 ps
   insertion: legalized SS macros    8 pins, min 318.8 max 341.4 mean 329.6 ps

Global route ended without overflow. Its timing on global-route parasitics::

   timing: repaired SS setup wns -56.0 tns -2274.6 hold wns -13.9 tns -85.0
   timing: repaired FF setup wns 119.7 tns 0.0 hold wns -37.8 tns -3336.0

Detailed route
--------------

The markers after each pass of the router:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 8
     - 10
     - 12
   * - Markers
     - 12,161
     - 2,711
     - 2,527
     - 405
     - 150
     - 126
     - 100
     - 58
     - 51
     - 20

Pass 0 took 18.6 minutes and pass 2 28 minutes at eight threads. After pass 2
only 2 of the markers were M6 spacing (1,266 in bank-route-2), since the
blockage now keeps its distance from the pins. Bank-route-2 stopped after pass
0 with 14,288 markers.

After 24 passes the router ended with 12 markers, all end-of-line keep-outs
(``route: 12 DRC markers after detailed routing``), and the antenna check found
nothing to repair.

Timing ECO
----------

The ECO stage extracted the routed bank::

   timing: routed SS setup wns -53.9 tns -2923.9 hold wns -0.2 tns -0.2
   timing: routed FF setup wns 107.2 tns 0.0 hold wns -27.5 tns -1915.4

Slew repair with scan_en free found 10 slew misses and inserted 8 buffers, and
setup and hold repair followed. After legalization the stage dropped the wires
of 958 touched nets, but the detailed router then failed its connectivity check
on 1,275 nets, with 5,225 reports of a pin that its guides never reach,
many of them on clock leaf nets that the stage did not touch
(``Error: checkConnectivity break``). Legalization had moved cells whose nets
kept their old wires and guides. The repaired database was not written. The
stage was run again with ``BANK_ECO_REPAIR=0``, which only fills the routed
database, so the final bank keeps the routed timing above. The ECO must drop
the wires of every net on a cell that legalization moved, or keep the other
cells fixed during legalization, before it can run.

Sign-off checks on the final bank
---------------------------------

``signoff run signoff/tl1_bank.toml --only lock,slack,electrical,clocks,ir,routing,gatesim,lvs,drc``
on the filled bank gave, among the checks that had ended when this was
written:

.. list-table::
   :header-rows: 1

   * - Check
     - bank-route-2
     - bank-route-3
   * - setup at SS
     - -64.8 ps, 118 endpoints
     - -47.3 ps, 94 endpoints
   * - hold at FF
     - -27.1 ps, 101 endpoints
     - -27.5 ps, 185 endpoints (scan inputs between queue entries)
   * - LVS shorts
     - 657
     - 6
   * - wires missing from the GDS
     - 5
     - 4 (on M2)
   * - port skew at SS
     - 54.6 ps
     - 55.5 ps (limit 46.9 ps)
   * - slew at SS
     - up to 0.362 ns, scan_en
     - up to 0.591 ns on 22 pins

The six shorts join pins of neighbouring stretches (for example
``fill_data[213]`` to ``quad_data[33]``): the end pins of two stretches stood
edge to edge, because each stretch used its whole width. The pin stage now
keeps half a pitch clear at each end of a stretch. On the pin stage alone the
smallest gap between two pins in a row went from 0 to 192 nm, but the bank has
not been routed again with it. The slew misses remain because the ECO's repair
did not land.

The run then ended (``SIGNOFF FAIL``, only the listed checks run). The
gate-level check passed every run of the bank's netlists, now that the RTL's
checks wait for ``port_enable``, and static IR drop read 0.87% on VDD and 0.94%
on VSS against the bank's 1% share (1.61% and 1.65% in bank-route-2), after the
M5 straps over the macros. Both checks failed only because their pending rows
no longer held a miss, so the rows are removed. DRC fails 7 of 9 items (M3
corner spacing 1,159, V1 enclosure by M2 8,754, M2 corner spacing 280) and the
routing check 17 of 20 (corner spacing on M2 to M6).
