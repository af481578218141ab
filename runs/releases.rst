Elmira-BAQ releases
===================

Elmira-BAQ is released as one hard block, the top ``baq_top`` with four
instances of the partition ``baq_part``. Release 1.1 is 1.0 with an ECO of
the top's miss limit of 0, 1.2 is 1.1 with spare cells at both levels, and
2.0 keeps the function, outline, ports and partition pins of 1.2 with new
base layers at both levels. Every release is still built. ``make layouts``,
``make eco1`` and ``make spares`` rebuild 1.0, 1.1 and 1.2 byte for byte, and
``make v2`` builds 2.0 beside them in ``build/v2``. The integration manual
(Building and signing off) gives every target.

A release is signed off by ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout with an empty build folder, which rebuilds every release so
far and signs off each configuration with the project's own checks, and then
by
``signoff run --release`` on the same layouts for the configurations of the
release. At the release ``record`` compares each level's figures with those
that the first run wrote to ``runs/signoff.csv``. The release runs leave out
the kit's extra DRC rules, as sign-off does at a release of over 10,000
cells, and the full runs include them. ``make handoff`` then writes the
release's 17 files with their manifest from the full runs.

Release 1.0
-----------

Release 1.0 is the first release of the partition and the top. The RTL of both
levels was frozen at 6f749f4 and is held in the lock. The testbench has a
bit-exact model and eleven runs, and the latency probe measures the
descriptor latency of every instance. Synthesis, scan, floorplan, power
grid, placement, clock trees, routing, antennas, fill, GDS and the
partition's views by corner are closed at both levels.
``doc/pictures/baq_part.png`` shows the routed partition, with the ring
column on the west and the logic to the east, and ``doc/pictures/baq_top.png``
the routed top, with the four partitions stacked and the top column on the
east side.

The first closing run, signoff-3, ran ``make signoff`` in a clean clone of
d7ef899 and ended in SIGNOFF PASS at both levels, and its release runs
(release-1) passed. Release 1.0 was then signed off at 8aba9cb, which adds
the overrun run to the testbench and the boundary antenna check's fault to
the top's configuration. ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of 8aba9cb with an empty build folder (signoff-4) gave::

  SIGNOFF PASS baq_part: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS baq_top: 31 passed; not applicable: frozen, rebuilt, record
  10 passed, 0 failed

The release runs of the same layouts (release-2, in the clone at 8221335)
passed at both levels with nothing open. The project's own checks passed:
scan shift through all 2 and 10 chains, the four-state reset, flat timing in
both modes, the latency probe, the floorplan checks and the boundary antenna
check. ``make handoff`` wrote the hand-off set from signoff-4. The verdict
lines of signoff-3 and release-1 are in the run record Closing sign-off and
release, and those of signoff-4 and release-2 in the run record Closing run
with the overrun run, and release.

.. list-table:: Results of 1.0 (signoff-4)
   :header-rows: 1

   * - target
     - limit
     - measured
   * - main clock, setup at the slow corner
     - 8.70 ns, slack at least 0
     - partition +0.874 ns, top +0.736 ns
   * - hold at every corner, both modes
     - slack at least 0
     - partition +0.074 ns, top +0.094 ns
   * - flat timing across both levels, both modes
     - slack at least 0
     - func setup +0.734 ns, hold +0.074 ns, shift setup +24.962 ns, hold
       +0.074 ns
   * - partition budget set, in-context slack
     - 3.0 ns inside, top share at most 5.44 ns
     - inside at most 1.964 ns, top share at most 4.785 ns (``u_part3``)
   * - descriptor latency, every instance
     - at most 10 cycles, equal
     - 9 cycles on ``u_part0`` to ``u_part3`` in all four grant phases
   * - correlator cycles a burst at 4 lanes
     - 1,150 (specification), 1,550 allowed
     - 1,087 worst
   * - static drop
     - 2.0% partition, 1.0% top
     - 0.09% partition at 26.9 mW, 0.06% top at 118.1 mW
   * - synthesized cells
     - about 22,100 a partition, 13,400 top
     - 22,059 and 13,361
   * - mutants caught over all modules
     - 26 of 30
     - 27 of 30 at both levels

The overrun run closed the overruns of the specification (Streams). It
drives slot starts closer than the slot spacing, and a single burst longer
than the ring bound cannot be set up, since the header check makes such a
waveform invalid (the run record Mutants). The same record lists the
limits of the testbench's checks. The overrun run leaves the refined
frequency of its 16 second bursts unchecked, and the acquisition order is
checked only where the pilot engine is idle. The four-state reset check has
a known weakness. A register whose reset is
removed can still pass, since the simulator resolves X optimistically
(Project checks, Limits).

Release 1.1
-----------

Release 1.1 changes one rule of the terminal state. An ``AVERAGING`` miss
limit of 0 keeps a terminal through its missed bursts, where 1.0 treated it
as 1 (specification, Terminal state). The documents give the limit of 1.1
with 1.0's rule beside it. The RTL is 1.0's with ``eco/rtl.patch``, and the
testbench gains ``miss_hold`` with ``eco/bench.patch``, for twelve runs. The
patched testbench fails on 1.0's RTL, which every sign-off run of the ECO
plants as a fault. ``make eco1`` applies both patches to a copy in
``build/eco1/src``.

