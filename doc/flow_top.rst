Top-level floorplan and layout flow
===================================

The top level ``artery_xbar`` holds eight placements of the hard partition
``port_slice`` in two rows of four, north and south of an east-west spine. The
spine carries the top's own logic: the nine link input ports, the allocator,
the crossbar data path and the configuration bus at its centre, and the
AHB-Lite bridge and the APB register block at its west end. The slices are
placed from their abstract (LEF, and Liberty per corner) and are never opened
at the top.

Outline
-------

Every size of the outline follows from the slice's outline, read from its
abstract, and five settings of the flow.

=================== ========= ===============================================
setting             value     use
=================== ========= ===============================================
``end_margin``      2.16 um   die edge to the west and east slices
``channel_width``   4.32 um   plain channel between slices in a row
``strip_height``    4.32 um   port buffer strip between die edge and slice
``spine_height``    41.04 um  derived below
``slice_grid``      0.432 um  grid of slice origins and pin positions
=================== ========= ===============================================

The die is :math:`2 e + 4 w + 3 c` wide and :math:`2 (s + h) + H` high, with
the end margin :math:`e`, the channel :math:`c`, the strip :math:`s`, the spine
height :math:`H` and the slice outline :math:`w \times h`. The core equals the die. With the slice of
the present netlist (74.736 x 149.58 um) the die is 316.224 x 348.84 um and the
spine runs from y = 153.9 um to y = 194.94 um.

The grid of 0.432 um is the least common multiple of the site width (0.054 um)
and the M3 and M5 pitches (0.036 and 0.048 um). A slice whose origin lies on it
keeps its pins on the top's tracks in both orientations, so a top wire meets
each pin square. Every step of the outline is a multiple of it, and the flow
stops if one is not, or if a channel is wider than the specification's 10 um.
Heights are also whole rows of 0.27 um.

=========== =========== ===================== ======================================
instance    orientation x (um)                edge on the die edge
=========== =========== ===================== ======================================
u_slice0..3 R0          e + k (w + c)         AXI edge north, link edge on the spine
u_slice4..7 MX          e + (k - 4) (w + c)   AXI edge south, link edge on the spine
=========== =========== ===================== ======================================

No rows are made in the channels, in the end margins or in the first row
against a slice edge, whose rails would lie on the slice's own. The channels
therefore hold no cells.

Spine height
------------

The spine is sized by the horizontal wiring into its centre. The slices meet
the spine on their south (north row) or north (south row) edge with 189 pins
each: ``lo_*`` and ``li_*`` (138), ``cfg_*`` (36), ``port_id`` (3), clock,
reset, scan enable, test mode and eight scan pins. Sixteen link buses of 67
bits come from the slices and two from the bridge, and all meet the input
ports and the crossbar at the centre.

============================================== ===========
wires crossing a vertical cut of the spine     count
============================================== ===========
links of the two outer slices on one side      276
link of the bridge (west side)                 138
configuration, APB handshake, slice scan       about 120
crossbar head words at the centre line         about 600
============================================== ===========

The cut at the west edge of the centre region carries about 530 wires. At the
centre line, the head words of the input ports on one side (two classes of 67
bits for each of four or five ports) reach the outputs on the other, which adds
about 600 wires to the links still on their way in, so the spine is sized for
900.

Signals cross the spine on the horizontal layers M4 (pitch 0.048 um, 20.8
tracks per um) and M6 (pitch 0.064 um, 15.6 tracks per um). M2 is left to the
cells' own wiring. Because local nets, detours and the rail stacks of the grid
take their share, 60% of these tracks are counted for crossing wires, which
gives 21.9 wires per um of height. 900 wires then need 41 um, rounded to 152
rows (41.04 um).

The cell area agrees with this height. Synthesis gives about 4,400 um2 of cells
with the slices as black boxes, and scan flops and repair buffers bring the
placed area to about 5,800 um2. The spine is 13,332 um2, so the spine is about
45% full and the centre region, which holds most of the logic, is sized
separately (below).

Regions
-------

