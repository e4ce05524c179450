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
``equiv``               the placed netlist against the RTL
``check-floorplan``       ``scripts/check_floorplan`` on the placed DEF
``check-floorplan-case``  the same check on ``tests/cases/check_floorplan``,
                          which it must reject
``picture``               PNG of the placed partition
``flow-ci``               ``place``, ``shift-timing``, ``equiv`` and both
                          floorplan checks
========================= ====================================================

The flow stops on a Tcl error, on a constraint or query that matches nothing,
on a gap that ``check_setup`` reports (an unconstrained endpoint, a missing
port delay, an unclocked register), on an illegal standard cell or macro, and
on a supply pin that is not connected or a grid that is not connected to its
pins.


Outline
-------

The outline was sized once, from the first synthesis of the full RTL:

=================================== ===============
item                                value
=================================== ===============
cells                               37,326
standard-cell area                  5,584.2 um2
macro area (LEF outlines)           766.1 um2
core area at 56 % utilization       11,340 um2
core (2:1, long axis north-south)   74.736 x 151.740 um
margin, core to die                 1.08 um
die                                 76.896 x 153.900 um
=================================== ===============

The die width is a multiple of 0.432 um, which is eight placement sites and
nine M5 tracks. The height is 570 rows of 0.27 um, so the ratio is 2.001. The
floorplan stage reports the utilization of the present netlist at this
outline, and the die that 56 % would need for it. The outline stays as it is
until the architects change the region count.

Macros
~~~~~~

The register files are found by their master names. Their pins are on the
left edge of the LEF outline, on M4.

======================= ======= ======= ================ =========================
instance                macro   orient  lower left (um)  place
======================= ======= ======= ================ =========================
``u_inbound``           128x64  MY      1.080, 64.530    west edge, middle band
``u_outbound``          128x64  R0      67.446, 55.890   east edge, middle band
``u_manager_ott``       32x46   MY      1.080, 123.120   west edge, outer band
``u_subordinate_ott``   32x46   R0      69.714, 123.120  east edge, outer band
======================= ======= ======= ================ =========================

Each burst buffer stands upright against a side of the core with its pins
toward the logic in the middle. The two are offset by 8.64 um north and south
of the middle line, so that the 64-bit read and write buses of the two do not
meet the logic at the same height. The transaction tables sit in the outer
band, 12.96 um below the top of the core, which leaves room for the input and
output registers of the AXI ports. The manager-side table serves ``s_axi`` and
stands on the west side, the subordinate-side table serves ``m_axi`` on the
east side, under their own pins.

Every macro is flush with the core edge, because rows narrower than a tap
interval beside a macro get no tap. Rows are cut 2.16 um (eight rows) around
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

After the first placement the flops are sorted by x into four columns of equal
count. Chain k runs from ``scan_in[k]`` north through the west half of its
column and back south through the east half to ``scan_out[k]``, so both ends
lie near the south edge. The RTL ties ``scan_out`` to 0: the tie cell is
removed and the port buffer is kept. ``scan_en`` gets its buffer tree in the
placement stage.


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
synthesized cells                  36,327
cells at placement (taps excluded) 39,816
utilization at the floorplan       54.8 %
utilization after placement        63.8 %
SLVT share of cells                8.1 %
WNS / TNS                          +60.0 ps / 0 ps
worst hold                         +28.0 ps
global placement overflow          0.0994
static drop estimate, VDD / VSS    0.70 % / 0.70 %
scan chains                        2,409 to 2,410 flops
================================== =================

The worst path is ``li_data[63]`` to ``li_ready``, bounded by the 165 ps that
the link budget leaves. The worst paths between registers run from the link
receiver's response queue to the read-head registers of the manager-side
transaction table, 72 ps clear, and through the subordinate-side table's match
of a returning ID against its stored entries. Utilization grows by about nine
points from the floorplan to placement, mostly from the scan flops (a fifth
larger than plain flops), the port buffers and setup repair.

A trial global route of an earlier placement (setup repair without margin)
ended without overflow, using 26 % of M2, 44 % of M3, 46 % of M4 and 36 % of
M5. It is not part of the flow yet.
