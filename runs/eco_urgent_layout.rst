Urgent-port revision on the routed top
======================================

The revision is a scripted change of the routed base top
(``flow/artery_xbar/eco.tcl``, ``make eco-layout``). It starts from
``10_repair_routed.odb`` of the base and writes ``11_eco.odb``, on which the
base's final stage and GDS merge run (``make eco-gds``). The patched RTL
(``eco/rtl.patch``) defines the function, and the script builds the same
function from the base's registers, since the base netlist keeps register names
but no name for the round robin's internal nets:

* the ``URGENT`` register, five scan flops on the clock leaf of the
  configuration register beside each, with write, read-back and reset logic;
* the refusal of a write of a port above 8, by which the APB decoder sees
  address bit 1 set and refuses the access as an unlisted one;
* for each of outputs 0 to 7, whether the urgent port requests the output and
  whether it won the latest grant (read from ``last_source``), the turn, the
  pointer as the round robin sees it (every position below the urgent port
  cleared during a turn, so the round robin picks the urgent port), and a hold
  of the pointer through an override grant, after its synchronous reset.

The hold needs the complement of each pointer register's data net. Where that
net has one load and its driver has an inverted twin no wider than itself, the
driver is swapped for the twin in place; otherwise an inverter is added.

Runs
----

Figures are the script's own report on its extracted wires at SS (no allocator
reserve in the session), the equivalence of the routed netlist with the patched
RTL's synthesis (sign-off's ``equiv``, ``--only equiv``), and the cell counts
against the routed base t22. The base's allocator endpoints have +123.0 ps at
SS in the same kind of session.

===== ======================================= ======= ===== ============= ========== ===================================
run   change                                  added   moved route         WNS (ps)   equivalence
===== ======================================= ======= ===== ============= ========== ===================================
e1    first script                            281     21    clean         -2,222.6   three URGENT flops on gated leaves
e2    drivers for the new long nets           346     21    clean         -871.1     not run
e3    setup repair of the new logic           1,600   21    clean         -258.5     not run
e4    URGENT flops on ungated leaves          346     21    clean         -769.1     netlist unreadable (name clash)
e5    instance and net names apart,           346     0     clean         -768.4     72 pointer registers differ
      twins keep their place
e6    hold after the pointer's reset          413     0     700 left      n/a        not run
e7    the route repeated up to 3 times        413     0     914 left      n/a        not run
e8    reset in the turn                       413     0     1,828 left    n/a        not run
e9    no drivers for the new nets             281     0     1,398 left    n/a        not run
e10   two sites of room around new cells      281     0     clean         -1,832.0   1,159 registers differ
e11   reset on the hold alone                 297     0     2,576 left    n/a        not run
e12   three sites of room, up to 8 routes     297     0     378 left,     n/a        not run
                                                                  stopped
===== ======================================= ======= ===== ============= ========== ===================================

The "moved" cells of e1 to e4 were twins whose origin shifted with their width;
from e5 the twins keep their origin. e3's setup repair, with every base cell
held, inserted 1,319 buffers on base nets and was dropped. e5 is the first
netlist whose outputs and all registers but the pointers equal the RTL's; its
pointers ignored the synchronous reset during a turn (the RTL resets them
first). Folding the reset into the turn (e8, e10) is not equivalent, because
the input queues pop during reset by the turn's choice and keep their data
registers without reset.

Diagnosis
---------

Every failed route left its violations in one 20 um window of the spine's
centre region (180 to 200 um by 160 to 180 um), where the allocator's pointer
and grant logic is packed and the new cells land beside the pins they take.
Room around the new cells (e10, e12) moves them and their wires apart: e10
routed clean in one pass, while e12, with 16 more cells, still had 693
violations after its third route and 378 in the fourth when it was stopped.

Timing does not close by a wide margin. The worst path of e5 runs from an
``URGENT`` flop through its decode, the select buffer, the wanted-output and
history terms, the turn, its complement and the pointer multiplexer into the
round robin:

