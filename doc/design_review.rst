Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same documents.
Each finding below has its failing case, its severity, the fix, and the test
or run that covers it. Bench runs are named by their plusargs (see the
testbench guide), and flow runs by their record under Runs. The last column
says where the cover stands on the design as it is committed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover and status
   * - DR-1
     - A pair on ports 0 and 1 whose two lines are both in one bank never
       issues when the pair must issue in one cycle. Pairs crossed over two
       banks can alternate grants forever.
     - serious
     - The quads of a pair issue independently. The first to issue takes the
       join slot and a credit on both ports.
     - ``+test=pairs`` (every pair in one bank, crossed pairs, throughput
       against the bank limit). Passes.
   * - DR-2
     - A credit held through a miss caps a port at the credit count in
       flight, so hit-under-miss stops after a few misses, and 8 credits give
       under one quad per cycle per port.
     - serious
     - An unpaired miss returns its credit on entering the queue and its
       replay takes one again. ``RSP_CREDITS`` is 16.
     - ``+test=workload`` (4,000 quads per 1,000 cycles) and
       ``+test=misses`` (12 misses parked per port while hits go on). Pass.
   * - DR-3
     - A fill's only record replays and frees the staging line while the
       entry stays live until the bank write, so a request that merges in
       between is never replayed and a new fill can overwrite the line.
     - serious
     - The entry and its staging line are released together, after the bank
       write, every record and the requests in transit.
     - both Murphi models, and ``+test=misses`` (a request in each cycle
       around a fill and its bank write, back-to-back fills to one column).
       Pass.
   * - DR-4
     - A re-issued request and a new request from one port, issued in one
       cycle to two banks, reach the response port together.
     - serious
     - A re-issue goes through the crossbar as its port's request for that
       cycle.
     - ``+test=misses`` (re-issued and new hits meeting at port 0) under the
       scoreboard, which fails on a lost or doubled quad. Passes.
   * - DR-5
     - Two textures on one line address make two entries and two fills, and
       the second fill takes another way, so a set holds the line twice.
     - serious
     - A fill reads the set's tags and rewrites a matching way.
     - ``+test=misses`` (three texture IDs on one line). Passes.
   * - DR-6
     - A fill queued for its bank sets its line valid after an invalidate
       was answered. A class mask of 0000 leaves a fill with no victim, so
       its entry never retires.
     - serious
     - An invalidate marks live entries as neither installing nor merging,
       and a fill with no allowed way takes the same path.
     - ``+test=config`` and the message model's invalidate run. Pass.
   * - DR-7
     - After reset, a fill for a miss sent before reset is taken for a new
       miss with the same tag, and credits restarting at full overrun a
       filter that was not reset.
     - serious
     - A resynchronization message after reset, fills dropped until its
       answer, and the filter reset by the same ``rst_n``.
     - ``+test=reset`` and the resets in every random run. Pass.
   * - DR-8
     - The cross of 12 um channels cannot hold the top's macros and
       registers with boundary registers on the top side.
     - serious
     - Bank ports are registered on the bank side only, the banks grow to
       about 134 um, and the macros are split between the channels.
     - top-synth-1, top-place-1, top-route-1 to top-route-5. Fails: the real
       top needs 169% of the 12 um cross; with 21.816 um channels it places,
       but its global route overflows in the cross. With 39.096 um channels
       the global route ends at 21,764 after six passes (top-route-5). Open.
   * - DR-9
     - At 128 um the bank is 53% full after synthesis and 55 to 58% after
       scan, repair, hold buffers and the tree.
     - serious
     - The outline is set for 52% on the routed bank, about 134 um.
     - ``make check-floorplan-bank`` on the placed bank, and ``make targets``
       on the routed bank: 51.7% (bank-signoff-2). Passes.
   * - DR-10
     - The east wall of the vertical channel carries about 1,120 wires
       against 1,137 tracks with 24 um corridors.
     - serious
     - 36 um corridors (1,487 tracks).
     - track budget in the specification, and the top's global routes
       (top-route-1 to top-route-5): 1,601 to 2,382 nets cross each channel
       wall at 39.096 um (top-route-5), more than the estimate, and the south
       corridors are still congested where they meet the vertical channel.
       Open.
   * - DR-11
     - A short path from a bank register to a top register has about 27 ps of
       hold margin at FF, so 100 ps of skew across the boundary needs
       thousands of hold buffers in the cross.
     - serious
     - Registers on both sides of a bank boundary arrive within 30 ps at
       every corner.
     - ``make flat-timing`` on the routed bank and top (top-signoff-2): hold
       misses by 42.9 ps at FF, and sign-off reads the banks' outputs into the
       crossbar at -84.1 ps through the bank's views. The taps spread by
       40.7 ps. Open.
   * - DR-12
     - A synchronous reset does not reach registers behind a closed clock
       gate.
     - minor
     - Every clock gate is held open during reset.
     - ``make reset-x``: passes on the bank's and the top's RTL and on the
       routed bank and top netlists (bank-signoff-2, top-signoff-2). Passes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover and status
   * - R2-1
     - A pair whose quads are both in bank 0 issues its second quad in the
       cycle in which the first quad's port issues an unpaired hit to another
       bank. The completed pair and the hit need one response port in one
       cycle, and the slot holds only one quad, so one is lost.
     - serious
     - The later quad of a pair uses both ports' issue slots in the cycle in
       which it issues or re-issues, so both response ports are free when it
       arrives.
     - ``+test=pairs`` (the second quad of a pair whose port is busy with
       other hits). Passes.
   * - R2-2
     - After a second reset, the answer to the first resynchronization is
       taken for the second one's, and an old fill with a reused tag is
       installed as another line.
     - serious
     - The minimum reset length (1,024 cycles) exceeds the fabric's longest
       round trip (1,000 cycles), so every old answer and fill arrives during
       reset and is ignored.
     - ``+test=reset`` (a second reset before the first answer). Passes.
   * - R2-3
     - An invalidate clears the valid bits between the two beats of an
       install, and the second beat makes the line valid again with data from
       before the invalidate.
     - serious
     - An invalidate starts no new install, lets installs in progress finish,
       then clears the valid bits, and is answered after that.
     - ``+test=config`` (an invalidate while a line is being installed).
       Passes.
   * - R2-4
     - Unpaired hits alternating between the two ports of a pair keep the
       joined pair from ever leaving, and one hit per cycle keeps a replay
       waiting forever.
     - serious
     - A replay that has waited 16 cycles holds back new issue on its ports
       until it has left. A joined pair never waits, because the quad that
       completes it is issued with both response ports reserved.
     - ``+test=pairs`` (a joined pair under alternating hits must leave
       within 200 cycles of its fill). Passes.
   * - R2-5
     - A pair holds a join slot and two credits while it waits on a miss, so
       a few waiting pairs slow, and eight stop, trilinear hits on that port
       pair.
     - minor
     - Open. Larger join slots and credit counts cost flip-flops in the cross
       that the floorplan has not confirmed. The hit-phase throughput goal is
       not affected.
     - ``+test=pairs`` measures hit quads on ports 0 and 1 while pairs wait
       on misses on that port pair: 1,573, 1,490, 1,076, 550 and 0 quads per
       1,000 cycles with 0, 2, 4, 6 and 8 pairs waiting (``FIGURE`` lines of
       ``make function`` on the tree of commit 04e3d0b, after the walk order
       change; 1,586, 1,506, 1,093, 546 and 0 at commit 4cb15ab). Open,
       listed in the pending list as review_r2_5.
   * - R2-6
     - A configuration packet lost in reset is never answered, so the fabric
       waits forever and the way partition can't be set again.
     - serious
     - The resynchronization message cancels any unanswered packet, packets
       that arrive before its answer are dropped, and the fabric sends the
       cancelled packet again after the answer.
     - ``+test=reset`` and ``+test=model``, where the message model widened
       the rule: the fabric resends every packet still unanswered when it
       sends the resynchronization answer. Pass.

