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
   * - outputs checked in every cycle, acquisition order, terminal-queue spell with an AHB write
     - 5f467aa
     - 26 of 30
     - 27 of 30
     - passes at both levels

Each step answered survivors with better tests. The exact model caught the
three table and derotator mutants (a phase bit of a rotation table, a Booth
digit of the derotator), which change the energy by less than one step of
quality. The refined-frequency run caught a bit of the slope table and a
one-LSB error of the pilot phase, and the slot-queue and reset-sweep cases
caught a queue entry load and a handshake acknowledge.

Survivors
---------

The runs of commit 5f467aa (``--only bench,mutants``, folders mut-part and
mut-top) catch the two dispatch-rotation mutants through the acquisition
order of invalid slots, whose descriptors follow the engine's order, and the
8-cycle AHB wait limit through a TERM_HI write into a queue spell whose last
update is of the same terminal. The checks of outputs between transfers
(``eP_iq``, ``eP_carrier``, ``desc_data`` and ``hrdata`` in every cycle) are
in every run. The overrun compare is not caught, since no run yet drives
traffic outside the specified rates.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - outcome
   * - baq_part
     - ``part_ctrl.sv``: a bit of the dispatch rotation
     - caught by the arbitration run
   * - baq_top
     - ``part_ctrl.sv`` of ``u_part3``: a bit of the dispatch rotation
     - caught by the arbitration run
   * - baq_top
     - ``term_avg.sv``: the 40-cycle AHB wait limit changed to 8
     - caught by the arbitration run; the specification (Interface, Shared
       resources) argues that legal traffic keeps the queue busy for at
       most 36 cycles, so the limit itself is reached only during the sweep
   * - baq_part
     - ``streamer.sv``: a bit of the overrun compare
     - survives; the specification now defines an overrun event, but no
       run drives slot starts closer than the slot spacing
   * - baq_part
     - ``streamer.sv``: a prefetch buffer word without reset
     - survives; the word is written before it is read after every reset,
       so no port shows it
   * - baq_part
     - ``ingress.sv``: ``sample_ptr`` without reset
     - survives; every ring address is taken relative to this pointer, so
       the old value after a reset moves the data in the ring and nothing
       else
   * - baq_part
     - ``correlator.sv``: ``busy`` cleared at once
     - survives; the control dispatches the next job only after the
       result, so the flag is redundant with its own state
   * - baq_top
     - ``event_counters.sv``: counter clock-gate enable stuck at 1
     - survives; equivalent, the increment is 0 in a cycle without events
   * - baq_top
     - ``config_copy.sv``: ``cfg_enable`` without reset
     - survives; the enable's next value is gated by the copy of fabric
       ready, which the main reset clears, so it is low from the first
       edge in reset
   * - baq_top
     - ``baq_top.sv``: ``scan_en`` stuck at 0 in a clock gate's test enable
     - survives; visible only with ``scan_en`` high in functional mode,
       which the specification does not define

Sign-off replaces a mutant that a proof shows to change no output. For the
survivors judged equivalent or unobservable the proof ran on the whole
design under a limit of 20 s of processor time and printed nothing (its log
under ``mutants/proofs`` is empty), so they count as survivors, not as
proved. The design was not changed to remove a mutant, and the draw was
never changed.
