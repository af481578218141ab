Flat timing
===========

The project's flat timing check (``make flat-timing``) read the final
netlists of both levels and the parasitics that sign-off extracted in the
full runs (signoff-1), each partition instance's with its own path, and
timed the whole die in both modes at the slow and fast corners with 5%
derates. Every net was annotated. It passed.

::

  mode   corner setup wns  setup tns failing  hold wns   hold tns failing unannotated
  func   slow      0.872      0.000      0     0.228      0.000      0           0
  func   fast      3.432      0.000      0     0.074      0.000      0           0
  shift  slow     25.788      0.000      0     0.228      0.000      0           0
  shift  fast     28.382      0.000      0     0.074      0.000      0           0

Each instance's in-context slack is the worst path that starts or ends at
one of its pins. The partition's share of a boundary path is set against
its 3.0 ns, and the top's share against the 5.44 ns that the budget set
leaves it after its uncertainty (36.40 ns in shift).

.. list-table:: In-context slack at the slow corner, func
   :header-rows: 1

   * - instance
     - setup slack (ns)
     - hold slack (ns)
     - inside (ns)
     - outside (ns)
   * - ``u_part0``
     - 2.614
     - 0.412
     - 1.874
     - 4.510
   * - ``u_part1``
     - 2.626
     - 0.396
     - 1.865
     - 4.675
   * - ``u_part2``
     - 2.589
     - 0.436
     - 1.904
     - 4.531
   * - ``u_part3``
     - 2.611
     - 0.413
     - 1.908
     - 4.512

The four instances lie within 0.04 ns of each other inside and 0.17 ns
outside, so the farthest one meets the same budget set as the nearest.
At the fast corner the worst hold slack at a boundary is 0.126 ns
(``u_part1``, func) and 0.106 ns (``u_part0``, shift).

An earlier run on the layouts of route-3 failed at one pin, where the top
took 5.478 ns to ``u_part3/wave_data[2]``; the cause and fix are in the
back-end record.
