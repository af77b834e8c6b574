Amarante-TL1 specification
==========================

Amarante-TL1 is the texture L1 cache of one texture processor. It takes four
quad requests per cycle from the address unit, serves hits from four banks,
merges misses to the same line at the top, and returns each quad as four
32-bit texels on four credit-flow response ports. The two quads of a trilinear
pair leave together. The design has two levels: the bank ``tl1_bank``, hardened
once and placed four times as ``u_bank0`` to ``u_bank3``, and the top
``tl1_top``, which holds the crossbar, the miss path, the staging memories and
the join. Everything runs on one clock, ``clk``.

The ports and what can be seen at them are given in the interface document
(Amarante-TL1 interface). This page gives the inside.

Bank partition
--------------

Bank *b* holds the lines whose line address bits [1:0] equal *b*. It holds 64
sets of 4 ways. The set is line address [7:2], and the 28-bit tag is line
address [31:8] followed by the mip level. Each way has its own 64x28 tag macro.
The line is split across the four 256x128 data macros by column: data macro
*c* holds bytes 16c to 16c+15 (texels 4c to 4c+3) of every line, at address
{way, set}. Valid bits and a 3-bit pseudo-LRU per set are flip-flops.

Bank ports
~~~~~~~~~~

Every bank input is registered on the bank side, and every bank output comes
from a bank register, apart from the cases given below the table. A request
word carried to a bank (``BANK_REQ_W``, 75 bits) is {slot[2:0], port[1:0],
line address[31:2], texel offsets[15:0], texture ID[11:0], mip level[3:0],
pair ID[7:0]}, with the pair ID in the low bits. *slot* is the join slot of a pair and *port* the response port.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - clock, and the reset pipelined from the top
   * - ``req_valid``
     - 1
     - in
     - a new request enters B0 in the next cycle
   * - ``req_data``
     - 75
     - in
     - bank request word
   * - ``req_reissue``
     - 1
     - in
     - the offered re-issue enters B0 in the next cycle
   * - ``req_ready``
     - 1
     - out
     - the queue can take every request that the top issues while it is
       high (see Hit-under-miss queue)
   * - ``reissue_valid``
     - 1
     - out
     - a queued request whose line has been written asks to re-issue
   * - ``reissue_info``
     - 13
     - out
     - {slot, port, pair ID} of that request, steady until it is granted
   * - ``quad_valid``
     - 1
     - out
     - a request leaves B3
   * - ``quad_hit``
     - 1
     - out
     - high: ``quad_data`` holds its texels. Low: it missed, is in the queue,
       and ``quad_data`` is undefined.
   * - ``quad_data``
     - 128
     - out
     - four texels, texel *i* in bits [32i+31:32i]
   * - ``quad_info``
     - 13
     - out
     - {slot, port, pair ID}
   * - ``miss_valid``, ``miss_data``
     - 1, 75
     - out
     - the queue offers its oldest request that waits for the miss table
   * - ``miss_ready``
     - 1
     - in
     - the miss table takes the offer in this cycle
   * - ``fill_valid``
     - 1
     - in
     - a fill beat enters B0 in the next cycle
   * - ``fill_beat``
     - 1
     - in
     - 0: bytes 0 to 31 (data macros 0 and 1). 1: bytes 32 to 63 (data
       macros 2 and 3) and the tag.
   * - ``fill_line``, ``fill_mip``
     - 30, 4
     - in
     - line address [31:2] and mip level of the fill, driven with both beats
   * - ``fill_ways``
     - 4
     - in
     - the ways that the fill may take as its victim, never 0000, read with
       beat 0 only
   * - ``fill_data``
     - 256
     - in
     - the beat's 32 bytes
   * - ``cfg_invalidate``
     - 1
     - in
     - every valid bit is cleared at the end of the next cycle
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 6, 6
     - in, in, out
     - the bank's scan chains

``miss_ready`` passes one OR gate into the miss offer's select register, and
the miss offer is kept ready in two registers (see Miss offer). ``miss_valid``
and ``miss_data`` are therefore the only outputs that pass logic after their
registers, a two-way select driven by that register. The earlier design took
``miss_ready`` through the offer's hold select into the enable of its data
register, and that path missed setup at SS by 45.8 ps (run bank-signoff-2).

A few inputs still pass a small select before their register. ``req_reissue``
drives the re-issue offer's hold select, the enable of 39 registers.
``fill_data`` is registered every cycle in a stage register, and the two beat
registers load from that stage with enables registered from ``fill_valid`` and
``fill_beat``, because those enables fan out to 256 flip-flops each (run
bank-route-2). ``req_valid`` and
``cfg_invalidate`` meet their registers through the synchronous reset alone.
Every other input goes straight into its B0 register, and the select between
request, re-issue and fill runs after those registers inside B0, where only the
tag address needs it.

In any cycle the top drives at most one of ``req_valid``, ``req_reissue`` and
``fill_valid`` to a bank, so that exactly one operation owns each B0 slot. The
top also asserts ``req_reissue`` only while ``reissue_valid`` is high. The bank
checks neither rule.

Bank pipeline
~~~~~~~~~~~~~

Cycles are counted from the cycle in which an operation is on the bank's input
ports: *p* for a request or a re-issue, *p0* for a fill's beat 0 and *p1* for
its beat 1. Hits and misses take the same stages, so every request that enters
in cycle *p* gives its result on ``quad_*`` in cycle *p* + 5.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Request
     - Fill beat 0
     - Fill beat 1
   * - B0
     - p + 1
     - input register, set address to the four tag macros
     - set address to the tag macros
     - tag written to the victim's tag macro. The victim's valid bit is set
       and the queue is marked at the end of the cycle.
   * - B1
     - p + 2
     - tags out, compare, hit way registered, pseudo-LRU update
     - tags out, victim chosen, then made invalid and most recently used at
       the end of the cycle
     -
   * - B2
     - p + 3
     - {way, set} to the four data macros. A miss takes a queue entry at the
       end of the cycle.
     - data macros 0 and 1 written
     - data macros 2 and 3 written
   * - B3
     - p + 4
     - line out, texel select, quad registered
     -
     -
   * - out
     - p + 5
     - ``quad_*`` valid. ``quad_data`` is undefined for a miss. The earliest
       ``miss_valid`` for a miss.
     -
     -

The top sends beat 1 exactly two cycles after beat 0 (p1 = p0 + 2) and starts
the next fill to the same bank no sooner than three cycles after beat 0. The
cycle p0 + 1 between the beats is free for a request. Each beat's data is in
the stage register in the cycle after its port cycle and in its own 256-bit
beat register from the cycle after that until its B2 write (beat 0 from p0 + 2,
written at the end of p0 + 3). These spacings keep the next beat 0, which
reloads its register at the end of p0 + 4 at the earliest, from overwriting
the register early. Each beat
uses its own ``fill_line`` and ``fill_mip``, so the top drives them with both
beats, and ``fill_ways`` is read with beat 0 only.

A request for the fill's line and level sees the fill as follows. The same
table holds for a re-issued request.

.. list-table::
   :header-rows: 1

   * - Request on the ports in
     - What it sees at B1
     - Outcome
   * - p0 - 1 or earlier
     - the set as it was before the fill. The victim is still valid, and a hit
       on the victim's old line reads it at B2 before beat 0 writes.
     - a miss for the fill's line enters the queue and is marked at the end of
       p1 + 1
   * - p1 - 1 (between the beats)
     - the victim already invalid, the new tag not yet written
     - a miss that enters the queue already marked (late mark), because its
       line and level equal those of beat 1 in B0
   * - p1 + 1 or later
     - the new tag and valid bit
     - a hit. Its B2 (p1 + 4 or later) follows the write of data macros 2 and
       3 at p1 + 3.

The late mark relies on the fill spacing. Beat 0 holds B2 while beat 1 is in
B0, so no request can be in B2 at that point.

Re-issue marking
~~~~~~~~~~~~~~~~

The victim's valid bit and the queue marks are set at the clock edge that ends
beat 1's B0 cycle, so the line hits at B1 from cycle p1 + 2 on. Every valid
queue entry whose line address [31:2] and mip level equal the fill's is marked
at that edge, whatever its texture ID. A marked entry is no longer offered to
the miss table and asks to re-issue instead.

The miss offer is registered, so an offer of that entry made before the mark
can still transfer on ``miss_*`` in cycle p1 + 2, and never after. If it is not
taken in p1 + 2, ``miss_valid`` falls for one cycle (a withdrawal) and the next
oldest waiting entry is offered after that. Apart from reset, this is the
only case in which ``miss_valid`` falls before a transfer.

Victim and pseudo-LRU
~~~~~~~~~~~~~~~~~~~~~

Beat 0 chooses the victim at B1 from the set's tags and valid bits, taking the
first of these that exists:

