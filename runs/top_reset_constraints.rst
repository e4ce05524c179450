Reset paths of the top after the clock tree
===========================================

Two groups of reset paths missed at the placed top, and a third appeared once
the clock tree was built.

.. code-block:: text

   presetn -> apb_pready                         -4195.1 ps  (943 ps bound, 5 ns output delay)
   u_fabric_reset_sync.stage2 -> u_slice3/rst_n -> p3_s_axi_arready   -71.4 ps
   rst_n -> u_slice3/rst_n -> p3_s_axi_arready   -22.7 ps
   rst_n -> ahb_hresetn (after the tree)         -467.7 ps  (input external delay 686.3 ps)

Cause
-----

``apb_pready`` is ``pready_q`` gated with the synchronized ``presetn``, and each
slice gates its ten AXI valid and ready outputs with its ``rst_n`` pin. The
release edge of either gate cannot pass, because the register behind it is
held at zero by the registered reset for a cycle after the reset rises. The
assertion edge is asynchronous. The timed paths are therefore false, and
both were given a written exception in ``func.sdc``. Shift mode does not
miss on these paths (10 ns period) and has no exception.

After the tree, the input delays of ``rst_n`` and ``presetn`` took the
reference register of the other ports (``at_mean_arrival``). The
``set_max_delay -ignore_clock_latency`` bound on the resets ignores clock
latency at its ends, but the reference pin's latency stays in the input's
external delay, so every reset path started 635 ps late. Both inputs now name
their clock alone.

================================ ============ =============
path                             before       after
================================ ============ =============
presetn -> apb_pready            -4195.1 ps   false path
slice rst_n -> gated AXI outputs -71.4 ps     false path
rst_n -> ahb_hresetn (tree)      -467.7 ps    met (see runs.txt)
================================ ============ =============

Not checked: ``ahb_hreadyout`` met its bound at placement and after the
tree, so it has no exception. Whether sign-off accepts the plain clock on
the reset inputs was not run before this record.
