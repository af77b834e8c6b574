top-congestion-6: the south arm's density cap with the held blockages
======================================================================

top-congestion-5 left 1,653 of overflow after six global-route passes, nearly
all of it M6 jogs over ``u_bank0``'s east edge and ``u_bank1``'s west edge
beside the south arm. This run found the cause in the arm's vertical tracks
and moved the miss table out of the arm, and then routed, repaired and checked
the result.

Cause
-----

The router's gcell use along the arm on ``top``'s global route (top-congestion-5,
read from ``5_1_groute.odb`` with ``getCapacity`` and ``getUsage``, the arm's
columns from x = 137.16 to 176.256 um summed):

.. list-table::
   :header-rows: 1

   * - y (um)
     - M3 used / capacity
     - M5
     - M7
   * - 62.7
     - 771 / 1,093
     - 669 / 819
     - 379 / 614
   * - 91.2
     - 1,077 / 1,093
     - 797 / 819
     - 589 / 614
   * - 108.3
     - 1,065 / 1,093
     - 782 / 819
     - 583 / 614
   * - 125.4
     - 1,001 / 1,093
     - 724 / 819
     - 469 / 614

Between 80 and 115 um up, every vertical layer in the arm is full. Over a
bank the top has M7 alone, and a wire reaches M7 there only from M6 in a
corridor or a channel, so a net that leaves the full arm for M7 over the bank's
edge steps across on M6 inside the bank's blockage, where the router has no
capacity: a net from an AO21 at (157.6, 69.3) um to the miss receiver's line
tag at (158.0, 143.2) um went west on M4, down M5 to the corridor, across on
M6 to x = 130 um, and up M7 over ``u_bank0`` with two M6 jogs at 43.3 and
61.6 um, the second one inside the blockage. 1,663 nets cross y = 95 um
between x = 130 and 185 um on vertical guides, and 740 of them have every pin
between 75 and 115 um up: the miss table's own nets. The placement put 66 to
68% of the arm's rows there in cells (``3_place_density.tsv``, 20 um bands),
against 9.3% in the north arm and 10.6% in the west arm, and 1,130 of the
table's flip-flops stand between 80 and 120 um up.

The same finding stood in top-congestion-3, where a cap of 25% on the arm's
density cleared the arm but cost setup, and top-congestion-4 took it out again
because with the bank's final views it took 68 ps at global route and ran the
tree's hold repair to its buffer limit. There the router still halved M6 and
M7 over the banks, so the overflow over the banks stayed, and the cap could not
show what it gains once the banks' blockages are held (top-congestion-5).

Change
------

