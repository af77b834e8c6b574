bank-route-10: staggered pin rows, LVT outputs and an LVT tree
==============================================================

The top's routed runs and its sign-off pointed at the bank in three places.
In top-congestion-9, 91 of the 137 route markers were M7 shorts between nets
of two or three bank pins that stood at the same x in neighbouring rows at one
edge of the corridor, so that the router reached them from one column of M7
tracks. The top's worst setup paths all started at the bank's outputs, which
left about 480 ps after the bank's clock pin, 190 to 290 ps of it after the
output register's clock. And the bank's registers stood 268.1 to 347.5 ps
behind its clock pin against the 250 ps share of the insertion budget. This
run rebuilt the bank from its pin stage with a fix for each (build ``bx``,
commit e2c6868 on the RTL of 910b2e1, 8 threads, 10 for the route and the ECO).

Changes
-------

* ``flow/bank/pins.tcl`` shifts each row at one edge of the corridor by three
  M7 tracks (0.192 um) against the row outside it, and gives a stretch another
  row when its columns stand too close for the shifts. The miss and fill
  stretch went from five rows to six. The stage stops if two pins at one edge
  stand less than three tracks apart, and it found none::

     pins:  245 pins between  29.500 and  57.220 um in 6 rows: miss_valid miss_ready ...
     pins:  128 pins between  79.940 and 107.660 um in 3 rows: fill_data:128:255
     pins:  143 pins between 107.660 and 136.660 um in 3 rows: quad_valid quad_hit ...

* ``flow/bank/resize.tcl`` buffers the outputs with LVT port buffers and swaps
  each output's inverter and register to LVT, 404 cells, all of them footprint
  for footprint. Timed on bank-route-9's routed bank with its SPEF (an STA
  session that swapped the same cells), the outputs came 37 to 61 ps earlier
  at SS: ``quad_data[5]`` by 61.4 ps, ``quad_valid`` by 52.1 ps,
  ``miss_valid`` by 43.8 ps and ``req_ready`` by 37.1 ps.
* ``flow/bank/clock_tree.tcl`` builds the tree and its balance buffers of LVT
  cells, and the balance step counts 58 ps for a buffer instead of 70 ps. The
  same STA session, with every clock buffer of bank-route-9 swapped to LVT,
  read the registers 179.9 to 289.9 ps behind the clock pin, against 231.4 to
  347.5 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - bank-route-9
     - bank-route-10
   * - registers behind the clock pin, tree stage estimate
     - 269.5 to 320.6 ps
     - 207.6 to 249.9 ps
   * - setup after global route
     - -70.9 ps
     - -91.6 ps
   * - route markers, passes
     - 0
     - 0 after 8 passes (873 after the first)
   * - setup on the routed bank, before the ECO
     - -58.3 ps
     - -61.1 ps
   * - first ECO round: cells resized (to LVT), hold buffers, nets touched
     - 62 (51), 237, 698
     - 57 (38), 171, 508
   * - second round: hold buffers, markers
     - 12, 0
     - 57, 0
   * - final setup, hold at SS, hold at FF
     - +9.3, +18.3, +10.1 ps
     - +8.7, +24.0, +9.0 ps
   * - registers behind the clock pin, final with the SPEF
     - 268.1 to 347.5 ps
     - 200.5 to 280.8 ps

The bank keeps its 80 ps of skew. The LVT tree shortens every stage, so the
registers move earlier together and the gap between the earliest and the
latest stays.

Sign-off
--------

``make signoff-bank SIGNOFF_JOBS=6`` (``signoff run signoff/tl1_bank.toml
--record``) on the final database:

::

   SIGNOFF PASS tl1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS passes by 8.7 ps (``u_queue.select_next`` into
``u_queue.reissue_info[10]``) and output setup by 24.7 ps (``scan_out[0]``).
Hold passes by 23.9 ps at SS and by 9.0 ps at FF in both modes.
Port-register skew reads 19.9 ps against 46.9 ps (30.7 ps in bank-route-9),
clock slew 44.0 ps at TT, and IR drop 0.87% on VDD and 0.94% on VSS. Routing,
DRC and LVS pass with no marker, short or open. Power reads 45.0 mW (estimate,
the SRAMs from their Liberty) and cell area 3,678.7 um2. The bench figures in
this run's record come from the RTL of 910b2e1, the base of this build.

What failed or was not run
--------------------------

* Global route read 20.7 ps less setup than bank-route-9's, after the stage's
  second hold round, and the route and the two ECO rounds recovered it. The
  cause of the step at the hold round was not looked into.
* The output and tree figures above come from swapping cells in an STA session
  on bank-route-9's wires. The rebuilt bank's own output arcs are in its views.
* The top's route on this bank is recorded in top-congestion-10.
