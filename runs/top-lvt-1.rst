top-lvt-1: the top's RTL timing fixes and LVT synthesis, judged at placement
===========================================================================

On top-congestion-9's routed top, setup at SS missed by 167.8 ps on 2,765
endpoints. The worst classes were the banks' ``quad_valid`` into the joins'
response data gates (-167.8 ps) and slot registers (-125.4 ps), ``req_ready``
through the crossbar into the request buffers' head gates (-141.6 ps), the miss
sender's read pick into its message register (-150.3 ps), the fill tag behind
``fill_valid`` (-122.0 ps) and the tag into the list read address (-131.3 ps).
The top's own paths ran through RVT gates and buffers, many of them weak
buffers on wide nets (a BUFx2 driving 15 loads at 200 ps of slew).

This run took the top from synthesis to global route with three RTL changes
(commit 4cb15ab) and LVT synthesis (commit e5c493a), on bank-route-9's views
(build ``top10e``), to judge them before the bank's rebuild was ready.

* The join registers each port's selected bank result and takes every slot
  decision from that register, so a quad lands one cycle later and the hit
  latency is 8 cycles (at most 10).
* The request buffers' gates open from registers and the port alone, and the
  late issue selects the head's word.
* The fill tag loads in every cycle.
* Synthesis maps the top's logic and flip-flops to LVT alone, and setup repair
  keeps to LVT. Hold repair may still use RVT buffers, and the clock tree keeps
  its RVT cells.

The first placement stopped on the scan stitch::

   Error: place.tcl, 122 scan: 7915 flops do not fit 9 chains of 840

The joins' 548 arrival registers took the top from 7,295 to 7,915 flip-flops,
so the chains were allowed 880 (commit d7bb409), and the run was repeated.

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - top-congestion-9
     - top-lvt-1
   * - cells after synthesis
     - 39,878 (36,036 RVT)
     - 41,672 (70 RVT)
   * - setup after placement repair
     - -47.8 ps, TNS -21.1 ns
     - -31.6 ps, TNS -2.1 ns
   * - setup after the tree's repair, legalized
     - -162.6 ps, TNS -176.1 ns
     - -92.5 ps, TNS -28.9 ns
   * - hold buffers from that repair
     - 1,757
     - 2,960
   * - setup after global route
     - -121.1 ps, TNS -43.5 ns
     - -207.5 ps, TNS -41.3 ns

The global route's worst slack fell while its total fell too. Its worst path
was not read: a separate session that repeated the stage's route timed the
taps at 119.9 ps against the stage's 235 ps and was not used. The run was not
routed further, because the rebuilt bank (bank-route-10) was ready, and its
top is recorded in top-congestion-10.
