Closing sign-off and release
============================

``make signoff`` ran in a fresh clone of commit d7ef899 with an empty build
folder (signoff-3). The clone rebuilt both levels to GDS, with DEF and GDS
byte-identical to those of the main build. Its first call passed
``--record`` and ``--release`` together, which sign-off refuses ("CI and
releases compare figures with the record; write it in a run of your own"),
so both levels ended in SIGNOFF ERROR and flat timing had no runs to read.
The second call, with ``SIGNOFF_FLAGS=--record`` in the same clone, found
the layouts current and ran both sign-offs and the project's own checks.
The release runs (release-1) then ran on the same layouts with
``--release``, each in a folder of its own.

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
  antenna-boundary: deck took 624 s
  markers: 0
  ANTENNA BOUNDARY PASS
  10 passed, 0 failed

``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv`` rather than comparing them. ``faults`` planted the two
faults of the partition and the five of the top, and each own check failed
on its fault. ``goals`` held both die areas within their limits and lost
samples at 0.

Release (release-1):

::

  SIGNOFF PASS baq_part: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS baq_top: 32 passed; not applicable: frozen, rebuilt

At the release ``record`` compared each level's figures with those that
signoff-3 had written, and passed.

``make handoff`` then wrote the hand-off set of 17 files with its manifest
from these runs. The manifest names the commit as d7ef899-dirty, because
the recorded ``runs/signoff.csv`` was the only changed file in the clone.

The fault of the boundary antenna check was added after release-1. A run
of the top's ``faults`` check alone (faults-top-antenna) then planted all
six faults of the top and each was caught::

  PASS  faults       6 of 6 items passed, 654 s

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (e1d13cf)
     - signoff-3 (d7ef899)
   * - verdict, partition
     - OPEN, mutants
     - PASS
   * - verdict, top
     - OPEN, mutants and levels
     - PASS
   * - mutants caught over all modules, partition / top
     - 25 / 25 of 30
     - 26 / 27 of 30
   * - setup slack at the slow corner, partition / top (ns)
     - 0.874 / 1.500
     - 0.874 / 0.736
   * - hold slack at the fast corner, partition / top (ns)
     - 0.074 / 0.078
     - 0.074 / 0.094
   * - top power in the workload (mW)
     - 117.4
     - 118.1
   * - static drop, partition / top
     - 0.09% / 0.07%
     - 0.09% / 0.06%
   * - cells of all levels
     - 96,920
     - 96,894
   * - flat timing, func setup slow / hold fast (ns)
     - 0.872 / 0.074
     - 0.734 / 0.074
   * - top share at a partition pin, worst (ns, budget 5.44)
     - 4.675
     - 4.785
   * - descriptor latency, every instance and grant phase
     - 9 cycles
     - 9 cycles

The partition's layout did not change. The top was laid out again against
the partition's budget view, which costs it setup slack on its own paths
(record pipe to regression, and a waveform-table SRAM read) but holds every
partition pin inside the budget set (``runs/views-corners.rst``). The
mutant score rose with the arbitration run and the checks of outputs in
every cycle (``runs/mutants.rst``).

Not checked
-----------

* Metal density: sign-off's DRC reports it as not checked, and the flow adds
  no metal fill.
* The release run of the partition leaves out the kit's extra DRC rules, as
  sign-off does at a release of over 10,000 cells; the run of signoff-3
  includes them.
