top-signoff-2: the top of top-route-5 with the bank of bank-route-5
=====================================================================

The routed top of top-route-5 (new clock tree, one detailed-route pass) was
streamed to GDS with the filled bank of bank-route-5 and given a whole sign-off
run with the bank's final views::

   signoff run signoff/tl1_top.toml -D top=build/top5 -D bank=build/bank_fill -j 8 --record

A first start of this run was stopped by the kernel for memory in its DRC,
while the bank's ECO (15 GB) ran beside it. The run was started again on its
own and ended in 39 minutes at eight jobs, the DRC deck's 205 windows among the
last checks to end. From its summary::

   SIGNOFF FAIL tl1_top (not signed off): 20 passed; failed: record;
   open: macros, routing, ir, drc, lvs, slack, clocks, electrical, levels

``record`` failed only on its pending row, which is removed: the run wrote the
top's 14 figures to ``runs/signoff.csv``. Lock, size, structure, design,
bench, coverage, mutants, gate-level simulation, equivalence, rtl, crossings,
placement, grid, parasitics, corners, sdc, constrained, exceptions, power and
goals passed. The workload draws 264.8 mW at SS.

.. list-table::
   :header-rows: 1

   * - Check
     - top-signoff-1 (top-route-4)
     - top-signoff-2 (top-route-5)
   * - setup at SS
     - -620.1 ps, 3,107 endpoints
     - -680.4 ps, 3,494 endpoints
   * - hold at SS / FF
     - -112.0 / -114.5 ps
     - -101.6 / -84.1 ps
   * - port skew at SS
     - 118.6 ps, 1,798 of 1,972 port registers
     - 97.8 ps, 599 of 1,973
   * - clock slew at TT
     - 247 ps on 25 pins
     - 100.3 ps on 8 pins
   * - data slew at SS
     - 699 pins
     - 822 pins, worst 0.596 ns
   * - IR drop, VDD / VSS
     - 11.3 / 19.0%
     - 11.4 / 20.2%
   * - LVS shorts
     - 1,551
     - 1,631
   * - DRC
     - did not end
     - 22 rules fail on 205 of 1,024 windows
   * - routing
     - 39 of 42 items fail
     - 39 of 42 items fail

Sign-off reads hold at the top 30 to 50 ps worse than the flow's final stage
did (-51.5 ps at SS and -51.1 ps at FF). The flow timed the banks with the
views of the bank's tree stage, and sign-off with those of the routed bank,
whose outputs change sooner after the clock. The worst hold path is the
banks' ``reissue_info`` into the crossbar's offer register. ``macros`` finds
the same cause: the abstract that the top was routed with lacks the routed
bank's corridor wires on M6.

The IR drop was traced with a probe of OpenROAD's ``analyze_power_grid`` on
the same database, which read 11.3% and 19.1%. The nine staging and list
register files draw 65.6 of the 79.6 mW on each rail and stand in one column
at x 168 to 176 um. Each register-file pin is joined by two M4 to M5
connections, three M6 straps and one M7 strap of each rail cross each file,
and the M8 straps of each rail are 50 um apart, with no VSS strap in the south
56 um. In the probe, M8 and M9 straps every 10 um and straps of their own over
the register files read 2.6% and 3.1%. That grid has not been built into a
top or judged by sign-off.

Flat timing and project scripts
-------------------------------

``make flat-timing`` and ``make targets`` on the same pair of databases
(``VIEWS_BANK=build/bank_fill VIEWS_TOP=build/top5``)::

   flat: func SS setup WNS -680.4 ps TNS -1019067.2 ps, hold WNS -45.1 ps TNS -230.2 ps
   flat: func FF setup WNS -81.7 ps TNS -4720.0 ps, hold WNS -42.9 ps TNS -6181.6 ps
   flat: shift SS setup WNS 3514.9 ps TNS 0.0 ps, hold WNS -46.5 ps TNS -244.0 ps
   flat: shift FF setup WNS 4430.0 ps TNS 0.0 ps, hold WNS -44.8 ps TNS -6297.5 ps
   flat: target tap spread                      40.7 ps, limit <= 10.0 ps, MISS
   flat: target insertion delay                692.7 ps, limit <= 595.0 ps, MISS
   flat: target skew over the flip-flops       195.3 ps, limit <= 100.0 ps, MISS
   targets: bank met every target
   targets: top hold buffers (% of area)         5.08 %, limit < 10.00 %, PASS
   targets: top SLVT (% of cells)                0.00 %, limit <= 32.00 %, PASS
   targets: top south vertical channel (um)     39.10 um, limit <= 12.00 um, MISS

Flat timing reads hold at FF 41 ps better than sign-off's reading through the
bank's view. ``make flat-timing-damage`` and ``make targets-damage`` failed on
their damaged inputs, as they must.

``make scan-shift`` and ``make reset-x`` on the two routed netlists passed: the
bank's 6 chains (at most 672 flip-flops) and the top's 33 chains (at most 792,
24 of them through the banks) shift every bit in order, the damaged bank
netlist fails, and no control output is unknown after reset in the RTL or in
either netlist.
