bank-place-2: bank setup closed at placement
============================================

Run ``make -f flow/bank/bank.mk bank-place bank-abstract`` at commit a87b086
(outline 137.16 um square), 4 threads.

Changes against bank-place-1
----------------------------

- RTL: every bank input lands in a register before the request, re-issue and
  fill select, which now runs inside B0. The re-issue offer keeps last
  cycle's choice in a register. The pseudo-LRU bits and the victim's valid
  clear are stored a cycle after B1 and forwarded to a lookup of the same set.
  No cycle at the bank's ports moved, and the eleven bench runs pass.
- Flow: the platform's RC and ``set_routing_layers -signal M2-M6 -clock
  M4-M6`` are set once for every stage, and a repair stage runs
  ``repair_timing -setup -setup_margin 20 -skip_buffering`` after global
  placement, with LVT cells allowed. The 20 ps margin covers the 12 ps that
  legalization took back in a trial without it. Buffering was left out,
  because a repair buffer on a scan net hid a chain from the floorplan check
  in a trial run.
- Outline: 137.16 um square (508 rows) instead of 133.92 um.

Tool lines
----------

From ``build/bank/logs/stages/report_func_SS.log`` and ``report_func_FF.log``::

   report: 3_3_place, mode func, corner SS, placement parasitics, ideal clock
   tns max 0.00
   worst slack max 12.68
   worst slack min 15.87
   report: utilization 48.6% of a 18738.8 um2 core
   report: flavours RVT 18927 LVT 420 SLVT 0, SLVT 0.0% of 19347 cells
   report: 3_3_place, mode func, corner FF, placement parasitics, ideal clock
   worst slack min -6.72

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-place-1
     - bank-place-2
   * - setup WNS at SS
     - -290.0 ps
     - +12.7 ps
   * - setup TNS at SS
     - -53.2 ns
     - 0
   * - failing setup endpoints
     - 640
     - 0
   * - hold at FF (ideal clock)
     - -6.8 ps
     - -6.7 ps
   * - utilization (placed)
     - 50.9%
     - 48.6%
   * - flip-flops
     - 3,713
     - 3,769
   * - SLVT share
     - 0%
     - 0%

The five worst setup paths all run from the queue's entry flags to the miss
offer's word (12.7 to 17.0 ps of slack). The hold misses at FF are all on the
data macros' write data from the fill beat registers, with an ideal clock;
they are left for hold repair after the clock tree, about one small buffer
each. ``make check-floorplan-bank`` and ``signoff run --early`` on
``3_3_place.odb`` pass.

Not run
-------

Clock tree, routing and hold repair. The bank's abstract and timing views
were written from this placed database, so figures at the top that rest on
them are estimates.
