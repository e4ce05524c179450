Flat setup at SS from release 1.0.1 to 1.1
==========================================

Flat timing's worst setup slack in ``func`` at SS fell from +19.7 ps in
release 1.0.1 (run t34) to +8.3 ps in release 1.1 (run t40), while sign-off's
setup of the top alone rose from +16.6 to +29.6 ps. Both releases were rebuilt
to trace the fall. A clone of commit 07f95f0 (1.0.1, run t41) and one of
765afcb (1.1, run t42), each with an empty build folder of its own, ran
``make gds top-gds abstract``. Sign-off then ran its parasitics group alone
(``--only parasitics``, 4 threads) on the partition and on the top, and
``make flat-timing`` read the ``layout/final.v``, ``parasitics/SS.spef`` and
``parasitics/FF.spef`` that these runs left, with each commit's own
constraints. Every row of both summaries equals the release run's (t34 and
t40), and the top's flow ended at 42,809 and 50,444 cells as it did then
(``runs/excerpts/flat_timing_t41_t42.txt``).

The partition took no part in the change. Its routed netlist is the same
file at both commits, and its extraction differs only in the SPEF's date
line.

The path
--------

The worst setup path is the same path of the partition at both releases, the
AXI4 ``rready`` input of one slice into its read return counter, whose last
three cells are hold buffers inside the partition::

  t41 (1.0.1)
  func SS worst setup path: slack +19.7 ps from p6_s_axi_rready to u_slice6/u_axi_return.u_r_out.total[1]$_DFF_P_;
    launch clock 483.6 ps, input delay 425.0 ps, data 373.3 ps over 9 stages (cells 368.6, wires 4.6),
    capture clock 406.7 ps after the 943.0 ps edge, uncertainty -28.0 ps, pessimism +0.0 ps, setup time -20.2 ps
  t42 (1.1)
  func SS worst setup path: slack +8.3 ps from p2_s_axi_rready to u_slice2/u_axi_return.u_r_out.total[1]$_DFF_P_;
    launch clock 656.0 ps, input delay 425.0 ps, data 373.6 ps over 9 stages (cells 368.9, wires 4.6),
    capture clock 568.1 ps after the 943.0 ps edge, uncertainty -28.0 ps, pessimism +0.0 ps, setup time -20.2 ps

The data delay stayed at 373 ps, and both clock arrivals moved by more than
160 ps. The worst slice changed from 6 to 2. Slice by slice, the path into
slice 2 fell from +20.0 to +8.3 ps and the one into slice 6 rose from +19.7 to
+28.0 ps.

The port's 425 ps budget counts from the register whose clock arrives nearest
the mean arrival of all registers. The launch takes that register's late
arrival and the capture the slice register's early arrival. The two clock
paths get no pessimism removal, so the whole spread between late and early
arrival, which grows with the insertion delay under the 5% derates, counts on
both sides. Clock arrivals at the two registers, from a timing
session on the same inputs:

==================================================== =========== =========== ========
``p2_s_axi_rready`` into ``u_slice2``, ps            1.0.1 (t41) 1.1 (t42)   change
==================================================== =========== =========== ========
mean arrival of all registers, midway                448.7       610.9       +162.2
reference register, late (launch clock)              483.6       656.0       +172.4
capture register, midway                             438.0       609.9       +171.9
capture register, early (capture clock)              407.0       568.1       +161.1
capture earlier than the reference, midway           10.7        1.0         +9.7
late and early spread, launch plus capture           65.9        86.9        -21.0
data delay                                           373.2       373.6       -0.4
slack                                                +20.0       +8.3        -11.7
==================================================== =========== =========== ========

In the last four rows the change is the effect on slack. The reference
register is ``u_slice3/u_subordinate_ott.entry_predecessor[7][4]`` at 1.0.1
and ``u_slice4/u_request_unpacker.g_source[4].read_next[21]`` at 1.1. The
slice register came 9.7 ps nearer the reference, and the spread took 21.0 ps
more because the clock arrives 162 ps later everywhere.

Cause
-----

