bank-rebuild-1: the bank rebuilt from an empty build folder
===========================================================

The build folder was empty at the start of this run, so the bank was rebuilt
from synthesis with the flow of bank-route-10 (``make bank-gds bank-abstract
BANK_ABSTRACT_SOURCE=final`` at commit 074cbe0, whose bank RTL and bank flow
are those of e2c6868, pinned to 8 threads and 10 for the route and the ECO).
It took 1 hour 52 minutes from synthesis to the three timing views.

Results
-------

Every figure repeats bank-route-10's.

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - bank-route-10
     - bank-rebuild-1
   * - setup after global route
     - -91.6 ps
     - -91.6 ps
   * - route markers after the first pass, then at the end
     - 873, 0
     - 873, 0
   * - setup on the routed bank, before the ECO
     - -61.1 ps
     - -61.1 ps
   * - final setup, hold at SS, hold at FF
     - +8.7, +24.0, +9.0 ps
     - +8.7, +24.0, +9.0 ps

Sign-off
--------

``signoff run signoff/tl1_bank.toml --record -j 6`` (folder
``build/signoff/tl1_bank``)::

   SIGNOFF PASS tl1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It read setup +8.7 ps and hold +9.0 ps, 21,061 synthesized cells and
44.9 mW. DRC ran on 40 of the die's 196 windows.
