Mutants
=======

Sign-off draws 30 mutants over all modules and 20 in control logic at each
level, and needs 26 and 14 caught. The draw of each level is the same in
every run below, since it follows the RTL's text. The bench at the baq_part
level is the top's bench with the partition at ``dut.u_part0``, so its
partition mutants sit in ``u_part0`` alone.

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
   * - overrun run, with ``OVERRUNS`` read all along
     - 5d3aae7
     - 27 of 30
     - 27 of 30
     - 20 of 20 at both levels
   * - miss-limit run ``miss_hold``, on the ECO's patched RTL (``baq_top_eco1``)
     - 035666c
     - -
     - 27 of 30
     - 20 of 20
   * - updates through the bypass after a miss in ``miss_hold`` (``baq_top_eco1``,
       ``baq_top_spares``), the partition's bench unchanged
       (``baq_part_spares``)
     - ad5c62f
     - 27 of 30
     - 27 of 30
     - 20 of 20 at both levels
   * - no change to the benches; the 2.0 configurations read those of 1.2
       (``baq_part_v2``, ``baq_top_v2``, signoff-7)
     - e66293e
     - 27 of 30
     - 27 of 30
     - 20 of 20 at both levels
   * - no change to the benches; the 3.0 configurations read the RTL with
       the power patch (``baq_part_v3``, ``baq_top_v3``, signoff-8), open
     - 556e2b2
     - 24 of 30
     - 24 of 30
     - 17 and 19 of 20
   * - 3.1's added checks: abandoned read, resets behind drops, order with
       the pilot engine busy, limits changed under traffic, lapped pilot
       blocks (``baq_part_v3``, ``baq_top_v3``, signoff-9), open
     - 7de30a2
     - 24 of 30
     - 25 of 30
     - 17 and 19 of 20

Each step answered survivors with better tests. The exact model caught the
three table and derotator mutants (a phase bit of a rotation table, a Booth
digit of the derotator), which change the energy by less than one step of
quality. The refined-frequency run caught a bit of the slope table and a
one-LSB error of the pilot phase, and the slot-queue and reset-sweep cases
caught a queue entry load and a handshake acknowledge.

The row of 5f467aa comes from the sign-off runs ``mut-part`` and
``mut-top``, on which the closing run signoff-3 (d7ef899) rests. The last
row comes from the sign-off runs ``mut-part-2`` and ``mut-top-2`` of commit
5d3aae7 (``--only lock,design,bench,coverage,mutants``): the overrun run
catches the overrun compare of the partition (mutant 18, ``test=overrun``
in ``mutants.csv``), and the top keeps its three survivors. Coverage is
100% of lines (1,578) and branches (603) for the partition, and 99.6% of
lines and 99.1% of branches for the top. The mutant check took 287 s at the
partition and 624 s at the top.

The spared levels of release 1.2 read the RTL and bench of 1.0's partition
and 1.1's top, so their draws are the same. In signoff-6 they kept the same
survivors as ``baq_part`` and ``baq_top_eco1``, and the bypass pairs added
to ``miss_hold`` caught no mutant that the draw had left.

The ECO'd top of release 1.1 (row of 035666c, sign-off run ``baq_top_eco1``
of signoff-5) keeps the same three survivors as 1.0's top: the counter gate
enable, the reset of ``cfg_enable`` and ``scan_en`` in a gate's test enable,
answered below. Its draw comes from the patched RTL and holds no mutant of
the patched lines of ``term_avg``. Coverage is 99.6% of lines and 99.1% of
branches.

New checks and runs
-------------------

The bench now compares every data output in every cycle after the reset
has acted. Between transfers ``eP_iq``, ``eP_carrier`` and ``desc_data``
must hold the last transfer, or 0 since the main reset, and ``hrdata`` must
follow the outputs table of the interface, Top ports. A memory read that
ends without data, or that a main reset meets, leaves the expected write
answer unknown until the next read of that memory.

