top-synth-2: the top's cells by unit
====================================

The top came out of top-synth-1 at 40,896 cells against the 17,000 that the
plan counted from its flip-flops. This run shows where the cells are, removes
the logic that was duplicated, and corrects the plan.

``scripts/top_units.py`` synthesizes ``tl1_top`` with the bank and the register
files as black boxes and keeps each unit as a module of its own, with
everything below a unit (gated registers, arbiters) flattened into it. It maps
to the slow RVT cells with the top's cell exclusions and prints the cells of
each unit::

   python3 scripts/top_units.py --bank-lib build/bank_fill/tl1_bank_SS.lib

It was run on the RTL of commit a62ccef (before) and of commit 9042376
(after), with the bank views of bank-route-5. It stops when a view or a unit
is missing, as it did when it was given no bank view.

Result
------

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells before
     - Cells after
     - Flip-flops after
   * - join (with its slot store and response registers)
     - 2
     - 12,698
     - 12,698
     - 2,838
   * - miss table
     - 1
     - 9,133
     - 9,121
     - 2,114
   * - replay walker (with its output queue)
     - 1
     - 6,253
     - 5,629
     - 542
   * - install sequencer
     - 1
     - 3,226
     - 3,312
     - 240
   * - request buffers
     - 2
     - 1,756
     - 1,756
     - 634
   * - miss sender
     - 1
     - 1,606
     - 1,900
     - 171
   * - crossbar
     - 1
     - 1,301
     - 1,301
     - 62
   * - fill receiver
     - 1
     - 1,188
     - 1,186
     - 551
   * - credit counters
     - 4
     - 389
     - 395
     - 52
   * - staging buffer, reset pipeline, glue
     -
     - 30
     - 30
     - 2
   * - total
     -
     - 37,580
     - 37,328
     - 7,206

``make top-synth`` (flat, timing-driven) on the same two commits:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - cells, with the 4 banks and 9 register files
     - 41,208
     - 40,889
   * - flip-flops
     - 7,127
     - 7,200
   * - standard-cell area
     - 5,257.5 um2
     - 5,245.3 um2

Diagnosis
---------

Storage and wide selects that serve the function make up the top. The two
joins hold 2,048 flip-flops of slot texels, the miss table 1,152 of keys, the
fill register 512 and the replay output queue 423. The selects are the
replay's four 16-to-1 texel selects of 32 bits, the 24-entry key compare, the
key select of the miss sender and the header select of the install sequencer,
each port's 4-to-1 select of the banks' quads in the join and the join's slot
reads. The miss sender and the install sequencer read different entries in
one cycle, and a miss needs both a line read and an install, so their two
selects stay. One read port for both would halve the miss rate that the link
can carry.

Two pieces of logic were duplicated and are removed. The miss table and the
replay walk each compared every entry's head with its tail, and the walk now
uses the table's result. The walk read an entry's head through three 24-to-1
selects, and its own entry and the picked entry now share one. The replay
walker drops by 624 cells.

Three timing fixes of the same change add cells. The miss sender's spare
entry adds 65 flip-flops (miss sender +294), and the registered install pick
adds 8 (install sequencer +86). The fill receiver's registers now load with
every fill-link message, which leaves its count as it was.

The flat synthesis moves more between netlists than the change itself does.
An intermediate netlist of the same change, with 26 more flip-flops in the
fill receiver than the final one, came out at 41,822 cells, so the flat count
is not a measure of a change of a few hundred cells. The unit synthesis
changes only the units that the RTL changed.

The top's size is therefore about 41,000 cells, and the specification's
budget now says so. The plan's 17,000 cells counted the flip-flops but not the
selects. The specification's limit for the top is 34,000 cells, which this
top exceeds. Sign-off's size check allows 1.5 times that limit (51,000
synthesized cells), so it still passes.

The top's 7,200 flip-flops fill its 9 scan chains of 800 exactly. A netlist
of this change with 26 more flip-flops stopped in placement with
``scan: 7226 flops do not fit 9 chains of 800``, so any further flip-flop at
the top needs another chain, which adds a scan port.

What was not run
----------------

The unit synthesis uses the RVT cells only and a plain ``abc`` mapping. Its
total is 8.7% below the flat synthesis, whose timing-driven mapping also uses
LVT cells. The units' shares, not their exact counts, are what it gives.