::

  u_config.urgent[3]/QN      SDFHx1     161.6 ps   10 loads
  eco_urgent_3/Y             INVx1      103.4
  eco_select_8/Y             NAND5xp2    83.5
  load_slew30866/Y           BUFx4f      91.2       9 loads along the spine
  eco_urgent_valid_8/Y       OR2x2       60.5
  eco_wants_4_6/Y            OAI222xp33  54.1
  eco_turn_4/Y               OA31x2      91.8      18 loads
  eco_turn_n_4/Y             INVx2       71.2      18 loads
  eco_pointer_4_7/Y          AO22x1      86.6
  ... round robin of output 4 (base cells) ...
  slack (VIOLATED)                     -768.4

The override is decided in front of the round robin, so its gates add to the
allocator loop instead of running beside it, and a cell-level change cannot
restructure the base's round robin as synthesis of the patched RTL does (that
synthesis estimates the loop 4 ps worse than the base's). The urgent port's
select is a static value broadcast to all eight outputs, and it sits on the
critical path only because nothing tells the timer so.

What the next attempt changes: the decoded select held in registers, with the
override off in the cycle after an ``URGENT`` write, so that the paths from
``URGENT`` can be given two cycles with a testbench assertion behind them; each
output's turn built from complex gates beside its arbiter; the turn and its
complement from one level each. The dynamic part (head valid, destination and
last source to the pointer multiplexer) still takes three to four levels, which
the base's +123 ps at the allocator endpoints leaves little room for.

Choice after the round robin
----------------------------

Runs e13 to e33 take the override out of the round robin's path. The RTL puts
it after the winner (``choice = urgent_turn ? urgent_port : rr_winner``), and
the routed netlist has a net for every bit of every winner: the script finds
them by their function, with a random simulation of the arbiter's fan-in
against the round robin's definition, and stops with an error if a path from
the pointer reaches anything but the pointer's data or a scan input without
passing one of them. Each winner net's loads move behind an ``AO32`` that takes
the decoded urgent port during a turn. Loads that reach only the pointer stay
on the round robin's net, and the pointer's data input holds through an
override grant. The turn is built beside each arbiter from the request
complements that the round robin already forms (the valid and destination flops
take no new loads), the decoded port and ``last_source``. The eight arbiters
lie within about 20 um of one another at the spine's centre, while the
configuration bus sits 130 um to the west, so from e15 the new flops, and from
e20 the decoders, are placed among the arbiters, the flops on the earliest clock
leaf nearby. From
e18 each new flop joins its chain ahead of the register whose leaf it takes,
which removed the shift hold violations of e17 (-21.7 ps at FF).

Figures are from the script's report at SS, in ps, for the allocator's
endpoints and for all endpoints of the top. The routed base has +123.6 ps at
the allocator's endpoints and +29.7 ps on the top in the same session, and
-10.1 ps of hold at FF on ``g_input[2]...word1[46]/SI``, which every run below
keeps.

===== ========================================== ======= ===== ========= ======== ==========================
run   change                                     added   route allocator all      equivalence
===== ========================================== ======= ===== ========= ======== ==========================
e13   choice after the winner, one-hot select    278     clean -503.3    -520.7   not run
      flops beside the configuration bus
e14   request terms from the round robin's nets  294     clean -378.0    -474.1   not run
e15   select flops among the arbiters            294     clean -189.1    -189.1   two-bit selects differ
e16   cells placed between driver and loads      294     clean +5.6      -43.3    not run
e17   select flops on the earliest leaf          294     clean +38.5     -1.9     not run
e18   new flops ahead of their leaf mate         294     clean +28.7     -25.6    not run
e19   turn taken apart in the multiplexer        294     clean +25.7     -0.2     two-bit selects differ
e20   ``URGENT`` itself among the arbiters,      290     clean -51.2     -283.0   not run
      decoded beside them
e21   write and data driven across the spine     290     clean -42.1     -89.3    equivalent
e22   e19 with a check for one select bit        300     clean -337.8    -388.1   not run
e23   the check among the arbiters               300     clean -33.3     -84.9    not run
e24   the check by full adders                   299     clean -340.7    -412.5   not run
e25   the adders among the arbiters              299     clean -135.1    -180.5   not run
e26   the check in the turn's complement         299     clean -119.9    -158.8   not run
e27   e21, a decoder each for requests and       299     clean -64.4     -84.3    not run
      history
