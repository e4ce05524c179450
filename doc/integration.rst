Artery-XBAR integration notes
=============================

Artery-XBAR is delivered to the SoC as one hard block, ``artery_xbar``, with
an outline of 316.224 x 348.84 um. It contains eight placements of the hard
partition ``port_slice`` (``u_slice0`` to ``u_slice7``) in two rows around an
east-west spine, which holds the crossbar, the allocator, the AHB-Lite bridge
and the APB register block. What is seen at the ports and registers is
specified in the interface document (``doc/interface.rst``), and the
floorplans, budgets and flows of the two levels are derived in
``doc/flow.rst`` and ``doc/flow_top.rst``. The figures quoted here come from
the run records in ``runs/`` and name their run.


Deliverables
------------

``make handoff`` builds whatever views are missing, empties ``build/handoff``,
copies the views below into it and writes ``SHA256SUMS`` with the SHA-256 sum
of every other file in the folder. ``make signoff`` ends with the same step.
The partition is frozen for the ECO, so its views serve both revisions, and
the ECO revision replaces only the top's GDS and netlist (see Revisions).

============================== ================================ =================================================
file in ``build/handoff``      view                             rests on
============================== ================================ =================================================
``gds/artery_xbar.gds``        top layout, slices merged in     routed top DEF, the kit's cells, the partition's GDS
``netlist/artery_xbar.v``      top netlist after routing        ``port_slice`` instances as cells
``spef/artery_xbar_ss.spef``   top parasitics at SS             one extraction of the routed top
``spef/artery_xbar_tt.spef``   top parasitics at TT             the same extraction
``spef/artery_xbar_ff.spef``   top parasitics at FF             the same extraction
``sdc/artery_xbar_func.sdc``   top constraints, ``func``        ``constraints/artery_xbar/func.sdc``
``sdc/artery_xbar_shift.sdc``  top constraints, ``shift``       ``constraints/artery_xbar/shift.sdc``
``gds/port_slice.gds``         partition layout                 routed partition DEF and the kit's cells
``lef/port_slice.lef``         partition abstract               routed partition, M1 to M5 blocked, pins on
                                                                their own layers
``lib/port_slice_ss.lib``      partition timing at SS           routed partition and its constraints, one corner
                                                                a session, register files typical only
``lib/port_slice_tt.lib``      partition timing at TT           as at SS
``lib/port_slice_ff.lib``      partition timing at FF           as at SS
``netlist/port_slice.v``       partition netlist after routing  the routed partition
``spef/port_slice_ss.spef``    partition parasitics at SS       one extraction of the routed partition
``spef/port_slice_tt.spef``    partition parasitics at TT       the same extraction
``spef/port_slice_ff.spef``    partition parasitics at FF       the same extraction
``sdc/port_slice_func.sdc``    partition constraints, ``func``  ``constraints/port_slice/func.sdc``
``sdc/port_slice_shift.sdc``   partition constraints, ``shift`` ``constraints/port_slice/shift.sdc``
``SHA256SUMS``                 checksums of the files above
============================== ================================ =================================================

Each level has one extraction, because the kit has one set of extraction
rules for every corner; the hand-off names it once for each corner, for tools
that load one SPEF a corner, and the three files of a level are the same. The register files are the kit's ``fakeregfile_128x64`` and
``fakeregfile_32x46`` macros, 32 in all, four in each partition. They have no
drawn view, so they stand as empty cells in both GDS files and sign-off treats
them as black boxes. Their Liberty is typical only, and sign-off derates them
by 10% and charges the specification's 1.5 mW and 0.6 mW a macro. Every figure
that rests on them (power, IR drop, and any path through a register file) is
an estimate, in every corner's view of the partition as well.

The top's own sign-off reads each slice from its abstract (LEF and Liberty),
so its slack is an estimate as well. ``make flat-timing`` times both levels at
once. It links the top netlist with the partition netlist for all eight
instances and reads both SPEF files, which is also the way to time the block
from these views without the abstract.

