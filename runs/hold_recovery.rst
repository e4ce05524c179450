Hold buffers at both levels
===========================

Release 1.1 closed hold with whole-drive buffers only, and most of them bought
nothing in function. The 943 ps top grew from 42,809 cells at release 1.0.1 to
50,444, and the partition from 28,240 synthesized cells to 37,024 routed. This
record measures where the hold buffers sit, fixes each class at its cause at
both levels and both grades, and gives the recording runs of the result.

Census of release 1.1
---------------------

``make hold-census`` (``scripts/hold_census.tcl``, ``scripts/hold_census.py``)
counts the buffers that hold repair added (named ``hold*``) by the stage whose
database first holds them and by the path that each string of them repairs,
traced forward and back through buffers: scan shift (a flop's QN into scan
inputs only), register to register, input ports, output ports, and register
file or partition pins. Area is the cells' own; power is each instance's total
at TT on sign-off's workload (``power/instances.tsv``). The release 1.1 figures
come from the rebuilt layouts of commit 765afcb (t42 at 943 ps, and the
grade's g11), which equal the release runs cell for cell, with sign-off's power
check run alone on each level.

=============== ========= ========= ======== ======== ========= ======== ========== =========
level           scan      logic     inputs   outputs  macro     all      area um2   power uW
=============== ========= ========= ======== ======== ========= ======== ========== =========
partition 943   1,526     447       1,727    0        462       4,162    342.3      142.5
top 943         2,933     247       358      6,606    875       11,019   901.8      147.4
partition 893   1,722     341       1,810    0        481       4,354    357.8      149.1
top 893         3,340     184       1,404    0        418       5,346    435.7      57.7
=============== ========= ========= ======== ======== ========= ======== ========== =========

At the 943 ps top, 5,185 of the output ports' buffers came from the repair
after routing and 1,420 from the clock tree stage, on the slices' AXI4 outputs
that the top passes to its ports. Sign-off read the closest output port
73.5 ps clear at FF. The scan shift buffers sat mostly in the clock tree stage
(2,530 of 2,933), on chains stitched by position, which cross clock leaves in
5,154 of 7,193 shift paths (counted on t54's tree).

Flow against sign-off
---------------------

``make hold-correlation`` reads each level's hold at FF as its last hold repair
saw it (the partition on global routes, the top on its own extraction after
routing) and compares every endpoint with sign-off's. On t42:

The optimism of an endpoint is the flow's slack less sign-off's, in ps; "near"
counts the endpoints that sign-off reads within 15 ps of zero.

=================== ====== ====== ============= ======= ========
endpoints           count  near   largest near  p99     median
=================== ====== ====== ============= ======= ========
partition, scan     9,216  1,393  5.6           4.5     0.3
partition, other    10,601 15     1.3           12.4    0.8
top, scan           7,193  1,148  7.4           7.4     0.6
top, outputs        2,682  0      none          -3.7    -43.3
top, other          10,731 48     1.0           14.7    1.6
=================== ====== ====== ============= ======= ========

Three things stand out. The output ports of the top read about 40 ps short in
the flow: their budgets count from a register at the mean clock arrival, and
sign-off's reference register sat at 396.2 ps at FF (t42) where the flow's,
timed on sign-off's own parasitics, came at 432.2 ps, so the flow asked each
output for some 36 ps more hold than sign-off does. On scan inputs the flow
and sign-off agree to a few ps, and the buffers there come from the chain
order, not from the margin. The 10 ps hold margin of both levels covers the
largest difference near zero with a few ps to spare.

Scan order
----------

The chains keep their flops and are put in the order of the tree in the clock
tree stage, before repair (``restitch_by_tree``). How far the next leaf may be
clocked later than the one the chain leaves (the window) trades the chain's
length against the shift paths that repair must mend. Before repair, on the
partition's clock tree database:

========== ========================== =================== ==========
window     scan inputs under 10 ps    under 0             chain, mm
========== ========================== =================== ==========
stitched   1,090                      89                  20.3
0 ps       12                         1                   112.4
0.5 ps     87                         2                   30.9
1 ps       101                        3                   26.5
2 ps       144                        4                   23.0
5 ps       222                        8                   20.0
10 ps      263                        13                  19.5
========== ========================== =================== ==========

With no window the chain runs 112 mm, and its long jumps brought 568 slew
buffers and 850 more setup rebuffers (run s25). The partition takes 0.5 ps,
which leaves 286 scan shift buffers after routing (s33, against 368 at 2 ps in
s28 and 313 at 1 ps in s30), and the top 2 ps. At the top the chains keep
their first and last flops, which are port registers: in the tree's order the
last flop of chain 32 came from the earliest leaf, 49.0 ps before the mean at
SS, and sign-off's port skew check (at most 47.15 ps) failed the first
recording run (t53). A first version
followed the chains through buffers only, stopped at the first inverter pair
that repair had put on a flop's output, and stitched 1,290 of the partition's
9,216 flops; the flow then ran on without complaint (s23, t43). The stage now
follows inverter pairs and stops unless every scan flop is on a whole chain.

Hold cells
----------

Both levels bar every fractional drive, the library's hold cells ``HB1xp67`` to
``HB4xp67`` among them. ``repair_hold`` (``flow/common/procs.tcl``) frees them
for the hold repair call alone. Left at that, the repair also resized buffers
in place and made the partition's ``li_valid`` port buffer an ``HB1xp67``
driving 9.6 fF (118 ps at SS), so every buffer that hold repair did not add is
now held as it is for the call. At the top the hold cells took the hold
buffers from 7,433 to 663 (t44 to t48, with the other changes below) and cost
no sign-off setup of the top's own. In the partition they did not pay. They
land on the input paths, whose budgets hide the setup that they take from the
partition's own checks, and the top pays for it: with them, the slices' AXI4
``rready`` inputs set the top's sign-off setup at +9.8 ps (t45, against
+29.6 ps in release 1.1), and the link loop from ``lo_phase`` to ``lo_ready``
through the top fell to -47.4 ps in the flow (t47). Keeping them off the input
paths by a second repair pass added more buffers than it saved (s27). The partition's repair also stays one
call for setup and hold together: split into a setup call and a hold call, as
the top needs for the hold cells, it ended sign-off setup at +13.4 ps (s32)
against +23.8 ps (s33).

Output ports
------------

The top's output ports, mostly the slices' AXI4 outputs that it passes on,
took 6,606 hold buffers in release 1.1, and sign-off read the closest of them
73.5 ps clear. The flow reads them about 40 ps short because its port budgets
count from a later mean arrival than sign-off's. Their hold is now left to
sign-off, as the AXI4 and APB inputs' already was, in the clock tree stage and
after routing (``routed_hold_outputs`` is empty). Sign-off then read the
closest output +3.9 ps (``scan_out[32]``, t45) and the AXI4 outputs no closer
than +36.8 ps.

Margins
-------

Both levels keep 10 ps. On the recording runs the correlation gives the
partition's scan inputs 4.9 ps and its other endpoints 3.8 ps of optimism near
zero (s34), and the top's scan inputs 5.3 ps and its functional endpoints
16.9 ps (t54: ``g_input[6]`` request queue, flow +27.9, sign-off +11.0 ps). A smaller margin
at the top would have let such an endpoint fail, and at the partition the
margin's cost lies mostly at the input ports, whose hold sign-off reads as the
flow does. A second, smaller margin for scan inputs alone, in a second repair
pass, gave more scan hold buffers, not fewer (s29, s31).

The grade's AXI4 inputs
-----------------------

Release 1.1 repaired the grade's AXI4 inputs' hold after routing. Built
without that repair (g12), the grade's top read the closest AXI4 input at
+14.3 ps at FF in sign-off (``p6_m_axi_wready``), and setup rose to +25.6 ps,
so the repair is dropped.

Runs
----

Runs s23 to s33 and t43 to t52 are layouts at 943 ps, each judged at its
stages and by the census, and where named by sign-off's timing alone
(``--only parasitics,slack,corners``). Each top used the partition of the same
line. Cells are after the final stage; "flow" marks the flow's own slack at
its final stage, the others are sign-off's; n/c marks a run whose census was
not taken. The flow's hold at the top includes the output ports, which it
reads about 40 ps short.

===== ====================================================== ======= ======= =================
run   change                                                 cells   scan    setup / hold, ps
===== ====================================================== ======= ======= =================
s22   release 1.1 (rebuilt in t42)                           37,024  1,526   +20.4 / +9.0
s23   chains in tree order, window 0; hold cells              36,088  n/c     +12.5 / +9.4
      (chains cut, see above)
s24   the same with whole chains                             36,164  140     +21.2 / +12.2
s25   whole chains, window 0, no hold cells                  36,972  26      flow +6.6 / +3.8
s26   window 2 ps, hold cells, other buffers held            34,982  n/c     flow +16.4 / +2.6
s27   hold cells off the input paths (two passes)            36,064  484     flow +15.6 / +2.5
s28   window 2 ps, no hold cells, setup and hold split       36,098  368     flow +13.0 / +2.5
s29   s28 with 6 ps on scan inputs (two passes)              36,374  421     flow +20.3 / +3.9
s30   window 1 ps                                            36,106  313     flow +17.9 / +3.6
s31   window 1 ps, 6 ps on scan inputs                       36,320  392     flow +13.0 / +3.3
s32   window 0.5 ps, split                                   36,080  273     +13.4 / +10.6
s33   window 0.5 ps, one repair call (kept)                  36,032  286     +23.8 / +11.2
t42   release 1.1 rebuilt                                    50,444  2,933   +29.6 / +4.8
t43   with s23                                               46,307  n/c     flow -1.3 / -10.8
t44   with s24, hold cells                                   47,274  280     flow -5.2 / +7.8
t45   t44, output hold left to sign-off                      40,863  n/c     +9.8 / +0.4
t46   with s25                                               41,056  n/c     flow +17.4 / -20.0
t47   with s26                                               42,719  n/c     flow -47.4 / -13.3
t48   with s27                                               40,803  275     flow +30.0 / +1.4
t49   with s28                                               40,530  347     flow +20.3 / +6.0
t50   with s29                                               40,811  n/c     flow +8.8 / -14.4
t51   with s32                                               40,473  n/c     +22.3 / +8.0
t52   with s33                                               39,904  202     +28.3 / +7.9
===== ====================================================== ======= ======= =================

Recording runs
--------------

``make signoff`` ran at commit a0371a3 (s34, t53, e48). The partition passed.
The top failed sign-off's port skew check on the last flop of chain 32 (see
Scan order), and the revision's run was ended when the machine ran out of
memory, after the 893 ps grade's two top runs had started beside the two
943 ps ones. With the chain ends kept (commit fd9c732), the top and the
revision were laid out again (t54, e49) and signed off with ``--record``, and
the project's own steps ran on them (``SIGNOFF_STEPS``); the partition's
layout came out the same to the byte in its DEF and netlist, and its GDS is
s34's. The 893 ps grade was laid out with the same scripts; its partition
passed sign-off (g13, on the same layout), and its top and revision have not
been signed off.

