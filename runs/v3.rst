Release 3.0: register power of the partition
============================================

Release 3.0 lowers the partition's power at the RTL with the plan of the
implementation manual (Register power of release 3.0). Its RTL is 2.0's
with one more patch (``eco/power.patch``), which puts 70 more register
groups behind clock gates of the existing wrapper. The partition is
synthesized and laid out anew inside 2.0's outline, and the top keeps 2.0's
routed layout with the 3.0 partition's views and GDS. The spare stage runs
on both. ``make v3`` builds it beside 1.0 to 2.0, which are rebuilt byte for
byte.

The figures below come from signoff-8, a ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of a5a1cb1 with an empty build
folder, and from release-7, the release runs of ``baq_part_v3`` and
``baq_top_v3`` on its layouts. The 2.0 columns are 2.0's runs in signoff-8,
which rebuilt 2.0 byte for byte. Register activity is that of partition 0 in
the workload (``make register-power``), and tree figures are from ``make
clock-report`` on the sign-off runs, without derate.

Sign-off
--------

signoff-8 rebuilt every release from the clean clone. The DEFs of 1.0,
1.1, 1.2 and 2.0 have the checksums of the earlier releases' builds, and
those of 3.0 equal the working build's. Its verdicts::

  SIGNOFF PASS baq_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
  SIGNOFF PASS baq_part_spares: 30 passed; not applicable: lock, rebuilt, levels, record
  SIGNOFF PASS baq_part_v2: 30 passed; not applicable: lock, rebuilt, levels, record
  SIGNOFF PASS baq_top: 30 passed; not applicable: lock, frozen, rebuilt, record
  SIGNOFF PASS baq_top_eco1: 31 passed; not applicable: lock, rebuilt, record
  SIGNOFF PASS baq_top_v2: 31 passed; not applicable: lock, rebuilt, record

``lock`` had nothing to compare in the clone, which lies outside the
project's folder. Three runs did not finish as committed:

- ``baq_top_spares`` was killed by the system when five tops ran side by
  side with an antenna deck and memory ran out. ``make signoff`` now runs
  the tops three and two at a time (84c29b9), and the run was repeated
  beside the 3.0 top in the same clone::

    SIGNOFF PASS baq_top_spares: 31 passed; not applicable: lock, rebuilt, record