The SDC files source the sign-off installation's procedures
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, so that the port delays
count from the mean clock arrival at the level's own registers. A tool that
reads them without that installation needs the same reference.


Ports and budgets
-----------------

The SoC meets the block at the top's ports. The budgets below are those of
``signoff/artery_xbar.limits.toml`` and ``signoff/artery_xbar.toml`` and of the
SDC, as a maximum external delay on input and output alike. Every minimum
delay is 0.

=================================== ======== ================================= ====== ======== ========
ports                               clock    edge                              layers ``func`` ``shift``
=================================== ======== ================================= ====== ======== ========
``p0_*`` to ``p3_*`` (AXI4)         ``clk``  north, in line with the slice pin M3, M5 425 ps   425 ps
``p4_*`` to ``p7_*`` (AXI4)         ``clk``  south, in line with the slice pin M3, M5 425 ps   425 ps
``ahb_*``                           ``clk``  west, within the spine            M4, M6 380 ps   380 ps
``apb_*``                           ``pclk`` west, within the spine            M4, M6 5,000 ps 5,000 ps
scan bits 0-7, 16-23, 32-35         ``clk``  west, within the spine            M4, M6 200 ps   3,000 ps
scan bits 8-15, 24-31               ``clk``  east, within the spine            M4, M6 200 ps   3,000 ps
scan bit 36                         ``pclk`` west, within the spine            M4, M6 200 ps   3,000 ps
``rst_n``, ``presetn``              own      west, within the spine            M4, M6 below    3,000 ps
clocks, ``scan_en``, ``test_mode``           west, within the spine            M4, M6 none     none
=================================== ======== ================================= ====== ======== ========

Each slice carries its 644 AXI pins on its outer short edge, ``s_axi`` on the
west half and ``m_axi`` on the east half. The south row is mirrored north to
south, so both rows keep that order. Every top AXI port lies on the die edge straight in
line with the slice pin that it meets, with its port buffer in the 4.32 um
strip between. The slice is given 450 ps on these pins and the SoC 425 ps, and
the 25 ps between them pays for the port buffer and the strip. The ports,
signals and widths are listed in the interface document.

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every
output to drive 10 fF, in both modes and at both levels. The clock
uncertainty is 28 ps for setup and 8 ps for hold on both clocks. The inputs
``ahb_hburst``, ``ahb_hmastlock``, ``ahb_htrans[0]``, ``apb_pstrb`` and
``apb_pprot`` are not read. Every output comes from a register, except that the
AXI valid and ready outputs, ``ahb_hreadyout`` and ``apb_pready`` are gated by
a synchronized reset, so that they fall as soon as their reset asserts.

The functional constraints hold these exceptions, each with its reason in
``constraints/artery_xbar/func.sdc``:

* ``rst_n`` and ``presetn`` have an input delay of 0 on their own clock and a
  maximum delay of 943 ps that ignores clock latency, with hold cut, because
  they reach only the clear pins of the reset synchronizers;
* the path from ``presetn`` to ``apb_pready``, and the paths through each
  slice's ``rst_n`` pin to its ten gated AXI outputs, are false, because the
  release edge cannot pass the gate (the testbench fails in every run when one
  of these outputs is high during its reset or in the first cycle after it, in
  the check ``slice_reset_quiet`` for the AXI outputs and in the ``apb_pready``
  checks after ``presetn`` for the APB output);
* paths between ``pclk`` and ``clk`` are bounded to 943 ps in each direction
  ignoring clock latency, with hold cut (10 ns in ``shift``).

No clock groups are used. The port budgets of the partition, which the SoC
does not meet directly, are derived in ``doc/flow.rst`` (section Budgets).


Clocks and resets
-----------------

========= ========== =========== ================================================
clock     ``func``   ``shift``   logic
========= ========== =========== ================================================
``clk``   943 ps     10 ns       the eight slices and every top register but the
                                 APB interface
``pclk``  10 ns      10 ns       APB interface and the ``STATUS`` reset
                                 synchronizer
========= ========== =========== ================================================

