Reset gate on the AXI handshake outputs
=======================================

The RTL now gates the ten AXI valid and ready outputs of ``port_slice`` with
the ``rst_n`` pin (``s_axi_awready = s_axi_awready_q & rst_n`` and alike), so
that no port accepts a transfer while the logic behind it is in reset. The
constraints still time ``rst_n`` as a synchronous input at 400 ps, and the
outputs at 450 ps, which leaves 943 - 28 - 400 - 450 = 65 ps for a path that
runs from the south edge of the partition (``rst_n``, with the link pins) to
the AXI pins on the north edge, 150 um away.

.. code-block:: text

   fail output_setup/func/SS: -0.081536 ns (at least 0), rst_n to s_axi_arready;
        10 of 395 endpoints miss, by 0.7776 ns in all
   fail output_setup/func/TT: -0.048908 ns, rst_n to s_axi_arready
   fail output_setup/func/FF: -0.031705 ns, rst_n to s_axi_arready

Cause
-----

The paths are a buffered wire across the partition and one AND gate. No
repair reaches 65 ps, and each repair round that tried was taken back, which
also left the link path ``li_phase`` to ``li_ready`` unrepaired (-30 ps after
the clock tree, against +27 ps on the RTL before the gate was added).

Fix
---

None in the flow. The gate acts only when ``rst_n`` falls, and the registered
reset holds the outputs low for a cycle after it rises, so no edge of
``rst_n`` needs to reach these ports within a cycle. The constraints now
declare the paths from ``rst_n`` to the ten gated outputs false, with that
reason. With it the flow repaired the link path again.

======================== ================ ================ ================
figure (slow corner)     before the gate  gate, synchronous gate, false path
======================== ================ ================ ================
WNS after clock tree     +30.6 ps         -140.0 ps        +14.1 ps
WNS after routing        not routed       -119.0 ps        +16.8 ps
sign-off setup slack     not run          -81.5 ps         +56.9 ps
======================== ================ ================ ================

The last column also has clock gates inferred in synthesis.