1. a valid way that holds the fill's tag, even if it is outside ``fill_ways``
2. the lowest-numbered invalid way in ``fill_ways``
3. the pseudo-LRU way, found by walking the tree and turning away from any
   half that holds no way of ``fill_ways``

The victim is registered at beat 0 and used by beat 1 for the tag write, the
valid bit and the data address. Each set has three tree bits.

.. list-table::
   :header-rows: 1

   * - Bit
     - Low
     - High
   * - 0
     - victim in ways 0 and 1
     - victim in ways 2 and 3
   * - 1
     - way 0
     - way 1
   * - 2
     - way 2
     - way 3

A hit (new or re-issued) and a beat 0 make their way most recently used, by
pointing bit 0 and the bit of that half away from the way. The tree bits and
beat 0's clear of the victim's valid bit are stored one cycle after B1, and a
lookup of the same set in B1 sees them forwarded, so every lookup sees them
as if they were written at the end of B1. Misses and beat 1 leave the tree
bits as they are.

Hit-under-miss queue
~~~~~~~~~~~~~~~~~~~~

The queue holds ``HUM_DEPTH`` = 24 requests, the top of the 8 to 24 range that
the specification allows, because the bank synthesizes well below its planned
cell count (see Budgets). Each entry is in one of these states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Offered on
   * - waiting
     - the request waits for the miss table
     - ``miss_*``
   * - marked
     - the request's line has been installed since it missed
     - ``reissue_*``
   * - in flight
     - the request has been granted a re-issue and runs B0 to B2 again
     - neither

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on the entry
   * - a new request misses at B2
     - takes the lowest-numbered free entry at the end of B2, waiting, or
       marked if the late mark applies
   * - beat 1 of a fill for its line and level is in B0
     - marked at the end of that cycle
   * - its miss offer transfers in cycle t
     - freed at the end of t + 1, and kept out of both offers until then
   * - its re-issue is granted in cycle g
     - in flight from g + 2, and kept out of the re-issue offer in g + 1
   * - the re-issue hits at B2
     - freed at the end of B2
   * - the re-issue misses at B2
     - waiting again, or marked if the late mark applies

Both offers are registered and go to the oldest candidate by first arrival. A
re-issued request that misses again keeps its place in that order, and no
entry is in both offers at once. The miss offer holds ``miss_data`` steady
until it is taken, apart from the withdrawal under Re-issue marking. After a
transfer in cycle t, the next oldest waiting entry can be offered in t + 1. The
re-issue offer holds ``reissue_valid`` and ``reissue_info`` until the grant,
and the next offer can appear in the cycle after the grant.

``req_ready`` is a register. In each cycle the bank counts *n*, the sum of the
valid entries, the new requests in B0 and B1, and a new request in B2 that
missed. ``req_ready`` is high in the next cycle when *n* is at most
``HUM_DEPTH`` - 2, or at most ``HUM_DEPTH`` - 1 while ``req_ready`` is low. The
top can issue in the cycle in which ``req_ready`` is high and in the next one
before *n* counts those requests, so with this rule every entry is usable and
no request that misses finds the queue full. Re-issues and fill beats are
neither counted nor gated by ``req_ready``, because a re-issue keeps its entry.

Miss offer
~~~~~~~~~~

The bank sees ``miss_ready`` only through its register, so it learns of a
transfer in cycle t during t + 1, when the port must already show the next
offer. It therefore keeps two offers in registers, each a valid bit, an entry
and the request word, and a select register chooses which of them is on the
port.

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded at the end of cycle t with
     - On the port in t + 1 when
   * - held offer
     - the offer on the port in t, with its entry. Its valid bit is cleared
       when the offer's entry is marked in t, which gives the withdrawal under
       Re-issue marking, and valid bit and entry are cleared when no offer was
       on the port.
     - the select is low
   * - next offer
     - the oldest waiting entry other than the one on the port in t
     - the select is high
   * - select
     - ``miss_ready`` high, or ``miss_valid`` low
     -
   * - transfer
     - ``miss_valid`` and ``miss_ready`` both high
     -
   * - miss candidates
     - the entries that wait in t + 1 and are in neither offer of t + 1
     -

A transfer in t is known in t + 1 from the transfer register, and it frees the
held offer's entry at the end of t + 1. After a cycle without an offer the
port shows the next offer, so the held offer is loaded from the port alone.
What the port shows is the same, cycle for cycle, as with the earlier single
offer register: an offer holds until it is taken or withdrawn, and the next
oldest waiting entry follows a transfer in the next cycle.

The select is kept in 20 copies, one for the queue and one for every four bits
of ``miss_data`` and ``miss_valid``, so that the port's select needs no buffer
tree. Both offers' valid bits have a second copy for the port as well.

The oldest-entry pick for the next offer starts at the registered miss
candidates, which are loaded from the entries' next state and the next
offers' entries, so that the pick and the request word's select fit in one
cycle. The next offer's entry is picked again only when the select is low,
the entry still waits and no candidate is older. The re-issue offer's oldest
candidate is found once. Its candidates leave out the held offer's entry while
the select is low and that offer is valid, and both offers' entries while the
select is high. The earlier design loaded the held offer from the pick as well,
and that path missed setup at SS by 95 ps at global route.

Invalidate
~~~~~~~~~~

``cfg_invalidate`` high in cycle *c* clears every valid bit at the end of
*c* + 1. If beat 1 sets a valid bit at the same edge, the clear wins. Queue
entries and the tree bits are left as they are, so a marked entry re-issues and
misses again. The top raises ``cfg_invalidate`` only after every started
install has sent its beat 1 (see Invalidate sequence).

Reset
~~~~~

The bank registers ``rst_n`` once, so it is in reset from the cycle after its
``rst_n`` port is low. ``req_ready`` rises two cycles after that port rises.
Every clock gate is held open while the bank is in reset.

.. list-table::
   :header-rows: 1

   * - Cleared in reset
     - Not reset
   * - pipeline valid flags, queue entry states, the miss candidates, the
       re-issue offer, the valid bits and entries of both miss offers, the
       registered invalidate, the valid bits and the tree bits
     - request words, the arrival order, the victim register, the fill stage
       register and the beat registers, none of which decides a valid or a
       ready. The select and transfer registers of the miss offer are not
       reset, because both miss offers are invalid in reset and the held
       offer's entry is cleared, so neither register decides a valid or
       frees an entry. The two beat enables
       are loaded high while the bank is in reset and follow ``fill_valid``
       after it.

Top units
---------

The top is split into the front (``tl1_top`` and its request buffers,
crossbar, join and response ports) and the miss path (``tl1_miss_path``: the
miss table, the list, staging, the replay, the bank fill sequencer and both L2
links). The two meet at these signals.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Function
   * - ``bank_miss_valid``, ``bank_miss_data``, ``bank_miss_ready``
     - 4, 4 x 75, 4
     - banks, miss path
     - each bank's ``miss_*`` port, wired straight through
   * - ``bank_fill_valid``, ``bank_fill_beat``, ``bank_fill_line``,
       ``bank_fill_mip``, ``bank_fill_ways``
     - 4 each
     - miss path
     - each bank's fill beat port
   * - ``column_fill_data``
     - 2 x 256
     - miss path
     - the beat bus of each bank column (banks 0 and 2, banks 1 and 3)
   * - ``bank_busy``
     - 4
     - miss path
     - a fill beat goes to that bank in this cycle, so the crossbar issues
       no request or re-issue to it. Driven from a register.
   * - ``cfg_invalidate``
     - 1
     - miss path
     - to every bank
   * - ``replay_valid``, ``replay_data``, ``replay_info``
     - 1, 128, 13
     - miss path
     - a replayed quad, held steady until it is taken
   * - ``replay_ready``
     - 1
     - front
     - the front takes the replayed quad in this cycle
   * - ``core_rst_n``
     - 5
     - front
     - the registered reset, one copy for each unit of the miss path
   * - ``rst_n``
     - 1
     - port
     - the reset port itself, which clears the miss-link offer register
   * - ``scan_en``
     - 1
     - front
     - the scan enable, to the miss path's clock gates

The join slot of a pair and the response port travel with the request through
the bank, the hit-under-miss queue and the list record, so that a replayed
quad names its slot and port in ``replay_info``. The front decides whether it
can take a replayed quad (see Replay take, priority and aging).

Front
-----

Reset and request ready
~~~~~~~~~~~~~~~~~~~~~~~