Third review
------------

The bank floorplan, the top's channel width and the bank's fill registers
changed after the first route (runs bank-route-1, bank-route-2 and
top-route-1), so these changes were reviewed again from the requirements and
the specification alone. The review also checked and passed the fill timing
with the stage register (beat 0 written at the end of p0 + 3, the next beat 0
reloading its register at p0 + 4 at the earliest), the H-tree branch lengths,
the miss offer's plain enable, the scan port numbering and the cross's area
at 21.8 um.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover and status
   * - R3-1
     - With channels of 21.8 um the east and north banks start at
       158.96 um, 16 nm off the M6 and M7 track grids, so about 1,870 bank
       pins and the clock taps of three banks are reached off-track.
     - serious
     - Channels of 21.816 um, so that the bank pitch of 158.976 um is a
       whole number of M4 to M7 pitches and sites.
     - the top floorplan stage warns when a bank is off a grid, and run
       top-route-1 places the banks at 158.976 um. Done. The 12 um channel
       target is missed and listed in the pending list as top_channels.
   * - R3-2
     - The specification still gave 12 um channels and a 286.32 um die, and
       said the top stops at placement.
     - minor
     - Update the floorplan, capacity and track budget sections.
     - this specification. Done.
   * - R3-3
     - The specification said each beat is held in its own register from its
       port cycle, which the stage register makes false, and the reset table
       did not list the stage register.
     - minor
     - Restate the beat timing with the stage cycle and list the stage
       register as not reset.
     - this specification. Done.
   * - R3-4
     - A chain of an even number of SDFH flip-flops does not invert, and
       4,027 flip-flops cannot fill six odd chains.
     - minor
     - Each chain ends on an inverter or a buffer, whichever makes the chain
       invert, and the flow records every chain's length.
     - ``make scan-shift`` checks each chain's polarity against the
       interface.
   * - R3-5
     - Each 11 um channel between two data macros opens only to the south,
       and a pair can need about 532 vertical wires there against 534 M3 and
       M5 tracks.
     - minor
     - Count the escape on M6 over the macros, or put the beat registers and
       a texel select for each pair into its channel.
     - run bank-route-2: with M6 over the macros the bank routes globally
       without overflow, and with M6 left to the top over the whole bank it
       does not converge. Open for the top (see top_floorplan).

