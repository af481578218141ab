Boundary antennas of the top
============================

Sign-off's antenna check reads each partition as its abstract, which has no
antenna values, so a net that crosses a partition's edge is judged without
the gates and diodes on the far side. The kit's own antenna deck sees the
whole GDS, but it counts a gate as protected when any diode joins its net,
even one that only a higher metal reaches. The lower layers of such a net
are charged before that diode is connected.

``make antenna-boundary`` writes a stricter copy of the kit's deck under
``build/checks/antenna`` at run time (``tests/antenna/strict_deck.py``).
The copy counts the metal of a layer only while the net, joined up to that
layer, reaches no diode, and judges every net against the limit for
unprotected gates (200). It runs on ``build/baq_top/final.gds`` on 4
threads with a limit of 90 minutes, and ``tests/antenna/judge.py`` reads the
report. A ratio up to 220 may stand, as the sign-off notes for this kit
allow at a block's edge. A higher ratio, a marker of any other rule, a
missing or unreadable report, a rule missing from the report or a deck that
stops fails the check. It is the last step of ``scripts/signoff.sh``.

Bad inputs
----------

A small GDS from ``tests/antenna/draw_cases.py`` holds three gates of
0.065 um2. One has 20 um2 of Metal1 and no diode, one has the same wire with
a diode that only Metal2 joins, and one has a short wire. The check failed
on both long wires, where the kit's deck flags only the first:

::

  FAIL gate in long_metal1 at 0.935,0: ratio 307.7 at Ant.b_Metal1, allowed 220
  FAIL gate in diode_above at 0.935,0: ratio 307.7 at Ant.b_Metal1, allowed 220
  ANTENNA BOUNDARY FAIL

A copy of the top's GDS without the 1,299 antenna diodes of the top cell
(``build/checks/antenna-damaged``), most of which the flow places beside the
partitions' pins and the gates that they drive, failed with 135 gates over
the limit, all in the top's east column:

::

  markers: 540
    Ant.b_Metal4: 135
  FAIL gate in baq_top at 1615.76,280.525: ratio 836.2 at Ant.b_Metal4, allowed 220
  FAIL gate in baq_top at 1623.41,337.01: ratio 819.7 at Ant.b_Metal4, allowed 220
  ANTENNA BOUNDARY FAIL

Of these, 120 were over 220 and 15 between 200 and 220. The kit's own deck
found no marker on the same copy. A truncated GDS, a missing GDS and a
report that could not be written each failed as well. The last showed that
the deck reads a relative report path from the layout's folder and still
ends with status 0, so the target passes absolute paths and the judge fails
on the missing report.

Result
------

On the top's GDS of views-corners (``build/baq_top/final.gds``, laid out
at commit b4b95f1) the check passed:

::

  antenna-boundary: deck took 664 s
  markers: 0
  ANTENNA BOUNDARY PASS

The deck read 93 million shapes and peaked at 2.6 GB. The kit's own deck on
the same GDS also gave no marker, in 12 minutes and 5.2 GB.

Not checked
-----------

* The judge allows 220 only for the metal ratio. Via ratios keep the kit's
  limit of 20, and no via marker appeared in any run.
* The check runs outside CI, after both sign-off runs of ``make signoff``.
