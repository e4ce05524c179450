Placement check of the top
==========================

Sign-off's placement check stopped on the top in runs t19 and t20 with

::

  RESULT 1 vector::_M_range_check: __n (which is 603) >= this->size() (which is 183)

and gave no verdict. The top's rows ran only in the spine and in the two
4.32 um strips along the die's north and south edges, because the tap step cuts
the rows under the slices and their halos. That left 180 rows with two gaps,
from 3.78 um to 149.85 um and from 190.08 um to 336.15 um.

Cause
-----

The check was run by hand on sign-off's database of t20, with the rows
changed in the session before it:

================================================ =========================
rows                                             result
================================================ =========================
as written (strips and spine, two gaps)          range error, size 183
spine only, contiguous, starting at 149.85 um    range error, size 151
south strip and spine, one gap                   range error, size 167
gaps filled with full-width rows                 clean
gaps filled with rows one site wide              clean
================================================ =========================

The size in the message follows the number of rows, and the index follows a
row's height above the core's lower edge (603 x 0.27 um = 162.8 um, in the
spine). The check indexes its row table by position from the core's origin, so
any band of the core without a row makes it fail, whatever the rows' sites,
orientations or widths. Row segments cut by the halo are not the trigger:
one-site rows over the slice bands are enough.

Fix
---

The final stage of the top now adds full-width rows over the slice bands,
with the orientation that their position in the core gives, and makes each
slice with its halo a placement blockage. This happens after fill, so taps,
rails, fill and the placement stay as they were and the GDS does not change;
only the DEF gains the rows and blockages. The flow's own ``check_placement``
passes on it, and the ECO's legalization sees the slices as blocked.

On the rebuilt top t22 (commit ceb6293), ``signoff run --only placement`` gives

::

  PASS  placement    4 of 4 items passed, 34 s
        note: nothing fails under the pending row artery_xbar:placement in signoff 1.6d

and the pending row was removed.
