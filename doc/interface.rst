Amarante-TL1 interface
======================

Amarante-TL1 (``tl1_top``) is the texture L1 cache of one texture processor.
This page gives every port of the block and the behaviour that can be seen at
them, so that you can verify the block from here alone. All ports are
synchronous to ``clk``, sampled on its rising edge. Every output port is driven
straight from a flip-flop, with no logic after it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Peer
     - Function
   * - ``clk``
     - 1
     - in
     - clock root
     - 1.067 GHz (0.937 ns) in function, 100 MHz in scan shift
   * - ``rst_n``
     - 1
     - in
     - reset controller
     - synchronous reset, active low
   * - ``req0_valid`` .. ``req3_valid``
     - 1 each
     - in
     - address unit
     - a request is offered
   * - ``req0_ready`` .. ``req3_ready``
     - 1 each
     - out
     - address unit
     - the request port can take a request this cycle
   * - ``req0_data`` .. ``req3_data``
     - 72 each
     - in
     - address unit
     - request word
   * - ``rsp0_valid`` .. ``rsp3_valid``
     - 1 each
     - out
     - filter
     - a response is sent this cycle
   * - ``rsp0_data`` .. ``rsp3_data``
     - 136 each
     - out
     - filter
     - response word
   * - ``rsp0_credit`` .. ``rsp3_credit``
     - 1 each
     - in
     - filter
     - one response credit is returned this cycle
   * - ``miss_valid``
     - 1
     - out
     - L2 fabric
     - a miss-link message is offered
   * - ``miss_ready``
     - 1
     - in
     - L2 fabric
     - the fabric takes the message this cycle
   * - ``miss_data``
     - 64
     - out
     - L2 fabric
     - miss-link message
   * - ``fill_valid``
     - 1
     - in
     - L2 fabric
     - a fill-link message arrives this cycle
   * - ``fill_data``
     - 576
     - in
     - L2 fabric
     - fill-link message
   * - ``scan_en``
     - 1
     - in
     - test controller
     - scan shift enable, low in function
   * - ``scan_in``
     - 33
     - in
     - test controller
     - scan chain inputs
   * - ``scan_out``
     - 33
     - out
     - test controller
     - scan chain outputs

Request port
------------

A request transfers in a cycle in which ``reqN_valid`` and ``reqN_ready`` are
both high. ``reqN_ready`` comes straight from a register and does not depend on
``reqN_valid`` in the same cycle. Once offered, a request does not have to be
held: the address unit may change or drop it in any cycle in which it was not
taken.

.. list-table:: Request word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [71:40]
     - line address
     - 64-byte line in the texture address space. Bits [1:0] select the bank.
   * - [39:24]
     - texel offsets
     - four 4-bit offsets. Offset *i* is bits [24+4i+3:24+4i] and names texel
       0 to 15 of the line.
   * - [23:12]
     - texture ID
     - bits [11:10] are the texture's way class
   * - [11:8]
     - mip level
     - part of the cache tag
   * - [7:0]
     - pair ID
     - bit 7 high marks one quad of a trilinear pair. The whole field is
       returned with the response.

A trilinear pair is two requests with bit 7 of the pair ID high and equal pair
IDs, presented in the same cycle on ports 2k (the finer level) and 2k+1 (the
coarser level). The block does not depend on which quad of a pair holds which
level. ``req2k_ready`` and ``req2k+1_ready`` are always equal, so the
two quads of a pair are taken together or not at all. A request with bit 7
high must always have its partner on the other port of its port pair in the
same cycle, and no two pairs that are in flight together on one port pair may
share a pair ID. An unpaired request (bit 7 low) may carry any value in bits
[6:0], and several requests in flight may share it.

Response port
-------------

A response is sent in every cycle in which ``rspN_valid`` is high, and the
filter always takes it. The block sends a response only while it holds a
credit for that port. It holds ``RSP_CREDITS`` (16) credits for each port after
reset, uses one for each response, and gets one back in every cycle in which
``rspN_credit`` is high. The filter must never return more credits than it has
received responses since reset. A credit may be returned in the cycle of its
response.

.. list-table:: Response word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [135:128]
     - pair ID
     - the pair ID field of the request
   * - [127:0]
     - texels
     - texel *i* is bits [32i+31:32i]. It is the 32-bit word at bits
       [32o+31:32o] of the line, where *o* is texel offset *i* of the request.

Every request that is taken gets exactly one response, on the port that took
it. Responses on one port may leave in any order, because hits overtake
misses. The two quads of a pair leave in the same cycle, on ports 2k and 2k+1.

The data of a line depends on its line address and mip level only. Two texture
IDs that name one line address and one level name the same 64 bytes, and the
cache holds that line once. The texture ID selects the way class and keys the
miss table.

Without contention, a request that hits leaves 8 cycles after it is taken. A
pair whose two quads are in one bank leaves 9 cycles after it is taken, and no
hit takes more than 10. A request or pair that waits on a fill leaves at most
8 cycles after the fill that completes it arrives. That bound is for the first
record of the fill's miss entry, and each request merged ahead of a quad on
the same line adds one cycle. When the four ports each send
requests that hit in four different banks, and the filter returns a credit in
every cycle, the block sends four quads in every cycle.

