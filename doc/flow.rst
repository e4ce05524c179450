Artery-XBAR layout flow
=======================

The ``port_slice`` partition is laid out once and placed eight times at the
top. Its flow is a chain of Tcl scripts, one per stage, each run in a fresh
session of the router from the database of the stage before. Make drives the
chain, and a stage runs again only when the content of its inputs changes.
The top level uses the same synthesis and constraints, and its layout follows
the partition's abstract.

Which tool runs each step is listed in ``tools/README.rst``.


Stages
------

=================== ===================================== ===============================================
stage               script                                result in ``build/port_slice``
=================== ===================================== ===============================================
synthesis           ``tools/synth.tcl``                   ``synth/port_slice.v``, ``synth/cells.rpt``
floorplan           ``flow/port_slice/floorplan.tcl``     ``1_floorplan.odb``
power grid          ``flow/port_slice/pdn.tcl``           ``2_pdn.odb``
scan flops          ``flow/port_slice/scan_swap.tcl``     ``3_scan.odb``
first placement     ``flow/port_slice/place_initial.tcl`` ``4_place_initial.odb``
scan chains         ``flow/port_slice/stitch.tcl``        ``5_stitch.odb``, ``reports/scan_chains.rpt``
placement           ``flow/port_slice/place.tcl``         ``6_place.odb``, ``port_slice.placed.def``,
                                                          ``port_slice.placed.v``, ``reports/place.*``
shift mode          ``flow/port_slice/shift_timing.tcl``  ``reports/shift.*``, ``reports/check_setup_shift.rpt``
clock tree, chains  ``flow/port_slice/cts.tcl``           ``7_cts.odb``, ``reports/cts.*``,
                                                          ``reports/scan_chains.rpt`` again
global routing      ``flow/port_slice/global_route.tcl``  ``8_global_route.odb``, ``8_global_route.guide``,
                                                          ``reports/global_route*``
detailed routing    ``flow/port_slice/route.tcl``         ``9_route.odb``, ``reports/route*``
fill and views      ``flow/port_slice/finish.tcl``        ``port_slice.final.odb``, ``port_slice.final.def``,
                                                          ``port_slice.final.v``, ``reports/final.*``
GDS                 ``flow/common/gds.py``                ``port_slice.gds``
picture             ``flow/common/picture.tcl``           ``port_slice.placed.png``
equivalence         ``tools/hooks/equivalence.sh``        ``equiv/``
=================== ===================================== ===============================================

Each stage key in ``build/port_slice/keys`` is a sum over the stage's scripts,
the settings in ``flow/port_slice/settings.tcl``, the constraints and the key
of the stage before. A key file is rewritten only when that sum changes, so an
edit of ``place.tcl`` reruns placement alone and an edit of the RTL reruns
everything from synthesis.

========================= ====================================================
make target               runs
========================= ====================================================
``synth``                 synthesis of both levels (``synth-slice``,
                          ``synth-top``, the top with ``port_slice`` as a
                          black box)
``place``                 the partition through placement
``shift-timing``          the placed partition under the shift-mode
                          constraints
``equiv``                 the placed netlist against the RTL
``check-floorplan``       ``scripts/check_floorplan`` on the placed DEF
``check-floorplan-case``  the same check on ``tests/cases/check_floorplan``,
                          which it must reject
``picture``               PNG of the placed partition
``flow-ci``               ``place``, ``shift-timing``, ``equiv`` and both
                          floorplan checks
``cts``                   the partition through the clock tree
``global-route``          the partition through global routing
``route``                 the partition through detailed routing
``final``                 fill, the final database, DEF and netlist
``gds``                   the GDS of the routed partition
``hold-census``           hold buffers of both levels by stage and class,
                          with area and power (after ``make signoff``)
``hold-correlation``      each level's hold at FF as the flow read it,
                          against sign-off's (after ``make signoff``)
========================= ====================================================

The stages from the clock tree on append a line to ``build/flow/runs.txt``
with their cell count, SLVT share, utilization, setup and hold slack, or the
router's marker count.

The flow stops on a Tcl error, on a constraint or query that matches nothing,
on a gap that ``check_setup`` reports (an unconstrained endpoint, a missing
port delay, an unclocked register), on an illegal standard cell or macro, and
on a supply pin that is not connected or a grid that is not connected to its
pins.


Outline
-------

The outline is sized from the synthesized netlist with its 32-entry B and
read-burst queues, at the floorplan, after the scan flops are swapped in:

