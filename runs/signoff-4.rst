Closing run with the overrun run, and release
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
8aba9cb with an empty build folder (signoff-4). Against signoff-3 (d7ef899)
the commit adds the overrun run to the testbench and its model, so the
mutant draw of the partition loses the overrun compare as a survivor
(``runs/mutants.rst``), and the boundary antenna check's fault joins the
top's configuration. The RTL, constraints and flow are those of signoff-3.

The clone rebuilt both levels to GDS. Their DEF and GDS are byte-identical
to those of a second clean build of 4e9a685 made the same day, and the
figures that sign-off wrote to ``runs/signoff.csv`` are equal, entry by
entry, to those that signoff-3 wrote, so the committed file did not change.
The release runs (release-2) then ran on the same layouts with
``--release``, each in a folder of its own, after the clone had moved on to
commit 8221335, which changes two documents and nothing that is built.

Verdicts
--------

::

  SIGNOFF PASS baq_part: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS baq_top: 31 passed; not applicable: frozen, rebuilt, record
  SCAN PASS: 2 chains
  SCAN PASS: 10 chains
  XPROP PASS: 1747 edges checked
  FLAT TIMING PASS
  check_floorplan: 0 failures on build/baq_part/6_place.odb
  check_floorplan: 0 failures on build/baq_top/6_place.odb
  PROBE PASS
  antenna-boundary: deck took 688 s
  markers: 0
  ANTENNA BOUNDARY PASS
  10 passed, 0 failed

``record`` is not applicable because the run wrote its figures rather than
comparing them. ``faults`` planted both faults of the partition and all six
of the top, the boundary antenna fault among them, and each own check
failed on its fault (partition 9 s, top 812 s). ``goals`` held both die
areas within their limits and lost samples at 0. The mutant checks caught
27 of 30 at both levels and 20 of 20 in control logic.

Release (release-2)::

  SIGNOFF PASS baq_part: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS baq_top: 32 passed; not applicable: frozen, rebuilt

At the release ``record`` compared each level's figures with
``runs/signoff.csv`` and passed (top: 19 of 19 items). ``faults`` planted
the 2 and 6 faults again and each was caught. The release runs leave out the
kit's extra DRC rules, as sign-off does at a release of over 10,000 cells;
the runs of signoff-4 include them.

Figures
-------

Every figure of signoff-3 came out the same: partition setup +0.874 ns,
hold +0.074 ns, 26.9 mW, 22,059 synthesized cells; top setup +0.736 ns,
hold +0.094 ns, 118.1 mW, 13,361 synthesized cells. Flat timing::

  mode   corner setup wns  setup tns failing  hold wns   hold tns failing unannotated
  func   slow      0.734      0.000      0     0.228      0.000      0           0
  func   fast      3.290      0.000      0     0.074      0.000      0           0
  shift  slow     24.962      0.000      0     0.228      0.000      0           0
  shift  fast     28.142      0.000      0     0.074      0.000      0           0

In-context slack by instance, the budget set's inside share and the top's
share at the partition pins (worst over the instances)::

  func   slow  u_part3    2.496   0.229   1.956   3.000   4.785   5.440
  func   fast  u_part3    3.670   0.091   0.695   3.000   4.226   5.440

The probe gave a descriptor latency of 9 cycles on ``u_part0`` to
``u_part3`` in all four grant phases and a worst correlator job of 1,087
cycles. ``make handoff`` wrote the 17 files of the hand-off set with their
manifest from the runs of signoff-4, in the clone at 8221335.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (d7ef899)
     - signoff-4 (8aba9cb)
   * - verdict, partition / top
     - PASS / PASS
     - PASS / PASS
   * - mutants caught over all modules, partition / top
     - 26 / 27 of 30
     - 27 / 27 of 30
   * - testbench runs, partition / top
     - 9 / 10
     - 10 / 11
   * - faults planted and caught, partition / top
     - 2 / 5
     - 2 / 6
   * - recorded sign-off figures (``runs/signoff.csv``)
     - written
     - equal to signoff-3's
   * - boundary antenna deck
     - 624 s, 0 markers
     - 688 s, 0 markers

Not checked
-----------

* Metal density: sign-off's DRC reports it as not checked, and the flow adds
  no metal fill.
* The overrun run leaves the refined frequency of the 16 bursts whose last
  record waits a lap unchecked (``runs/mutants.rst``).
