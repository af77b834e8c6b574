top-ir-1: a grid for the register files' column
================================================

Sign-off read 11.4% on VDD and 20.2% on VSS at the staging register files in
run top-signoff-2, against the specification's 2% for the top. This run
rebuilt the grid from the floorplan and judged it with sign-off's own IR
check on the routed top of top-route-5.

Cause
-----

Sign-off's IR check takes each register file at 7.3 to 7.5 mW: 5.9 mW from the
kit's Liberty (1.345 pJ an edge on ``rclk`` and ``wclk`` at 1.067 GHz, and
leakage) and the specification's 1.4 or 1.6 mW added on top. The nine files
draw 65.9 mW a rail, in one column 8.36 um wide. The record of top-signoff-2
gave 65.6 of 79.6 mW. Those figures came from an ``analyze_power_grid`` probe
that read the power report of the top's own instances and left out the four
banks, which sign-off counts at 46.0 mW each (264.8 mW a rail in all).

Each file's M4 pins met two M4 to M5 connections, three M6 straps and one M7
strap of each rail, and each rail had one M8 and one M9 strap every 50 um, none
for VSS in the south 56 um. Sign-off's solver draws a macro's current from the
middle of each of its supply pins. The current of every M4 pin therefore ran
along the pin to the nearest M5 strap, and each bank's current ran along its
M6 pins to the M7 strap nearest its centre line, 4.4 um away in the east banks.

Fix
---

``flow/top/pdn.tcl`` now fills M8 and M9 with 2.0 um straps 1.0 um apart,
gives each register file M5, M6 and M7 straps of its own with an M5 pair on
its centre line, gives each bank M7 pairs in its own frame with one pair
straddling its centre line (the clock pin stays in the 1.8 um lane between),
adds an M5 pair beside the register files' pin edge, and phases the bump
array so that the register files' column lies between a VDD and a VSS bump
column. The specification's power section gives the derivation. The grid
stage stops when a bank or a register file has no strap pair at its centre
line. Moved off its centre line by 2.7 um, the bank pair stopped the stage::

   ERROR: no VSS M7 strap within 1.5 um of the centre line of u_bank0

The grid was built on a copy of ``final.odb`` with its supply wiring and bump
pins removed, so that the signal wiring stayed as routed, and judged with::

   signoff run signoff/tl1_top.toml -D top=build/top_pdn -D bank=build/bank_fill --only ir -j 2

The banks' power comes from their own sign-off run, which the command looks
for under ``build/signoff``. A first run without it loaded the banks at 0 W
and read 1.22% and 1.23%. With it::

   pass drop/VDD: 1.2913 % (at most 2), 8.14 mV at input205 (160.542, 0.81)
   pass drop/VSS: 1.3062 % (at most 2), 8.23 mV at u_miss_path.u_staging.g_macro[7].u_stage.u_macro (172.066, 193.008)
   fail pending/*: nothing fails under the pending row tl1_top:ir: remove the row

The steps were chosen with the same solver, loaded with the instance powers of
top-signoff-2, which reproduced that run's 11.45% and 20.18%:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - top-signoff-2
     - 11.45%
     - 20.18%
     - staging files, south arm
   * - M8 and M9 filled
     - 3.85%
     - 3.87%
     - staging files
   * - bump array phased to the column
     - 2.84%
     - 2.25%
     - staging files
   * - own M5, M6 and M7 straps over the files
     - 1.99%
     - 1.64%
     - south edge of the vertical channel
   * - bank M7 pairs at the centre line, M5 pair beside the files
     - 1.54%
     - 1.70%
     - staging files
   * - M5 pair on each file's centre line (this run)
     - 1.29%
     - 1.56%
     - staging files
   * - sign-off's check, this run
     - 1.29%
     - 1.31%
     - south edge, staging file 7

Cost
----

On one thread the grid stage takes 87.9 to 101.8 s and 1.6 GB on top-route-5's
floorplan, against 50.6 s and 1.1 GB for the earlier grid. A script that is
not kept in the repository measured how much of each region's track length the
supply covers, with the layer's spacing, on the two grid stages:

.. list-table::
   :header-rows: 1

   * - Region
     - M5
     - M6
     - M7
   * - register-file column, south arm
     - 10.3% to 21.7%
     - 6.3% to 12.4%
     - 14.7% to 26.2%
   * - vertical channel beside the column
     - 6.7% to 7.9%
     - 7.1% to 7.1%
     - 12.7% to 13.0%
   * - horizontal channel
     - 7.5% to 7.5%
     - 6.1% to 6.1%
     - 12.3% to 11.0%
   * - over a bank
     -
     -
     - 12.2% to 12.7%

The cost lies over the column. There M6 is the only layer on which wires cross
east to west into the banks' corridors, and the M6 tracks that cross the
column free of supply fall from 92.4% to 83.7%. That is the crowded corner of
top-route-5's overflow, where the south corridors meet the vertical channel.
The top's global route was not run on the new grid, so its overflow against
21,764 is not known.

DRC
---

The grid stage was streamed to GDS with the kit's cell layouts and the bank's
GDS, and KLayout ran sign-off's copy of the kit's deck on windows clipped from
it: the south arm of the column (x 150 to 200 um, y 0 to 75 um) and an east
bank's centre (x 225 to 265 um, y 50 to 90 um). Away from the windows' edges no
rule on M4 to M9 or V4 to V8 fails that sign-off judges, except M4.W.3 at each
file's M4 to M5 via (456). The via's M4 pad is 96 nm tall, an even multiple of
M4's width, and a test showed that it is clean once the file's LEF pin is drawn
under it, as sign-off draws its black boxes. Sign-off's own ``drc`` check was
not run on the new grid, and neither were the rest of the die or the routed
top's DRC and LVS with it.

Open
----

- The pending row ``tl1_top:ir`` must go, since nothing fails under it.
- The register files' Liberty power (5.9 mW each) stands in sign-off's load
  besides the specification's estimate.
- The top must be routed again on this grid to show its cost in overflow.