=================================== ===============
item                                value
=================================== ===============
cells                               30,726
standard-cell area                  5,253.1 um2
macro area (LEF outlines)           766.1 um2
core area at 56 % utilization       10,748.6 um2
die at 56 % (2:1)                   75.47 x 150.94 um
margin, core to die                 1.08 um
die                                 74.736 x 149.580 um
core                                72.576 x 147.420 um
utilization at the floorplan        56.3 %
=================================== ===============

The die width is a multiple of 0.432 um, which is eight placement sites and
nine M5 tracks, and the height is a whole number of 0.27 um rows. Both grids
allow an exact 2:1 outline only every 2.16 um of width. The two nearest to
56 %, 73.44 x 146.88 um and 75.6 x 151.2 um, start at 58.4 % and 55.0 %, outside
the 55.5 % to 58 % that the targets allow. The die is therefore 173 steps wide
and 554 rows high, a ratio of 2.001, and starts at 56.3 % (56.4 % at 893 ps,
whose netlist has 5,270.3 um2 of cells). Its area, 11,179 um2, is within the
specification's 11,431 um2. The floorplan stage reports the utilization of
the present netlist and the die that 56 % would need for it.

Macros
~~~~~~

The register files are found by their master names. Their pins are on the
left edge of the LEF outline, on M4.

======================= ======= ======= ================ =========================
instance                macro   orient  lower left (um)  place
======================= ======= ======= ================ =========================
``u_inbound``           128x64  MY      1.093, 62.640    west edge, middle band
``u_outbound``          128x64  R0      65.265, 54.000   east edge, middle band
``u_manager_ott``       32x46   MY      1.105, 118.800   west edge, outer band
``u_subordinate_ott``   32x46   R0      67.569, 118.800  east edge, outer band
======================= ======= ======= ================ =========================

Each burst buffer stands upright against a side of the core with its pins
toward the logic in the middle. The two are offset by 8.64 um north and south
of the middle line, so that the 64-bit read and write buses of the two do not
meet the logic at the same height. The transaction tables sit in the outer
band, 12.96 um below the top of the core, which leaves room for the input and
output registers of the AXI ports. The manager-side table serves ``s_axi`` and
stands on the west side, the subordinate-side table serves ``m_axi`` on the
east side, under their own pins.

Every macro stands against the core edge, because rows narrower than a tap
interval beside a macro get no tap. Its lower edge lies on a multiple of
2.16 um, which is eight rows and 45 M4 tracks, so that every M4 pin is on a
track. In x the pin column is centred on an M3 track, which moves the macro
less than one track (36 nm) away from the core edge. The pins are 24 nm
squares, 24 nm from the ends of the macro's M4 supply bars. The router reached
a few of them with a via dropped beside the pin, inside the 0.1 um strip that
the macro leaves free on M4, and broke the spacing to the bar (four to nine
markers, all at register file pins). The floorplan therefore closes M5 over
that strip beside each pin column, and the pins are reached on M4 from outside
or by a via on the pin. Rows are cut 2.16 um (eight rows) around
each macro. A soft placement blockage 3.24 um wide in front of each pin edge
keeps logic out of that strip in global placement. Legalization and repair may
still use it, which leaves room for the pin wires and for the hold buffers
that the register file pins will need after the clock tree. Taps and end caps
are TAPCELL, every 25 um. Which macro goes west is set by instance name in the
settings (``west_macros``), and the floorplan stops if the names match
otherwise.

Pins
~~~~

================================================ ====== =========================
ports                                            edge   part
================================================ ====== =========================
``s_axi_*``                                      north  west half
``m_axi_*``                                      north  east half
``lo_*``, ``li_*``, ``cfg_*``, ``port_id``,      south  any
``clk``, ``rst_n``, ``scan_*``, ``test_mode``
================================================ ====== =========================

Pins are on M3 and M5, two tracks apart and 2.16 um clear of the corners. The
handshake pins of each link direction are kept together (``li_valid``,
``li_phase``, ``li_data[63]``, ``li_ready`` and the same on ``lo``), because
``li_ready`` answers ``li_phase`` and ``li_data[63]`` in the same cycle. The
south row of slices is mirrored at the top, so its link pins face the spine as
well.


Power grid
----------

The rails are M1 and M2 at 0.018 um, following the rows. Straps on M5 are
0.12 um wide, 0.072 um apart within a pair and 2.16 um from pair to pair,
starting 1.08 um inside the core. They are the supply pins of the partition.
Each macro's M4 supply bars are joined to every strap that crosses it. The
partition may drop 1 % of the supply (the specification's 3 % is shared as 1 %
here and 2 % at the top).