Miss link
---------

A miss-link message transfers in a cycle in which ``miss_valid`` and
``miss_ready`` are both high. ``miss_data`` holds steady while ``miss_valid`` is
high and the message has not been taken, and ``miss_valid`` never falls before
the transfer. ``miss_valid`` does not depend on ``miss_ready`` in the same
cycle, and ``miss_ready`` enters only the block's miss-link registers.

.. list-table:: Miss-link message
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [63:62]
     - kind
     - 0 line read, 1 resynchronization, 2 configuration answer
   * - [61:57]
     - miss tag
     - line read only: the miss-table entry, 0 to 23
   * - [56:25]
     - line address
     - line read only
   * - [24:13]
     - texture ID
     - line read only
   * - [12:9]
     - mip level
     - line read only
   * - [9:8]
     - operation
     - configuration answer only: the operation that took effect
   * - [7:0]
     - packet ID
     - configuration answer only: the ID of the packet that took effect

Fields that a kind does not use are zero. A line read asks the fabric for the
64 bytes at {line address, mip level}. No two line reads in flight carry the
same miss tag: the block sends a tag again only after the fill for it has
arrived.

Fill link
---------

The fill link has no back-pressure. The block takes a message in every cycle in
which ``fill_valid`` is high.

.. list-table:: Fill-link message
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [575:574]
     - kind
     - 0 line fill, 1 resynchronization answer, 2 configuration packet
   * - [573:569]
     - miss tag
     - line fill only: the tag of the line read that it answers
   * - [543:528]
     - way masks
     - partition packet only: bits [528+4c+3:528+4c] are the ways that class
       *c* may allocate
   * - [521:520]
     - operation
     - configuration packet only: 0 partition, 1 invalidate. 2 and 3 have
       no effect and are answered.
   * - [519:512]
     - packet ID
     - configuration packet only: returned in the answer
   * - [511:0]
     - line
     - line fill only: byte *k* of the line is bits [8k+7:8k]

The fabric returns exactly one line fill for each line read, with its miss tag.
Fills may return in any order among themselves, but every fill for a line read
sent before a resynchronization message arrives before that message's answer.
The block sends no line read between a resynchronization message and its
answer, so no fill can overtake the answer. A line read is outstanding from the
cycle after its transfer on the miss link until its fill arrives. A line
fill whose miss tag has no line read outstanding is ignored, including one that
arrives while the read for its tag is still offered on the miss link. Bits that
a message's kind does not use, and ``fill_data`` while ``fill_valid`` is low,
are ignored.

Configuration
-------------

The fabric sends a configuration packet on the fill link and sends the next one
only after the block has answered it on the miss link. The answer is sent once
the packet has taken effect. A packet that arrives before the previous one has
been answered is dropped and gets no answer. A packet counts as answered once
its answer is loaded for the miss link, so a packet that arrives while that
answer waits for ``miss_ready`` is taken and answered after it.

.. list-table:: Configuration state
   :header-rows: 1

   * - State
     - Reset value
     - Set by
     - Effect
   * - way mask of class 0 to 3
     - 1111 each
     - partition packet
     - the ways that a fill of that class may take as its victim

A partition packet applies to every fill whose line read is sent after the
answer. A fill whose line read was sent before it uses the masks in force
when that read was sent. A class whose mask is 0000 may allocate no way: its
fills are not installed, and the requests that waited for them are still
answered from the fill.

An invalidate packet removes every line from the cache. Lines whose reads are
in flight when it arrives are not installed when their fills arrive, and
installs that are already writing a bank finish before the lines are removed,
so that no line from before the answer is left valid. A request taken after
the answer's transfer returns data of a line read that the fabric took after
it sent the packet.
A request taken before it may return older data.

Reset
-----

``rst_n`` is synchronous and active low, and it must stay low for at least
1,024 cycles. That length exceeds the fabric's longest round trip (1,000
cycles from a line read or resynchronization message to its fill or answer),
so every fill and answer for a message sent before the reset arrives while
``rst_n`` is low and is ignored. The fabric's bound is a requirement on the
system.

The ports follow ``rst_n`` with this timing, where *c* is the first cycle in
which ``rst_n`` is low and *r* the first cycle in which it is high again.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Ports
   * - *c*
     - as in the cycle before. A request, a response or a miss-link message
       can still transfer in this cycle, and it counts as a transfer before
       the reset.
   * - *c* + 1 to *r* + 1
     - every ``reqN_ready``, ``rspN_valid`` and ``miss_valid`` is low, and
       ``rspN_credit`` is ignored
   * - *c* to the resynchronization answer
     - fill-link messages are ignored
   * - *r* + 2
     - ``miss_valid`` rises with the resynchronization message, and every
       ``reqN_ready`` is still low
   * - *r* + 3
     - every ``reqN_ready`` rises

The filter is reset by the same ``rst_n`` and starts with an empty buffer. A
reset of this block alone has this effect at each interface:

