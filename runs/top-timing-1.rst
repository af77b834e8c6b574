top-timing-1: clock gates and the miss path's selects at placement and global route
===================================================================================

The second RTL round (build folder ``top_r7``, run top-route-7) missed setup at
SS by 247.0 ps on global routes. This run timed that build, grouped its failing
endpoints by the units at their two ends, and fixed the groups at their cause
in the tree stage and in the RTL. Every build used the views of bank-route-5's
filled bank (``/var/cache/tl1/build/bank_fill``), four threads, and the
settings of ``make signoff`` for the global route (six passes, overflow handed
on).

Slack on global routes cannot be read from a stored ``5_1_groute.odb``, because
the parasitics estimate needs the router's own result (EST-0005). Each figure
at global route was therefore taken in the session of the global-route stage,
run again on the build's ``4_2_cts_repair.odb``. For ``top_r7`` that session
gave -247.0 ps and 23,279 of overflow, the figures of top-route-6. Figures
after the tree's repair use placement parasitics and the clock estimate of
that stage.

Paths before
------------

Groups of ``top_r7`` that miss by more than 46.9 ps (5% of the period) at SS,
worst first at global route. The count is the endpoints below -46.9 ps.

.. list-table::
   :header-rows: 1

   * - From, to
     - After the tree's repair (ps)
     - Global route (ps, endpoints)
     - Cause
   * - miss sender's read arbiter and the table's read-wait bits, to the sender's message and spare registers
     - -168.7
     - -247.0, 112
     - logic depth: 24-entry round robin, index encode and 24-to-1 select of a 48-bit key
   * - miss table keys, to its install bits, the sequencer's stage bank and the install arbiter
     - -105.7
     - -198.7, 90
     - logic depth, and wire under congestion
   * - request buffer heads, to ``req_data`` of the east banks
     - -104.8
     - -184.3, 76
     - crossbar select and wire across the die
   * - ``fill_valid``, to the fill line's clock gate
     - -153.9
     - -183.9, 3
     - port budget (516 ps) into a gate clocked 174 ps ahead of its 259 registers
   * - ``core_rst_n`` and a bank's ``miss_valid``, to the M1 request register
     - -120.6, -96.9
     - -182.0, 44; -103.7, 1
     - the reset and the transfer decode drive the select of the four-way data mux
   * - join slots and credit counters, to the request buffers', walker items', response data and store clock gates
     - -156.0 to -68.5
     - -169.5 to -83.0, 25
     - gates clocked 90 to 170 ps ahead of their registers
   * - walker, to the table's free counts and the sequencer; receiver's line tag to the walker's pick
     - -134.6 to -97.1
     - -170.1 to -142.6, 53
     - logic depth
   * - credit counters and the crossbar's offers, to the join, to ``req_reissue`` and to other counters
     - -136.0 to -65.4
     - -162.0 to -84.9, 9
     - logic depth of the grant, wire to the banks
   * - walker items, to the join's response words
     - -68.0
     - -127.1 to -93.8, 75
     - wire from the centre to the east arm
   * - sequencer stage, to the fill headers
     - -55.1
     - -131.1, 36
     - 24-to-1 header select and wire to the copies near the banks
   * - miss table, within itself
     - -86.9
     - -114.6, 53
     - logic depth
   * - ``miss_ready``, to the message register's clock gate
     - -111.7
     - -77.7, 1
     - port budget into a gate clocked 137 ps ahead of its registers, through a NOR2x1 with 189 ps of slew
   * - ``fill_data``, to the receiver's packet flag and the fill line
     - met
     - -100.2 and -77.5, 3
     - port budget, the registers stand in the north arm
   * - a bank's ``quad_valid``, to the credit counters
     - -91.3
     - -90.5, 3
     - the bank's output budget and the count's adder

Every clock gate of the top drove a tree of its own, built by the tree builder
below the gate. That tree put the gate 90 to 170 ps ahead of its registers at
SS, and 91 ps even for a gate of four registers. The branch balancing then
delays each gate by the same amount as its registers, so an enable from a port
or a long select has the gate's early edge as its deadline. The deep gated
branches also made the latest branch late (610.9 ps), which the balancing aims
at, and the own registers stood 58 ps behind the banks' registers at SS, where
hold repair ran out of buffers (5,252, at the cap).

Fixes
-----

Tree stage (``flow/top/clock_tree.tcl``, ``flow/top/cts_repair.tcl``):

