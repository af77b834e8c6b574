bank-route-5: the bank placed at a density of 0.45, routed clean
===================================================================

The bank was rebuilt from synthesis with the flow of commit 3002963, with the pin stage's
stretch-end clearance of bank-route-4 and the global-route reserves of 50% on
M2, 40% on M3 and 20% above. Placement, the tree and global route ran at four
threads, the detailed route at eight.

Placement density
-----------------

The first build placed at the flow's density of 0.55 (build folder
``bank``). A map of cell area in 5 um bins showed why the router's first
passes crowded M2 in the south band: the band's west two thirds held cells at
50 to 60% of their area, while its east third (x above 100 um) stood nearly
empty. At 0.45 the band fills evenly at about 45% up to x = 115 um. Both
placements were taken through the tree and global route, and the detailed
route's first passes were compared at eight threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - density 0.55
     - density 0.45
   * - setup WNS at SS, global route, before / after repair
     - -149.9 / -51.3 ps
     - -79.9 / -46.8 ps
   * - hold WNS at FF, global route, before / after repair
     - -78.3 / -49.2 ps
     - -33.7 / -19.6 ps
   * - global-route usage
     - 27.10%
     - 28.85%
   * - markers after pass 0 / pass 1
     - 10,126 / 1,905
     - 9,297 / 1,425
   * - time of pass 0 / pass 1
     - 9.5 / 12.8 minutes
     - 8.3 / 10.6 minutes

Hold repair at the denser placement spent 600 of its iterations on one scan
input (``u_queue.g_entry[20].payload[40]/SI``) behind a queue entry's clock
gate, and stopped with 631 endpoints failing. The 0.55 run was stopped after
its second pass, and the flow now places at 0.45 (commit 3002963).

Detailed route
--------------

The route of the 0.45 placement converged in seven passes and 46 minutes::

   pass       0      1      2     3     4     5     6
   markers    9,297  1,425  1,060  57    9     9     0

   route: 0 DRC markers after detailed routing

The antenna check found nothing to repair. Bank-route-3 had needed 24 passes
and five hours to reach 12 markers. From the extraction stage::

   timing: routed SS setup wns -41.4 tns -1810.6 hold wns 2.3 tns 0.0
   timing: routed FF setup wns 114.8 tns 0.0 hold wns -22.2 tns -420.9

against -53.9 ps setup at SS and -27.5 ps hold at FF on bank-route-3.

ECO
---

The database was copied. One copy went through the ECO stage with
``BANK_ECO_REPAIR=0`` (fill only), was streamed to GDS, and gave the abstract
and the three timing views from ``final`` (build folder ``bank_fill``). This is
the bank that the top and run bank-signoff-2 use.

The other copy ran the ECO with repair. It added 444 hold buffers, held 24,920
cells in place, and dropped the wires of 493 of 948 touched nets. Its route
left 1,419 markers after the first pass and 333 after the second, and stopped
in the third on ``DRT-1231`` (two pins of untouched flip-flops beside new
buffers had no access point). The stage now drops the wires of such pins'
nets and routes again, as the flow notes for ASAP7 advise. On its second
attempt the ECO found and dropped the two nets and routed again::

   eco: route attempt 1 stopped on DRT-1231, 2 more wires dropped

   attempt    1              2
   pass       0      1       0      1     2
   markers    1,419  333     1,775  682   675

That attempt was stopped in its fourth pass, 40 minutes after the stage began,
because the ECO's 15 GB beside the top's sign-off run had exhausted the
machine's memory and the kernel had stopped the sign-off run.

Started a third time, the stage ran to its end. The first route stopped on
``DRT-1231`` as before, and the second went on to 379 and 346 markers and then
stayed at 344 until its sixteenth pass::

   eco: 344 DRC markers after the ECO route
   timing: final SS setup wns -109.8 tns -6763.4 hold wns 16.6 tns 0.0
   timing: final FF setup wns 102.2 tns 0.0 hold wns 6.5 tns 0.0

The repair met hold at both corners, but 251 of the markers are metal spacing
(154 on M2, 87 on M1) and 50 are shorts, and setup at SS fell from -41.4 to
-109.8 ps. That database is not used: the bank of this run is the fill-only
copy. Its worst setup path is the input ``miss_ready`` into the queue's miss
data, as before the ECO, but an ``OR5x1`` on it now drives 9.7 fF with a slew
of 102 ps into a cloned gate. Why the re-routed nets do not converge beside the
new buffers, and why the repair left that gate so weak, are not yet known.
