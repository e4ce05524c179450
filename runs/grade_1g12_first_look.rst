The 1.12 GHz grade: first layouts at 893 ps
===========================================

Runs g1 and g2 of the grade.

The faster grade closes the same RTL at a fabric period of 893 ps, everything
else as specified (doc/plan.rst, section Speed grade 1.12 GHz). This record
gives the first layouts of both levels at 893 ps, before any change for the
grade: what limits the released implementation there. They are not signed
off.

How they were made (g1)
-----------------------

``make grade-1g12-layout`` at commit 07f95f0 plus the commit that adds
``flow/grade.mk`` and ``scripts/grade_tree.py``. The target copies the source
tree into ``build/1g12/src`` and sets the fabric period there with
``scripts/grade_tree.py``: the top's clock and its three one-period bounds
(``set_max_delay``, exceptions and reasons unchanged), the partition's
``period``, the bench's and the mutant script's period and the design
descriptions. Every edit must find exactly the release's text; run a second
time on the same copy it stops with ``grade_tree: constraints/port_slice/func.sdc:
expected 1 of 'set period 943', found 0``. The copy's own make then builds the
partition and the top to GDS in ``build/1g12/build``, with the release's
flows, the partition's port budgets of 943 ps (doc/flow.rst, section Budgets)
and 8 threads. Both layouts took 5 min together.

Partition (g1)
--------------