e28   request terms nearer the arbiter           299     clean -51.4     -80.4    not run
e29   decoders as ``NAND4``                      299     clean not kept  -116.9   not run
e30   e28, leaves within 30 um                   299     clean -51.0     -80.3    not run
e31   hold from the turn's complement            299     clean -35.2     -96.0    not run
e32   e30, refusal in five cells                 297     clean -58.5     -83.3    equivalent
e33   a decoder for each half of the arbiters    297     clean -42.5     -72.3    equivalent
===== ========================================== ======= ===== ========= ======== ==========================

No run moved a base cell; each swapped 52 drivers of pointer data for their
inverted twins in place. e33 is the revision now in the flow. Its final stage
reports -72.5 ps and -7,330.5 ps TNS at SS and -10.6 ps of hold at FF.
``make eco-equiv-layout`` proves its routed netlist equivalent to the patched
RTL, as it did for e32, and sign-off's equivalence check (``--only equiv``)
passes with 6 of 6 items. e21 was proved the same way from its stage database.
The rule of ``make eco-equiv-layout`` now also takes the final database, because
a call that rebuilt the revision left the proof of the one before in place.
The five ``URGENT`` flops went ahead of their leaf mates on chain 35, so the
chains hold 1,771, 1,771, 1,771 and 1,776 flops.

e13 to e19 held the urgent port decoded in registers, as the plan above has
it: a one-hot copy in nine flops, loaded at the same edge as ``URGENT``. It
reached -0.2 ps, and it is not exact. An
equivalence check takes registers as they come, and a select with two bits set
then reaches the multiplexers, while the routed logic after the winner was
made for a winner of one input that also requests. A random simulation of e15
and e19 against the synthesis of the matching RTL showed ``last_source``,
``lock_source``, ``head_control_q`` and the input queues' state apart for such
selects and nothing apart for one-hot ones. These are the next states that a
register-by-register check compares; no such check was run on e13 to e19.
Turning the override off for a select of more than one bit (e22 to e26) puts a
check of five to eight cells at the end of the turn, and cost 85 ps or more at
the limit of 300 cells. From e20 ``URGENT`` keeps its five flops, now among the
arbiters, and the port is decoded there, as the RTL patch has it. The same
random simulation of e21, e32 and e33 shows no allocator or queue register
apart for any register values.

The worst path of e33 starts at an ``URGENT`` flop, and the decoded port
arrives at the turn about 20 ps after the requests:

::

  u_config.urgent[0]/QN      SDFHx4     73.2 ps   11 loads, launched at 470.6 ps
  eco_urgent_0/Y             INVx3      39.5
  eco_port_high_n_8/Y        OR4x2      90.7       9 loads
  eco_wants_5_0/Y            OA332x2    76.1      the bridge's request, no complement in the round robin
  eco_wanted_5/Y             NAND3x2    47.6
  eco_turn_n_5/Y             NAND2x2    23.2
  eco_choice_5_1/Y           AO32x2     52.4
  ... input 1's queue control (base cells) ...
  slack (VIOLATED)                     -72.3

The decode sits behind a flop, an inverter and an ``OR4``, and 19 of the 72
request terms have no complement in the round robin and take three-literal
cells. The change has 3 cells to spare. Beyond its equivalence check, the
revision's sign-off was not run, its scan shift and its timing in every mode
among them. The plan still reckons two gate levels for the override against
the 80 ps reserve, and the review's chain lengths (row E7) are those of e5.

Two cycles from ``URGENT``
--------------------------