.. list-table::
   :header-rows: 1

   * - Interface
     - Effect of a reset
   * - request ports
     - every request taken before the reset is dropped without a response. The
       address unit must treat them as lost.
   * - response ports
     - responses stop from *c* + 1. Credits restart at ``RSP_CREDITS``.
   * - miss link
     - a message offered but not taken is withdrawn. The first message after
       reset is a resynchronization message.
   * - fill link
     - fills and configuration packets are dropped until the resynchronization
       answer arrives. Every configuration packet that is still unanswered
       when the fabric sends the resynchronization answer is cancelled, and
       the fabric sends it again after that answer. This covers a packet lost
       in the reset and one sent between the resynchronization message and
       its answer.
   * - configuration state
     - the way masks return to 1111 and the cache holds no valid line.

Requests are taken, and hits answered, before the resynchronization answer
arrives. Line reads for misses wait in the miss table until the answer has
arrived.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two ports ask for one line in one cycle
     - both are answered. If the line misses, the second merges into the first
       one's miss entry, and one line read is sent.
   * - a request for a line whose fill has arrived but is not yet written to
       its bank
     - the request merges and is answered from the staging copy
   * - a request for a line that a bank is writing
     - it misses and is answered from the fill, or it is re-issued as a hit
       once the write has finished. Either way it gets the fill's data. No
       second line read is sent for it unless the line leaves the bank before
       the re-issue.
   * - both quads of a pair in one bank
     - they issue in two cycles and still leave in one cycle
   * - a pair with one quad hitting and one missing
     - the hit waits in the join until the fill completes the pair
   * - two texture IDs on one line address and level
     - two miss entries and two line reads. The second fill rewrites the way
       that the first installed, so the set holds the line once.
   * - a partition packet while misses are in flight
     - those fills use the masks from the time their reads were sent
   * - an invalidate while fills are arriving or being written
     - see Configuration
   * - reset in mid-traffic
     - see Reset
   * - fills that keep arriving while other filled entries wait
     - every request waiting on a fill leaves within 2,900 cycles of that
       fill, however long the traffic lasts, while the filter returns credits
       and no hit holds the replay's port. The filled entries are served round
       robin, and no fill cuts short the replay of another entry.
   * - several responses ready for one port in a cycle
     - hits and joined pairs leave at once, because their ports are reserved
       when they issue, and a replay waits for a free port. A replay that has
       waited 16 cycles holds back new issue on its ports until it has left,
       so that it cannot wait forever.

Bank miss port
--------------

The bank ``tl1_bank`` is hardened on its own, and its miss port
(``miss_valid``, ``miss_data`` and ``miss_ready``) is verified at the bank's
boundary as well. The bank offers one queued miss at a time, the oldest that
waits for the miss table, and the miss table takes it with ``miss_ready``.

A miss transfers in a cycle in which ``miss_valid`` and ``miss_ready`` are
both high. The bank registers ``miss_ready`` before it uses it, so
``miss_valid`` and ``miss_data`` in cycle t depend on ``miss_ready`` in t - 1
and earlier, never on t. The miss table may therefore raise ``miss_ready`` in
a cycle from ``miss_valid`` of the cycle before, and may hold it high while
``miss_valid`` is low, which has no effect.

.. list-table::
   :header-rows: 1

   * - Cycle t
     - Port in t + 1
   * - ``miss_valid`` high, ``miss_ready`` low
     - the same offer, with ``miss_valid`` high and ``miss_data`` unchanged,
       unless it is withdrawn (see below)
   * - ``miss_valid`` high, ``miss_ready`` high (a transfer)
     - the next oldest waiting miss, or ``miss_valid`` low if none waits. The
       request that transferred in t is never offered again.
   * - ``miss_valid`` low
     - the oldest waiting miss, or ``miss_valid`` low

An offer is therefore held, with the same data, for as many cycles as
``miss_ready`` stays low, and every queued miss transfers exactly once unless
it is withdrawn. A request that misses in cycle *p* on the bank's request port
is offered from *p* + 5 at the earliest, the cycle in which ``quad_valid``
shows the miss, and the first cycle after a transfer can already carry the
next offer, so the port sustains one transfer per cycle. The register on
``miss_ready`` adds no cycle to either latency.

An offer is withdrawn when a fill installs the offered request's line. Beat 1
of that fill is on the bank's fill port in cycle *p1*. The offer can still
transfer in *p1* + 2. If it does not, ``miss_valid`` is low in *p1* + 3, and
the request is re-issued later instead of being sent. A withdrawn request is
not offered on the miss port again, unless its re-issue misses. Apart from
reset, this is the only case in which ``miss_valid`` falls before a transfer.

``miss_valid`` is low from the second cycle after the bank's ``rst_n`` port is
first low until the bank has a miss to offer after reset.

Scan
----

``scan_en`` high selects scan shift. ``scan_in[8:0]`` and ``scan_out[8:0]`` are
the top's own chains, and ``scan_in[9+6b+5:9+6b]`` and
``scan_out[9+6b+5:9+6b]`` are the chains of bank *b*. Each of the top's own
chains has at most 890 flip-flops and each bank chain at most 800, and every
chain inverts its data, because the scan flip-flop has only an inverted
output. Shift runs at 100 MHz.
