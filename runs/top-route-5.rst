top-route-5: the top with a clock root for each arm
=====================================================

The top was rebuilt from synthesis at commit 4543f74 with the flow of
top-route-4 (39.096 um channels, six global-route passes handed on with their
overflow, one detailed-route pass). Its bank views were the abstract and the
Liberty views of the bank's tree stage, written at the start of bank-route-5,
so that the top could run beside the bank's route. Stages ran at four threads,
the detailed route at five.

The clock stage
---------------

On the first build (the tree of top-route-4) the tree stage reported::

   Own registers: 7136 clock pins, 448.9 to 803.3 ps, mean 537.7 ps, aimed at 532.9 ps
   Insertion: 803.3 ps at most, limit 595 ps

A dump of every own clock pin's arrival with its path to the root showed the
spread lay between branches, not inside them. Ungated registers arrived at
449 to 542 ps and gated ones at 466 to 644 ps, because one tree over the whole
cross ran its branches to the banks' middle and back (278 ps from the root to
an east-arm gate), the gate clustering fell back to a 274 um diameter
(``CTS-0204``), and the tree builder's latency balancing added nothing
(``CTS-0179``, no paths from its root net). Three register files shared one
leaf, and the last of them was clocked at 803 ps.

The stage now gives each arm of the cross a root buffer at its sinks' centre,
copies a clock gate for each further arm that its registers reach (six gates),
clusters gates within 50 um, gives each register file a buffer of its own, and
delays every branch (86 of them, 248 BUFx4) to a common aim between the banks'
registers at SS and at FF. Repair after the tree estimates clock wires on M5,
as the tree stage does. The tree stage of this run then reported::

   Own registers: 7136 clock pins, 534.8 to 591.8 ps, mean 554.9 ps, aimed at 553.2 ps
   Own registers: at FF 293.4 to 337.6 ps, mean 308.0 ps, banks' registers at 333.9 ps
   Insertion: 591.8 ps at most, limit 595 ps

Both trees were taken through repair, global route, one detailed pass and the
final stage on the same placement (the old tree in build folder ``top``, the
new one in ``top5``):

.. list-table::
   :header-rows: 1

   * - Figure (final stage, extracted)
     - old tree
     - new tree
   * - setup WNS at SS / FF
     - -677.6 / -41.6 ps
     - -680.4 / -71.9 ps
   * - hold WNS at SS / FF
     - -151.1 / -106.9 ps
     - -51.5 / -51.1 ps
   * - own registers and register files at SS
     - 464.4 to 772.7 ps
     - 497.5 to 692.7 ps
   * - tap spread at SS
     - 36.4 ps
     - 40.6 ps
   * - route markers after one pass
     - 40,296
     - 40,440

Hold improved by 100 ps at SS and 56 ps at FF. Hold repair still stopped at
its cap (``RSZ-0060`` after 5,150 buffers). The tree's estimate of 1.7 ps
between the taps again became about 40 ps once extracted, the east banks'
taps (``u_bank1`` and ``u_bank3``) arriving 35 to 40 ps after the west ones,
as in top-route-4. Insertion grew by about 100 ps from the stage's estimate to
the extracted wires.

Setup did not move, because its worst path is logic. At sign-off the miss
receiver's ``answer_op`` reaches the install sequencer's fill header
(``u_fill_header.q[11]``) through about 25 cells and wire repeaters, 1.35 ns at
SS against the 0.937 ns period. That path needs a pipeline register, which is
an RTL change.

Route
-----

Global route ended at an overflow of 21,764 (20,902 in top-route-4), and the
one detailed pass took 29 minutes at five threads and left 40,440 markers::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   3924    348   2668     91   2107    130   1654    167   5854    446   2273
   eolKeepOut           0   8274      0   2935      0   3429      0   1942      0   2650      0   2244

The top's layout is still a first pass: the 39.096 um channels (against 12 um)
and this overflow stand in the pending list.
