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