The ECO is a scripted stage on 1.0's routed top. It added 26 cells and
removed 24, resized and moved none, and rerouted 84 nets, with ports, pins,
pin order, outline, clock tree and placement frozen. Its netlist was proved
equal to the resynthesized netlist of the patched RTL. The partition is
1.0's. ``doc/pictures/baq_top_eco1_patch.png`` shows the 26 cells. The run
record First top ECO: miss limit 0, release 1.1 gives the patch, the goals
and their derivation.

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 035666c with an
empty build folder (signoff-5) rebuilt 1.0 and the ECO and gave::

  SIGNOFF PASS baq_part: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS baq_top: 31 passed; not applicable: frozen, rebuilt, record
  SIGNOFF PASS baq_top_eco1: 32 passed; not applicable: rebuilt, record
  17 passed, 0 failed

The 17 steps, the project's own checks on the 1.0 top and on the ECO'd top
among them, took 92 minutes. The release runs on the same layouts
(release-3) passed at ``baq_part`` and ``baq_top_eco1`` with nothing open,
and ``make handoff`` wrote the set of 1.1 with the top from the ECO.

.. list-table:: Results of the top of 1.1 (``baq_top_eco1``, signoff-5)
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup at the slow corner, func
     - slack at least 0
     - +0.736 ns
   * - hold at the fast corner, func
     - slack at least 0
     - +0.094 ns
   * - flat timing, func setup / hold
     - slack at least 0
     - +0.735 / +0.074 ns
   * - flat timing, shift setup / hold
     - slack at least 0
     - +24.961 / +0.074 ns
   * - ECO cells added, removed, resized, moved
     - at most 26, 24, 0, 0 (the patch)
     - 26, 24, 0, 0
   * - ECO nets rerouted
     - at most 108 (the 54 changed nets and as many neighbours)
     - 84
   * - frozen ports, pins, pin order, outline, clock tree, placement
     - no change but the 24 listed removals
     - 0 changes
   * - mutants caught over all modules
     - 26 of 30
     - 27 of 30

With 1.1 the clock insertion delay in the documents was corrected from
sign-off's figures at every corner, with the tree's depth, cells, power and
cost in slack (implementation, Top clock tree). The worst top path of the
1.0 layout passes seven buffers in series on one net. It was recorded with
the step to try (the run record Worst paths of each level and mode), and
the 1.0 layout is left as it is. ``miss_hold`` leaves out a present but
undetected burst as the miss and a limit changed under traffic (the ECO's
run record, Not checked).

Release 1.2
-----------

Release 1.2 is 1.1 with clusters of spare cells in free sites of both
levels, so that a fix found after the base layers are made can be wired in
metal alone. The partition holds 23 clusters (368 cells), which serve all
four instances, and the top 34 (544 cells). Every logic cell has a spare of
each type within 270 um (implementation, Spare cells). The spare stage ran
on 1.0's routed partition and 1.1's routed top with every start cell
locked, so nothing was removed, resized or moved, and ports, pins, pin
order, outline, clock tree, placement and logic stayed frozen. The cover
check passed at both levels and was seen to fail on a level without one
cell type. The RTL is 1.1's. From 1.2 ``miss_hold`` also makes six updates
through the terminal-state bypass (``eco/bench.patch``), which the ECO's
configuration runs as well, and the four-state reset check also runs on
the final netlists. ``doc/pictures/baq_part_spares.png`` and
``doc/pictures/baq_top_spares.png`` mark the spares. The run record
Spare cells at both levels, release 1.2 gives the stage and its figures.

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ad5c62f with an
empty build folder (signoff-6) rebuilt 1.0, the ECO of 1.1 and the spares
of 1.2 and gave::

  SIGNOFF PASS baq_part: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS baq_part_spares: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS baq_top: 31 passed; not applicable: frozen, rebuilt, record
  SIGNOFF PASS baq_top_eco1: 32 passed; not applicable: rebuilt, record
  SIGNOFF PASS baq_top_spares: 32 passed; not applicable: rebuilt, record
  27 passed, 0 failed

The 27 steps, the project's own checks on the three tops and the spare
cover of both spared levels among them, took 62 minutes. The release runs
on the same layouts (release-4) passed at ``baq_part_spares`` and
``baq_top_spares`` with nothing open, and ``make handoff`` wrote the set of
1.2 from the spare stage. The landing checks passed 13 of 13 in 13 minutes
on a clean clone of 8d3aa29 with an empty home folder, the lock and design
checks of both spared configurations among them.

The figures of 1.2 against the targets of 2.0, from signoff-7, are in the
table under Release 2.0. Flat hold at the fast corner is +0.034 ns in 1.2,
on ``e3_iq[2]``. The reference register of that output's delay moved in a
near tie that extraction flipped, as trace-1 showed (the run record of
1.2, Reference of the output delay). The top's spares are 2.4% of its logic
cells with the ties (1.8% without), above the 1 to 2% aimed at, because the
west strip needs eight clusters.

Release 2.0
-----------

Release 2.0 keeps the function, outline, ports and partition pins of 1.2
and rebuilds both levels' base layers with a planned clock tree at each
level and balanced scan chains, for power and test time (implementation,
Clock trees and scan chains of release 2.0). The partition's tree is 6 to 7
cells deep instead of 25 to 29, and its clock network draws 4.45 mW instead
of 6.81 mW. The top's registers are clocked 1.84 to 2.10 ns after the port
at the slow corner instead of 4.50 to 4.81 ns. The top's ``clk``
flip-flops are spread over chain 8 and a segment of 164 behind each
partition chain, so the longest chain holds 2,903 flip-flops instead of
4,212. The spare stage of 1.2 ran on both levels with a reach derived from
2.0's own slack (implementation, Spare cells of release 2.0). The RTL and
testbench are those of 1.2.

