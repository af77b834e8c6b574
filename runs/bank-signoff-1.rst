bank-signoff-1: the routed bank of bank-route-3, written before extraction
==========================================================================

Sign-off's routing and DRC checks on bank-route-3 found 14,830 M2 minimum-area
markers, 8,754 V1 enclosure markers and thousands of corner-spacing markers,
although the router had ended with 12. The routing check's note gave the
cause: ``extract_parasitics`` drops the router's patches from the database in
memory, and the bank's ECO stage extracted the routed wires before it wrote
``final.odb``. Extraction now runs in a stage of its own (``extract.tcl``),
which writes ``5_2_route.spef`` for the ECO stage to read.

The routed database of bank-route-3 (``5_2_route.odb``, 24 passes, 12 markers)
was taken through the new extraction stage and the ECO stage with
``BANK_ECO_REPAIR=0`` (fill only), streamed to GDS, and given a whole
``signoff run`` with ``--record``, in a build folder of its own
(``-D bank=...``). The bank's RTL and pins are those of bank-route-3, so its
six pin shorts remain.

Sign-off
--------

From the run's summary::

   SIGNOFF FAIL tl1_bank (not signed off): 20 passed; failed: drc, record;
   open: mutants, routing, lvs, slack, clocks, electrical

``drc`` and ``record`` failed only on their pending rows, which no longer
had anything to hold. The deck found no marker in its 40 windows, and the
GDS holds every database wire. The record was written (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Check
     - bank-route-3 (final written after extraction)
     - bank-signoff-1 (written before extraction)
   * - routing
     - 17 of 20 rule items fail (min area, corner spacing on M2 to M6)
     - 12 end-of-line keep-outs on M6 at the pins, and 6 shorts
   * - drc
     - 7 of 9 items fail (V1 enclosure 8,754, M3 corner spacing 1,159)
     - passes (0 markers)
   * - lvs
     - 6 shorts, 4 M2 wires missing from the GDS
     - 6 shorts
   * - gatesim, IR
     - pass, 0.94%
     - pass, 0.94%

Timing is that of the routed bank without repair: setup -47.3 ps at SS (94
endpoints, miss offer data behind the queue's valid bits), output setup
-15.3 ps at ``miss_data[59]``, hold -27.5 ps at FF (185 scan inputs between
queue entries), slew up to 0.591 ns on 22 pins, and port skew 55.5 ps against
46.9 ps. Power is 45.8 mW on the workload, 39.0 mW of it in the macros
(estimated from the specification's macro powers).

The ``mutants`` check could not run in the whole run: its run of the bench
without a mutant failed in ``+test=pairs``, because the testbench was being
edited while the run read it. Run again on the finished testbench
(``--only mutants``), it passes. Its six survivors (0, 10, 14, 29, 92 and 103)
are those that the testbench guide lists as unobservable at the watched ports.

The project's scripts on the same bank (``scripts/scan_shift.py``,
``scripts/reset_x.py``, ``make targets``) passed: 6 chains of at most 672
flip-flops shift in order, no control output is unknown after reset, hold
buffers are 6.54% of cell area, utilization 51.61%, insertion delay 241.7 ps
and skew 65.4 ps at SS on extracted wires. The chain record of this placement
was overwritten by bank-route-4, so the bank's shift ran without it (the top's
ran with its own).

Timing ECO
----------

The ECO stage now locks every cell that keeps its master while the new cells
are legalized, counts a net whose pins changed as touched, repairs setup with
``scan_en`` low and hold in both modes, and limits its route's passes. On a
copy of bank-route-3, legalization then kept every routed wire (24,832 cells
held, 1,287 nets touched), and the router started cleanly where it had
stopped before on 1,275 broken nets. Its repair inserted 718 hold buffers at
a margin of 8 ps. The route was stopped after 80 minutes, because its passes
took about 40 minutes each at four threads (1,884 markers after the first).
That copy also ran without the LVT Liberty loaded, so its repair and slack
are not figures of the flow. At that rate the ECO, as written, takes hours, so its repair did not land.

bank-route-4
------------

The bank was also started again from its pin stage, with the stretch-end
clearance that removes the six shorts and with global-route reserves of 50%
on M2, 40% on M3 and 20% above (25% everywhere before). Its detailed route
left 7,059 markers after the first pass (9,351 in bank-route-3) and 1,668
after the second (2,509), at 22 and 32 minutes a pass on ten threads. It was
stopped in its third pass, because the remaining passes, the antenna re-route
and the ECO would have taken several hours more.

Not run or open
---------------

The bank with the pin fix has no routed database. Setup, hold, slew and port
skew still miss, since no repair ran after routing. The first pass of the
router's markers (a copy of bank-route-4's global route, pass 0 alone at eight
threads, 10,126 markers) lie mostly on M2 (2,874 end-of-line keep-outs, 573
shorts) in the logic band below the data macros (y from 0 to 45 um), which
points at the cell density there rather than at the macros.
