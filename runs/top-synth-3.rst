top-synth-3: the crossbar's grant, the slot state and the miss path at placement
================================================================================

The top of top-synth-2 (commit 8e857ad) placed and repaired with the bank views
of bank-route-5 missed setup at SS by 318.4 ps, with a TNS of -178.8 ns. This
run moves the logic that missed into registers or out of the late paths, in three
steps, and places each step again::

   make top-repair TOP_BANK_VIEWS=/var/cache/tl1/build/bank_fill TOP_THREADS=3

Slack is read on ``3_repair.odb`` with placement parasitics and an ideal clock,
with the scan flip-flops and clock gates of the placed netlist, the 28 ps setup
uncertainty and the SDC of function mode. The groups are the paths from the top's
inputs, to its outputs, into a bank, out of a bank and the remaining paths
between registers.

Cause
-----

Most of the paths started at the credit counters or the banks' ``req_ready``
and went through the crossbar's grant::

   g_join[1].u_join.port_unpaired_q[0]/QN   85.3
   _70308_/SN (HAxp5)                      276.5
   ...
   u_bank1/req_data[8]                    1091.6   slack -299.1
   g_join[1].u_join.busy_q[2]/D           1181.8   slack -315.6

The data select to the banks followed the pick among the eligible heads, so the
credit test and ``req_ready`` came ahead of the four-way select of 75 bits. The
join wrote the issue into its busy and in-flight bits in the issue cycle. The
credit counter's registered take was the join's first record register, merged by
synthesis and placed in the east arm, and an adder followed it. In the miss path
the invalidate's block came ahead of the install arbiter (-211.0 ps into the
stage registers), the configuration flag took the whole decode of ``fill_valid``
(-162.3 ps), and the class masks took the read arbiter and the key select into
their enables (-229.6 ps).

Fix
---

Commit 23505eb:

* each bank picks among the valid heads for it from registers alone, and the
  grant then checks the picked head. Each port picks among its re-issue offers
  in the same way.
* a later quad claims its double whatever its bank's ``req_ready``, but never
  while its bank shows a re-issue offer. The first version left that out, and
  bench run ``+test=random,seed=3`` stopped on its watchdog (a request taken at
  cycle 13,253 was still unanswered at 19,264): the claim waited on the bank,
  and the bank's offer for the partner port waited on the claim.
* the join's slot bits take an issue from the first record stage, and the slot
  allocation and the replay's flight test add that stage.
* the credit counter registers its take as "at least one" and "two".
* the configuration flag is the AND of a link-side and a receiver-side register,
  and the invalidate's block gates the install arbiter's result.

Commit 7abd0c6:

* the miss table's room check is made with and without a transfer, and the
  bank's ``miss_valid`` selects the result.
* each entry's class mask follows its class while its read waits.
* a request head loads from the next entry whenever that entry is valid, so the
  issue only opens the head's clock gate.

Commit 959bde9:

* the crossbar keeps each re-issue offer's port decoded in registers of its own,
  so that the port tests start beside the crossbar. The copy of the bank's info
  stands near the bank in the placement of 7abd0c6 (see Result).

The top has 7,207 flip-flops after the first two commits and 7,215 after the
third, so its nine chains now take up to 840 each (commit 4a42672). Placement
stitched chains of 800 and 801 for 7abd0c6.

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - 8e857ad
     - 23505eb
     - 7abd0c6
     - 959bde9
   * - cells after synthesis
     - 40,889
     - 41,532
     - 42,626
     - 42,573
   * - flip-flops
     - 7,200
     - 7,207
     - 7,207
     - 7,215
   * - WNS (ps)
     - -318.4
     - -205.4
     - -279.0
     - -162.0
   * - TNS (ns)
     - -178.8
     - -58.1
     - -31.7
     - -22.9
   * - inputs to registers, WNS (ps)
     - -162.3
     - -40.2
     - met
     - -19.6
   * - into the banks, WNS (ps) and endpoints below -46.9 ps
     - -303.5, 309
     - -142.1, 23
     - -279.0, 13
     - -136.1, 15
   * - out of the banks, WNS (ps) and endpoints below -46.9 ps
     - -318.4, 458
     - -137.5, 11
     - -22.9, 0
     - -95.6, 12
   * - between registers, WNS (ps) and endpoints below -46.9 ps
     - -315.6, 796
     - -205.4, 358
     - -265.9, 211
     - -162.0, 170

``make function`` passed at 7abd0c6 and at 959bde9: the bench's 14 runs (4,000
hit quads per 1,000 cycles), 99.8% of lines and 99.4% of branches, and the
mutants with survivor 2 at 7abd0c6 and survivors 2 and 110 at 959bde9, all in
the bank's queue and lookup.

The outputs meet their budgets in all four runs. The second step changed
nothing in the crossbar, yet its worst paths moved from -142.1 to -279.0 ps into
the banks and from -135.1 to -265.9 ps into the join's first record stage. In
the new placement the crossbar's copy of the banks' re-issue offers stands near
the banks, and its outputs reach the join through 160 ps of wire
buffers::

   u_crossbar.offer_info_q[21]/QN          109.4
   wire2649/Y (BUFx12f)                    269.4
   ...
   u_bank1/req_valid                      1156.6   slack -279.0

What still misses
-----------------

These paths miss by more than 46.9 ps (5% of the period) after 959bde9:

* the crossbar's grant into ``req_reissue`` (-95.5 and -136.1 ps), ``req_data``
  (-51.1 and -94.8 ps) and ``req_valid`` (-80.4 ps) of the east banks, the
  join's first record stage (-49.4 to -162.0 ps), the credit counters' take
  (-89.7 and -106.2 ps) and the request buffers' slots (-47.0 to -56.2 ps). The
  grant gathers the state of four banks spread over the die and drives both
  arms in one cycle. The bank accepts a request only in the cycle of its
  ``req_ready``, so the top cannot register its request without a change to
  the bank's ready rule.
* the credit counts behind the banks' ``quad_valid`` and ``quad_hit``
  (-53.4 to -75.8 ps), and the miss table's M1 request register behind the
  bank's ``miss_valid`` (-95.6 ps).
* the miss sender's message and spare registers (-143.7 and -132.4 ps), behind
  the 24-entry read arbiter and the 24-to-1 key select, and that arbiter's
  pointer (-76.6 ps).
* the replay walk's tail flag, pick arbiter, output queue gates and occupancy
  (-52.5 to -116.6 ps).
* the miss table's free counts, install and read-wait bits (-58.2 to -83.7 ps)
  and the sequencer's stage bank (-70.9 ps).

What was not run
----------------

The clock tree and routing were not run on either netlist. The fill link's data
into the fill register, which missed by 102 ps at placement before repair in the
run of 8e857ad, was not read before repair in these runs. After repair every
input path meets its budget.