The pitch was halved from 4.32 um after a static estimate on the placed
partition at the slow corner (all inputs toggling at 0.2 a cycle, 43.5 mW,
supplies fed over the whole M5 pins) found 1.60 % worst drop on VDD, at a
dense group of logic cells. At 2.16 um the same estimate gives 0.88 % on VDD
and 0.94 % on VSS. The straps take 14 % of the M5 tracks, which global routing
must confirm. Sign-off judges the drop with the workload's activity and the
specification's macro power.

Scan
----

After the floorplan every DFFHQN flop becomes the SDFH flop of the same drive
and threshold voltage, with SE on ``scan_en``. Flops named in ``scan_skip`` of
the settings (the first stages of synchronizers) stay plain. The partition has
none. SDFH has only QN, so the chains invert.

Synthesis turns most register enables into clock gates (``ICGx1``), and gives
these gates a test enable tied low. The scan stage joins that pin of every
such gate to ``scan_en``, as the RTL's own gates are, so that every flop is
clocked during shift. It stops on a gate whose test enable is on any other
net.

After the first placement the flops are sorted by x into four columns of equal
count. Chain k runs from ``scan_in[k]`` north through the west half of its
column and back south through the east half to ``scan_out[k]``, so both ends
lie near the south edge. The RTL ties ``scan_out`` to 0: the tie cell is
removed and the port buffer is kept. ``scan_en`` gets its buffer tree in the
placement stage. The layout timer gives a net under case analysis no real
slew, so every slew and load repair of the flow runs with ``scan_en`` and
``test_mode`` free and holds them at 0 again afterwards; sign-off had found
ten pins of the ``scan_en`` tree at 355 ps when they were held (run s8).

Inputs get the placement stage's default port buffers and outputs BUFx4,
because the outputs drive the top's long wires to the spine centre and the
die edge.


Budgets
-------

All port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), with a BUFx4 driving each input and 10 fF on each
output. Uncertainty is 28 ps for setup and 8 ps for hold, and every cell and
net is derated by 5 % early and late, the register files by 10 % because their
views are typical only.

Partition
~~~~~~~~~

=============================== ====== ========= =====================================================
ports                           dir    delay ps  origin
=============================== ====== ========= =====================================================
``s_axi_*``, ``m_axi_*``        both   450       top budget of 425 ps and 25 ps for the top's port
                                                 buffer and the short wire to the die edge
``lo_valid``, ``lo_phase``,     out    600       wire to the link input ports at the centre of the
``lo_data``                                      spine, up to 3.5 slice widths away, and their setup
``lo_ready``                    in     450       ``lo_phase`` out to the spine, the ready logic there
                                                 and the wire back
``li_valid``, ``li_phase``,     in     350       output registers at the spine centre and the wire
``li_data``                                      out to the slice
``li_ready``                    out    400       wire back to the spine and the class switch of the
                                                 output stage
``cfg_*``, ``rst_n``,           in     400       registered configuration broadcast and reset from
``port_id``                                      the top
``scan_in``, ``scan_out``       both   450       functional mode, as the AXI ports
``scan_in``, ``scan_out``       both   3,500     shift mode, 10 ns clock
=============================== ====== ========= =====================================================

At the 1.12 GHz grade (893 ps) the AXI4, AHB-Lite, APB, scan and
configuration budgets stay, since the SoC's delays and the top's registered
broadcast do not scale; the internal share of those paths shrinks by 50 ps.
For the AXI4 ports the derivation is the release's: the SoC's 425 ps at the
top's port, and 25 ps for the top's port buffer and the short wire from the
die edge to the slice pin, which the floorplan puts in line with it, give
450 ps at the slice pin at either period. The partition keeps
893 - 28 - 450 = 415 ps for its part of an AXI4 input path (465 ps at 943 ps),
and its worst AXI4 paths meet that at sign-off (g2, +18.1 ps). At the grade's
top the port buffer takes 16.2 ps on ``p2_m_axi_wready``; the routed stage's
hold repair of the AXI4 inputs then adds a buffer of 32.6 ps, which the
path's slack of +14.6 ps at sign-off timing takes (``runs/grade_1g12_close.rst``,
g8).
The link from the crossbar takes 330 ps in (``li_*``) and 380 ps out
(``li_ready``) instead of 350 and 400: the grade's first top layout used about
680 ps of that loop's 865 ps on its worst slice, with the partition's real
delay in it (``runs/grade_1g12_first_look.rst``, g1), and 710 ps leaves the
partition 155 ps for its part. ``scripts/grade_tree.py`` writes these budgets
into the grade's copy of the tree. The link to the crossbar (``lo_*`` out 600,
``lo_ready`` in 450) keeps its budgets; the partition met them at 893 ps.