- ``baq_part_v3`` and ``baq_top_v3`` failed ``design``, which refused the
  bench checker of the first attempt on the mutants (Mutants), and the
  top's ``levels`` followed the partition. Repeated in the same clone with
  the bench as released and the pending rows of 556e2b2::

    SIGNOFF OPEN baq_part_v3 (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, record
    SIGNOFF OPEN baq_top_v3 (not signed off): 29 passed; open: mutants, levels; not applicable: lock, rebuilt, record

  ``levels`` at the top is open because the partition's own run is.

The project's own checks on the 3.0 top all passed in signoff-8: ten chains
shifted (the longest 2,903 flip-flops, as in 2.0), four-state reset on the
spared netlists (1,747 edges), flat timing in both modes, latency 9 cycles
on every instance, the floorplan check with 0 failures, the spare cover of
both levels, the equivalence with 2.0, and the boundary antenna deck on the
3.0 top's GDS (786 s, 0 markers). Both 3.0 configurations met their goals
(``power_mw`` at most 20.0 and 90.0 mW, the partition's ``clock_power_mw``
at most 5.10 mW, the workload and the die), their frozen ports, pins, pin
order and outline against 2.0's routed databases, and their faults.

Plan against run
----------------

The plan took 85% of each unit's power spent clocking registers that keep
their value. The saving by unit is the unit's register power in the two
sign-off runs, and the clock network that of sign-off's power check.

.. list-table:: Expected savings of the plan against the runs (mW)
   :header-rows: 1

   * - part
     - 2.0
     - 3.0
     - saving
     - expected
   * - ring controllers, registers
     - 2.759
     - 0.901
     - 1.858
     - 1.9
   * - ``u_bin_combiner``, registers
     - 5.787
     - 4.555
     - 1.232
     - 1.1
   * - ``u_correlator``, registers
     - 2.305
     - 1.902
     - 0.403
     - 0.7
   * - ``u_streamer``, registers
     - 1.133
     - 0.429
     - 0.704
     - 0.55
   * - ``u_pilot_extractor``, registers
     - 1.042
     - 0.702
     - 0.340
     - 0.45
   * - ``u_part_ctrl``, registers
     - 0.543
     - 0.036
     - 0.507
     - 0.45
   * - ``u_ingress``, registers
     - 1.009
     - 0.766
     - 0.243
     - 0.15
   * - clock network
     - 4.448
     - 3.219
     - 1.229
     - 1.2
   * - other logic
     - 4.230
     - 4.279
     - -0.049
     - -0.3
   * - partition ``power_mw``
     - 24.385
     - 17.922
     - 6.463
     - 6.2 (18.2 mW)

The correlator saved least against its plan. Its window and pair buses
change in 47% of cycles, so their gates stay open for about half the run,
and its lane registers were already gated. The streamer and the
controller saved more, because their counters and boundary registers
change in under 4% of cycles. The comparators of the data-driven gates
cost less than planned.

Registers and groups
--------------------

In the workload the registers of partition 0 are clocked 1,165 times in an
average cycle (2.0: 2,505), out of 5,477, and their bits change
19,105,325 times over the 44,462 cycles in both releases: every register
takes the same values in every cycle. Registers clocked with no new value
fell from 27.1% of register-cycles to 3.5%. The tables by unit and by group
of both releases are in Register power by unit and group, generated by
``make register-power``. A group's changed share is the share of cycles in
which any of its registers changes, so it grows with the group, and 3.0's
groups are the gates' where 2.0's were buses.

.. list-table:: Registers by unit in the workload
   :header-rows: 1

   * - unit
     - behind gates, 2.0
     - behind gates, 3.0
     - clocked a cycle, 2.0
     - clocked a cycle, 3.0
   * - ring controllers (4)
     - 0 of 600
     - 584
     - 600.0
     - 96.6
   * - ``u_bin_combiner``
     - 1,388 of 1,781
     - 1,727
     - 883.0
     - 593.2
   * - ``u_correlator``
     - 464 of 751
     - 614
     - 368.9
     - 260.3
   * - ``u_streamer``
     - 636 of 843
     - 843
     - 216.2
     - 35.8
   * - ``u_pilot_extractor``
     - 513 of 673
     - 598
     - 175.8
     - 93.4
   * - ``u_part_ctrl``
     - 409 of 531
     - 524
     - 122.1
     - 7.5
   * - ``u_ingress``
     - 192 of 296
     - 261
     - 137.4
     - 76.1
   * - ``u_reset_sync``
     - 0 of 2
     - 0
     - 2.0
     - 2.0

The bin combiner's rings (1,024 registers, 3.5 mW) shift in every cycle in
which they are clocked and remain its largest item.

Function
--------

``make equivalence-v3`` proves the 3.0 partition's synthesized netlist equal
to 2.0's RTL register by register, each library clock gate read as its
registers' enable. Its last line::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
  mode strict, register by register, assuming control_rule: off (glitches on
  clocks and resets are not looked for); clock_gates: as_enables (a library
  clock gate may stand for the enable of its flip-flops); boxes, compared
  at their pins alone: 4

What the proof leaves out: glitches on clocks and resets, which the static
timing of the gates' enables covers instead; the four ring SRAMs, compared
at their pins; and the netlist after scan insertion and layout, which
sign-off's ``equiv`` compares with the synthesized one. No input is held,
so test mode and scan enable are compared too. That is why every gated
block keeps its load condition: without it a register behind a gate that
test mode holds open would load where 2.0's holds, and the first versions of
the patch failed the proof on exactly that (``pilot_rd_addr``). The proof
was seen to fail (``data differs``) with one gated register's data pin tied
low, which is the configuration's fault entry.

The bench and model pass unchanged on 3.0 in every test. The latency probe
gives 9 cycles on every instance and grant phase, and the correlator 1,087
cycles a burst at worst (``make probe-v3``).

Mutants
-------

The bench, which 3.0 keeps as released, catches 24 of 30 drawn mutants at
``baq_part_v3`` and 24 at ``baq_top_v3`` against the bar of 26 (2.0: 27 at
both). The patch adds many expressions to the draw whose change the bench
cannot see:

- a gate enable held high, which keeps the function and costs only power.
  Sign-off replaces such a mutant when its proof shows no output change,
  and left three undecided (the bin combiner's power gate in the
  partition, its energy gate and the event counters' gate at the top);
- a load condition kept inside a gated block, reached only in cycles the
  bench's outputs do not expose (``issue_word`` and ``rotation``).

The other survivors are lost resets and conditions, one in a register that
3.0 gates (``evt_dropped``) and the rest in 2.0's code: the streamer's
buffer word, the correlator's busy flag, the ring's read flag, the
configuration enable, a handshake and a scan-enable term.

Three attempts were made on the test side, since the design and the draw
stay as they are:

1. A checker bound to every clock gate cell failed a run in which a gate
   never closed, and with ``+gates_open`` held the added gates open, as test
   mode does, in two more runs of the workload and arbitration tests. It
   caught 26 of 30 at both configurations, but sign-off's design check
   refuses it: the bench may not reach inside the design, and 14 runs
   exceed the 12 allowed. It was taken out.
2. Test mode held low with scan enable in ``[[inserted]]``, so that
   mutants seen only through a gate's test pin are set aside: 24 and 24,
   unchanged, since the survivors above show without the test pin. It was
   taken out.
3. A run of the bench with test mode forced high after reset, every gate
   open, to reach the kept load conditions through the ports: the design
   itself fails it (``desc_data`` between descriptors), since 2.0's own
   gated registers load in every cycle with their gate open, so it cannot
   serve as a test.

Both configurations therefore carry a pending row for their mutants, and
their sign-off runs end in SIGNOFF OPEN. release-7, ``signoff run
--release`` at 80dcd22 on the layouts of signoff-8, passed 30 checks at each
configuration and failed on the mutants alone (and at the top on
``levels``, which follows the partition), since a release allows nothing
open::

  SIGNOFF FAIL baq_part_v3 (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, levels
  SIGNOFF FAIL baq_top_v3 (not signed off): 30 passed; failed: mutants, levels; not applicable: lock, rebuilt

``make handoff`` in the same clone wrote the 3.0 set, 17 files with a
manifest at 80dcd22. The landing checks of 80dcd22 passed in a clean clone
with an empty home folder, 19 of 19 in 21 minutes beside the release runs.

Clock tree
----------

Each clock gate is moved to the centre of its registers before the tree is
built (``cts_place_gates``). After the tree, 11 of the 128 gates drive their
leaf cells directly. The rest keep the builder's buffer, 99 because the gate
alone would exceed the leaf slew of 150 ps, 15 because the registers'
arrivals would spread past the skew limit and 3 for their loads.

.. list-table:: Partition ``clk`` tree, 2.0 against 3.0 (slow corner, plain)
   :header-rows: 1

   * - figure
     - 2.0
     - 3.0
   * - cells, clock gates included
     - 984 (926 buffers, 58 gates)
     - 1,147 (1,019 buffers, 128 gates)
   * - by type
     - buf_1 17, buf_2 440, buf_4 240, buf_8 211, buf_16 18
     - buf_1 74, buf_2 438, buf_4 215, buf_8 275, buf_16 17
   * - depth at the registers
     - 6 to 7
     - 7 to 8
   * - single-load cells
     - 69
     - 141
   * - insertion at the registers, mean
     - 1.217 ns
     - 1.558 ns
   * - register skew
     - 0.124 ns
     - 0.142 ns
   * - clock network power, typical
     - 4.448 mW
     - 3.219 mW

The tree is deeper and slower than 2.0's, and its power is lower. A gate
among its registers takes its clock from a leaf buffer and drives a subtree
of its own, so its registers sit one gate and one or two buffers below the
ungated ones, and the builder delays every other branch to match. With the
gates left where placement put them (v3-cts-1) the tree grew to 1,217 cells
and 1.629 ns, so the move stays. The 0.32 ns of extra insertion reaches the
top through the partition's timing views: the worst hold path of the top
runs from a west sample port into a partition, with +0.027 ns at the fast
corner (2.0: +0.088 ns). Flat timing, which reads both levels as extracted,
gives +0.062 ns in ``func`` and +0.043 ns in ``shift``.

The top keeps 2.0's layout and trees. Its trees draw 2.675 mW (2.0: 2.658 mW)
and its ``clk`` tree is 2.0's, and the two tree targets of 2.0 stay open with their figures in the
pending list.

Timing, area and drop
---------------------

.. list-table:: ``baq_part``, 2.0 against 3.0 (signoff-8)
   :header-rows: 1

   * - figure
     - 2.0
     - 3.0
   * - placed cells
     - 27,345
     - 28,448
   * - logic cells
     - 20,996
     - 21,605
   * - cell area (um2)
     - 556,580
     - 571,509
   * - wire length (um)
     - 1,620,646
     - 1,698,403
   * - power in the workload (mW)
     - 24.385
     - 17.922
   * - clock network
     - 4.448
     - 3.219
   * - sequential
     - 14.587
     - 9.301
   * - combinational
     - 4.230
     - 4.279
   * - macros and partitions
     - 1.119
     - 1.123
   * - leakage (mW)
     - 0.0084
     - 0.0087
   * - clk insertion, mean at slow (ns)
     - 1.209
     - 1.533
   * - clock skew (ns)
     - 0.238
     - 0.246
   * - clock slew at typical (ps)
     - 98
     - 95
   * - setup, func, slow (ns)
     - +0.913
     - +0.609
   * - hold, func, fast (ns)
     - +0.053
     - +0.062
   * - setup, shift, slow (ns)
     - +32.213
     - +31.909
   * - hold, shift, fast (ns)
     - +0.053
     - +0.062
   * - static drop (%)
     - 0.089
     - 0.060


.. list-table:: ``baq_top``, 2.0 against 3.0 (signoff-8)
   :header-rows: 1

   * - figure
     - 2.0
     - 3.0
   * - placed cells
     - 21,754
     - 21,722
   * - logic cells
     - 12,901
     - 12,901
   * - cell area (um2)
     - 439,792
     - 439,375
   * - wire length (um)
     - 1,889,866
     - 1,889,784
   * - power in the workload (mW)
     - 105.974
     - 80.226
   * - clock network
     - 2.658
     - 2.675
   * - sequential
     - 4.984
     - 4.985
   * - combinational
     - 0.788
     - 0.876
   * - macros and partitions
     - 97.544
     - 71.690
   * - leakage (mW)
     - 0.0058
     - 0.0058
   * - clk insertion, mean at slow (ns)
     - 1.959
     - 1.959
   * - clock skew (ns)
     - 0.263
     - 0.263
   * - clock slew at typical (ps)
     - 94
     - 94
   * - setup, func, slow (ns)
     - +1.213
     - +1.218
   * - hold, func, fast (ns)
     - +0.088
     - +0.027
   * - setup, shift, slow (ns)
     - +27.521
     - +27.522
   * - hold, shift, fast (ns)
     - +0.088
     - +0.027
   * - static drop (%)
     - 0.062
     - 0.062

Written by ``scripts/release_table.py`` from the signoff-8 reports of
``baq_part_v2``, ``baq_part_v3``, ``baq_top_v2`` and ``baq_top_v3``. The
partition's cells grew by 634 in synthesis (gates and comparators) and by
1,103 placed, with the spares, and its cell area by 2.7% inside the same
outline. The top's power
falls by the four partitions' 25.8 mW. Its own cells draw as in 2.0, plus the
spares' leakage.

Spares
------

The partition's reach follows its own worst setup slack of +0.611 ns, on a
path that the streamer's state registers launch through their new gate
0.4 ns late, and comes to 200 um with 36 clusters (2.0: 370 um, 12). The top
keeps 530 um from 2.0's +1.213 ns, with 15 clusters (2.0: 480 um, 17).
The cover check measured 194.2 um at worst and 145.7 um at the 95th
percentile in the partition (bars 200 and 160 um), and 517.3 and 367.0 um at
the top (530 and 380 um).

Trials
------

v3-trial-1
   The first 3.0 partition sized its die from its own cell area, 8 um wider
   and 4 um taller than 2.0's, which moved every pin. The top's extraction
   then failed on 229 nets to the partitions (``cannot order``). The
   floorplan now takes a release's outline whole (``die_size``), and 3.0
   gives 2.0's.

v3-trial-2
   The layout inside 2.0's outline: 17.919 mW, +0.611 / +0.062 ns
   (``--only power,slack,clocks``). Its slack gave the partition's spare
   reach.

v3-cts-1
   Gates left where placement put them, at commit 68e5adc, judged by
   ``make clock-tree`` after the tree's repair: 1,217 cells, 1.629 ns.
   Undone at the next commit.

v3-top-1
   The spared 2.0 top with the spared 3.0 partition's views,
   ``--only slack,clocks``: +1.218 / +0.027 ns.

Not checked
-----------

- The tree targets of 2.0 at the top stay open, since the top keeps 2.0's
  trees.
- Mutants of the load conditions kept in blocks behind 2.0's gates, such
  as the ingress sample pointer, are reached only in test mode, which the
  bench does not run (a control mutant survived there).

Release 3.1
-----------

Release 3.1 signs off 3.0's layouts with a bench that answers the
mutants' survivors where the ports can see them. The RTL, layouts, GDS and
views are 3.0's. The bench of the 3.x configurations gains
``eco/bench_v3.patch`` (7de30a2), applied by make after the released bench
patch, which adds five checks to five existing runs and changes none: an
abandoned terminal read across a fabric reset, main resets behind dropped
slot starts, the acquisition order while the pilot engine is busy, miss
limits changed under traffic with a present but undetected burst, and the
refined frequency of the 16 overrun bursts (the run record Mutants, Release
3.1). The runs stay at twelve, and the workload run and its figures repeat.
1.0 to 2.0 keep the released bench.

The extended bench also passes on 2.0's RTL: ``make bench-v3-on-v2`` in
the clean clone of 825317e ran sign-off's design and bench checks on a copy
of the ``baq_top_v2`` configuration pointed at it (run ``bench-v3-on-v2``)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 62 s
    figures: bench_cycles=43826 bench_lost_samples=0 bench_missed_bursts=0 bench_ahb_max_wait=13

.. list-table:: Mutants caught with the bench of 3.0 and of 3.1
   :header-rows: 1

   * - configuration
     - 3.0 (signoff-8)
     - 3.1 (signoff-9)
   * - ``baq_part_v3``, all modules
     - 24 of 30
     - 24 of 30
   * - ``baq_top_v3``, all modules
     - 24 of 30
     - 25 of 30
   * - control logic
     - 17 and 19 of 20
     - 17 and 19 of 20

The abandoned read catches the top's handshake mutant. The other checks
catch no survivor of the draw, and by a reading of the RTL none of the
eleven that are left can reach a port in functional use: three gate enables
held high change only power, two load conditions kept under gates and one
scan-enable term show only with a test pin high, and the lost resets of
``evt_dropped``, ``cfg_enable`` and a buffer word, the busy flag and the
ring's read flag are each reloaded or redundant before any output reads
them. Each is given in the run record Mutants (Release 3.1). Both configurations therefore keep their pending
rows, and 3.1 is not signed off.

signoff-9, a ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
825317e with an empty build folder, rebuilt 1.0 to 3.0 byte for byte. The
DEF and GDS of every level and the 3.0 partition's Liberty views equal
signoff-8's, so 3.1's layouts are 3.0's, and the record of sign-off figures
came out unchanged. 46 of its 48 steps passed, every project check among
them. The seven configurations of 1.0 to 2.0 ended in SIGNOFF PASS and the
3.0 pair in SIGNOFF OPEN::

    SIGNOFF OPEN baq_part_v3 (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, record
    SIGNOFF OPEN baq_top_v3 (not signed off): 29 passed; open: mutants, levels; not applicable: lock, rebuilt, record

release-8, ``signoff run --release`` at both 3.0 configurations in the same
clone, passed 30 checks at each and refused the open mutants (and, at the
top, ``levels``, which follows the partition)::

    SIGNOFF FAIL baq_part_v3 (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, levels
    SIGNOFF FAIL baq_top_v3 (not signed off): 30 passed; failed: mutants, levels; not applicable: lock, rebuilt

The figures repeat those of 3.0: 17.922 and 80.226 mW, +0.609 / +0.062 ns at
the partition and +1.218 / +0.027 ns at the top, flat timing and the ten
chains passed, and the boundary antenna deck gave 0 markers on the top's GDS
(857 s). ``make handoff`` in the same clone wrote the 3.1 set, 17 files with
a manifest at 825317e. The landing checks of 825317e passed in a clean clone
with an empty home folder, 19 of 19 in 1,417 s beside the sign-off runs.
Worst paths of each level and mode now holds both 3.0 levels from
signoff-9, among them the top's hold of +0.027 ns from ``w1_terminal[4]``
into ``u_part1``, which the integration manual (Port timing) gives to the
chip.

Release 3.2
-----------

Release 3.2 corrects two statements of the specification (Resets) about
``STATUS`` bit 0 and checks the corrected text at the ports. A reading of
the top's RTL against that section found them, and the bench confirmed
both on 3.0's RTL before the text was committed. The RTL, layouts, GDS and
views are 3.1's, and the RTL of the slave is unchanged since 1.0, so the
old statements were wrong for every release.

Findings
~~~~~~~~

The slave returns bit 0 from the flag's synchronizer in the data phase,
through the local read data, while it decides the refusal of a
``clk``-domain access from the same flag in the address phase. With the
main reset released and ``hresetn`` pulsed, the flag's synchronizer, which
the slave's reset holds, gives the flag from the fourth ``hclk`` edge after
the release. A read at the fourth edge therefore returns bit 0 clear,
where the specification said it reads 1 at the third and fourth edge. An
access at the fourth edge still ends with ERROR, as specified.

The fall of the bit after ``rst_n`` rises passes the main reset
synchronizer (two ``clk`` edges), the flag's register (one) and the flag's
``hclk`` synchronizer (two), so it comes up to 3 x 8.7 + 2 x 20 = 66.1 ns
after the rise, against three ``hclk`` cycles (60 ns) in the old text. A
release that misses the synchronizer's recovery time is taken one ``clk``
edge later, but it came within that window before the edge that missed
it, so it adds the window and not the 8.7 ns of a whole cycle. The same
holds for a flag change that misses the setup time of the ``hclk``
synchronizer. The simulation has no recovery or setup window, so that case
was derived and not run, and the bench allows the later edge where a
change falls within 1 ns of an edge.

The runs agreed with the reading (``reset_min`` of the bench below, on
3.0's RTL and on 2.0's):

- a read of ``STATUS`` at the fourth edge after ``hresetn`` rises returned
  bit 0 clear, and a ``clk``-domain read and write there ended with ERROR;
- over 27 phases, reads saw the bit set at the second ``hclk`` edge after
  ``rst_n`` fell, at most 39.90 ns after the fall;
- over 27 phases, reads saw it clear at the second ``hclk`` edge after the
  third ``clk`` edge after ``rst_n`` rose, at most 65.55 ns after the rise,
  beyond the old 60 ns.

Corrected text
~~~~~~~~~~~~~~

The design stays as it is, because a status register that returns its flag
in the data phase is the usual behaviour, and the documents follow it
(eaf25bd). The specification (Resets) now states that a read returns the
bit as it is in its data phase and an access is decided by it in its
address phase, so a read at one edge returns the value that decides an
access at the next edge. At the edge where the bit changes, a read returns
the new value and an access the old one. Reads see the bit set from the
second ``hclk`` edge after ``rst_n`` falls (at most 40 ns) and clear from
the second ``hclk`` edge after the third ``clk`` edge after it rises (at
most 66.1 ns), and a missed recovery or setup time adds its window. A
transfer that has not ended by the edge after the bit is set ends with
ERROR. After the fabric reset, bit 0 reads set at the third edge and clear
from the fourth, and accesses end with ERROR at the third and fourth and
are served from the fifth. The rule for a master stays: two idle cycles
after a reset, and after a read of bit 0 clear the next access is served
unless ``rst_n`` falls again before it ends. The interface (Register map)
says that ``STATUS`` bit 0 is the data phase's value, and that
``clk``-domain resources end with ERROR while the bit shows the reset in
their address phase.

The released bench's comment in ``reset_in_transfer`` still gives the old
bound of three ``hclk`` cycles. Its check, an OKAY ending more than 60 ns
after ``rst_n`` falls, is the corrected rule at its exact edge, because
transfers end on ``hclk`` edges and those resets fall 1 to 16 ns after an
edge, so the latest OKAY it allows is at the edge after the bit is set.

Checks
~~~~~~

``eco/bench_v3_2.patch`` (b9fd462) is applied by make after the patch of
3.1, for the 3.x configurations only. It only adds lines (397 added, none
removed), extends two existing runs, adds two checks that watch every run,
and keeps twelve runs. The workload run is unchanged. Each added comment names the section that its check tests.

.. list-table:: Checks added in 3.2
   :header-rows: 1

   * - run
     - check
   * - ``reset_min``
     - ``STATUS`` read at the fourth edge after ``hresetn`` rises (bit 0
       clear); a ``clk``-domain read and write at the fourth edge (ERROR,
       no effect) and at the fifth (served, the write taking effect)
   * - ``reset_min``
     - a ``STATUS`` read followed at the next edge by a ``clk``-domain
       read, which must see what the read returned: third and fourth, and
       fourth and fifth edges after ``hresetn``; the edge before and the
       edge where the bit clears after ``rst_n`` rises; the edge where it is
       set, and the one before, which returns clear and is followed by an
       ERROR because ``rst_n`` fell meanwhile
   * - ``reset_min``
     - ``STATUS`` read in every ``hclk`` cycle across 27 falls of
       ``rst_n`` (nine phases against ``hclk``) and 27 rises (nine phases
       of the third ``clk`` edge against ``hclk``, three against ``clk``):
       the bit must change at its exact edge, within its bound, and the
       sweep must come within 1 ns of each bound
   * - ``reset_min``
     - a read at the first edge and a write at the second after
       ``hresetn`` rises (OKAY, data 0, no effect), and ``clk``-domain reads
       at both (OKAY, data 0)
   * - ``reset_min``
     - a ``clk``-domain read abandoned by ``hresetn`` in each of its first
       four wait states, then a read of another word at the fifth edge,
       which must be served with its own word
   * - ``reset_min``
     - in ``test_mode``: a read at the first edge after ``hresetn`` is
       served, ``STATUS`` at the first edge then an access (set, ERROR),
       at the second then an access (clear, served), and the fall of bit 0
       at the second ``hclk`` edge after the first ``clk`` edge after
       ``rst_n`` rises, at two phases
   * - every run
     - 0.1 ns after ``rst_n`` falls, ``desc_valid`` and the four stream
       valids are low; 0.1 ns after ``hresetn`` falls, ``hreadyout`` is
       high, ``hresp`` OKAY and ``hrdata`` 0
   * - ``reset_main``
     - a main reset 1 ns after the edge that raises the first descriptor of
       four detected bursts, one on each partition, with the counters read
       after it

Two released lines gained a condition for ``test_mode`` alone, each by an
added line: transfers at the first two edges are not taken as ignored, and
the outputs are not compared while the ``clk`` domain runs with its clock
gates held open. Neither changes a run with ``test_mode`` low.

Each check was seen to fail once. A copy of 3.0's RTL with one change, or
in one case a copy of the bench, was simulated outside the repository with
the extended bench, every run as sign-off lists it (the bench copy in
``reset_min`` alone). The correct RTL passed all twelve runs.

.. list-table:: Bad inputs and the checks that failed on them
   :header-rows: 1

   * - bad input
     - check that failed
   * - one more stage in the flag's ``hclk`` synchronizer
     - ``STATUS`` at the fourth edge read set; ``clk``-domain read and
       write at the fifth edge ended with ERROR; the reads at the fifth edge
       after the four abandoned reads ended with ERROR; the bit rose and
       fell one edge late
   * - one stage only in the flag's synchronizer
     - ``clk``-domain read and write at the fourth edge were served; the
       bit rose and fell one edge early, and the sweeps fell short of both
       bounds (0.00 and 45.55 ns)
   * - bit 0 taken in the address phase, as the old text read
     - ``STATUS`` at the fourth edge read set; the read and access pair at
       the fourth and fifth edges read set and was served; the bit rose and
       fell one edge late
   * - refusal decided one ``hclk`` edge early
     - ``clk``-domain read and write at the fourth edge were served, and so
       were the accesses of the pairs at the third edge after ``hresetn``,
       before the bit clears after ``rst_n`` rises and at the first edge in
       ``test_mode``
   * - flag register with a synchronous reset
     - the bit rose one edge late at three of the rise phases
   * - one more stage in the top's main reset synchronizer
     - the bit fell one edge late at six phases
   * - one stage in the top's fabric reset synchronizer
     - the write at the second edge took effect; the ``clk``-domain read at
       the second edge ended with ERROR; the read at the fourth edge and the
       pair at the third were served
   * - no stage in the top's fabric reset synchronizer
     - the read at the first edge returned ``ID``; ``clk``-domain reads at
       the first and second edges ended with ERROR
   * - ``desc_valid`` with a synchronous reset
     - ``desc_valid`` high 0.1 ns after ``rst_n`` fell (``reset_main``)
   * - slave state with a synchronous reset
     - ``hreadyout`` low 0.1 ns after ``hresetn`` fell
   * - reset synchronizers without their ``test_mode`` path
     - every ``test_mode`` check
   * - a bench copy with one phase for every trace
     - both sweeps fell short of their bounds (30.00 and 55.95 ns), while
       every trace met its edge

Two probes were not caught, and neither is a fault at the ports. A stream
valid register with a synchronous reset in the partition is cleared by the
top's output stage, which resets asynchronously, so the port falls at once.
A request that does not wait for two quiet cycles before it rises passed
every run. By a reading of the RTL those cycles are redundant here, since
the ``clk`` side's request synchronizer leaves reset at the second ``clk``
edge after ``rst_n`` rises and samples the low request by the fourth, while
the slave sees the peer ready only at the second ``hclk`` edge after the
third ``clk`` edge.

Reset rules and their checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives each rule of the specification (Resets) as corrected, and
the run that checks it with the bench of 3.2. "Exact" means at the rule's
edge or bound. The checks of the released bench and of 3.1 were taken from
a reading of the patched bench in full and of the model in full but for its
acquisition and pilot arithmetic, which holds no reset logic.

.. list-table:: Rules of the specification (Resets)
   :header-rows: 1

   * - rule
     - run and check
     - at its edge or bound
   * - both resets assert asynchronously
     - every run: outputs 0.1 ns after ``rst_n`` falls, and the slave's
       outputs 0.1 ns after ``hresetn`` falls; ``reset_main`` resets with a
       descriptor and four streams starting
     - exact where the outputs were high, which ``reset_in_descriptor``
       makes for the main reset and ``reset_min``'s abandoned transfers for
       the fabric reset
   * - each reset is released through a two-stage synchronizer at the top,
       and the main reset through a second one in each partition
     - ``reset_min``: the edges of ``STATUS`` bit 0 and of the slave's
       release; ``reset_main``: slot starts at the fourth and fifth
       ``clk`` edges
     - exact, seen through those edges only
   * - each reset lasts at least 8 ``hclk`` cycles (160 ns)
     - ``reset_min`` and ``reset_main`` apply resets at exactly that length
       and check what they clear
     - no shorter reset is applied, since the rule binds the system
   * - ``rst_n`` clears the rings' pointers
     - not checked
     - no run places a read within a lap of the ring write after a main
       reset in mid-run, so kept pointers would give the same outputs
   * - ``rst_n`` clears acquisition, pilot, stream and descriptor state
     - ``reset_main``: no output of work from before the reset, after a
       reset in traffic and one at a descriptor
     - only as no leftover output
   * - ``rst_n`` clears the waveform valid flags
     - ``reset_main``: slots on waveforms 0 and 2 after the reset are
       invalid
     - exact for the two flags set before it
   * - ``rst_n`` clears the event counters
     - ``reset_main``: twelve resets behind a dropped slot start, one
       cycle apart, and every counter read
     - exact for the counters that were not 0
   * - ``rst_n`` clears the ``clk`` copy of the configuration
     - ``reset_main``: a slot start at the fifth edge is dropped
     - exact for the enable; the other copies are unseen while it is low
   * - ``rst_n`` starts the terminal sweep
     - ``reset_main``: words read after the reset are 0
     - the sweep's length is not checked
   * - the AHB register file keeps its values and is copied again
     - ``reset_main``: ``THRESHOLD`` read during and after the reset, and
       weak bursts detected at it
     - exact for ``THRESHOLD``; ``CONTROL`` and ``AVERAGING`` are at their
       defaults there
   * - ``hresetn`` returns the register file to its defaults
     - ``reset_fabric``: ``THRESHOLD`` and ``AVERAGING``; ``reset_min``:
       ``THRESHOLD`` after the write at the second edge
     - exact; ``CONTROL`` is never changed before it
   * - ``hresetn`` ends any AHB transfer
     - ``reset_min``: abandoned terminal and waveform reads, writes at
       every cycle of their transfer
     - exact
   * - the ``clk`` domain keeps running, holds ``cfg_enable`` low and
       takes the defaults once the copy completes
     - ``reset_fabric``: descriptors across the reset, two slot starts
       dropped inside it, bursts at the default threshold after it
     - loose in time: two points inside the reset, and a 10-cycle allowance
       of the bench's own, since the specification gives no figure
   * - west samples and slot starts are discarded during the main reset
     - ``reset_main``: slot starts in the reset expect no descriptor and are
       not counted
     - exact for slot starts; samples are seen only through the ring's
       alignment
   * - samples are accepted from the fifth ``clk`` edge after ``rst_n``
       rises, or the sixth too close to an edge
     - ``reset_main``: slot starts at the fourth and fifth edges
     - exact for the fifth; the sixth is the bench's 1 ns window, and no
       slot start follows such a release
   * - a read of ``STATUS`` returns bit 0 of its data phase, and an access
       is decided by the bit of its address phase
     - ``reset_min``: read and access pairs at the edges where the bit
       changes, after both resets
     - exact
   * - reads see bit 0 set from the second ``hclk`` edge after ``rst_n``
       falls (40 ns)
     - ``reset_min``: 27 traces, worst 39.90 ns
     - exact
   * - reads see bit 0 clear from the second ``hclk`` edge after the third
       ``clk`` edge after ``rst_n`` rises (66.1 ns)
     - ``reset_min``: 27 traces, worst 65.55 ns
     - exact
   * - a missed recovery or setup time adds its window
     - ``reset_min``: traces within 1 ns of an edge allow the later edge
     - the simulation has no such window, so it never misses one
   * - a transfer not ended by the edge after bit 0 is set ends with ERROR
     - ``reset_min``: writes reset in every cycle of their transfer; an
       access at the edge where the bit is set
     - exact
   * - a write that had reached the ``clk`` domain may or may not take
       effect, and is never written in part
     - ``reset_min``: 79 writes cut by a reset
     - exact for whole words
   * - after a read of bit 0 clear, the next access is served unless
       ``rst_n`` falls again before it ends
     - ``reset_min``: pairs at the fourth and fifth edges after ``hresetn``
       and at the fall after ``rst_n``; a pair where ``rst_n`` falls between
     - exact
   * - while ``hresetn`` is asserted, ``hreadyout`` is high, ``hresp``
       OKAY and no transfer is taken
     - every run at every ``hclk`` edge; ``reset_fabric``: a write held on
       the bus through the reset
     - exact at edges
   * - transfers at the first or second edge after ``hresetn`` rises are
       ignored, and served from the third
     - ``reset_min`` and ``reset_fabric``: reads, writes and ``clk``-domain
       reads at both edges, and ``hclk``-domain transfers at the third
     - exact
   * - ``STATUS`` bit 0 reads set at the third edge and clear from the
       fourth; ``clk``-domain accesses end with ERROR at the third and
       fourth and are served from the fifth
     - ``reset_min``: reads at the third, fourth and fifth edges, reads and
       writes at the third, fourth and fifth
     - exact
   * - a fabric master leaves two idle cycles after reset
     - not checked
     - a rule for the master, which the bench follows
   * - an access that the ``clk`` domain had received when ``hresetn``
       asserts is completed there and its answer dropped
     - ``reset_min``: abandoned terminal and waveform reads, and the next
       access gets its own word
     - the answer is dropped; completion is unseen for a read, and a cut
       write may keep either word
   * - the handshake returns to idle before the first transfer after
       ``hresetn`` rises
     - ``reset_min``: a ``clk``-domain read at the fifth edge after each
       abandoned waveform read is served
     - exact; after an abandoned terminal read, which the sweep holds, the
       next access waits for it, as 3.1 checks
   * - in ``test_mode`` every reset synchronizer passes its reset straight
       through
     - ``reset_min``: the top's two synchronizers by the edges above
     - exact for the top's two; the partitions' synchronizers in
       ``test_mode`` are not checked, since no samples are driven then, and
       the shift of a 0 through a synchronizer is not made by this bench

Sign-off of 3.2
~~~~~~~~~~~~~~~

The extended bench also passes on 2.0's RTL: ``make bench-v3-on-v2``, which
now applies the patches of 3.1 and 3.2, ran sign-off's design and bench
checks in the clean clone of b9fd462 (run ``bench-v3-on-v2``)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 66 s
    figures: bench_cycles=43826 bench_lost_samples=0 bench_missed_bursts=0 bench_ahb_max_wait=13

signoff-10, a ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
b9fd462 with an empty build folder, took 2 h 14 min. It rebuilt 1.0 to 3.1
byte for byte: the 54 DEF, GDS, LEF and Liberty files of every level equal
signoff-9's, so 3.2's layouts, GDS and views are 3.1's, and the record of
sign-off figures came out unchanged. The clone sat beside the locked limits,
so the ``lock`` check ran at every configuration and passed. 46 of its 48
steps passed, every project check among them (flat timing, ten chains,
X-propagation, floorplans, spare cover, equivalence, probes, and 0 markers
from the boundary antenna deck on the 3.0 top in 875 s)::

    SIGNOFF OPEN baq_part_v3 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record
    SIGNOFF OPEN baq_top_v3 (not signed off): 30 passed; open: mutants, levels; not applicable: rebuilt, record

The seven configurations of 1.0 to 2.0 ended in SIGNOFF PASS. The bench
check passed at both 3.x configurations (15 and 16 items), and at the
partition it noted that the runs took 41 s in all, against 40 s, as in
signoff-9. In a development build outside the repository the twelve runs
took 33 s in all on an idle machine.
The mutants stand at 24 and 25 of 30, as in 3.1 (the run record Mutants,
Release 3.2).

release-9, ``signoff run --release`` at both 3.x configurations in the same
clone, passed 31 checks at each and refused the mutants (and, at the top,
``levels``, which follows the partition)::

    SIGNOFF FAIL baq_part_v3 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels
    SIGNOFF FAIL baq_top_v3 (not signed off): 31 passed; failed: mutants, levels; not applicable: rebuilt

The figures repeat those of 3.1: 17.922 and 80.226 mW, +0.609 / +0.062 ns
at the partition and +1.218 / +0.027 ns at the top, and ``bench_cycles``
43,826. ``make handoff`` in the same clone wrote the 3.2 set, 17 files with
a manifest at b9fd462.
