Allocator loop: from the trial netlist to sign-off and through the ECO
=======================================================================

The allocator loop runs from the input queues' head state, the output queues'
room and the credit counts through each output's round robin back into its
pointer, lock and last-source registers and the queues' controls. The plan
keeps 80 ps of setup slack at SS on its 665 register endpoints (the request and
response arbiters and the credit counters of the nine outputs,
``allocator_patterns`` in ``flow/artery_xbar/settings.tcl``) for the
urgent-port change, which sits inside the loop. The top's flow aims at the
reserve by a setup uncertainty of 108 ps on those registers' clock pins during
placement and global-route repair (28 ps of the clock plus 80 ps), and flat
timing checks it on the base. Every figure below is the worst setup slack at SS
over the 665 endpoints, against the plain 28 ps of uncertainty.

``make allocator-loop`` makes the table from the build that ``make signoff``
leaves, and ``make signoff`` runs it (step ``allocator_loop``): three timing
sessions of the router's timer (``scripts/allocator_loop.tcl``: the
synthesized top with ideal clocks and no wires, and each routed top after the
kit's extraction with propagated clocks), the placement stage's
``reports/place.endpoints``, the ECO script's ``reports/eco.allocator`` and
the allocator lines of flat timing. It writes ``build/allocator_loop/table.txt``
and fails on a missing input or a line it cannot read (seen: run before the
revision's flat timing existed, it stopped with ``cannot read
.../eco_flat/logs/func_SS.log``). The figures below are from the run that
recorded release 1.0.1 (t33, e43 and s18, :doc:`make_signoff_clean`):

::

  stage                                                     slack_ps endpoints under_80
  trial netlist: synthesis, ideal clocks, no wires             +78.4       665        1
  base, placement: estimated wires, ideal clocks              +126.3       665        0
  base, routed: the flow's extraction, propagated clocks      +119.1       665        0
  base, flat sign-off timing                                  +128.9       665        0
  revision, the ECO script's report                            +32.2         -        -
  revision, routed: the flow's extraction                      +31.9       665       18
  revision, flat sign-off timing                               +50.1       665        -
  the change used 87.2 ps in the flow's extraction and 78.8 ps in flat sign-off timing, against the 80 ps reserve

At the tip after the 1.12 GHz grade's RTL changes (recording run t39, e46 and
s21, ``runs/grade_1g12_close.rst``), the same table at 943 ps:

::

  stage                                                     slack_ps endpoints under_80
  trial netlist: synthesis, ideal clocks, no wires            +144.0       665        0
  base, placement: estimated wires, ideal clocks              +154.8       665        0
  base, routed: the flow's extraction, propagated clocks      +152.6       665        0
  base, flat sign-off timing                                  +159.8       665        0
  revision, the ECO script's report                            +80.9         -        -
  revision, routed: the flow's extraction                      +80.4       665        0
  revision, flat sign-off timing                               +98.4       665        -
  the change used 72.2 ps in the flow's extraction and 61.4 ps in flat sign-off timing, against the 80 ps reserve

The trial netlist gains 65.6 ps. The only RTL change on the loop is the round
robin's winner kept as nets of its own (``(* keep *)`` on ``rr_winner``), so
synthesis maps the loop differently; its new worst path was not traced. The
change uses 17.4 ps less of the reserve than on the 1.0.1 base.

At the 1.12 GHz grade (893 ps, run g10, ``make signoff-1g12``), with the same
80 ps reserve:

::

  stage                                                     slack_ps endpoints under_80
  trial netlist: synthesis, ideal clocks, no wires            +132.7       665        0
  base, placement: estimated wires, ideal clocks              +145.0       665        0
  base, routed: the flow's extraction, propagated clocks      +187.4       665        0
  base, flat sign-off timing                                  +196.3       665        0
  revision, the ECO script's report                           +103.8         -        -
  revision, routed: the flow's extraction                     +103.6       665        0
  revision, flat sign-off timing                              +117.9       665        -
  the change used 83.8 ps in the flow's extraction and 78.4 ps in flat sign-off timing, against the 80 ps reserve