The model follows each partition's acquisition engine by the rule of the
specification, Slots and waveforms, Acquisition order. A slot is ready a
few cycles after the ring word that completes its 190-sample window, or
after the last record of the carrier's previous slot, which is its
descriptor less eight cycles. A job lasts 1,120 to 1,220 cycles from the
pick to the decision and 6 to 40 cycles for an invalid waveform, against
1,146 to 1,150 and 9 to 11 seen in every run. The model places a pick only
where one carrier is the pick for every cycle that the bounds allow, and
otherwise stops until the partition has no slot left. The picks of invalid
slots that no stream or pilot work of the partition can hold back must give
their descriptors in pick order.

The arbitration run gives carrier 1 of every partition a slot of a valid
waveform without a burst, alone, so that the engine takes it first after
the main reset, and then invalid slots to carriers 0 and 2 whose windows
complete about 230 and 460 cycles into that job. Both are ready when the
engine is free, and the order starts at carrier 2, so carrier 2's slot is
taken before carrier 0's although carrier 0 was ready first. The rotation
mutant of part 20 restarts at carrier 3 and the one of top 29 (in
``u_part3``) at carrier 0, and both take carrier 0 first::

    [3146] ERROR u_part0 took carrier 0 seq 0 before carrier 2 seq 0, against the acquisition order

The second half of that run builds the longest spell of the terminal
queue. Carriers 0 and 1 of every partition hold back the sample that
completes a missed slot or a window, and release it at fixed cycles after
an hclk edge, so that four seeds and then four updates enter the queue one
a cycle. A ``TERM_HI`` write reaches the ``clk`` domain as the seeds enter
and waits 14 cycles, behind the update of its own terminal, which comes
last. The bench checks that the updates' descriptors come 12 to 16 cycles
after the write's address phase. With the wait limit at 8 (top 4) the write
takes the port ahead of that update, and the terminal word keeps the miss
that the update added::

    [20611] ERROR terminal 217 word 90c000190c87, expected 80c000190c87

The overrun run gives each carrier a second slot 300 to 390 samples after
its first, with bit 6 of the second burst's ``n0`` set. The first bursts
(1,550 samples) stream at a quarter of the port each, and the second ones
are set up meanwhile, so that the ring write reaches each second burst's
first word a lap later while its previous stream still runs. The model
times every ring write by the sample that completes its word and every
stream read by the port cycles of the stream, and holds each read of
``OVERRUNS`` to the events that it is sure of (in ``mut-part-2``: 16
certain events and 818 reads checked). The stream of a
word written over before its read must carry the newer samples, and either
where the two cycles are too close to tell. The compare mutant of part 18
counts the write 16 words early::

    ERROR OVERRUNS read 8 between cycles 14797 and 14827, expected 4 to 4

Each new check was also run against a changed copy of the RTL outside the
repository, with these results.

.. list-table:: Checks against changed RTL
   :header-rows: 1

   * - check
     - change
     - result
   * - outputs between transfers
     - ``desc_data`` registered every cycle and cleared without a descriptor
     - fails with ``desc_data 0000000000000000 between descriptors``
   * - ``hrdata``
     - the clk-domain read data also driven in the confirm wait states
     - fails with ``hrdata 00001000, expected 00000000 in a wait state``
   * - acquisition order
     - rotation restarted at the carrier after the next one, or with bit 1 clear
     - fails in all four partitions
   * - terminal queue
     - AHB wait limit of 8 cycles
     - fails, terminal 217 has the update after the write
   * - overrun count
     - carrier 2's pending compare with bit 4 of the first word clear
     - fails with ``OVERRUNS read 8``, where 4 were expected

Limits of the new runs
----------------------

The record path does not reach the load that the interface, Shared
resources, describes. A partition's pilot engine runs the CORDIC for every
record, missed slots included, so its last records leave one every 28
cycles and 16 bursts that end together give 16 descriptors over about 84
cycles. The longest queue spell that traffic can build is then four seeds
and four updates, and the arbitration run reaches it only through release
cycles set for the present latencies. If those move, the bench reports the
misaligned round.

The descriptors of invalid slots show the pick order only while the pilot
engine is idle. The engine scans the carriers from the one after the one it
served last, so two records that wait for it can leave in the other order.
The model therefore checks the order only where no other slot of the
partition can have pilot work.