Fourth review
-------------

The channel width, the bank's corridor in its south band, the bank's pin rows,
the top's register-file column and the top's power grid changed after the
third review, so the changed specification was reviewed again from the
requirements and the specification alone. The review also worked and passed
the die and bank origins in x, the bank's macro fit, the corridor and edge
track counts, the cross's area, the register-file column's length, the H-tree
branch lengths (333.0 um to every tap), the insertion, port and IR splits,
the hit and fill latencies, the column-bus spacing and the scan chain lengths.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover and status
   * - R4-1
     - The 39.096 um floorplan has no global route without overflow on
       record, and up to 2,285 nets cross a channel wall against 1,424 tracks
       in the horizontal channel (160%), while the track budget still counts
       about 1,120.
     - serious
     - Measure the crossings of the real netlist against the free tracks on
       each layer, fix the hotspots where they arise, and size the channel
       from that demand with a margin.
     - the cut-line table of the placed netlist (``make top-cuts``, run
       top-congestion-2): 1,819 nets cross the vertical channel's west wall,
       which at a 15% margin needs 35.4 um. The list macro moved to the north
       arm's west wall and the south pins moved to the vertical channel's
       mouth. At 39.096 um the global route still ends at 9,603 after 30
       passes, and at 35.64 um at 15,924 (top-channels). Open, listed as
       top_floorplan and top_channels.
   * - R4-2
     - Skew misses 100 ps by the measured figures: the top's own registers
       span 195.2 ps, and a 40.7 ps tap spread is more than the 32.4 ps that
       the bank's own 67.6 ps skew leaves.
     - serious
     - Draw the H-tree's wires by script with one geometry on every branch,
       and balance the top's registers to the banks' registers.
     - the tree stage draws the H-tree's wires with one geometry on every
       branch (top-clock-1). On top-route-6's extracted wires the taps spread
       by 3.4 ps (``make clock-tree``), but the top's own registers arrive at
       539.0 to 668.4 ps, so insertion delay and skew stay open (top_insertion,
       flat_timing).
   * - R4-3
     - Static IR drop at the top is 72.1 mV on VDD and 127.1 mV on VSS against
       its 12.6 mV share. The register-file column draws 104.6 mA on
       2,154 um2, and VSS drops 1.76 times as much as VDD.
     - serious
     - Straps of the register files' own, M8 and M9 at a pitch set by the
       bump pitch and the current, and VSS straps in the south band.
     - the top's grid was rebuilt (top-ir-1): M8 and M9 at a 6 um pitch a
       rail, straps of the register files' own, 36 bumps a rail, and VSS
       straps over the south band. The old grid gave VSS 25 bumps against 36
       for VDD and no M8 strap in the south 56 um. Sign-off's IR check reads
       1.29% on VDD and 1.31% on VSS on top-route-5's route with the new grid
       (top-ir-1). Top-route-6 is built with it.
   * - R4-4
     - The bank's insertion delay is given twice from one run, 174.1 to
       241.7 ps over the flip-flops and 147.5 to 221.0 ps in the timing view,
       so a top register balanced to the view lands about 24 ps early.
     - minor
     - One definition, at the flip-flop and macro clock pins, used by the
       view and by the top's tree, and the boundary window judged in flat
       timing.
     - not changed: the top's tree balances its registers to each tap's
       arrival plus the insertion delay in the bank's view, and flat timing
       judges the boundary. Open.
   * - R4-5
     - The outline gives 50.9% utilization at the stated 15% growth, not
       52%.
     - minor
     - State the growth that was measured.
     - ``make targets`` judges the routed bank by cells, taps and macros over
       the core: 52.03% in bank-route-6, after the registered ``miss_ready``
       added about 1,100 cells. Open where it misses.
   * - R4-6
     - The north banks' origin (176.256 um) is 652.8 rows, so their rows sit
       0.216 um off the top's row grid, and a flow that snaps the bank to
       rows puts its pins off the M6 track grid.
     - minor
     - Place the banks unsnapped on the track grid, and check it.
     - the banks are placed unsnapped at 0 and 176.256 um, and the top's rows
       lie only in the cross (top-route-5, top-route-6). Sign-off's placement
       check passes on both. Done.
   * - R4-7
     - Edge pins on M4 at the corridors' mouths would lie on the bank's own
       M4, because the banks are flush with the die edge.
     - minor
     - M6 only at the corridors' mouths, or every edge pin in the
       horizontal channel's mouth.
     - in top-route-5 all 296 west and 558 east signal pins lie in the
       horizontal channel's mouth on M4 and M6, and the specification now says
       so. Done.
