top-synth-1: first synthesis of the top
=======================================

Run ``make top-synth`` at commit 563bc63 (OpenROAD-flow-scripts synthesis at
the slow corner, the banks as black boxes from their abstract and slow view).

Result
------

From ``build/top/synth/reports/synth_stat.txt``:

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Synthesized
   * - standard cells
     - 17,000
     - 40,896
   * - flip-flops
     - 5,700
     - 6,909
   * - standard-cell area
     - about 2,850 um2
     - 5,190 um2 (2,010 um2 of flip-flops)
   * - macros
     - 9 register files
     - 9 register files (2,105 um2), 4 banks

The specification's cell limit for the top is 34,000, so the size check
(at most 1.5 times that) still has room. ``signoff run --early`` on this
netlist passes lock, sdc, constrained and exceptions (run
``build/signoff/lead-top-early``).

Diagnosis
---------

The plan counted the top's logic from its flip-flops. The wide selects are
what it left out: the replay's texel select (four 16-to-1 selects of 32 bits
from the staging line), the 24-entry key compare and the 24-to-1 key selects
of the miss sender and the install sequencer, the crossbar's 4-to-1 selects
of 75-bit request words for each bank, and the join's slot reads. Flip-flops
came out 21% above the plan, other cells 2.4 times above it.

The cross of two 12 um channels around banks of 137.16 um is about
6,730 um2, of which the register files and their keep-outs take about
2,400 um2. The top's cells, before scan, repair and the clock tree, need
5,190 um2, so the cross cannot hold them at any density (DR-8 confirmed).
With 15% growth for scan, buffering and the tree, and rows filled to 65%,
the cross needs about 11,700 um2, which two channels of about 22 um would
give.

Follow-up
---------

The floorplan of the plan cannot hold this top. The change is an
architecture decision, since the 12 um channel is one of the specification's
targets: either wider channels (about 22 um), or logic moved out of the
cross. The top's floorplan, pins and grid scripts run on the plan's cross as
it is; placement of the real top stops because its cells do not fit
(see top-place-1).
