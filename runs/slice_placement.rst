port_slice placement
====================

The first runs of the partition's RTL through placement, at 943 ps with the
``func`` constraints. The outline, 76.896 x 153.9 um, was derived from the first
synthesis (37,326 cells, 6,350 um2 with the four register files) at 56%
utilization. The layout picture is ``img/port_slice_placed.png`` (written by
``flow/common/picture.tcl``).

Run s1 placed with timing-driven global placement and design repair only, in
RVT and LVT. It missed by 114 ps. The worst paths were:

::

  s_axi_awvalid -> ripple adder -> u_axi_sub.write_allowance     -114 ps
  u_ar_decoded.entry -> manager OTT -> link transmitter            -80 ps
  li_phase -> li_ready                                             -51 ps

The first two are long register-to-register paths that port buffering and
setup repair can shorten. The third is the link's class-based ready, a
combinational path through the partition with a budget of 165 ps (350 ps input
delay, 400 ps output delay). Run s2 added port buffers, setup repair after
legalization and pin groups that keep the link handshake pins together, which
left -22.5 ps on ``li_data[63] -> li_ready``. Run s3 allowed SLVT cells in
placement repair only (synthesis stays RVT and LVT), and the partition met
timing with +32.9 ps. Run s4 gave setup repair a 25 ps target margin and ended
at +60.0 ps, with 8.1% SLVT cells.

========================== ========== ========== ==========
figure                     s1         s3         s4
========================== ========== ========== ==========
WNS (ps)                   -114.1     +32.9      +60.0
TNS (ps)                   -19,798    0          0
hold, ideal clocks (ps)    -6.4       +19.6      +28.0
cells                      39,884     39,451     39,816
utilization after placing  64.3%      62.9%      63.8%
SLVT share                 0          6.6%       8.1%
========================== ========== ========== ==========

A trial global route of s4 in a scratch session, on M2 to M5, had no overflow
after nine rounds, with 46% of M4 and 36% of M5 used, and its estimate of the
worst slack was +39.9 ps. The equivalence proof of the placed netlist against
the RTL and the floorplan and scan check (23 of 23 items) passed on s4. Clock
tree, routing and extraction were not run.

The partition is larger than the planned 22,000 cells. It holds 9,600 registers
that the function needs: the region table (976), per-peer and per-source
restoration state (about 1,900), the strobe and code arrays (about 1,400), the
tables' lookup registers (about 2,200) and the queues (about 2,000). See
:doc:`cell_count`.
