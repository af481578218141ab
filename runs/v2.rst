Release 2.0: clock trees and scan chains
========================================

Release 2.0 rebuilds both levels from the placed partition of 1.0 and the
patched top's synthesized netlist, with the planned clock trees and
balanced scan chains of the implementation manual (Clock trees and scan
chains of release 2.0), and runs 1.2's spare stage on the result. The
function, outline, ports and partition pins are those of 1.2, which the
frozen check of both 2.0 configurations confirms against 1.2's routed
databases. ``make v2`` builds it beside 1.0 to 1.2, which are rebuilt byte
for byte.

The figures below come from signoff-7, a ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of e66293e with an empty build
folder, which signed off all seven configurations, and from release-5, the
release runs of ``baq_part_v2`` and ``baq_top_v2`` in the same clone. Tree
figures are from ``make clock-report`` on the signoff-7 runs: arrival from
the clock port without derate, power in the workload at the typical corner.

Sign-off
--------

signoff-7, the verdict of every configuration::

  SIGNOFF PASS baq_part: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS baq_top: 31 passed; not applicable: frozen, rebuilt, record
  SIGNOFF PASS baq_top_eco1: 32 passed; not applicable: rebuilt, record
  SIGNOFF PASS baq_part_spares: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS baq_top_spares: 32 passed; not applicable: rebuilt, record
  SIGNOFF PASS baq_part_v2: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS baq_top_v2: 32 passed; not applicable: rebuilt, record

``record`` wrote the figures to ``runs/signoff.csv`` in that run. release-5,
on the same layouts::

  SIGNOFF PASS baq_part_v2: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS baq_top_v2: 33 passed; not applicable: rebuilt

release-6 repeated them at 79c79bb, on the same layouts with the pending
list of the two missed tree targets in place, with the same verdicts.

Both 2.0 configurations met their goals (``power_mw`` at most 25.0 and
110.0 mW, the partition's ``clock_power_mw`` at most 5.10 mW, the bench's
workload goals and the die), their frozen ports, pins, pin order and
outline against 1.2's routed databases, and their spare fault, which takes
every multiplexer out and fails the cover check. ``equiv`` proved each
final netlist equal to its synthesized one with ``scan_en`` low. ``rtl``
rests 80 of 17,707 compare points of the partition and 62 of 14,061 of the
top (multiplier products) on random cycles, as its notes say (78 and 61 in
1.2). The project's own checks on the 2.0 top all passed: ten chains shifted, four-state reset on the spared netlists
(1,747 edges), flat timing in both modes, latency 9 cycles on every
instance, floorplan check with 0 failures on the routed database, and the
boundary antenna deck on the 2.0 top's GDS (870 s, 0 markers). All 37
steps of signoff-7 passed in 95 minutes.

Plan against run
----------------

.. list-table:: Expected figures of the plan against signoff-7
   :header-rows: 1

   * - figure
     - planned
     - measured
   * - partition, cells deep to a register
     - 6 to 8
     - 6 to 7
   * - partition, mean insertion at slow
     - 1.1 to 1.3 ns
     - 1.209 ns
   * - partition, tree cells with clock gates
     - 850 to 1,000
     - 984
   * - partition, single-load cells
     - under 100
     - 69
   * - partition, clock network power
     - 4.0 to 4.8 mW
     - 4.448 mW
   * - top, cells deep to a register
     - 9 to 12
     - 10 to 12
   * - top, register insertion at slow
     - 1.9 to 2.3 ns
     - 1.839 to 2.102 ns
   * - top, tree cells with clock gates
     - 700 to 850 (``clk``), 45 (``hclk``)
     - 971 (``clk``), 40 (``hclk``)
   * - top, single-load cells
     - under 150
     - 116 (``clk``), 10 (``hclk``)
   * - top, power of both trees
     - 2.2 to 2.9 mW
     - 2.66 mW

The partition's tree came out as planned. The top's ``clk`` tree holds
about 120 cells more than planned. Its 628 leaf cells drive 6.7 registers
on average instead of eight, since the top's registers lie spread along
the column, and every one of the 87 clock gates drives a single buffer of
its own, which the plan did not count (the partition's 58 gates do the
same, and its 726 leaves drive 7.6 registers each).

Trees
-----