The fall comes from the top's clock tree. The tree builder put the trunk
buffer below the root, ``clkbuf_1_0__f_clk``, a BUFx12, at x = 238.5 um in
the east part of the 307.6 um wide die, while the root buffer stays by the
clock's entry on the west edge at x = 21.2 um. At 1.0.1 the same buffer was a
BUFx16f at x = 67.9 um, beside the root at x = 18.1 um (both read from each
run's clock tree database). The trunk now runs east and back west, which shows in
the capture side of the path into slice 2::

  1.0.1   4.2  980.2 ^ clkbuf_1_0__f_clk/A (BUFx16f_ASAP7_75t_L)
         28.1 1008.3 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
         34.0 1042.3 ^ clkbuf_leaf_5_clk/A (BUFx8_ASAP7_75t_L)
         47.8 1090.2 ^ clkbuf_leaf_5_clk/Y (BUFx8_ASAP7_75t_L)
          6.2 1096.3 ^ u_slice2/clkbuf_0_clk/A (BUFx16f_ASAP7_75t_L)
  1.1    48.4 1030.7 ^ clkbuf_1_0__f_clk/A (BUFx12_ASAP7_75t_L)
         55.2 1085.9 ^ clkbuf_1_0__f_clk/Y (BUFx12_ASAP7_75t_L)
          7.2 1093.1 ^ clkbuf_leaf_5_clk/A (BUFx8_ASAP7_75t_L)
         37.9 1131.1 ^ clkbuf_leaf_5_clk/Y (BUFx8_ASAP7_75t_L)
          ...   (seven BUFx2, u_slice2_clock9554 to u_slice2_clock9560)
          0.3 1262.3 ^ u_slice2/clkbuf_0_clk/A (BUFx16f_ASAP7_75t_L)

The flow's report of the tree at SS (``reports/cts.slices``) shows the top's
registers 166 ps later, and the stage's log shows that the buffers which
bring each slice's earliest registers near that mean followed it::

  1.0.1  ss  top registers, mean    460.7 ps
         clock tree: buffers ahead of the slices' clock pins: 4 3 0 1 4 4 0 1
  1.1    ss  top registers, mean    626.8 ps
         clock tree: buffers ahead of the slices' clock pins: 4 3 7 8 4 3 7 8

Slice 2's clock now passes about 131 ps of added BUFx2 before the
partition, and the whole flat design moved by about 162 ps, the mean from
which the port budgets count included. The worst setup at FF, a ``wvalid``
input into a slice's write buffer, fell from +233.7 to +215.2 ps in the same
way, with the same data delay, a launch 118.5 ps later and a capture 100.0 ps
later.

The top's clock tree settings at 943 ps are the same at both commits. The
repair price that 1.1 adds to the top's stages sets nothing while
``area_per_period`` and ``keep_logic`` are empty, as they are at 943 ps, and
the port register settling of 1.1 runs after routing. What the tree builder
got differently is the netlist and its placement, since the bridge's region
lookup became compare trees and the round robin's winner is kept as nets of
its own (34,313 cells at placement, against 33,857). Which of
the two moved the trunk buffer was not separated.

No fix was made, and flat timing still passes at both releases. A tree
whose trunk buffer stays beside the clock's entry should give back much of
the 21 ps of spread, but that was not tried.

Worst paths of every session
----------------------------

Launch is the launch clock arrival (for a port, the reference register's
late arrival, to which the input delay of 425 ps or 5,000 ps adds), capture
the capture clock arrival after its edge. The shift sessions' worst hold
paths are those of ``func`` at the same corner. The full names are in the
excerpt.

======== ===== ======= ======= ====================================================== ====== ===== =======
session  check release slack   path                                                   launch data  capture
======== ===== ======= ======= ====================================================== ====== ===== =======
func SS  setup 1.0.1   +19.7   ``p6_s_axi_rready`` to slice 6's ``total[1]``          483.6  373.3 406.7
func SS  setup 1.1     +8.3    ``p2_s_axi_rready`` to slice 2's ``total[1]``          656.0  373.6 568.1
func SS  hold  1.0.1   +20.6   ``u_config.cfg_wdata[12]`` to output 8's ``phase0[1]`` 434.9  41.2  502.2
func SS  hold  1.1     +23.4   ``u_config.cfg_wdata[10]`` to ``read_data[14]``        514.4  44.4  586.0
func FF  setup 1.0.1   +233.7  ``p1_s_axi_wvalid`` to slice 1's ``entry[0][47]``      289.8  200.3 245.1
func FF  setup 1.1     +215.2  ``p2_s_axi_wvalid`` to slice 2's ``entry[0][47]``      408.3  200.2 345.1
func FF  hold  1.0.1   +6.4    output 4's ``data1[31]`` to input 7's ``word1[42]``    237.9  85.5  310.6
func FF  hold  1.1     +4.8    input 3's ``word1[24]`` to its ``word0[39]``           378.5  40.3  441.3
shift SS setup 1.0.1   +4209.1 ``apb_paddr[7]`` to ``u_apb.apb_prdata[28]``           126.9  722.2 108.9
shift SS setup 1.1     +4204.5 ``apb_paddr[7]`` to ``u_apb.apb_prdata[30]``           101.5  726.0 85.4
shift FF setup 1.0.1   +4605.9 ``apb_paddr[7]`` to ``u_apb.apb_prdata[28]``           73.2   338.8 63.4
shift FF setup 1.1     +4606.8 ``apb_paddr[7]`` to ``u_apb.apb_prdata[30]``           58.6   337.3 49.0
======== ===== ======= ======= ====================================================== ====== ===== =======

What was run
------------

Run at each commit: the layouts of both levels, sign-off's parasitics group on
each level, the four flat timing sessions, and a timing session written for
this trace (not kept) for the clock arrivals at the two registers and the
slices' clock pins, with a read of each clock tree database for the trunk
buffers' places. ``make flat-timing-case`` ran on t42's inputs and every
bad input failed as expected. Not run: sign-off's other checks, the
urgent-port revision and its flat timing, and the 893 ps grade. The change
of the worst hold at FF from +6.4 to +4.8 ps is on different paths and was
not traced.
