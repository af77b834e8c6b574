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

Not yet run
-----------

When this record was written the router was still in its later passes. The
antenna repair, the timing ECO, fill, GDS, the views from the routed bank and
the bank's ``signoff run`` follow from the same database, and their figures go
into the README and the pending list when they have run.
