Spare cells at both levels, release 1.2
=======================================

Release 1.2 is release 1.1 with spare cells. Neither level of 1.1 held a
spare, so a fix found after the base layers are made would have needed new
base layers at both levels. The spare stage (``flow/spares.tcl``) adds
clusters of spare cells in free sites of 1.0's routed partition and of
1.1's routed top, so that the next change can be made in metal alone. The
function is unchanged. The plan, the mix of a cluster and its reach are
derived in the implementation manual (Spare cells). ``make layouts`` and
``make eco1`` still rebuild 1.0 and 1.1, and the stage starts from their
routed databases.

Stage
-----

The stage reads the routed and filled database, takes the fill out and
sets every cell LOCKED. It puts a candidate cluster at the logic centroid
of every 150 um tile that holds logic, moves each candidate to the place
that the legalizer gives a flip-flop there, and drops candidates from the
sparsest tile up while every logic cell keeps one within 255 um. Each kept
cluster gets its 12 spares and 4 tie cells, with every input on a tie net
of its own cluster, and detailed placement puts the other cells next to the
flip-flop in free sites. The incremental global route and the detailed
router route the tie nets alone. Fill, the database, DEF, netlist, SPEF,
the partition's LEF and timing views at each corner, the GDS and the
pictures follow. The stage takes 6 s at each level, and the router ended
with 0 violations and 0 antenna nets at both.

The first version placed all 16 cells of a cluster at the centroid and
legalized them together. At the top the spare cover check then failed::

  FAIL type flop: worst distance 275.4 um, bar 270.0 um
  SPARES FAIL (1 failure)

Legalizing the flip-flops ahead of the other cells gave the same figure.
The legalizer reported the flip-flop of cluster c26 78.6 um from its point,
since the east column near it had no gap of 16.8 um nearer, so the point
itself was the problem. Planning from the flip-flop's legal place, as the
stage now does,
took the top from 32 to 34 clusters and met the bar with 4.5 um to spare.
The partition kept 23 clusters, and one of its candidates moved 52 um.

Clusters as built
-----------------

.. list-table:: Spares of each level, from ``make spare-cover-baq_part`` and ``make spare-cover-baq_top``
   :header-rows: 1

   * - type
     - cell
     - ``baq_part``: count, worst, 95th percentile
     - ``baq_top``: count, worst, 95th percentile
   * - inverter
     - ``sg13g2_inv_2``
     - 46, 239.2, 188.3
     - 68, 253.6, 178.4
   * - NAND2
     - ``sg13g2_nand2_1``
     - 46, 243.9, 187.3
     - 68, 250.3, 177.5
   * - NOR2
     - ``sg13g2_nor2_1``
     - 46, 241.2, 187.4
     - 68, 261.3, 181.5
   * - AND-OR-invert
     - ``sg13g2_a21oi_1``
     - 23, 260.9, 196.1
     - 34, 260.3, 184.7
   * - multiplexer
     - ``sg13g2_mux2_1``
     - 23, 242.6, 192.5
     - 34, 262.0, 186.2
   * - XOR2
     - ``sg13g2_xor2_1``
     - 23, 250.3, 195.7
     - 34, 257.6, 184.9
   * - buffer
     - ``sg13g2_buf_4``
     - 23, 258.8, 195.6
     - 34, 262.4, 184.0
   * - hold delay
     - ``sg13g2_dlygate4sd3_1``
     - 23, 250.9, 195.5
     - 34, 265.5, 187.7
   * - flip-flop
     - ``sg13g2_sdfrbpq_1``
     - 23, 244.6, 195.1
     - 34, 253.6, 183.3
   * - tie cells
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 92
     - 136
   * - all
     -
     - 368 in 23 clusters
     - 544 in 34 clusters

Distances are in um from the centre of every logic cell (27,676 in the
partition and 22,254 at the top, fill, tie and antenna cells left out) to
the centre of the nearest spare of the type. The bars are 270 um for the
worst and 210 um for the 95th percentile at both levels.