``flow/top/place.tcl`` caps the south arm's density at 25% from the corridors'
top (43.68 um) to the banks' north edge during global placement again, as a
partial blockage that legalisation and repair do not see. ``TOP_ARM_CAP``
sets another cap for a trial. Each build starts from ``top``'s floorplan and
pins at four threads, with the same synthesis and the bank's final views of
bank-signoff-4.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top`` (no cap, top-congestion-5)
     - ``top_cap25`` (25%)
     - ``top_cap40`` (40%)
   * - density: south / centre / west / north arm
     - 35.9 / 51.8 / 10.6 / 9.3%
     - 8.1 / 60.2 / 25.0 / 17.1%
     - 10.6 / 61.1 / 23.3 / 17.0%
   * - after the tree's repair: setup SS WNS / TNS
     - -103.4 ps / -59.5 ns
     - -148.4 ps / -167.9 ns
     - -145.8 ps / -98.8 ns
   * - after the tree's repair: hold SS / FF
     - +8.1 / +4.5 ps
     - +4.8 / -40.3 ps
     - +5.0 / +3.4 ps
   * - hold buffers of the tree's repair
     - 2,987
     - 5,301 (at the repair's limit)
     - 5,142
   * - overflow after six passes
     - 1,653
     - 191
     - 462
   * - of it on M6
     - 1,377
     - 142
     - 394
   * - global route: setup SS WNS / TNS
     - -225.4 ps / -54.4 ns
     - -204.2 ps / -149.1 ns
     - -190.3 ps / -239.7 ns
   * - global route: hold SS / FF
     - -32.0 / -32.0 ps
     - -45.9 / -15.7 ps
     - -40.8 / -25.8 ps

With the cap the arm holds 1 to 5% of its rows in cells between 40 and 100 um
up, and no overflow (``make top-cuts``). What is left of ``top_cap25``'s 191
lies on M6 over ``u_bank0``'s east edge (101) and in the horizontal channel's
west half (52), where the table now stands.

.. image:: ../doc/images/tl1_top_congestion_6.png

*Overflow by gcell of ``top_cap25`` after six passes, horizontal layers left
and vertical layers right, coloured as in top-congestion-1. Made by*
``make top-cuts`` *from* ``top_cap25``.

The tree's hold repair needs about 2,300 more buffers with the cap. Before the
repair, at FF on placement wires, the fill link's data into the miss receiver
reads -107.8 ps (-30.6 ps without the cap) and the request ports' data into
the request buffers -64.7 to -69.1 ps (-24.4 to -34.9 ps): the taps stand
35 ps later at SS (406.1 against 371.2 ps) and the mean of the top's own
registers 29 ps later (582.3 against 553.2 ps), and the port budgets count
from that mean, while the registers behind the ports did not move with it.

Passes of the global route
--------------------------

The six-pass route of ``top_cap25`` was routed again from the same tree
database with more passes:

.. list-table::
   :header-rows: 1

   * - Passes
     - 6
     - 10
     - 15
   * - overflow
     - 191
     - 73
     - 11 (M6 10, M2 1)
   * - setup SS WNS / TNS
     - -204.2 ps / -149.1 ns
     - -261.1 ps / -238.0 ns
     - -270.9 ps / -240.1 ns
   * - hold SS / FF
     - -45.9 / -15.7 ps
     - -49.4 / -36.4 ps
     - -48.8 / -45.1 ps
   * - wire length
     - 987,840 um
     - 997,944 um
     - 999,929 um

The fifteen-pass route (``top_cap25p``) went to the detailed router, since the
ECO stage repairs setup by sizing on the extracted route (see below), and a
route with markers fails the routing, DRC and LVS checks whatever its slack.

Detailed route
--------------

``top_cap25p`` went to the detailed router at eight threads with
``TOP_ROUTE_END_ITER=11``. Markers after each pass, read from
``5_2_route.log``:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 9
   * - markers, ``top_cap25p``
     - 27,108
     - 6,730
     - 4,591
     - 2,502
     - 2,001
     - 1,769
     - 1,224
   * - markers, ``top`` (top-congestion-5)
     - 31,838
     - 7,628
     - 5,091
     - 2,867
     - not run
     - not run
     - not run

After pass 5 the largest classes were M7 shorts (249), M6 shorts (239, against
1,351 after pass 3 of top-congestion-5), M7 spacing (149) and M2 shorts (106).
The M6 shorts beside the south arm are gone. In top-congestion-5 the M7
markers lay over the banks at about 180 um up, below the north banks' lower
pin rows, and in the south band below 10 um, many of them against a supply
strap. The next pass stood at about 1,072 markers at 80% of its work when
the workplace was stopped, so the stage wrote no routed database and none of
the later stages ran. The build was lost with the stop.

ECO on top-congestion-5's route
-------------------------------

Beside the detailed route, the ECO stage was tried on ``top``'s route of
top-congestion-5 (four passes, ``TOP_ECO_ROUTE_END_ITER=3``):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS WNS / TNS
     - Hold SS / FF
     - Slew over limit, SS / FF
   * - routed and extracted
     - -355.2 ps / -245.9 ns
     - -49.3 / -60.7 ps
     - 186 / 8 pins
   * - after 45 buffers of electrical repair
     - 
     - 
     - 84 / 6 pins
   * - after sizing for setup
     - -129.1 ps / -53.2 ns
     - 
     - 
   * - after 1,822 hold buffers
     - 
     - +12.6 / -11.8 ps
     - 

The repair placed or resized 2,380 cells and touched 4,458 nets, of which
2,591 lost their wires. The incremental global route ended in about 20
minutes. Its detailed route reached 23 GB and was stopped to leave memory for
``top_cap25p``'s route, so the ECO's own route and its markers were not seen.

Not run
-------

Extraction, the ECO, the final stage and sign-off's checks on ``top_cap25p``.
The cap's effect on the tree's hold repair is taken up in top-clock-2.
