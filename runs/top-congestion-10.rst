top-congestion-10: the top on bank-route-10, with the RTL fixes and LVT logic
============================================================================

This run rebuilt the top from synthesis on the bank of bank-route-10
(staggered pin rows, LVT outputs and an LVT tree), with the RTL fixes of
commit 4cb15ab and LVT synthesis (build ``top10``, flow of commit d7bb409,
four threads, twelve for the detailed route). It was routed in twelve passes
and taken to the final stage and GDS without the ECO stage, and that database
was signed off as a whole. The ECO stage was then run on a copy (build
``top10x``), see below.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - top-congestion-9
     - top-congestion-10
   * - cells after synthesis
     - 39,878
     - 41,672
   * - setup after placement repair
     - -47.8 ps, TNS -21.1 ns
     - -27.8 ps, TNS -0.06 ns
   * - taps on the tree stage's estimate
     - 235.0 to 235.3 ps
     - 234.8 to 235.1 ps
   * - latest register on the tree stage's estimate
     - 572.6 ps
     - 523.9 ps
   * - setup and hold after the tree's repair, legalized
     - -162.6 ps, TNS -176.1 ns; +7.2 ps, +2.5 ps at FF
     - -87.8 ps, TNS -3.7 ns; +7.4 ps, +4.4 ps at FF
   * - hold buffers from that repair
     - 1,757
     - 2,347
   * - global route overflow
     - 0
     - 3, near bank 0's north-east corner
   * - setup and hold at global route
     - -121.1 ps; +4.0 ps, -0.2 ps at FF
     - -190.0 ps; -35.1 ps, -37.9 ps at FF
   * - route markers after twelve passes
     - 137
     - 95
   * - final stage, extracted: setup, TNS
     - -167.8 ps, -175.8 ns
     - -123.9 ps, -18.7 ns
   * - final stage: hold at SS and FF
     - -42.7 ps, -34.9 ps
     - -60.2 ps, -33.4 ps
   * - taps on extracted wires, spread
     - 268.5 to 270.4 ps, 1.9 ps
     - 267.0 to 267.5 ps, 0.5 ps
   * - own registers and register files on extracted wires
     - 443.6 to 577.7 ps
     - 416.5 to 551.0 ps; the banks' registers 475.9 to 476.4 ps in their views

Route markers
-------------

The staggered pin rows took the M7 shorts at the banks' pin rows away: 6 of
the 95 markers are on M7, against 91 of 137 before. What is left comes in two
groups.

* 36 M6 shorts 0.04 to 0.43 um inside bank 0's east edge and bank 1's west
  edge, outside the corridors, where a wire on an M7 track just inside the
  edge jogs on M6 to the channel and meets the bank's M6 blockage and its M6
  supply pins (``bank_miss_data[56]`` at (136.949, 60.288) um, for example).
* 57 markers on M2 to M4 in the horizontal channel at x = 130 um, y = 140 to
  150 um, where the global route left its 3 overflows.

Setup
-----

Sign-off reads 995 failing endpoints at SS against 2,765 in top-congestion-9.
The joins' response gates and the request buffers' head gates no longer
appear. The worst classes:

.. list-table::
   :header-rows: 1

   * - Worst slack
     - Endpoints
     - Class
   * - -123.9 ps
     - 154
     - the join store's slot gate enables, from the arrival record's side
       through the partner-held select of the slot
   * - -99.1 ps
     - 15
     - the install sequencer's ``bank_busy`` into the crossbar's credit take,
       the join's record and the banks' request inputs
   * - -93.5 ps
     - 48
     - a request head's valid through the crossbar into ``u_bank1/req_data``
   * - -77.7 ps
     - 3
     - bank 2's ``scan_out`` to the top's ``scan_out`` ports
   * - -65.5 to -51.3 ps
     - 67
     - the miss path: the walk's item gates, the tag into the list read
       address and the staging write, the read pick into the miss message, the
       fill headers
   * - -38.7 ps
     - 62
     - the walk's replayed items into the joins' response words

Hold fails at the input ports, where the capture registers stand later than
the port budget's reference register: ``fill_data`` into the line register
(-35.0 ps at SS on 91 endpoints) and the request ports into the request
buffers (-32.0 ps at FF).

Sign-off
--------