Two exclusive regions hold the logic that the floorplan places. Registers and
clock gates join them by name, and the unnamed logic joins the region of the
cells that it drives, or of the cells that drive it where it drives only slice
and port pins. Cells added later by repair join the same way before every
legalization.

======== ============================================= ========= ==============
region   instances by name                             density   position
======== ============================================= ========= ==============
centre   ``g_input*``, ``g_output*``, ``u_config``,    0.55      centred on the
         fabric reset synchronizer, ``core_reset_n``             die
west     ``u_bridge``, ``u_apb``, APB reset            0.45      west end of
         synchronizers                                           the spine
======== ============================================= ========= ==============

Each region spans the spine's height and is as wide as its cells' area at its
density, rounded to the slice grid. With the present netlist the centre region
is about 171 um wide and the west region about 30 um. The configuration bus
and the fabric reset synchronizer sit at the centre as well, so that their
broadcasts reach every slice's ``cfg_*`` and ``rst_n`` pins within half the
die.

Pins
----

Each top port of an AXI bus (``pK_s_axi_*`` and ``pK_m_axi_*``) lies on the die
edge straight in line with the slice pin that it meets, on the same layer (M3 or
M5). The flow finds the slice pin through the port's net, so a slice whose pin
order changes moves the top ports with it. The strip between the pin and the
slice holds the port's buffer.

The scan ports of the four eastern slices (``scan_in`` and ``scan_out`` bits
8 to 15 and 24 to 31) enter on the east edge within the spine. All other ports
enter on the west edge within the spine: ``ahb_*``, ``apb_*``, ``pclk``,
``presetn``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, the scan ports of
the western slices and those of the top's own chains. Both ends use M4 and M6.
The flow finds the slice behind each scan port through its net. Keeping these
ports on the ends of the spine leaves the north and south edges to the AXI
buses, and splitting the scan ports keeps every scan wire within about half
the die, because the functional mode times them against the AXI budget.

Power grid
----------

The top carries its supply on M8 and M9 and routes signals on M1 to M7.

========== ============================ ========== ======== ============
layer      shape                        width      pitch    where
========== ============================ ========== ======== ============
M1, M2     rails along the rows         0.018 um   0.27 um  spine, strips
M9         vertical straps, VDD and VSS 1.6 um     10.8 um  whole die
M8         horizontal straps            1.6 um     5.4 um   over slices
========== ============================ ========== ======== ============

The rails reach M9 through stacked vias at most two cuts wide, so that the
signal layers between them stay nearly free. Over each slice, M8 straps cross
the slice's M5 supply pins and the M9 straps, and stacks join them. Every stack
uses a cut pitch of 0.114 um, because the default arrays break the V6 and V8
spacing rules of the kit. The M9 straps are the top's supply pins.

The static drop at the top is limited to 2% (the partition keeps 1% of the 3%
limit). The SoC is taken to feed the top through flip-chip bumps, VDD and VSS
staggered, about 54 um apart across the straps and 50 um along them: 42 VDD
and 36 VSS feed points, each on the centre line of the M9 strap under its
bump, listed as ``[power] sources`` in ``signoff/artery_xbar.toml``. A south
slice lies under two columns of VDD bumps and only one of VSS, so its VSS
current crosses up to 40 um of M8 to reach a bump. The M8 straps over the
slices therefore run at half the M9 pitch, since M8 may be at most 2 um wide.
Fed so, with each slice charged at its own run's power, the routed top drops
1.76% on VDD and 1.62% on VSS (run t28, against 3.06% on VSS in t23 with M8 at
the M9 pitch).

Scan
----