``doc/pictures/baq_part_v2.png`` and ``doc/pictures/baq_top_v2.png`` show
the 2.0 layouts, and ``baq_part_v2_spares.png`` and ``baq_top_v2_spares.png``
their spares. ``baq_part_v2_clock.png`` and ``baq_top_v2_clock.png`` draw
the clock trees over the layouts, beside ``baq_part_spares_clock.png`` and
``baq_top_spares_clock.png`` for 1.2. The run record Release 2.0: clock
trees and scan chains gives the plan against the run, the trees, the
chains, the trials and the before-and-after tables.

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of e66293e
with an empty build folder (signoff-7) rebuilt all four releases and gave::

  SIGNOFF PASS baq_part: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS baq_top: 31 passed; not applicable: frozen, rebuilt, record
  SIGNOFF PASS baq_top_eco1: 32 passed; not applicable: rebuilt, record
  SIGNOFF PASS baq_part_spares: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS baq_top_spares: 32 passed; not applicable: rebuilt, record
  SIGNOFF PASS baq_part_v2: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS baq_top_v2: 32 passed; not applicable: rebuilt, record

Goals and faults were included, and all 37 steps passed, the project's own
checks on the four tops and the spare cover of the four spared levels among
them, in 95 minutes, with the landing checks and the release runs beside it
for most of them. The release runs on the same layouts (release-5) passed
at ``baq_part_v2`` and ``baq_top_v2`` with nothing open, and again at
79c79bb with the pending list in place (release-6). The spare stage of 1.2
and the ECO of 1.1 kept their goals in signoff-7. Nothing was removed,
resized or moved, the spares rerouted 163 and 262 nets, and the ECO added
26 cells and removed 24.