``doc/pictures/baq_part_spares.png`` and
``doc/pictures/baq_top_spares.png`` mark the spares in red over Metal1 and
Metal2 of each level's GDS. In the partition they lie east of the rings and
along both channels, and at the top eight lie in the west strip and 26 in
the east column.

Frozen figures and goals
------------------------

``signoff/baq_part_spares.toml`` starts ``[frozen]`` from 1.0's routed
partition and ``signoff/baq_top_spares.toml`` from 1.1's routed top. Both
keep ports, pins, pin order, outline, clock tree, placement and logic,
with ``except = ["spare_*"]``. Sign-off counted 0 changes on each kept item
at both levels, and noted that the exception admitted the spare
flip-flops (23 and 34) on the clock tree and logic items.

.. list-table::
   :header-rows: 1

   * - figure
     - goal (``baq_part`` / ``baq_top``)
     - measured (signoff-6)
     - derivation
   * - ``cells_added``
     - at most 368 / 544
     - 368 / 544
     - 23 and 34 clusters of 16 cells, as planned
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0
     - every start cell stays LOCKED, and nothing is removed or resized
   * - ``nets_rerouted``
     - at most 184 / 272
     - 163 / 262
     - the tie nets (four a cluster, 92 and 136), and as many neighbours
       again that the router may push aside

Beside the tie nets the router rerouted 71 neighbour nets in the
partition and 126 at the top.

Before and after
----------------

.. list-table:: ``baq_part``, 1.0 and 1.2 (``baq_part_spares``), signoff-6
   :header-rows: 1

   * - figure
     - 1.0
     - 1.2
   * - placed cells
     - 28,523
     - 28,891
   * - cell area
     - 569,065 um2
     - 573,864 um2 (+0.8%)
   * - wire length
     - 1,610,790 um
     - 1,614,557 um
   * - setup slack, func, slow
     - +0.874 ns
     - +0.874 ns
   * - hold slack, func, fast / slow
     - +0.074 / +0.227 ns
     - +0.074 / +0.227 ns
   * - setup slack, shift, slow
     - +32.174 ns
     - +32.174 ns
   * - hold slack, shift, fast
     - +0.074 ns
     - +0.074 ns
   * - power in the workload, leakage
     - 26.889 mW, 8.754 uW
     - 26.891 mW, 8.820 uW
   * - static drop
     - 0.085% (1.024 mV)
     - 0.085% (1.023 mV)
   * - nets rerouted
     - -
     - 163
   * - frozen: ports, pins, pin order, outline, clock tree, placement, logic
     - start
     - 0 changes each

.. list-table:: ``baq_top``, 1.1 (``baq_top_eco1``) and 1.2 (``baq_top_spares``), signoff-6
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - placed cells
     - 24,091
     - 24,635
   * - cell area
     - 475,845 um2
     - 482,939 um2 (+1.5%)
   * - wire length
     - 1,958,101 um
     - 1,963,007 um
   * - setup slack, func, slow
     - +0.736 ns
     - +0.736 ns
   * - hold slack, func, fast / slow
     - +0.094 / +0.298 ns
     - +0.094 / +0.298 ns
   * - setup slack, shift, slow
     - +25.058 ns
     - +25.058 ns
   * - hold slack, shift, fast
     - +0.094 ns
     - +0.094 ns
   * - flat timing func, setup (slow) / hold (fast)
     - +0.735 / +0.074 ns
     - +0.735 / +0.034 ns
   * - flat timing shift, setup (slow) / hold (fast)
     - +24.961 / +0.074 ns
     - +24.961 / +0.034 ns
   * - power in the workload, leakage
     - 118.116 mW, 6.654 uW
     - 118.125 mW, 6.751 uW
   * - static drop
     - 0.064% (0.765 mV)
     - 0.064% (0.765 mV)
   * - nets rerouted
     - 84 (the ECO)
     - 262
   * - frozen: ports, pins, pin order, outline, clock tree, placement, logic
     - start
     - 0 changes each