The front registers ``rst_n`` once and again as its own reset, which is then
in step with the banks' reset register, so ``reqN_ready`` rises only after the
banks have left reset. Each stage is kept in copies that load in the same
cycle, and synthesis keeps them apart. The first stage has one copy for each
bank, one for each unit of the miss path (``core_rst_n``) and one that feeds
the second stage. The second stage has one copy for each front unit group (the
request buffers, the credit counters, the crossbar and each port pair's join)
and one for ``port_enable``. A single register for the banks and the miss path
missed setup by up to 257 ps on the routed top (run top-congestion-5).

The ready and ``rspN_valid`` registers are also gated by the ``rst_n`` port
itself, so they fall in the cycle after ``rst_n`` is first sampled low. The
timing seen at the ports is given under Reset in the interface document.

The RTL's own assertions in the front, the join and the replay walk are held
off by the same gated enable (``port_enable``), not by the registered reset
alone. From a random start the registered reset is undefined in the first two
cycles, and the banks' outputs are still random there, so a check enabled by it
alone failed every gate-level run of the bank's netlist (run bank-route-2).

Each port has a two-entry buffer, a head and a next entry that shift, with
clock-gated data. The gates open from registers and the request port alone. The
head's gate opens whenever the next entry is valid or a request is taken, and
the issue selects between loading and holding. The next entry's gate opens with
every request taken, because a request is taken only while the next entry is
empty. With the issue in the gates' enables, the banks' ``req_ready`` through the
crossbar missed setup into the gates by up to 141.6 ps at SS on the routed top
(run top-congestion-9). One ready register serves each port pair, and it is set when
both buffers of the pair will have a free entry in the next cycle. A request
taken in cycle *a* is at the head of its buffer in *a* + 1 and can issue in
that cycle.

Issue rules
~~~~~~~~~~~

Each cycle the crossbar issues to each bank at most one operation, and from
each port at most one. A pair quad is *first* when its partner has not issued
yet, and *later* otherwise. A later quad and a paired re-issue are *doubles*:
a double takes the issue of both ports of its pair in that cycle, because when
it lands it may complete the pair and leave on both ports. Each operation needs
every condition in its row.

.. list-table::
   :header-rows: 1

   * - Operation
     - Conditions
   * - any new request
     - the bank's ``req_ready`` high, its ``bank_busy`` low, no re-issue offer
       at that bank, no re-issue offer for this port at any bank, no hold on
       this port, and no double won by the partner port
   * - unpaired request
     - one credit on its port
   * - first quad
     - a free join slot, no hold on the partner port, one credit on its own
       port and one on the partner port (two if the partner port has a
       re-issue offer or an unpaired request at its head)
   * - later quad
     - no hold on the partner port. It takes no credit.
   * - unpaired re-issue
     - the bank's ``bank_busy`` low, no hold on its port, one credit on its
       port, and no double won by the partner port
   * - paired re-issue
     - the bank's ``bank_busy`` low and no hold on either port of the pair. It
       takes no credit.

Each bank picks one of the valid heads that name it, round robin, and the pick
issues when every condition of its row holds. The pick reads the head
registers and the pointer alone, so the word on ``req_data`` comes from
registers through the round robin and a four-way select, and the credits, the
slots, the holds and the bank's ``req_ready`` gate only ``req_valid``. The
earlier pick among the eligible heads put the credit test ahead of that select,
and ``req_data`` missed its budget by 299.1 ps after repair at placement (run
top-synth-3). The pointer moves past every pick while the bank is open, including a pick that
is not granted, because a pointer that stays on a blocked port can livelock the
bank. A head that cannot issue therefore costs its bank that cycle, and only
when two or more ports wait on one bank.

Each port picks one of the re-issue offers for it, round robin over the banks,
from the offer registers alone, and the pick is granted when its row holds. Its
pointer moves past every pick. A later quad asks for the double when it is at
its head with no re-issue offer on its port, no hold on either port of its
pair, and its bank neither busy with a fill beat nor showing a re-issue offer.
``req_ready`` is left out, so that the bank's late output stays off the double
check. The offer must not be left out: the bank's offer can be for the partner
port, whose re-issue would then wait on the claim while the claim waits on the
bank. When both ports of a pair request a double, a turn bit of the pair
decides and then toggles. A paired offer needs no credit, so the double claims,
and the blocks that follow from them, read no credit flag. An offer's credit is
selected by its registered port and joins the grant in its last gate, because
the flags come from the counters' take select late in the cycle (run
top-congestion-7 placement).

The crossbar registers each bank's ``reissue_valid`` and ``reissue_info``, and
every rule above that names a re-issue offer reads that register. An offer
therefore takes part in the issue from the cycle after the bank raises it, and
the register drops it in the cycle after its grant, in which the bank may
already show its next offer. Because a bank holds its offer until the grant,
the registered offer is still live when it is granted. The crossbar also keeps
each offer's port decoded in registers of its own, so that the port tests start
beside the crossbar and not at the copy of the info, which is placed near its
bank (run top-synth-3). Two more copies hold the paired offers by port and
whether a port has any offer, so that the double claims start at registers (run
top-congestion-7 placement). The bank's outputs
arrive late in the cycle, and through the grant to the credit counters they
made the top's worst path (run top-route-1), so the copy keeps them off the
grant. Of the bank's outputs only ``req_ready`` still enters the grant in the
same cycle, and it gates each bank's grant after the round robin, as
``bank_busy`` does.

The first quad takes the lowest free join slot. The slot is written into the
partner's buffer entry, which is the oldest pair entry on the other port that
has no slot yet, and the partner carries it to its bank. Pairs enter both
buffers in one cycle and keep their order, so that entry is always the
partner.

The front keeps a six-cycle record of each port's issues (bank, unpaired,
port reserved) and of each pair's events (first, both, later, with side and
slot). Five cycles after an issue, it uses the record, and not ``quad_info``,
to select each port's bank result into the join's arrival register, and six
cycles after the issue to select the slot to update. A later quad issues
only on the port that wins its double claim, and a port with an offer sends no
head, so the event's slot is selected by the wins and the offers ahead of the
grant. The record's first stage also keeps the slot one-hot, so that the slot
view reads it without a compare (run top-congestion-7 placement).

Credits
~~~~~~~

Each port has a counter of the credits free for issue, from 0 to
``RSP_CREDITS`` (16), which is 16 after reset. ``rspN_credit`` is registered
before it is counted. The conditions in the issue rules test the credits free
at the start of the cycle.

An issue's take is registered as two bits, whether the port took at least one
credit and whether it took two (an unpaired issue and a first quad of its pair
together), and subtracted from the counter one cycle later. The credits free are
the counter less that registered take. The counter also registers whether it holds at least 1, 2, 3,
4 and 5 credits, and the registered take selects the three flags that the rules
test (one, two and three credits free). The rules therefore see the same count
as if the take were subtracted at once, but the grant neither starts nor ends
in an adder. In run top-route-1 the adder after the grant made the worst path
of the top, at -771 ps after repair at placement. Each threshold implies the
ones below it, so the select is a single and-or gate. A two-level select with
its buffer put about 200 ps ahead of the grant, which missed setup into the
banks' ``req_reissue`` by 103.4 ps (run top-congestion-7 placement).

.. list-table::
   :header-rows: 1

   * - Event
     - Change
   * - ``rspN_credit`` high in cycle *x*
     - +1 at the end of *x* + 1
   * - an unpaired request or unpaired re-issue issues
     - -1 on its port
   * - a first quad issues (or both quads of a pair in one cycle)
     - -1 on each port of the pair
   * - an unpaired request or re-issue lands from its bank as a miss
     - +1 on its port at the end of the landing cycle, six cycles after the
       issue
   * - an unpaired replay is taken
     - -1 on its port

An unpaired replay is taken only with at least three credits, so that it never
competes with the issue in the same cycle, which can take up to two.

Join slots
~~~~~~~~~~

A quad lands in the join in the cycle after its bank shows it, six cycles
after its issue. The join registers the result of each port's bank, selected by
the issue record, and every decision on a landing quad starts from that
register. With the bank outputs read straight into the slot logic, the banks'
``quad_valid`` missed setup into the response data gates by 167.8 ps and into
the slot registers by 125.4 ps at SS on the routed top (run
top-congestion-9).

Each port pair has 8 join slots. A slot has a busy bit, and for each side
(port 2k and port 2k+1) an in-flight bit and a held bit, and at most one side
is held. A held side has its 128 texel bits in the slot.

.. list-table::
   :header-rows: 1

   * - Event
     - Slot change
   * - first quad issues
     - busy, that side in flight
   * - both quads issue in one cycle
     - busy, both sides in flight
   * - later quad or paired re-issue issues
     - that side in flight
   * - a quad lands from its bank
     - its side leaves flight. A hit whose partner is held, or two hits that
       issued together, leave together and free the slot. Any other hit is
       held. A miss is neither in flight nor held until its replay.
   * - a paired replay is taken
     - if the partner is held, the pair leaves and the slot is freed.
       Otherwise the replayed quad is held.

The busy and in-flight bits take an issue one cycle late, from the first stage
of the six-cycle record, because the crossbar's grant arrives late in the
cycle. The lowest free slot and the replay's in-flight test add that stage's
issue to the bits, so they see every issue up to the previous cycle, as before.
No slot that the stage names can land, leave or be freed in that cycle, so the
late write never meets a clear of the same bit. With the write in the issue
cycle, the path from the credits through the grant into the busy bits missed
setup by 318.4 ps after repair at placement (run top-synth-3).