========================= ========== ========== =========== ====== =======
stage (flow's timing, SS) setup WNS  setup TNS  hold        cells  SLVT
========================= ========== ========== =========== ====== =======
placement                 +6.3 ps    0          -7.7 ps     30,898 4.8%
clock tree                -32.5 ps   -32.5 ps   +0.6 ps     36,293 4.3%
global route              -30.3 ps   -35.3 ps   +5.3 ps     37,093 5.5%
final                     -27.7 ps   -27.7 ps   +5.6 ps     37,093 5.5%
========================= ========== ========== =========== ====== =======

One path fails: the link's combinational loop through the partition, from
``li_phase[2]`` (input delay 350 ps) through the input buffer, the class
decode and the select of the registered ready flag to ``li_ready`` (output
delay 400 ps). At 943 ps it had 943 - 28 - 350 - 400 = 165 ps; at 893 ps it has
115 ps, and the path takes about 100 ps of cells plus derates:

::

  623.1 v input external delay        li_phase[2] (in)
  647.1 v input3375/Y                 BUFx6f_ASAP7_75t_SL
  656.1 ^ rebuffer722/Y               INVx8_ASAP7_75t_SL
  667.2 v _28309_/Y                   OAI21x1_ASAP7_75t_SL
  681.7 ^ _28310_/Y                   AOI21x1_ASAP7_75t_SL
  696.3 v remap4802/Y                 OAI22x1_ASAP7_75t_SL
  721.3 v output3707/Y                BUFx6f_ASAP7_75t_SL
  722.8 v li_ready (out)              slack -27.7 ps

The next paths are the AXI4 ports at +11.0 ps and more (``m_axi_wready`` into
``u_axi_manager.u_w_out``): their external delays do not scale with the
period, and the repair kept them met with SLVT at 5.5% of cells.

Top (g1)
--------

========================= ========== ========== =========== ====== =======
stage (flow's timing)     setup WNS  setup TNS  hold        cells  SLVT
========================= ========== ========== =========== ====== =======
placement                 +98.3 ps   0          +16.4 ps    33,998 7.5%
clock tree                +20.9 ps   0          +6.0 ps     37,764 11.1%
global route              -128.3 ps  -564.9 ps  -36.1 ps    43,630 12.9%
final                     -74.5 ps   -79.9 ps   +9.5 ps     44,157 12.8%
========================= ========== ========== =========== ====== =======

Two endpoints fail at the end:

* -74.5 ps: the link's other loop, from ``u_slice5/lo_phase[1]`` (the
  partition's abstract gives 408 ps from its clock pin at SS) through 14
  buffers along the spine to the link input port's ready logic and back into
  ``u_slice5/lo_ready`` (107 ps of setup in the abstract). At 943 ps it met;
  the partition's budgets of 600 ps out and 450 ps in leave the top no room to
  give back the 50 ps;
* -5.4 ps: ``u_config.cfg_addr[5]`` into ``u_slice2``, the configuration
  broadcast (400 ps input budget of the partition).

The bridge's address compare, the released top's worst path at 943 ps
(``u_bridge.address[14]`` into ``u_bridge.state[2]``, +29.4 ps in the flow),
reads +1.1 ps here after repair, and the paths between the input ports'
request queues (``head_control_q``) +9.3 ps. At placement the allocator's 665
endpoints keep +134.6 ps (``reports/place.endpoints``, the flow aiming at the
80 ps reserve), so at placement the base keeps the reserve that the
urgent-port revision needs; the routed and flat figures at 893 ps are not yet
measured. The top is 1,348 cells larger than the release's (44,157 against
42,809) and its SLVT share 12.8% against 14.7%.

The link's loops, slice by slice
--------------------------------

``make link-loops`` (``scripts/link_loops.tcl``) gives the worst setup slack
at SS through each link pin of each slice on a routed top, with the
partition's abstract for its part of each loop, propagated clocks and the
kit's extraction rules; ``make grade-1g12-link-loops`` runs it in the grade's
copy. Worst over the eight slices:

============================= ================== ==================
pins                          release top (t33), grade top, 893 ps
                              943 ps
============================= ================== ==================
``li_phase``, ``li_ready``    +106.7, +84.9 ps   +42.8, +42.8 ps
``li_data``                   +84.9 ps           +58.9 ps
``lo_phase``, ``lo_ready``    +76.2, +64.1 ps    -74.5, -74.5 ps
``lo_data``                   +64.1 ps           +17.9 ps
============================= ================== ==================

Run on the release's build, the session stopped once on a bad input of its
own making (``link loops: u_slice0_27 has no pin li_valid``: a clock buffer
named like a slice), and now takes only the eight partitions.

What it decides
---------------

Both failures are the link's two handshake loops, whose budgets split one
fabric period between the partition and the top. The ``li`` loop fails only
in the partition's own run: with the partition's real delay in it, the top
still has +42.8 ps on it at 893 ps, so the partition's budgets of 350 ps in
and 400 ps out ask about 70 ps more of it than the top uses. The ``lo`` loop
fails at the top, and only through slice 5, whose loop lost 139.5 ps from
943 ps to 893 ps (+65.0 to -74.5 ps): 50 ps of period and about 90 ps of a
longer route through 14 buffers in the grade's layout, while the next slice
keeps +15.9 ps. The partition's port budgets for the link at 893 ps are to be
derived again from these figures (doc/flow.rst, section Budgets), and the
top's placement of the link input port's ready logic for slice 5 examined,
before either level is closed; the AXI4 and AHB-Lite port budgets stay, since
their external delays do not scale.

Second layouts: the partition's link budgets for 893 ps (g2)
------------------------------------------------------------

From g1, the top uses about 680 ps of the ``li`` loop's 865 ps (893 ps less
28 ps of uncertainty) on its worst slice: 865 ps less the partition's 142.7 ps
on the loop (115 ps of budget and -27.7 ps) less the +42.8 ps left at the top.
The release's budgets ask it for 750 ps. ``scripts/grade_tree.py`` now sets
the grade's partition budgets to 330 ps for ``li_*`` in and 380 ps for
``li_ready`` out (710 ps), which leaves the partition 155 ps for the loop and
the top about 30 ps beyond what it used in g1 (doc/flow.rst, section Budgets).
Nothing else changed. ``make grade-1g12-layout``, both levels, 6 min.

Partition: every stage meets, and the loop is no longer alone at the bottom:

