bank-signoff-2: the bank of bank-route-5, filled without repair
=================================================================

The routed bank of bank-route-5 (density 0.45, pins with the stretch-end
clearance, 0 router markers) went through the ECO stage with
``BANK_ECO_REPAIR=0`` and was streamed to GDS, and its abstract and three
timing views were written from ``final``. It then had a whole sign-off run::

   signoff run signoff/tl1_bank.toml -D bank=build/bank_fill -j 4 --record

From the run's summary::

   SIGNOFF FAIL tl1_bank (not signed off): 22 passed; failed: routing, lvs;
   open: slack, clocks, electrical

``routing`` and ``lvs`` failed only on their pending rows, which no longer held
a miss, so those rows are removed: the router's checker finds no marker, and
LVS no short, now that the pin stretches keep their ends apart. DRC found no
marker in its 40 windows, gate-level simulation and mutants passed, and static
IR drop stays within the bank's share. A second whole run on the same bank
with the new pending list ended ``SIGNOFF OPEN tl1_bank (not signed off): 24
passed; open: slack, clocks, electrical``, with the same figures.

.. list-table::
   :header-rows: 1

   * - Check
     - bank-signoff-1 (bank-route-3)
     - bank-signoff-2 (bank-route-5)
   * - setup at SS
     - -47.3 ps, 94 endpoints
     - -45.8 ps, 90 endpoints (``miss_ready`` into the queue's miss data)
   * - hold at FF
     - -27.5 ps, 185 endpoints
     - -22.2 ps, 73 endpoints (scan inputs between queue entries)
   * - hold at TT
     - -16.5 ps
     - -12.5 ps, 6 endpoints
   * - slew at SS
     - up to 0.591 ns on 22 pins
     - up to 0.344 ns on 25 pins (49 at FF, up to 0.338 ns)
   * - port skew at SS
     - 55.5 ps
     - 58.7 ps at ``fill_stage[96]``, 3 of 694 port registers (limit 46.9 ps)
   * - routing, LVS
     - 12 markers and 6 shorts
     - pass
   * - power (workload)
     - 45.8 mW
     - 46.0 mW
   * - cell area
     - 3,585 um2
     - 3,606 um2

The remaining misses are those that the ECO's repair is written for (hold on
scan inputs, slew) and an input budget (``miss_ready``) that repair cannot
meet inside the bank. The ECO did not land in this run (see bank-route-5).