The link from the crossbar is a combinational loop through the partition:
``li_phase`` and ``li_data[63]`` arrive at 350 ps and ``li_ready`` is due
400 ps before the edge, which leaves 943 - 28 - 350 - 400 = 165 ps for the
input buffer, the class decode, the select of the registered ready flag and
the output buffer. The flow places these pins together for that reason. The
path is also the one that the synthesis estimate misses (by about 50 ps, with
its own port buffers and wires); placed, it meets.

Top
~~~

=============================== ====== ========= ============================
ports                           dir    delay ps  clock
=============================== ====== ========= ============================
``p*_s_axi_*``, ``p*_m_axi_*``  both   425       ``clk``
``ahb_*``                       both   380       ``clk``
``apb_*``                       both   5,000     ``pclk``
``scan_in``, ``scan_out``       both   425       ``clk``, functional mode
``scan_in``, ``scan_out``       both   3,000     ``clk``, shift mode
``rst_n``, ``presetn``          in     0         ``clk``, ``pclk``; bounded below
=============================== ====== ========= ============================

``rst_n`` and ``presetn`` assert asynchronously and reach only the clear pins
of the reset synchronizers (and, through them, ``ahb_hresetn``). Their paths
are held to 943 ps by ``set_max_delay -ignore_clock_latency`` with hold cut.
In shift mode the synchronizers are bypassed and both resets are ordinary
inputs. The ``pclk`` and ``clk`` domains meet only in the APB handshake, whose
held address, data, request and acknowledge are bounded to 943 ps in both
directions, again with hold cut. No clock groups are used.

Modes
~~~~~

In ``func`` the case analysis holds ``scan_en`` and ``test_mode`` at 0, in
``shift`` at 1 with ``clk`` at 10 ns. The SDC files are
``constraints/<level>/func.sdc`` and ``shift.sdc``. The flow places and repairs
in ``func``.


Placement
---------

The stitched netlist is placed timing-driven at a target density of 0.72 on
routing layers M2 to M5. Each port gets a buffer, repair fixes slew,
capacitance and fan-out (``scan_en`` included), then setup on the placement
parasitics, and the cells are legalized. Setup repair aims 25 ps past the
limit, because a trial global route of this placement read about 28 ps less
slack than the placement estimate, and the clock tree will take more.
Synthesis maps to RVT and LVT. Placement repair may also use SLVT, which the
specification caps at 32 % of the cells. The stage ends with a static drop
estimate in its log.

Results at placement
~~~~~~~~~~~~~~~~~~~~

Slow corner, placement parasitics, ideal clocks, from the RTL as it stood at
the last run of the flow. The register files rest on a typical-only model, so
figures through them are estimates.

================================== =================
figure                             value
================================== =================
synthesized cells                  29,873
cells at placement (taps excluded) 32,682
utilization at the floorplan       52.9 %
utilization after placement        61.1 %
SLVT share of cells                5.1 %
WNS / TNS                          +31.2 ps / 0 ps
worst hold                         +23.1 ps
global placement overflow          0.0990
static drop estimate, VDD / VSS    0.23 % / 0.18 %
scan chains                        2,426 flops each
================================== =================

The worst path runs from the held write address of the subordinate port to
the ready flag of its write FIFO. The link path from ``li_data[63]`` to
``li_ready``, bounded by the 165 ps that the link budget leaves, is 46.5 ps
clear at placement, but it pays the clock latency's variation once the tree
is built (see below). Utilization grows by about eight points from the
floorplan to placement, mostly from the scan flops (a fifth larger than plain
flops), the port buffers and setup repair. The static drop estimate here
counts 15.6 mW, with every input toggling at 0.2 a cycle and the clock gates
inferred in synthesis.



Clock tree
----------

From the clock tree on, every stage loads the slow and the fast corner. Setup
is repaired at the slow corner and hold at both, with 10 ps of hold slack kept
in hand, because hold inside a partition reads a few picoseconds worse in
flat timing at the top, and sign-off reads the partition's scan inputs up to
5.6 ps and its other endpoints up to 3.8 ps short of the flow's global-route
timing at FF near zero slack (``make hold-correlation``,
``runs/hold_recovery.rst``). One repair call takes setup and hold together,
with whole-drive buffers only: split into a setup call and a hold call, or
given the library's hold cells, the repair cost the AXI4 ready inputs 7 to
10 ps of sign-off setup (runs s23 to s31).

