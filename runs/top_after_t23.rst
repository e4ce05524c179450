Top after the clean run: VSS drop, port skew and one slew
=========================================================

Run t23 failed on the VSS drop (3.06%) and on the clock arrival at the AHB-Lite
port registers (86.9 ps from the mean against 47.15 ps). Both were met by
changes of the flow (commit 72044ed): M8 straps over the slices at half the M9
pitch, and buffers ahead of the clock pins of early port registers at the
tree stage. The rebuilt top is t24.

t24
---

In the flow's timing the bridge's 110 port registers lie within 41.4 ps of the
mean arrival (the latest, ``u_bridge.address[31]``, 41.4 ps after it). A partial
run ``--only ir`` read

::

  pass drop/VDD 1.1144 % (at most 2), 7.8 mV at clkbuf_leaf_12_clk (203.607, 150.39)
  pass drop/VSS 1.035 % (at most 2), 7.25 mV at clkbuf_leaf_31_clk (201.42, 150.66)

but its power table gives every slice 0 W: a partial run, and a whole run
whose partition run judged another copy of the partition's GDS, charge the
slices with their Liberty view alone, which has no power. The same happened in
t21's partial run, whose 1.06% on VSS was taken as a fix of t20's drop; only
the clean run t23, where the partition's run judged the very GDS, counted the
slices' 11.6 mW each. The VSS fix is therefore not judged yet.

A whole run on t24 was stopped after its first half hour, when this was seen.
It passed slack (39 of 39 items) and failed electrical on one pin:

::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 1 pins over; worst load_slew13666/A 0.3511 ns (at most 0.32)

The net runs along the spine's north edge from ``load_slew13623`` (BUFx12) to
``u_slice1`` and ``u_slice5`` (``cfg_wdata[16]``) and that buffer. The driver's
own output slews 20 ps; the 351 ps come from the wire's resistance. The flow's
extraction reads 382.6 ps at the same pin, so the flow sees the miss, but its
slew repair after routing only sizes drivers up.

t25 and t26
-----------

t25 lowered the repair's slew aim from 280 to 240 ps (commit 1d698bd). It sized
60 drivers up instead of 23 and left the same pin at 351 ps in its whole run,
as expected once the cause was known. t26 added buffering (``repair_design``)
after the sizing: it inserted 132 buffers, then 525 hold buffers, and left two
pins at 370 and 390 ps in the flow's extraction, because the new buffers' wires
were routed no better. t26 was reverted.

A whole run of t25 was started in a clean clone at commit 1d698bd, beside the
partition's own run on the same clone (s12). By the end of this work it had
passed 20 checks (slack 39 of 39, drc and mutants still running) and failed
electrical on ``load_slew13666/A`` at 351.1 ps. Its IR check passed with VSS
under 2%, but its power check ran before s12 had ended and charged the slices
nothing again, so that pass does not judge the drop. Its timing audit, which
judges the port registers' clocks, had not ended. Both runs were stopped with
the session; the partition's run s12 had passed every check it had reached,
mutants aside.

t27 and t28
-----------

Two fixes of the slew were tried at their cause, the length of wire on the
lower layers.

t27 cut every net longer than 150 um with repeaters at placement
(``repair_design -max_wire_length 150``, 561 buffers). The net above then met
the limit, but the repeaters sped up the long link inputs from the slices, so
hold repair after routing met 762 endpoints instead of 301 and inserted 7,441
buffers instead of 518. The flow's final setup fell to -15.6 ps, another net
(``load_slew8965/A``) read 334 ps, and the change was dropped.

t28 keeps the netlist and routes the 87 signal nets that span more than
100 um on M6 and M7 (``set_net_routing -layers``), whose resistance per micron
is a third of M2's and M3's. The rest of the flow is t25's. The repair stage's
slew report is empty at its 240 ps aim, hold repair inserted 523 buffers, and a
partial sign-off run on the GDS (``--only slack,electrical,parasitics``) reads

::

  PASS  slack        39 of 39 items passed
  figures: period_ns=0.943 setup_slack_ns=0.024583 hold_slack_ns=0.006131
  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row artery_xbar:electrical: remove the row

so the slew row was removed. With sign-off's parasitics read into the flow's
timer, the 122 registers at the AHB-Lite, reset and scan ports lie within
40.2 ps of the mean at SS (``u_bridge.address[31]``) and within 27.8 ps at TT
and FF, against 47.15 ps, so the port-skew row was removed too.

======================= ============= ============= =============
figure                  t25           t27           t28
======================= ============= ============= =============
placed cells (final)    42,423        50,484        42,940
hold buffers (routed)   518           7,441         523
worst routed slew, flow 380.4 ps      334.1 ps      under 240 ps
setup, final (flow)     +29.7 ps      -15.6 ps      +32.1 ps
sign-off setup / hold   not run       not run       +24.6 / +6.1 ps
======================= ============= ============= =============

Whole run of t28
----------------

The partition's own run s13 judged the same GDS first (SIGNOFF PASS, 29 checks),
then the top's whole run t28 ran on it. The static drop now passes with every
slice charged with the 11.63 mW of its own run, so the M8 straps at half the
M9 pitch fixed t23's VSS drop:

::

  note: each port_slice counts with the 11.63 mW of its own run
  VDD  Worstcase IR drop: 1.24e-02 V   Percentage drop  : 1.76 %
  VSS  Worstcase IR drop: 1.13e-02 V   Percentage drop  : 1.62 %

The port skew passed as well, but the buffers that delay the bridge's port
registers broke the clock-pin slew:

::

  FAIL  clocks       14 of 16 items passed, 7746 s
        fail slew/func/TT: 81.646 ps (at most 60), u_bridge.wdata[30]$_DFF_P_/CLK; 32 of 7201 pins over

The tree stage had put five ``BUFx2`` in a chain ahead of the 32
``u_bridge.wdata`` registers, and the last one drove all 32 clock pins. The
record check failed too, on the cell area of the layout before t28 in
``runs/signoff.csv``, which a run with ``--record`` rewrites. Every other check
passed, drc and the timing audit included (SIGNOFF FAIL, 27 checks pass).

t29
---

The delay buffers are now ``BUFx4`` (up to eight in a chain). The same timer
with sign-off's parasitics of t29 reads the worst register clock pin at 46.3 ps
at TT (``u_bridge.wdata[30]``, 81.6 ps in t28, where this reading gave the same
32 pins as sign-off), the port registers within 34.4 ps of the mean at SS and
30.2 ps at TT and FF, and a partial run gives setup +21.7 ps and hold +1.7 ps.
Two clock gates of output 8 have 61 to 62 ps at their clock pins; sign-off's
limit covers the 7,201 register clock pins, as t28's count shows, and not the
gates.
