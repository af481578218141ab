Full sign-off runs
==================

The sign-off command ran every check on both levels from the layouts that
``make layouts`` builds at the commit named in the README, the partition
first, each with ``--record`` so that ``runs/signoff.csv`` holds its
figures.

Partition
---------

::

  PASS  bench        11 of 11 items passed, 46 s
  PASS  crossings    3 of 3 items passed, 47 s
  PASS  equiv        6 of 6 items passed, 52 s
  PASS  slack        36 of 36 items passed, 60 s
  PASS  coverage     3 of 3 items passed, 80 s
  PASS  gatesim      16 of 16 items passed, 332 s
  PASS  ir           2 of 2 items passed, 373 s
  PASS  lvs          10 of 10 items passed, 385 s
  PASS  rtl          7 of 7 items passed, 406 s
  PASS  drc          3 of 3 items passed, 851 s
  SIGNOFF OPEN baq_part (not signed off): 28 passed; open: mutants

.. list-table:: Partition figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow / hold slack, fast
     - 0.874 ns / 0.074 ns
   * - clock latency, skew, slew
     - 2.15 ns, 0.31 ns, 52 ps
   * - port skew
     - 0.12 ns
   * - power in the workload, static drop
     - 26.9 mW, 0.09% (1.0 mV)
   * - cell area, utilization (cells and macros over the core)
     - 569,065 um2, 72.8%

Two earlier attempts failed on the configuration rather than the design.
The first listed no crossing for the partition's own reset synchronizer
(``rst_n`` into ``u_reset_sync``), now listed as a reset crossing in
``func``. The gate-level runs failed from a random start until the
testbench let both resets fall after time 0 with ``test_mode`` high: the
simulator clears a register only on an edge of its reset, and a
synchronized reset that starts low gives none to the registers behind a
closed clock gate.

Top
---

The first full run of the top failed two checks that the later run passed.
``crossings`` found the end of scan chain 8 on another bit of the transport
register after the back end was rebuilt, and the entry now takes any bit of
it. ``levels`` read an older partial run of the partition, and the
configuration now names the partition's full run.

The later run:

::

  PASS  crossings    11 of 11 items passed, 76 s
  PASS  bench        13 of 13 items passed, 78 s
  PASS  slack        42 of 42 items passed, 79 s
  PASS  gatesim      18 of 18 items passed, 291 s
  PASS  ir           2 of 2 items passed, 420 s
  PASS  lvs          12 of 12 items passed, 534 s
  OPEN  mutants      1 of 2 items passed, 598 s
  PASS  drc          3 of 3 items passed, 820 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN baq_top (not signed off): 28 passed; open: mutants, levels

``levels`` is open only because the partition's own run is open.

.. list-table:: Top figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow / hold slack, fast
     - 1.500 ns / 0.078 ns
   * - clock latency, skew, slew
     - 3.22 ns, 0.31 ns, 53 ps
   * - port skew
     - 0.13 ns
   * - power in the workload, with each partition at its own run's power
     - 117.4 mW
   * - static drop
     - 0.07% (0.8 mV)
   * - cells of all levels
     - 96,920

The clock latency in this table is the figure that this run printed. It is
not the insertion delay to the top's registers, which is 4.62 ns at the slow
corner in the released layout (signoff-5, Elmira-BAQ integration, Clocks).

Clean checkout
--------------

``make signoff`` then ran in a fresh clone of commit e1d13cf with an empty
build folder (signoff-2). It rebuilt both levels to GDS, with DEF and GDS
byte-identical to those of signoff-1, and ran both sign-offs and the
project's own checks:

::

  SIGNOFF OPEN baq_part (not signed off): 29 passed; open: mutants
  SIGNOFF OPEN baq_top (not signed off): 29 passed; open: mutants, levels
  SCAN PASS: 2 chains
  SCAN PASS: 10 chains
  XPROP PASS: 1747 edges checked
  FLAT TIMING PASS
  PROBE PASS

The ``record`` check, which had only written the figures in signoff-1,
passed here, so the figures are within 2% of ``runs/signoff.csv``.