.. list-table:: ``clk`` trees of 1.2 and 2.0 (signoff-7)
   :header-rows: 1

   * - figure
     - partition 1.2
     - partition 2.0
     - top 1.2
     - top 2.0
   * - cells deep to a register
     - 25 to 29
     - 6 to 7
     - 33 to 36
     - 10 to 12
   * - buffers, inverters, clock gates
     - 614, 900, 58
     - 926, 0, 58
     - 1,360, 0, 87
     - 223, 661, 87
   * - single-load cells
     - 433
     - 69
     - 490
     - 116
   * - register insertion at slow
     - 2.033 to 2.344 ns
     - 1.118 to 1.357 ns
     - 4.498 to 4.805 ns
     - 1.839 to 2.102 ns
   * - register insertion at typical
     - 1.286 to 1.448 ns
     - 0.707 to 0.848 ns
     - 2.778 to 2.978 ns
     - 1.157 to 1.322 ns
   * - register insertion at fast
     - 0.878 to 0.966 ns
     - 0.466 to 0.558 ns
     - 1.841 to 1.975 ns
     - 0.761 to 0.873 ns
   * - skew of registers and SRAMs, slow / typical / fast
     - 0.311 / 0.162 / 0.088 ns
     - 0.239 / 0.142 / 0.092 ns
     - 0.308 / 0.200 / 0.134 ns
     - 0.269 / 0.167 / 0.112 ns
   * - partition ``clk`` pins at slow
     - -
     - -
     - 2.15 to 2.25 ns
     - 0.577 to 0.658 ns
   * - power in the workload
     - 6.81 mW
     - 4.45 mW
     - 4.54 mW (with ``hclk``)
     - 2.66 mW (with ``hclk``)

The 2.0 partition's cells are ``buf_2`` 440, ``buf_4`` 240, ``buf_8`` 211,
``buf_16`` 18 and ``buf_1`` 17. The top's ``clk`` tree holds ``inv_4`` 367,
``inv_2`` 216, ``buf_2`` 114, ``buf_8`` 53, ``inv_8`` 47, ``buf_4`` 34,
``inv_1`` 28, ``buf_16`` 21, ``inv_16`` 3 and ``buf_1`` 1, and the ``hclk``
tree 37 cells and 3 clock gates, 6 to 8 deep, 1.020 to 1.040 ns at slow.

At the slow corner the partitions' registers are clocked at about 1.79 to
1.87 ns (the pin's arrival plus the partition's mean of 1.209 ns) and the
top's at 1.84 to 2.10 ns, mean 1.96 ns, so the two sides of a boundary lie
within the skew limit of the plan. The clock paths of a partition register
and of the top registers that take its outputs part 0.23 to 0.41 ns after
the port, against 0.48 to 2.13 ns in 1.2.
``doc/pictures/baq_part_v2_clock.png`` and ``baq_top_v2_clock.png`` show
the 2.0 trees over the layouts, ``baq_part_spares_clock.png`` and
``baq_top_spares_clock.png`` those of 1.2 (``make clock-pictures``).

Top tree: three attempts
------------------------

The top's tree misses two targets of the job: at most 800 tree buffers and
at most 2.5 mW for both trees. Three attempts were made.

.. list-table:: Attempts on the top's tree
   :header-rows: 1

   * - attempt
     - run
     - buffers and inverters
     - power of both trees
   * - 1: the plan (leaf slew 150 ps, clusters of 8, no buffer distance)
     - v2-trial-2 (scan segments ahead), signoff-7
     - 886, 884
     - 2.60, 2.66 mW
   * - 2: leaf slew 180 ps and the trunk's nets on Metal4 to TopMetal1
     - v2-trial-3
     - 869
     - 2.63 mW
   * - 3: other cells and clusters, judged at the tree stage: no
       ``buf_16``, buffers only, inverters only, no inverters, ``buf_4``
       at the leaves, clusters of at most 100 um
     - v2-cts-2
     - 841 to 1,238
     - -6% to +12% against attempt 1 by the timer's activities

The second attempt saved 17 cells and drew 0.03 mW more than the first in
its own run. In the third set only two trees drew less than the plan by the
timer's activities: the list without ``buf_16`` (2% less, with 18 more
cells) and clusters of at most 100 um with 180 ps leaves (6% less, with
some 350 more cells, against the buffer target), and neither was carried to
routing. The leaves with the 4,212 clock pins draw about half of the
2.66 mW and need at least 528 cells at the fanout limit, and the clock
gates add one buffer each. The misses stand in ``tb/pending`` with these
figures. 2.0 keeps the first attempt, whose tree has the lower power of the
two that were routed.