Replay take, priority and aging
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A quad from a bank lands on a port that its issue reserved, so a hit or a
joined pair leaves in its landing cycle and never waits. A replay uses only a
port on which no issued quad lands, so only replays wait. The front takes the
replayed quad at the head of the miss path's output under these rules.

.. list-table::
   :header-rows: 1

   * - Replay
     - Taken when
   * - unpaired
     - its port has at least three credits and no issued quad lands on it
   * - paired, partner held
     - no issued quad lands on either port of the pair. The pair leaves.
   * - paired, partner neither held nor in flight
     - no quad of a pair of that port pair lands in this cycle, because the
       slots share one write port. The quad is held.
   * - paired, partner in flight
     - not taken until the partner has landed

Each port pair counts the consecutive cycles in which its replay waits. Once
the replay has waited 16 cycles, a registered hold covers its port (unpaired)
or both ports of the pair (paired) from the next cycle up to the cycle in which
the replay is taken. A port under hold issues no new request and no re-issue,
takes part in no double, and blocks first quads on its partner port. The
response data registers are clock-gated per port and load only with the next
valid response.

Miss path
---------

Miss table
~~~~~~~~~~

The miss table has 24 entries, and an entry's number is the miss tag of its
line read and the staging line that holds its fill (staging lines 24 to 63 are
not used). An entry's key is {texture ID, mip level, line address [31:0]}, 48
bits. The table takes one bank miss per cycle in this pipeline, with *X* the
transfer cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - *X*
     - a bank's miss offer transfers on ``bank_miss_*``
   * - *X* + 1 (M1)
     - the key is compared with the key of every entry
   * - *X* + 2 (M2)
     - the request merges into a live entry with a matching key that is not
       closed, or allocates a free entry. Its entry's tail pointer moves at the
       end of the cycle.
   * - *X* + 3
     - the record is written to the list macro

The entry that M2 allocates is compared against the key in M1 with its new key
in place of its old one, so that back-to-back misses to one line merge. Which
free entry an allocation takes is not specified. At most one live entry that is
not closed holds a given key, so a merge hits one entry, and M2 keeps its target
as one bit per entry. The encoded target's priority chain missed setup into the
tail pointers by 139.1 ps at global route (run top-timing-2).

``bank_miss_ready`` is a register and is high for one bank at a time, chosen
round robin among the banks whose ``miss_valid`` is high. It is offered only
when the free entries and the free records both cover every request already
taken and not yet decided (in M1, in M2 and in transfer now) plus one more. A
merge is counted as if it allocated, and a release counts only once it has
happened, so the check is conservative and a transfer never finds the table
full. M1 takes the request of the bank that ``bank_miss_ready`` names, selected
by that register alone, so a bank's ``miss_valid`` and the reset reach only the
enables of the M1 registers. With the select behind the transfer decode, the
reset and a bank's ``miss_valid`` missed setup by 182.0 and 103.7 ps into M1 at
global route (run top-timing-1).

List records
~~~~~~~~~~~~

The list macro holds 128 records of 64 bits. Every entry, free or live, owns
one empty tail record, and at reset entry *e* owns record *e*, so 104 records
are left for waiting requests. An allocation or a merge writes the request into
its entry's tail record and takes a free record as the new tail, so each
request uses one write and one record. A record is freed when it is replayed.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:39]
     - zero
   * - [38:32]
     - next record
   * - [31:29]
     - zero
   * - [28:26]
     - join slot
   * - [25:24]
     - response port
   * - [23:16]
     - pair ID
   * - [15:0]
     - texel offsets

Fill and replay
~~~~~~~~~~~~~~~

The fill register's line and tag load in every cycle, and only a line fill
marks them fresh, so that the link's data meets its registers through no logic
after the 516 ps of input delay. Every reader of the tag waits for the fresh
mark. With ``fill_valid`` as the tag's load enable, the port missed setup into
the tag by 122.0 ps at SS on the routed top (run top-congestion-9). The line has no
clock gate, because a gate enabled by ``fill_valid`` stood ahead of its
registers and missed setup by 135.4 ps at global route (run top-timing-2). A fresh line is accepted only when its entry is live,
its line read has transferred on the miss link and the entry is not yet
filled. Otherwise it is ignored. A read that is loaded into the miss link's
output register or spare entry has not transferred yet. The sender registers
each read's transfer and its tag, and the table clears the entry's link mark
one cycle later, which is in time because a fill reaches the table two cycles
after the transfer at the earliest. A fill on the link in cycle *f* goes through these steps.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - *f*
     - line fill on ``fill_*``
   * - *f* + 1
     - fill register. The line is written to its staging line at the end of
       the cycle. When no walk is in progress and no other entry waits, the
       walk reads the entry's head record from the list (W0).
   * - *f* + 2
     - the record is out of the list, and the walk reads the entry's staging
       line and replays the record (W1). The entry's install can be picked.
   * - *f* + 3
     - texels selected from the staging line into the replay output (W2)
   * - *f* + 4
     - ``replay_valid`` with the first replayed quad

The walk replays one record per cycle in three stages. It reads the list in W0.
In W1 it reads both staging halves for the record's entry and replays the
record when the record is not the tail, the staging read is good and the
three-entry replay output has room, counting the quad in W2. Otherwise it reads
the record again. In W2 it selects the four texels from the staging outputs
with the offsets registered at the end of W1. The list read port in W0 goes, in
this order, to:

1. the next record of the walk in progress
2. a record that was read but not replayed, or the head again after the
   replay output was full
3. the head of another filled entry with waiting records, chosen round robin
   from the entry above the last one that the pick started
4. a fill in its fill-register cycle

A walk is never cut short, so it ends only when it reads its entry's tail. A
fill that arrives during a walk, or while another entry waits, waits for the
round-robin pick, which is registered and holds the first waiting entry above
the last entry that it started. A filled entry is therefore walked after at most one
walk of each of the other 23 entries. A walk replays at most the 104 records
that the list holds for requests, plus the requests that merge into its entry
during the walk. Its entry's install can be picked in every cycle of the
walk, so an entry whose walk lasts until its bank is open closes within 11
cycles, which limits those merges to 11, and a walk that ends sooner takes
fewer (Install scheduling). Each walk
costs its records, one cycle for the tail and at most three cycles in which
the walk reads a record again because the install picked in the previous
walk's tail cycle, or the previous entry's own install, reads a staging half.
While the front takes a replay in every cycle, the last record of an entry is
therefore replayed at most 24 × (115 + 4) = 2,856 cycles after the fill
register, and it leaves at most 8 cycles after that. The
interface rounds this to 2,900 cycles from the fill.

The staging read trails the list read by one cycle, so that the texel select
starts from registered offsets. With the select driven straight from the list
macro's output, the replay output register missed setup by 116 ps in run
top-route-1. Every record's texels come from staging, including the first
record of a fill, whose staging read in *f* + 2 follows the line's write at the
end of *f* + 1. The walk never reads a staging line in the cycle in which it is
written, because an entry's records replay only after its fill is accepted.

A bank beat has priority on its half, and a walk shares the beat's read when
the line is the same. When a beat reads another line in either half, the walk
reads the record again. No install is picked for another entry while the walk
reads a staging line, so that a walk that stays on one entry meets half A only
when it moves on to the next entry. A record appended in the cycle in which
the walk reads it is forwarded from the list write, because the list macro
reads the old word on a same-address write. The walk keeps the last append's
word and address and compares that address with its own in W1, and it knows
whether a read is the entry's tail from the table's empty flag when it reads a
head, so that only the next record of a walk in progress is compared with the
tail in W0 (run top-timing-2).

Install scheduling
~~~~~~~~~~~~~~~~~~

An entry needs an install when its fill is accepted, unless its class mask is
0000 or it is closed. One install is picked per cycle, chosen round robin among
the entries that need one and whose bank is open. None is picked while an
invalidate blocks installs, and none for another entry while the replay walk
reads a staging line in W1. The walk reads no staging line in the cycle in
which it reads its tail, so every walk leaves a cycle in which an install for
another entry can be picked, round robin among those whose bank is open. An
entry's own install can be picked in every cycle of its walk. An entry whose
walk ends before its bank is open waits for a tail cycle of another walk in
which its bank is open, or for a walk of its own, so a steady stream of misses
to its bank can keep it live, holding its table entry and staging line, for as
long as the stream lasts. A bank is not open in the cycle after an install to
it is picked, nor two cycles after an install to either bank of its column is
picked, whose beat 1 would meet the new beat 0 on the column bus. A bank
therefore takes a new pick three cycles after its last one. The invalidate's
block gates the arbiter's result and not its requests, because it comes late
from the configuration state. The pick is
registered, and the entry's header is read from the table with the registered
one-hot pick in the next cycle, because the arbiter and the 24-to-1 header
select in one cycle missed setup by 680.4 ps (run top-signoff-2), and the
select behind a decoded entry number missed by 142.1 ps (run top-timing-2). The
table clears the pending install and marks the entry installing one cycle after
the pick, by the registered one-hot pick, because the keys through the bank
select and the arbiter into the entry's status missed setup by 170 ps on the
routed top (run top-congestion-5). The picked entry is not picked again in that
cycle, because its bank is not open.
With *s* the pick cycle, an install runs as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - *s*
     - pick
   * - *s* + 1
     - header read from the table, staging half A (bytes 0 to 31) read. The
       entry's pending install is cleared at the end of the cycle.
   * - *s* + 2
     - beat 0 on the bank's fill port
   * - *s* + 3
     - staging half B (bytes 32 to 63) read
   * - *s* + 4
     - beat 1 on the bank's fill port
   * - *s* + 5
     - beat 1 in the bank's B0. The bank marks its queue at the end of the
       cycle.
   * - *s* + 6
     - the last cycle in which the bank's queue can transfer a miss for the
       line
   * - *s* + 8
     - the last merge decision for that transfer. The entry is closed to
       merges at the end of the cycle.

