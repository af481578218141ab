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