Scan chains
-----------

``make scan-shift-v2`` traced and shifted all ten chains of the 2.0 top with
its spared partitions in signoff-7:

.. list-table:: Chains of 1.2 and 2.0
   :header-rows: 1

   * - chain
     - 1.2
     - 2.0
   * - 0, 2, 4, 6
     - 2,739
     - 2,903 (2,739 in the partition, then 164 top flops)
   * - 1, 3, 5, 7
     - 2,738
     - 2,902 (2,738, then 164)
   * - 8
     - 4,212
     - 2,900
   * - 9 (``hclk``)
     - 158
     - 158

A full scan load takes 2,903 shift cycles against 4,212, 31% fewer. The
segments were first stitched ahead of the partitions' chains. The full
sign-off run of that layout (v2-trial-2) failed ``equiv`` and ``rtl`` on 8
of 768 block inputs, the partitions' ``scan_in`` pins, which the RTL wires
to the ports and sign-off compares as block inputs, with ``scan_en`` low.
Its ``[[inserted]]`` entry takes top-level ports only (a block pin there
stops both checks: "matches no port of the final netlist"). Behind the
partitions the block inputs are the RTL's and only ``scan_out`` ports are
rewired, and both checks pass. The chains' last flip-flops changed with the
stitch, so the configuration names them as static crossings to
``scan_out``.

Spares
------

The spare stage of 1.2 ran on both routed 2.0 levels with the reach of the
implementation manual (Spare cells of release 2.0): 12 clusters of 16
cells in the partition (192, 0.7% of its 26,306 logic cells) and 17 at the
top (272, 1.4% of 19,658), against 23 and 34 in 1.2. ``make
spare-cover-v2-baq_part`` and ``spare-cover-v2-baq_top`` passed in
signoff-7: every type within 347.8 um of every logic cell in the partition
(bar 370 um) and within 457.0 um at the top (bar 480 um), 95% within 272.9
and 340.7 um (bars 285 and 355 um). The fault that takes the multiplexers
out failed the cover at both levels in signoff-7 and release-5.

Flat timing and the output ``e3_iq[2]``
---------------------------------------

``make flat-timing-v2`` timed the 2.0 top with its four 2.0 partitions from
the signoff-7 netlists and parasitics:

.. list-table:: Flat timing, 1.2 and 2.0 (signoff-7), ns
   :header-rows: 1

   * - mode and check
     - 1.2
     - 2.0
   * - func setup, slow
     - +0.735
     - +1.005
   * - func hold, fast
     - +0.034
     - +0.063
   * - shift setup, slow
     - +24.961
     - +27.418
   * - shift hold, fast
     - +0.034
     - +0.063
   * - inside a partition, of the 3.0 ns budget
     - 1.964
     - 1.914
   * - top share, of 5.44 ns
     - 4.786 (``u_part3``)
     - 4.343 (``u_part3``)

The worst flat hold of 2.0 is a boundary path of ``u_part0``. The output
``e3_iq[2]``, whose reference register moved between 1.1 and 1.2
(``runs/spares.rst``, Reference of the output delay), has +0.225 ns at the
fast corner in 2.0. Its launch clock arrives at 0.771 ns through the top's
``u_record_pipe3`` stream gate, the data at 1.055 ns through the output
buffer and a hold buffer, and the reference register, now
``u_part3/u_streamer.g_buffer[3].g_entry[1].buffer_word[15]``, at 0.789 ns,
with 0.008 ns of pessimism removed (from a session of the flat check's
script with one more report, on the same inputs).

The seven-buffer chain
----------------------

In 1.2 the top's worst setup path, ``u_record_pipe2.rec_data[0]`` to
``u_regression.unwrap_offset[23]``, passed seven buffers in series on one
net (1.547 ns, ``runs/paths.rst``). The same path in 2.0, reported from the
signoff-7 run of ``baq_top_v2`` at the slow corner, passes two:

::

     4    0.137    3.459 ^ _15961_/Y (sg13g2_inv_2)
     4    0.203    3.663 ^ rebuffer6712/X (sg13g2_buf_1)
     4    0.232    3.895 ^ fanout9671/X (sg13g2_buf_1)
     1    0.167    4.062 v _16161_/Y (sg13g2_a22oi_1)
   ...
                   1.545   slack (MET)