=============================== =================== ===================
943 ps                          release 1.1         release 1.2 runs
=============================== =================== ===================
partition, sign-off             PASS (s22)          PASS (s34)
partition, setup / hold         +20.4 / +9.0 ps     +23.8 / +11.2 ps
partition, cells                37,024              36,032
partition, hold buffers         4,162               3,047
partition, scan shift buffers   1,526               286 (-81%)
partition, cell area            6,399.2 um2         6,328.8 um2
partition, power at TT          11.634 mW           11.618 mW
top, sign-off                   PASS (t40)          PASS (t54)
top, setup / hold at FF         +29.6 / +4.8 ps     +25.1 / +6.5 ps
top, cells                      50,444              39,897
top, hold buffers               11,019              918
top, scan shift buffers         2,933               197 (-93%)
top, cell area                  6,856.4 um2         5,974.6 um2
top, power at TT                98.24 mW            97.98 mW
static IR, VDD / VSS            1.910 / 1.749%      1.920 / 1.760%
flat timing, setup / hold       +8.3 / +4.8 ps      +11.7 / +3.8 ps
revision, sign-off              PASS (e47)          FAIL (e49): hold -5.6 ps
revision, cells added / moved   292 / 0             291 / 0
allocator reserve used (flat)   61.4 of 80 ps       73.2 of 80 ps
=============================== =================== ===================