``column_fill_data`` comes from the staging macro outputs through a two-way
select for each column, with no top register between. ``bank_busy`` is the
``bank_fill_valid`` register. A request that reaches the table after its entry
has closed allocates a new entry, which costs a second line read and never
loses the request. Only these requests reach the table so:

* a request for a line that left its bank again before the request's lookup,
  because a later fill took its way or an invalidate cleared the bank
* a request for a line whose class mask was 0000 when its read was loaded,
  since that fill closes its entry and is not installed
* a request for a line whose entry an invalidate closed

Release
~~~~~~~

An entry and its staging line are released together in the first cycle in which
all of these hold, at most one entry per cycle (the lowest-numbered):

* the entry is live and filled
* it is closed to merges
* no install is pending or running for it
* its head equals its tail, so every record has been replayed

A fill whose class mask is 0000 closes its entry when it is accepted, and an
invalidate closes every live entry at once.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is taken into the configuration register only when no
other packet is being handled. Otherwise it is dropped. The configuration
register loads the packet fields from the link in every cycle in which it could
take a packet, whatever the link carries, and holds them from the cycle after a
packet is taken, so that its enable comes from registers alone. The flag that a
packet was taken is the AND of two registers, one set from ``fill_valid`` and
the kind alone, so that it can stand near the fill pins, and one set when the
receiver could take a packet. A single register behind the whole decode missed
setup by 162.3 ps after repair at placement (run top-synth-3). Operations 2 and 3 are
answered and have no effect. The miss link sends the resynchronization message
first after reset, then a configuration answer ahead of any line read, and line
reads round robin over the entries waiting to send. The read's pick is
registered one cycle ahead of its load, with the arbiter's one-hot grant, and
the held pick is left out of the next arbitration until it is loaded. The
grant register is cleared in reset and holds zeros while no pick is held, so
it masks the requests alone, without ``read_available``. The
read's key is selected by the registered grant in the load cycle, and the
table clears the entry's read wait by the same grant. With the round robin and
the 24-to-1 key select in one cycle, the pick missed setup into the miss-link
registers by 199.6 ps at global route (run top-timing-2). The install pick's
bank is selected by the install arbiter's one-hot grant (run top-timing-1).

The miss link has an output register, which drives ``miss_valid`` and
``miss_data``, and a spare entry behind it. A message is loaded whenever the
spare entry is empty, into the output register if that is empty or being taken
in the same cycle, and into the spare entry otherwise. The output register
takes the spare entry's message first. ``miss_ready`` therefore reaches only
these two registers, and the table and the arbiters never wait on it, because
with 516 ps of input delay the port left no time for the load decision
(run top-signoff-2). Messages leave in the order in which they were loaded.

A partition packet changes the class masks at the end of the cycle in which its
answer is loaded. Each line read keeps its class's mask as it was when the read
was loaded, so reads loaded earlier leave ahead of the answer with the old
masks. The entry's mask register follows its class's mask in every cycle in
which its read waits and holds once the read is loaded, so that its enable
comes from the entry's own state and not from the read arbiter.

An invalidate on the link in cycle *f* runs this sequence.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - *f* + 1
     - every live entry is closed and loses any pending install. New install
       picks are blocked.
   * - *f* + 2 on
     - wait for the first cycle *d* in which no picked install still has its
       beat 1 to send (no pick in the last four cycles)
   * - *d* + 1
     - ``cfg_invalidate`` high for one cycle, at least two cycles after the
       last beat 1. The banks clear their valid bits at the end of *d* + 2.
   * - *d* + 2
     - the answer is loaded as soon as the miss-link spare entry is free, and
       install picks are unblocked

Entries allocated from *f* + 1 on are not closed, and they install after the
pulse.

Resynchronization
~~~~~~~~~~~~~~~~~

The miss path runs on ``core_rst_n``, one cycle ahead of the banks and the
front. In the first cycle out of reset it loads the resynchronization message,
and it drops every fill-link message until a resynchronization answer arrives.
A fill in the cycle after the answer is taken. Line reads are held in the
table until the answer has arrived, because the fabric answers a
resynchronization message only after the fills for reads sent before it, and a
fill for a later read that came ahead of the answer would be dropped and its
entry never filled. The message model found this case. ``bank_miss_ready``
and ``replay_valid`` are gated by ``core_rst_n``, so they fall in the first
cycle of the miss path's reset. The offer register behind ``miss_valid`` is
cleared by the ``rst_n`` port itself, so that the port falls in the same cycle
and still comes straight from a flip-flop.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Wrapper
     - Size (um)
     - Count
   * - tag, one per way
     - fakeram7_64x28 (1RW)
     - ``tl1_sram_tag``
     - 14.63 x 6.00
     - 4 per bank
   * - data, one column each
     - fakeram_256x128 (1RW)
     - ``tl1_sram_data``
     - 16.72 x 84.00
     - 4 per bank
   * - staging, 64 lines of 512 bits
     - fakeregfile_64x64 (1R1W)
     - ``tl1_sram_stage``
     - 8.36 x 28.00
     - 8 at the top
   * - merged-request list
     - fakeregfile_128x64 (1R1W)
     - ``tl1_sram_list``
     - 8.36 x 33.60
     - 1 at the top

That is 32 macros in the banks and 9 at the top, 41 in all. All signal pins of
these macros are on their left edge on M4. Each macro reads on the clock edge
and gives its data 218 ps later, and needs its inputs 50 ps before the edge.
The macros have one timing view for every corner, so every figure that rests on
them is an estimate, and timing derates them by 10% where cells get 5%. A 1R1W
macro reads the old word when the same address is written in the same cycle.
The project's own simulation models (``models/``) have the pins of the macros'
LEF views. Outside these wrappers the RTL instantiates no memory and no clock
gate.

Clock and reset
---------------

There is one clock, ``clk``, at 0.937 ns (1.067 GHz) in function and 10 ns in
scan shift, from the same root pin at the middle of the south edge. A scripted
H-tree runs north on M7 in the vertical channel to the centre, on M6 in the
horizontal channel to the two bank columns, and on M7 over the banks to one tap
per bank, the bank's clock pin at the bank's centre. The top's own
flip-flops and macros hang on the trunk at the centre and are balanced to the
banks' registers.

.. list-table:: Clock targets
   :header-rows: 1

   * - Item
     - Target
   * - setup and hold uncertainty
     - 28 ps and 8 ps
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the macros
   * - spread of the four tap arrivals
     - at most 10 ps
   * - insertion delay, root pin to any flip-flop or macro clock pin
     - at most 595 ps
   * - skew over the whole design
     - at most 100 ps
   * - registers on the two sides of a bank boundary
     - within 30 ps of each other at every corner

The tree stage draws every wire of the H-tree itself, as fixed wires that the
router keeps, so every tap sees the same cells, the same 177.2 um of wire and
the same vias from the branch's start. Signal wires keep one free track from
each run. A root buffer stands at the clock pin and a repeater halfway up the
trunk. At the centre one BUFx24 drives both halves of the M6 branch, and in
each column one BUFx24 for each bank drives its 87.5 um of M7. The top's own
registers hang on ``clk_top_root`` (BUFx24) beside the centre buffer, one root
buffer (BUFx16f) for each arm of the cross, and their branches are delayed to
the latest one. Where the own registers then arrive later than the banks'
registers, delay buffers ahead of the branch's driver delay the four taps
alike. The tree script and its checks are described in the clock tree
integration notes.