The net was not rebuilt by hand. The 2.0 top was placed and repaired anew,
and the repair on the new placement buffered this net in two levels
instead of seven. The path has +1.545 ns, and the top's worst setup path is now logic inside
the regression (``u_regression.sum_factor[1]`` to
``u_regression.product_low[36]``, +1.217 ns), with no buffer chain.
``runs/paths.rst`` gives the worst setup and hold paths of both 2.0 levels
in each mode.

Before and after
----------------

Written by ``scripts/release_table.py`` from the signoff-7 reports of
``baq_part_spares`` and ``baq_part_v2``, and of ``baq_top_spares`` and
``baq_top_v2``. Power is that of the workload at the typical corner; the
top's counts each partition at its own run's power. A full scan load takes
4,212 shift cycles in 1.2 and 2,903 in 2.0.

.. list-table:: ``baq_part``, 1.2 against 2.0 (signoff-7)
   :header-rows: 1

   * - figure
     - 1.2
     - 2.0
   * - placed cells
     - 28,891
     - 27,345
   * - logic cells
     - 20,996
     - 20,996
   * - cell area (um2)
     - 573,864
     - 556,580
   * - wire length (um)
     - 1,614,557
     - 1,620,646
   * - power in the workload (mW)
     - 26.891
     - 24.385
   * - clock network
     - 6.812
     - 4.448
   * - sequential
     - 14.693
     - 14.587
   * - combinational
     - 4.266
     - 4.230
   * - macros and partitions
     - 1.120
     - 1.119
   * - leakage (mW)
     - 0.0088
     - 0.0084
   * - clk insertion, mean at slow (ns)
     - 2.150
     - 1.209
   * - clock skew (ns)
     - 0.311
     - 0.238
   * - clock slew at typical (ps)
     - 52
     - 98
   * - setup, func, slow (ns)
     - +0.874
     - +0.913
   * - hold, func, fast (ns)
     - +0.074
     - +0.053
   * - setup, shift, slow (ns)
     - +32.174
     - +32.213
   * - hold, shift, fast (ns)
     - +0.074
     - +0.053
   * - static drop (%)
     - 0.085
     - 0.089

.. list-table:: ``baq_top``, 1.2 against 2.0 (signoff-7)
   :header-rows: 1

   * - figure
     - 1.2
     - 2.0
   * - placed cells
     - 24,635
     - 21,754
   * - logic cells
     - 12,901
     - 12,901
   * - cell area (um2)
     - 482,939
     - 439,792
   * - wire length (um)
     - 1,963,007
     - 1,889,866
   * - power in the workload (mW)
     - 118.125
     - 105.974
   * - clock network
     - 4.536
     - 2.658
   * - sequential
     - 5.026
     - 4.984
   * - combinational
     - 0.997
     - 0.788
   * - macros and partitions
     - 107.565
     - 97.544
   * - leakage (mW)
     - 0.0068
     - 0.0058
   * - clk insertion, mean at slow (ns)
     - 4.625
     - 1.959
   * - clock skew (ns)
     - 0.308
     - 0.263
   * - clock slew at typical (ps)
     - 65
     - 94
   * - setup, func, slow (ns)
     - +0.736
     - +1.213
   * - hold, func, fast (ns)
     - +0.094
     - +0.088
   * - setup, shift, slow (ns)
     - +25.058
     - +27.521
   * - hold, shift, fast (ns)
     - +0.094
     - +0.088
   * - static drop (%)
     - 0.064
     - 0.062

The partition saves 2.51 mW, 2.36 of them in its clock network, and 1,546
placed cells. The top saves 12.15 mW: 10.02 in its four partitions, 1.88 in
its clock network and 0.25 in its other cells, of which it places 2,881
fewer (9% less cell area). The partition's worst hold at the fast corner
fell from +0.074 to +0.053 ns and is now on the input ``wave_data[26]`` to
its register (``runs/paths.rst``); hold is met at every corner and mode at
both levels.
Tree stage trials
-----------------

