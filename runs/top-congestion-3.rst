top-congestion-3: the three hotspots of the global route at their cause
========================================================================

The global route of main's top (build folder ``top_r7``, run top-route-7)
overflows by 23,279 after six passes at 39.096 um channels. This run traced its
three hotspots (the south arm of the vertical channel, ``u_bank1`` and
``u_bank0``) to the nets that fill them and to the cells that those nets join,
and then tried three placement fixes. Every build started from ``top_r7``'s
synthesis, floorplan and pins, took the routed bank's views
(``bank_fill``), ran at four threads and handed a six-pass global route on
(``TOP_GROUTE_PASSES=6 TOP_ALLOW_OVERFLOW=1``). ``make top-cuts`` wrote the
cut-line table, the overflow per region and the congestion map of each. None
of the three fixes was kept, because each cost setup at SS. The density cap
came closest, with 14,050 overflow and 63 left in the south arm, at
118.0 ps of setup.

Where the cells stand
---------------------

Synthesis names the unit in register names only, so every other cell was
given the unit of the nearest register over nets of at most 16 pins. On
``top_r7``'s global route the cells stand as follows (um2 of cells):

.. list-table::
   :header-rows: 1

   * - Unit
     - West arm
     - Centre
     - East arm
     - South arm
     - North arm
   * - miss table
     - 138
     - 518
     - 10
     - 1,359
     - 47
   * - fill receiver
     - 2
     - 28
     - 2
     - 333
     - 143
   * - staging buffer (read select, column fill select)
     - 56
     - 213
     - 244
     - 35
     - 46
   * - replay walker
     - 1
     - 114
     - 468
     - 2
     - 42
   * - joins
     - 32
     - 4
     - 2,292
     - 65
     - 5
   * - request buffers and crossbar
     - 700
     - 0
     - 0
     - 5
     - 3

The placer drew the miss table down the south arm, from y = 74 to 169 um
(10th to 90th percentile), towards the miss sender and the L2 pins at the
arm's foot, so the south arm was filled to 40.2% of its rows while the north
arm held 5.3% and the west arm 14.2%.

The south arm
-------------