In the overrun run the last record of every second burst waits about 800
samples more than its conditions require, because the pilot engine takes
the ring distance modulo 2,048 and sees the last block as not yet written
once the ring has come round. That block is then read from written-over
samples, so the model leaves the refined frequency of these 16 bursts
unchecked. Traffic inside the specified rates never reaches this.

The overrun run drives slot starts closer than the slot spacing, with
bursts of supported length. A single burst longer than the ring bound
cannot be set up: every length that the header check accepts (540 to 775
symbols) keeps the bound of the specification, Streams (burst lengths), a
waveform of 776 or 900 symbols is invalid, and a slot of an invalid
waveform gives a descriptor with detect clear and no stream. The terminal
run checks both headers as invalid.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no test at the ports sees it
   * - baq_part
     - 2, ``streamer.sv``: a prefetch buffer word without reset
     - the word is written before it is read, and ``e_iq`` takes it only
       with ``e_valid``
   * - baq_part
     - 6, ``ingress.sv``: ``sample_ptr`` without reset
     - every ring address and slot reference is taken relative to this
       pointer, so the old value moves the data in the ring and shifts the
       ring-word boundaries by one to three samples
   * - baq_part
     - 14, ``correlator.sv``: ``busy`` cleared at once
     - the control dispatches the next job only after the result, so the
       flag is redundant with its own state
   * - baq_top
     - 3, ``event_counters.sv``: counter clock-gate enable stuck at 1
     - equivalent: the increment is 0 in a cycle without events
   * - baq_top
     - 21, ``config_copy.sv``: ``cfg_enable`` without reset
     - the enable's next value is gated by the copy of fabric ready, which
       the main reset clears, so it falls before the partitions leave reset
   * - baq_top
     - 27, ``baq_top.sv``: ``scan_en`` stuck at 0 in a clock gate's test
       enable
     - visible only with ``scan_en`` high in functional mode, which the
       specification does not define

Sign-off's equivalence proof for each survivor runs on the whole design
under a 20 s CPU limit. At the partition level the proofs of 2, 6 and 14
found no difference in 5 to 7 frames, and at the top the proofs of 3, 21
and 27 printed nothing within the limit. (Corrected in Release 3.3: the
last line of the partition's proofs is their first frame bound, after
which the command goes on, so the CPU limit stopped them too.) They therefore stay survivors rather than being replaced. The design
was not changed to remove a mutant.

The 3.0 draw takes in the patch's expressions, whose gate enables and kept
load conditions the bench's outputs do not show, and the bench stays as
released. The three attempts on the test side and the survivors are in the
run record of 3.0 (Mutants); the figures stand in the pending list.

Release 3.1
-----------

Release 3.1 keeps 3.0's RTL and layouts and extends the bench of the 3.x
configurations by ``eco/bench_v3.patch``, applied after the released bench
patch. The patch only adds: every run, stimulus and check of the released
bench stays, and the workload run is unchanged (``bench_cycles`` 43,826, as
in 3.0). ``make bench-v3-on-v2`` runs the extended bench on 2.0's RTL by
sign-off's design and bench checks, since 3.0 keeps 2.0's function.

.. list-table:: Checks added in 3.1
   :header-rows: 1

   * - run
     - check
     - specification
   * - ``reset_min``
     - a terminal read waits through the sweep after a main reset and is
       abandoned by a fabric reset while the ``clk`` domain still serves
       it; a read of ``SLOTS`` at the fifth ``hclk`` edge after the release
       must wait for it and then be served
     - interface, Register map; specification, Resets
   * - ``reset_main``
     - twelve main resets, 2 to 13 cycles behind a slot start that the
       cleared enable drops, with every counter and ``STATUS`` read after
       each
     - interface, Register map (counters cleared by the main reset only)
   * - ``arbitration``
     - the acquisition order while the pilot engine is busy: an invalid
       slot's descriptor must follow its pick within the header check and
       the record path, on four partitions where the order puts it before
       or after a valid job
     - specification, Slots and waveforms (Acquisition order), Records
   * - ``miss_hold``
     - a valid terminal misses five slots while ``AVERAGING`` changes
       under traffic (limits 3, 3, 0, 0 and 5), two of them with a burst
       present but below the threshold, and its word is read after each
     - specification, Terminal state (Update); interface, ``AVERAGING``
   * - ``overrun``
     - the refined frequency of the 16 second bursts, whose last pilot
       blocks are read a ring lap later, against the model's blocks of
       that lap
     - specification, Streams (Overruns)

