Router markers on the top's supply grid
=======================================

The first detailed route of the top closed its own rounds with no violation,
but the checker that the final stage runs found 344 markers, all on supply
shapes over M8 and V8.

.. code-block:: text

   120 Cut Short      V8  net:VSS
   120 Cut Spacing    V8  net:VSS
   104 Short          M8  net:VDD net:VSS   bbox (5.206, 158.470) - (5.394, 158.510)
   final: 344 router violations and 0 wiring faults

Cause
-----

The slices carry M8 straps in a grid of their own, at a pitch of 10.8 um from
a quarter pitch in. The slice is 153.9 um tall, 14.25 pitches, so the last
VDD strap of every slice began on its spine edge and reached 1.6 um into the
spine. There it met the stacked vias from the first row's rails to M9, on
VSS.

Fix
---

The slice straps start half a pitch in (5.4 um). The last pair then ends
4 um inside the slice, and no strap leaves its outline.

============== ========= =========
figure         run 5     run 6
============== ========= =========
router markers 344       0
antennas       0         0
wiring faults  0         0
============== ========= =========

Not checked: the grid's static drop, which sign-off's ir check measures and
which was not run. M8 and M9 still have no resistance in the flow's own view.