The landing checks (``bash .ci/run``) passed 15 of 15 in 21 minutes on a
clean clone of 79c79bb with an empty home folder, beside the release-6
runs, the lock and design checks of the spared and 2.0 configurations among
them. A run alone at dae0126 took 14 minutes and failed only the lock and
design check of ``baq_top_v2``, on the pending list's first keys, which
79c79bb mends. ``make handoff`` writes the 17 files of 2.0 with the
manifest, the spared 2.0 partition and top, from signoff-7
(``HANDOFF_RELEASE=1.2`` gives 1.2's set).

The commits after e66293e change no RTL, testbench, constraint, flow stage
or sign-off configuration of the seven configurations. They change
documents, pictures, records, the pending list, the report scripts and
targets (clock report, stage tree report, path excerpts, release table) and
the hand-off target.

Targets against 1.2
~~~~~~~~~~~~~~~~~~~

The figures are those of 2.0 (``baq_part_v2`` and ``baq_top_v2``) in
signoff-7, against 1.2 (``baq_part_spares`` and ``baq_top_spares``) in the
same run where the target compares them. Tree figures come from ``make
clock-report`` on the signoff-7 runs, without derate.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.2
     - 2.0
   * - partition ``clk`` insertion at slow, mean over its sinks
     - at most 1.40 ns
     - 2.150 ns
     - 1.209 ns
   * - top ``clk`` register arrival at slow, latest
     - at most 3.00 ns
     - 4.805 ns
     - 2.102 ns
   * - top ``clk`` tree buffers (inverters counted)
     - at most 800
     - 1,360
     - 884, open (``tb/pending``)
   * - clock network power of the partition
     - at most 75% of 1.2's
     - 6.812 mW
     - 4.448 mW (65%)
   * - clock tree power of the top, ``clk`` and ``hclk``
     - at most 2.5 mW
     - 4.54 mW
     - 2.66 mW, open (``tb/pending``)
   * - ``power_mw``, partition (goal of ``baq_part_v2``)
     - at most 25.0 mW
     - 26.891 mW
     - 24.385 mW
   * - ``power_mw``, top (goal of ``baq_top_v2``)
     - at most 110.0 mW
     - 118.125 mW
     - 105.974 mW
   * - longest scan chain, ten chains, same ports
     - at most 2,950 flip-flops
     - 4,212
     - 2,903
   * - main clock, setup at the slow corner
     - 8.70 ns, slack at least 0
     - partition +0.874 ns, top +0.736 ns
     - partition +0.913 ns, top +1.213 ns
   * - hold at every corner, both modes
     - slack at least 0
     - partition +0.074 ns, top +0.094 ns
     - partition +0.053 ns, top +0.088 ns
   * - flat timing across both levels, both modes
     - slack at least 0
     - func setup +0.735 ns, hold +0.034 ns, shift +24.961 ns, +0.034 ns
     - func setup +1.005 ns, hold +0.063 ns, shift +27.418 ns, +0.063 ns
   * - partition budget set, in-context slack
     - 3.0 ns inside, top share at most 5.44 ns
     - inside at most 1.964 ns, top share at most 4.786 ns
     - inside at most 1.914 ns, top share at most 4.343 ns
   * - outline, die area, channels, ports, partition pins
     - unchanged from 1.2
     - 1,646,024 and 8,275,306 um2, channels 26.46 um
     - the same, and 0 changes of the frozen ports, pins, pin order and
       outline against 1.2's routed databases at both levels
   * - descriptor latency, every instance
     - at most 10 cycles, equal
     - 9 cycles
     - 9 cycles on ``u_part0`` to ``u_part3`` in all four grant phases
       (probe, same RTL)
   * - correlator cycles a burst at 4 lanes
     - 1,150 (specification), 1,550 allowed
     - 1,087 worst
     - 1,087 worst (probe, same RTL)
   * - lost samples and missed bursts, sustained workload
     - 0
     - 0
     - 0
   * - static drop
     - 2.0% partition, 1.0% top
     - 0.085%, 0.064%
     - 0.089%, 0.062%
   * - cells (specification, Planned size)
     - about 22,100 a partition, 13,400 top
     - 22,059 and 13,336 synthesized, 28,891 and 24,635 placed
     - the same netlists, 27,345 and 21,754 placed
   * - mutants caught over all modules
     - 26 of 30
     - 27 of 30
     - 27 of 30
   * - spare cover (implementation, Spare cells of release 2.0)
     - every type within 370 um (partition) and 480 um (top), 95% within
       285 and 355 um
     - 1.2's bars of 270 and 210 um met
     - worst 347.8 and 457.0 um, 95% within 272.9 and 340.7 um, in 12 and
       17 clusters

The first size estimates in the requirements were 16,000 cells for a
partition and 12,000 for the top. The specification's Planned size section
corrects them to the synthesized counts and gives the partition's excess by
unit. The locked ``cells`` figures (32,000 and 24,000) are the base of
sign-off's size check, not the estimate.

The top's power counts each partition at the power of its own run's
workload. The top is laid out against a budget view of the partition, and
sign-off and flat timing read the partition's real views, each written from
its own corner's extraction (the run record Partition views from each
corner's extraction).

Closed and open
~~~~~~~~~~~~~~~

Partition insertion, top register arrival, both power goals, the clock
network power of the partition, the chain lengths, timing in both modes at
every corner and flat, and the frozen boundary against 1.2 are met. The
worst top path of 1.2, with seven buffers in series on one net, is gone in
2.0. The repair on the new placement left two buffers on that path, which
has +1.545 ns, and the top's worst setup path is now logic inside the
regression (the run record of 2.0, The seven-buffer chain). Flat hold at
the fast corner is +0.063 ns, and ``e3_iq[2]`` has +0.225 ns. The top's
spares are 1.4% of its logic cells with the longer reach.

Two targets of the top's tree are missed after three attempts and stand in
``tb/pending`` with their figures: 884 buffers and inverters against at
most 800, and 2.66 mW for both top trees against at most 2.5 mW, where 1.2
drew 4.54 mW (the run record of 2.0, Top tree: three attempts). The top's
scan segments were planned ahead of the partition chains and are built
behind them. Ahead, the partitions' ``scan_in`` pins differ from the RTL
and sign-off's equivalence checks fail on them, while behind gives the same
lengths (the run record of 2.0, Scan chains).

Release 3.0
-----------

Release 3.0 keeps the function, outline, ports, partition pins and top
layout of 2.0 and lowers the partition's power at the RTL (implementation,
Register power of release 3.0). A patch over 2.0's RTL puts 70 more
register groups behind clock gates of the existing wrapper, by their load
conditions or by a change of their next value, so that the partition's
registers are clocked 1,165 times in an average cycle of the workload
instead of 2,505, with every register taking the same values. The
partition is synthesized and laid out anew inside 2.0's outline, the top
keeps 2.0's routed layout with the 3.0 partition's views, and the spare
stage ran on both with a reach from each level's own slack.

``doc/pictures/baq_part_v3.png`` and ``doc/pictures/baq_top_v3.png`` show
the 3.0 layouts, ``baq_part_v3_spares.png`` and ``baq_top_v3_spares.png``
their spares, and ``baq_part_v3_clock.png`` the partition's clock tree. The
run record Release 3.0: register power of the partition gives the plan
against the run, the proof, the tree, the mutants, the trials and the
before-and-after tables, and Register power by unit and group the activity
and power of every register group of 2.0 and 3.0.

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of a5a1cb1
with an empty build folder (signoff-8) rebuilt all five releases, 1.0 to
2.0 byte for byte, and signed off the seven configurations of 1.0 to 2.0
but ``baq_top_spares``, which the system killed when five tops ran side by
side and memory ran out. That run and the two 3.0 configurations, whose
first bench the design check refused, were repeated in the same checkout
(Release 3.0: register power of the partition, Sign-off). 46 of the 48
steps passed in the first run, the project's own checks on the 3.0 top
among them. release-7 at 80dcd22 passed 30 checks at each 3.0 configuration
and refused the open mutants. ``make handoff`` wrote the 3.0 set (17 files,
manifest at 80dcd22), and the landing checks passed, 19 of 19.

