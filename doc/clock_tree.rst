Clock tree script
=================

The top's clock tree is built by one script, ``flow/top/clock_tree.tcl``, the
tree stage of the top's flow. It reads the placed top, finds the clock pin, the
four banks' clock pins and the cross between the banks by query, and builds an
H-tree to the four taps whose wires it draws itself. It then builds the trees of
the top's own registers and register files and balances them to the banks'
registers. Because every position comes from the placed database, the tree
follows a new channel width or a moved grid without an edit.

The H-tree
----------

The four banks' clock pins must mirror each other about the centre of the
cross, or the stage stops. The trunk runs north on M7 on the clock pin's own
track, the branch runs west and east on M6 on the track nearest the centre of
the horizontal channel, and each column runs on the M7 track over its two
banks' clock pins. Each of these tracks must keep 0.12 um from every supply
shape on its layer over its whole length.

.. list-table:: H-tree stages
   :header-rows: 1

   * - Stage
     - Cell
     - Place
     - Drives
   * - ``clk_trunk_root``
     - BUFx12f
     - at the clock pin
     - 77 um of M7 north
   * - ``clk_trunk_middle``
     - BUFx12f
     - halfway to the centre
     - 77 um of M7 north, to the centre and to ``clk_top_root``
   * - ``clk_tap_delay_N``
     - BUFx4
     - beside the centre buffer
     - the next delay buffer or ``clk_trunk_centre``, on routed wires
   * - ``clk_trunk_centre``
     - BUFx24
     - south of the branch, at the centre
     - two 89.7 um halves of M6 to the four tap buffers
   * - ``clk_tap_<bank>``
     - BUFx24
     - two rows north or south of the branch, in its bank's column
     - 87.5 um of M7 to the bank's clock pin
   * - ``clk_top_root``
     - BUFx24
     - beside the centre buffer
     - the five arm roots (BUFx16f) of the top's own registers

Every wire of the H-tree, from the clock pin to the banks' pins, is drawn as a
FIXED wire. A pin is reached by a staircase, one short step on each layer from
M2 up to M6 or M7, each on its layer's track and long enough for the layer's
minimum area. The router leaves these nets alone. An obstruction on the track
either side of every long run keeps signal wires one track away, which is the
double spacing of the H-tree's rule ``clk_htree``. The four paths from the
branch's start to the banks' pins must agree within 0.5 um, and the stage
prints them.

The rule's width (0.64 um) is read by the parasitic estimate alone. The
estimator has one resistance and one capacitance for every clock net that
drives buffers or gates, and these are set from the top's routed clock nets
(37.9 ohm/um and 0.208 fF/um). The drawn M6 and M7 wires have about a third of
that resistance and half that capacitance. The estimator divides a net's
resistance by the ratio of its rule's width to the layer's, and a ratio of 20
puts the estimated taps 13.7 ps after the taps on the extracted H-tree at SS
and 9.8 ps before them at FF (run top-clock-1). The wires keep the layer's width, and the global
route stage takes the rule off. Every estimate in the flow then agrees, repair
included, which estimates every net again when it starts.

The top's own registers
-----------------------

Each arm of the cross gets a root buffer at the centre of its sinks, fed from
``clk_top_root``. The tree builder makes the trees below the arm roots and the
clock gates, each register file gets a buffer of its own, and every branch is
then delayed to the latest branch. Last, the stage compares the own registers
with the banks' registers (each tap's arrival plus the insertion delay in the
bank's view) at SS and at FF. If the own registers are early, delay buffers go
ahead of the arm roots. If they are late, delay buffers go ahead of the
branch's driver, which delays the four taps alike. The wires are drawn after
this step, so that the trunk ends on the first delay buffer.

Running the script on its own
-----------------------------

``make clock-tree`` runs the tree stage on a placed top and reports the taps::

   make clock-tree CLOCK_TREE_FROM=build/top TOP_BANK_VIEWS=build/bank

.. list-table:: Settings of make clock-tree
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``CLOCK_TREE_FROM``
     - the top's build folder, which must hold ``3_repair.odb`` (default ``build/top``)
   * - ``CLOCK_TREE_BUILD``
     - where the new tree and its logs are written (default ``build/clock_tree``)
   * - ``TOP_BANK_VIEWS``
     - the bank's abstract and Liberty views
   * - ``TOP_THREADS``
     - threads for OpenROAD

The target prints the tracks, each tap's branch and run lengths and the
arrivals at every stage of the H-tree. ``scripts/clock_taps.tcl`` then prints
each tap's arrival at SS and FF, the spread between the taps and the judgement
against the specification's 10 ps, first on the new tree's estimate and then,
when ``CLOCK_TREE_FROM`` also holds a routed ``final.odb`` and
``final.spef``, on its extracted wires. The target fails on a missing input,
on banks whose pins are not mirrored, on a track that crosses a supply strap,
on a buffer without a clear site, on paths that differ by more than 0.5 um and
on a spread over 10 ps. ``make clock-tree-damage`` runs it on a missing input
and on a copy of the placed top with ``u_bank1`` moved 5.4 um east, and passes
only when both fail for those reasons.

What the flow must keep
-----------------------

The route stages must leave the H-tree's FIXED wires as they are. The global
router routes no net that already has a wire, so these nets get no route
guides, and an antenna check on global routes then stops with ``ANT-0008``
(no net may lack guides). In OpenROAD's source the checker's global-route mode
builds wires from the guides and destroys every net's wire when it ends, the
H-tree's included, so antennas must be checked on the detailed route.