========================= ========== ========== =========== ====== =======
stage (flow's timing, SS) setup WNS  setup TNS  hold        cells  SLVT
========================= ========== ========== =========== ====== =======
clock tree                +6.6 ps    0          +5.6 ps     36,490 6.4%
global route              +7.5 ps    0          +6.9 ps     37,188 9.0%
final                     +9.4 ps    0          +7.1 ps     37,188 9.0%
========================= ========== ========== =========== ====== =======

The worst paths: ``li_phase[1]`` to ``li_ready`` +9.4 ps, ``m_axi_wready``
into ``u_axi_manager.u_w_out.total[1]`` +17.1 ps, ``m_axi_rvalid`` into
``u_r_fifo`` +19.3 ps. SLVT rose from 5.5% to 9.0% of cells.

Top, with the new partition's abstract:

========================= ========== ========== =========== ====== =======
stage (flow's timing)     setup WNS  setup TNS  hold        cells  SLVT
========================= ========== ========== =========== ====== =======
placement                 +98.9 ps   0          +16.2 ps    33,981 7.0%
clock tree                +26.7 ps   0          +10.0 ps    38,444 10.9%
global route              -64.7 ps   -10,480.7  -47.4 ps    43,980 14.4%
final                     -17.4 ps   -67.4 ps   +9.4 ps     46,220 13.7%
========================= ========== ========== =========== ====== =======

``make grade-1g12-link-loops``: ``li_phase`` and ``li_ready`` +72.0 ps,
``li_data`` +73.7 ps, ``lo_data`` +30.7 ps, ``lo_phase`` and ``lo_ready``
-17.4 ps. The allocator's endpoints keep +114.3 ps at placement. The final
report's failing paths (total negative slack 67.4 ps, none worse than
-17.4 ps):

* -17.4 ps, slice 5's ``lo`` loop, and -8.2 ps, slice 1's;
* -15.1 ps, ``u_slice1`` to ``scan_out[6]`` in the functional mode (the port
  budget that the SoC leaves to the implementation, 200 ps);
* -8.5 ps, ``u_config.cfg_addr[2]`` into ``u_slice2``;
* -6.1 to -2.6 ps, the bridge's address compare into ``u_bridge.state[2]``
  and ``u_bridge.target``, as the release's worst path foretold.

Global routing takes the worst path from +26.7 to -64.7 ps with 10.5 ns of
total negative slack, which the later repair brings back to -17.4 ps; the top
grew by 2,063 cells over g1. The next steps are the bridge's compare as a
tree, slice 5's and slice 1's ``lo`` loops through the link input ports' ready
logic, and what global routing costs, each judged at placement or global route
before routing again.

Sign-off configurations and early checks
----------------------------------------

The grade's configurations ``signoff/port_slice_1g12.toml``,
``signoff/artery_xbar_1g12.toml`` and ``signoff/artery_xbar_1g12_eco.toml``
are the release's with the grade's locked limits, the grade's design
descriptions (``designs/*_1g12.json``, clock of 0.893 ns), the grade's copy and
build for every file, and the partition's link budgets of g2; ``signoff
validate`` reads all five files of the grade. ``make grade-1g12-early`` runs
sign-off's early checks on g2: the placed partition ``SIGNOFF PARTIAL
port_slice_1g12 (not signed off): 5 passed`` (lock, placement, exceptions,
constrained, sdc), and the synthesized top with the partition's views
``SIGNOFF PARTIAL artery_xbar_1g12 (not signed off): 4 passed`` (lock,
constrained, exceptions, sdc).

The partition of g2 then went through a whole sign-off run with the grade's
configuration (``signoff run signoff/port_slice_1g12.toml -j 6 --record``,
17 min; ``runs/excerpts/port_slice_1g12_g2.txt``)::

  PASS  slack        36 of 36 items passed, 248 s
  PASS  clocks       10 of 10 items passed, 918 s
  PASS  mutants      2 of 2 items passed, 1002 s
  figures: ... cell_area_um2=6490.4 ... power_mw=12.115 period_ns=0.893 setup_slack_ns=0.018137 hold_slack_ns=0.008975
  SIGNOFF PASS port_slice_1g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against the release's partition (s19): setup +18.1 ps (+20.4), hold +9.0 ps
(+9.0), cell area 6,490 um2 (6,399), power 12.12 mW (11.63) on the workload
at TT, static drop 0.147% on VDD and 0.135% on VSS (0.144% and 0.129%), SLVT
9.0% of cells (7.7%) in the flow's count; mutants 30 of 30 and 20 of 20,
coverage as before. The bench ran at the grade's clock (the workload's clock
reads 0.894 ns, within sign-off's 1%). The top and the revision have no
whole sign-off run at 893 ps.