.. list-table:: Release 3.0 against 2.0 (signoff-8)
   :header-rows: 1

   * - figure
     - 2.0
     - 3.0
   * - partition ``power_mw``
     - 24.385 mW
     - 17.922 mW (at most 20.0)
   * - top ``power_mw``
     - 105.974 mW
     - 80.226 mW (at most 90.0)
   * - partition registers, clock network
     - 14.587, 4.448 mW
     - 9.301, 3.219 mW
   * - setup and hold, partition
     - +0.913 / +0.053 ns
     - +0.609 / +0.062 ns
   * - setup and hold, top
     - +1.213 / +0.088 ns
     - +1.218 / +0.027 ns
   * - flat, func and shift hold
     - +0.063 / +0.063 ns
     - +0.062 / +0.043 ns
   * - longest chain
     - 2,903
     - 2,903
   * - partition tree, cells and mean insertion
     - 984, 1.217 ns
     - 1,147, 1.558 ns
   * - mutants caught
     - 27 and 27 of 30
     - 24 and 24 of 30, open

Closed and open
~~~~~~~~~~~~~~~

Both power goals, timing at every corner and flat, the chains, the frozen
boundary against 2.0, the proof against 2.0's RTL, the bench and probe on
the new RTL, the spares and the project's own checks are met. The
partition draws 6.5 mW less and the die 25.7 mW less. The mutants of both
3.0 configurations stay at 24 of 30 with the bench as released, after
three attempts, and stand in ``tb/pending``, so both end in SIGNOFF OPEN
and 3.0 is not signed off (the run record of 3.0, Mutants). The partition's
tree is deeper than 2.0's, which takes the top's hold margin into the
partitions down to +0.027 ns, and the top's two tree targets of 2.0 stay
open with the top's trees.

Release 3.1
-----------

Release 3.1 is 3.0's RTL, layouts, GDS and views, signed off with a bench
that adds checks to the released one for the 3.x configurations
(``eco/bench_v3.patch``, 7de30a2). The added checks are an abandoned
terminal read across a fabric reset, main resets behind dropped slot
starts, the acquisition order while the pilot engine is busy, miss limits
changed under traffic with a present but undetected burst, and the refined
frequency of the 16 overrun bursts. The bench keeps twelve runs, and every
run and check of the released bench stays as written. It passes on 3.0's
RTL and on 2.0's (``make bench-v3-on-v2``). The run record of 3.0 (Release
3.1) and the run record Mutants (Release 3.1) give the checks, the mutants
before and after, and what became of each survivor.

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 825317e
with an empty build folder (signoff-9) rebuilt 1.0 to 3.0 byte for byte,
signed off the seven configurations of 1.0 to 2.0 and passed every project
check. The 3.0 pair ended in SIGNOFF OPEN on the mutants, 24 of 30 at the
partition and 25 of 30 at the top against 26. release-8 in the same
checkout passed 30 checks at each 3.0 configuration and refused the open
mutants. ``make handoff`` wrote the 3.1 set (17 files, manifest at
825317e), and the landing checks passed, 19 of 19.

.. list-table:: Release 3.1 against 3.0
   :header-rows: 1

   * - figure
     - 3.0 (signoff-8)
     - 3.1 (signoff-9)
   * - layouts, GDS and views
     - built
     - equal to 3.0's, byte for byte
   * - bench
     - released, 12 runs
     - 5 checks added, 12 runs
   * - ``bench_cycles``, ``power_mw``
     - 43,826, 17.922 and 80.226 mW
     - unchanged
   * - mutants caught
     - 24 and 24 of 30
     - 24 and 25 of 30, open

Closed and open
~~~~~~~~~~~~~~~

The added checks, the bench on 2.0's RTL, the paths of both 3.0 levels and
the hold margin for the chip are closed, and all of 3.0 that was closed
stays so. The mutants stay below the bar at both configurations. No check
at the ports can see the eleven survivors left, by a reading of the RTL
given for each in the run record Mutants (Release 3.1), so the pending rows
stay and 3.1 is not signed off.

Release 3.2
-----------

Release 3.2 is 3.1's RTL, layouts, GDS and views with two statements of the
specification (Resets) about ``STATUS`` bit 0 corrected, and a bench that
checks the corrected text at the ports. A reading of the top's RTL found
them, and runs of the bench confirmed both before the text changed. The
slave's RTL is unchanged since 1.0, so the old statements were wrong for
every release, and no release's function changes.

- A read of ``STATUS`` returns bit 0 as it is in its data phase, while an
  access to a ``clk``-domain resource is decided by the bit in its address
  phase. After ``hresetn`` rises, a read at the fourth ``hclk`` edge
  therefore returns bit 0 clear, where the old text said it reads 1 at the
  third and fourth edges. Accesses at the third and fourth edges still end
  with ERROR and are served from the fifth.
- The bit clears at the second ``hclk`` edge after the third ``clk`` edge
  after ``rst_n`` rises, up to 66.1 ns after the rise, where the old text
  said within three ``hclk`` cycles (60 ns). The bench saw up to 65.55 ns. A
  missed recovery or setup time adds its window, not a whole cycle. The bit
  is set at the second ``hclk`` edge after ``rst_n`` falls, within 40 ns
  (39.90 ns seen).

The corrected specification (Resets) and interface (Register map,
``STATUS``) state which phase's value a read returns, what a read and an
access at the edge where the bit changes each see, and both bounds from the
synchronizer stages (eaf25bd). A master still leaves two idle cycles after a
reset, and after a read of bit 0 clear its next access is served unless
``rst_n`` falls again before it ends. The integration manual (Start-up)
says so.