The two clocks are asynchronous, and the block needs no phase relation
between them. ``clk`` enters on the west edge. The top's tree clocks the
earliest flops of each slice up to 25 ps ahead of the mean arrival at the
top's own registers at SS, and the port delays count from that mean. The SoC
must therefore count its budgets at these ports from a point one insertion
delay of the top's tree after the ``clk`` port. The sign-off run t32 put that
mean at 449 ps at SS, 338 ps at TT and 275 ps at FF (its clock check's port
register lines); the revision's tree is the base's.

Only the APB register block crosses between the domains, with a four-phase
handshake. The APB side holds address, data and direction in registers and
raises a request. The ``clk`` side synchronizes it, performs the access and
raises an acknowledge, which the APB side synchronizes in turn. The request
and the acknowledge each pass two flops. The crossings are listed in
``signoff/artery_xbar.toml``, and sign-off's crossing check passed on them in
t32 and in the revision's run e42.

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. ``rst_n`` is released through
``u_fabric_reset_sync`` on ``clk`` and ``u_status_reset_sync`` on ``pclk``, and
``presetn`` through ``u_apb_reset_sync`` on ``pclk``. The synchronized fabric
reset also leaves the block on ``ahb_hresetn``, so the control cluster is in
reset whenever the bridge is.

============ ==================================================================
reset alone  effect at the ports
============ ==================================================================
``rst_n``    All ``clk`` state clears, the region enables are off and
             ``ahb_hresetn`` is asserted. Every AXI valid and ready output and
             ``ahb_hreadyout`` fall at once. The AXI outputs stay low until at
             least the third rising edge of ``clk`` after the release, and an
             AXI ready rises within eight cycles of it. APB accesses to
             ``clk``-side registers complete with PSLVERR, and ``STATUS`` bit 0
             reads 1 until the second ``pclk`` edge after the release. Later
             ``clk``-side accesses wait for the restart, which ends at most 9
             ``pclk`` cycles after the release (or after ``presetn`` rises,
             where that is later). ``pclk``-side registers keep their values.
``presetn``  The APB interface clears and ``SCRATCH`` returns to 0. The fabric
             and the region table keep running, and a write that is crossing
             is applied whole or not at all. ``apb_pready`` is low until the
             second ``pclk`` edge after the release.
============ ==================================================================

Responses to requests that were outstanding when ``rst_n`` asserted are lost
with the reset. The interface document (section Resets) gives the edge counts
and the ECO revision's rows.


Modes and corners
-----------------

======== ============= ============= ======================= ========== ==========
mode     ``scan_en``   ``test_mode`` ``rst_n``, ``presetn``  ``clk``    ``pclk``
======== ============= ============= ======================= ========== ==========
func     0             0             timed as resets         943 ps     10 ns
shift    1             1             held at 1               10 ns      10 ns
======== ============= ============= ======================= ========== ==========

The modes are set by case analysis on these ports in the two SDC files. Only
these two modes are constrained, and neither holds ``test_mode`` at 1 with
``scan_en`` at 0, as a capture cycle does.

======== =============== =============================================== ===================
corner   conditions      used for                                        partition view
======== =============== =============================================== ===================
SS       0.63 V, 100 C   setup and hold in both modes, binding for setup ``port_slice_ss.lib``
TT       not stated      power, with the workload's activity             ``port_slice_tt.lib``
FF       not stated      setup and hold in both modes, binding for hold  ``port_slice_ff.lib``
======== =============== =============================================== ===================

Sign-off times every mode at SS and FF on its own extraction, with every cell
and net derated by 5% early and late and the register files by 10%. Flat
timing runs ``func`` and ``shift`` at SS and FF.


Supply and IR drop
------------------

The partition's supply pins are its M5 straps, 0.12 um wide, in pairs at a
pitch of 2.16 um. At the top, M8 straps cross them over each slice and join them
through stacked vias with four rows of cuts. The top's supply pins are the
vertical M9 straps, VDD and VSS, 1.6 um wide at a pitch of 10.8 um over the
whole die. The top routes signals on M1 to M7 and keeps M8 and M9 for the
grid.

