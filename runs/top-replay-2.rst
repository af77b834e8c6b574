top-replay-2: the fill tag's range check, laid out
==================================================

This run lays out commit 050bc1f, in which the miss table accepts a line fill
only when its miss tag names an entry. Before it, the accept read the table's
24-bit status vectors with the fill's 5-bit tag, so tags 24 to 31 read past
their ends. The language leaves such a read unknown, and the synthesized
accept for those tags was whatever the synthesis tool chose. The top was
rebuilt from synthesis on bank-rebuild-1's views with the flow and settings of
top-replay-1 (build ``top``, ``make top-gds TOP_GROUTE_PASSES=15
TOP_ALLOW_OVERFLOW=1 TOP_ROUTE_END_ITER=11``, 4 threads and 12 for the
detailed route, no ECO). The bank was not rebuilt, since no bank file changed.

The fault and its test
----------------------

The top's four-state reset bench now sends stray line fills with miss tags
24 to 31, eight on the idle block and eight during traffic while line reads
are outstanding (commit 994163b). On the RTL of 0d31515 it fails::

   error: cycle 1229 (idle): rsp0_valid is unknown
   result: FAIL 11161 unknown values or faults

On the RTL of 050bc1f, and on this run's routed netlist, it passes::

   reset-x top RTL: PASS ... 514 requests (98 pairs), 514 responses, 322 line reads, 322 fills, 6 of 6 packets answered, 16 stray fills
   reset-x top netlist: PASS ... 514 requests (98 pairs), 514 responses, 322 line reads, 322 fills, 6 of 6 packets answered, 16 stray fills (372 s)

The top netlist that ``make reset-x`` wrote from top-replay-1 also passes the
new bench (a run outside the build, 383 s, with the bench before its last
edit, which only limits the messages printed), so that layout ignored these
fills in the states that the bench reaches. The main bench's new stray-tag
rounds pass on 0d31515 with sign-off's seed 1, because Verilator gives each
read past a vector's end a constant set by the seed. Of seeds 1 to 100 only
seed 84 fails there. Both benches fail on a copy of the RTL that takes tags 24
to 31 as entries 8 to 15.

