make signoff from a clean checkout
==================================

``make signoff`` ran once on a clean clone of commit 87486ad, with an empty
``build/`` and an empty home folder, on 15 cores beside other work. It took
11,239 s (3 h 7 min) and ended ``8 passed, 2 failed``.

=============== ========== ======= ==========================================================
step            result     time    figures
=============== ========== ======= ==========================================================
slice_layout    ok         266 s   synthesis and the partition's flow to GDS
slice_signoff   ok         2537 s  s11: SIGNOFF PASS, 28 checks; setup +20.4 ps, hold +9.0 ps
top_layout      ok         501 s   the top's flow to GDS and the partition's abstracts
top_signoff     FAIL       7718 s  t23: SIGNOFF FAIL, 27 checks pass; ir and clocks fail
flat_timing     ok         100 s   func SS setup +20.1 ps, FF hold +1.5 ps, allocator +131.9 ps
targets         FAIL       5 s     11 pass; VSS 0.129% + 3.059% = 3.188% against 3%
scan_shift      ok         13 s    37 chains of the routed netlists
xcheck          ok         1 s     no control output unknown after reset
own_cases       ok         88 s    every own check rejects its bad input
handoff         ok         10 s    base views with checksums
=============== ========== ======= ==========================================================

The partition's run repeats s10 exactly, with the outline goal added (28
checks). The top's run t23 is the first whole run whose timing audit ended
(``patience = 10``): sdc, constrained and exceptions pass, and the placement
check passes on the rows of the final stage. Two checks fail:

::

  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 3.0587 % (at most 2), 21.4 mV at u_slice6 (192.672, 76.95)
  FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/clk: 0.086873 ns (at most 0.04715), u_bridge.wdata[29]$_DFF_P_/CLK
             at 0.3955, mean 0.4824; 67 of 116 port registers over

VSS drop
--------

The partial run t21 had read 1.06% on VSS, but without the partitions' current,
because the partitions' own run was not there; with each slice charged with
its 11.6 mW the four-row stacks into the slices' M5 pins leave 3.06%. VDD drops
1.69%. The difference lies in the bumps: each south slice spans two columns of
VDD bumps (x = 167.3 and 221.3 um for u_slice6) and one of VSS (186.3 um), so
its VSS current crosses up to 40 um of M8 and M9 to reach a bump. M8 may be at
most 2 um wide, so the flow now draws the M8 straps over the slices at half
the M9 pitch (5.4 um), which doubles the straps and the stacks into the slices.

Port registers of the AHB-Lite bridge
-------------------------------------

The port delays count from the mean clock arrival, and a register that meets a
port must be clocked within 5% of the period (47.15 ps) of it. The bridge sits
at the west edge beside the clock's entry, so its clock leaves arrive up to
87 ps early. The clock tree stage now puts buffers ahead of the clock pins of
the registers at the AHB-Lite ports, a leaf at a time, until their mean is
within 20 ps of the top's mean (``align_port_registers``).

Both changes rebuild the top from its floorplan; the next whole run judges
them.