Leakage is at the typical corner, as sign-off reports power. The top's power
counts each partition at the power of its own run. The slack of every
boundary path of the four instances moved by at most 1 ps in flat timing
(inside at most 1.964 of 3.0 ns, outside at most 4.786 of 5.44 ns at
``u_part3``).

Verification
------------

``equiv`` proved each spared netlist equal to the synthesized netlist that
its level started from: 1.0's partition and the resynthesized patched top of
1.1. The spares drive nothing and their flip-flops, with the clock tied
low, hold no state that reaches an output. ``rtl`` compared each with its
RTL. The bench, coverage and mutants read the RTL and bench of 1.0's
partition and of 1.1's top.

The cover check fails on a bad input in every sign-off run of the spared
levels: the fault ``spare_type_removed`` takes every spare multiplexer out
of the level's DEF, and the check then fails on the count and the
distances of that type.

The project's own checks ran on the spared top: scan shift through all ten
chains with their lengths unchanged (2,739 and 2,738 in each partition
pair, 4,212 and 158 at the top), the spare flip-flops counted apart and on
no chain; the four-state reset on the final netlists of both spared levels
(1,747 edges), which first runs on netlists here; flat timing with the
spared partition in both modes; the floorplan check on the routed and
filled database, which also fails a spare flip-flop on a chain; the latency
probe on 1.1's RTL, which 1.2 keeps; and the boundary antenna deck on the
1.2 GDS.

Flat hold in ``func`` at the fast corner reads +0.034 ns at the spared top
against +0.074 ns at 1.1, on the output ``e3_iq[2]``. The path is the same
in both (2.021 ns from ``u_record_pipe3.east_iq[2]`` through
``output329``). Its output delay counts from a reference register at the
mean clock arrival (1.956 ns), which sign-off's constraint helper picks,
and that reference moved from a register of ``u_part3`` to one of
``u_part1`` at the same arrival. The new reference shares less of the
launch clock's path, so the reconvergence pessimism removed falls from
0.078 to 0.019 ns. The move was traced in trace-1, below.

Reference of the output delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

trace-1 repeated flat timing of both releases on sign-off runs of its own.
``signoff run signoff/NAME.toml --only parasitics --out build/trace/NAME``
ran on ``baq_part``, ``baq_top_eco1``, ``baq_part_spares`` and
``baq_top_spares``, one after the other and about a minute each. That check
extracts the parasitics and writes each level's netlist and timing
sessions, and with ``levels`` left out the top runs read no partition
report. ``make flat-timing-eco1`` and ``make flat-timing-spares`` then read
these folders, with ``ECO_CHECKS``, ``SPARE_CHECKS`` and the
``SIGNOFF_RUN_*`` variables pointed into ``build/trace``, and gave the flat
figures of signoff-6 again. One more session in each mode at the fast
corner, on the same inputs, reported the path to ``e3_iq[2]`` to six digits
and listed the registers that the helper ranks.

At 1.1 the worst flat hold path is not the output. The +0.074 ns belongs to
the read enable of ring 1's SRAM in every partition
(``u_partN/g_ring[1].u_ring_ctrl.u_ring.req_q`` to ``u_macro``), which reads
the same at 1.2. ``e3_iq[2]`` has +0.093 ns at 1.1 and becomes the worst
path at 1.2.

.. list-table:: Hold to ``e3_iq[2]``, func, fast, trace-1 (ns)
   :header-rows: 1

   * - term
     - 1.1
     - 1.2
   * - reference pin of ``set_output_delay -min 0.0``
     - ``u_part3/u_streamer.g_buffer[2].g_entry[1].buffer_word[44]$_DFF_PP0_/CLK``
     - ``u_part1/u_streamer.g_buffer[1].g_entry[1].buffer_word[48]$_DFF_PP0_/CLK``
   * - launch clock at ``u_record_pipe3.east_iq[2]``, early
     - 1.780
     - 1.780
   * - data arrival at ``e3_iq[2]``
     - 2.021
     - 2.021
   * - reference clock, late
     - 1.956
     - 1.956
   * - common point, early and late arrival
     - ``clkbuf_13_0_0_clk/X``, 0.738 and 0.815
     - ``clkbuf_2_0_0_clk/X``, 0.184 and 0.204
   * - reconvergence pessimism removed
     - 0.078
     - 0.019
   * - slack
     - +0.093
     - +0.034