The top's analysis assumes that the SoC feeds it through flip-chip bumps,
VDD and VSS staggered, about 54 um apart across the straps and 50 um along
them. Each feed point sits on the centre line of the M9 strap under its bump,
and the list stands as ``[power] sources`` in ``signoff/artery_xbar.toml`` and
``signoff/artery_xbar_eco.toml``. The coordinates are in um in the die's
frame.

====== ============ ============================== ==============================
rail   feed points  x                              y
====== ============ ============================== ==============================
VDD    42           5.3 + 54k, k = 0 to 5          25 to 325, every 50
VSS    36           24.3 + 54k, k = 0 to 5         50 to 300, every 50
====== ============ ============================== ==============================

If the SoC's bumps do not reach these points, the figures below do not hold
and the top's drop must be analysed again. The 3% static drop of the
specification is shared because the drops of the levels add: 1% for the
partition from its M5 pins to its cells, and 2% for the top from the feed
points to the partitions' pins and its own cells. The top charges every slice
with the power of the partition's own run.

=============== ====== ================ ================ ==========================
level           share  VDD              VSS              run
=============== ====== ================ ================ ==========================
partition       1%     0.144%           0.129%           s17
top             2%     1.765%           1.619%           t32
both levels     3%     1.908%           1.748%           s17 and t32
=============== ====== ================ ================ ==========================

The revision drops 1.770% and 1.623% at the top (e42). A south slice lies
under two columns of VDD bumps and one of VSS, so the M8 straps over the
slices run at half the M9 pitch. Power is 11.6 mW a partition, 4.8 mW of it in the register
files (s17), and 98.1 mW for the block with its eight partitions (t32; 99.5 mW
for the revision on its urgent-port workload, e42). All these
figures rest on the register files' typical views and, at the top, on the
partition's abstract, so they are estimates. Only the static drop is
analysed. Dynamic drop is not measured.


Scan
----

The block has 37 scan chains, one bit of ``scan_in`` and ``scan_out`` each.

=============== ========== ======================================================
chains          clock      flops
=============== ========== ======================================================
4k to 4k+3      ``clk``    slice k (k = 0 to 7), passed through the top unchanged
32 to 35        ``clk``    the top's own ``clk`` flops, in four equal runs
36              ``pclk``   the top's ``pclk`` flops
=============== ========== ======================================================

Each stitching stage writes the length of every chain to
``reports/scan_chains.rpt`` of its level. The top's chain lengths are
not recorded in ``runs/``, and the placement results in ``doc/flow.rst`` give
2,426 flops for each chain of the partition. ASAP7's scan flop has only QN, so every chain
inverts. The reset synchronizers and the first stages of the handshake
synchronizers are not in any chain.

Shift runs at 100 MHz on both clocks, with ``scan_en`` and ``test_mode`` at 1
and both resets held released, since an asserted reset would clear the flops
being loaded. ``scan_en`` opens every clock gate through its test enable, and
``test_mode`` bypasses the reset synchronizers.

``make scan-shift`` simulates a shift through every chain of a netlist on the
simulator, in the conditions above, for the longest chain plus 256 cycles, and
fails on any chain whose ``scan_out`` does not show the shifted pattern. At the
top the slices run as their own netlist. CI runs it on the placed partition,
and ``make signoff`` runs it on the routed netlists of both levels. Its
bad-input case, a slice whose chain 2 takes its input from chain 1, must be
rejected. No result of the top's scan shift is recorded in ``runs/``, and no
test patterns or fault coverage are delivered.


Revisions
---------

Two revisions of the top ship: the base revision and the urgent-port ECO
revision. Both have the same ports, pins, pin order, outline and clock tree,
and the same partitions. They differ in the allocator and in one register.

===================== ====================================== ==================================================
item                  base                                   ECO revision
===================== ====================================== ==================================================
``URGENT`` at 0x00C   reserved, reads 0, writes ignored      bits 3:0 urgent port, bit 4 enable, reset 0 under
                                                             ``rst_n``, kept through ``presetn``