``URGENT`` changes only by an APB write, yet in e33 it timed as a one-cycle
launch into every arbiter's turn. Runs e34 to e38 make its paths two cycles
long by design. A write now also sets ``urgent_settle`` in the configuration
bus for one cycle, and the class arbiter takes no override while it is set, so
no register loads a value that depends on a new ``URGENT`` before the second
edge after the write. The revision's constraints are the base's with a
multicycle path of 2 for setup and 1 for hold from the five ``URGENT`` flops,
and their own hold loop kept at one cycle (``eco/constraints.patch`` on the
patched copy, read by the layout script once the flops exist, by the final
stage and by the revision's sign-off configuration). The interface document
gives the cycle of the write, in which grants are round-robin grants, and the
reference model in ``eco/bench.patch`` holds the override off in that cycle.

The property behind the exception is the assertion ``urgent_settled`` in the
class arbiter, which fails on an override in a cycle in which the arbiter's
``URGENT`` inputs have just changed. It sits in the RTL patch and not in the
testbench, because sign-off's bench rules keep the testbench outside the
design. All 28 runs of ``make eco-bench`` pass. On a copy of the patched tree
with ``urgent_settle`` never set, two runs stop on it:

::

  test=urgent_write_under_traffic
  [2187000] %Error: class_arbiter.v:80: Assertion failed in
    artery_xbar_tb.dut.g_output[6].u_output.g_request.u_request_arbiter.urgent_settled
  test=urgent_resets
  [5808000] %Error: class_arbiter.v:80: Assertion failed in
    artery_xbar_tb.dut.g_output[3].u_output.g_request.u_request_arbiter.urgent_settled

while ``test=urgent_register`` and ``test=urgent_credit_stall`` still pass
there. Without the assertion as well, that copy passes
``test=urgent_write_under_traffic``, ``test=urgent_resets``,
``test=urgent_credit_stall`` and ``test=urgent_random``. The bench takes the
cycle of a write as the first one within the APB access that explains the
grants, and for a design without the settle cycle the cycle before the write
does. A mutant of ``urgent_settle`` in sign-off's mutant check, which leaves
assertions out, would therefore survive these runs.

The base was rebuilt before these runs (long nets on M6 and M7). In the same
kind of session the rebuilt base has +122.7 ps at the allocator's endpoints,
+63.4 ps at the queues' ``head_control_q``, +32.2 ps on the top and -16.5 ps of
hold at FF, on the same scan input path as before. e34 is e33's script on it.
Its worst path is e33's, from ``u_config.urgent[0]`` through its inverter, the
``OR4`` decoder, ``OA222``, ``NAND3``, ``NAND2`` and the ``AO32`` choice, at
-62.4 ps.

e35 adds the settle flop, fed from the write term beside the arbiters, and
widens each output's ``fresh`` gate to an ``AND5`` that takes its complement.
With the exception in place, the allocator's endpoints rise to +36.0 ps and the
worst path runs from a request register through base logic of the round robin,
then through the choice multiplexer into a queue's control:

::

                                          arrival
  g_input[1]...head_control_q[13]/QN      633.7 ps   clock at 485.3 ps
  _29020_/Y, last of the round robin      849.1
  eco_choice_6_8/Y           AO32x2       912.7      10 loads
  g_input[5]...head_control_q[0]/D       1352.2      required 1331.7
  slack (VIOLATED)                         -20.5

The same endpoint has +64.2 ps in the base, so the multiplexer and its wires
take about 85 ps there, and 28 endpoints of the queues miss. From e36 the
script ends its timing with a setup repair that may only change a cell's
threshold voltage (``repair_timing -sequence vt_swap``, without the last-gasp
step). The twins have the same pins, so no cell moves, no wire changes and no
cell is added, and the script stops with an error if the repair adds, moves or
resizes a cell or touches the clock tree. It also stops when the revision's SDC
is not the base's with lines added, or when its exception names other than the
five flops. The resize check stopped the first try of e36, because it counted
a swap to LVT as a resize (it now accepts any of the three thresholds), and the two
constraint checks stopped stage runs of e38's script with constraints made
wrong on purpose (``set_load`` changed, and a pattern that also takes
``urgent_settle``). The checks for an added or moved cell and for the clock
tree were not seen to fail.

::

  Error: eco.tcl, 929 eco: .../func.sdc is not the base constraints with lines added
  Error: eco.tcl, 937 eco: the revision's constraints name 6 URGENT flops

e36 aims at 0 ps and changed 14 cells, e37 at the base's 25 ps after routing
and changed 46.

e37's stage report still had 8 max-slew violations on the configuration bus's
data nets (``u_config.cfg_wdata[1]/QN`` at 386 ps against 320 ps), which e33's
final stage shows too (11 pins, down to ``eco_urgent_mux_1/A2`` at 445 ps):
the weak ``cfg_wdata`` flops drove the 130 um to the ``URGENT`` flops among the
arbiters. With two cycles from ``URGENT`` the flops need not sit there, so e38
puts each one beside the ``cfg_wdata`` flop that feeds it. Only the ``URGENT``
outputs (``SDFHx4``) and the write term then cross the spine. The settle flop
stays among the arbiters, and the second decoder of each port, kept for the
one-cycle paths, is dropped.

===== =================================== ======= ======= ===== ========= ====== ====== =======
run   change                              added   swapped route allocator all    hold   slew
===== =================================== ======= ======= ===== ========= ====== ====== =======
e34   e33 on the rebuilt base             297     0       clean -38.2     -62.4  -19.6  9 pins
e35   settle flop and two cycles          299     0       clean +36.0     -21.3  -20.9  8 pins
e36   threshold repair to 0 ps            299     14      clean +36.0     +0.6   -20.9  8 pins
e37   threshold repair to 25 ps           299     46      clean +43.1     +24.9  -20.9  8 pins
e38   ``URGENT`` beside the bus,          290     41      clean +26.9     +26.0  -19.1  none
      one decoder
===== =================================== ======= ======= ===== ========= ====== ====== =======

Setup figures are at SS and hold at FF, in ps, from the script's report on its
extracted wires. TNS is -6,882.3 ps in e34, -227.0 ps in e35 and 0 from e36.
No run moved a base cell, and every run twinned the same 52 pointer-data
drivers. e38's final stage reports +25.5 ps, 0 TNS and -18.9 ps of hold, no
slew, capacitance or fanout violation, and 8.9% SLVT cells. The new flops join
chain 32 (the five ``URGENT`` flops, ahead of configuration registers) and
chain 35 (``urgent_settle``), which then hold 1,776, 1,771, 1,771 and 1,772
flops.

e38 was the revision in the flow until e39. ``make eco-equiv-layout`` proves its
routed netlist equivalent to the synthesis of the patched RTL, and sign-off's
equivalence check (``--only equiv``) passes with 6 of 6 items. In a session on
its stage database with the revision's constraints, the exception covers the
five ``URGENT`` flops and not ``urgent_settle``. Their hold loops are timed over
one cycle (+755.2 ps), and their worst path into a queue is timed against the
edge at 1,886 ps, with +822.0 ps:

::

  u_config.urgent[0]/QN      SDFHx4     557.2 ps   beside the configuration bus
  eco_port_n_7/Y             OR4x2      760.9      after the wire across the spine
  eco_choice_1_5/Y           AO32x2    1003.2
  g_input[6]...head_control_q[2]/D     1464.7      required 2286.7

With the flops beside the bus this path would miss a single cycle by about
120 ps, so e38 rests on the exception and on ``urgent_settle``.

Hold at FF stays 2.6 ps worse than the base's on its worst path (scan input 33
into ``g_input[2]...word1[46]``), which no new cell is on. In e37 the capture
clock of that flop arrived 4.7 ps later than in the base: the gated clock net
``_07779_`` read 26.2 fF against 25.5 fF with the same pins, so its wires or
their neighbours changed in the route, which was not traced further. The
base's own -16.5 ps is its own item. Not run on the revision: sign-off beyond
``equiv`` (timing in every mode, electrical, scan shift, and the frozen check,
whose base final stage was not rebuilt after the base change), and the
hand-off. ``make handoff-urgent`` now takes the revision's functional SDC,
with the exception, from the patched copy of the tree.

