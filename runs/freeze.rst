RTL freeze
==========

The RTL is frozen at commit 6f749f4, the last commit that changed a file
under ``rtl/``. Its last change (the terminal word's burst count restarting
at 1 on a word whose valid bit was cleared) came from a failing testbench
run. The runs since then changed the testbench, the flow and the
configuration, and found no fault in the RTL. From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, and CI
runs coverage with the bench.

The figures below are those of the layouts of the full sign-off runs
(signoff-1), built by the flow of commit 44860f7, and of the sign-off
reports of those runs. ``make signoff`` rebuilt the same layouts from a
clean checkout of commit e1d13cf (signoff-2).

.. list-table:: Both levels at the freeze
   :header-rows: 1

   * - figure
     - baq_part
     - baq_top
   * - synthesized cells
     - 22,059
     - 13,382 of its own
   * - routed cells
     - 28,523
     - 24,348 of its own
   * - standard-cell area (um2)
     - 569,065
     - 468,574 of its own
   * - macro area (um2)
     - 600,410 (four 512x64)
     - 6,704,433 (four partitions and two SRAMs)
   * - die (um)
     - 1,612.80 x 1,020.60
     - 1,984.80 x 4,169.34
   * - core area (um2)
     - 1,606,194
     - 8,248,315
   * - utilization, cells over the rows free of macros and halos
     - 53.5% at the floorplan, 59.9% routed
     - 31.7% of all top rows, routed
   * - utilization, cells and macros over the core (sign-off)
     - 72.8%
     - 87.0%

Coverage of lines and branches passed at both levels with the bench of the
freeze.
