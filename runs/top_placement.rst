artery_xbar placement
=====================

The top was placed with eight copies of the partition's abstract around a
41.04 um spine, die 324.864 x 357.48 um. The layout picture is
``img/artery_xbar_placed.png``. Runs 1 to 5 used an early copy of the top
constraints, runs 6 and later the committed ``func`` constraints.

Run t1 missed by 715 ps. The output multiplexers of the crossbar drive only
slice pins, so they had no region and were placed far from the centre, and the
placer's rebuffering used fractional-drive cells with slews of 750 ps on the
long ``li_data`` wires. The slices' reset came from a synchronizer at the west
end, 250 um away.

Run t3 put new cells into the regions of their drivers and sinks, barred the
fractional drives from repair as synthesis does, and moved the fabric reset
synchronizer to the centre: -102.4 ps, all on a path of the early constraints
that the committed ones bound. Runs t4 and t5 fixed 119 slew misses on the
configuration broadcast, whose buffers had been pulled into the west region
250 um from slices 3 and 7.

Run t6, on the committed constraints, showed the link's class-based ready:

::

  u_slice0 lo_phase -> input port 0 ready -> u_slice0 lo_ready   -67.3 ps
  output 6 credits -> input port 8 request queue                  -0.5 ps

The first is the round trip of about 2 x 150 um to the outer slices. Run t7
gave setup repair an 80 ps target margin on every endpoint and kept endpoints
within reach from being given up for the far ones, which closed the ready round
trip. Its new misses were on the configuration broadcast, where a second design
repair had strung up to 14 buffers in series. Run t8 moved the configuration bus
to the centre region and dropped that repair (+34.2 ps). Run t11 read a newer
partition whose ``scan_out`` leaves later, and the scan wires of slices 2, 3, 6
and 7 to the west edge missed by up to 95 ps. Run t12 moved those ports to the
east end of the spine, and run t13 corrected their count (+96.3 ps). The worst
path of t13 is the allocator loop itself, 19 cells from a credit register to an
input queue's full flag, with under 2 ps of wire.

================================== ========= ========= =========
figure                             t1        t6        t13
================================== ========= ========= =========
WNS (ps)                           -715.1    -67.3     +96.3
TNS (ps)                           -32,187   -67.7     0
allocator endpoints, worst (ps)    +1.8      +87.8     +126.4
allocator endpoints under 80 ps    128       0         0
cells placed                       38,892    35,236    36,316
================================== ========= ========= =========

The slices are timed by an abstract of the placed, not routed, partition, and
the clocks are ideal. The estimate of routability gave a worst spot of 120% and
2% of the die over 100%. Clock tree, routing and IR drop were not run at the
top. In ``shift`` the early constraints bounded ``rst_n`` to ``pclk`` registers
at 943 ps through the bypassed synchronizers (-2,987 ps); the ``shift``
crossings are now bounded by the 10 ns shift period.