The top's own flops form four ``clk`` chains (``scan_in[35:32]`` to
``scan_out[35:32]``) and one ``pclk`` chain (``scan_in[36]`` to
``scan_out[36]``). Every plain flop is swapped for its scan twin after the
power grid, except the first stages of the two handshake synchronizers. The
reset synchronizers use flops with an asynchronous reset, which have no scan
twin and stay out of the chains. After a first placement the ``clk`` flops are
sorted west to east and cut into four equal runs, and each run is stitched
up and down columns of 5.4 um. Once the clock tree stands, each chain keeps
its flops and takes them again in the order of the tree, as in the partition
(``doc/flow.rst``, section Clock tree), with a window of 2 ps. Each chain keeps
its first and last flop, which are port registers: in the tree's order the
last flop of chain 32 came from the earliest leaf, 49.0 ps before the mean at
SS, and failed sign-off's port skew check (t53). Shift paths across clock
leaves fall from 5,154 to 648 and the chains grow from 13.6 to 19.3 mm
(t54). The slices' chains (``scan_in[31:0]``) pass through the top
unchanged.

Budgets at the slice boundary
-----------------------------

The port delays of both levels are given in the layout flow document
(``doc/flow.rst``, section Budgets). At each slice pin the top's part of the
path is what the slice's delay leaves of the 943 ps period after the setup
uncertainty. Where the slice is given 450 ps on the AXI pins and the top 425 ps,
the top keeps 25 ps for the port buffer and the wire across the strip, which is
why the strip is narrow and the port sits in line with its pin. A ``lo_*`` bit
leaves the slice about 170 ps after the clock and may take the rest of the
period to reach its input port at the centre. The ``li_*``, ``cfg_*`` and
``rst_n`` pins must be reached within the slice's input delay, which limits how
far the output registers, the configuration registers and the fabric reset
synchronizer may stand from the farthest slice.

The allocator's endpoints keep at least 80 ps of setup slack at the slow corner
as the reserve for the urgent-port change. The placement stage repairs setup
to that margin on every endpoint, and reports the worst slack and the count
under 80 ps for the allocator, the crossbar outputs, the input ports and the
bridge. Slack at the top rests on the slice's abstract and on estimated wires,
so it is an estimate until the routed slices' views and extracted parasitics
are used.

Flow
----

The flow is one script a stage, each reading the checkpoint of the stage before
and writing its own. The top's synthesis keeps ``port_slice`` as a black box.

=================== ===================== ===============================================
checkpoint          script                content
=================== ===================== ===============================================
1_floorplan.odb     ``floorplan.tcl``     outline, slices, rows and taps, regions, pins
2_pdn.odb           ``pdn.tcl``           power grid, supply check
3_scan.odb          ``scan_swap.tcl``     scan flops
4_place_initial.odb ``place_initial.tcl`` tie cells, first placement
5_stitch.odb        ``stitch.tcl``        scan chains by location
6_place.odb         ``place.tcl``         timing-driven placement, port buffers, repair,
                                          legal placement, reports
=================== ===================== ===============================================

=================== ===================== ===============================================
checkpoint          script                content
=================== ===================== ===============================================
7_cts.odb           ``cts.tcl``           clock tree, trunk buffers on the tree's path,
                                          slice clock alignment, chains in the
                                          order of the tree, repair of slew, setup at SS
                                          and hold at SS and FF
8_global_route.odb  ``global_route.tcl``  global routes, repair on their parasitics
9_route.odb         ``route.tcl``         detailed routes, antenna check and repair
artery_xbar.final.* ``finish.tcl``        fill, router check, DEF, netlist, extraction
artery_xbar.gds     ``gds.py``            the kit's cells and each slice's GDS merged
=================== ===================== ===============================================

The make targets are ``abstract`` (the slice's LEF and its Liberty at SS, TT and
FF), ``top-floorplan``, ``top-place``, ``top-picture``, ``top-cts``,
``top-global-route``, ``top-route``, ``top-final`` and ``top-gds``. A stage runs
again only when the content of its inputs changes. ``ABSTRACT_SOURCE`` names
the slice database that the abstract is written from (the routed slice by
default), and ``TOP_SLICE_GDS`` the slice GDS of the merge.

One setting of ``flow/artery_xbar/settings.tcl`` differs between the
release and the 1.12 GHz grade, which ``scripts/grade_tree.py`` sets in the
grade's copy (``runs/grade_1g12_close.rst``):