The grade's base keeps the reserve with room: the repair's higher price of
speed at the grade (``doc/flow_top.rst``) lifted the allocator from +145.0 ps
at placement to +187.4 ps after routing. At 893 ps the change uses 78.4 ps of
the reserve in flat timing, 17.0 ps more than at 943 ps on this tip, and
leaves the revision +117.9 ps on the allocator, so the grade's revision is
limited by other paths (+5.2 ps flat, not traced here).

The ECO script's report lists the worst paths only, so it gives no count, and
flat timing of the revision asks no reserve (``FLAT_ALLOCATOR_RESERVE=0``), so
its count is of endpoints under 0 ps. Release 1.0 (runs t31, e41 and s16) had
the same base figures, and +35.7, +35.4 and +53.4 ps for the revision, which
used 75.5 ps in flat timing; release 1.0.1's base differs from 1.0's only in
the hold buffers of the AHB-Lite inputs (:doc:`top_ahb_hold`), and the
revision built on it by the same script used 3.3 ps more. The release 1.0
figures of the trial netlist and the routed stages came from timing sessions
outside the make targets, which ``make allocator-loop`` now scripts; on the
1.0.1 base it gives the same +78.4 and +119.1 ps as those sessions gave on
1.0's, which the AHB-Lite hold buffers do not reach.

The earlier ECO trials on bases t22 and its rebuild, which led to the script,
are in :doc:`eco_urgent_layout`: e5 (-768.4 ps, the first netlist with every
register but the pointers equal to the RTL's), e33 (-42.5 ps, override after
the round robin's winner) and e38 (+26.9 ps, two cycles from ``URGENT``). They
are history of the design of the change and are not rebuilt.

The trial netlist's worst path runs from output 5's ``pending_write`` credit
flag through the credit sum and the round robin into its ``pointer_mask[2]``:

::

  g_output[5]...u_credits.pending_write/QN      DFFHQNx1    70.9 ps
  _29626_/SN                                    FAx1       247.1
  _29752_/Y                                     AO332x1    435.2
  _41239_/Y                                     AO33x2     793.0
  g_output[5]...u_request_arbiter.pointer_mask[2]/D        807.9   required 886.3
  slack (MET)                                               78.4

Placement repair, which aims at the reserve, lifts every endpoint above 80 ps,
and routing and the clock tree's real arrivals cost about 7 ps of it in the
flow's extraction. Sign-off's parasitics read the routed base 9.8 ps better
than the flow's (+128.9 ps flat).

The change puts the urgent port's request terms, the turn, the choice
multiplexer and the pointer hold on that same path. e41's worst path starts at
an input queue's ``valid`` and passes the new ``eco_wants``, ``eco_wanted``,
``eco_turn_n`` and ``eco_choice`` cells, then the base's round robin, into
output 5's ``pointer_mask[2]``:

::

  g_input[3]...u_request_queue.valid/QN         SDFHx1     527.6 ps   clock at 474.5 ps
  eco_wants_5_6/Y                               OA222x2    697.0
  eco_wanted_5/Y                                NAND3x2    748.0      11 loads
  eco_choice_5_3/Y                              AO32x2     845.4      11 loads
  _41239_/Y                                     AO33x2    1249.5
  eco_hold_5_2/Y                                AOI32xp33 1283.1
  g_output[5]...u_request_arbiter.pointer_mask[2]/D       1283.3   required 1319.0
  slack (MET)                                               35.7

At release 1.0 (e41) the change took 83.7 ps in the flow's extraction (+119.1
to +35.4 ps) and 75.5 ps in flat sign-off timing (+128.9 to +53.4 ps). At
release 1.0.1 (e43) it takes 87.2 ps in the flow's extraction and 78.8 ps in
flat sign-off timing: within the 80 ps reserve as sign-off reads it, 1.2 ps
short of using it all, and 7.2 ps beyond it as the flow does. The paths
from the five ``URGENT`` flops are two-cycle paths in the revision's SDC
(``eco/constraints.patch``), so the figure counts the request, turn and
choice logic and not the decoding of the register.

How the trial figure is taken: ``scripts/allocator_loop.tcl`` reads the
synthesized top (``build/flow/artery_xbar/synth/artery_xbar.v``) with the
partition's SS view and the functional SDC, no parasitics and ideal clocks,
and reports ``slack_max`` on the D pins of ``allocator_patterns``; the routed
figures come from the same script on the final databases after
``extract_parasitics -for_timing`` with the kit's extraction rules, the
revision's with its own SDC.
