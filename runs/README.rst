Runs
====

One line per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specified uncertainty; hold is the worse
of slow and fast. Area is standard-cell area. Each record below gives the
paths or report lines, the cause and what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `01 first placement <01_first_placement.rst>`_
     - 2f0cd2b
     - larch_lane
     - detailed placement
     - +0.220
     - 0
     - -0.649 (ideal clocks)
     - not routed
     - not routed
     - 276,239
   * - 01
     - 2f0cd2b
     - larch_bf
     - detailed placement
     - +0.689
     - 0
     - -0.682 (ideal clocks)
     - not routed
     - not routed
     - 215,333
   * - `02 first route <02_first_route.rst>`_
     - e58a0f8
     - larch_lane
     - GDS after ECO stage
     - -0.184
     - -0.391
     - +0.057
     - 17 (global)
     - 0 (router)
     - 286,815
   * - 02
     - e58a0f8
     - larch_bf
     - GDS after ECO stage
     - +0.175
     - 0
     - +0.016
     - 1,326 (global)
     - 0 (router)
     - 215,868
   * - `03 core reset budget <02_first_route.rst>`_
     - 4ec60ec
     - larch_lane
     - GDS after ECO stage
     - +0.046
     - 0
     - +0.057
     - 13 (global)
     - 0 (router)
     - 286,167
   * - `04 first sign-off <04_first_signoff.rst>`_
     - 37d4e55
     - larch_lane
     - sign-off, whole
     - +0.088
     - 0
     - +0.059
     - 0
     - 0 (deck)
     - 286,170
   * - `04 first sign-off <04_first_signoff.rst>`_
     - 37d4e55
     - larch_bf
     - sign-off, whole
     - +0.226
     - 0
     - +0.042
     - 0
     - 0 (deck)
     - 215,868
   * - `05 lane buffers, IR, sharper bench <05_signoff_pass.rst>`_
     - 357e5f5
     - larch_bf
     - GDS after ECO stage
     - +0.090
     - 0
     - +0.095
     - 2,646 (global)
     - 0 (router)
     - 218,075
   * - 05
     - 852deff
     - larch_lane
     - sign-off, whole: PASS
     - +0.088
     - 0
     - +0.059
     - 0
     - 0 (deck)
     - 286,167
   * - `06 both levels sign off <06_both_levels_pass.rst>`_
     - 4353c97
     - larch_bf
     - sign-off, whole: PASS
     - +0.247
     - 0
     - +0.111
     - 0
     - 0 (deck)
     - 218,075
   * - `07 routing room in the strip <07_strip_congestion.rst>`_
     - e43db87
     - larch_bf
     - GDS after ECO stage
     - +0.254 (flow)
     - 0
     - +0.061 (flow)
     - 416 (global)
     - 0 (router)
     - 216,033
   * - `08 closure, one make signoff <08_closure.rst>`_
     - f352001 (1.0)
     - larch_lane
     - make signoff: PASS
     - +0.088
     - 0
     - +0.059
     - 0
     - 0 (deck)
     - 286,167
   * - 08
     - f352001 (1.0)
     - larch_bf
     - make signoff: PASS
     - +0.510
     - 0
     - +0.070
     - 0
     - 0 (deck)
     - 216,033
   * - `09 ECO 1, HUNTS, release 1.1 <09_eco_hunts.rst>`_
     - d44bf8b
     - larch_bf_eco1
     - ECO on run 08's top, make signoff: PASS
     - +0.510
     - 0
     - +0.071
     - 0
     - 0 (deck)
     - 216,227
   * - `10 150 MHz grade: release 1.1 at 6.666 ns <10_grade_analysis.rst>`_
     - a80b5c7
     - flat (runs 08, 09 layouts)
     - timing only, 150 MHz constraints
     - -0.535
     - -29.604
     - +0.204 (slow)
     - not routed again
     - not run
     - 216,227
   * - `11 150 MHz grade: m_axis_tready <11_stream_ready.rst>`_ (C)
     - e4d30f5
     - larch_bf_150
     - GDS after ECO stage
     - -0.390 (flow)
     - -9.877 (flat)
     - +0.069 (flow)
     - not recorded
     - 0 (router)
     - not recorded
   * - 11 (H, the grade's RTL patch)
     - 93f8546
     - larch_bf_150
     - GDS after ECO stage
     - +0.058 (flow)
     - 0
     - +0.091 (flow)
     - not recorded
     - 0 (router)
     - not recorded
   * - `12 decap cells in the fill <12_decap.rst>`_
     - a80b5c7
     - larch_lane (trials)
     - fill trials A, A2, B, DRC
     - +0.044 (B)
     - 0
     - +0.040 (B)
     - 0
     - 0 (A, B); 5,778 M1.b (A2)
     - 286,167
   * - `13 150 MHz grade, release 1.2 <13_grade_signoff.rst>`_
     - 1d3a481
     - larch_lane_150
     - make signoff: PASS
     - +0.309
     - 0
     - +0.095
     - 2 (global)
     - 0 (deck)
     - 285,080
   * - 13
     - 1d3a481
     - larch_bf_150
     - make signoff: OPEN (bench fault)
     - +0.261
     - 0
     - +0.049
     - 2,265 (global)
     - 0 (deck)
     - 217,264
   * - `14 throughput measurement at any grade <14_burst.rst>`_
     - 78b496d
     - larch_bf, larch_bf_eco1 (bench groups)
     - sign-off bench, power, coverage, mutants: PASS
     - +0.510 (unchanged)
     - 0
     - +0.071 (unchanged)
     - 416 (unchanged)
     - 0 (unchanged)
     - 216,033 (unchanged)
   * - `15 grade top: strip overflow <15_strip_overflow.rst>`_
     - d8b8d4e
     - larch_bf_150
     - make signoff --record: PASS
     - +0.215
     - 0
     - +0.102
     - 490 (global)
     - 0 (deck)
     - 217,552
   * - `16 release 1.3 <16_release_13.rst>`_
     - d8b8d4e
     - all five configurations
     - clean-clone make signoff, --release: PASS
     - +0.088 / +0.510 / +0.510 / +0.309 / +0.215
     - 0
     - +0.059 / +0.070 / +0.071 / +0.095 / +0.102
     - as runs 09, 13 and 15
     - 0 (deck)
     - as runs 09, 13 and 15
   * - `17 spared base <17_spare_base.rst>`_
     - bf714ba
     - larch_bf_spare
     - signoff --record: PASS
     - +0.393
     - 0
     - +0.093
     - 254 (global; 254 to 3,302 over six draws)
     - 0 (deck)
     - 222,088
   * - `18 ECO 2, metal-only <18_eco2.rst>`_
     - bf714ba
     - larch_bf_eco2
     - signoff --record: PASS; frozen Metal4 and up
     - +0.393
     - 0
     - +0.093
     - not global-routed (scratch route of 28 pieces)
     - 0 (deck)
     - 222,088
   * - `19 release 1.4 <19_release_14.rst>`_
     - bf714ba
     - all seven configurations
     - clean-clone make signoff, --release: PASS (7 of 7); own model comparison open on the base and ECO 2
     - +0.088 / +0.510 / +0.510 / +0.309 / +0.215 / +0.393 / +0.393
     - 0
     - +0.059 / +0.070 / +0.071 / +0.095 / +0.102 / +0.093 / +0.093
     - as runs 09, 13, 15, 17 and 18
     - 0 (deck)
     - as runs 09, 13, 15, 17 and 18
   * - `20 5-beam first placement <20_b5_first_placement.rst>`_
     - 9caa919
     - larch_lane_b5, larch_bf_b5
     - global route (five strip floorplans, five draws)
     - +0.319 / +0.432 (placed)
     - 0
     - -0.494 / -0.555 (ideal clocks)
     - partition 38; top 4,142, 380, 322, 724, then 61 (draws 42 to 105)
     - not routed
     - 353,944 / 210,576 (placed)
   * - `21 5-beam first full pass <21_b5_first_pass.rst>`_
     - 50327be
     - larch_lane_b5, larch_bf_b5
     - make signoff-b5 --record: PASS (28 and 30 passed); own scripts pass
     - +0.087 / +0.370
     - 0
     - +0.093 / +0.108
     - top 43 (draws 67 to 97)
     - 0 (deck)
     - 365,562 / 224,966
   * - `22 CI with the 5-beam derivative <22_ci_b5.rst>`_
     - 96e3f84
     - CI
     - make ci from a clean clone: 60 of 60 in 16 min 20 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `23 5-beam closure, first steps <23_b5_closure.rst>`_
     - c3a95ed
     - larch_lane_b5, larch_bf_b5
     - routed, flow reports; sign-off not finished in this run
     - +0.028 / +0.169 (flow)
     - 0
     - +0.088 / +0.080 (flow)
     - top 33 (draws 35 to 45)
     - not run
     - not measured
   * - `24 5-beam closure, sign-off <24_b5_closure_signoff.rst>`_
     - c3a95ed
     - larch_lane_b5, larch_bf_b5
     - SIGNOFF PASS at both levels (--record); own scripts pass but the view check in the routed top
     - +0.076 / +0.284
     - 0
     - +0.102 / +0.097
     - top 33 (run 23)
     - 0
     - 367,004 / 224,204
   * - `25 release 1.5 <25_release_15.rst>`_
     - ce302ac
     - nine configurations
     - SIGNOFF PASS at all nine with --release; own checks fail only on the listed rows
     - as runs 09, 16, 19, 24
     - 0
     - as runs 09, 16, 19, 24
     - as before
     - 0
     - as before
   * - `26 power analysis of release 1.4 <26_power_analysis.rst>`_
     - 0d85131
     - larch_lane, larch_bf_eco2
     - sign-off power split (run 25's folders)
     - as runs 09, 19
     - 0
     - as runs 09, 19
     - as before
     - 0
     - as before
   * - `27 low-power revision <27_lp_revision.rst>`_
     - 2e2c457
     - larch_lane_lp, larch_bf_lp
     - sign-off, both levels
     - +0.063 / +0.330 (flat +0.129)
     - 0
     - +0.105 / +0.047 (flat +0.046)
     - 640 (own draw)
     - 0
     - 337,168 / 225,535
   * - `28 release 1.6 <28_release_16.rst>`_
     - ff7810a
     - eleven configurations
     - SIGNOFF PASS at all eleven with --release; own checks fail only on the listed rows
     - as runs 09, 16, 19, 24, 27
     - 0
     - as runs 09, 16, 19, 24, 27
     - as before
     - 0
     - as before
   * - `29 area analysis <29_area_analysis.rst>`_
     - bd9e1b1
     - larch_lane, larch_lane_lp
     - area split of run 28's DEFs by unit and kind
     - as runs 09, 27
     - 0
     - as runs 09, 27
     - as before
     - 0
     - 286,167 / 337,168 (partitions)
   * - `30 area measures <30_area_measures.rst>`_
     - a4d987c
     - larch_lane_ar and three steps to it
     - routed and signed off for power and slack at each measure
     - +0.095, +0.074, +0.022 (M1 to M3)
     - 0
     - +0.060, +0.106, +0.111
     - not routed globally at the top
     - 0
     - 334,305, 301,963, 270,491
   * - `31 area-recovered revision <31_ar_revision.rst>`_
     - 11e663b
     - larch_lane_ar, larch_bf_ar
     - sign-off, both levels
     - +0.022 / +0.323 (flat +0.114)
     - 0
     - +0.111 / +0.073 (flat +0.055)
     - 357 (own draw)
     - 0
     - 270,491 / 226,472
   * - `32 release 1.7 <32_release_17.rst>`_
     - f931154
     - thirteen configurations
     - SIGNOFF PASS at all thirteen with --release; own checks fail only on the listed rows
     - as runs 09, 16, 19, 24, 27, 31
     - 0
     - as runs 09, 16, 19, 24, 27, 31
     - as before
     - 0
     - as before
   * - `33 repairs <33_repairs.rst>`_
     - 9318a27
     - larch_lane_ar, larch_bf_ar, larch_lane_b5, larch_bf_b5
     - sign-off, all four levels
     - +0.081 / +0.662 (flat +0.089); +0.095 / +0.372 (flat +0.075)
     - 0
     - +0.101 / +0.055 (flat +0.037); +0.095 / +0.095 (flat +0.073)
     - 312; 61 (own draws)
     - 0
     - 270,620 / 227,098; 367,024 / 228,560
   * - `34 release 1.8 <34_release_18.rst>`_
     - 4d4825a
     - thirteen configurations
     - SIGNOFF PASS at all thirteen with --release; the area-recovered revision's own checks stopped before they ended (run 35)
     - as runs 09, 16, 19, 27, 33
     - 0
     - as runs 09, 16, 19, 27, 33
     - as before
     - 0
     - as before
   * - `35 release 1.8, area-recovered checks <35_ar_checks_18.rst>`_
     - 4d4825a
     - larch_lane_ar, larch_bf_ar
     - SIGNOFF PASS at both with --release; own checks fail only on the listed view check
     - as run 33
     - 0
     - as run 33
     - as run 33
     - 0
     - as run 33