The bench of 3.2 adds ``eco/bench_v3_2.patch`` (b9fd462) after the patch
of 3.1, for the 3.x configurations only. It only adds lines, keeps twelve
runs and leaves the workload run unchanged. It reads ``STATUS`` at the
third, fourth and fifth edges after ``hresetn``, makes ``clk``-domain
accesses at the fourth and fifth, pairs a ``STATUS`` read with an access at
the next edge, and traces the bit in every ``hclk`` cycle across 27 falls
and 27 rises of ``rst_n``, at phases that reach each bound within 1 ns. It
also checks the ignored transfers at the first and second edges, the
handshake after an abandoned read, the asynchronous assertion of both
resets and the synchronizers' straight path in ``test_mode``. Each check
was seen to fail once on a copy of the RTL with one change, such as one
more synchronizer stage. The run record of 3.0 (Release 3.2) gives the
checks, the bad inputs, and a table of every rule of the specification
(Resets) with the run that checks it or the reason it is not checked.

.. list-table:: Release 3.2 against 3.1
   :header-rows: 1

   * - figure
     - 3.1 (signoff-9)
     - 3.2 (signoff-10)
   * - layouts, GDS and views
     - equal to 3.0's
     - equal to 3.1's, byte for byte
   * - specification (Resets), ``STATUS`` bit 0
     - read at the fourth edge 1, clear within 60 ns
     - read at the fourth edge 0, clear within 66.1 ns
   * - bench
     - 5 checks added, 12 runs
     - reset rules at their edges added, 12 runs
   * - ``bench_cycles``, ``power_mw``
     - 43,826, 17.922 and 80.226 mW
     - unchanged
   * - mutants caught
     - 24 and 25 of 30
     - 24 and 25 of 30, open

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of b9fd462
with an empty build folder (signoff-10) rebuilt 1.0 to 3.1 byte for byte,
signed off the seven configurations of 1.0 to 2.0 and passed every project
check. The 3.x pair ended in SIGNOFF OPEN on the mutants, 24 of 30 at the
partition and 25 of 30 at the top against 26, as in 3.1. release-9 in the
same checkout passed 31 checks at each 3.x configuration and refused the
open mutants. The bench of 3.2 passed on 2.0's RTL (``make
bench-v3-on-v2``), ``make handoff`` wrote the 3.2 set (17 files, manifest at
b9fd462), and the landing checks of b9fd462 passed, 19 of 19 in 1,099 s
beside the sign-off runs.

Closed and open
~~~~~~~~~~~~~~~

The corrected documents, the checks of every reset rule that the ports can
see, each seen to fail once, their runs on 3.0's and 2.0's RTL, and the
table of the rules in the run record are closed. The mutants stay below the
bar at both configurations with the survivors of 3.1, whose causes stand
(the run record Mutants, Release 3.2), so the pending rows stay and 3.2 is
not signed off. Rules that no port shows, or that the bench leaves loose,
are named in the rule table with their reasons.

Release 3.3
-----------

Release 3.3 is 3.2's RTL, bench, layouts, GDS and views, run through
sign-off again after a look at why it keeps the eleven mutant survivors of
3.0 to 3.2, with the time that the manual provides for a large design and
the project's own proofs of the survivors that it leaves undecided. It is **not
signed off**: the mutants stay at 24 of 30 (``baq_part_v3``) and 25 of 30
(``baq_top_v3``) against 26.

What ended each proof
~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutants check first tries to prove each survivor equal to the
design, and then runs its set-aside analysis, which sets aside a mutant
that shows only when a clock gate's test pin rises. Both run under a CPU
limit on their command line: 20 s for the proof, and 16 s (partition) or
50 s (top) for the analysis. Their logs stop where the limit ends the
command, so the last line of a proof that was stopped is often its first
bound, after which it goes on. The times below come from two kinds of run:

- mutants-patience-1 and mutants-patience-2: ``signoff run --only
  mutants`` at each 3.x configuration, each in its own ``--out``, from the
  working tree at c664d9b with the patience of 1.0 (2 and 4), and then
  with the raised patience of 3.3 (76 and 28).
- proof-times-1: the check's own command lines from its ``.cmd`` files,
  run again outside the repository without their CPU limit, on the models
  that mutants-patience-1 wrote, one core each and up to 40 minutes. A
  set-aside analysis that had not ended after 17 to 33 minutes was
  stopped.

A check run at patience 16 at both configurations, stopped once its first
commands were written, gave the same limits on those commands: 20 s for the
partition's proofs, 16 s and 50 s for the set-aside analyses.
Patience does not reach these two limits: at 2, 4, 16, 28 and 76 they stay
the same, although the manual (overview) says that it multiplies every
tool's time-out.