``constraints/baq_top.sdc`` gives the east outputs the words of
``at_mean_arrival clk`` from sign-off's constraint helper
(``/opt/signoff/sdc.tcl``). In the flat session the helper takes as sinks
the clock pins that ``all_registers -rise_clock clk -edge_triggered
-clock_pins`` returns, less macros and clock gates. It gives each sink the
midpoint of its early and late arrival, averages them, and returns the sink
nearest that mean, the first name winning a tie. The sign-off runs of the
top rank only the top's own registers, because they time each partition by
its Liberty view. Their sessions in trace-1 picked another register at the
fast corner at each release too (``u_record_pipe2.edge_iq[6]`` at 1.1 and
``u_record_pipe3.rec_data[47]`` at 1.2).

The spare flip-flops are not among the sinks. The flat design has 26,296
register clock pins at 1.1 and 26,422 at 1.2, the 126 more being the 34
spare flip-flops of the top and 23 in each partition. With
``-rise_clock clk`` the list holds the same 26,138 pins at both releases
(4,214 at the top and 5,481 in each partition). A spare's clock pin is on
its cluster's tie-low net (``spare_c01_flop_0/CLK`` on ``spare_c01_lo_1``),
which no clock reaches.

The choice was a tie within femtoseconds. Midpoint arrivals and distances
from the mean, in ns, from the session's list::

  1.1  mean 1.862967
    off 0.000001  arrival 1.862969  u_part3/u_streamer.g_buffer[2].g_entry[1].buffer_word[44]$_DFF_PP0_/CLK
    off 0.000002  arrival 1.862969  u_part1/u_streamer.g_buffer[1].g_entry[1].buffer_word[48]$_DFF_PP0_/CLK
  1.2  mean 1.862991
    off 0.000006  arrival 1.862985  u_part1/u_streamer.g_buffer[1].g_entry[1].buffer_word[48]$_DFF_PP0_/CLK
    off 0.000011  arrival 1.863002  u_part3/u_correlator.g_buffer[0].word[13]$_DFF_PP0_/CLK

The spare stage moved the arrival at every sink by 0.005 to 1.3 ps. Its
cells and tie nets lie beside clock wires, and in extraction 93 clock nets
of the partition and 127 of the top gained coupling capacitance (at most
1.3 and 1.6 fF), and 2 and 8 of them changed in resistance as well. The
clock reached each partition's input 0.006 ps later. In ``u_part3`` the
branch of the old reference, below the clock gate of streamer buffer 2,
entry 1, added 0.058 ps more, because its first net
(``clknet_0__00306_``) gained 0.05 fF. That register rose by 0.064 ps
against 0.024 ps for the mean and ended 42 fs from it, while the register
in ``u_part1`` rose by 0.016 ps and came first.

The launch register ``u_record_pipe3.east_iq[2]`` hangs below
``clkbuf_13_0_0_clk`` of the top's tree, and so does the clock input of
``u_part3``. The clock input of ``u_part1`` branches off after
``clkbuf_2_0_0_clk``. The common point therefore moves from the 14th
buffer of the tree to the third, and the pessimism removed falls from
0.0777 to 0.0194 ns. The reference's late arrival and the data path are
unchanged, so the slack falls by the difference. Shift at the fast corner
picks the same two registers and gives the same slacks.

The lower figure of 1.2 is thus a new choice among registers that lie
within femtoseconds of one another, which any change of extraction can
bring, and not a change of the path. The output meets hold at both
releases, and nothing was changed. The slow corner and the boundary
figures of each instance were not traced.

Review of 1.1
-------------

