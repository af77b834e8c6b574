top-route-7: the second RTL round through the detailed router
=============================================================

The global route of the RTL's second timing round (build folder ``top_r7``,
commit 2b40f33 with the top's RTL of 989ab60, which is main's top RTL, and the
views of bank-route-5's filled bank) overflowed by 23,279 after six passes
(top-route-6). The specification's track budget says that the global router
sees 608 to 809 of the 1,703 free M7 tracks over a bank and 134 to 203 of the
426 in a corridor, so part of that overflow could be the router's model and
not a lack of tracks. To judge that, the detailed router was run on this
global route with its pass limit of 20, at six threads, outside the stage's
rule that a detailed route starts only from a route without overflow. It was
stopped during its thirteenth pass because the marker count no longer fell
fast enough to reach zero.

Where the global route overflows
--------------------------------

The congestion report of ``5_1_groute.log`` was summed by region (20,426 of
the 23,279 carry a location in the report):

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow
     - Of it in gcells of no capacity
     - Largest net groups
   * - south arm of the vertical channel
     - 6,415
     - 248
     - the staging macros' read data (6,176), the miss table's key clocks
   * - ``u_bank1`` (south-east)
     - 6,263
     - 3,150
     - the join's quad data (4,943), the banks' miss data (1,921), requests
   * - ``u_bank0`` (south-west)
     - 5,243
     - 2,409
     - the banks' miss data (1,586), requests (1,131), quad data (884)
   * - ``u_bank3`` and ``u_bank2`` (north)
     - 1,188 and 1,186
     - 207 and 252
     - column fill data, miss data, quad data
   * - horizontal channel
     - 129
     - 14
     -

The south arm, which holds the fill register, the staging macros and the
install sequencer, is new as a hotspot of its own: the staging macros' read
data now account for most of its overflow. Over the south banks the nets
enter the corridors from the side, as in top-channels.

The detailed route
------------------

Markers after each pass, from ``5_2_route.log``:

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
     - 7
     - 8
     - 9
     - 10
     - 11
   * - markers
     - 63,702
     - 23,970
     - 15,136
     - 12,330
     - 11,364
     - 11,046
     - 10,699
     - 10,493
     - 10,228
     - 9,852
     - 9,057
     - 8,249
   * - minutes
     - 30
     - 38
     - 21
     - 18
     - 12
     - 12
     - 11
     - 10
     - 15
     - 16
     - 21
     - 22

After pass 10, 2,569 of the 9,057 markers were M6 shorts, and the rest spread
over M2 to M7 (end-of-line keep-out and cut spacing the most)::

   Viol/Layer   M2   V2   M3   V3   M4   V4   M5   V5   M6   V6   M7
   Short       344   52  621    9  210   12  158    0 2569   13  364

M6 is the corridor layer over the banks and the horizontal channel's upper
layer, so most shorts lie where the corridors take more wires than their 426
free tracks. From pass 3 on the count fell by 3 to 9% a pass, so 20 passes
would have ended with thousands of markers. The peak memory was 22.7 GB.

Conclusion
----------

The router's halved capacities over the banks do not explain the overflow: the
detailed router, with every real track, still leaves thousands of markers, the
most in the corridors. The top's route needs less demand across the south
banks' corridors and out of the south arm (the staging read data, the join's
quads from ``u_bank1``), not more passes. No fix of this kind was made in this
run.

Not run
-------

The run was stopped in pass 12, so no marker report was written and no final
stage ran. The database of this run was not timed after routing.