arbitration           round robin per output and class       with bit 4 set, the urgent port takes the next
                                                             request-class grant of any output that it
                                                             requests, unless it won that output's previous one
top views             ``build/artery_xbar``                  ``build/artery_xbar_eco``: ``artery_xbar.gds``,
                                                             ``artery_xbar.final.v``, ``artery_xbar.final.def``
functional SDC        ``constraints/artery_xbar/func.sdc``   the same with two-cycle paths from the five
                                                             ``URGENT`` flops (``eco/constraints.patch``)
sign-off              ``signoff/artery_xbar.toml``           ``signoff/artery_xbar_eco.toml``, same limits
===================== ====================================== ==================================================

A revision is chosen by taking its top GDS and netlist with the common
partition views and SDC. A write of ``URGENT`` whose bits 3:0 exceed 8
completes with PSLVERR in the ECO revision. With bit 4 clear, the ECO revision
grants exactly as the base revision, so software that never sets it sees no
difference. Software can tell the revisions apart by reading ``URGENT`` back
after a write. No override is taken in the first cycle of a written value, so
that the paths from ``URGENT`` have two cycles, and the SoC's timing of the
ECO revision must use its own functional SDC. Three checks stand behind those
two-cycle paths: in the project's bench, a monitor bound into the
configuration bus records each load of ``URGENT``, and run
``urgent_settle_cycle`` compares every grant with the model at those cycles
and fails on ``urgent_settle`` never set or set a cycle late
(``make eco-settle-mutants``); ``make eco-urgent-proof`` proves the revision
equal to a copy whose readers of ``URGENT`` see an arbitrary value in the
cycle after each load; the RTL assertion ``urgent_settled`` fails in
simulation on an override in that cycle (``runs/urgent_multicycle.rst``).
Sign-off's bench may not reach inside the design, so it searches each access
for the write's cycle and would not catch those mutants. The bounds that hold while
``URGENT`` is enabled are given in the interface document (section Where
requests meet).

The ECO revision is a script on the routed base top (``make eco-gds``) with its
RTL change as a patch in ``eco/``. Its sign-off configuration checks against
the routed base that the ports, pins, pin order, outline and clock tree are
unchanged, apart from the six new flops (``URGENT`` and ``urgent_settle``) on
existing clock leaves, and allows at most 300 cells added and moved together.
The new flops join the top's scan chains, so the lengths of chains 32 to 35
must be taken from the revision that is used. ``make handoff`` collects the base revision's views,
and ``make handoff-urgent`` then adds the ECO revision's top GDS, netlist,
SPEF and SDC in ``build/handoff/urgent``.


The 1.12 GHz grade
------------------

The SoC's faster bin takes a second implementation of the same RTL, closed at
a fabric period of 893 ps (1.12 GHz) with everything else as specified
(``doc/plan.rst``, section Speed grade 1.12 GHz). Ports, pins, pin order,
outlines, layers, the power grid and bump plan, the scan chains and the
register map are those of the 943 ps release, and so are both revisions. The
views differ: the grade's partition is built for the grade's link budgets and
the grade's top for its period, so a grade's top must be taken with that
grade's partition views and never mixed with the other grade's.

``make grade-1g12-handoff`` (and ``make signoff-1g12``, which ends with it)
collects the grade's views in ``build/1g12/build/handoff``, with the same file
names as the release's table above, and the urgent-port revision's in
``build/1g12/build/handoff/urgent``. Chip integration selects the grade by the
folder: ``build/handoff`` for 943 ps, ``build/1g12/build/handoff`` for 893 ps.
The grade's SDC files are the release's with the fabric period and the three
one-period bounds set to 893 ps and, in the partition's, the link budgets of
``doc/flow.rst`` (section Budgets); their exceptions and reasons are the
release's. Each ``SHA256SUMS`` tells the two sets apart, and the Liberty
library names of the partition (``port_slice_ss`` and so on) are the same in
both, so a flow must not load both grades' views at once.


Open items
----------

