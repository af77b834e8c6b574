bank-signoff-3: the bank with the registered miss_ready, after its ECO
=====================================================================

The routed bank of bank-route-7 (commit ccd8c3d's RTL, 0 router markers,
-43.8 ps of setup at SS and -6.4 ps of hold at FF on extracted wires) was taken
through the ECO stage twice, and the second result had a whole ``signoff run``
(``build/signoff/tl1_bank.s14``, without ``--record``). The ECO ran at six
threads and took 49 and 60 minutes.

The two ECO rounds
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 (margins: setup 0, hold 8 ps)
     - ECO 2 (setup 12, hold 10 ps, rule off touched clock nets)
   * - clock buffers upsized, sinks over 75 ps at SS
     - 11
     - 11
   * - setup repair, sizing only
     - 29 cells, -44.0 to +0.5 ps
     - 56 cells, to +12.3 ps
   * - hold buffers inserted
     - 80
     - 183
   * - nets touched, wires dropped
     - 256, 174
     - 519, 334
   * - router markers after the ECO route
     - 250
     - 249
   * - final, extracted: setup SS / hold SS / hold FF
     - -10.9 / +8.8 / -2.0 ps
     - +8.1 / +7.0 / +5.1 ps

The markers of both rounds are M1 and M2 spacing between the queue entries'
gated clock nets (``clknet_0_u_queue.g_entry[*].entry_clk`` and
``u_queue.g_entry[*].entry_clk``) and the supply rails, beside the entries'
clock gates and BUFx12 tree buffers (207 of the second round's 249 are metal
spacing, 16 shorts). Taking the tree's double-spacing rule off the touched
nets (3 of them) did not change the count, so the rule of the untouched root
nets is the likely cause. Sign-off holds nets with a non-default rule to the
LEF's spacing ("nets with a non-default rule were held to the LEF's spacing,
not to that rule's"), and its routing, DRC and LVS checks pass on this layout.
A third round without the clock upsizing (``build/bank_e3``) still had 260
markers after six passes of its ECO route, against 252 and 250 in the two
rounds above, so the upsized buffers do not cause them. That round was
stopped there.

Sign-off
--------

::

   SIGNOFF FAIL tl1_bank (not signed off): 25 passed; failed: slack, electrical, record; open: clocks
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 44 pins over; worst u_queue.g_entry[15].payload[10]$_DFF_P_/SE 0.3425 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row tl1_bank:slack: remove the row
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 71.022 ps (at most 60), u_queue.g_entry[20].payload[61]$_DFF_P_/CLK; 11 of 4150 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-2 (RTL before)
     - bank-route-6 (RTL before)
     - bank-signoff-3
   * - setup WNS at SS
     - -45.8 ps
     - -59.9 ps
     - +7.1 ps (``req_reissue`` into the queue's re-issue offer)
   * - hold WNS at SS / FF
     - passes / -22.2 ps
     - passes / +2.8 ps
     - +5.3 / +5.1 ps (a queue entry's scan input)
   * - port registers from their mean at SS
     - 58.7 ps
     - 32.3 ps
     - 28.0 ps (limit 46.9 ps)
   * - clock-pin slew at TT over 60 ps
     -
     - 142 pins, up to 75.8 ps
     - 11 pins, up to 71.0 ps
   * - slew over 0.32 ns
     - 25 pins
     - none
     - 44 scan enables of queue entries, up to 0.3425 ns at SS
   * - IR drop VDD / VSS
     - 0.87 / 0.94%
     -
     - 0.87 / 0.94%
   * - cells, synthesized / planned
     -
     -
     - 21,132 / 44,000 (19,264 counted by the size check)
   * - power (workload)
     - 46.0 mW
     -
     - 44.7 mW (estimate, macro powers from the specification)

The record check fails because the run was made without ``--record``, so
``runs/signoff.csv`` still holds bank-signoff-2's figures. The slack check's one
failure is the pending row ``tl1_bank:slack``, which no longer has a miss
under it and was removed after this run.

The project's target script (``scripts/check_targets.tcl``) on the first ECO
round's database read 52.53% utilization against 52%, hold buffers at 6.41% of
cell area, 0% SLVT, insertion delay 199.9 ps and skew 17.1 ps at SS.

What follows
------------

The scan-enable slew was judged passing by the ECO's own repair on the same
wires, so the ECO now repairs with a slew margin of 15 ps (and 10% on
capacitance). The 11 clock pins lie behind buffers that the ECO had already
upsized once, so it now upsizes from 68 ps at SS and by two sizes above 90 ps.
Both changes run in ``build/bank_e5``.

ECO round 3
-----------

The ECO of commit 0794914 (slew margin 15 ps, clock buffers upsized from
68 ps, two sizes above 90 ps) ran on the same routed bank in
``build/bank_e5``. It buffered 14 slew nets (4 before), resized 67 cells,
inserted 205 hold buffers and upsized 23 clock buffers, and its route ended
with 282 router markers. A sign-off run on it from a checkout of commit
8767ae1 (the RTL of this run, ``build/signoff/tl1_bank.e5``) read:

.. list-table::
   :header-rows: 1

   * - Check
     - ECO round 2 (this run)
     - ECO round 3
   * - setup at SS
     - +7.1 ps
     - -14.6 ps on 2 endpoints (``u_queue.offer_last`` into ``s1_payload``)
   * - hold at FF
     - +5.1 ps
     - -3.4 ps on 1 endpoint (a scan input)
   * - slew over 0.32 ns
     - 44 pins at SS, up to 0.3425 ns
     - none at SS and TT; 22 at FF, up to 0.3312 ns
   * - clock-pin slew at TT over 60 ps
     - 11 pins, up to 71.0 ps
     - 7 pins, up to 70.8 ps
   * - routing, LVS
     - pass
     - pass

The slowest clock pins sit behind ``u_queue.g_entry[20]``'s leaf buffer, which
is a BUFx16f in both rounds, so its slew comes from the leaf's wire and not
from the buffer's size. The cure lies in the tree stage (smaller leaf clusters
behind the entries' clock gates), not in the ECO. The setup and hold misses
of round 3 come from nets that the larger repair touched and the router
lengthened, within 20 ps of what the ECO estimated.

Not run
-------

The four-state reset check on this bank's netlist fails: ``miss_valid`` stays
unknown through the reset (1,325 unknown values), with the script of this
commit and with that of commit c5912e2 alike. The miss port's select copies
(``select_copy`` in the queue) have no reset, and in the netlist the select of
two valid bits that are both reset stays unknown under an unknown select,
where the RTL's conditional operator gives the common value. The RTL run
passes. Commit af193a5, after this run, sets the select copies by the reset,
and the check then passes on the new RTL's netlist after the floorplan stage
(``build/bank_rx``). The routed bank was not built again with it. Scan shift and flat timing were not
run on this bank. Its timing views were not written, so the top was not built
with it.
