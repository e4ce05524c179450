Slice clock pins against the top's tree
=======================================

The first clock tree of the top balanced each ``port_slice`` instance by the
``max_clock_tree_path`` arc of its timing view. In the routed slice that arc is
set by the register files, whose clock pins sit about 95 ps after the slice's
flops at SS (213 ps against 308 ps at a sharp edge). The tree therefore
clocked the slice flops about 150 ps before the top's registers.

.. code-block:: text

   [INFO CTS-0901]  Latency 217.7 - 662.7 ps, skew 445.1 ps
   top registers 574 to 655 ps (mean 635), slice clock pins 215 to 285 ps
   [INFO RSZ-0046] Found 7469 endpoints with hold violations.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 7684 buffers

Cause
-----

Every link bit from a slice into the top's input ports launched a slice
cycle early relative to its capture register. Building the tree without
insertion delays (``-no_insertion_delay``) was tried in a scratch session and
gave the opposite fault: ungated top registers at 240 to 283 ps, gated ones
up to 429 ps, and slice pins at 240 to 289 ps, so the slices' flops would
come 200 ps late.

Fix
---

The stock tree stays, and the clock stage then puts buffers ahead of each
slice's clock pin until the pin's arrival plus the view's
``min_clock_tree_path`` comes within a set lead of the mean arrival at the
top's registers, at SS. The first run aimed at the mean itself. Its worst
hold miss was an AXI input into a slice, whose model asks 180 ps of hold at
the pin against a port timed at the derated mean, so the second run leads
the slices by 25 ps.

================================= ============= ================ ============
figure                            stock tree    aligned to mean  lead 25 ps
================================= ============= ================ ============
buffers ahead of slice clock pins 0             7 or 11          see runs.txt
hold endpoints before repair      7,469         3,559            see runs.txt
hold buffers                      7,684 (limit) 4,501            see runs.txt
worst hold after repair           -95 ps (FF)   -20.5 ps (SS)    see runs.txt
worst setup after repair          not reached   -0.7 ps          see runs.txt
================================= ============= ================ ============

Not checked: the FF corner is aligned only as a result of the SS alignment
(slice flops 0 to 27 ps ahead of the mean there), and the slice's register
files stay 95 ps after its flops.