e39 and e40
-----------

e39 is e38's script on the base t29 (commit f86942a): 290 cells added, none
moved, 30 threshold swaps, routed clean and proved equivalent, +25.2 ps on the
top and +30.3 ps at the allocator in the script's report. Its sign-off run
(whole, stopped before drc and the timing audit ended) passed frozen (6 of 6),
slack (39 of 39), equiv, bench (16 of 16), rtl, coverage, routing, lvs,
gatesim and power, and failed the slew of the new flops' scan enables:

::

  FAIL  electrical   ... 13 pins over at SS
        u_config.urgent_settle$_SDFF_PP0_/SE: 547 ps (at most 320)
        u_config.urgent[1]$_SDFFE_PP0P_/SE: 455 ps

The script had hung all six scan enables on the net of one configuration
register's enable, whose driver sits beside the configuration bus, so that the
net reached ``urgent_settle`` among the arbiters across the spine. The script's
timing missed it because the functional SDC holds ``scan_en`` at 0, and a net
under case analysis gets no slew. From e40 each new flop takes its scan enable
from the net of the register whose clock leaf it joins, a branch of the
``scan_en`` tree that already reaches that place, and the script reads the
six pins' slew with the scan ports free and stops above 320 ps
(``eco.scan_enable``). The threshold repair may now also offer a cell of
another size; such a change is taken back, since it would move pins, and
counted.