Once the tree stands, and before any repair, the four chains are put in the
order of the tree (``restitch_by_tree`` in ``flow/common/procs.tcl``). Each
chain keeps the flops that the stitch stage gave it and takes them leaf by
leaf. The next leaf is the nearest one whose mean clock arrival at FF lies
within 0.5 ps of the latest leaf left (``scan_arrival_window``), and within a
leaf the chain goes to the nearest flop. A shift path then joins two flops on
one leaf net, or goes from a leaf clocked later to one clocked earlier, which
gives the path the skew in hand instead of against it. Shift paths that cross
leaves fall from 6,984 to 2,246, one fewer than the leaves, and the chains'
length from flop to flop grows from 20.3 to 30.9 mm. A wider window gives a
shorter chain and more hold repair: before repair, 87 scan inputs are under
the 10 ps margin at 0.5 ps, 144 at 2 ps and 1,090 in the stitch stage's order.
Buffers and inverter pairs that repair put on a flop's output are followed
along the chain, buffers left driving nothing are removed, and the stage stops
unless every scan flop is on a whole chain. The chain report
(``reports/scan_chains.rpt``) is written again, and ``reports/cts.restitch``
holds the crossings and lengths before and after.

The register files are taken off the clock before the tree is built. Left on,
the tree builder gives them a branch of their own, which clocks them well
ahead of the flops and costs hold buffers at every register file input. After
the tree, each register file gets its own BUFx12, placed beside the nearest
leaf buffer of the ungated tree and fed from that buffer's input net, so that
it is clocked at the depth of the flops. The leaf buffers are found from the
clock port through buffers alone, which keeps the branches behind clock gates
out. The two clock pins of a register file load about 50 fF, and joined
directly to a leaf net they slowed its edge to 132 ps at the typical corner.
Clock wires are estimated with the resistance of M5 rather than the
platform's average, and clock nets are routed on M4 and M5.

=============================== ===================================
setting                         value
=============================== ===================================
root buffer                     BUFx16f (LVT)
tree buffers                    BUFx4, BUFx8, BUFx12 (LVT)
sinks per leaf cluster          24, within 40 um
skew limit                      25 ps
slew limit at the registers     45 ps
=============================== ===================================

The port delays count from the mean clock arrival at the registers, which
exists only once the tree is built, so the stage reads the constraints again
after the tree and before repair, and every later stage reads them with the
tree in place. Note that a port path then pays the on-chip variation of the
whole clock latency (5 % late at launch against 5 % early at capture, about
24 ps at 240 ps of latency), which the placement estimate with ideal clocks
does not show.

Routing
-------

Global routing runs on M2 to M5 with a 25 % reserve on each layer, and stops
the flow if overflow remains. Timing is then repaired once more on the global
route parasitics (setup with a 10 ps margin, hold at both corners), and the
changed nets are routed again. Detailed routing uses M2 to M5, with cell pins
reached on M1. The stage counts the router's markers, antenna violations (the
kit has no antenna rules) and wiring faults.

The last stage fills every gap in the rows with decaps where they fit and
plain fillers elsewhere, in the threshold voltage of the neighbouring cells,
and stops on any router marker or wiring fault. It writes the database, the
DEF and the netlist before extraction, because extraction drops the router's
patches, and then times the extracted layout.

The GDS is the routed DEF with the kit's drawn cells, merged by KLayout. The
register files have no drawn view and stay empty cells, which sign-off treats
as black boxes.

Results after routing
~~~~~~~~~~~~~~~~~~~~~

From the RTL as it stood at the last run of the flow, with clock gates
inferred in synthesis. Timing, power and drop are sign-off's readings on its
own extraction (slow, typical and fast corners, 5 % derates). Figures through
the register files rest on their typical-only views and the specification's
macro power, so they are estimates.

================================== =================
figure                             value
================================== =================
cells after routing (taps, fill    36,140
excluded)
utilization                        63.4 %
SLVT share of cells                5.5 %
setup slack, slow corner           +50.6 ps
hold slack, fast corner            +8.8 ps
clock latency (mean, slow corner)  306 ps
clock skew / port register skew    23.1 ps / 12.3 ps
worst clock pin slew, typical      31.1 ps
router markers                     0
signal wire length                 243,291 um
power (workload, typical)          34.6 mW
static drop                        0.67 %
================================== =================

These are for eight regions (28,200 synthesized cells). The worst setup path in the flow's own
reading is the link loop from ``li_phase`` to ``li_ready`` (+7.7 ps), which is
also its worst hold path (-0.8 ps at the fast corner), because its input and
output delays both count from the mean clock arrival and the flow's timer
charges the variation of the whole clock latency to them. Hold repair stops
there to keep its setup. Sign-off reads both well inside their limits.
