Mutants
=======

Sign-off draws 30 mutants over all modules and 20 in control logic at each
level, and needs 26 and 14 caught. The draw of each level is the same in
every run below, since it follows the RTL's text.

.. list-table:: Mutants caught over all modules
   :header-rows: 1

   * - testbench
     - commit
     - baq_part
     - baq_top
     - control logic
   * - seven runs, real-valued model
     - 6f749f4
     - 23 of 30
     - 22 of 30
     - 18 of 20 (top)
   * - refined-frequency run, slot queues on every carrier, fine reset sweep
     - 70d8c6a
     - 23 of 30
     - 24 of 30
     - 20 of 20
   * - bit-exact acquisition model, threshold-edge run, nonzero seeds on every partition
     - a2e5287
     - 25 of 30
     - 25 of 30
     - passes at both levels

Each step answered survivors with better tests. The exact model caught the
three table and derotator mutants (a phase bit of a rotation table, a Booth
digit of the derotator), which change the energy by less than one step of
quality. The refined-frequency run caught a bit of the slope table and a
one-LSB error of the pilot phase, and the slot-queue and reset-sweep cases
caught a queue entry load and a handshake acknowledge.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no test at the ports sees it
   * - baq_part
     - ``streamer.sv``: a prefetch buffer word without reset
     - the word is written before it is read
   * - baq_part
     - ``ingress.sv``: ``sample_ptr`` without reset
     - every ring address is taken relative to this pointer, so the old
       value after a reset moves the data in the ring and nothing else
   * - baq_part
     - ``correlator.sv``: ``busy`` cleared at once
     - the control dispatches the next job only after the result, so the
       flag is redundant with its own state
   * - baq_part
     - ``streamer.sv``: a bit of the overrun compare
     - an overrun needs traffic outside the specification's rates and burst
       lengths, and the count of such events is not specified cycle by cycle
   * - baq_part, baq_top
     - ``part_ctrl.sv``: a bit of the dispatch rotation
     - the specification leaves the order of acquisitions free; only the
       launch cycle moves, by one grant period
   * - baq_top
     - ``event_counters.sv``: counter clock-gate enable stuck at 1
     - equivalent: the increment is 0 in a cycle without events
   * - baq_top
     - ``term_avg.sv``: the 40-cycle AHB wait limit changed to 8
     - legal traffic never keeps the queue busy for 8 cycles in a row, so
       neither limit is reached
   * - baq_top
     - ``config_copy.sv``: ``cfg_enable`` without reset
     - the enable's next value is gated by the copy of fabric ready, which
       the main reset clears, so it falls before the partitions leave reset
   * - baq_top
     - ``baq_top.sv``: ``scan_en`` stuck at 0 in a clock gate's test enable
     - visible only with ``scan_en`` high in functional mode, which the
       specification does not define

The misses stand in the pending list with these figures. The design was not
changed to remove a mutant.
