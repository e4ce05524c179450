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

================================ ========== ======== ==================================================
stage                            slack      under 80 run, and where the figure comes from
================================ ========== ======== ==================================================
trial netlist: synthesis, ideal  +78.4 ps   1        the top's synthesis in the clean ``make signoff``
clocks, no wires                                     at ad5979c, timed in a session with the functional
                                                     SDC and no parasitics
placement: estimated wires,      +126.3 ps  0        t30 and t31, ``reports/place.endpoints``
ideal clocks
routed base, the flow's          +119.1 ps  0        t30 and t31, a session on ``artery_xbar.final.odb``
extraction, propagated clocks                        after ``extract_parasitics``
base, flat sign-off timing       +128.9 ps  0        t31 and s16, ``make flat-timing`` (commit e1ab872)
revision e5                      -768.4 ps           :doc:`eco_urgent_layout`, first netlist with every
                                                     register but the pointers equal to the RTL's
e33, override after the round    -42.5 ps            :doc:`eco_urgent_layout`
robin's winner
e38, two cycles from ``URGENT``  +26.9 ps            :doc:`eco_urgent_layout`
e41, the ECO script's report     +35.7 ps   17       ``reports/eco.allocator`` of the clean
                                                     ``make signoff`` at e1ab872
e41, routed, a session as for    +35.4 ps   17       ``artery_xbar.final.odb`` of the revision
the base
e41, flat sign-off timing        +53.4 ps   n/a      e41 and s16, ``make flat-timing`` on the revision's
                                                     netlist, SPEF and SDC, with no reserve asked
================================ ========== ======== ==================================================

The ECO rows e5 to e38 are from the script's report on earlier bases (t22 and
its rebuild); :doc:`eco_urgent_layout` gives each base's own figure.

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

The change therefore took 83.7 ps in the flow's extraction (+119.1 to +35.4 ps)
and 75.5 ps in flat sign-off timing (+128.9 to +53.4 ps): within the 80 ps
reserve as sign-off reads it, and 3.7 ps beyond it as the flow does. The paths
from the five ``URGENT`` flops are two-cycle paths in the revision's SDC
(``eco/constraints.patch``), so the figure counts the request, turn and
choice logic and not the decoding of the register.

How the trial figure was taken: a session of the router's timer read the
synthesized top (``build/flow/artery_xbar/synth/artery_xbar.v``) with the
partition's SS view and the functional SDC, no parasitics and ideal clocks,
and reported ``slack_max`` on the D pins of ``allocator_patterns``; the routed
figures came from the same session on the final databases after
``extract_parasitics`` with the kit's extraction rules. These sessions are not
part of the flow.
