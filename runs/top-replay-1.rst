top-replay-1: the walk order and the read's transfer, laid out
==============================================================

This run lays out the miss path's two fixes of commit 074cbe0. The replay walk
runs each walk to its tail and takes a fill only when no walk continues and no
other entry waits, so a steady stream of fills no longer starves the
round-robin pick. The table accepts a line fill only after its read has
transferred on the miss link. The top was rebuilt from synthesis on
bank-rebuild-1's views with the flow of top-congestion-10 (build ``top``,
``make top-gds TOP_GROUTE_PASSES=15 TOP_ALLOW_OVERFLOW=1
TOP_ROUTE_END_ITER=11``, 4 threads and 12 for the detailed route, no ECO).

The first placement stopped on the scan chains::

   Error: place.tcl, 122 scan: 7945 flops do not fit 9 chains of 880

The table's 24 link marks and the sender's registered transfer added 30
flip-flops to the 7,915 of top-congestion-10. The chains may now hold 890
(commit 80b702e), and they hold 883.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - top-congestion-10
     - top-replay-1
   * - cells after synthesis
     - 41,672
     - 41,761
   * - setup after placement repair
     - -27.8 ps, TNS -0.06 ns
     - -31.9 ps, TNS -0.08 ns
   * - setup and hold after the tree's repair, legalized
     - -87.8 ps; +7.4 ps, +4.4 ps at FF
     - -72.3 ps, TNS -1.8 ns; +11.0 ps, +3.3 ps at FF
   * - hold buffers from that repair
     - 2,347
     - 3,036
   * - global route overflow
     - 3, near bank 0's north-east corner
     - 0
   * - setup and hold at global route
     - -190.0 ps; -35.1 ps, -37.9 ps at FF
     - -156.4 ps; +3.8 ps, -19.1 ps at FF
   * - route markers after twelve passes
     - 95
     - 25
   * - final stage, extracted: setup, TNS
     - -123.9 ps, -18.7 ns
     - -115.8 ps, -10.1 ns
   * - final stage: hold at SS and FF
     - -60.2 ps, -33.4 ps
     - +7.4 ps, -17.6 ps
   * - cells routed, hold buffers (``make targets``)
     - 50,201, 2.38% of the area
     - 51,202, 3.03% of the area

The detailed route took 59 minutes on 12 threads (24,744 markers after the
first pass, 31 after the seventh, 25 after the twelfth). The cluster in the
horizontal channel at x = 130 um is gone with the global route's overflow.
Of the 25 markers, 21 lie at the banks' edges: 18 on bank 1's west edge at
x = 176.256 um and 3 on bank 0's east edge at x = 137.16 um, where a wire
jogs on M6 into the bank's M6 blockage and supply pins. The others are one M3
short at (124.76, 169.83) um and one M7 short on ``bank_fill_line[104]`` at
x = 213.63 um.

Setup
-----

Sign-off reads 397 failing endpoints at SS (TNS 9.9 ns). The join store's slot
gates, the worst class of top-congestion-10, no longer fail. The worst
classes, from the sign-off's endpoint table:

.. list-table::
   :header-rows: 1

   * - Worst slack
     - Endpoints
     - Class
   * - -115.8 ps
     - 50
     - a request head's valid through the crossbar into the banks' request
       inputs
   * - -75.9 ps
     - 5
     - bank 2's ``scan_out`` to the top's ``scan_out`` ports
   * - -75.3 ps
     - 8
     - the fill tag into the list macro's read address
   * - -69.1 to -35.0 ps
     - 10
     - the miss sender's read grant and ``miss_ready`` into the message
       register and its gates
   * - -59.5 ps
     - 252
     - bank 1's outputs into the request buffers' head data
   * - -55.6 to -20.1 ps
     - 21
     - bank 1's outputs into the joins' and the credit counters' registers
   * - -30.3 ps
     - 3
     - the walk's tail flag into its pick register

Hold passes at SS. At FF and TT it fails at the request ports, where the
request buffers' next registers stand later than the port budget's reference
register (``req0_data[37]`` into ``next_data_q[37]``, -17.4 ps at FF on 275
endpoints).

Sign-off
--------

``signoff run signoff/tl1_top.toml --record -j 8`` (folder
``build/signoff/tl1_top``) on the final stage's database.

.. list-table::
   :header-rows: 1

   * - Check
     - top-congestion-10
     - top-replay-1
   * - setup at SS
     - -123.9 ps, 991 endpoints, TNS 18.5 ns
     - -115.8 ps, 397 endpoints, TNS 9.9 ns
   * - output setup at SS
     - -77.7 ps (``scan_out[21]``)
     - -75.9 ps (``scan_out[21]``)
   * - hold at SS, TT, FF
     - -59.6, -31.1, -32.0 ps
     - passes, -7.0, -17.4 ps
   * - slew pins over the limit at SS, TT, FF
     - 119, 18, 18, and ``scan_in[1]`` without a buffer
     - 59, 8, 7
   * - shorts in the trace, LVS shorts
     - 34, 6
     - 10, 2
   * - clocks (port-register skew)
     - 52.8 ps against 46.9 ps
     - passes
   * - IR drop
     - 1.77% on VDD, 1.92% on VSS
     - passes

The whole run::

   SIGNOFF FAIL tl1_top (not signed off): 22 passed; failed: clocks; open: routing, drc, lvs, slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

``clocks`` failed only on its pending row, which had nothing left to cover::

   fail pending/*: nothing fails under the pending row tl1_top:clocks: remove the row

Port-register skew is now 34.7 ps against 46.9 ps (52.8 ps in
top-congestion-10). The row was removed. The deck finds 4 of M6.AUX.3 at the
jogs inside bank 1's west edge, and nothing in the horizontal channel. IR drop
is 1.91% on the worse rail, and the block draws 265.7 mW.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make flat-timing`` (six sessions)
     - function setup -156.5 ps at SS, worst into ``u_bank1/s0_data[3]``;
       hold +7.4 ps at SS and -8.0 ps at FF in both modes; bank-boundary
       window 84.5, 73.6 and 65.6 ps at SS, TT and FF, widest at
       ``u_bank1/fill_beat`` (the top's register at 422.6 ps, the bank's at
       505.7 to 507.1 ps at SS); skew over flip-flops and macros 152.9 ps;
       insertion 575.6 ps and tap spread 2.2 ps pass
   * - ``make flat-timing-damage``
     - the missing SPEF, the heavy parasitics and 300 ps of hold uncertainty
       at SS each fail, the last on ``hold WNS (func SS) -284.6 ps``
   * - ``make targets``
     - hold buffers 3.03%, SLVT 0%, channels 39.10 um (miss)
   * - ``make scan-shift``
     - 33 chains, 24,545 flip-flops, longest 883, 1,830 shift cycles, all
       pass; the damaged bank netlist fails
   * - ``make reset-x``
     - RTL and netlists of both levels pass; the damaged RTL fails

The flat script's first sessions of this run stopped on its own faults: the
timer has no ``all_fanin``, so the script now uses ``get_fanin``, and in shift mode
the ``scan_en`` port stood among a bank pin's startpoints. The damaged hold
constraint first stopped on its sourced file. The figures above come from the
runs after those fixes.

Not done
--------

No ECO was run on this route, so the request ports' hold at FF, the slew
pins and the 25 markers stay as the route left them. Channels and die area
are unchanged.