.. list-table:: The eleven survivors of 3.0 to 3.2 (mutants-patience-2 at patience 76 and 28, proof-times-1 without limit)
   :header-rows: 1
   :widths: 14 30 26 16 14

   * - survivor
     - proof: at sign-off; without limit
     - set-aside analysis: at sign-off; without limit
     - unit's own proof
     - outcome
   * - part 2, ``streamer.sv``: a prefetch word of carrier 1 without reset
     - stopped by the 20 s limit after "Reached limit on the number of
       timeframes (8)" at 0.04 s; without limit "Networks are UNDECIDED.
       Time = 164.36 sec" after "Reached timeout (60 seconds) in frame 18",
       177 s of CPU
     - stopped by the 16 s limit in frame 15; no verdict after 32 min
     - at ``streamer``: no answer, the checker's budget used up after
       1,159 s of search with no relation between the registers
     - plain miss. By a reading of the RTL the word is written before it is read after every reset
   * - part 3, ``part_ctrl.sv``: ``evt_dropped`` without reset
     - "Output 0 of miter ... was asserted in frame 3. Networks are not
       equivalent." within the limit (13 s)
     - "asserted in frame 3" after 0.07 s
     - none: decided
     - plain miss. By a reading of the RTL the partition's
       ``evt_dropped`` output keeps its value into a reset until the next
       edge, which the top's counters, in reset too, do not count
   * - part 15, ``correlator.sv``: ``busy`` cleared by a stuck result
     - stopped by the 20 s limit after the frame bound; without limit
       "Networks are equivalent. Time = 107.47 sec", 119 s of CPU
     - stopped by the 16 s limit in frame 18; no verdict after 31 min
     - at ``baq_part``, outside the repository: no answer, the budget
       used up after 1,684 s with no relation between the registers
     - plain miss. Given 119 s its own proof would replace it, but the
       limit stays at 20 s, and the unit's proof did not decide it
   * - part 25, ``correlator.sv``: ``issue_word`` kept under its gate
     - stopped by the 20 s limit after the frame bound; without limit
       "Networks are UNDECIDED. Time = 661.47 sec" in frame 48, 672 s
     - stopped by the 16 s limit in frame 22; no verdict after 28 min
     - at ``correlator``: equivalent
     - ``tool:``. Shows only when the gate's test pin rises
   * - part 26, ``part_ctrl.sv``: ``rotation`` kept under its gate
     - stopped by the 20 s limit after the frame bound; without limit
       "Networks are UNDECIDED. Time = 736.20 sec" in frame 44, 746 s
     - stopped by the 16 s limit in frame 2; without limit "asserted in
       frame 348" after 322 s, with ``test_mode`` free
     - at ``part_ctrl``: equivalent
     - ``tool:``. Shows only when the gate's test pin rises
   * - part 29, ``bin_combiner.sv``: a power gate enable held high
     - "asserted in frame 0. Networks are not equivalent." within the
       limit (17 s)
     - stopped by the 16 s limit in frame 21; no verdict after 22 min
     - none: decided
     - plain miss. By a reading of the RTL it changes only power, but the
       check's proof reports a difference in frame 0, as it does for the
       top's gate enables below
   * - top 2, ``event_counters.sv``: a counter gate enable held high
     - stopped by the 20 s limit before its first line; without limit
       "asserted in frame 0. Networks are not equivalent." after 95 s
     - stopped by the 50 s limit in frame 12; no verdict after 19 min
     - at ``event_counters``: equivalent
     - ``tool:``. A power-saving enable, which the manual replaces
   * - top 6, ``bin_combiner.sv``: an energy gate enable held high
     - stopped by the 20 s limit before its first line; without limit
       "asserted in frame 0" after 129 s
     - stopped by the 50 s limit in frame 2; no verdict after 18 min
     - at ``bin_combiner``: equivalent
     - ``tool:``. A power-saving enable, which the manual replaces
   * - top 20, ``baq_ring_ram.sv``: the read flag also set by a write
     - stopped by the 20 s limit before its first line; without limit
       "asserted in frame 6" after 108 s
     - stopped by the 50 s limit in frame 5; not run without limit
     - none
     - plain miss. The word that the read register reloads is the one that
       the SRAM still holds, but the check's rules cut instances out, so
       the SRAM's output is free there and the reload is a difference
   * - top 22, ``config_copy.sv``: ``cfg_enable`` without reset
     - stopped by the 20 s limit before its first line; without limit no
       verdict after 40 min, last line the frame bound
     - stopped by the 50 s limit before its first line; not run without
       limit
     - at ``baq_top`` with its partitions: no answer, the budget used up
       after 1,245 s of search
     - plain miss. By a reading of the RTL it is cleared at the first edge of a main reset, through its fabric-ready input
   * - top 27, ``baq_top.sv``: ``scan_en`` stuck at 0 in a gate's test
       enable
     - stopped by the 20 s limit before its first line; without limit
       "asserted in frame 0" after 122 s, with ``scan_en`` free
     - "asserted in frame 4" after 7.29 s
     - at ``baq_top``, partitions as boxes: equivalent
     - ``tool:``. Shows only when the gate's test pin rises

Patience
~~~~~~~~

The configurations of 3.x raise ``patience`` once, from the logs (03c4f58):
the partition's from 2 to 76, so that the 20 s that 2 gave would become
760 s, above the 746 s of its longest proof to end by itself (part 26), and
the top's from 4 to 28, so that 20 s would become 140 s, above the 130 s of
top 6. The configurations of 1.0 to 2.0 keep theirs. The mutants check at
the raised patience (mutants-patience-2) still stopped every proof at 20 s
and every set-aside analysis at 16 s and 50 s, with the verdicts of
mutants-patience-1 mutant for mutant, so the raise gave the proofs no time.
The check took 557 s at the partition and 784 s at the top, against 475 s
and 690 s before, with other work on the machine in both. No survivor was
decided, so sign-off drew no replacement and no bench patch was needed.

Own proofs
~~~~~~~~~~

