Runs
====

Each row is a run that decided something. Slack is at SS in function mode
with placement parasitics and an ideal clock, unless the record says
otherwise. Overflow and DRC columns stay empty until a run reaches global and
detailed routing. Areas are standard cells only, without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`bank-place-1`
     - bank
     - 2bd061c
     - detailed placement
     - -290.0
     - -53.2
     - -6.8 (FF)
     -
     -
     - 3,117
   * - :doc:`bank-place-2`
     - bank
     - a87b086
     - detailed placement
     - +12.7
     - 0
     - -6.7 (FF)
     -
     -
     - 3,130
   * - :doc:`top-synth-1`
     - top
     - 563bc63
     - synthesis
     -
     -
     -
     -
     -
     - 5,190
   * - :doc:`top-place-1`
     - top
     - 563bc63
     - global placement (stopped, GPL-0301)
     -
     -
     -
     -
     -
     - 6,436
   * - top-place-2 (in :doc:`top-place-1`)
     - top
     - a87b086
     - global placement (stopped, GPL-0301)
     -
     -
     -
     -
     -
     - 6,436
   * - :doc:`bank-route-1`
     - bank
     - ab842ea
     - clock tree; global route stopped with overflow
     - -15.6
     - -0.02
     - +1.0 (FF)
     - 19,208
     -
     - 3,421
   * - :doc:`bank-route-2`
     - bank
     - 6c9e3cd
     - detailed route, one pass, filled and streamed
     - -64.8 (extracted)
     - -1.93
     - -23.8 (FF)
     - 0
     - 14,288
     - 3,740
   * - :doc:`top-route-1`
     - top
     - e3491bf
     - clock tree; global route with overflow
     - -929.6 (after the tree)
     - -1,360
     - -418.4 (FF)
     - 474,995
     -
     - 6,803
   * - :doc:`top-route-2`
     - top
     - e5610d3
     - clock tree; global route with overflow
     - -934.6 (after the tree)
     - -1,360
     - -324.0 (FF)
     - 156,291
     -
     - 7,169
   * - :doc:`top-route-3`
     - top
     - 2a62840
     - placement; global route probes (three passes)
     -
     -
     -
     - 17,058 (39.096 um, M8 closed)
     -
     - 5,968
   * - :doc:`top-route-4`
     - top
     - c51e035
     - one detailed-route pass, fill, extraction, GDS
     - -640.8 (routed, extracted)
     - -773
     - -107.2 (SS), -114.5 (FF)
     - 20,902
     - 40,756
     - 7,354
   * - :doc:`bank-route-3`
     - bank
     - 12b6acb
     - detailed route (24 passes), fill, GDS
     - -53.9 (routed, extracted)
     - -2.92
     - -27.5 (FF)
     - 0
     - 12
     - 3,585
   * - :doc:`bank-signoff-1`
     - bank
     - d7ba202
     - bank-route-3's route, written before extraction; whole sign-off run
     - -47.3 (sign-off)
     - -2.06
     - -27.5 (FF)
     - 0
     - 12 (deck: 0)
     - 3,585
   * - :doc:`top-signoff-1`
     - top
     - 5db1543
     - top-route-4's route; whole sign-off run, flat timing, scripts
     - -620.1 (sign-off)
     - -600
     - -114.5 (FF)
     - 20,902
     - 40,756
     - 7,354
   * - :doc:`bank-route-5`
     - bank
     - 3002963
     - detailed route (7 passes), fill, GDS; ECO with repair stopped
     - -41.4 (routed, extracted)
     - -1.81
     - -22.2 (FF)
     - 0
     - 0
     - 3,606
   * - :doc:`bank-signoff-2`
     - bank
     - 91a5fdb
     - bank-route-5's filled bank; whole sign-off run
     - -45.8 (sign-off)
     - -2.17
     - -22.2 (FF)
     - 0
     - 0 (deck: 0)
     - 3,606
   * - :doc:`top-route-5`
     - top
     - c392a6e
     - new tree; one detailed-route pass, fill, extraction, GDS
     - -680.4 (routed, extracted)
     - -844
     - -51.5 (SS), -51.1 (FF)
     - 21,764
     - 40,440
     - 7,385
   * - :doc:`top-signoff-2`
     - top
     - 91a5fdb
     - top-route-5's route; whole sign-off run, flat timing, scripts
     - -680.4 (sign-off)
     - -677.5
     - -101.6 (SS), -84.1 (FF)
     - 21,764
     - 40,440
     - 7,385
   * - :doc:`top-synth-2`
     - top
     - 9042376
     - synthesis, by unit and flat
     -
     -
     -
     -
     -
     - 5,245
   * - :doc:`top-ir-1`
     - top
     - 13fb372
     - grid rebuilt on top-route-5's route; sign-off's IR check (1.29% VDD, 1.31% VSS)
     -
     -
     -
     - not run
     - not run
     - 7,385
   * - :doc:`top-clock-1`
     - top
     - a4279df
     - drawn H-tree; repair and global route (detailed route stopped for memory)
     - -671.9 (global routes)
     - -642
     - -52.2 (SS), -53.7 (FF)
     - 21,846
     -
     - 7,369
   * - :doc:`top-congestion-1`
     - top
     - a62ccef
     - global route (six passes) with the routed bank's views; cut lines and congestion map
     - -597.4 (global route)
     - -628
     - -78.3 (SS), -72.1 (FF)
     - 12,181 (and 646 gcells whose capacity wrapped)
     -
     - 7,394
   * - :doc:`top-congestion-2`
     - top
     - 1b1da00
     - global route (30 passes), list macro moved, south ports at the channel's mouth
     - -719.4 (global route)
     - -881
     - -52.7 (SS), -70.2 (FF)
     - 9,603
     -
     - 7,510
   * - :doc:`top-channels`
     - top
     - 1b1da00
     - global route (30 passes) at 35.64 um channels, not kept
     - -745.6 (global route)
     - -768
     - -40.9 (SS), -62.6 (FF)
     - 15,924
     -
     - 7,484
   * - :doc:`top-synth-3`
     - top
     - 959bde9
     - placement with setup repair
     - -162.0
     - -22.9
     -
     -
     -
     - 5,355 (synthesis)
   * - :doc:`bank-route-6`
     - bank
     - 31374c8
     - detailed route (7 passes), ECO with repair (0 markers), GDS; whole sign-off run
     - -59.9 (sign-off)
     - -2.83
     - +2.8 (FF)
     - 0
     - 0 (deck: 0)
     - 3,663
   * - :doc:`top-route-6`
     - top
     - eb460ed
     - detailed route (one pass) and final stage, extracted; second RTL round to global route
     - -424.5 (final); -247.0 (second round, global route)
     - -575.0
     - -97.1 (SS), -75.0 (FF)
     - 16,201; 23,279 (second round)
     - 36,632
     - 7,412
   * - :doc:`top-signoff-3`
     - top
     - eb460ed
     - whole sign-off run of top-route-6
     - -424.5
     - -574.3
     - -97.5 (SS), -73.6 (FF)
     - 16,201
     - 36,632
     - 7,412
   * - :doc:`bank-route-7`
     - bank
     - ccd8c3d
     - detailed route (0 markers), extraction; ECO in bank-signoff-3
     - -43.8 (extracted, before the ECO)
     - -0.41
     - -6.4 (FF)
     - 0
     - 0
     -
   * - :doc:`top-eco-1`
     - top
     - db2f45e
     - ECO repair on top-route-6's routed database; its route stopped (DRT-1231)
     - -384.6 (after repair, estimated)
     - -467.4
     - +8.0 (SS), +6.0 (FF)
     - 16,201
     - not routed
     -
   * - :doc:`top-route-7`
     - top
     - 2b40f33
     - detailed route of the second RTL round, stopped in pass 12
     - -247.0 (global route)
     - -97.2
     - -39.4 (SS), -55.4 (FF)
     - 23,279
     - 8,249 (router, pass 11)
     -
   * - :doc:`bank-signoff-3`
     - bank
     - ccd8c3d
     - ECO with repair (249 router markers, none at sign-off), GDS; whole sign-off run
     - +7.1 (sign-off)
     - 0
     - +5.1 (FF)
     - 0
     - 249 (router); deck: 0
     - 3,765
   * - :doc:`top-congestion-3`
     - top
     - 7e2512f
     - global route (six passes); density cap on the south arm, not kept (fence and routability mode also tried)
     - -365.0 (global route)
     - -270.0
     - -44.1 (SS), -34.2 (FF)
     - 14,050
     -
     - 7,625
   * - :doc:`top-timing-1`
     - top
     - 14cb4ab
     - global route (six passes), split and lagged clock gates, miss path selects; second tree round in the record
     - -214.1 (global route); -137.7 after the tree's repair
     - -138.2
     - -41.9 (SS), -40.9 (FF); +1.8 (SS), +3.5 (FF) after the tree's repair
     - 14,973
     - not routed
     -
   * - :doc:`bank-route-8`
     - bank
     - 9e7f0a3
     - leaves of 30 um, split scan enables, chains along the leaves; detailed route (0 markers), two ECO rounds
     - -5.1 (sign-off, second ECO round)
     - -0.006
     - +1.4 (FF)
     - 0
     - 0
     - 3,726
   * - :doc:`top-route-8`
     - top
     - 288065c
     - global route (six passes) with bank-route-8's views
     - -249.4 (global route); -143.7 after the tree's repair
     - -232.2
     - -43.6 (SS), -30.6 (FF); +6.9 (SS), +6.0 (FF) after the tree's repair
     - 14,376
     - not routed
     -
   * - :doc:`top-scan-1`
     - top
     - 4d99a43
     - global route (six passes), own chains along the tree's leaves, split scan enables
     - -233.1 (global route); -142.8 after the tree's repair
     - -265.5
     - -42.0 (SS), -54.0 (FF); +5.1 (SS), +4.4 (FF) after the tree's repair
     - 16,157
     - not routed
     - 7,612
   * - :doc:`top-timing-2`
     - top
     - 3c4080e
     - global route (six passes), miss path RTL; the replay take build of 22e4ac5 in the record
     - -208.0 (global route); -121.2 after the tree's repair
     - -55.5
     - -99.0 (SS), -66.4 (FF); -82.2 (SS), -50.7 (FF) after the tree's repair
     - 16,184
     - not routed
     -
   * - :doc:`bank-route-9`
     - bank
     - e33d0b8
     - two ECO rounds again from bank-route-8's detailed route, the SDC read after the SPEF; SIGNOFF PASS
     - +9.3 (sign-off)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 3,725
   * - :doc:`top-route-9`
     - top
     - 1d567b0
     - global route (six passes) with bank-route-9's views; ``top_r9`` at cb766c6 in the record
     - -155.4 (global route); -103.4 after the tree's repair
     - -108.9
     - -13.7 (SS), -21.4 (FF); +8.1 (SS), +4.5 (FF) after the tree's repair
     - 20,951
     - not routed
     -
   * - :doc:`top-congestion-4`
     - top
     - 8ed983b
     - global route (six passes) with the rebuilt bank's views; the south arm's density cap tried and reverted; M8 and M9 opened in trial builds
     - -194.5 (global route); -103.4 after the tree's repair
     - -117.6
     - -1.6 (SS), -11.2 (FF)
     - 21,744 (15,461 with the cap; 0 with M8 and M9 open, outside the layer limit)
     - not routed
     -
   * - :doc:`bank-signoff-4`
     - bank
     - 8319956
     - rebuilt from the checkout to GDS and views; whole sign-off run; SIGNOFF PASS with bank-route-9's figures
     - +9.3 (sign-off)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 3,725
   * - :doc:`top-congestion-5`
     - top
     - f3fdf40
     - global route (six passes) with the banks' M5 and M6 blockages held by the top, then four detailed-route passes; 28.728 um channels tried
     - -349.8 (routed, sign-off's slack check); -225.4 (global route)
     - -244.5
     - -56.8 (SS), -55.7 (FF) routed
     - 1,653 (14,971 at 28.728 um)
     - 2,867 router markers after four passes; sign-off's routing check 2,986, LVS 140 shorts
     - 7,467
   * - :doc:`top-congestion-6`
     - top
     - 9221eb9
     - south arm capped at 25%; global route of 6, 10 and 15 passes; detailed route stopped in its eleventh pass by the workplace's stop
     - -270.9 (global route, 15 passes)
     - -240.1
     - -48.8 (SS), -45.1 (FF) global route
     - 191 (6 passes), 11 (15 passes)
     - 1,224 router markers after pass 9
     - not read
   * - :doc:`top-clock-2`
     - top
     - 5cec2d7
     - tree with own sinks on the nearest arm root, repaired and legalised on top-congestion-6's placement
     - -126.9 (placement wires)
     - -53.0
     - +9.6 (SS), +4.3 (FF)
     -
     -
     - not read
   * - :doc:`top-congestion-7`
     - top
     - 9ebf0a9
     - bank rebuilt (SIGNOFF PASS); top with RTL fixes and timing-driven placement through detailed route (seven passes) and the final stage, no ECO
     - -124.4 (routed, final stage); -98.1 (global route); -17.0 (placement)
     - -42.7
     - -56.0 (SS), -39.5 (FF) routed
     - 0 (fifteen passes)
     - 878 router markers
     - 7,187
   * - :doc:`top-congestion-8`
     - top
     - 96dec3d
     - bank grid's M7 cut at the pin rows, edge pins off the via pads, every clock gate split; route of twelve passes (138 markers), ECO route failed (2,982 markers), final stage and whole sign-off without ECO
     - -121.6 (routed, final stage); -64.2 (global route); -36.2 (placement)
     - -39.5
     - -8.4 (SS), -13.8 (FF) routed
     - 0 (fifteen passes)
     - 138 router markers
     - 7,071
   * - :doc:`top-congestion-9`
     - top
     - 03f5314
     - bank views rewritten with the bank's SPEF; fill link registers pulled to the L2 pins, split gates bounded by span; route of twelve passes (137 markers), final stage and whole sign-off without ECO
     - -167.8 (routed, final stage); -121.1 (global route); -269.0 on top-congestion-8's route with the corrected views
     - -175.8
     - -42.7 (SS), -34.9 (FF) routed
     - 0 (fifteen passes); 7,201 with the registers beside the pins
     - 137 router markers
     - 7,054
   * - :doc:`bank-route-10`
     - bank
     - e2c6868
     - rebuilt from the pin stage with staggered pin rows, LVT output paths and an LVT tree, two ECO rounds; SIGNOFF PASS
     - +8.7 (sign-off)
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 3,679
   * - :doc:`top-lvt-1`
     - top
     - d7bb409
     - RTL timing fixes and LVT synthesis on bank-route-9's views, through global route
     - -207.5 (global route); -92.5 (after the tree's repair); -31.6 (placement)
     - -41.3
     - -11.6 (SS), -24.2 (FF) at global route
     - not read
     -
     - not read
   * - :doc:`top-congestion-10`
     - top
     - d7bb409
     - rebuilt from synthesis on bank-route-10 with the RTL timing fixes and LVT logic; route of twelve passes (95 markers), final stage and whole sign-off without ECO; ECO on a copy
     - -123.9 (routed, final stage); -190.0 (global route); -87.8 (after the tree's repair); -27.8 (placement)
     - -18.5
     - -59.6 (SS), -32.0 (FF) routed; +16.9 (SS), +6.0 (FF) after the ECO's repair
     - 3 (fifteen passes)
     - 95 router markers
     - 7,187
   * - :doc:`bank-rebuild-1`
     - bank
     - 074cbe0
     - rebuilt from an empty build folder with bank-route-10's flow, two ECO rounds; every figure repeats; SIGNOFF PASS
     - +8.7 (sign-off)
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 3,679
   * - :doc:`top-replay-1`
     - top
     - 80b702e
     - rebuilt from synthesis on bank-rebuild-1 with the walk order and the read's transfer (074cbe0) and chains of 890; route of twelve passes (25 markers), final stage and whole sign-off without ECO
     - -115.8 (routed, final stage); -156.4 (global route); -72.3 (after the tree's repair); -31.9 (placement)
     - -9.9
     - +7.4 (SS), -17.4 (FF) routed
     - 0 (fifteen passes)
     - 25 router markers
     - 7,297
   * - :doc:`top-replay-2`
     - top
     - 050bc1f
     - rebuilt from synthesis on bank-rebuild-1 with the fill tag's range check, top-replay-1's flow; route of twelve passes (36 markers), final stage without ECO; whole sign-off on the tree of 994163b, with the stray-tag tests
     - -123.6 (routed, sign-off); -154.4 (global route); -70.2 (after the tree's repair); -37.3 (placement)
     - -34.0
     - -37.4 (SS), -17.4 (FF) routed
     - 0 (fifteen passes)
     - 36 router markers
     - 7,423