Every clock gate drives its registers directly, in groups of at most 12 with
an ICGx4 each, each group spanning at most 40 um (half the perimeter of its
registers' box; 11 fill-header registers over 73 um read 74.5 ps of clock
slew at TT in top-congestion-8), so that it stands one gate delay ahead of its registers instead
of the depth of a tree. Until run top-congestion-8 only gates whose enable had
200 ps or less of setup slack on an ideal clock were split; the other 48 kept
an ICGx1 and a tree of two buffer levels, were the latest branches (475 to
565 ps against at most 450 ps for the rest) and set the insertion delay. A gate whose enable still misses setup after the branches are balanced
is clocked later by delay buffers ahead of it, as far as setup from its
registers and hold at their inputs allow. Behind a tree of their own, the
gates stood 90 to 170 ps ahead of their registers, and enables from
``miss_ready``, ``fill_valid`` and the crossbar missed against that early edge
(run top-timing-1).

The insertion budget follows from the bank. The routed bank, timed with its
extracted parasitics, clocks its registers 200.5 to 280.8 ps behind its clock
pin at SS (bank-route-10, whose tree is built of LVT buffers; 268.1 to
347.5 ps with RVT buffers in bank-route-9, ``make targets``), and its view
gives a clock tree path of 167.3 to 250.4 ps. A bank register therefore stands
up to 280.8 ps behind its tap, and the taps may arrive at most 314 ps after
the root pin. The top's own registers must stand in the same window as the
banks' registers, 80 ps wide at SS, to keep the skew over the design under
100 ps, which leaves 20 ps for the own registers' spread beyond the bank's and
for the difference between the estimate and the extracted wires. Until commit
d47c142 the bank's views and the targets script timed the bank without wire
parasitics (147.5 to 221.0 ps in bank-route-5's view, 174.1 to 241.7 ps in
bank-signoff-2), and the top was balanced to those figures.

``rst_n`` is synchronous and active low. The top registers it once, in a copy
for each bank and each unit of the miss path, and the banks register it again.
The minimum reset length of 1,024 cycles comes from the fabric's round trip
(see Reset in the interface document). The reset pipeline itself needs only three cycles.
Every clock gate is held open while its reset is low, so that the registers
behind it see the reset.

Scan
----

Scan is muxed-D with the kit's SDFH flip-flops, which have no asynchronous
reset, so every reset in the design is synchronous. The flow swaps each
flip-flop for its scan twin after the floorplan and stitches the chains by
location after global placement. After its clock tree the bank restitches each
chain within its own flip-flops so that neighbours share a leaf of the tree,
because a hop between two leaves sees their skew at hold and needed most of the
bank's hold buffers on scan inputs (bank-route-8). Each bank has six chains of its own (4,150
scan flip-flops) of at most 800 flip-flops, brought out through the top as
their own ports. The top has nine chains of at most 890, for its 7,945
flip-flops (synthesis at commit 074cbe0, run top-replay-1), which include the
joins' 548 arrival registers and the miss table's 24 link marks. At 100 MHz a
chain of 890 shifts in 8.9 us against 8.0 us for 800, and a tenth chain would
need another scan port pair at the south edge. Clock gates use the kit's ICG cell with its test enable tied
to ``scan_en``. The scan ports stand in the RTL with their outputs tied low.

The top's tree stage restitches its own nine chains in the same way once the
branches are balanced, and each chain keeps its flip-flops, its length and its
ports. Placement repair leaves some scan inputs behind buffers on the output
of the flip-flop before them, so each such input is first joined straight to
that output. The banks' chains cross the top from port to port and are left
as they are. On the build of top-scan-1 the restitch cut the hops between
leaves from 5,442 to 1,062 of 7,206, and the hold buffers on scan inputs
between leaves from 1,525 to 309.

