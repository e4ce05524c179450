Runs
====

One row per run that reached a checkpoint. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 28 ps setup uncertainty, and hold is the
worst over the corners that the run timed; at placement the clocks are ideal
and the parasitics are estimated from placement. Rows marked *flow* give the
layout flow's own timing after extraction, the others sign-off's. Overflow is
the global placer's final density overflow at placement and the global
router's at routing; DRC counts the router's markers after routing and the
sign-off deck's violations where sign-off ran. Area is the standard-cell area
without macros, taps and fill, as sign-off reports it; the first runs did not
keep it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - s1
     - port_slice
     - placement
     - -114.1
     - -19,798
     - -6.4
     - n/a
     - not run
     - 39,884
     - not kept
     - :doc:`slice_placement`
   * - s2
     - port_slice
     - placement
     - -22.5
     - -31.9
     - 20.7
     - n/a
     - not run
     - 41,499
     - not kept
     - :doc:`slice_placement`
   * - s3
     - port_slice
     - placement
     - +32.9
     - 0
     - 19.6
     - 0.099
     - not run
     - 39,451
     - not kept
     - :doc:`slice_placement`
   * - s4
     - port_slice
     - placement
     - +60.0
     - 0
     - 28.0
     - 0.099
     - not run
     - 39,816
     - not kept
     - :doc:`slice_placement`
   * - t1
     - artery_xbar
     - placement
     - -715.1
     - -32,187
     - -11.5
     - n/a
     - not run
     - 38,892
     - not kept
     - :doc:`top_placement`
   * - t3
     - artery_xbar
     - placement
     - -102.4
     - -482.5
     - -9.9
     - n/a
     - not run
     - 34,872
     - not kept
     - :doc:`top_placement`
   * - t6
     - artery_xbar
     - placement
     - -67.3
     - -67.7
     - 15.7
     - n/a
     - not run
     - 35,236
     - not kept
     - :doc:`top_placement`
   * - t13
     - artery_xbar
     - placement
     - +96.3
     - 0
     - 15.5
     - n/a
     - not run
     - 36,316
     - not kept
     - :doc:`top_placement`
   * - s5
     - port_slice
     - sign-off, routed
     - -81.5
     - n/a
     - +8.6
     - 0
     - 0
     - 44,121
     - not kept
     - :doc:`slice_signoff_first_run`
   * - s6
     - port_slice
     - sign-off, routed
     - +56.9
     - 0
     - +7.9
     - 0
     - 0
     - 38,047
     - not kept
     - :doc:`slice_signoff_second_run`
   * - s7
     - port_slice
     - sign-off, routed, 8 regions
     - +50.6
     - 0
     - +8.8
     - 0
     - 0
     - 36,140
     - not kept
     - :doc:`slice_signoff_second_run`
   * - t14
     - artery_xbar
     - routed
     - -9.7
     - -42.1
     - -10.2
     - 0
     - not run
     - 46,627
     - not kept
     - :doc:`top_slice_clock_alignment`
   * - s8
     - port_slice
     - whole sign-off, 56% outline
     - +24.0
     - 0
     - +8.8
     - 0
     - 0
     - 37,281
     - 6,500
     - :doc:`slice_signoff_third_run`
   * - s10
     - port_slice
     - whole sign-off, SIGNOFF PASS
     - +20.4
     - 0
     - +9.0
     - 0
     - 0
     - 37,024
     - 6,399
     - :doc:`slice_signoff_whole`
   * - t15
     - artery_xbar
     - routed (flow)
     - +20.7
     - 0
     - +5.3
     - 0
     - 0 (router)
     - 50,363
     - not kept
     - :doc:`top_route_repair`
   * - t16
     - artery_xbar
     - routed (flow)
     - +24.0
     - 0
     - -3.3
     - 0
     - 0 (router)
     - 41,829
     - not kept
     - :doc:`top_route_repair`
   * - t17
     - artery_xbar
     - routed, repaired (flow)
     - +42.7
     - 0
     - +5.1
     - 0
     - 0 (router)
     - 45,907
     - not kept
     - :doc:`top_route_repair`
   * - t18
     - artery_xbar
     - routed, repaired (flow)
     - +17.6
     - 0
     - +4.7
     - 0
     - 0 (router)
     - 42,531
     - 6,158
     - :doc:`top_route_repair`
   * - t19
     - artery_xbar
     - whole sign-off on t18
     - +23.2
     - 0
     - +4.0
     - 0
     - 795
     - 42,531
     - 6,158
     - :doc:`top_signoff_whole`
   * - t20
     - artery_xbar
     - whole sign-off
     - +28.4
     - 0
     - -4.4
     - 0
     - 0
     - 42,445
     - 6,236
     - :doc:`top_signoff_whole`
   * - t21
     - artery_xbar
     - sign-off slack, electrical, ir
     - +25.8
     - 0
     - +1.5
     - 0
     - not run
     - 47,456
     - not kept
     - :doc:`top_signoff_whole`
   * - t22
     - artery_xbar
     - flow to GDS, rows over the slice bands; sign-off placement
     - +4.3 *flow*
     - 0
     - +9.6 *flow*
     - 0
     - 0
     - 47,456
     - 6,617
     - :doc:`top_placement_check`
   * - s11
     - port_slice
     - sign-off, whole (make signoff, clean)
     - +20.4
     - 0
     - +9.0
     - 0
     - 0
     - 37,024
     - 6,399
     - :doc:`make_signoff_clean`
   * - t23
     - artery_xbar
     - sign-off, whole (make signoff, clean)
     - +25.8
     - 0
     - +1.5
     - 0
     - 0
     - 47,456
     - 6,617
     - :doc:`make_signoff_clean`
   * - e5
     - artery_xbar, urgent-port revision
     - scripted change of t22, routed
     - -768.4 *flow*
     - -981,909
     - +5.6 *flow*
     - 0
     - 0
     - +346
     - not kept
     - :doc:`eco_urgent_layout`
   * - e10
     - artery_xbar, urgent-port revision
     - scripted change of t22, routed
     - -1,832.0 *flow*
     - -2,534,838
     - +6.5 *flow*
     - 0
     - 0
     - +281
     - not kept
     - :doc:`eco_urgent_layout`
   * - t24
     - artery_xbar
     - sign-off, whole, stopped after 30 minutes
     - pass
     - 0
     - pass
     - 0
     - not run
     - 42,425
     - not kept
     - :doc:`top_after_t23`
   * - t26
     - artery_xbar
     - flow to GDS, slew buffering after routing (reverted)
     - +17.0 *flow*
     - 0
     - -9.6 *flow*
     - 0
     - 0
     - 42,562
     - not kept
     - :doc:`top_after_t23`
   * - t27
     - artery_xbar
     - flow to GDS, repeaters by wire length (dropped)
     - -15.6 *flow*
     - -58.2
     - +8.3 *flow*
     - 0
     - 0
     - 50,484
     - not kept
     - :doc:`top_after_t23`
   * - s13
     - port_slice
     - sign-off, whole, SIGNOFF PASS
     - +20.4
     - 0
     - +9.0
     - 0
     - 0
     - 37,024
     - 6,399
     - :doc:`top_after_t23`
   * - t28
     - artery_xbar
     - sign-off, whole; clock-pin slew fails
     - +24.6
     - 0
     - +6.1
     - 0
     - 0
     - 42,940
     - 6,177
     - :doc:`top_after_t23`
   * - e33
     - artery_xbar, urgent-port revision
     - scripted change of the base, routed
     - -72.5 *flow*
     - -7,330.5
     - -10.6 *flow*
     - 0
     - 0
     - +297
     - not kept
     - :doc:`eco_urgent_layout`
   * - e38
     - artery_xbar, urgent-port revision
     - scripted change of the base, two-cycle URGENT paths
     - +26.0 *flow*
     - 0
     - -19.1 *flow*
     - 0
     - 0
     - +290
     - not kept
     - :doc:`eco_urgent_layout`
   * - s14
     - port_slice
     - sign-off, whole, SIGNOFF PASS (clean build at 0a1709f)
     - +20.4
     - 0
     - +9.0
     - 0
     - 0
     - 37,024
     - 6,399
     - :doc:`make_signoff_clean`
   * - t29
     - artery_xbar
     - sign-off, partial; BUFx4 ahead of the port registers
     - +21.7
     - 0
     - +1.7
     - 0
     - not run
     - 42,722
     - not kept
     - :doc:`top_after_t23`
   * - e39
     - artery_xbar, urgent-port revision
     - sign-off, whole, stopped; scan-enable slew fails
     - +25.2 *flow*
     - 0
     - -23.2 *flow*
     - 0
     - not run
     - +290
     - not kept
     - :doc:`eco_urgent_layout`
   * - s15
     - port_slice
     - make signoff at ad5979c: SIGNOFF PASS
     - +20.4
     - 0
     - +9.0
     - 0
     - 0
     - 37,024
     - 6,399
     - :doc:`make_signoff_clean`
   * - t30
     - artery_xbar
     - make signoff at ad5979c: SIGNOFF PASS; flat hold fails
     - +21.7
     - 0
     - +1.7
     - 0
     - 0
     - 42,722
     - 6,182
     - :doc:`make_signoff_clean`
   * - e40
     - artery_xbar, urgent-port revision
     - make signoff at ad5979c: SIGNOFF PASS; flat hold fails
     - +21.6
     - 0
     - +1.8
     - 0
     - 0
     - +290
     - 6,220
     - :doc:`make_signoff_clean`
   * - s16
     - port_slice
     - make signoff at e1ab872: SIGNOFF PASS
     - +20.4
     - 0
     - +9.0
     - 0
     - 0
     - 37,024
     - 6,399
     - :doc:`make_signoff_clean`
   * - t31
     - artery_xbar
     - make signoff at e1ab872: SIGNOFF PASS; flat timing passes
     - +21.7
     - 0
     - +6.3
     - 0
     - 0
     - 42,748
     - 6,184
     - :doc:`make_signoff_clean`
   * - e41
     - artery_xbar, urgent-port revision
     - make signoff at e1ab872: SIGNOFF PASS; flat timing passes
     - +21.2
     - 0
     - +6.0
     - 0
     - 0
     - +290
     - 6,222
     - :doc:`make_signoff_clean`
   * - s17
     - port_slice
     - release run at 4327af7: SIGNOFF PASS, release bars
     - +20.4
     - 0
     - +9.0
     - 0
     - 0
     - 37,024
     - 6,399
     - :doc:`make_signoff_clean`
   * - t32
     - artery_xbar
     - release run at 4327af7: SIGNOFF PASS, release bars
     - +21.7
     - 0
     - +6.3
     - 0
     - 0
     - 42,748
     - 6,184
     - :doc:`make_signoff_clean`
   * - e42
     - artery_xbar, urgent-port revision
     - release run at 4327af7: SIGNOFF PASS, release bars
     - +21.2
     - 0
     - +6.0
     - 0
     - 0
     - +290
     - 6,222
     - :doc:`make_signoff_clean`
   * - s18
     - port_slice
     - make signoff recording 1.0.1: SIGNOFF PASS
     - +20.4
     - 0
     - +9.0
     - 0
     - 0
     - 37,024
     - 6,399
     - :doc:`make_signoff_clean`
   * - t33
     - artery_xbar
     - make signoff recording 1.0.1: SIGNOFF PASS; AHB-Lite hold repaired in the flow; flat timing passes
     - +16.6
     - 0
     - +6.3
     - 0
     - 0
     - 42,809
     - 6,189
     - :doc:`top_ahb_hold`
   * - e43
     - artery_xbar, urgent-port revision
     - make signoff recording 1.0.1: SIGNOFF PASS; flat timing passes, 78.8 ps of the allocator reserve used
     - +20.8
     - 0
     - +5.2
     - 0
     - 0
     - +290
     - 6,228
     - :doc:`make_signoff_clean`
   * - s19
     - port_slice
     - release run at 07f95f0: SIGNOFF PASS, release bars
     - +20.4
     - 0
     - +9.0
     - 0
     - 0
     - 37,024
     - 6,399
     - :doc:`make_signoff_clean`
   * - t34
     - artery_xbar
     - release run at 07f95f0: SIGNOFF PASS, release bars
     - +16.6
     - 0
     - +6.3
     - 0
     - 0
     - 42,809
     - 6,189
     - :doc:`make_signoff_clean`
   * - e44
     - artery_xbar, urgent-port revision
     - release run at 07f95f0: SIGNOFF PASS, release bars
     - +20.8
     - 0
     - +5.2
     - 0
     - 0
     - +290
     - 6,228
     - :doc:`make_signoff_clean`
   * - g1
     - port_slice, 893 ps grade
     - flow to GDS with the release's budgets
     - -27.7 *flow*
     - -27.7 *flow*
     - +5.6 *flow*
     - n/a
     - 0
     - 37,093
     - not kept
     - :doc:`grade_1g12_first_look`
   * - g1
     - artery_xbar, 893 ps grade
     - flow to GDS with the release's implementation
     - -74.5 *flow*
     - -79.9 *flow*
     - +9.5 *flow*
     - n/a
     - 0
     - 44,157
     - not kept
     - :doc:`grade_1g12_first_look`
   * - g2
     - port_slice, 893 ps grade
     - flow to GDS, link budgets 330 ps in and 380 ps out
     - +9.4 *flow*
     - 0
     - +7.1 *flow*
     - n/a
     - 0
     - 37,188
     - not kept
     - :doc:`grade_1g12_first_look`
   * - g2
     - artery_xbar, 893 ps grade
     - flow to GDS on g2's partition
     - -17.4 *flow*
     - -67.4 *flow*
     - +9.4 *flow*
     - n/a
     - 0
     - 46,220
     - not kept
     - :doc:`grade_1g12_first_look`
   * - g2
     - port_slice, 893 ps grade
     - sign-off, whole: SIGNOFF PASS (signoff/port_slice_1g12.toml)
     - +18.1
     - 0
     - +9.0
     - 0
     - 0
     - 37,188
     - 6,490
     - :doc:`grade_1g12_first_look`
   * - g3
     - artery_xbar, 893 ps grade
     - flow to GDS, repair price 20
     - +35.0 *flow*
     - 0
     - -14.7 *flow*
     - n/a
     - 0
     - 44,054
     - not kept
     - :doc:`grade_1g12_close`
   * - g3
     - artery_xbar, 893 ps grade
     - sign-off timing only (parasitics, slack, corners)
     - +30.2
     - 0
     - +6.7
     - n/a
     - n/a
     - 44,054
     - not kept
     - :doc:`grade_1g12_close`
   * - g4
     - artery_xbar, 893 ps grade
     - flow to GDS, ready logic beside the slices
     - +3.0 *flow*
     - 0
     - +7.8 *flow*
     - n/a
     - 0
     - 52,936
     - not kept
     - :doc:`grade_1g12_close`
   * - g5
     - artery_xbar, 893 ps grade
     - flow to GDS, lookup trees, price 20, AXI4 hold, ready logic
     - +22.8 *flow*
     - 0
     - +9.8 *flow*
     - n/a
     - 0
     - 45,401
     - not kept
     - :doc:`grade_1g12_close`
   * - g6
     - artery_xbar, 893 ps grade
     - flow to GDS, lookup trees, price 20, AXI4 hold; urgent-port change stopped
     - +40.4 *flow*
     - 0
     - +4.1 *flow*
     - n/a
     - 0
     - 43,941
     - not kept
     - :doc:`grade_1g12_close`
   * - g7
     - artery_xbar, 893 ps grade
     - flow to GDS, g6 with keep_logic; change stopped
     - -5.2 *flow*
     - -10.6 *flow*
     - +9.5 *flow*
     - n/a
     - 0
     - 49,663
     - not kept
     - :doc:`grade_1g12_close`
   * - g8
     - artery_xbar, 893 ps grade
     - flow to GDS, g6 with the winner kept; change 288 added
     - +33.0 *flow*
     - 0
     - -9.3 *flow*
     - n/a
     - 0
     - 45,329
     - not kept
     - :doc:`grade_1g12_close`
   * - g8
     - artery_xbar, 893 ps grade
     - sign-off timing only, base; revision +12.9 and +5.8
     - +14.6
     - 0
     - +6.3
     - n/a
     - n/a
     - 45,329
     - not kept
     - :doc:`grade_1g12_close`
   * - t35
     - artery_xbar
     - flow to GDS, lookup trees
     - +1.2 *flow*
     - 0
     - +9.1 *flow*
     - n/a
     - 0
     - 49,250
     - not kept
     - :doc:`grade_1g12_close`
   * - t35
     - artery_xbar
     - sign-off timing only
     - +29.0
     - 0
     - +8.3
     - n/a
     - n/a
     - 49,250
     - not kept
     - :doc:`grade_1g12_close`
   * - t36
     - artery_xbar
     - flow to GDS, t35 with repair price 20
     - -104.6 *flow*
     - -757.9 *flow*
     - -3.1 *flow*
     - n/a
     - 0
     - 45,150
     - not kept
     - :doc:`grade_1g12_close`
   * - t37
     - artery_xbar
     - flow to GDS, lookup trees, winner kept; change 292 added
     - +17.1 *flow*
     - 0
     - +9.4 *flow*
     - n/a
     - 0
     - 50,448
     - not kept
     - :doc:`grade_1g12_close`
   * - t37
     - artery_xbar
     - sign-off timing only
     - +31.0
     - 0
     - +4.8
     - n/a
     - n/a
     - 50,448
     - not kept
     - :doc:`grade_1g12_close`
   * - s20
     - port_slice
     - recording run of t37: SIGNOFF PASS
     - +20.4
     - 0
     - +9.0
     - 0
     - 0
     - 37,024
     - 6,399
     - :doc:`grade_1g12_close`
   * - t38
     - artery_xbar
     - recording run of t37: sign-off stopped by the kernel (out of memory)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 50,448
     - not kept
     - :doc:`grade_1g12_close`
   * - e45
     - artery_xbar, urgent-port revision
     - recording run of t37: SIGNOFF FAIL, clocks (port_skew 51.4 ps)
     - +28.3
     - 0
     - +4.8
     - 0
     - 0
     - +292
     - 6,896
     - :doc:`grade_1g12_close`
   * - g9
     - port_slice, 893 ps grade
     - recording run of g8: SIGNOFF PASS
     - +18.1
     - 0
     - +9.0
     - 0
     - 0
     - 37,188
     - 6,490
     - :doc:`grade_1g12_close`
   * - g9
     - artery_xbar, 893 ps grade, urgent-port revision
     - recording run of g8: SIGNOFF FAIL, clocks (port_skew 45.3 ps)
     - +12.9
     - 0
     - +5.8
     - 0
     - 0
     - +288
     - 6,591
     - :doc:`grade_1g12_close`
   * - s21
     - port_slice
     - recording run at 03cda37: SIGNOFF PASS
     - +20.4
     - 0
     - +9.0
     - 0
     - 0
     - 37,024
     - 6,399
     - :doc:`grade_1g12_close`
   * - t39
     - artery_xbar
     - recording run at 03cda37: SIGNOFF PASS
     - +29.6
     - 0
     - +4.8
     - 0
     - 0
     - 50,444
     - 6,856
     - :doc:`grade_1g12_close`
   * - e46
     - artery_xbar, urgent-port revision
     - recording run at 03cda37: SIGNOFF PASS
     - +28.5
     - 0
     - +4.8
     - 0
     - 0
     - +292
     - 6,895
     - :doc:`grade_1g12_close`
   * - g10
     - port_slice, 893 ps grade
     - recording run at 03cda37: SIGNOFF PASS
     - +18.1
     - 0
     - +9.0
     - 0
     - 0
     - 37,188
     - 6,490
     - :doc:`grade_1g12_close`
   * - g10
     - artery_xbar, 893 ps grade
     - recording run at 03cda37: SIGNOFF PASS
     - +14.6
     - 0
     - +6.5
     - 0
     - 0
     - 45,323
     - 6,552
     - :doc:`grade_1g12_close`
   * - g10
     - artery_xbar, 893 ps grade, urgent-port revision
     - recording run at 03cda37: SIGNOFF PASS
     - +13.6
     - 0
     - +5.9
     - 0
     - 0
     - +288
     - 6,591
     - :doc:`grade_1g12_close`
   * - s22
     - port_slice
     - release 1.1 at 765afcb: SIGNOFF PASS, release bars
     - +20.4
     - 0
     - +9.0
     - 0
     - 0
     - 37,024
     - 6,399
     - :doc:`release_1_1`
   * - t40
     - artery_xbar
     - release 1.1 at 765afcb: SIGNOFF PASS, release bars
     - +29.6
     - 0
     - +4.8
     - 0
     - 0
     - 50,444
     - 6,856
     - :doc:`release_1_1`
   * - e47
     - artery_xbar, urgent-port revision
     - release 1.1 at 765afcb: SIGNOFF PASS, release bars
     - +28.5
     - 0
     - +4.8
     - 0
     - 0
     - +292
     - 6,895
     - :doc:`release_1_1`
   * - g11
     - port_slice, 893 ps grade
     - release 1.1 at 765afcb: SIGNOFF PASS, release bars
     - +18.1
     - 0
     - +9.0
     - 0
     - 0
     - 37,188
     - 6,490
     - :doc:`release_1_1`
   * - g11
     - artery_xbar, 893 ps grade
     - release 1.1 at 765afcb: SIGNOFF PASS, release bars
     - +14.6
     - 0
     - +6.5
     - 0
     - 0
     - 45,323
     - 6,552
     - :doc:`release_1_1`
   * - g11
     - artery_xbar, 893 ps grade, urgent-port revision
     - release 1.1 at 765afcb: SIGNOFF PASS, release bars
     - +13.6
     - 0
     - +5.9
     - 0
     - 0
     - +288
     - 6,591
     - :doc:`release_1_1`
   * - t41
     - artery_xbar
     - release 1.0.1 rebuilt at 07f95f0: flow to GDS, parasitics, flat timing
     - +29.2 *flow*
     - 0
     - +4.6 *flow*
     - n/a
     - 0
     - 42,809
     - not kept
     - :doc:`flat_timing_fall`
   * - t42
     - artery_xbar
     - release 1.1 rebuilt at 765afcb: flow to GDS, parasitics, flat timing
     - +17.2 *flow*
     - 0
     - +9.4 *flow*
     - n/a
     - 0
     - 50,444
     - not kept
     - :doc:`flat_timing_fall`
   * - s33
     - port_slice
     - flow to GDS at 943 ps, chains in tree order (window 0.5 ps), one repair call; sign-off timing alone
     - +23.8
     - 0
     - +11.2
     - 0
     - 0
     - 36,032
     - not kept
     - :doc:`hold_recovery`
   * - s34
     - port_slice
     - make signoff at a0371a3: SIGNOFF PASS
     - +23.8
     - 0
     - +11.2
     - 0
     - 0
     - 36,032
     - 6,328.8
     - :doc:`hold_recovery`
   * - t45
     - artery_xbar
     - hold cells, output hold left to sign-off (with s24); sign-off timing alone
     - +9.8
     - 0
     - +0.4
     - 0
     - 0
     - 40,863
     - not kept
     - :doc:`hold_recovery`
   * - t52
     - artery_xbar
     - with s33, chain ends in tree order; sign-off timing alone
     - +28.3
     - 0
     - +7.9
     - 0
     - 0
     - 39,904
     - not kept
     - :doc:`hold_recovery`
   * - t53
     - artery_xbar
     - make signoff at a0371a3, same layout as t52: SIGNOFF FAIL (port skew 49.0 ps, last flop of chain 32)
     - +28.3
     - 0
     - +7.9
     - 0
     - 0
     - 39,904
     - 5,981.7
     - :doc:`hold_recovery`
   * - t54
     - artery_xbar
     - chain ends kept (fd9c732), --record: SIGNOFF PASS
     - +25.1
     - 0
     - +6.5
     - 0
     - 0
     - 39,897
     - 5,974.6
     - :doc:`hold_recovery`
   * - e49
     - artery_xbar, urgent-port revision
     - on t54, --record: SIGNOFF FAIL (hold at FF on a new path)
     - +24.1
     - 0
     - -5.6
     - 0
     - 0
     - +291
     - 6,013.6
     - :doc:`hold_recovery`
   * - g12
     - artery_xbar, 893 ps grade
     - without the AXI4 inputs' routed hold repair; sign-off timing alone
     - +25.6
     - 0
     - +7.0
     - 0
     - 0
     - 40,373
     - not kept
     - :doc:`hold_recovery`
   * - g13
     - port_slice, 893 ps grade
     - make signoff-1g12 at a0371a3 with the revision fix: partition SIGNOFF PASS; tops not run
     - +13.7
     - 0
     - +10.4
     - 0
     - 0
     - 35,700
     - 6,382.7
     - :doc:`hold_recovery`
   * - s35
     - port_slice
     - mended RTL, --record at dd566e7: SIGNOFF PASS
     - +20.4
     - 0
     - +9.8
     - 0
     - 0
     - 38,874
     - 6,797.5
     - :doc:`rtl_mends`
   * - t55
     - artery_xbar
     - mended RTL, beside the partition's second run: SIGNOFF FAIL (levels)
     - +23.8
     - 0
     - +4.8
     - 0
     - 0
     - 40,454
     - 6,047.3
     - :doc:`rtl_mends`
   * - e50
     - artery_xbar, urgent-port revision
     - on t55: SIGNOFF FAIL (slew of eco_urgent_settle_nor, levels)
     - +8.7
     - 0
     - +4.1
     - 0
     - 0
     - +287
     - 6,086.0
     - :doc:`rtl_mends`
   * - t56
     - artery_xbar
     - t55 again after s35, --record: SIGNOFF PASS
     - +23.8
     - 0
     - +4.8
     - 0
     - 0
     - 40,454
     - 6,047.3
     - :doc:`rtl_mends`
   * - e51
     - artery_xbar, urgent-port revision
     - on t56 with the settle NOR on its nearest reset copy, --record: SIGNOFF PASS
     - +22.1
     - 0
     - +4.0
     - 0
     - 0
     - +287
     - 6,086.0
     - :doc:`rtl_mends`
   * - g14
     - port_slice, 893 ps grade
     - mended RTL, --record: SIGNOFF PASS
     - +21.9
     - 0
     - +0.0
     - 0
     - 0
     - 38,161
     - 6,850.9
     - :doc:`rtl_mends`
   * - g15
     - artery_xbar, 893 ps grade
     - mended RTL, --record: SIGNOFF PASS
     - +35.2
     - 0
     - +5.9
     - 0
     - 0
     - 41,253
     - 6,084.5
     - :doc:`rtl_mends`
   * - g16
     - artery_xbar, urgent-port revision, 893 ps grade
     - on g15, --record: SIGNOFF PASS
     - +20.6
     - 0
     - +5.8
     - 0
     - 0
     - +288
     - 6,123.2
     - :doc:`rtl_mends`
   * - s36
     - port_slice
     - outline 74.736 x 149.58 um, --record: SIGNOFF PASS
     - +27.0
     - 0
     - +10.6
     - 0
     - 0
     - 38,469
     - 6,771.1
     - :doc:`reset_view_outline`
   * - t57
     - artery_xbar
     - APB restart handshake: stopped after FAIL (crossings, u_apb.status_sample unlisted)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - \-
     - :doc:`reset_view_outline`
   * - t58
     - artery_xbar
     - constraints read on parasitics, --record: SIGNOFF PASS
     - +26.6
     - 0
     - +8.1
     - 0
     - 0
     - 40,009
     - 5,965.7
     - :doc:`reset_view_outline`
   * - e53
     - artery_xbar, urgent-port revision
     - on t58, --record: SIGNOFF PASS
     - +28.0
     - 0
     - +7.9
     - 0
     - 0
     - +295
     - 6,005.2
     - :doc:`reset_view_outline`
   * - g17
     - port_slice, 893 ps grade
     - outline 74.736 x 149.58 um, --record: SIGNOFF PASS
     - +12.0
     - 0
     - +4.2
     - 0
     - 0
     - 38,463
     - 6,846.3
     - :doc:`reset_view_outline`
   * - g18
     - artery_xbar, 893 ps grade
     - --record: SIGNOFF FAIL (levels: partition GDS written again after g17)
     - +3.8
     - 0
     - +3.6
     - 0
     - 0
     - 43,572
     - 6,370.7
     - :doc:`reset_view_outline`
   * - g19
     - artery_xbar, urgent-port revision, 893 ps grade
     - on g18, --record: SIGNOFF FAIL (levels)
     - +2.6
     - 0
     - +2.1
     - 0
     - 0
     - +293
     - 6,410.2
     - :doc:`reset_view_outline`
   * - s37
     - port_slice
     - partition unchanged, --record: SIGNOFF PASS (ran before the restart RTL)
     - +27.0
     - 0
     - +10.6
     - 0
     - 0
     - 38,469
     - 6,771.1
     - :doc:`restart_handshake`
   * - t59
     - artery_xbar
     - restart handshake, clock gate step, --record: SIGNOFF FAIL (levels: s37 ran on the earlier top RTL)
     - +28.5
     - 0
     - +8.0
     - 0
     - 0
     - 41,965
     - 6,111.1
     - :doc:`restart_handshake`
   * - e54
     - artery_xbar, urgent-port revision
     - on t59, --record: SIGNOFF PASS
     - +24.8
     - 0
     - +8.0
     - 0
     - 0
     - +292
     - 6,150.6
     - :doc:`restart_handshake`
   * - s38
     - port_slice
     - s37 again on the restart RTL, --record: SIGNOFF PASS
     - +27.0
     - 0
     - +10.6
     - 0
     - 0
     - 38,469
     - 6,771.1
     - :doc:`restart_handshake`
   * - t60
     - artery_xbar
     - t59 again after s38, --record: SIGNOFF PASS
     - +28.5
     - 0
     - +8.0
     - 0
     - 0
     - 41,965
     - 6,111.1
     - :doc:`restart_handshake`
   * - g20
     - port_slice, 893 ps grade
     - partition unchanged, --record: SIGNOFF PASS (ran before the restart RTL)
     - +12.0
     - 0
     - +4.2
     - 0
     - 0
     - 38,463
     - 6,846.3
     - :doc:`restart_handshake`
   * - g21
     - artery_xbar, 893 ps grade
     - restart handshake, late slew rounds, --record: SIGNOFF FAIL (levels: g20 ran on the earlier top RTL)
     - +2.4
     - 0
     - +9.0
     - 0
     - 0
     - 41,413
     - 6,203.3
     - :doc:`restart_handshake`
   * - g22
     - artery_xbar, urgent-port revision, 893 ps grade
     - on g21, --record: SIGNOFF PASS
     - +1.6
     - 0
     - +9.0
     - 0
     - 0
     - +292
     - 6,242.6
     - :doc:`restart_handshake`
   * - g23
     - port_slice, 893 ps grade
     - g20 again on the restart RTL, --record: SIGNOFF PASS
     - +12.0
     - 0
     - +4.2
     - 0
     - 0
     - 38,463
     - 6,846.3
     - :doc:`restart_handshake`
   * - g24
     - artery_xbar, 893 ps grade
     - g21 again after g23, --record: SIGNOFF PASS
     - +2.4
     - 0
     - +9.0
     - 0
     - 0
     - 41,413
     - 6,203.3
     - :doc:`restart_handshake`
   * - g25
     - artery_xbar, 893 ps grade
     - trunk buffer on the tree's path, with g23, --record: SIGNOFF PASS
     - +17.1
     - 0
     - +8.8
     - 0
     - 0
     - 40,661
     - 6,134.5
     - :doc:`clock_trunk`
   * - g26
     - artery_xbar, urgent-port revision, 893 ps grade
     - on g25, --record: SIGNOFF PASS
     - +1.8
     - 0
     - +9.0
     - 0
     - 0
     - +292
     - 6,173.8
     - :doc:`clock_trunk`
   * - g27
     - port_slice, 893 ps grade
     - make signoff-1g12 on a clean clone of d501d67, --record: SIGNOFF PASS
     - +12.0
     - 0
     - +4.2
     - 0
     - 0
     - 38,463
     - 6,846.3
     - :doc:`clock_trunk`
   * - g27
     - artery_xbar, 893 ps grade
     - make signoff-1g12 on a clean clone of d501d67, --record: SIGNOFF PASS
     - +17.1
     - 0
     - +8.8
     - 0
     - 0
     - 40,661
     - 6,134.5
     - :doc:`clock_trunk`
   * - g27
     - artery_xbar, urgent-port revision, 893 ps grade
     - make signoff-1g12 on a clean clone of d501d67, --record: SIGNOFF PASS
     - +1.8
     - 0
     - +9.0
     - 0
     - 0
     - +292
     - 6,173.8
     - :doc:`clock_trunk`