The abandoned read catches the top's handshake mutant, whose pending edge
lasts one cycle, so that the read after the fabric reset is never taken::

    [28742] ERROR transfer at 100 never ends

Each check was also seen to fail on a bad input outside the repository: the
resets behind drops on event counters without reset (``read of 110 gave
00000001, expected 00000000``), the busy-engine order on a model that scans
the carriers backwards (``u_part3 took carrier 0 seq 2 after cycle 23675,
past its pick``), the changed limits on expected words computed with the
old limit and on a burst at full amplitude (``weak burst 1 of terminal 129
was detected``), and the lapped blocks on the burst's own samples (14 of 16
refined frequencies outside the model's tolerance).

The busy-engine order allows 200 cycles of pilot work behind an invalid
slot's record. That allowance is the design's and not a figure of the
specification, which leaves the pilot engine's order across carriers open,
so two invalid slots swapped with the engine busy, 6 to 40 cycles apart, do
not show. The lapped blocks hold noise alone, so the refined frequency of
those 16 bursts is checked within about 57 units of 2^-18 cycle per symbol,
against 8.9 for a block of the burst's own samples, and 2 of the 16 would
also match the burst's own samples. The overrun run still prints the
released line that leaves 16 refined frequencies unchecked, before the new
line that checks them.

.. list-table:: Survivors of 3.0 and what became of them in 3.1
   :header-rows: 1

   * - level
     - mutant
     - 3.1
   * - baq_part
     - 2, ``streamer.sv``: a buffer word of carrier 1 without reset
     - survives. By a reading of the RTL the word is written after each
       reset before it is read, as in 1.0 (Survivors above)
   * - baq_part
     - 3, ``part_ctrl.sv``: ``evt_dropped`` without reset
     - survives the resets behind drops. By a reading of the RTL the
       register is clocked during the reset, since both clocks run then
       (integration manual, Resets), and takes the cleared ingress's 0 at
       the first edge, while the top's counters are still in reset
   * - baq_part
     - 15, ``correlator.sv``: ``busy`` cleared by a stuck result
     - survives. By a reading of the RTL the control leaves its run state
       only on the result, so the flag is redundant with that state
   * - baq_part
     - 25, ``correlator.sv``: ``issue_word`` kept under its gate
     - survives. By a reading of the RTL the kept value is loaded only in a
       cycle where the gate is open without its load condition, which only
       the gate's test pin brings about
   * - baq_part
     - 26, ``part_ctrl.sv``: ``rotation`` kept under its gate
     - survives the busy-engine order, for the same reason as 25
   * - baq_part
     - 29, ``bin_combiner.sv``: a power gate enable held high
     - survives. Power only, and sign-off's proof is undecided
   * - baq_top
     - 2, ``event_counters.sv``: a counter gate enable held high
     - survives. Power only, since the increment is 0 without events
   * - baq_top
     - 6, ``bin_combiner.sv``: an energy gate enable held high
     - survives. Power only
   * - baq_top
     - 20, ``baq_ring_ram.sv``: the read flag also set by a write
     - survives. By a reading of the RTL and the SRAM model the owner
       pipeline gives the flag to no reader, and the read data register
       reloads the word that the SRAM still holds from its last read
   * - baq_top
     - 22, ``config_copy.sv``: ``cfg_enable`` without reset
     - survives the resets behind drops, as in 1.0 (Survivors above)
   * - baq_top
     - 27, ``baq_top.sv``: ``scan_en`` stuck at 0 in a gate's test enable
     - survives. It shows only with ``scan_en`` high
   * - baq_top
     - 30, ``handshake_response.sv``: the pending edge lost
     - caught by ``reset_min``, the abandoned read