e40 is the revision that the clean ``make signoff`` at commit ad5979c built on
the base t30 (the same layout as t29):

::

  added 290
  moved 0
  twinned 52
  threshold_swapped 29
  chains 1776 1771 1771 1772
  rerouted 730
  violations 0

  u_config.urgent_settle$_SDFF_PP0_/SE      170.3
  u_config.urgent[3]$_SDFFE_PP0P_/SE        144.9

  eco: setup repair's change of load_slew19213 from BUFx5_ASAP7_75t_R to BUFx4f_ASAP7_75t_L taken back

Its final stage reports +25.4 ps at SS and -23.2 ps of hold at FF (the base's
scan input path, which the flow reads 65 ps short, as for the base), and
``make eco-equiv-layout`` proves it equivalent to the patched RTL. The script
now also writes the revision's chain report, which the scan shift of the
revision reads. Sign-off of e40 is in :doc:`make_signoff_clean`: SIGNOFF
PASS with 30 checks, and flat timing failed on the base's scan input hold.

e41 is the same script on the base t31, whose routed repair now also mends
hold from the scan inputs (26 more hold buffers): 290 cells added, none moved,
41 threshold swaps, chains of 1,776, 1,771, 1,771 and 1,772 flops, routed clean,
+25.5 ps at SS in its final stage and equivalent to the patched RTL. Its
sign-off run passes all 30 checks with setup +21.2 ps and hold +6.0 ps, the
frozen check against t31 and the goals of 290 cells added and 0 moved, and
flat timing of the revision passes in both modes at SS and FF (setup +18.7 ps,
hold +6.0 ps, allocator +53.4 ps). The allocator's figures from the trial
netlist on are in :doc:`allocator_loop`.

.. image:: img/artery_xbar_eco.png
   :width: 400
   :alt: e41 around the arbiters, x 199 to 233 um and y 157 to 193 um: base cells grey, the change's logic red, urgent_settle blue

``make eco-picture`` draws e41 around the arbiters (x 199 to 233 um, y 157 to
193 um): 260 of the 290 new cells lie there, among the base's cells (grey),
with ``urgent_settle`` (blue) among them. The other 30, the five ``URGENT``
flops with their write, read-back and refusal logic, sit beside the
configuration bus, outside the picture.

The revision's sign-off bench
-----------------------------

Sign-off takes at most twelve bench runs. The revision's list had given three
of the base's twelve places to urgent runs, leaving out ``test=turns`` and
random seeds 2 and 3, and e40's mutant check caught 28 of 30 and 19 of 20 of
the control draw, where the base's catches all. Three survivors are caught in
the base by the runs left out:

::

  10  survived  slice_inbound_buffer.v:40: u_slice5.u_inbound.write_prefer_response stuck at 1
  17  survived  output_credits.v:55: 'winner[k] & head_write[k]' stuck at 0 (output 1)
  97  survived  slice_response_packer.v:113: u_slice7...write_candidate stuck at 1

Run one at a time against e40's mutant build, ``test=random +seed=3`` catches
17, while ``test=urgent_random`` with seeds 1 to 3 and
``test=urgent_credit_stall`` miss all three. The list now takes random seed 3,
and one run, ``test=urgent_mix``, holds the credit stall, the random urgent run
and the three turn runs (commit b5be6de).

The first two orders of that run failed, and both failures lie in the bench.
With the turn runs first, the random urgent run's contest 3 at output 1 expected
port 2 second and saw port 5 (``MISMATCH cycle 14722: contest 3 at output 1``):
the contest check replays an arbiter model that follows only the urgent runs'
own grants, and the turn runs had granted output 1 before it. With the turn
runs last, the response-turn run saw the packer at port 7 send the read
response first (``meeting 0 at port 7 did not send the write response
first``), since it expects the alternation as reset leaves it. A fabric reset
between the parts cures both; all 29 runs of ``make eco-bench`` then pass. Both
checks assume a start from reset, which a run that combines tests must give
them.