Each plan was judged at the tree stage on the placed database, before
repair and routing, by ``flow/clock_tree.tcl`` at the slow corner (arrival
without derate, wires estimated from placement) and by the timer's power
report at the typical corner with its own activities. These are
comparisons between trees, not the workload's figures. The scripts that
varied the builder's options for these trials were not kept; each row can
be repeated by giving its options to ``cts_options`` in the level's
``v2.tcl``.

.. list-table:: Partition trees on 1.0's placement (v2-cts-1)
   :header-rows: 1

   * - options beside clusters of 8 and 0.15 ns of skew
     - cells deep
     - tree cells
     - single-load
     - mean insertion (ns)
     - clock power (mW)
   * - 1.0's tree (buffer distance 100 um)
     - 25 to 29
     - 1,572
     - 433
     - 2.126
     - 7.52
   * - no buffer distance
     - 7 to 8
     - 1,070
     - 78
     - 1.343
     - 6.75
   * - buffer distance 400 um
     - 8 to 10
     - 1,045
     - 102
     - 1.671
     - not read
   * - leaf driver ``buf_4``
     - 7 to 9
     - 1,290
     - 153
     - 1.196
     - 6.04
   * - leaf driver ``buf_2``
     - 7 to 9
     - 1,429
     - 163
     - 1.194
     - 5.21
   * - leaf slew 150 ps (chosen)
     - 6 to 7
     - 984
     - 69
     - 1.217
     - 5.15
   * - leaf slew 150 ps, leaf driver ``buf_2``
     - 7 to 9
     - 1,305
     - 95
     - 1.164
     - 5.14
   * - leaf slew 180 ps
     - 6 to 7
     - 1,018
     - 66
     - 1.301
     - 5.25
   * - leaf slew 150 ps, skew 0.25 ns
     - 5 to 7
     - 974
     - 73
     - 1.288
     - 5.21

The buffer distance caused 1.0's depth: the builder raised the 100 um to
151 um and repeated every branch at that pitch, so the tree widened by
little more than one branch per level. Without it the depth fell to 7 or 8
and the upper cells from 703 to about 230. The leaves then drew more, since
the builder sized them to ``buf_4`` and ``buf_8`` for its default slew aim
of 84 ps. A slew aim of 150 ps at the slow corner (about 100 ps at the
typical corner) let it drive clusters of eight from ``buf_2`` and ``buf_4``
and took the tree's power to 68% of 1.0's by these activities, with the
fewest cells. Forcing ``buf_2`` as the leaf driver gave the same power with
a third more cells, since ``buf_2`` drives only four or five registers at
that slew. The flip-flops' own power did not rise with the slower edge (40.0
mW in every row by these activities).

The top's tree-stage trials (v2-cts-2, on the 2.0 top's placement) are the
third attempt above. Four runs of sign-off judged the layouts before
signoff-7:

.. list-table:: Trial runs of 2.0
   :header-rows: 1

   * - run
     - layout
     - result
   * - v2-trial-1
     - partition with the planned tree, full sign-off
     - 30 passed, faults and record open (cover bars of 1.2); 24.386 mW,
       clock network 4.449 mW, insertion 1.209 ns, setup +0.913 ns
   * - v2-trial-2
     - top with the planned tree, segments ahead, full sign-off
     - 27 passed; ``equiv`` and ``rtl`` failed on the partitions'
       ``scan_in`` pins; 105.9 mW, trees 2.60 mW, setup +1.135 ns
   * - v2-trial-3
     - top, attempt 2, ``--only power,slack,clocks``
     - 105.99 mW, trees 2.63 mW, setup +1.114 ns
   * - v2-trial-4
     - top, attempt 1 with segments behind, ``--only power,slack,clocks``
     - trees 2.66 mW, setup +1.217 ns

Misses and what was not run
---------------------------

- The top's ``clk`` tree holds 884 buffers and inverters against at most
  800, and both top trees draw 2.66 mW against at most 2.5 mW, after three
  attempts (``tb/pending``).
- The scan segments sit behind the partitions' chains, not ahead of them,
  for the reason given under Scan chains.
- The top's spare reach (480 um) comes from the slack of an earlier 2.0
  top (+1.114 ns, v2-trial-3); the released top has +1.213 ns.
- The tree-stage trials were run by scripts outside the project; their
  options are in the tables, and the figures are estimates from placement.
- The partition's hold at the fast corner is lower than in 1.2 (+0.053
  against +0.074 ns); no margin was added for it.
