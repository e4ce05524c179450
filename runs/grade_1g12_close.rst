The 1.12 GHz grade: closing the top at 893 ps
=============================================

Runs g3 to g8 of the grade, and t35 to t37 of the release's top at 943 ps
after the RTL changes that they led to.

After g2 (``runs/grade_1g12_first_look.rst``) the grade's partition passed
sign-off at 893 ps and the top missed in the flow by -17.4 ps on five groups
of paths: slice 5's and slice 1's ``lo`` loops, ``u_slice1`` to
``scan_out[6]``, the configuration broadcast into ``u_slice2`` and the
bridge's address compare. Each layout below is one ``make gds top-gds
abstract`` of both levels (5 min at 8 threads) in a build folder of its own,
with the copy of the tree that ``scripts/grade_tree.py`` makes; the partition
is g2's in all of them. Figures marked *sign-off timing* come from
``signoff run --only parasitics,slack,corners`` on that layout (sign-off's own
extraction and timing at SS and FF, 4 min), not from whole sign-off runs.

What stopped the repair (g2)
----------------------------

In g2 the routed repair found 31 failing endpoints and changed nothing::

  [INFO RSZ-0094] Found 31 endpoints with setup violations.
      final |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -17.350 |      -65.2 |      9 | u_slice5/lo_ready
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-9933] Room was not short (8310 um^2 free, 126.8 % of the cells): further steps gained less than they cost (rows marked x). At this slack 1 % of the period is worth 2.1 % of area.

The same message closes the top's clock-tree and global-route repairs and the
partition's. The repair prices 1% of the period at about 1.2% of area far from
the target and stops where a step costs more; the top's core has room for
126% more cell area. The failing paths are within reach of sizing and
buffering: slice 5's ``lo`` loop runs through 14 buffers over 270 um where the
slice's pins and the link input port's ready logic are 52 um apart
(``load_slew32341`` at x = 74 um, ``load_slew32464`` at 236.5 um, the ready
logic at 188 um, the pins at 136.8 um), and ``u_slice1`` to ``scan_out[6]``
through 11 BUFx2 of RVT at 31 ps each.

g3: the repair's price of speed
-------------------------------

``set_opt_config -area_per_period 20`` in the top's placement, clock-tree,
global-route and routed repair stages (setting ``area_per_period`` in
``flow/artery_xbar/settings.tcl``), nothing else changed:

========================= ========== =========== ====== =======
stage (flow's timing)     setup WNS  hold        cells  SLVT
========================= ========== =========== ====== =======
placement                 +73.3 ps   +15.6 ps    34,004 7.2%
clock tree                +28.7 ps   +10.0 ps    38,976 25.2%
global route              +21.3 ps   -65.1 ps    43,196 23.4%
final                     +35.0 ps   -14.7 ps    44,054 22.9%
========================= ========== =========== ====== =======

Every stage meets setup; the global route no longer reads -64.7 ps. The worst
path at the end is the bridge's address compare, +35.0 ps. The flow's hold at
FF reads -14.7 ps on ``p3_m_axi_wready`` into ``u_slice3`` and on the same
input of slices 2, 6 and 7: the repair gave those inputs' port buffers SLVT
(``input4611``, BUFx3 of SLVT, 9.0 ps), and the routed stage leaves the AXI4
inputs' hold to sign-off. Sign-off timing of g3: setup +30.2 ps, hold
+6.7 ps, so sign-off reads that hold 21 ps better than the flow, as the flow's
notes on the ports' reference clock say.

g4: the ready logic beside the slices
-------------------------------------

A step after global placement moved each slice's ready logic (4 to 10 cells
between ``lo_valid``, ``lo_phase``, ``lo_data`` and ``lo_ready``, found by
fan-in and fan-out) next to its ``lo_ready`` pin in the centre region, at the
repair's own price. In a trial on g2's placement the move took slice 5's loop
from +65 to +154 ps at placement, but left ``not_full_q`` of input port 4
driving 25 fF through an INVx1 (-92.8 ps) until repair. In the flow:

========================= ========== =========== ====== =======
stage (flow's timing)     setup WNS  hold        cells  SLVT
========================= ========== =========== ====== =======
placement                 +5.4 ps    +17.3 ps    33,978 6.3%
clock tree                +13.0 ps   +10.0 ps    39,290 18.2%
global route              -63.3 ps   +7.8 ps     43,866 22.6%
final                     +3.0 ps    +7.8 ps     52,936 18.4%
========================= ========== =========== ====== =======

It met, but with 9,000 cells more than g3 and less slack, so the step was not
kept.

g5 and g6: the bridge's compare as a tree
-----------------------------------------

The release's worst top path (+29.4 ps in its flow) runs from
``u_bridge.address[14]`` through about fifteen OA332 and OA222 cells into
``u_bridge.state[2]``: synthesis built each region's ``lookup_page >= base``
and ``lookup_page <= limit`` as a chain from the lowest bit. The region table
(``rtl/top/region_table.v``) now compares each bound by a tree of five levels
(node n covers its children 2n+1 and 2n+2: above if the higher half is above,
or equal and the lower half above) and selects the lowest-numbered hit by a
tree of three levels. ``make region-lookup-equiv`` proves it equal to the
release 1.0.1 form (``tests/cases/region_lookup/region_table_chain.v``)::

  [info] [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
  region lookup equivalence: rtl/top/region_table.v equals the chain form

and ``make region-lookup-equiv-case`` shows the check failing on a copy whose
select lets the highest-numbered region win (``Verdict: NOT-EQUIVALENT (exit
1)``). Sign-off's bench on the changed RTL: ``PASS bench 16 of 16 items
passed``.

g5 and g6 take the tree, the price of g3, and the AXI4 inputs into the routed
stage's hold repair (``routed_hold_inputs``), so that the flow keeps the hold
that g3 left to sign-off in hand; g5 also has the ready-logic step of g4.

========================= =================== ===================
stage (flow's timing)     g5                  g6
========================= =================== ===================
placement                 +91.5 ps, 34,849    +93.2 ps, 34,842
clock tree                +17.6 ps, 39,357    +23.8 ps, 39,018
final                     +22.8 ps, +9.8 ps   +40.4 ps, +4.1 ps
cells, SLVT at the end    45,401, 16.6%       43,941, 17.9%
========================= =================== ===================

g6 is the best layout of the grade. A timing session on the routed top of g2
and of g6 (extraction with the kit's rules, SS):

=============================== ============ ============
endpoints                       g2           g6
=============================== ============ ============
``u_bridge.state``, ``target``  -6.1 ps      +91.3 ps
``lo_ready`` of all slices      -17.4 ps     +59.3 ps
``li_phase`` of all slices      +72.0 ps     +78.7 ps
allocator (665 endpoints)       +83.6 ps     +120.7 ps
=============================== ============ ============

The bridge path in g3, with the chain and the same price, had +35.0 ps; the
tree gives it 56 ps more. Its launch comes late: ``u_bridge.address[14]`` is
clocked at 566.0 ps through the port-register buffers ahead of the address
clock gate (``align_port_registers``, which bring the AHB-Lite port registers
within 20 ps of the mean arrival), while ``u_bridge.state[2]`` is clocked at
417.8 ps. Those buffers cost the register-to-register paths that they launch
about 130 ps; with the tree the path keeps +91.3 ps, so they stay.

The urgent-port change then stopped on g6's routed top::

  Error: eco.tcl, 657 eco: output 2: the pointer reaches g_input[1].u_input.u_request_queue.read_slot$_SDFF_PP0_/D outside the winner nets

and on g2's as well (``... reaches g_output[2].u_output.g_request.u_request_arbiter.locked$_SDFFE_PP0P_/D
outside the winner nets``). The change finds the round robin's winner by its
function on the nets of the routed netlist and puts its choice behind them. In
the grade's synthesis no net carries output 2's winner for port 1: the cells
between the pointer and ``read_slot`` (``_29311_`` and ``_29313_``, AO32, then
``_33221_``, AND3, and ``_29324_``, an OA211 of a partial winner, into one
OR4) fold the winner into the read-slot and lock logic.

g7: no logic rebuilt in layout
------------------------------

g6 with ``set_opt_config -keep_logic 1`` in the top's repairs (setting
``keep_logic``): final -5.2 ps (``p2_m_axi_wready`` into ``u_slice2``), hold
+9.5 ps, 49,663 cells, and the change stopped at the same place. The folding
comes from synthesis, not from the layout's repair; ``keep_logic`` stays unset.

g8: the winner kept through synthesis
-------------------------------------

``rtl/top/class_arbiter.v`` marks ``rr_winner`` ``(* keep *)``, so that
synthesis keeps the winner as nets of their own. With g6's settings:

========================= ========== =========== ====== =======
stage (flow's timing)     setup WNS  hold        cells  SLVT
========================= ========== =========== ====== =======
placement                 +96.2 ps   +18.0 ps    34,750 5.0%
clock tree                +26.7 ps   +6.7 ps     39,424 5.7%
global route              +2.5 ps    -42.2 ps    43,634 18.8%
final                     +33.0 ps   -9.3 ps     45,329 17.3%
revision, final           +33.0 ps   -9.2 ps     +288   17.8%
========================= ========== =========== ====== =======

The change went through: 288 cells added (the revision's row), none moved, the equivalence of the
revision's netlist with its RTL proved. The flow's final hold reads -9.3 ps on
``scan_in[15]`` into ``u_slice3``, a scan input that the routed stage repairs
to +10.0 ps in its own session; the final report reads port paths
differently, as for g3. Sign-off timing:

=========================== ========== ========= ==============================================
layout                      setup      hold      worst setup path
=========================== ========== ========= ==============================================
g8 base                     +14.6 ps   +6.3 ps   ``p2_m_axi_wready`` into ``u_slice2``
g8 revision                 +12.9 ps   +5.8 ps
=========================== ========== ========= ==============================================

The AXI4 inputs' hold repair costs their setup: in g3, without it, sign-off
timing read +30.2 ps. Both meet. g8 is the grade's implementation; its whole
sign-off runs are g9 (``runs/runs.rst``).

The release's top after the RTL changes (t35 to t37)
----------------------------------------------------

Both RTL changes go into the 943 ps build too, whose top flow is the
release's (``area_per_period`` and ``keep_logic`` unset, the routed hold
repair on the scan and AHB-Lite inputs alone).

* t35, the tree alone: flow final +1.2 ps (``p6_s_axi_rready`` into
  ``u_slice6``), hold +9.1 ps, 49,250 cells, of which the routed stage added
  4,353 hold buffers on scan shift paths inside the input ports' queues
  (``word0`` to ``word1``); sign-off timing +29.0 ps, +8.3 ps.
* t36, t35 with the grade's price (20): the repair strung 15 buffers and
  rebuffers, BUFx6f of SLVT, on the configuration broadcast from
  ``u_config.cfg_wdata[2]`` into ``u_slice6``: -247.4 ps at global route,
  -104.6 ps at the end. The release keeps the repair's own price.
* t37, the tree and the kept winner: flow final +17.1 ps, hold +9.4 ps,
  50,448 cells (5,560 hold buffers in the routed stage), SLVT 13.0%; the
  urgent-port change added 292 cells, moved none, +15.8 ps; sign-off timing
  +31.0 ps, hold +4.8 ps.

The recording runs of t37 and g8
--------------------------------

``make signoff`` on t37 and ``make signoff-1g12`` on g8 ran side by side
(runs s20, t38, e45 and g9). Both partitions passed (s20 and g9's partition,
SIGNOFF PASS). Four top sign-off runs at once then outgrew the machine's
47 GB: the kernel stopped t38's after 456 s (``Out of memory: Killed process
2390 (python3) ... anon-rss:6344352kB``). Both revisions failed one check of
``clocks``::

  e45  fail port_skew/func/SS/clk: 0.051365 ns (at most 0.04715), u_bridge.address[31]$_DFF_P_/CLK at 0.6448, mean 0.5934; 4 of 116 port registers over
  g9   fail port_skew/func/SS/clk: 0.045269 ns (at most 0.04465), u_bridge.address[11]$_DFF_P_/CLK at 0.4982, mean 0.4529; 22 of 116 port registers over

The registers at the AHB-Lite ports must be clocked within 5% of the period
of the mean arrival. The clock tree stage puts buffers ahead of port
registers that come early (``align_port_registers``, up to 20 ps before the
mean by the tree's estimate); the bridge's address registers, behind their
clock gate, got three. After routing they come 47.6 ps (g8) and 51.3 ps (t37)
after the mean in the flow's own extraction, against 45.3 and 51.4 ps at
sign-off: the estimate before routing put that gated branch 60 to 70 ps early.
The base tops have the same tree, so they would fail the same check; t38's
rerun and g9's top run were stopped.

The routed repair stage now measures the port registers against the mean at
SS on its extracted wires and, for each group behind one of those buffers
whose latest register is more than 5% of the period less 10 ps after the
mean, takes out the nearest buffer where that brings the group's farthest
register nearer to the mean (``settle_port_registers`` in
``flow/artery_xbar/procs.tcl``; report ``reports/repair_routed.port_registers``).
On both tops it takes out one buffer of 31.2 ps ahead of the address clock
gate::

  g8   port_clock9265   41 registers,   -7.4 to   47.6 ps, buffer  31.2 ps, taken out, about -38.6 to 16.5 ps after
  t37  port_clock9595   41 registers,   -5.2 to   51.4 ps, buffer  31.2 ps, taken out, about -36.5 to 20.1 ps after

The stage writes its own routing guides, which the urgent-port change reads
(it read the global route's before, and stopped on the removed net with
``[ERROR GRT-0234] Cannot find net port_clock9387``).

The recording runs at commit 03cda37
------------------------------------

``make signoff`` (runs s21, t39, e46) and then ``make signoff-1g12`` (g10),
the grade's top sign-off runs held back until the 943 ps ones had ended, so
that no more than two top runs shared the machine's memory. The routed stage
took out ``port_clock9595`` (943 ps) and ``port_clock9265`` (893 ps), as
foreseen above.

=================== ================= ================= ================= ================= =================
run                 level             verdict           setup, SS         hold, FF          port skew
=================== ================= ================= ================= ================= =================
s21                 partition         SIGNOFF PASS      +20.4 ps          +9.0 ps
t39                 top               SIGNOFF PASS      +29.6 ps          +4.8 ps           27.8 ps
e46                 revision          SIGNOFF PASS      +28.5 ps          +4.8 ps
g10                 partition, 893    SIGNOFF PASS      +18.1 ps          +9.0 ps
g10                 top, 893          SIGNOFF PASS      +14.6 ps          +6.5 ps           36.9 ps
g10                 revision, 893     SIGNOFF PASS      +13.6 ps          +5.9 ps
=================== ================= ================= ================= ================= =================

``make signoff`` ended ``18 passed, 0 failed``. ``make signoff-1g12`` ended
``18 passed, 1 failed``: every step passed but the bad-input cases, where
flat timing's tight-clock case, which clocks the top at 800 ps, found the
grade's allocator still within its reserve (+196.3 ps at 893 ps, so about
+103 ps at 800 ps)::

  flat timing case tight_clock: not seen: flat timing: allocator: worst setup slack -?[0-9.]+ ps over [0-9]+ endpoints, [0-9]+ of them under the reserve of 80 ps FAIL

The case now runs 193 ps under the fabric's period (800 ps at 943 ps, 700 ps
in the grade's copy), and the slow-slice case's expected line takes the link
limit of either period; the steps ``grade_src own_cases`` then passed in the
grade and ``own_cases`` at 943 ps (commit 94e1799). Excerpts:
``runs/excerpts/*_s21*``, ``*_t39*``, ``*_e46*`` and ``*_g10*``; the grade's
routed top is ``runs/img/artery_xbar_1g12_final.png``.

Mutants that survived sign-off's bench (the bars are met):

* survivor 8 in both tops, ``region_table.v:121``: one node of region 2's base
  compare with its lower half's "above" stuck at 1. The locked bench does not
  reach it; the region lookup's equivalence check rejects it (a second bad
  copy of ``make region-lookup-equiv-case``);
* survivor 94 in the grade's top and revision (control),
  ``slice_manager_ott.v:153``: ``append_list == list[3:0]`` stuck at 1. At
  943 ps the bench caught it (resets run, t39 and e46). A unit bench of the
  order lists, added after this run, rejects an RTL copy of it
  (``runs/manager_ott_lists.rst``).

Against the 943 ps build, the grade's top has 17.3% of its cells in SLVT
(13.0%), 102.5 mW at TT on the workload (98.2 mW; the grade's clock is 5.6%
faster) and 1.986% and 1.823% of static drop with the partition's (1.910% and
1.749%). The AXI4 inputs' hold repair of the grade bought no hold in
sign-off's terms (+6.5 ps at FF, against +6.7 ps in g3 without it; in g8's
sign-off timing the worst hold path was a slice output into an input queue) and costs those inputs about 15 ps
of setup (+14.6 ps against +30.2 ps in g3); it was kept for this run and is
listed as a candidate to drop.
