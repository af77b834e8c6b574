top-route-3: probes of the top's global route, and the router's M7 blockage
==========================================================================

This run probed the top's global route on placed databases, to find why
top-route-1 and top-route-2 overflowed, before anything else was run again.
Each probe ran the stages floorplan, pdn, pins and place of the RTL of commit
2a62840 (the frozen RTL of 69bb132), and then a global route of three
congestion passes on the placement, at three threads, with no clock tree and
no repair. The bank views were the abstract and Liberty of run bank-route-2,
or an abstract written from the bank's pin stage with the new pin rows below.

Where the overflow lay
----------------------

With 39.096 um channels and the old bank pins, the overflow was 170,420, and
111,402 of it lay on M7. A map of the congestion report showed vertical
overflow over both south banks from the corridor's top edge (44.6 um) to the
horizontal channel, and horizontal overflow in the south corridors where they
meet the vertical channel. Only 325 nets crossed the line y = 90 um over
``u_bank0``, against about 2,100 M7 tracks across the bank, and 67 of those
nets had their guides on M5, which the bank blocks. The report gave those
gcell edges a capacity of zero.

The cause is in the global router. When a macro's highest obstruction lies one
layer below the top routing layer, the router adds that layer's obstructions to
the top layer as well. The bank abstract blocks M6 outside the corridor, and the
top routes to M7, so M7 was closed over three quarters of each bank, although the
bank has no shape on M7 and the detailed router would have used it. Widening the
channels to 56.376 um only moved the overflow to 142,073.

The global route stage now gives the router M8 as its top layer at no
capacity (``set_global_routing_layer_adjustment M8 1.0``), so that M7 keeps its
tracks over the banks, and stops if any guide lands on M8. The detailed router
still routes M2 to M7 only.

Bank pins in rows
-----------------

The bank's pins stood in columns down the whole height of the corridor, on
every other free track, so that each column blocked half of the corridor's M6
tracks where it stood. The pins now stand in rows along the corridor's two
edges (two rows at each edge, at 8.85 and 8.98 um and at 43.54 and 43.66 um),
spread evenly over each stretch and at least 0.448 um apart. The middle of the
corridor keeps about 510 free M6 tracks for the top. The blockage that keeps the
bank's own signals off M6 in the corridor is now cut strip by strip round each
pin's window, 0.096 um beside the pin and 0.2 um past its ends. The old windows
reached only 0.08 um from the pin's centre line, and a blockage is a wide shape
that M6 keeps 0.072 um from, so bank-route-2 left 1,266 M6 spacing markers at
them.

The top's global route stage also keeps 10% of the tracks on M6 and M7, in place
of 25%, because they carry only long straight wires in the cross and over the
banks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Probe
     - Channel (um)
     - Bank pins
     - M7 blockage
     - Overflow
     - of it on M7
     - Nets across the horizontal channel's south wall
   * - 1
     - 39.096
     - columns
     - copied from M6
     - 170,420
     - 111,402
     - 2,276
   * - 2
     - 56.376
     - columns
     - copied from M6
     - 142,073
     - 103,019
     - 2,464
   * - 3
     - 21.816
     - rows
     - copied from M6
     - 484,186
     - 174,057
     - 3,153
   * - 4
     - 39.096
     - rows
     - copied from M6
     - 160,148
     - 80,474
     - 2,277
   * - 5
     - 21.816
     - rows
     - M8 closed
     - 251,156
     - 71,924
     - 3,146
   * - 6
     - 39.096
     - rows
     - M8 closed
     - 17,058
     - 3,671
     - 2,285

Probes 3 to 6 kept 10% of the M6 and M7 tracks, probes 1 and 2 kept 25%. With
21.816 um channels the cross itself stays congested after the fix (103,691 on
M6, 34,604 on M5), because the top fills 61.5% of its rows there. With
39.096 um the cells fill 29.7% of the rows (5,968 um2 of cells in 20,211 um2),
and the three passes left 17,058, mostly on M6 (6,958) in the south corridors.
The channel width is therefore 39.096 um, which puts the east and north banks at
176.256 um and gives a die of 313.416 x 313.470 um. The specification's 12 um
channel stays missed.

Not run
-------

No probe had a clock tree, repair, or all 30 congestion passes, so the
overflows are for comparison only. None was detailed-routed.
