Runs
====

One row per run that reached a checkpoint. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 28 ps setup uncertainty; at placement the
clocks are ideal and the parasitics are estimated from placement. Overflow is
the global placer's final density overflow at placement and the global
router's at routing; DRC counts the router's markers after routing and the
sign-off deck's violations where sign-off ran. Area is the standard-cell area
without macros.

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
     - :doc:`top_slice_clock_alignment`