The one-cycle terminal-state update is a requirement, and the 1.1 patch
changed the logic that feeds its bypass (``u_term_avg.history1_word[47:44]``).
``miss_hold`` as released ran no update of a terminal right after a miss of
that terminal, where the update takes the bypass, and no limit of 0 on a
terminal that is not valid. Both are now in ``eco/bench.patch``, inside
``miss_hold``.

Two updates of one terminal are made to reach the terminal queue in
consecutive cycles: a missed slot on one partition and a missed or detected
slot on the next partition, whose records leave in one round of grants.
The second update then reads the terminal word before the first one is
written (the interface, Shared resources, gives three cycles from read to
write), so its stored word comes from the bypass. Under a miss limit of 0 a
valid terminal with seven misses misses again and then detects a burst, and
invalid terminals miss twice, once from zero misses and once from six,
where the count saturates at 7. Under a limit of 1 a valid and an invalid
terminal each miss and then detect a burst. After each pair the word is
read through ``TERM_LO`` and ``TERM_HI`` and compared with the word that the
specification's update rules give, and the seed and average of the next
burst are checked. The run fails unless every pair's descriptors are
exactly one cycle apart and all six pairs are seen.

On 1.1's RTL the run passes (124,365 cycles). On 1.0's RTL it fails with
21 errors, among them the three new limit-0 pairs, for example::

  terminal 125 after a miss and a miss one cycle later at limit 0: word
  000000000000 (... misses 0 ...), expected 200000000000 (valid 0,
  misses 2, bursts 0)

A broken bypass word, with ``stored[47:44]`` of the bypass path altered in
a scratch copy of the RTL, failed the new pairs (terminals 125 and 127)
where the released run had passed. No new check fails on 1.1's RTL, so no
functional ECO follows. The patch script's head no longer describes its
method, which is now in the implementation manual (Functional ECO).

Verdicts
--------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ad5c62f
with an empty build folder (signoff-6) rebuilt 1.0, the ECO of 1.1 and the
spares of 1.2 and signed off all five configurations, the partitions side
by side and then the three tops side by side, with the project's own checks
in lanes beside them. It took 62 minutes, while the landing checks of CI
ran beside it at low priority::

  SIGNOFF PASS baq_part: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS baq_part_spares: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS baq_top: 31 passed; not applicable: frozen, rebuilt, record
  SIGNOFF PASS baq_top_eco1: 32 passed; not applicable: rebuilt, record
  SIGNOFF PASS baq_top_spares: 32 passed; not applicable: rebuilt, record
  27 passed, 0 failed

Each sign-off run of a partition took 19 to 20 minutes and each top 25 to
37 minutes. The DEF, GDS and views of 1.0 and the DEF and GDS of 1.1 were
byte-identical to a build of commit 819d41e (release 1.1), and those of 1.2
to a second build of the spare stage. ``runs/signoff.csv`` gained the rows
of both spared levels; the other rows came out unchanged.

The release runs (release-4) then ran on the same layouts in the same
clone, each in a folder of its own::

  SIGNOFF PASS baq_part_spares: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS baq_top_spares: 33 passed; not applicable: rebuilt

``record`` compared 19 of 19 figures with ``runs/signoff.csv`` at each
level, and the fault of the cover check was planted and caught again. The
release runs leave out the kit's extra DRC rules, as sign-off does at a
release of over 10,000 cells; signoff-6 ran them. ``make handoff`` then
wrote the 17 files of release 1.2 with their manifest, every layout view
from the spare stage. The manifest marks the commit ``ad5c62f-dirty``,
since the record run had rewritten ``runs/signoff.csv`` in the clone.

Not checked
-----------

- No fix has yet been made with the spares, so the stage's claim that a
  metal-only change can use them rests on the cover figures and the tie
  nets, not on a trial ECO.
- The spare flip-flops are on no scan chain. A fix that uses one leaves
  that register unscanned.
- The top's share of spares (2.4% of its logic cells with the ties) lies
  above the 1 to 2% aimed at, because of the west strip.
- Metal density stays unchecked, as in 1.0 and 1.1.
