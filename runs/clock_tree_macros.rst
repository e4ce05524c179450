Register file clock pins on the leaf nets
=========================================

The first full sign-off run of the routed ``port_slice`` failed the clock
checks on two leaf nets of the tree:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.064775 ns (at most 0.04715),
        u_axi_subordinate.u_w_fifo.entry[0][54]$_DFFE_PP_/CLK at 0.3058, mean 0.2411;
        34 of 2889 port registers over
   fail slew/func/TT: 131.91 ps (at most 60),
        u_subordinate_ott.entry_predecessor[0][2]$_DFFE_PP_/CLK; 74 of 9704 pins over

Cause
-----

The register files are taken off the clock before the tree is built, so that
the tree builder does not give them an early branch of their own. The clock
stage then joined both clock pins of each register file to the nearest leaf
net. The two pins load about 50 fF together, five times the 18 flops of a
leaf, and the leaf's BUFx4 drove them with a 132 ps edge, 65 ps late. Both
failing leaves (``clknet_leaf_339_clk`` and ``clknet_leaf_421_clk``) were the
ones that carried ``u_outbound`` and ``u_subordinate_ott``.

The same search for the nearest leaf also took buffers behind clock gates
once the synthesis inferred gates, which would have gated a register file's
clock with an unrelated enable.

Fix
---

Each register file now gets its own BUFx12 (LVT), placed beside the nearest
leaf buffer of the ungated tree and fed from that buffer's input net, so it is
clocked at the depth of the flops. The leaf buffers are found by walking from
the clock port through buffers alone, which keeps gated branches out.

=============================== ============== ==============
sign-off figure                 leaf net       own buffer
=============================== ============== ==============
worst clock pin slew at TT      131.9 ps       30.4 ps
port register skew at SS        64.8 ps        11.5 ps
clock skew                      80.8 ps        23.6 ps
mean clock arrival at SS        241 ps         278 ps
clocks check                    7 of 10        10 of 10
=============================== ============== ==============

The run after the fix (``--only timing,layout,logic,decks``) also had the
clock gates that synthesis now infers, which deepen the tree by about 35 ps,
so the arrival is not a like-for-like comparison. Not checked: the function
group (bench, gate-level simulation, mutants) on the new netlist.