The revision's one miss is a path that the change itself adds, from
``u_config.cfg_wdata[0]`` through ``eco_urgent_mux_0``, ``eco_urgent_next_0``
and ``eco_urgent_read_0`` into ``u_config.read_data[0]``, whose clock comes
85 ps later on the new base; the change mends setup by threshold alone and
puts no hold buffer on its own paths. It stands in ``signoff/pending``.

The top's worst flat setup path is still the slices' AXI4 ``rready`` input
(+11.7 ps, ``runs/flat_timing_fall.rst``); its worst flat hold path moved to
the ``wvalid`` input into slice 5's write buffer (+3.8 ps at FF).

========================== ============= ============= ==============
893 ps grade               release 1.1   release 1.2   run
========================== ============= ============= ==============
partition, sign-off        PASS          PASS          g11 / g13
partition, setup / hold    +18.1 / +9.0  +13.7 / +10.4 g11 / g13
partition, cells           37,188        35,700        flow
partition, cell area       6,490.4       6,382.7       g11 / g13
partition, power at TT     12.115 mW     12.107 mW     g11 / g13
top, cells                 45,323        40,495        flow
revision, cells added      288           289           flow, equivalent
========================== ============= ============= ==============

Not run: the grade's top and revision sign-off, its flat timing and targets,
and its census with power; the release runs of both make targets.

The routed top of t54 (``make top-picture-final``), cells drawn without
wiring:

.. image:: img/artery_xbar_hold_recovery.png
   :width: 320
   :alt: routed top level of run t54, two rows of four partitions around the spine

Excerpts: ``runs/excerpts/port_slice_s34.txt``, ``artery_xbar_t54.txt`` (with
t53's port skew failure), ``artery_xbar_eco_e49.txt``,
``flat_timing_t54_e49.txt`` and ``hold_census_s34_t54.txt`` (census of both
releases, correlation and target check).
