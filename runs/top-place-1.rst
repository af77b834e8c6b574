top-place-1: the real top in the plan's cross
=============================================

Run ``make top-place`` at commit 563bc63 on the netlist of top-synth-1, with
the bank abstract of bank-place-1 (133.92 um square), 12 um channels, and the
nine register files along the vertical channel.

Tool lines
----------

From ``build/top/3_place.log``::

   [INFO GPL-0016] Core area:                   78364.161 um^2
   [INFO GPL-0017] Fixed instances area:        74556.784 um^2
   [INFO GPL-0018] Movable instances area:       6435.678 um^2
   [INFO GPL-0019] Utilization:                   169.032 %
   [ERROR GPL-0301] Utilization 169.032 % exceeds 100%.

Diagnosis
---------

The floorplan, grid and pin stages passed, with the die at 279.882 x
279.990 um. After the scan swap and the port buffers the top's cells take
6,436 um2, and the cross leaves 3,807 um2 outside the banks, the register
files and their keep-outs. The plan's cross holds 59% of the top as
synthesized. This confirms DR-8 with the real netlist (see top-synth-1 for
the cause and the size of cross that would hold it).

The same run with the 137.16 um bank of bank-place-2 (top-place-2, commit
a87b086) gave a die of 286.362 x 286.470 um, 3,943 um2 of free rows and 163.2%
utilization, so the cross holds 61% of the top.

Follow-up
---------

None within the current plan: the channel width is one of the
specification's targets. The closing figures and the proposal go to the
owners of the specification. The top's global route and clock tree stages
have run only on script tests, not on this design.
