First full sign-off run of the routed partition
===============================================

``signoff run signoff/port_slice.toml`` ran once in full on the first routed
``port_slice`` (44,121 cells, enable multiplexers, no inferred clock gates),
with its DEF, GDS and synthesized netlist. It ended
``SIGNOFF FAIL port_slice (not signed off): 22 passed; failed: mutants,
gatesim, structure, slack, clocks, record``.

Items and their owners
----------------------

=========== ========================================================== ===============
check       report line                                                owner
=========== ========================================================== ===============
clocks      ``port_skew/func/SS/clk: 0.064775 ns (at most 0.04715)``,  layout flow
            34 of 2889 port registers over
clocks      ``slew/func/TT: 131.91 ps (at most 60)``, 74 of 9704 pins  layout flow
slack       ``output_setup/func/SS: -0.081536 ns``, ``rst_n`` to       constraints
            ``s_axi_arready``, 10 of 395 endpoints
structure   ``unread_input``: ``s_axi_wlast``, ``test_mode``           RTL, sign-off
                                                                       configuration
gatesim     ``apb_pready high while presetn is asserted`` (top bench,  top RTL, bench
            every test, netlist and RTL of the top alike)
mutants     80 % of all and 60 % of control mutants caught            testbench
record      ``runs/signoff.csv has no row for port_slice``             integration
=========== ========================================================== ===============

Passed: lock, placement, grid, size, design, lvs, electrical, parasitics,
corners, crossings, macros, equiv, coverage, bench, routing, rtl, drc, power
(41.1 mW), exceptions, constrained, sdc, ir. Not applicable: frozen, antenna,
rebuilt, levels, goals, faults. Hold slack was +8.6 ps.

Diagnosis and fixes
-------------------

The clock failures came from the clock stage, which had joined the clock pins
of the register files directly to leaf nets (see the record on register file
clock pins). The slack failure was the reset gate of the AXI outputs, timed as
a synchronous path of 65 ps across the partition; the constraints now declare
it false from ``rst_n`` to those ten outputs, with the reason. The other items
are outside the layout flow.

After the fixes, with clock gates inferred in synthesis, a run with
``--only timing,layout,logic,decks`` on the new layout is in
``build/backend/signoff_after``.