=========================== ============================ =================================
setting                     release, 943 ps              grade, 893 ps
=========================== ============================ =================================
``area_per_period``         unset, the repair's own      20 (% of area for 1% of period)
                            price (about 1.2)
``routed_hold_inputs``      ``scan_in``, ``ahb_*``       the same
``keep_logic``              unset                        unset
=========================== ============================ =================================

At its own price the repair stopped short of the grade's failing paths on
cost alone (RSZ-9933, 126% of the cell area free in the top's core); at 20 the
grade's top met at every stage (g3). The release keeps the repair's price:
at 20 its repair strung buffer chains on the configuration broadcast and
missed by 104.6 ps (t36). Release 1.1 also repaired the grade's AXI4 inputs
after routing, since the grade's repair gives their port buffers SLVT (g3:
the flow read -14.7 ps at FF where sign-off read +6.7 ps). Without that
repair sign-off reads them at +14.3 ps at FF on release 1.2's layout, so it
was dropped (``runs/hold_recovery.rst``). With ``keep_logic`` set, the
repair rebuilds no logic; the grade's top then missed by 5.2 ps (g7), so it
stays unset in both.

The slice abstract is written from the partition's database (placed now, routed
later). The LEF blocks M1 to M5 over the whole slice and keeps the pins on their
layers. Each timing view is written in a session of its own with one corner's
libraries, from the partition's constraints without their ``set_driving_cell``
lines. With several corners loaded every view takes the slow clock-to-output,
and a driving cell on the clock port is counted into every arc of the model.
In the views of the release run (t32) the clock-to-output arcs span 362 to
844 ps at SS, 265 to 570 ps at TT and 208 to 416 ps at FF, so the fast view
keeps its own delays and the top's hold check at FF is not hidden.

Results at placement
~~~~~~~~~~~~~~~~~~~~

Slow corner, ideal clocks, placement parasitics, slices by their SS view
written from the placed partition. All figures are estimates for that reason.

==================================== ============================
figure                               value
==================================== ============================
die                                  324.864 x 357.48 um
spine                                324.864 x 41.04 um
cells (taps excluded)                36,316
synthesized cells                    26,541
row utilization (spine and strips)   about 37 %
WNS / TNS                            +96.3 ps / 0 ps
worst hold (ideal clocks)            +15.5 ps
allocator endpoints, worst slack     +126.4 ps
crossbar outputs, worst slack        +109.6 ps
input ports, worst slack             +96.3 ps
bridge, worst slack                  +110.3 ps
slew, capacitance, fanout misses     0
routing estimate                     2 % of the die over 100 %,
                                     tightest gcell 120 %
==================================== ============================

The worst path is the allocator loop from an output's credit state to an input
port's request queue (+96.3 ps, 19 cells deep with wire delays of 2 ps at most).
The link ready round trip of the outer slices and the AXI outputs follow at
about +104 ps. No routing, clock tree or power analysis has been run at
this level yet.

Clock tree
----------

The fabric clock enters on the west edge and drives the top's registers, the
clock gates of the queues and the eight slice clock pins. The tree builder
reads each slice's insertion delay from its timing view and reaches the
slice's clock pin that much earlier than the top's registers. It balances by
``max_clock_tree_path``, which in the routed slice belongs to the register
files (308 ps at SS, against 213 ps for ``min_clock_tree_path``, the slice's
earliest flops). Left so, the slice flops run about 150 ps ahead of the
top's registers and every link bit into the top misses hold.

