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
per bank, the bank's clock pin at the centre of its corridor. The top's own
flip-flops and macros hang on the trunk and are balanced to the banks'
insertion delay.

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

``rst_n`` is synchronous and active low. The top registers it once and sends it
to the miss path and to the banks, which register it again. The minimum reset
length of 1,024 cycles comes from the fabric's round trip (see Reset in the
interface document). The reset pipeline itself needs only three cycles.
Every clock gate is held open while its reset is low, so that the registers
behind it see the reset.

Scan
----

Scan is muxed-D with the kit's SDFH flip-flops, which have no asynchronous
reset, so every reset in the design is synchronous. The flow swaps each
flip-flop for its scan twin after the floorplan and stitches the chains by
location after global placement, at most 800 flip-flops each. Each bank has
five chains of its own, brought out through the top as their own ports, and
the top has eight. Clock gates use the kit's ICG cell with its test enable tied
to ``scan_en``. The scan ports stand in the RTL with their outputs tied low.

Power
-----

Each bank has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its
supply pins. The top adds M7 straps and an M8 and M9 mesh, fed from a bump
array on M9. Static IR drop is 3% per rail in all, shared as 2.0% at the top
and 1.0% in a bank, at the SS corner with these macro powers (estimates):
3.2 mW per 256x128, 1.4 mW per 64x64, 1.6 mW per 128x64 and 0.5 mW per 64x28.

Floorplan
---------

The die is a rectangle with the four banks in a 2x2 grid, all in orientation
R0, and a central cross of two channels, each 12 um wide. ``u_bank0`` is
placed south-west, ``u_bank1`` south-east, ``u_bank2`` north-west and
``u_bank3`` north-east. The banks route M1 to M6, and the top routes M1 to M7.

A bank holds 5,969 um2 of macros and about 3,400 um2 of cells after scan,
repair, hold buffers and the tree. At 52% utilization (cells, taps and macros
over the core, measured on the routed bank) the outline is about 134 um
square, so the die is about 280 um square.

Because every bank is R0, no bank edge faces the cross in all four places.
The bank's signal pins are therefore placed inside the bank, on M6, along a
routing corridor 36 um tall across its full width at mid-height. In the
corridor the bank routes no signals on M6 (its M6 straps continue), so the top
can route across the banks there. Request pins are at the corridor's west end,
quad pins at its east end, and miss, fill and configuration pins between. The
bank's clock pin is at the corridor's centre.

The top's logic and its nine macros stand in the cross. Request inputs and the
crossbar sit in the west arm, the join and the response registers in the east
arm, the fill register, the staging macros, the replay and the miss link in the
south and north arms, and the miss table and the list macro at the centre.
Request pins are on the west edge and response pins on the east edge (M4 and M6
at the mouths of the horizontal channel and the corridors). Miss, fill, reset,
scan and clock pins are on the south edge (M7 along the edge and M5 at the
mouth of the vertical channel).

Track budget
~~~~~~~~~~~~

ASAP7's pitches are 48 nm on M4 and M5 and 64 nm on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Cut
     - Layers
     - Tracks
     - Wires that cross it
   * - horizontal channel, 12 um
     - M4, M6
     - 250 + 187 = 437
     - requests to the east banks and quads from the west banks, split with
       the corridors
   * - one corridor, 36 um of M6
     - M6
     - 562, about 525 between the straps
     - a bank row's share of the requests and responses
   * - vertical channel, 12 um
     - M5, M7
     - 250 + 187 = 437
     - the fill path north and south
   * - M7 over one bank, 134 um
     - M7
     - 2,090
     - fill and request pins landing on the bank
   * - east wall of the vertical channel
     - M4 and M6 in the channel, M6 in two corridors
     - 437 + 2 x 525 = 1,487
     - about 1,120: the east beat bus (256), quads from the west banks
       (2 x 143), the replay quad (141), requests to and misses from the east
       banks (2 x 75 and 2 x 77), and fill control (about 80)

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - bank input and output ports
     - 562 ps outside the bank, 375 ps inside
     - every bank port is registered on the bank side, so the top's logic and
       wire get 60% of the 937 ps period and the bank's side 40%
   * - address-unit and filter ports
     - 375 ps outside
     - the specification's limit
   * - L2 fabric ports
     - 516 ps outside
     - the specification's limit
   * - scan ports in shift
     - 40% of 10 ns
     - the specification's limit
   * - hit latency
     - 7 or 8 cycles, at most 10
     - input buffer, crossbar, B0 to B3, response register
   * - a pair's last fill to its quads
     - at most 8 cycles
     - fill register, replay select, join, response register
   * - cells
     - 22,000 per bank, 17,000 at the top
     - the queue depth ``HUM_DEPTH`` (8 to 24) moves the bank's count most
   * - hold buffers
     - under 10% of cell area at each level
     - boundary registers arrive within 30 ps of each other
   * - SLVT cells
     - at most 32% of cells
     - RVT is the base flavour