* a gate whose enable has 200 ps or less on an ideal clock drives its
  registers directly, split into groups by halving their box, with a gate at
  the middle of each group. The first round used groups of 16 and ICGx2, the
  second (see Second round) groups of 12 and ICGx4. Such a branch is one gate delay
  deep, so the balancing puts its delay ahead of the gate.
* after the balancing, a gate whose enable still misses is clocked later by
  BUFx4 delay buffers ahead of it, by the miss and 15 ps, cut to the setup slack
  from its registers and their hold slack less 10 ps. This is the bank's
  ``lag_gates`` in the top's terms.
* the tree's repair leaves the clock gates free, so that it can buffer an
  enable that now drives up to 33 gates (the fill line's 512 registers). With the gates kept as they were,
  repair stopped on ODB-0370 at the first such enable.

RTL, one commit (README, RTL freeze):

* the M1 request register takes the request of the bank named by the
  ``bank_miss_ready`` register, by an AND-OR select, and the offer is set from
  the arbiter's one-hot grant. The reset and ``miss_valid`` now reach only the
  M1 enables.
* the round robin also gives its grant one-hot. The miss sender selects the
  read's key and the install sequencer the picked entry's bank with it.

No port behaviour changed, so the bench and the interface are unchanged.
``make function SIGNOFF_JOBS=4`` at commit 14cb4ab passed: the bench's 14 runs
(4,000 hit quads per 1,000 cycles), 99.767% of lines (from 99.764%), 99.701% of
branches (333 of 334, from 335 of 336, the same branch of the bank's lookup
left uncovered, so the share fell by 0.001 point with the two branches that the
change removed), and the mutants with 30 of 30 and 20 of 20 in control logic.
The bank's bench passed too.

Result
------

Placement with repair is ``3_repair.odb`` on an ideal clock. The tree's repair
is ``4_2_cts_repair.odb``. The lag alone and the whole tree stage were first run
on ``top_r7``'s placement, and then the whole flow from synthesis with the new
RTL (build ``top_t1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - top_r7
     - lag alone, top_r7's placement
     - tree stage, top_r7's placement
     - top_t1, tree stage and RTL
   * - cells after synthesis
     - 42,573
     - 42,573
     - 42,573
     - 41,538
   * - setup WNS / TNS at SS, placement with repair
     - -151.0 ps / -23.7 ns
     - same
     - same
     - -102.4 ps / -8.2 ns
   * - gates split, copies added
     - none
     - none
     - 42, 327
     - 41, 319
   * - branch delay buffers, lag buffers (gates)
     - 407, none
     - 407, 12 (10)
     - 1,394, 232 (194)
     - 1,626, 163 (140)
   * - own registers behind the banks' registers at SS
     - +58.1 ps
     - +61.3 ps
     - +11.1 ps
     - +30.3 ps
   * - latest own register (limit 595 ps)
     - 665.5 ps
     - 719.9 ps
     - 662.8 ps
     - 714.4 ps
   * - setup WNS / TNS at SS after the tree's repair
     - -180.7 ps / -53.9 ns
     - -165.4 ps / -53.6 ns
     - -138.9 ps / -151.8 ns
     - -137.7 ps / -116.4 ns
   * - setup WNS at FF after the tree's repair
     - +25.0 ps
     - +80.5 ps
     - +86.0 ps
     - +97.9 ps
   * - hold WNS at SS / FF after the tree's repair
     - -35.4 / -57.8 ps
     - -39.6 / -60.2 ps
     - +3.4 / +3.4 ps
     - +1.8 / +3.5 ps
   * - hold buffers
     - 5,252, at the cap
     - 5,252, at the cap
     - 4,390
     - 4,915
   * - setup WNS / TNS at SS, global route
     - -247.0 ps / -97.2 ns
     - -233.4 ps / -98.8 ns
     - -201.8 ps / -163.6 ns
     - -214.1 ps / -138.2 ns
   * - setup WNS at FF, global route
     - -9.9 ps
     - +76.4 ps
     - +63.4 ps
     - +64.7 ps
   * - hold WNS at SS / FF, global route
     - -39.4 / -55.4 ps
     - -38.1 / -59.0 ps
     - -23.8 / -12.1 ps
     - -41.9 / -40.9 ps
   * - global-route overflow after six passes
     - 23,279
     - 23,439
     - 22,221
     - 14,973

In ``top_t1`` the groups of the M1 request register are gone, and the read pick
into the message and spare registers moved from -168.7 to -119.5 ps after the
tree's repair and from -247.0 to -170.6 ps at global route. The fill line's
gate moved from -183.9 to -72.7 ps at global route. The worst groups at global
route are now::

   GROUP   -214.1  g_credit[2].u_counter -> g_join[0].u_join             take_two_q -> issued_slot[0]/D
   GROUP   -204.0  g_credit[2].u_counter -> u_bank1/req_reissue          take_two_q -> req_reissue
   GROUP   -203.6  u_walker -> u_walker.u_forward (gate ENA)             w1_valid -> u_cell_split1/ENA
   GROUP   -188.2  g_credit[2].u_counter -> g_request[0] head gate ENA   take_two_q -> u_head_gate.u_cell_split7/ENA
   GROUP   -182.8  g_request[1].u_buffer -> u_bank1/req_data             head_valid[0] -> req_data[8]
   GROUP   -178.4  u_table.g_key[1] -> u_table                           u_key.q[1] -> entry_install_pending[0]/D
   GROUP   -170.6  u_sender.u_read_arbiter -> u_sender.u_spare           above[15] -> u_spare.q[41]/D

The split takes the gate's early edge away, but it gives each enable up to 33
gate pins spread over the registers' box, so the gates' groups still miss by
75 to 205 ps, and each copy counts as an endpoint, which is most of the rise in
TNS. Hold closed after the tree's repair in both builds with the split, with
fewer hold buffers than the cap, because the balancing aimed at 552 to 580 ps
instead of 611 ps and the own registers came closer to the banks'.

Second round
------------

The first round's split gates gave up to 150.6 ps of slew at their registers'
clock pins, against 51.1 ps behind the trees of ``top_r7`` and a sign-off limit
of 60 ps at TT. The tree stage was run again on ``top_t1``'s placement with
groups of at most 12 and an ICGx4 for each (build ``top_t2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - top_t1 (16, ICGx2)
     - top_t2 (12, ICGx4)
   * - gate copies, branch delay buffers, lag buffers
     - 319, 1,626, 163
     - 484, 2,665, 208
   * - worst clock-pin slew behind a split gate (SS, placement)
     - 150.6 ps
     - 75.6 ps
   * - latest own register
     - 714.4 ps
     - 750.2 ps
   * - setup WNS / TNS at SS after the tree's repair
     - -137.7 ps / -116.4 ns
     - -130.9 ps / -210.8 ns
   * - hold WNS at SS / FF after the tree's repair
     - +1.8 / +3.5 ps
     - +3.2 / +2.9 ps
   * - hold buffers
     - 4,915
     - 1,708
   * - setup WNS / TNS at SS, global route
     - -214.1 ps / -138.2 ns
     - -186.1 ps / -226.6 ns
   * - hold WNS at SS / FF, global route
     - -41.9 / -40.9 ps
     - -43.4 / -43.1 ps

Its global route overflowed by 14,820 after six passes, with setup at FF at
+53.0 ps. The stronger gates load the arm trees more, so the latest branch
moved from 579.6 to 595.2 ps and 573 branches took 2,665 delay buffers. WNS
gained 6.8 ps after the tree's repair and 28.0 ps at global route, and TNS lost
94 and 88 ns. The slew still lies over 60 ps at SS, so whether it meets the
limit at TT is open. The stage keeps this second setting, because the first
one's slew would fail sign-off's clock check.

What failed or was not run
--------------------------

- TNS rose in every build with the split (-53.9 to -116.4 ns after the tree's
  repair and -97.2 to -138.2 ns at global route in ``top_t1``, -210.8 and
  -226.6 ns in ``top_t2``). The enable fan-out to the gate
  copies was not bounded, and no smaller split or stronger copy was tried.
- The latest own register rose from 665.5 to 714.4 ps (``top_t1``) and 750.2 ps
  (``top_t2``) against the 595 ps limit, from the lag and from the delay buffers
  of 408 and 573 branches (1,789 and 2,873 delay buffers, against 412).
- In ``top_t1`` the lag step left hold at SS at -189.7 ps before repair, from
  -116.8 ps after the balancing, although it keeps 10 ps of hold slack at the
  inputs of the registers it moves. Hold repair closed it, and the cause was
  not found.
- Hold on global routes misses by 41.9 ps at SS and 40.9 ps at FF. No repair
  runs at that stage.
- The logic-depth groups of the crossbar's grant, the credit counters, the
  table keys and the walker were not changed.
- No detailed route, extraction, ECO or sign-off run was made, so no figure here
  is at sign-off.
- The path groups and the clock-pin slews were read by session scripts kept
  with the build, not in the repository.
- Clock-pin slew was read at SS and FF only, with placement parasitics, and not
  at TT, where sign-off holds it to 60 ps.
