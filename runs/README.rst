Runs
====

Every run is timed at SS with 5% derates and the specification's
uncertainties. Placed runs have ideal clocks and parasitics estimated from
placement, runs past the clock tree propagated clocks, and routed runs
parasitics extracted from the layout. WNS and TNS are core_clk setup in
function. Hold is the worst over all clocks and both modes, at SS and FF
once the tree is built. Overflow is that of global routing, DRC that of routed runs. Cells
exclude taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Util.
     - SLVT
     - Record
   * - lane-1
     - bursa_lane
     - placed
     - +218
     - 0
     - +18
     - 
     - 
     - 22,007
     - 57.9%
     - 27.0%
     - `lane_first_placement.rst`_
   * - lane-2
     - bursa_lane
     - placed
     - +239
     - 0
     - +18
     - 
     - 
     - 15,892
     - 56.4%
     - 10.1%
     - `lane_first_placement.rst`_
   * - lane-3
     - bursa_lane
     - placed
     - +244
     - 0
     - +18
     - 
     - 
     - 15,905
     - 56.4%
     - 10.1%
     - `lane_first_placement.rst`_
   * - lane-4
     - bursa_lane
     - placed
     - +234
     - 0
     - +18
     - 
     - 
     - 17,007
     - 56.8%
     - 5.7%
     - `lane_first_placement.rst`_
   * - lane-5
     - bursa_lane
     - clock tree
     - +111
     - 0
     - +5
     -
     -
     - 19,636
     - 62.8%
     - 5.4%
     - `lane_clock_tree.rst`_
   * - lane-6
     - bursa_lane
     - routed
     - +232
     - 0
     - -19
     - 0
     - 0
     - 19,641
     - 62.8%
     - 5.4%
     - `lane_first_route.rst`_
   * - lane-7
     - bursa_lane
     - routed
     - +226
     - 0
     - -19
     - 0
     - 0
     - 20,207
     - 64.4%
     - 5.3%
     - `lane_second_route.rst`_
   * - lane-8
     - bursa_lane
     - routed
     - +232
     - 0
     - +10
     - 0
     - 0
     - 20,270
     - 64.5%
     - 5.2%
     - `lane_third_route.rst`_
   * - top-1
     - bursa_map
     - synthesized
     - 
     - 
     - 
     - 
     - 
     - 202,181
     - 
     - 10.8%
     - `top_first_synthesis.rst`_
   * - top-2
     - bursa_map
     - placed
     - -966
     - -6,772,383
     - -356
     - 
     - 
     - 257,584
     - 33.4%
     - 12.6%
     - `top_first_placement.rst`_
   * - top-3
     - bursa_map
     - placed
     - -945
     - -1,564,688
     - -356
     - 
     - 
     - 252,819
     - 32.9%
     - 15.7%
     - `top_second_placement.rst`_
   * - top-4
     - bursa_map
     - placed
     - -488
     - -1,167,069
     - -356
     - 
     - 
     - 260,908
     - 34.4%
     - 14.9%
     - `top_second_placement.rst`_
   * - top-5
     - bursa_map
     - placed
     - -210
     - -13,894
     - -70
     - 
     - 
     - 275,554
     - 36.7%
     - 14.2%
     - `top_third_placement.rst`_
   * - top-6
     - bursa_map
     - placed
     - -42
     - -649
     - -70
     - 
     - 
     - 275,300
     - 36.7%
     - 14.4%
     - `top_third_placement.rst`_
   * - top-ct-G
     - bursa_map
     - clock tree (trial, top-4 placement)
     - -1,083
     - -1,951,452
     - -99
     - 
     - 
     - 
     - 
     - 
     - `top_clock_tree.rst`_
   * - top-6 probe
     - bursa_map
     - global route, five rounds
     - 
     - 
     - 
     - 402,670
     - 
     - 275,300
     - 36.7%
     - 14.4%
     - `top_route.rst`_
   * - top-7
     - bursa_map
     - clock tree, before repair
     - -742
     - -47,169
     - -105
     - 15,812 (probe)
     - 
     - 291,185
     - 24.8%
     - 14.3%
     - `top_route.rst`_
   * - top-7
     - bursa_map
     - repaired after the tree (function)
     - -42
     - -395
     - -55
     - 
     - 
     - 
     - 
     - 
     - `top_route.rst`_
   * - top-8 probe
     - bursa_map
     - global route, five rounds (density 0.45)
     - 
     - 
     - 
     - 3,098
     - 
     - 
     - 
     - 
     - `top_route.rst`_
   * - lane-9
     - bursa_lane
     - routed, ECO (tree without the builder's balance)
     - +166
     - 0
     - -33
     - 0
     - 0
     - 21,226
     - 65.6%
     - 5.0%
     - `top_second_route.rst`_
   * - lane-10
     - bursa_lane
     - routed, ECO
     - +232 (sign-off +43)
     - 0
     - +10 (sign-off)
     - 0
     - 0
     - 20,275
     - 64.1%
     - 5.2%
     - `top_second_route.rst`_
   * - top-9
     - bursa_map
     - placed
     - -5
     - -14
     - 
     - 
     - 
     - 276,050
     - 
     - 
     - `top_second_route.rst`_
   * - top-9
     - bursa_map
     - repaired after the tree (function, SS)
     - -438
     - -16,249
     - +12
     - 
     - 
     - 324,160
     - 26.8%
     - 13.4%
     - `top_second_route.rst`_
   * - top-9
     - bursa_map
     - global route, five rounds
     - -672
     - -68,445
     - -111
     - 15,093
     - 
     - 
     - 
     - 
     - `top_second_route.rst`_
   * - top-10
     - bursa_map
     - repaired after the tree (function, SS)
     - -229
     - -12,426
     - +12
     - 
     - 
     - 
     - 
     - 
     - `top_second_route.rst`_
   * - top-10
     - bursa_map
     - global route, five rounds
     - -287
     - -24,246
     - -62
     - 15,096
     - 
     - 
     - 
     - 
     - `top_second_route.rst`_
   * - top-10
     - bursa_map
     - routed, one pass; sign-off (commit 814da5d)
     - -296
     - -43,697
     - -63
     - 15,096
     - 165,081
     - 323,721
     - 
     - 13.4%
     - `top_detailed_route.rst`_
   * - top-11
     - bursa_map
     - placed (J10 RTL, commit 1196111)
     - -40
     - -347
     - -50
     - 
     - 
     - 277,253
     - 23.1%
     - 14.2%
     - `top11_route.rst`_
   * - top-11
     - bursa_map
     - repaired after the tree (function, SS)
     - -117
     - -9,451
     - -66
     - 
     - 
     - 
     - 
     - 
     - `top11_route.rst`_
   * - top-11
     - bursa_map
     - global route, five rounds
     - -247
     - -42,302
     - -106
     - 14,701
     - 
     - 
     - 
     - 
     - `top11_route.rst`_
   * - top-11
     - bursa_map
     - routed, one pass
     - 
     - 
     - 
     - 14,701
     - 165,692
     - 
     - 
     - 
     - `top11_route.rst`_
   * - lane-12
     - bursa_lane
     - routed, ECO, signed off
     - +94.6 (sign-off +47.6)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0
     - 20,081
     - 64.2%
     - 5.2%
     - `lane12_rebuild.rst`_
   * - top-12
     - bursa_map
     - placed (commit f78a8aa)
     - -64
     - -2,269
     - -56
     - 
     - 
     - 276,960
     - 23.1%
     - 14.5%
     - `top12_route.rst`_
   * - top-12
     - bursa_map
     - global route
     - -301
     - -27,327
     - -63
     - 16,617
     - 
     - 
     - 
     - 
     - `top12_route.rst`_
   * - lane-13
     - bursa_lane
     - routed, ECO, signed off
     - +59.8 (sign-off +33.8)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0
     - 20,171
     - 64.4%
     - 7.0%
     - `lane13_rebuild.rst`_
   * - top-13
     - bursa_map
     - placed (commit 9009efd)
     - -45
     - -2,067
     - -54
     - 
     - 
     - 275,215
     - 23.1%
     - 14.6%
     - `top13_route.rst`_
   * - top-13
     - bursa_map
     - global route
     - -188
     - -20,765
     - -85
     - 13,480
     - 
     - 
     - 
     - 
     - `top13_route.rst`_
   * - top-14
     - bursa_map
     - placed (power grid of J19)
     - -47
     - -928
     - -48
     - 
     - 
     - 275,418
     - 23.2%
     - 14.6%
     - `top13_route.rst`_
   * - top-14
     - bursa_map
     - global route (commit 9dcfa43)
     - -213
     - -16,049
     - -63
     - 14,020
     - 
     - 
     - 
     - 
     - `top13_route.rst`_
   * - top-15
     - bursa_map
     - placed, route probe (transmit row at 5%)
     - 
     - 
     - 
     - 6,487 (probe)
     - 
     - 
     - 
     - 
     - `top15_floorplan.rst`_
   * - top-16
     - bursa_map
     - placed (queue rows from x = 520 um)
     - -111
     - -3,692
     - -55
     - 1,641 (probe)
     - 
     - 273,394
     - 22.9%
     - 14.4%
     - `top15_floorplan.rst`_
   * - top-16
     - bursa_map
     - global route
     - -418
     - -31,232
     - -80
     - 8,324
     - 
     - 
     - 
     - 
     - `top15_floorplan.rst`_
   * - top-17
     - bursa_map
     - placed (queue rows from x = 600 um, AHB pins at 520 um)
     - -154
     - -572
     - -46
     - 506 (probe)
     - 
     - 272,422
     - 22.9%
     - 14.4%
     - `top15_floorplan.rst`_
   * - top-17
     - bursa_map
     - global route
     - -199
     - -13,640
     - -51
     - 4,575
     - 
     - 
     - 
     - 
     - `top18_route.rst`_
   * - top-18
     - bursa_map
     - placed (relay registers)
     - -29
     - -154
     - -46
     - 534 (probe)
     - 
     - 272,429
     - 22.9%
     - 14.4%
     - `top18_route.rst`_
   * - top-18
     - bursa_map
     - global route (memory clock feeds)
     - -212
     - -11,428
     - -65
     - 4,725
     - 
     - 
     - 
     - 
     - `top18_route.rst`_
   * - top-19
     - bursa_map
     - global route (lane pins follow the balance)
     - -198
     - -9,821
     - -65
     - 3,194
     - 
     - 
     - 
     - 
     - `top18_route.rst`_
   * - top-20
     - bursa_map
     - placed (placement on the router's congestion)
     - -66
     - -99
     - -46
     - 143 (probe)
     - 
     - 273,077
     - 22.9%
     - 14.4%
     - `top18_route.rst`_
   * - top-20
     - bursa_map
     - global route (compact gate clusters)
     - -361
     - -9,257
     - -67
     - 1,460
     - 
     - 
     - 
     - 
     - `top18_route.rst`_
   * - top-21
     - bursa_map
     - global route (shift repair guarded by endpoints)
     - -102
     - -4,145
     - -95
     - 1,501
     - 
     - 
     - 
     - 
     - `top21_route.rst`_
   * - top-21
     - bursa_map
     - detailed route (one pass), final, GDS
     - 
     - 
     - 
     - 1,501
     - 128,338
     - 
     - 
     - 
     - `top21_route.rst`_
   * - top-21
     - bursa_map
     - sign-off (extracted, SS; hold at FF)
     - -128
     - -15,690
     - -120
     - 1,501
     - 128,338
     - 
     - 
     - 
     - `top21_route.rst`_
   * - top-22
     - bursa_map
     - global route (nets guarded too, setup repaired)
     - +7
     - 0
     - -67
     - 1,484
     - 
     - 
     - 
     - 
     - `top21_route.rst`_
   * - top-22
     - bursa_map
     - detailed route (one pass), final, GDS; flow timing on the SPEF
     - -106
     - -6,425
     - -84
     - 1,484
     - 127,599
     - 
     - 
     - 
     - `top21_route.rst`_

   * - top-23
     - bursa_map
     - placed (repaired RTL, commit 3ab5739)
     - -65
     - -2,654
     - -49
     - 
     - 
     - 281,358
     - 23.6%
     - 14.7%
     - `top23_global_route.rst`_
   * - top-23
     - bursa_map
     - clock tree and repair of both modes
     - -70
     - -442
     - -86
     - 
     - 
     - 
     - 
     - 
     - `top23_global_route.rst`_
   * - top-23
     - bursa_map
     - global route (setup repaired on the global routes)
     - +11
     - 0
     - -85
     - 2,636
     - 
     - 
     - 
     - 
     - `top23_global_route.rst`_
   * - top-24
     - bursa_map
     - clock tree and repair of both modes (pin channels without rows)
     - -126
     - -10,735
     - -83
     - 
     - 
     - 
     - 
     - 
     - `top24_global_route.rst`_
   * - top-24
     - bursa_map
     - global route (setup repaired on the global routes)
     - -97
     - -2,925
     - -73
     - 1,789
     - 
     - 
     - 
     - 
     - `top24_global_route.rst`_
   * - top-25
     - bursa_map
     - placed (current RTL, lane 3's entry corner without rows), short global route
     - 
     - 
     - 
     - 171
     - 
     - 
     - 
     - 
     - `top25_layout.rst`_
   * - top-25
     - bursa_map
     - global route (setup repaired on the global routes)
     - -70
     - -113
     - -46
     - 2,842
     - 
     - 
     - 51%
     - 
     - `top25_layout.rst`_
   * - top-27
     - bursa_map
     - placed (120 um bus strip, entry corner), short global route
     - -230
     - -264,185
     - 
     - 362
     - 
     - 
     - 37%
     - 
     - `top27_layout.rst`_
   * - top-28
     - bursa_map
     - placed (120 um bus strip, no entry corner), short global route
     - -230
     - -263,374
     - 
     - 172
     - 
     - 
     - 37%
     - 
     - `top27_layout.rst`_

.. _top24_global_route.rst: top24_global_route.rst
.. _top25_layout.rst: top25_layout.rst
.. _top27_layout.rst: top27_layout.rst
.. _lane12_rebuild.rst: lane12_rebuild.rst
.. _top21_route.rst: top21_route.rst
.. _top18_route.rst: top18_route.rst
.. _lane13_rebuild.rst: lane13_rebuild.rst
.. _top13_route.rst: top13_route.rst
.. _top15_floorplan.rst: top15_floorplan.rst
.. _top12_route.rst: top12_route.rst
.. _top11_route.rst: top11_route.rst
.. _lane_first_placement.rst: lane_first_placement.rst
.. _top_route.rst: top_route.rst
.. _lane_clock_tree.rst: lane_clock_tree.rst
.. _lane_first_route.rst: lane_first_route.rst
.. _lane_second_route.rst: lane_second_route.rst
.. _lane_third_route.rst: lane_third_route.rst
.. _top_first_synthesis.rst: top_first_synthesis.rst
.. _top_first_placement.rst: top_first_placement.rst
.. _top_second_placement.rst: top_second_placement.rst
.. _top_third_placement.rst: top_third_placement.rst
.. _top_clock_tree.rst: top_clock_tree.rst
.. _top_second_route.rst: top_second_route.rst
.. _top_detailed_route.rst: top_detailed_route.rst
.. _repair_modes.rst: repair_modes.rst

Top-11's sign-off runs are recorded in `top11_signoff.rst`_.

.. _top11_signoff.rst: top11_signoff.rst

The checks of the flow itself were each seen to fail on a bad input, as
`flow_checks.rst`_ records.

.. _flow_checks.rst: flow_checks.rst

The experiment with both modes in one repair session is in
`repair_modes.rst`_.

.. _top23_global_route.rst: top23_global_route.rst

The transmit sweep with short packets, over three commits of the scatter,
is in `short_packet_sweep.rst`_.

.. _short_packet_sweep.rst: short_packet_sweep.rst