At y = 100 um, between the staging macros 2 and 3, 1,830 nets had route guides
across the vertical channel, which holds 1,836 tracks in the router on M3, M5
and M7. Of them, 855 joined miss-table cells to each other, 256 were the
fill receiver's own nets (226 of them chains of repair buffers running north
towards its line register, part of which stood in the north arm), 162 were
the read data of staging macros 0 to 3, 110 carried ``u_bank0``'s quads after
their first buffer (at x = 157 um, y = 46 um), and 70 were clock nets. Every
vertical layer there was full (sums over the arm's gcells at y = 90 um)::

   M3 y=90: ... sum cap 1093 use 1194
   M5 y=90: ... sum cap 820 use 907
   M7 y=90: ... sum cap 614 use 645

What did not fit stepped sideways over the banks' edges, where only M7 runs
north and no horizontal layer is open, so the overflow spread over
``u_bank0``'s east edge and ``u_bank1``'s west edge (the picture below).

The staging read data are not themselves the cause. The read select stands
between the two macro groups (x = 165 to 186 um, y = 139 to 192 um), so the 256
read bits of macros 0 to 3 must run north through the arm wherever the macros
stand in it. They are the largest through traffic that met the table's own
nets. The cut-line table shows the fixed lines with room, because the hotspot
lies between them:

.. list-table::
   :header-rows: 1

   * - Cut and stretch
     - Tracks in the router
     - Routed nets
     - Of them staging read data, quad data, miss data
   * - south arm (y = 68.58 um), vertical channel
     - 1,836
     - 1,316
     - 125, 0, 25
   * - horizontal channel, south wall, vertical channel
     - 1,856
     - 1,231
     - 243, 0, 1
   * - vertical channel, west wall, south row (``u_bank0``'s corridor)
     - 404
     - 322
     - 7, 128, 0
   * - vertical channel, east wall, south row (``u_bank1``'s corridor)
     - 316
     - 286
     - 33, 0, 60

The quads of ``u_bank1``
------------------------

The bank's quad pins stand at the east end of its corridor, x = 294 to 313 um
at y = 9 um, and the joins' loads at x = 261 to 267 um just above the bank.
The quads go north on M7 over the bank, and 106 of them cross y = 90 um
between x = 290 and 314 um, where the router's M7 gcells hold 9 tracks and 9
are used (blockage, reserve and wires). The quad data's overflow over
``u_bank1`` lies in that 40 um strip from y = 40 to 137 um, 140 to 180 per
20 x 20 um. When the misses left the corridor (the density cap below), the
quads' overflow there did not fall, so the limit is the strip's M7 and not the
corridor. ``u_bank0``'s quad pins
(x = 100 to 137 um) face the south arm, so its 128 quads leave the corridor
east and add to the arm's load.

The misses of the south banks
-----------------------------

``u_bank1``'s miss pins stand at x = 210 to 231 um in its corridor, and their
loads in the miss table at the south arm's east wall near y = 100 to 110 um.
Sixty of the 75 crossed the east wall in the corridor, and the rest went north
on M7 and then west over the bank at no horizontal capacity (about 740
overflow at x = 176 to 236 um, y = 80 to 120 um). Had the table stood at the
centre, these nets would have run north on M7 from their pins and reached it
through the horizontal channel.

The fixes tried
---------------

Fence (commit 4d1dcd4). The table's 13,057 cells (1,858 um2) were held during
global placement in a region of 3,640 um2 of rows, the centre square with
stubs of 0.8 channel widths into the west arm and the north arm. The fence
was released before legalisation, which failed its region check on 112 cells
(DPL-0008) when it was kept. The south arm's overflow fell from 7,296 to
1,228 and the nets across it at y = 100 um from 1,830 to 1,096, but the
fence also kept the column fill select and the read select out of the centre,
so the column fill data stepped over the south banks (``u_bank0`` rose to
7,722, of it 4,761 on M6), and wire length grew from 1,006,923 to
1,091,638 um.

Routability mode (commit a9764c4). The placer inflated the cells of congested
bins by 13.6% in its estimate, but its estimate counts most bins over the
banks as overflowing (56% of its tiles), so it barely moved the table: the
south arm kept 34.3% of its rows and 6,080 of its overflow.

Density cap (commit 7e2512f). A partial placement blockage held the south arm
above the corridors' top (y = 43.68 to 137.16 um) at 25% of its rows during
global placement and was then removed. The through traffic at y = 100 um takes
about half of the arm's vertical tracks, and the units other than the table
stood there at 17% of the rows, so the cap was set to keep them and move the
table out, without fencing anyone out of the centre. The table went to the
west arm, the centre and the north arm (759, 759 and 439 um2, 120 in the south
arm), the nets across the arm at y = 100 um fell to 1,084, and the south arm's
overflow fell from 7,296 to 63. The overflow over the banks then comes from the
quads (3,244 by the report's sources, 1,931 of it over ``u_bank1``, against
2,252 and 1,618 before), the column fill data and the fill control, while the
misses over ``u_bank1`` fell from 1,204 to 507.

The cap cost setup. After the tree's repair, 106 endpoints of the path from
the table's entry registers into the miss sender's message register missed
by up to 241.5 ps, against 26 such endpoints at up to 142.6 ps on main's
placement (a timing session on each ``4_2_cts_repair.odb`` with placement
parasitics, at -173.6 ps against the stage's -180.7 ps on main). The path
runs through 17 cells of the table's select logic and then two wire buffers
down to the register beside the L2 pins::

   Startpoint: u_miss_path.u_table.entry_read_wait[7]$_SDFFE_PP0P_
   Endpoint: u_miss_path.u_sender.u_message.q[15]$_DFF_P_
   ...
   48.6 1458.0 _50394_/Y (AND3x4_ASAP7_75t_L)
   36.3 1498.7 wire1518/Y (BUFx3_ASAP7_75t_L)
   38.6 1543.8 wire1517/Y (BUFx3_ASAP7_75t_L)

Part of the loss is the clock. The table's registers at the centre take the
tree's centre branch, whose clock reaches them at 622.5 ps through nine delay
buffers, while the message register behind its clock gate in the south arm
is clocked at 489.0 ps, so the path loses 133.5 ps to skew. On main the worst
path into the same register starts in the sender itself, clocked at
567.8 ps, and misses by 160.1 ps in this session. The rest is the wire from
the centre to the south edge. The table sits in the south arm on main because
this path pulls it towards the sender, and the sender towards the miss pins.
The cap can be kept once the path has about 100 ps more, from the tree's
branch delays or from the RTL, both outside the placement.

.. image:: ../doc/images/tl1_top_congestion_3_cap.png

*Overflow by gcell with the density cap, horizontal layers left and vertical
layers right, coloured as in top-congestion-1. Made by* ``make top-cuts``
*from this run's cap build.*

Before and after
----------------

Overflow is summed over the gcells of each region by ``make top-cuts`` (the
router's own total differs by a few tens, because gcells whose capacity
wrapped round are left out).

.. list-table::
   :header-rows: 1

   * - Figure (39.096 um, six passes)
     - main (``top_r7``)
     - fence
     - routability mode
     - density cap
   * - overflow, router's total
     - 23,279
     - 21,787
     - 22,157
     - 14,050
   * - south arm
     - 7,296
     - 1,228
     - 6,080
     - 63
   * - ``u_bank1``
     - 7,277
     - 6,330
     - 7,679
     - 4,860
   * - ``u_bank0``
     - 5,765
     - 7,722
     - 5,399
     - 5,178
   * - ``u_bank2`` and ``u_bank3``
     - 1,432 and 1,497
     - 2,264 and 1,746
     - 1,455 and 1,533
     - 1,817 and 1,456
   * - horizontal channel and north arm
     - 0 and 0
     - 2,149 and 313
     - 1 and 0
     - 655 and 17
   * - M2 / M3 / M4 / M5 / M6 / M7
     - 49 / 3,585 / 211 / 5,079 / 5,057 / 9,286
     - 609 / 1,394 / 788 / 3,072 / 9,134 / 6,755
     - 19 / 2,721 / 161 / 4,790 / 4,530 / 9,926
     - 256 / 237 / 395 / 1,646 / 5,790 / 5,722
   * - wire length (um)
     - 1,006,923
     - 1,091,638
     - 1,030,704
     - 1,032,773
   * - after the tree's repair, setup WNS at SS / FF
     - -180.7 / +25.0 ps
     - -292.8 / +25.4 ps
     - -182.5 / +54.0 ps
     - -223.5 / +49.1 ps
   * - after the tree's repair, hold WNS at SS / FF
     - -35.4 / -57.8 ps
     - -87.5 / -65.0 ps
     - -30.4 / -42.4 ps
     - -84.1 / -59.8 ps
   * - global route, setup WNS at SS / FF
     - -247.0 / -9.9 ps
     - -386.6 / +65.3 ps
     - -304.7 / +68.6 ps
     - -365.0 / +85.3 ps
   * - global route, setup TNS at SS
     - -97.2 ns
     - -407.9 ns
     - -266.8 ns
     - -270.0 ns
   * - global route, hold WNS at SS / FF
     - -39.4 / -55.4 ps
     - -148.7 / -114.4 ps
     - -30.1 / -63.2 ps
     - -44.1 / -34.2 ps

.. image:: ../doc/images/tl1_top_congestion_3.png

*Overflow by gcell on main's global route, horizontal layers left and
vertical layers right, coloured as in top-congestion-1. Made by*
``make top-cuts`` *from* ``top_r7``.

The 12 um channel
-----------------

No narrower channel was built. The cuts at 39.096 um show room at the walls
(the west wall's horizontal-channel stretch carried 993 routed nets against
1,673 tracks in the router), but every hotspot lies over the banks or inside
the south arm, where the width does not add tracks. At 12 um the west wall
would offer about 961 tracks in the router against 1,183 nets with pins on
both sides, and the cross would hold about 3,900 um2 of rows against 6,097 um2
of placed cells, so both limits of top-channels still stand.

What failed or was not run
--------------------------

- No fix reached zero overflow, and none was kept, because each cost setup.
- Only the density cap's worst paths were traced. Which paths the fence and
  the routability mode lengthened is not known.
- The cap and the fence were not combined with a change to the miss
  sender's placement, and no build combined two fixes.
- No detailed route, extraction or sign-off check was run on these builds.
- The quads of ``u_bank1`` stand in 20 um of its corridor. Spreading them
  along the corridor is a change to the bank's pins, outside the top's flow.