A survivor's pending reason starts with ``tool:`` only where the mutant is
of a kind that sign-off's rules replace or set aside, its proof ended
undecided in mutants-patience-2, and an own unbounded proof shows that no
output changes. ``make mutant-proofs-v3`` (Project checks, Mutant proofs)
holds one proof for each such survivor: the mutant as a patch on the 3.x
sources, its unit synthesized and compared with the unit's RTL by the
equivalence checker from a reset, with the resets free afterwards, the
registers free, clock gates read as enables, and ``test_mode`` and
``scan_en`` low. ``make signoff`` runs it, and CI runs the three quick
proofs.

.. list-table:: Own proofs (signoff-11, step mutant-proofs-v3, 11 min 24 s in all; the checker's time)
   :header-rows: 1

   * - proof
     - unit
     - verdict
   * - part 25
     - ``correlator``
     - equivalent, 143 s
   * - part 26
     - ``part_ctrl``
     - equivalent, 4 s
   * - top 2
     - ``event_counters``, ``test_enable`` low
     - equivalent, 2 s
   * - top 6
     - ``bin_combiner``
     - equivalent, 482 s
   * - top 27
     - ``baq_top``, the partitions as boxes
     - equivalent, 36 s
   * - part 0, caught by the bench
     - ``correlator``
     - different, 4 s, as expected

Three more proofs were tried and gave no answer, with no relation found
between the registers: part 2 at the streamer and top 22 at the whole top,
by their targets in the repository, each within the checker's 1,800 s
budget, and part 15 at the partition, by the same job outside the
repository, after 1,684 s of its 1,800. These survivors stay plain misses,
and ``MUTANT_PROOFS_UNDECIDED`` names their targets, which make signoff does
not run. Part 15 is the one that sign-off's own proof decides given 119 s.

Each proof starts after a reset, where sign-off's starts from zeros. The
top's registers include some that reset to 1 (the register defaults of the
slave), so for top 27 the two starts differ, but its mutant is the same
logic as the RTL whenever ``scan_en`` is low.

The top's gate enables (2 and 6) are the kind that the manual (function,
mutants) replaces, "a power-saving enable whose extra loads nothing uses".
Given time, the check's own proof reports them different in frame 0, as it
does part 29 within its limit, while the unit proofs find no output that
changes. This is noted, not worked round.

Sign-off of 3.3
~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 41323ab,
beside the locked limits, with an empty build folder (signoff-11),
rebuilt 1.0 to 3.2 byte for byte (the 54 DEF, GDS, LEF and Liberty files
equal signoff-10's, and ``runs/signoff.csv`` is unchanged), passed the lock
check, signed off the seven configurations of 1.0 to 2.0 and passed 47 of
49 steps in 2 h 17 min. The 3.x pair ended in SIGNOFF OPEN on the mutants
(the top also on ``levels``), 24 and 25 of 30. The bench's twelve runs took
41 s at the partition and 49 s at the top, against the 40 s that the
manual asks for, under the load of the run. The mutants check at the raised patience again stopped every
proof at 20 s and every set-aside analysis at 16 s and 50 s, and kept the
survivors of mutants-patience-2. The step mutant-proofs-v3 passed, six
proofs with their expected verdicts. release-10 in the same checkout
passed 31 checks at each 3.x configuration and refused the mutants (and at
the top ``levels``, which follows the partition's verdict), as release-9
did. ``make handoff`` wrote the 3.3 set (17 files, manifest release 3.3 at
41323ab). The landing checks of 41323ab passed, 20 of 20 in 1,034 s
beside the sign-off run.

.. list-table:: Release 3.3 against 3.2
   :header-rows: 1

   * - figure
     - 3.2 (signoff-10)
     - 3.3 (signoff-11)
   * - layouts, GDS and views
     - equal to 3.1's
     - equal to 3.2's, byte for byte
   * - ``patience``, 3.x
     - 2 and 4
     - 76 and 28, the check's limits unchanged
   * - ``bench_cycles``, ``power_mw``
     - 43,826, 17.922 and 80.226 mW
     - unchanged
   * - mutants caught
     - 24 and 25 of 30
     - 24 and 25 of 30, open; five survivors proved by the unit proofs
   * - replacements drawn
     - none
     - none

Excerpts of signoff-11 and release-10::

    SIGNOFF PASS baq_part: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS baq_part_spares: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS baq_part_v2: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF OPEN baq_part_v3 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record
    SIGNOFF PASS baq_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS baq_top_eco1: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS baq_top_spares: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS baq_top_v2: 32 passed; not applicable: rebuilt, record
    SIGNOFF OPEN baq_top_v3 (not signed off): 30 passed; open: mutants, levels; not applicable: rebuilt, record
    47 passed, 2 failed
    mutant-proofs-v3: PASS, 6 proofs with their expected verdicts
    baq_part_v3 mutants: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    baq_top_v3 mutants: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    release-10: SIGNOFF FAIL baq_part_v3 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels
    release-10: SIGNOFF FAIL baq_top_v3 (not signed off): 31 passed; failed: mutants, levels; not applicable: rebuilt

Closed and open
~~~~~~~~~~~~~~~

The table of the eleven survivors with the check's log lines, the raise of
the patience from those logs and its rerun, and the own proofs of the five
survivors that meet the three conditions are closed. The mutants stay below
the bar at both 3.x configurations, so 3.3 is not signed off. Both pending
rows start with ``tool:``, since the check's limits do not follow the
patience and it leaves survivors undecided that its rules would replace or
set aside, and each row names the plain misses with their causes: part 2,
3, 15 and 29 and top 20 and 22. No replacement was drawn, so no bench patch
was written.
