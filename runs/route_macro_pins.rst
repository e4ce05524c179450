Router markers at the register file pins
========================================

The first detailed routes of ``port_slice`` did not close. The router stopped
after six rounds with a few markers left, all on M4 at the pins of the burst
buffers, and reported that the layout would not close:

.. code-block:: text

   Violations left: 4 Metal Spacing on M4.
   [WARNING DRT-9910] 4 violations are left after 6 rounds; this layout does not close.
   violation type: Metal Spacing
       srcs: net:net2578 inst:u_outbound.u_ram.u_macro
       bbox = (67.4750, 67.0560) - (67.5460, 67.0800) on Layer M4

Before that, the first route stopped at once (DRT-0073) because 420 pins of
each 128x64 register file lay on no M4 track. The macros were placed on the
row grid (0.27 um), while the M4 tracks repeat every 0.048 um.

Cause
-----

The register file pins are 24 nm M4 squares on one edge, 24 nm from the ends
of the macro's M4 supply bars, and the macro leaves M4 free for 0.1 um along
that edge. Where an M5 track fell inside that strip rather than on the pin,
the router dropped a via there and patched it to the pin. The patch came
within 24 nm of a supply bar end (spacing, end of line and, once, a short).
Rerouting the nets first, with another seed, or after destroying their wires
left the same markers, so the cause was in the fixed shapes.

Fix
---

The macro origins now lie on a multiple of 2.16 um in y (eight rows, 45 M4
tracks) and have the pin column on an M3 track in x. The floorplan closes M5
over the free strip beside each pin column, so that a pin is reached on M4
from outside the macro or by a via on the pin itself.

============================== =========== ============ ============
run                            origins     M5 over      markers
                               in y        the strip    left
============================== =========== ============ ============
first route                    0.27 um     open         route stops
y on 2.16 um                   2.16 um     open         4
y and pin column on tracks     2.16 um     open         9
with M5 closed over the strip  2.16 um     closed       0
============================== =========== ============ ============

Not checked: whether the closed strip costs timing at the register file pins.
The worst register-to-register paths after the fix do not end at them.