``signoff run signoff/tl1_top.toml -D top=build/top10 --record -j 8``
(folder ``build/signoff/tl1_top_c10``) on the final stage's database::

   SIGNOFF FAIL tl1_top (not signed off): 21 passed; failed: levels; open: routing, drc, lvs, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` failed because the bank's sign-off report in ``build/signoff/tl1_bank``
came from bank-route-10's own run, on the RTL before commit 4cb15ab::

   fail tl1_bank: build/signoff/tl1_bank/report.json says PASS, but changed since: rtl/tl1_fill_receiver.sv, rtl/tl1_join.sv, rtl/tl1_request_pair.sv

The bank was signed off again on the current RTL (``make signoff-bank``), see
below. The other checks:

.. list-table::
   :header-rows: 1

   * - Check
     - top-congestion-9
     - top-congestion-10
   * - setup at SS
     - -167.8 ps, 2,765 endpoints, TNS 175.8 ns
     - -123.9 ps, 991 endpoints, TNS 18.5 ns
   * - output setup at SS
     - -43.7 ps (``scan_out[21]``)
     - -77.7 ps (``scan_out[21]`` from bank 2's ``scan_out[0]``)
   * - hold at SS, TT, FF
     - -42.7, -38.7, -34.9 ps
     - -59.6, -31.1, -32.0 ps
   * - route markers, shorts in the trace, LVS shorts
     - 137, 113, 82
     - 95, 34, 6
   * - DRC items failing (205 of 1,024 windows)
     - 3 of 6
     - 7 of 10
   * - slew pins over the limit at SS
     - 58
     - 119, and ``scan_in[1]`` reaches a flip-flop without an input buffer
   * - port-register skew at SS
     - 48.5 ps
     - 52.8 ps (the joins' response words 52.8 ps early)
   * - IR drop on VDD and VSS
     - 1.73%, 1.62%
     - 1.77%, 1.92%
   * - power (workload, SS)
     -
     - 264.9 mW

Hold at SS is worst on ``scan_in[1]`` into a miss-table key, where sign-off's
electrical check finds the port meeting a flip-flop with no buffer between.
Why the port lost its buffer was not traced.

The project's scripts on the same database: flat timing reads setup -170.1 ps
at SS (a request head through the crossbar into ``u_bank1``'s request stage,
behind four hold buffers at the bank's pin), hold -51.0 ps at SS and -15.3 ps
at FF, insertion 551.0 ps (passes), tap spread 0.5 ps and skew 126.0 ps. The
targets script reads 2.38% of cell area in 2,347 hold buffers and no SLVT
cell.

ECO
---

The ECO stage on a copy of the route (build ``top10x``, commit 1e217c3)
repaired slew to 88 pins at SS and none at FF, setup by sizing to -60.7 ps
(TNS 1.1 ns) and hold to +16.9 ps at SS and +6.0 ps at FF with 1,874 hold
buffers, before its route::

   Timing: eco SS setup WNS -60.7 ps TNS -1120.8 ps, hold WNS 16.9 ps TNS 0.0 ps
   Timing: eco FF setup WNS 168.9 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps

It then blocked M7 in a 0.5 um strip inside each bank edge at the vertical
channel, to keep the router off the M7 tracks from which it had jogged on M6
into the banks, and routed every signal net again from its guides. The route
did not converge, and it was stopped after its sixth pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - route stage, markers
     - 24,956
     - 3,087
     - 1,991
     - 445
     - 293
     - 190
   * - ECO with the strips, markers
     - 42,211
     - 12,686
     - 7,504
     - 5,708
     - 5,298
     - 5,064

After the sixth pass 1,368 of the ECO's markers were M6 shorts and 218 V6 cut
spacing. The strips push the M7 tracks that the router takes over a bank
further in, so that its M6 jogs from the channel cross deeper into the bank's
M6 blockage instead of going away. The strips were taken out of the ECO stage
again (commit 50b8210). Its database was not written, and the repair's hold
and slew figures above were not routed or signed off. In top-congestion-9 the
same ECO without the strips had ended its first pass at 25,731 markers.

The bank's report was then written again on the current RTL, by ``make
signoff-bank`` on bank-route-10's database (SIGNOFF PASS, 28 checks, the same
figures), and ``signoff run signoff/tl1_top.toml -D top=build/top10 --only
lock,levels`` then passed its ``levels`` item. The whole top run was not
repeated.

Scan shift passes through the 33 chains of the routed netlists (24,515
flip-flops, the top's own chains 879 and 880 long, 1,824 shift cycles).
The four-state reset check passes on the RTL of both levels and on both
routed netlists, and fails on the damaged RTL.