With the bench of 3.1 the mutants stand at 24 of 30 at ``baq_part_v3`` and
25 of 30 at ``baq_top_v3`` (signoff-9, at 825317e). Every
survivor left either needs a test pin high, changes only power, or by the
reading above cannot reach a port, so no check at the ports can answer it,
and both configurations keep their pending rows.

Release 3.2
-----------

Release 3.2 extends the bench of the 3.x configurations again, by
``eco/bench_v3_2.patch`` after the patch of 3.1, with checks of ``STATUS``
bit 0 and of the other rules of the specification (Resets) at their exact
edges. The run record of 3.0 (Release 3.2) lists them, the bad inputs on
which each was seen to fail, and each rule of that section with the run
that checks it.

.. list-table:: Mutants with the benches of 3.1 and 3.2
   :header-rows: 1

   * - configuration
     - 3.1 (signoff-9, release-8)
     - 3.2 (signoff-10, release-9)
   * - ``baq_part_v3``, all modules
     - 24 of 30
     - 24 of 30
   * - ``baq_top_v3``, all modules
     - 25 of 30
     - 25 of 30
   * - control logic
     - 17 and 19 of 20
     - 17 and 19 of 20

Every mutant has the verdict of 3.1 at both configurations, with one
change of kind: the top's mutant 30 (the handshake's pending edge lost),
which the abandoned read of 3.1 caught, now ends as hung, which sign-off
counts as caught. A build of the extended bench on sign-off's mutated
netlist, outside the repository, shows why: the abandoned read still fails
(``transfer at 100 never ends``), and the slave then holds every later
transfer, so the checks that 3.2 adds after it wait out their limits until
the bench's watchdog stops the run at 2 ms. None of the eleven survivors is caught. The added checks
look at the slave's edges, the synchronizers and the reset's assertion, and
none of the survivors lies on those paths, so the survivors table of 3.1
stands and the pending rows keep their figures and causes.

Release 3.3
-----------

Release 3.3 keeps the bench of 3.2 and looks at why sign-off keeps the
eleven survivors. Elmira-BAQ releases (Release 3.3) gives the table of what
ended each survivor's proof and set-aside analysis, with the log lines and
times. In short:

- At both 3.x configurations the check's proof stops at 20 s of CPU and its
  set-aside analysis at 16 s (partition) or 50 s (top), whatever the
  patience: the same at 2 and 4, at 16, and at the raised 76 and 28. The
  last line of a stopped proof is often its first frame bound, after which
  the command goes on. At the top, every survivor's proof is stopped
  before it prints a line.
- Run again without the limit, the proofs ended by themselves after 13 s
  to 746 s: part 15 is then proved equivalent (119 s), parts 2, 25 and 26
  end undecided at the command's own 60 s bound, and top 2, 6, 20 and 27
  are found different (95 s to 129 s). Top 22's had no verdict after
  40 minutes. Of the set-aside analyses only part 26's ended (a
  difference in frame 348, with ``test_mode`` free); the others had none
  after 17 to 33 minutes.
- No survivor was decided equivalent or set aside in the raised run, so
  sign-off drew no replacement and the bench needs no new test.
- ``make mutant-proofs-v3`` proves five survivors unchanged at their
  unit's outputs with ``test_mode`` and ``scan_en`` low (part 25 and 26,
  top 2, 6 and 27), and finds the caught part 0 different. For part 2,
  part 15 and top 22 its proof gave no answer within 1,800 s.

.. list-table:: Mutants with the patience of 1.0 and with 3.3's
   :header-rows: 1

   * - configuration
     - patience 2 and 4 (mutants-patience-1)
     - patience 76 and 28 (mutants-patience-2)
   * - ``baq_part_v3``, all modules
     - 24 of 30, check 475 s
     - 24 of 30, check 557 s
   * - ``baq_top_v3``, all modules
     - 25 of 30, check 690 s
     - 25 of 30, check 784 s
   * - control logic
     - 17 and 19 of 20
     - 17 and 19 of 20

Both runs shared the machine with other work, so the check's times differ
by load alone; each verdict is the same, mutant for mutant. The control
draw keeps its survivors (part 95, 98 and 101, top 99), above its bar of
14 of 20.
