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
from a bank register. A request word carried to a bank (``BANK_REQ_W``, 75
bits) is {slot[2:0], port[1:0], line address[31:2], texel offsets[15:0],
texture ID[11:0], mip level[3:0], pair ID[7:0]}, with the pair ID in the low
bits. *slot* is the join slot of a pair and *port* the response port.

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
     - the queue has room for every request that the top can issue while it
       is high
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
     - high: ``quad_data`` holds its texels. Low: it missed and is in the queue.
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
     - line address [31:2] and mip level of the fill
   * - ``fill_ways``
     - 4
     - in
     - the ways that the fill may take as its victim, never 0000
   * - ``fill_data``
     - 256
     - in
     - the beat's 32 bytes
   * - ``cfg_invalidate``
     - 1
     - in
     - every valid bit is cleared
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 5, 5
     - in, in, out
     - the bank's scan chains

In any cycle the top drives at most one of ``req_valid``, ``req_reissue`` and
``fill_valid`` to a bank, so that exactly one operation owns each B0 slot.

Bank pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Request
     - Fill beat 0
     - Fill beat 1
   * - B0
     - input register, set address to the four tag macros
     - set address to the tag macros
     - tag written to the victim's tag macro, victim made valid
   * - B1
     - tags out, compare, hit way registered, pseudo-LRU update
     - tags out. A way holding the fill's tag is taken, else an invalid way
       of ``fill_ways``, else the pseudo-LRU way of ``fill_ways``. The victim
       is made invalid and most recently used.
     -
   * - B2
     - {way, set} to the four data macros
     - data macros 0 and 1 written
     - data macros 2 and 3 written
   * - B3
     - line out, texel select, quad registered
     -
     -

The top sends a fill's beat 1 exactly two cycles after its beat 0, and starts
the next fill to the same bank no sooner than three cycles after beat 0. The
cycle between the two beats is free for a request. A request whose tags are
read in the cycle of beat 0 or before sees the victim invalid at B1 and
misses. A request that reads tags after beat 1's B0 sees the new line, whose
last data macros are written before its own B2.

The victim's valid bit rises in beat 1's B0 cycle. From that cycle on, a queued
request for the fill's line and level is marked for re-issue and is no longer
offered to the miss table, and so is a request that missed on that line in the
cycles just before and enters the queue afterwards. A request offered to the
table in that same cycle may still transfer.

Hit-under-miss queue
~~~~~~~~~~~~~~~~~~~~

A request that misses enters the queue, which holds ``HUM_DEPTH`` requests. The
queue offers its oldest waiting request to the miss table on ``miss_*`` and
frees the entry when the table takes it. A request marked for re-issue asks on
``reissue_*``. When the top grants it, it runs through B0 to B3 again. If it
hits, its entry is freed. If its line was replaced meanwhile, it misses again
and waits for the table once more. ``req_ready`` is registered and counts the
requests already in B0 to B2, so that every request that the top issues while
it is high finds an entry.

Reset
~~~~~

``rst_n`` is registered at the top and again at the bank's input. While the
bank's reset is low, every valid bit, every queue entry and every pipeline
stage is cleared, the pseudo-LRU bits return to zero, and every clock gate is
held open. The top keeps ``reqN_ready`` low until the banks are out of reset.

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
     - 1
     - front
     - the registered reset, to the miss path and the banks

The join slot of a pair and the response port travel with the request through
the bank, the hit-under-miss queue and the list record, so that a replayed
quad names its slot and port in ``replay_info``. The front decides whether it
can take a replayed quad: an unpaired one needs a credit and a free response
cycle on its port, and one that completes a pair needs both ports of the pair.