``signoff run signoff/tl1_top.toml --only
lock,design,bench,coverage,mutants`` passes on the trees of commits 994163b
and fb74f62 (the second only moves the rounds' restart into a task): 14 of
14 bench items, 99.79% of lines and 99.71% of branches, 30 of 30 mutants and
20 of 20 in control logic.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - top-replay-1
     - top-replay-2
   * - cells after synthesis
     - 41,761
     - 41,663
   * - setup after placement repair
     - -31.9 ps, TNS -0.08 ns
     - -37.3 ps, TNS -0.08 ns
   * - setup and hold after the tree's repair, legalized
     - -72.3 ps, TNS -1.8 ns; +11.0 ps, +3.3 ps at FF
     - -70.2 ps, TNS -5.3 ns; +6.7 ps, +4.9 ps at FF
   * - hold buffers from that repair
     - 3,036
     - 3,694
   * - global route overflow
     - 0
     - 0
   * - setup and hold at global route
     - -156.4 ps; +3.8 ps, -19.1 ps at FF
     - -154.4 ps, TNS -31.9 ns; -23.3 ps, -15.5 ps at FF
   * - route markers after twelve passes
     - 25
     - 36
   * - final stage, extracted: setup, TNS
     - -115.8 ps, -10.1 ns
     - -123.6 ps, -34.3 ns
   * - final stage: hold at SS and FF
     - +7.4 ps, -17.6 ps
     - -37.4 ps, -17.4 ps
   * - bank taps, extracted, SS
     - 298.6 to 300.8 ps
     - 338.7 to 340.7 ps (303.8 ps on the tree stage's estimate)
   * - cells routed, hold buffers (``make targets``)
     - 51,202, 3.03% of the area
     - 52,598, 3.63% of the area

The detailed route took 76 minutes on 12 threads (26,806 markers after the
first pass, 79 after the eighth, 36 after the twelfth). As in top-replay-1,
most markers lie where a wire just inside bank 1's west edge (x = 176.26 um)
or bank 0's east edge (x = 137.0 um) jogs on M6 into the bank's blockage and
supply pins: 20 at the west edge and 9 at the east edge. The other 7 lie in
the cross near (124.8, 159) um, at (130.67, 157.48) um and at the banks'
north edges at y = 176.2 um.

Every figure moved with the range check in the miss table, which shows
how far this flow's results lie from convergence: the same settings give
setup TNS of 10 or 34 ns and 25 or 36 markers. The bank taps arrive 35 to
37 ps later on extracted wires than on the tree stage's estimate, and about
40 ps later than in top-replay-1, which takes the flat insertion delay past
its limit. The cause was not traced.

Setup
-----

Sign-off reads 1,256 failing endpoints at SS (TNS 34.0 ns). The worst paths,
from its report:

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
   * - -123.6 ps
     - a join's event register into credit counter 2's take registers
   * - -106.1 ps
     - the fill tag (``line_tag[1]``) through the table's status select and
       the fill accept into the list macro's read address (-75.3 ps in
       top-replay-1)
   * - -99.0 ps
     - bank 1's outputs into a join's event register
   * - -94.5 ps
     - a request head's valid into ``u_bank1/req_data``
   * - -82.5 ps
     - output setup, bank 2's ``scan_out[0]`` to ``scan_out[21]``

The fill tag's path now holds the range check as well as the status select.
Whether the check adds a gate to the slowest branch was not traced. Hold
misses at SS, TT and FF on 40, 17 and 35 endpoints, worst -37.4 ps at SS,
from one miss-table key register into the scan input of the next on its
chain (``g_key[17]`` into ``g_key[4]``).

Sign-off
--------

``signoff run signoff/tl1_top.toml --record -j 8`` (folder
``build/signoff/tl1_top``) on the final stage's database.

.. list-table::
   :header-rows: 1

   * - Check
     - top-replay-1
     - top-replay-2
   * - setup at SS
     - -115.8 ps, 397 endpoints, TNS 9.9 ns
     - -123.6 ps, 1,256 endpoints, TNS 34.0 ns
   * - output setup at SS
     - -75.9 ps (``scan_out[21]``)
     - -82.5 ps (``scan_out[21]``)
   * - hold at SS, TT, FF
     - passes, -7.0, -17.4 ps
     - -37.4, -22.7, -17.4 ps
   * - slew pins over the limit at SS, TT, FF
     - 59, 8, 7
     - 73, 1, 1
   * - shorts in the trace, LVS shorts
     - 10, 2
     - 16, 3
   * - IR drop
     - passes
     - passes

The whole run::

   SIGNOFF FAIL tl1_top (not signed off): 22 passed; failed: levels; open: routing, drc, lvs, slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` failed only because the bank's sign-off report predated the
change::

   fail tl1_bank: build/signoff/tl1_bank/report.json says PASS, but changed since: rtl/tl1_miss_table.sv

The bank's bench is the top's bench, so its report reads the miss table too.
``make signoff-bank`` on bank-rebuild-1's bank and the tree of commit fb74f62
gives ``SIGNOFF PASS tl1_bank: 28 passed``, and ``signoff run
signoff/tl1_top.toml --only lock,levels`` then passes.

The deck finds 6 of M6.AUX.3 at the jogs inside bank 1's west edge and 2 of
M4.S.1 in the cross at (124.99, 158.78) um. IR drop is 1.80% on the worse
rail, and the block draws 267.2 mW.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make flat-timing`` (six sessions)
     - function setup -176.9 ps at SS, worst from a join's event register
       into ``u_bank1/s0_data[74]``; hold -37.4 ps at SS, -22.7 ps at TT and
       -17.4 ps at FF in both modes; bank-boundary window 89.8, 69.3 and
       59.1 ps at SS, TT and FF, widest at ``u_bank3/fill_data[4]``; skew
       over flip-flops and macros 150.8 ps; insertion 615.6 ps (limit
       595 ps, a miss); tap spread 2.0 ps passes
   * - ``make targets``
     - hold buffers 3.63%, SLVT 0%, channels 39.10 um (miss)
   * - ``make scan-shift``
     - 33 chains, longest 883, 1,830 shift cycles, all pass; the damaged
       bank netlist fails
   * - ``make reset-x``
     - RTL and netlists of both levels pass, with the stray tags; the
       damaged RTL fails

Not done
--------

No ECO was run on this route, so the scan chain's hold misses in the miss
table, the slew pins and the 36 markers stay as the route left them. The
ECO stage (``make top-eco``, ``flow/top/eco.tcl``) stays in the tree and
in the flow's targets as before. Channels and die area are unchanged.