The tree builder puts each buffer whose sinks all lie in one region into that
region's group, and leaves the trunk buffers that serve several groups in
none. Legalizing pushes such a buffer out of the region it was put in, to
that region's nearer edge from where it stood. On the 893 ps top the first
trunk buffer (``clkbuf_1_0__f_clk``, which drives the leaves of the eight
slices and the branch of the top's registers) went so from the centre
region's west end to its east end, 171 um from its driver and from half of
its sinks. That was 341 um more wire, the top's registers about 135 ps later
at SS (mean 628 ps against 471 ps at 943 ps), eight alignment buffers ahead of
four slices, and a tree whose long wires sped up less from SS to FF than the
slices' cells did. Flat timing then read the slices up to 55.3 ps ahead of the
top's link registers at FF. Right after the tree, each trunk buffer outside
the groups therefore moves to the point of least wire to its driver and
sinks, or to the region's side with less wire where that point lies inside a
region, if the move saves more than the cluster diameter of 40 um
(``clock_trunk_detour``). The log lists each move. At 893 ps the stage
moves that buffer and saves 340.6 um; at 943 ps the same buffer stands
10.6 um off its best place and nothing moves (``runs/clock_trunk.rst``).

After the tree the clock stage therefore puts buffers (``BUFx2``, LVT) ahead of
each slice's clock pin, one at a time, until the pin's arrival plus
``min_clock_tree_path`` at the tree's sink slew lies within 25 ps before the
mean arrival at the top's registers at SS. The lead exists because the
slices' AXI inputs come from ports timed at that mean with a minimum delay of
0, and their hold at the slice pin is measured against the slice's longer,
late-derated clock path. The report ``cts.slices`` lists the mean and each
slice pin at SS and FF.

The bridge sits at the west edge, next to the clock's entry, so its registers
at the AHB-Lite ports are clocked up to 87 ps before the mean that the port
delays count from (t23), against the 47.15 ps that sign-off allows. The stage
then puts ``BUFx4`` buffers (LVT) ahead of those registers' clock pins, one leaf
at a time, until the leaf's port registers come within 20 ps of the mean at
SS. The last buffer of such a chain drives up to 32 clock pins, which a
``BUFx2`` left at 81.6 ps of slew at TT (t28), over the 60 ps limit.

The constraints are read again once the tree stands and the wires are
estimated, so that the port delays count from the register nearest the mean
arrival on those wires, as sign-off's do on its own. Read on the database
alone, they picked a bridge register that the wires put about 100 ps ahead of
the mean at SS, and the flow took port data that much early. Every later stage
reads the constraints again once it has its parasitics. Repair then fixes slew and load (ports under case
analysis included, which gives ``scan_en`` and ``test_mode`` their buffer
trees), setup at SS with the 80 ps reserve, and hold at SS and FF with 10 ps
in hand. The stage stops if a net of the ``scan_en`` tree drives more than
100 loads.

Hold repair here and after routing may use the library's hold cells
(``hold_cells``: ``HB1xp67`` to ``HB4xp67``), which the dont-use list bars
with every other fractional drive. ``repair_hold`` (``flow/common/procs.tcl``)
frees them for the hold call alone, and holds every buffer that hold repair
did not add as it is during the call, because the repair also resizes buffers
in place and, left free, turned port buffers into ``HB1xp67`` driving 10 fF.
The output ports' hold is left to sign-off (``routed_hold_outputs`` is empty).
Repaired here, the outputs took 6,606 hold buffers in release 1.1 (t42), and
sign-off still read the closest output 73.5 ps clear.

The scan chains need no stage of their own for hold. In the functional
constraints ``scan_en`` is 0, but the timer still checks hold at every scan
flop's SI pin, so the chains are repaired with the rest once they are in the
order of the tree.

Routing
-------

Signals route on M2 to M7 and reach the cells' M1 pins by vias inside them;
M8 and M9 carry only the grid. Global routing uses an adjustment of 0.25 on
every signal layer. Nets that span more than 100 um are routed on M6 and M7,
whose resistance per um is about a third of that of M2 and M3. Routed low, one
such net behind a ``BUFx12`` slewed 351 ps at sign-off (t24), and repeaters on
every long net at placement sped up the link inputs into 7,441 hold buffers
(t27). The stage repairs slew, load and setup on the global
routes and routes the touched nets again, but not hold: the global routes put
the top's mean clock arrival about 76 ps later at SS than the extraction of
the routed layout does, while the slices' clock pins hardly move, and hold
repair there added 8,600 buffers that the routed layout did not need.
Detailed routing runs up to 64 rounds. ASAP7 has no antenna rules, so the
antenna check finds nothing.

A stage after detailed routing (``repair_routed.tcl``) extracts the wires and
mends what they show. Long nets along the spine come out of detailed routing
with up to 1.6 times the slew that the global routes foretold, so drivers of
pins over 240 ps are sized up a step at a time. The registers at the
AHB-Lite ports are then measured against the mean clock arrival at SS: where
a group behind one of the clock tree stage's port buffers comes more than 5%
of the period less 10 ps after the mean, the nearest of those buffers is taken
out if that brings the group's farthest register nearer to the mean. The
tree's estimate before routing puts the bridge's gated address branch 60 to
70 ps early, and the buffers that it gets there made it 47.6 ps (893 ps) and
51.3 ps (943 ps) late after routing, over sign-off's 5% (runs t38, e45, g9 in
``runs/grade_1g12_close.rst``). The stage then writes its own routing guides
for the urgent-port change. Hold is repaired with
10 ps in hand, except on paths from the ports other than the inputs of
``routed_hold_inputs`` (the scan and AHB-Lite inputs) and on paths to the
output ports, and setup with 25 ps in hand. On the same extraction the flow
and sign-off read an input path within 7 ps of each other (893 ps top,
``p5_s_axi_rready``: -44.6 and -51.6 ps at SS, +56.8 and +60.7 ps at FF).