In the same stage every net that carries more than 24 scan enables (flip-flop
``SE`` pins and the clock gates' test enables) is split into groups of at most
24 that lie together, each behind a BUFx6f of its own. Slew, capacitance and
fanout are then repaired with ``scan_en`` free and a fifth of each limit kept
for the routed wires. Without this step the copies and split parts of the clock
gates joined their gate's enable net across the arms, and their test enables
read up to 0.419 ns of slew at TT on the routed top (top-signoff-3).

Power
-----

Each bank has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its
supply pins. The top adds its own rails and straps in the cross, M7 straps over
the banks and the register files, and an M8 and M9 mesh over the whole die,
fed from a bump array on M9. Static IR drop is 3% per rail in all, shared as
2.0% (12.6 mV at 0.63 V) at the top and 1.0% in a bank, at the SS corner with
these macro powers (estimates): 3.2 mW per 256x128, 1.4 mW per 64x64, 1.6 mW
per 128x64 and 0.5 mW per 64x28.

Load at sign-off
~~~~~~~~~~~~~~~~

Sign-off's IR check loads each instance with its power from the workload at
SS and adds the estimate above to each register file. The kit's register-file
Liberty already charges 1.345 pJ for each edge on each of ``rclk`` and
``wclk``, which is 5.74 mW at 1.067 GHz, and 0.13 mW of leakage, so every
register file draws about 5.2 times its estimate. Each bank counts with the
power of its own sign-off run.

.. list-table::
   :header-rows: 1

   * - Load
     - Liberty and workload
     - Added estimate
     - Sign-off takes
   * - each of 8 staging register files (64x64)
     - 5.88 to 5.93 mW
     - 1.4 mW
     - 7.28 to 7.33 mW
   * - list register file (128x64)
     - 5.88 mW
     - 1.6 mW
     - 7.48 mW
   * - the nine register files
     - 53.1 mW
     - 12.8 mW
     - 65.9 mW
   * - the rest of the top
     - 14.9 mW
     -
     - 14.9 mW
   * - each of 4 banks
     - 46.0 mW (its own run)
     -
     - 184.0 mW
   * - whole die
     -
     -
     - 264.8 mW, 420 mA a rail

The register files stand in one column 8.36 um wide against the east wall of
the vertical channel, so 104 mA of each rail enters a strip that holds 3% of
the die. The grid is sized for the load that sign-off takes. Were the register
files' Liberty power taken out, their load would fall to 12.8 mW and every
figure below would improve.

Bumps
~~~~~

Each rail's bumps stand on a 50 um square lattice, and the other rail's
lattice is offset by 25 um in x and in y. A bump is a 16 um pad, and its pin
is every M9 strap of its rail under the pad. The array's pitch is fixed, and
its phase is chosen from the load. In y both lattices are centred on the die,
so each rail has 36 bumps and a row within 45 um of each edge. In x the
register files' column lies halfway between a VDD and a VSS bump column, each
12.5 um from its centre line. The grid stage finds the column by its instances,
so the array follows a new channel width.

Each bump feeds 11.7 mA on average. From a pad the current spreads in M9
(vertical) and M8 (horizontal), whose sheet resistance at sign-off is
0.401 ohm. Over a 50 um cell fed at its centre from a 16 um pad the drop is
about (I / 2 pi) x (R / f) x ln(50 / 8), where f is the share of each layer
that one rail covers. The kit allows at most f = 1/3: straps of 2.0 um (M8's
maximum width) spaced 1.0 um (the spacing of wide M8 and M9), the two rails
alternating every 3.0 um. That gives about 4 mV, a third of the 12.6 mV, and
leaves the rest to the stacks below M8 and to the register files' column. The
drop grows as 1/f, and the earlier mesh of 1.6 um straps every 50 um
(f = 0.032) gave ten times as much.

Grid
~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Straps
   * - M1, M2
     - rows of the cross
     - rails on every row
   * - M5
     - cross
     - 0.12 um pairs every 5.4 um, and one more pair 1.4 um west of the
       register files' pin edge
   * - M6
     - cross
     - 0.288 um pairs every 10.8 um
   * - M7
     - cross
     - 0.544 um pairs every 10.8 um, 2.7 um either side of the vertical
       channel's centre line
   * - M7
     - over each bank, in the bank's own frame
     - 0.544 um pairs every 10.8 um, one pair 0.9 um either side of the bank's
       centre line, cut with their vias 1.5 um round each of the bank's two
       pin rows
   * - M5, M6, M7
     - over each register file
     - M5 0.216 um pairs every 2.7 um, one pair on the file's centre line; M6
       0.288 um pairs every 5.4 um; two M7 straps of 0.544 um a rail
   * - M8, M9
     - whole die, to its edges
     - 2.0 um straps 1.0 um apart, the rails alternating (6.0 um a rail)

Vias above M5 get explicit cut pitches, because pdngen's default arrays break
the deck's via spacing: 0.078 um from M6 to M7 and 0.114 um from M7 to M9.
Sign-off's solver draws a macro's current from the middle of each of its
supply pins. The M7 pair on each bank's centre line and the M5 pair on each
register file's centre line meet that current where it enters, and the grid
stage stops if either is missing. The 1.8 um between a bank's centre M7 straps
is the clock's lane to the bank's clock pin. The bank's signal pins are short
M6 shapes inside its M6 obstruction, which the router reaches only from M7
above, so the M7 straps stop short of the pin rows: a full-height strap stood
over a fifth of each bank's pins, and in top-congestion-7 636 of the 755 route
markers over the banks stood within 0.6 um of one.

The grid costs routing tracks only over the register-file column, where M6
carries every wire that crosses the column east to west. There the supply
covers 21.7% of M5's track length (10.3% before run top-ir-1), 12.4% of M6's
(6.3%) and 26.2% of M7's (14.7%). In the vertical channel beside the column
and over the banks the share is within 1.2 points of the earlier grid.

Result
~~~~~~

Run top-ir-1 built this grid on the routed top of top-route-5, with the
banks' power from their own run. Sign-off's IR check read 1.29% on VDD
(8.14 mV, at the fill inputs on the channel's south edge) and 1.31% on VSS
(8.23 mV, at a staging register file). The earlier grid had read 11.4% and
20.2% (run top-signoff-2). The grid stage takes 88 to 102 s on one thread, against
51 s for the earlier grid.

Floorplan
---------

The die is a rectangle with the four banks in a 2x2 grid, all in orientation
R0, and a central cross of two channels, each 39.096 um wide against the
specification's 12 um (see Channel width). ``u_bank0`` is
placed south-west, ``u_bank1`` south-east, ``u_bank2`` north-west and
``u_bank3`` north-east. The banks route M1 to M6, and the top routes M1 to M7.

A bank holds 5,969 um2 of macros and 3,130 um2 of cells and taps after
placement and setup repair (run bank-place-2). Allowing about 15% for the
clock tree, hold buffers and routing repair, 52% utilization (cells, taps and
macros over the core, measured on the routed bank) needs a core of about
18,600 um2, so the outline is 137.16 um square (508 rows, one row kept free at
the south and north edges) and the die is 2 x 137.16 + 39.096 = 313.416 um
wide. The east and north banks start at 176.256 um, a whole number of sites
and of M4 to M7 pitches (102 times 1.728 um). The die is 313.416 x 313.470 um,
98,247 um2, against the 82,100 um2 of the limits, which channels of 11.448 um
would meet (81,710 um2).

Because every bank is R0, no bank edge faces the cross in all four places.
The bank's signal pins are therefore placed inside the bank, on M6, along a
routing corridor 36 um tall across its full width, from 8.64 um to 44.64 um
above the bank's south edge. In the corridor the bank routes no signals on M6
(its M6 straps continue), so the top can route across the banks there. The pins
stand in rows along the corridor's two edges, up to three rows at each edge, so
that the corridor's middle stays free for the top's wires. Each row at an edge
is shifted by three M7 tracks (0.192 um) against the row outside it, so that no
two pins share an M7 track, and a stretch takes another row when its columns
stand too close for the shift. With the rows stacked at one x, the top's router
reached two or three pins from one column of M7 tracks, and 91 of the 137
markers of top-congestion-9's route were M7 shorts there. Request pins are at the
corridor's west end, quad pins at its east end, and miss, fill and
configuration pins between. The bank's clock pin is on M6 at the bank's
centre, where the top reaches it from M7.

The four data macros (16.72 x 84 um) stand in one row along the bank's north
edge, from 51.84 um up, clear of the corridor. D0 and D1 face each other
across an 11 um channel, as do D2 and D3, and a 6 um gap separates the pairs.
The four tag macros are stacked at the west edge from the foot of the data
row, with their pins facing east. The logic fills the band below the macros,
around the corridor, and the channels and ends beside them. An earlier
floorplan placed the data row across a corridor at mid-height, and its global
route did not converge, because above the macros in the corridor's height the
bank had no horizontal layer left (run bank-route-1).

The top's logic and its nine macros stand in the cross. Request inputs and the
crossbar sit in the west arm, the join and the response registers in the east
arm, and the fill register, the staging macros, the replay and the miss link in
the south and north arms. The miss table is placed where its path into the miss
sender pulls it, which is the south arm above the L2 pins (1,359 of its
2,072 um2 of cells). There its own nets take about half of the arm's vertical
tracks, and with the staging read data, the fill receiver's nets and
``u_bank0``'s quads the arm overflows. Held out of the arm, the table leaves the
arm clear, but its path into the sender then misses setup by about 100 ps more,
because the wire is longer and the centre's clock branch is later than the
sender's (run top-congestion-3). The fill link's registers stand within 90 um of the L2 pins: the placement
stage pulls each register that a fill port loads through buffers alone, and
that the placer left further away, along the line from its pin to 90 um from
it, because the link arrives 516 ps into the cycle and the line register's
upper half beside staging macros 4 to 7 missed setup by 121.6 ps
(top-congestion-8); beside the pins, the registers crowded the channel's
mouth and global route overflowed by 7,201 (top-congestion-9). The staging macros
stand in R0 against the vertical channel's east wall, 0 to 3 in the south arm
and 4 to 7 in the north arm, with their pins facing west. The list macro stands
in MY against the west wall of the north arm, above ``u_bank2``'s corridor,
with its pins facing east. No macro stands in the horizontal channel, because
a macro there closes M1 to M4 over its height, and the list macro at the
centre left only M6 across 33.6 um of the channel (run top-congestion-1).

Request pins are on the west edge and response pins on the east edge, on M4
and M6 in the mouth of the horizontal channel. None stands at a corridor's
mouth, because the banks are flush with the die edge and a top pin there would
lie on the bank's own M4. Miss, fill,
reset, scan and clock pins are on the south edge at the mouth of the vertical
channel, on M5 and M7 and then on M3, nearest to the clock pin first, and on M7
beyond the mouth only when the mouth is full. A pin under a south bank must
reach the vertical channel through that bank's corridor. A pin stands on a
track that keeps 0.1 um from every supply shape of its layer within its reach,
vias' landing pads included: the M3 and M4 pads of the rails' via stacks at the
first M5 pair (x = 0.54 um) met 103 of the west edge's pins in run
top-congestion-7, and the west edge now holds 204 pins on M4 and 92 on M6.

Capacity of the cross
~~~~~~~~~~~~~~~~~~~~~

The plan's cross does not hold the top as synthesized. The top came out at
40,896 cells and 5,190 um2 (run top-synth-1) against the plan's 17,000 cells
and 2,850 um2, and its placement stopped at 163% of the free rows with 12 um
channels (run top-place-2, recorded with top-place-1). With 15% growth for
scan, buffering and the tree, and rows filled to 65%, the cross needs about
11,700 um2. Channels of 21.816 um give a cross of about 12,400 um2, in which
the top places at 66.9% of the free rows (run top-route-1), but the global
route then overflows inside the cross (251,156 after three passes, run
top-route-3). Area therefore sets a floor of about 21 um, and routing sets the
width.

Channel width
~~~~~~~~~~~~~

The channel width is taken from cut lines across the die. For each line, the
placed netlist gives the nets with pins on both sides (D), and the global
route gives the router's tracks in the bank rows or columns that the line
crosses (F) and in the channel per micron of width (g). A line needs a
channel of (1.15 D - F) / g, where the margin of 15% covers the route's
detours (11% at the west wall) and the denser rows of a narrower cross. From
the placed netlist at 39.096 um (run top-congestion-2):

.. list-table::
   :header-rows: 1

   * - Cut
     - D
     - F
     - g (per um)
     - Width needed
   * - vertical channel, west wall
     - 1,819
     - 381
     - 48.3
     - 35.4 um
   * - vertical channel, east wall
     - 1,548
     - 380
     - 45.3
     - 30.9 um
   * - horizontal channel, south wall
     - 2,463
     - 1,615
     - 49.5
     - 24.6 um
   * - east arm
     - 1,139
     - 380
     - 45.1
     - 20.6 um

The west wall needs the most, and 35.64 um is the next width on the grid. At
that width the global route overflowed by 15,924, against 9,603 at 39.096 um,
most of it over the south banks, where the south arm's nets enter them from
the side (run top-channels). The channel therefore stays at 39.096 um. At
12 um the west wall offers 961 tracks against 1,819 nets, and the 834 of them
that join a bank or a port to the rest of the top alone need 959 with the
margin, so the 12 um channel stays missed, by area and by routing.

Track budget
~~~~~~~~~~~~

ASAP7's pitches are 48 nm on M4 and M5 and 64 nm on M6 and M7. The global
router halves M6 and M7 wherever a macro obstructs the layer below, its rule
for layers whose default via is wide against the pitch. The bank obstructs M5
everywhere and M6 outside its corridor, so with the bank's abstract the router
saw far fewer tracks over the banks than the detailed router finds. The global
route stage therefore routes each bank as a copy without its M5 and M6
blockages and holds those blockages as the top's own, which the router does
not halve (run top-congestion-5). Figures are from the placed netlist and
global route at 39.096 um.

.. list-table::
   :header-rows: 1

   * - Cut
     - Layers
     - Free tracks after the reserve
     - Tracks in the global router, with the bank's abstract (top-congestion-1 and -2)
     - Tracks in the global router, with held blockages (top-congestion-5)
   * - one corridor, 36 um of M6
     - M6
     - 426
     - 134 to 203
     - 423
   * - M7 over one bank, 137 um
     - M7
     - 1,693 to 1,703
     - 608 to 809
     - 1,658 to 1,662
   * - horizontal channel, 39.096 um
     - M2, M4, M6
     - 1,775
     - 1,730
     - 1,709
   * - vertical channel, 39.096 um
     - M3, M5, M7
     - 1,836
     - 1,815
     - 1,814

A bank's quad pins stand in the last 20 um of its corridor's east end. Over
``u_bank1`` its 128 quads go north on M7 to the joins, and the router leaves M7
about 4 to 5 tracks per micron for wires there, so the quads alone fill that
strip of the bank (run top-congestion-3).

Over the banks the global router closes M7 wherever the bank blocks M6 unless
M7 is below its top layer, so the top's global route stage gives the router
M8 as its top layer at no capacity (run top-route-3). The detailed router
routes M2 to M7 only. With the routed bank's abstract the router's capacity
also wraps round in some gcells along macro edges (249 tracks where 9 cross),
and the stage counts those gcells as congested (run top-congestion-1).

Budgets
-------

The budgets split the clock period, the clock's insertion delay and the
supply drop between the top and the bank. Each is derived here once. The
hand-off (``make handoff``) checks every port delay of its constraints against
the table of port delays below.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - hit latency
     - 8 cycles, at most 10
     - input buffer, crossbar, B0 to B3, bank output register, the join's
       arrival register, response register. The join's late slot write and the crossbar's pick from
       registers add no cycle (run top-synth-3).
   * - a pair's last fill to its quads
     - 5 cycles for the entry's first record, at most 8
     - fill register and list read, staging read, texel select, replay output
       register, response register. The registered install pick is on
       neither this path nor the hit's, so both figures stand.
   * - a fill to its line in the bank
     - beat 1 on the bank's port 6 cycles after the fill at the earliest
     - fill register, pick, header read, beat 0 and the free cycle between
       the beats. The registered pick adds one cycle, so the line
       hits in the bank one cycle later than before, and requests in
       between are answered from staging.
   * - cells
     - below 22,000 per bank (18,358 after synthesis at 24 entries), about
       42,600 at the top (41,672 after synthesis in LVT with the joins' arrival registers, run top-lvt-1; 42,573 in top-synth-3)
     - the queue depth moves the bank's count most and is already at the top
       of its range, so the estimate is corrected and no logic is added to
       reach it. At the top the first estimate of 17,000 counted the
       flip-flops but not the wide selects, which synthesis by unit shows
       (run top-synth-2).
   * - hold buffers
     - under 10% of cell area at each level
     - boundary registers arrive within 30 ps of each other
   * - SLVT cells
     - at most 32% of cells
     - RVT is the base flavour

Port budgets
~~~~~~~~~~~~

Every bank port is registered on the bank side (see Bank ports), so a path
through a bank port runs from a register at the top to a register in the bank
or back. The top's side holds the crossbar's and the miss path's selects and
the wire across the cross, and the bank's side holds at most a small select
before its register. The top's side therefore gets 60% of the 937 ps period
(562.2 ps) and the bank's side 40% (374.8 ps), from which the bank's own
setup and the 28 ps uncertainty are taken.

The top's ports take the specification's limits: 375 ps outside at the
address-unit and filter ports and 516 ps at the L2 fabric. Reset and the scan
ports are timed as address-unit ports in function mode. In scan shift every
port of both levels gets 40% of the 10 ns period (4,000 ps), the
specification's limit.

Every delay counts from the mean clock arrival at the level's own registers,
so the SDC names the register nearest that mean as its reference pin. Every
minimum delay is 0, so hold at a port is checked against a source that changes
right at the clock.

.. list-table:: Port delays
   :header-rows: 1

   * - Level
     - Mode
     - Direction
     - Ports
     - Delay outside (ps)
   * - bank
     - func
     - in
     - ``*``
     - 562.2
   * - bank
     - func
     - out
     - ``*``
     - 562.2
   * - bank
     - shift
     - in
     - ``*``
     - 4,000
   * - bank
     - shift
     - out
     - ``*``
     - 4,000
   * - top
     - func
     - in
     - ``req*_valid`` ``req*_data[*]`` ``rsp*_credit``
     - 375
   * - top
     - func
     - out
     - ``req*_ready`` ``rsp*_valid`` ``rsp*_data[*]``
     - 375
   * - top
     - func
     - in
     - ``miss_ready`` ``fill_valid`` ``fill_data[*]``
     - 516
   * - top
     - func
     - out
     - ``miss_valid`` ``miss_data[*]``
     - 516
   * - top
     - func
     - in
     - ``rst_n`` ``scan_en`` ``scan_in[*]``
     - 375
   * - top
     - func
     - out
     - ``scan_out[*]``
     - 375
   * - top
     - shift
     - in
     - ``*``
     - 4,000
   * - top
     - shift
     - out
     - ``*``
     - 4,000

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The specification's limit of 595 ps from the root pin to any flip-flop or
macro clock pin is split at the bank's clock pin. The bank's tree runs from
the pin at its centre over a 137.16 um square. The split of 250 ps to the bank
and 345 ps to the top's H-tree was taken from bank-signoff-2's figure of
241.7 ps, which the targets script measured without wire parasitics. With the
bank's SPEF and a tree of RVT buffers, its latest register was clocked 347.5 ps
after the pin at SS with 79.4 ps of skew (bank-route-9), 97.5 ps over its
share. With a tree of LVT buffers it is clocked 280.8 ps after the pin with
80.3 ps of skew (bank-route-10), 30.8 ps over the share, and the H-tree has
314.2 ps left for about 330 um of wire from the root pin to each tap (157 um
north, 88 um across the bank and 88 um up or down over it) and four buffer
stages. The tree stage of top-congestion-10 estimates the taps at 234.8 to
235.1 ps. The top's own registers are
balanced to the banks' registers, so they aim at the tap arrival plus the
middle of the bank's insertion delay and stay within the whole 595 ps.

.. list-table::
   :header-rows: 1

   * - Segment, at SS
     - Budget
     - Measured
     - Run
   * - root pin to a bank clock pin
     - 345 ps
     - 284.3 to 324.9 ps
     - top-signoff-2 (``make flat-timing``)
   * - spread of the four taps
     - 10 ps
     - 40.7 ps
     - top-signoff-2 (``make flat-timing``)
   * - bank clock pin to a bank register
     - 250 ps
     - 200.5 to 280.8 ps (268.1 to 347.5 ps in bank-route-9 with RVT clock
       buffers, 174.1 to 241.7 ps in bank-signoff-2, timed without wire
       parasitics)
     - bank-route-10 (``make targets``' script at commit e2c6868)
   * - root pin to a top register or register file
     - 595 ps
     - 497.5 to 692.7 ps
     - top-signoff-2 (``make flat-timing``)

The bank's timing view carries its own insertion delay as the minimum and
maximum clock tree path of ``clk``. The views written from bank-route-10's
routed bank with its SPEF give 167.3 and 250.4 ps at SS and 97.5 and 167.8 ps
at FF (224.8 and 310.3 ps at SS from bank-route-9); the views before that commit were written
without wire parasitics (147.5 and 221.0 ps at SS in bank-signoff-2, 158.1
and 190.5 ps in bank-signoff-4's rebuild).

IR drop
~~~~~~~

The static drop limit of 3% of the supply on each rail (18.9 mV at 0.63 V)
is split as 2% (12.6 mV) for the top's grid, from the bumps to the bank's M6
pins and to the top's own cells, and 1% (6.3 mV) for the bank's grid, from its
pins to its cells, because a cell in a bank sees the sum of both. The bank gets
the smaller share, because each of its cells is a few microns from an M6 strap
that is a supply pin (5.4 um apart on each rail), while the top's current
crosses its grid from bumps 50 um apart.

The split rests on the macro powers. Sign-off adds the specification's
estimate for each macro (3.2 mW per 256x128, 0.5 mW per 64x28, 1.4 mW per
64x64 and 1.6 mW per 128x64) to the power that the macro's Liberty view gives
at the workload's activity, about 3.0 mW for every fakeram and 5.9 mW for
every register file. The bank's eight macros then draw 24.3 + 14.8 = 39.1 mW,
and the top's nine register files 53.1 + 12.8 = 65.9 mW. Every macro has a
typical view only, so these powers and the drops are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop on VDD
     - Drop on VSS
     - Power (workload, SS)
     - Run
   * - bank
     - 1.0%
     - 0.87% (5.5 mV)
     - 0.94% (5.9 mV)
     - 46.0 mW, 39.1 mW of it in the macros
     - bank-signoff-2
   * - top
     - 2.0%
     - 11.4% (72.1 mV)
     - 20.2% (127.1 mV)
     - 264.8 mW, 249.9 mW of it in the banks (4 x 46.0 mW) and the register
       files
     - top-signoff-2

The bank is within its share. The top is not, because the nine register files
stand in one column of the south and north arms with few straps over them (see
the pending list).
