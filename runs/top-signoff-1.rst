top-signoff-1: sign-off, flat timing and the project's scripts on the first routed top
=====================================================================================

The top of run top-route-4 (one detailed-route pass, 40,756 markers) was given
a whole ``signoff run`` with ``--record``, flat timing in both modes and the
project's scripts, in its own build folder. The bank views were those of run
bank-route-3 (its final LEF, GDS and Liberty), because bank-route-3 is the
bank whose pins the top was routed to. The run is a first reading of every
check on a top whose route is far from clean, and most of its misses follow
from that route.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, size, design, bench, coverage, gatesim, equiv, placement, grid,
       crossings, power, parasitics, corners, sdc, constrained, exceptions
   * - not applicable
     - antenna (the kit has no antenna rules)
   * - open
     - structure, rtl, lvs, macros, electrical, slack, clocks, routing, ir
   * - not ended
     - drc, mutants, levels and record

``structure`` failed on 31 unread inputs, bits [568:544] and [527:522] of
``fill_data``, which the fill-link message leaves without a field. They are
now listed in the configuration, and the check passes on the same netlist
(``--only structure``).

``rtl`` failed on 1,471 registers, all through 34 registers of the RTL that
have no partner in the netlist: bits [63:39] and [31:29] of the list record,
which are always loaded with zero, and pair flags that the credit counters and
the joins both register, which synthesis merges. They are now listed under
``[[retimed]]``, and the check passes on the same netlist (``--only rtl``).

The open items:

- ``slack``: setup -620.1 ps at SS (3,107 of 16,509 endpoints), from the miss
  receiver's state to the enable of a cloned clock gate in the install
  sequencer's fill header. Output setup misses by 346.2 ps at ``miss_valid``,
  from the registered reset. Hold misses by 114.5 ps at FF (1,680 endpoints,
  line registers into the staging register files' write data).
- ``clocks``: port registers are clocked up to 118.6 ps from their mean at SS,
  against 46.9 ps (1,798 of 1,972), and 25 clock pins in the miss table see a
  247 ps clock slew at TT.
- ``electrical``: 699 pins over the slew limit at SS, the worst on the scan
  enable of a cloned clock gate (0.567 ns). Ports ``scan_in[2]`` to
  ``scan_in[4]`` reach logic without a buffer.
- ``ir``: 11.3% on VDD and 19.0% on VSS, both at the staging register files
  in the south arm (about x = 172 um), against 2%. The grid is fed from its
  M9 pin shapes.
- ``lvs``: 1,551 shorts, which the unfinished detailed route leaves.
- ``routing``: 39 of 42 rule items fail, the unfinished route again.
- ``drc``: the deck runs on each of the top's 205 windows, and at two jobs
  it had done 160 after about 80 minutes when the run was stopped, together
  with a second run of the check alone at ten jobs. Neither gave a result, so
  ``levels`` and ``record`` were not reached either, and the top has no row
  in ``runs/signoff.csv``. Its ``mutants`` figure comes from ``make
  function`` (passes, one survivor).
- ``macros``: the bank's final LEF differs from the abstract that the top
  was routed with (the bank's pin-stage abstract) in its obstructions.

Flat timing
-----------

``make flat-timing`` on this top and bank-route-3's bank, both extracted
(build folder ``sta/r4``)::

   flat: func SS setup WNS -620.1 ps TNS -932975.5 ps, hold WNS -87.9 ps TNS -19217.5 ps
   flat: func FF setup WNS -55.5 ps TNS -1089.2 ps, hold WNS -114.5 ps TNS -48339.7 ps
   flat: shift SS setup WNS 3124.6 ps TNS 0.0 ps, hold WNS -98.6 ps TNS -21994.5 ps
   flat: shift FF setup WNS 4202.3 ps TNS 0.0 ps, hold WNS -114.5 ps TNS -53068.1 ps
   flat: target tap spread                      50.1 ps, limit <= 10.0 ps, MISS
   flat: target insertion delay                807.4 ps, limit <= 595.0 ps, MISS
   flat: target skew over the flip-flops       249.7 ps, limit <= 100.0 ps, MISS

At SS the four taps arrive at 292.1, 326.5, 277.6 and 327.7 ps (banks 0 to
3), so the east banks' taps are 35 to 50 ps late. The flip-flops are clocked
between 451.2 and 700.9 ps, and the top's register files up to 807.4 ps.

Project scripts
---------------

On the same pair of databases:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scan_shift.py``, top
     - passes: 33 chains, 23,235 flip-flops, longest 792, in order, with the
       banks' chains through their netlists (809 s)
   * - ``reset_x.py``, top netlist
     - passes: 1,024 reset cycles, 1,200 with traffic, 683 requests
       answered, no control output unknown
   * - ``make targets``, top
     - hold buffers 5.08% of cell area and SLVT 0% pass; the four channels
       are 39.10 um against 12 um
   * - the same scripts on the bank
     - pass (see run bank-signoff-1)

The scripts' runs on damaged inputs were not repeated here.

Not run or open
---------------

A clean detailed route of the top, and with it LVS, routing and DRC that mean
something. The IR drop at the staging register files needs its own look at
the grid over the south arm before the next route.