Main after release 1.1 holds the hold buffer recovery for release 1.2
(``runs/hold_recovery.rst``), which is not cut, four mends of the RTL
(``runs/rtl_mends.rst``), and the APB block's restart after a fabric reset
with the partition's outline sized again for the mended netlist
(``runs/reset_view_outline.rst``), and the restart's mend for close pulses
of ``rst_n`` (``runs/restart_handshake.rst``). Both levels and both revisions
give SIGNOFF PASS at 943 ps (s38, t60 and e54) and at 893 ps (g23, g25 and
g26), with every target met and flat timing of both levels passing at both
periods; the grade's top was laid out again with its first clock trunk
buffer back on the tree's path (``runs/clock_trunk.rst``). The grade's
revision closes with 1.8 ps of setup (flat timing 1.3 ps) and uses 88.6 ps of
the allocator's reserve of 80 ps, which the grade's base covers with
126.5 ps. The top's output ports' hold is
left to sign-off; an SoC that times those outputs against another reference
register than the one nearest the mean clock arrival must check them again.

Release 1.1 (commit 765afcb, the
1.12 GHz grade beside the 943 ps build) was built and signed off from a clean
clone by one ``make signoff SIGNOFF_RELEASE=1`` (s22, t40, e47; 18 passed, 0
failed) and one ``make signoff-1g12 SIGNOFF_RELEASE=1`` (g11; 19 passed, 0
failed), every figure equal to the recording runs' at 03cda37
(``runs/release_1_1.rst``). Mutants that survived sign-off's bench
while its bars were met: survivor 8 in both tops (``region_table.v:121``,
which the project's region lookup equivalence rejects, ``make
region-lookup-equiv-case``), and survivor 94 in the grade's top and
revision (``slice_manager_ott.v:153``, ``append_list == list[3:0]`` stuck at
1), which the locked bench caught at 943 ps only; the unit bench of the
order lists rejects an RTL copy of it (``make ott-lists-case``,
``runs/manager_ott_lists.rst``). The testbench is locked as released.
On main's mended RTL, sign-off's bench left survivor 17 in the top
(``slice_out_queue.v:81``, a stuck compare that leaves the entries of slice
7's B queue unwritten), survivor 95 in the partition
(``slice_manager_ott.v:144``, ``pop`` stuck at 1 in the append to
``read_head_base``) and survivor 93 in the top (``slice_manager_ott.v:155``,
the mutant of ``list_tail`` above). The run ``+test=bready_hold`` rejects the
first with the mutant in any one slice's B queue (``make
bench-mutants-case``), and the order lists' unit bench rejects the other two
(``make ott-lists-case``).
In release 1.1 the grade's repair of the AXI4 inputs' hold after routing cost
those inputs about 15 ps of setup and bought no hold in sign-off's terms
(``runs/grade_1g12_close.rst``); main no longer makes it.

Release 1.0.1 (commit 07f95f0) was
built and signed off by one ``make signoff SIGNOFF_RELEASE=1`` from a clean
checkout: SIGNOFF PASS under the release bars for the partition (s19), the
base top (t34) and the ECO revision (e44), with flat timing of both revisions,
the allocator loop's table, the target checks, the scan shift, the reset
checks, the revision's mutants and proof, every own check's bad-input case and
the hand-off passing (``runs/make_signoff_clean.rst``). What the figures rest
on, and what was not analysed:

* the register files have typical-only views, so every path through them, the
  power and the IR drop are estimates, and the top's figures rest on the
  partition's abstract;
* only the static drop is analysed, and only with the bump plan above;
* the revision's bench checks assume a start from reset in its contest and
  turn runs, so a run that combines them resets the fabric between them
  (``runs/eco_urgent_layout.rst``);
* the project's revision bench takes the load cycle of ``URGENT`` from a
  monitor bound into the configuration bus (``tb/urgent_load_monitor.sv`` in
  ``eco/bench.patch``), so it follows that module's state names; sign-off's
  bench, which may not reach inside the design, searches for the cycle and
  does not catch a mutant of ``urgent_settle``, which the project's target
  and the proof do.