A slice's AXI inputs count from the mean, and its clock from the alignment of
its earliest registers, so they can still come short at SS (``u_slice2``'s
``s_axi_wvalid`` at -1.5 ps on the 893 ps top). A slice whose AXI inputs read
under 10 ps gets one more alignment buffer beside the last, and another if
needed, as long as every path into it keeps the 10 ps hold margin (against the
buffer's delay at FF) and every path out of it 10 ps of setup (against its
delay at SS). The stage routes the nets whose pins changed or
moved again and stops on any router marker. It then extracts once more: hold
cells that it added on the global routes' estimate can drive their routed
wires past the 240 ps of the first sizing (347 ps at 893 ps), so their drivers
are sized up, a ``BUFx4`` goes beside each hold cell that still is, hold is
repaired once more where those changes took a path under its margin, and the
changed nets are routed again. The final stage places
decaps and fillers, runs the router's checker and the wiring check, and
writes the DEF and the netlist.

GDS
---

The GDS is the routed DEF with the kit's drawn cells and each slice's own GDS.
A slice's vias can share a name with the top's and differ in size, so those
cells of the slice are renamed before it is read, and the kit's cells are read
last so that each stands once. The register files inside the slices have no
drawn view and stay empty cells.

Results after routing
~~~~~~~~~~~~~~~~~~~~~

Whole sign-off run t20 and, for the layout of the present flow, run t21
(``--only slack,electrical,ir``). Slack at the top rests on the slice's
abstract; flat timing covers the slices' own paths.

==================================== ================= =================
figure                               t20               t21
==================================== ================= =================
cells (taps and fill excluded)       42,445            47,456
SLVT share                           18.4 %            14.8 %
router markers, wiring faults        0, 0              0, 0
sign-off setup, func SS              +28.4 ps          +25.8 ps
sign-off hold, worst corner          -4.4 ps (FF)      +1.5 ps
slew misses                          1 (321.6 ps)      0
static IR drop, VDD / VSS            1.94 % / 3.20 %   1.13 % / 1.06 %
DRC, LVS                             0, clean          not run
flat timing, setup / hold            +20.5 / -4.3 ps   not run
allocator endpoints, flat at SS      +113.2 ps         not run
==================================== ================= =================

The hold misses of t20 are scan shifts between neighbouring queue
registers, the slew miss a spine net behind a BUFx12, and the VSS drop came
from stacks into the slices' supply pins with two rows of cuts; the flow was
changed for each before t21. The run records give the detail.

Flat timing
-----------

The slice's abstract leaves the slice's own paths out of the top's timing, so
the top is also timed flat. The top's final netlist is linked with the slice's
final netlist for all eight instances, the extracted parasitics of each level
are read (the slice's under ``u_slice0`` to ``u_slice7``), and the top's
constraints of the mode are read with clocks propagated, so that the port
delays count from the mean clock arrival over the registers of both levels. A
session holds one mode and one corner with that corner's cells and register
file views, which gives four sessions: ``func`` and ``shift`` at SS and FF.

=========== ============ ================================================================
check       sessions     fails when
=========== ============ ================================================================
parasitics  all          a driver with loads has no parasitics or has them in part
setup, hold all          the worst slack over all path groups, recovery and removal
                         included, is below 0
allocator   func, SS     the worst setup slack at the allocator's registers is below 80 ps
link clocks all          the two sides of one slice's links differ in clock arrival by
                         more than the limit
=========== ============ ================================================================

The allocator's registers are the lock, lock source, pointer and last source
of each class arbiter and the credit counts of each output
(``u_request_arbiter``, ``u_response_arbiter`` and ``u_credits`` under
``g_output*``). The check fails if no register matches these names.

The link registers of a slice are found by tracing from its ``lo_*`` and
``li_*`` pins in both directions. The slice side holds the slice's registers on
these paths and the top side the top's registers at the other end. Each
register's clock arrival is taken midway between early and late, and the mean
arrivals of the two sides must lie within the larger of 5% of the ``clk``
period and 30 ps, the limit that sign-off's clocks check sets for port
registers on ASAP7 (47.2 ps in ``func``, 500 ps in ``shift``).

``make flat-timing`` runs the four sessions (about 25 s and 2 GB each) from
the final netlists and SPEF of both levels' sign-off runs. Each session writes
``build/flat/MODE_CORNER.rpt`` and a row of ``build/flat/summary.txt``, and the
target fails if a session fails or cannot run. ``make flat-timing-case`` runs
three bad inputs in ``func`` at SS, each of which must fail with the lines of
its expected file in ``tests/cases/flat_timing``: ``u_slice5`` read with the
parasitics of its clock net alone, ``clk`` at 800 ps, and every cell of
``u_slice2`` at twice its delay.

Each report also names the worst setup path and the worst hold path over all
path groups, one line each, and ``summary.txt`` repeats these lines below its
table. A line gives the slack, the startpoint and endpoint, and the split of
the path: the launch clock arrival (for a port, the clock arrival that its
budget counts from, followed by the input delay), the data delay with its
cell and wire parts and the number of cells, the capture clock arrival after
its edge, and the uncertainty, pessimism removal and library time. A change
of slack between two layouts can then be traced to the clock tree, the logic
or the wires. The target fails if a session's report is missing or has no
such line, and the case with ``clk`` at 800 ps must show the negative worst
setup path.

Targets outside sign-off
------------------------

Some targets of the specification span both levels or rest on the floorplan,
so the sign-off command does not measure them. ``scripts/check_targets``
(``make check-targets``) reads each level's whole sign-off run (its report,
final DEF and the node voltages of the static IR analysis) and the
partition's floorplan log. It prints a ``pass:`` or ``FAIL:`` line for each
figure and exits with 1 when a target is missed, or with 2 when an input is
missing or cannot be read.

===================== ================================================= ==================
target                figure                                            limit
===================== ================================================= ==================
partition outline     die height over width                             2 within 1%
starting utilization  synthesized cell and macro area over core         55.5% to 58%
SLVT share            SLVT cells over standard cells, without fill,     at most 32%
                      decap and taps, per level and for the design
placed cells          top plus eight partitions                         193,000 within 15%
register files        eight partitions plus the top                     exactly 32
revision cells        top cells that the urgent-port change adds plus   at most 300
                      those it moves, from the revision's sign-off run
static IR drop        partition's worst drop plus the top's, per rail   at most 3% of the
                                                                        supply
===================== ================================================= ==================

Each level's drop is also held to its own share in its limits file. The
utilization is taken only from a floorplan log whose core area equals the
run's. The revision's cells are judged when its run is named
(``TARGETS_REVISION_RUN``), as ``make signoff`` does for the revision.
``make check-targets-case`` runs the script on the hand-made runs in
``tests/cases/check_targets``, which miss every target, and passes only when
each expected failure is printed.
