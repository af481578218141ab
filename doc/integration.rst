Elmira-BAQ integration
======================

Elmira-BAQ is delivered as one hard block, ``baq_top``, 1,984.80 um wide and
4,169.34 um tall, with its four partitions (``u_part0`` in the north to
``u_part3`` in the south) and both top SRAMs inside. It takes the
channelizer's samples on its west edge, gives aligned sample streams and
burst descriptors to the demodulators on its east edge, and is configured
over AHB-Lite on its north edge. The ports and their functions are listed in
the interface (Top ports) and the registers in the interface (Register map).

The block is signed off as release 2.1, with SIGNOFF PASS at both levels
in signoff-14, a ``make signoff`` from a clean checkout of 60134c7, and
``make handoff`` writes its set. Release 2.1 is 2.0 with the waveform
table's memory inputs changing only at clock edges, so that a main reset
during a table write leaves the word whole at its own address or
unwritten (Elmira-BAQ implementation, Resets). Its partition is 2.0's, and
its top was laid out anew with 2.0's settings, outline, pins and straps.
Releases 3.0 to 3.5 are not signed off: their mutants stay below the bar
(Elmira-BAQ releases, Releases 3.4 and 3.5), and their sets are written
only when they are named. Neither they nor 1.0 to 2.0 have the waveform
table's mend. Release 1.1 is the partition and top of release 1.0, with
the top changed by an ECO on its routed database (the miss limit of 0, in
the specification under Terminal state). Release 1.2 is 1.1 with clusters
of spare cells added in free sites of both levels, so that a later fix can
be made in metal alone (Spare cells, below). Release 2.0 has the function
of 1.2 and the same outline, pins, straps and partition pins, and new base
layers at both levels: a shallower clock tree at each level, the top's scan
flip-flops spread over all nine ``clk`` chains, and its own spare clusters.
Release 3.0 has the function of 2.0 and the same outline, pins and top
layout, with a partition whose registers are gated by 128 clock gates
instead of 58, laid out anew, and new spare clusters at both levels. It
draws 18 mW a partition instead of 24 in the sustained workload. Release
3.1 is 3.0's layout, GDS and views, signed off with a bench that adds
checks to the released one, and release 3.2 is the same layout with the
specification's statements on ``STATUS`` bit 0 around the resets corrected
to what every release does (specification, Resets), and a bench that
checks them. Release 3.3 is 3.2 with more time for sign-off's mutant
proofs and the project's own proofs of the mutants that they leave
undecided, release 3.4 is 3.3 with the patience of 1.0 and every survivor
settled as a plain miss, and release 3.5 is 3.4 with the top's row put
down to a fault of sign-off's mutants check; their layout, GDS, views and
function are 3.2's.
Pins and straps below
hold for every release. Clocks and scan chains are given for 3.0, with
2.0's figures beside them where they differ. The top of 2.1 has 2.0's
settings, and its own figures are given in Elmira-BAQ releases (Release
2.1). The figures come from
signoff-8, which rebuilt and signed off all five releases, except where a
figure names another run.

Pins
----

Every signal pin is a 0.72 by 0.20 um shape at the die edge. The table is
counted from the top's final DEF by ``scripts/pin_summary.py``.

.. list-table:: ``baq_top`` signal pins
   :header-rows: 1

   * - side
     - layer
     - pins
     - ports
   * - west
     - Metal3
     - 128
     - ``w0_*`` to ``w3_*``, each facing its partition
   * - east
     - Metal3
     - 151
     - ``e0_*`` to ``e3_*`` beside their partitions, and ``clk``, ``rst_n``,
       ``desc_valid`` and ``desc_data`` between the SRAMs at mid-height
       (2,043 to 2,126 um from the south edge)
   * - north
     - Metal2
     - 110
     - AHB (``hclk``, ``hresetn`` and the bus), ``scan_en``, ``test_mode``,
       ``scan_in[9:0]`` and ``scan_out[9:0]``, above the east column

``VDD`` and ``VSS`` are 57 horizontal TopMetal2 straps each, 4.0 um wide, in
pairs every 75.6 um from 20.68 um to 4,144.88 um above the south edge. They
run from 1.44 um inside the west edge to 1.44 um inside the east edge,
except four straps in the channels between partitions (``VDD`` at 2,082
and 3,134 um, ``VSS`` at 1,034 and 2,090 um), which end 1,647 to 1,685 um
from the west edge.

Power and ground
----------------

The chip's grid must join every ``VDD`` and ``VSS`` strap, at both ends
where a strap reaches both edges and at the west end for the four short
ones. The block's own grid runs from these straps down through TopMetal1
straps to the partitions' TopMetal1 pins and the cell rails. The block takes
its 3% static drop limit for itself, 2.0% inside the partitions and 1.0% in
the top grid, so the chip must hold its own drop to the straps apart from
that.

.. list-table:: Supply figures
   :header-rows: 1

   * - figure
     - value
   * - static drop, partition (its own run, fed at its TopMetal1 pins)
     - 0.09%, 1.0 mV
   * - static drop, top (every strap held at the supply)
     - 0.06%, 0.8 mV, an estimate, because the partitions enter as
       abstracts
   * - power in the sustained workload
     - 118.1 mW, an estimate, because the partitions are counted by their
       own runs' power
   * - power of one partition in the same workload (its own run)
     - 26.9 mW

Keep-outs
---------

The block uses every layer from Metal1 to TopMetal2 over its whole outline,
so chip-level cells and wires stay outside it. Its signals use Metal2 to
TopMetal1. Inside the block, placement is blocked in the three channels of
26.46 um between partitions, rows stop 1 um short of each partition, and
the two SRAMs keep a halo of 10 um. The partition's LEF blocks Metal1 to
TopMetal1 over its whole outline and leaves only its pins open.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - port
     - functional use
     - ``shift``
     - insertion delay to the top's registers, slow / typical / fast
     - skew, slow
   * - ``clk``
     - 115 MHz (8.70 ns)
     - the tester's 25 MHz scan clock
     - 1.96 / 1.23 / 0.81 ns (1.2: 4.62 / 2.87 / 1.92 ns)
     - 0.27 ns (1.2: 0.31 ns)
   * - ``hclk``
     - 50 MHz, asynchronous to ``clk``
     - the tester's 25 MHz scan clock
     - 1.03 / 0.63 / 0.41 ns (1.2: 1.34 / 0.84 / 0.56 ns)
     - 0.02 ns

The insertion delays are the mean arrival from the clock port at the top's
registers, without the timing derate, from ``make clock-report`` on the
signoff-7 run of ``baq_top_v2``, whose trees 3.0 keeps. The timing reports add the late derate of
5%, so that at the slow corner the top's ``clk`` registers are clocked 1.93
to 2.21 ns after the port (1.2: 4.72 to 5.05 ns).

The ``clk`` tree starts at the east pin at mid-height and ends at the top's
registers, the two SRAMs and the four partition ``clk`` pins. It reaches the
partition pins after 3 cells, 0.58 to 0.66 ns after the port at the slow
corner, 0.36 to 0.42 ns at typical and 0.24 to 0.29 ns at fast. Inside a
3.0 partition the tree adds 1.53 ns at the slow corner (1.40 to 1.65 ns over
its 5,477 registers, 7 to 8 cells deep), 0.96 ns at typical and 0.63 ns at
fast, from the partition's own run (2.0: 1.21, 0.76 and 0.50 ns). The top's
tree is 2.0's, balanced against 2.0's partition, so in 3.0 the partitions'
registers are clocked about 0.3 ns later than the top's at the slow corner,
which the partition's timing views carry into the top's timing. The top's registers are clocked
through 10 to 12 cells, so that the registers on both sides of a boundary
are clocked within the tree's skew limit. The ``hclk`` tree serves only the
north end of the east column, through 6 to 8 cells.
Setup uncertainty is 0.26 ns on ``clk`` and 0.60 ns on ``hclk``, and hold
uncertainty 0.05 ns on both.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - port
     - active
     - minimum length
     - ``shift``
   * - ``rst_n``
     - low
     - 160 ns (8 ``hclk`` cycles)
     - held high
   * - ``hresetn``
     - low
     - 2.5 us (125 ``hclk`` cycles)
     - held high

Both resets assert asynchronously and are released through synchronizers
inside the block, so they may rise at any time and in any order. Both clocks
must run while either reset is asserted. What each reset does alone is given
in the specification (Resets). The minimum length of ``hresetn`` is set by
the longest ``clk``-domain access that it can cut, a terminal access that
waits through the terminal sweep, which ends within it. A main reset alone keeps the AHB registers
but clears the waveform valid flags, so software must write word 0 of every
waveform again after it.

Start-up
--------

1. Release both resets and leave two idle ``hclk`` cycles before the first
   transfer.
2. Wait until ``STATUS`` shows the ``clk`` domain out of reset (bit 0
   clear), the configuration copy current (bit 1) and the terminal sweep
   done (bit 2). The access after that read is served unless ``rst_n``
   falls again (specification, Resets).
3. Write each waveform, with word 0 last. The write of word 0 makes the
   waveform valid, and a slot that starts before the other words are
   written would use the old ones.
4. Write ``THRESHOLD`` and ``AVERAGING``. ``CONTROL`` enables slot starts
   from reset.

Samples, descriptors and streams
--------------------------------

Each west port ``wP_*`` carries the four carriers of partition ``P`` at one
sample a cycle at most, without back-pressure. The slot starts of one
carrier must be at least ``2L + 64`` samples apart for a burst of ``L``
symbols, and bursts are 540 to 775 symbols long.

Every accepted slot start gives one descriptor, and a detected burst also
gives one stream on the east port of its partition. Neither has
back-pressure, so the demodulators must take one descriptor and one sample
on each of the four stream ports in every cycle.

.. list-table:: Rules for the consumer
   :header-rows: 1

   * - item
     - rule
   * - descriptor rate
     - at most one a cycle over all 16 carriers
   * - descriptor order
     - in slot order for each carrier
   * - stream port
     - ``desc_data[63:62]`` selects ``eP_*``, and ``desc_data[61:60]``
       equals ``eP_carrier``
   * - stream offset
     - ``eP_first`` is high in the same cycle as the burst's ``desc_valid``
   * - stream content
     - samples ``n0`` to ``n0 + 2L - 1`` of the burst, ``eP_last`` on the
       last
   * - interleaving
     - samples of up to four carriers share a port, told apart by
       ``eP_carrier``, and a stream may have idle cycles
   * - end of stream
     - a carrier's stream ends before that carrier's next descriptor
   * - no stream
     - a descriptor with detect clear has no stream

The descriptor leaves the block 9 cycles after the last pilot phase of its
burst is registered, for every instance and every grant phase in which the
burst ends (the run record Descriptor latency by instance and grant phase).

Port timing
-----------

.. list-table:: Port timing the block is closed to
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block
   * - ``wP_*``
     - ``clk``
     - 3.9 ns input
   * - ``eP_*``, ``desc_*``
     - ``clk``
     - 4.3 ns output
   * - AHB and test ports
     - ``hclk``
     - 9.0 ns input and output

Every port is modelled as driven by ``sg13g2_buf_4`` and loaded with 20 fF.

The minimum delay of every input is 0 ns, counted from the clock at the
register inside the block that takes the input, so the chip must hold each
input until that register's clock edge has passed. In 3.0 the tightest such
path runs from a west sample port into a partition. At the fast corner
``w1_terminal[4]`` reaches ``u_part1`` with 0.027 ns of hold slack, against
0.088 ns in 2.0, because the 3.0 partition's deeper tree raises the hold
time that its timing view asks at its input pins. There the reference
register is clocked 0.771 ns after the ``clk`` pin, and the partition's
view asks 0.459 ns of hold behind its clock pin at 0.301 ns (run
``baq_top_v3`` of signoff-9; Worst paths of each level and mode). A chip whose ``wP_*`` drivers can change earlier
than that reference clock must add the difference as delay on those wires,
since the block keeps only 0.027 ns beyond it.

Scan
----

``test_mode`` and ``scan_en`` are low in functional use. For shift both are
high, both resets are held inactive and both clock ports carry the scan
clock. The chains never mix clock domains and have no lockup latches. The
lengths were traced in the final netlists and shifted through in
simulation by ``make scan-shift-v3`` in signoff-8. A full scan load takes
2,903 shift cycles (1.2: 4,212). Release 3.0 keeps 2.0's chains, with the
partition chains stitched anew in the same lengths.

.. list-table:: Scan chains of 2.0 and 3.0
   :header-rows: 1

   * - chain
     - registers
     - route
   * - 0, 2, 4, 6
     - 2,903 each
     - chain 0 of ``u_part0`` to ``u_part3`` (2,739), then 164 of the top's
       ``clk`` registers
   * - 1, 3, 5, 7
     - 2,902 each
     - chain 1 of ``u_part0`` to ``u_part3`` (2,738), then 164 of the top's
       ``clk`` registers
   * - 8
     - 2,900
     - the rest of the top's ``clk`` registers (4,212 in 1.2)
   * - 9
     - 158
     - the top's ``hclk`` registers

Partition budget set
--------------------

The partition is timed alone against one budget set that every instance
must meet. Every boundary port is registered inside the partition. Of the
8.70 ns period, a boundary path may take 3.0 ns inside the partition and
5.70 ns outside it. The partition's constraints therefore put 5.70 ns of
input or output delay on every port, with a minimum of 0. The partition's setup uncertainty of
0.26 ns comes out of its 3.0 ns, and the top's from its 5.70 ns, which leaves
the top 5.44 ns of path. Hold uses 0.05 ns of uncertainty on both sides.
Every input is driven by ``sg13g2_buf_4`` and every output loaded with
20 fF. In ``shift`` the period is 40 ns and the same delays apply.

.. list-table:: Port groups of ``baq_part``
   :header-rows: 1

   * - group
     - ports
     - direction
     - outside, maximum
   * - samples
     - ``w_iq``, ``w_carrier``, ``w_valid``, ``w_slot_start``,
       ``w_terminal``, ``w_waveform`` (32)
     - in
     - 5.70 ns
   * - stream
     - ``e_iq``, ``e_carrier``, ``e_valid``, ``e_first``, ``e_last`` (21)
     - out
     - 5.70 ns
   * - records
     - ``rec_valid``, ``rec_last``, ``rec_data`` (57)
     - out
     - 5.70 ns
   * - grant
     - ``rec_grant``
     - in
     - 5.70 ns
   * - requests
     - ``seed_req``, ``seed_carrier``, ``seed_terminal``, ``wave_req``,
       ``wave_addr`` (20)
     - out
     - 5.70 ns
   * - answers
     - ``seed_valid``, ``seed_tag``, ``seed_data``, ``wave_valid``,
       ``wave_data`` (43)
     - in
     - 5.70 ns
   * - configuration
     - ``cfg_enable``, ``cfg_threshold`` (17)
     - in
     - 5.70 ns
   * - events
     - ``evt_*`` (6)
     - out
     - 5.70 ns
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in`` (4), ``scan_out`` (2)
     - in, out
     - 5.70 ns
   * - reset
     - ``rst_n``
     - in
     - 8.70 ns from the port, no hold check, released by the partition's
       own synchronizer

The partition's pins are all on Metal3, 32 on the west edge (the samples)
and 173 on the east edge. Its supply pins are 21 vertical TopMetal1 straps
of each net, 2.2 um wide and 75.6 um apart, which the top's TopMetal2 straps
join wherever they cross.

In context, flat timing reads the final netlists and the sign-off
parasitics of both levels, each partition instance with its own, and times
the whole die. The slack of an instance is that of the worst path that
starts or ends at one of its pins.

.. in-context slack, generated

The table below is written by ``scripts/context_slack.py`` from the flat
timing of signoff-14. Slack is in ns. Inside and outside are the partition's
and the top's shares of the worst boundary path at the slow corner, against
3.00 ns and 5.44 ns (36.74 ns outside in ``shift``).

.. list-table:: In-context slack of each instance
   :header-rows: 1

   * - instance
     - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
     - inside, slow
     - outside, slow
   * - ``u_part0``
     - ``func``
     - 3.017
     - 0.263
     - 3.814
     - 0.075
     - 1.907
     - 4.454
   * - ``u_part0``
     - ``shift``
     - 29.664
     - 0.263
     - 30.341
     - 0.075
     - 1.907
     - 9.306
   * - ``u_part1``
     - ``func``
     - 3.048
     - 0.230
     - 3.823
     - 0.064
     - 1.899
     - 4.234
   * - ``u_part1``
     - ``shift``
     - 29.237
     - 0.230
     - 30.229
     - 0.064
     - 1.899
     - 9.713
   * - ``u_part2``
     - ``func``
     - 2.986
     - 0.298
     - 3.795
     - 0.096
     - 1.880
     - 4.304
   * - ``u_part2``
     - ``shift``
     - 29.149
     - 0.298
     - 30.161
     - 0.096
     - 1.880
     - 9.772
   * - ``u_part3``
     - ``func``
     - 2.990
     - 0.294
     - 3.798
     - 0.092
     - 1.865
     - 4.464
   * - ``u_part3``
     - ``shift``
     - 28.675
     - 0.294
     - 30.004
     - 0.092
     - 1.865
     - 10.253

.. end of in-context slack

What the chip must add
----------------------

- Metal fill and a density check. The block holds filler cells in its rows
  but no metal fill, and sign-off did not check density. The chip must fill
  every layer over the block to the kit's density rules and check the
  result with the block in place.
- A chip-level antenna check that reads the block's GDS. Sign-off checks
  the antennas of the top with each partition as its abstract, so ``make
  antenna-boundary`` checks the assembled GDS of ``baq_top`` again, with
  the partitions' layouts in place. It runs a stricter copy of the kit's
  antenna deck, which counts the metal of a layer only while the net,
  joined up to that layer, reaches no diode, and holds every net to the
  limit for unprotected gates. A metal ratio of up to 220 may stand at a
  partition's edge. The check passed with no marker on the top laid out at
  commit b4b95f1 (the run record Boundary antennas of the top). It sees
  only the block's own metal on the nets of the block's ports. The chip's
  wires to these pins end on gates inside the block, so the chip must run
  its own antenna check with the block's GDS rather than its LEF.
- Power feed to every supply strap, as given under Power and ground.
- Routing around the block on every layer, as given under Keep-outs.

Spare cells
-----------

Both levels hold clusters of 16 cells: two inverters (``sg13g2_inv_2``),
two NAND2 and two NOR2 (drive 1), an ``a21oi``, a two-input multiplexer, an
XOR2, a ``buf_4``, a hold delay cell (``dlygate4sd3_1``), a scan flip-flop
with reset (``sdfrbpq_1``) and four tie cells. In 3.0 the partition holds 36
clusters, which serve all four instances, and the top 15 for its own logic,
and every logic cell has a spare of each type within 200 um in the
partition and 530 um at the top (implementation, Spare cells of release
3.0). In 2.0 they were 12 and 17 clusters within 370 and 480 um, and in 1.2
23 and 34 within 270 um.

Spare instances are named ``spare_cNN_TYPE_K``, their tie nets
``spare_cNN_lo_K`` and ``spare_cNN_hi_K``. Every input is tied through a
tie cell of its cluster and every output is open. A fix takes a spare's
input off its tie net, wires its output and leaves the base layers alone.
A spare flip-flop has its clock tied low and is on no scan chain. A fix
that uses one connects its clock to the nearest leaf buffer of ``clk`` or
``hclk`` and leaves it off the chains, so its register is not scanned. The
spares add 0.07 uW of leakage to each partition and 0.10 uW to the top at
the typical corner (signoff-6).

Views
-----

The hand-off set is built from the layouts and from the extraction of the
full sign-off runs of both levels. From release 3.0 the set holds the
spared 3.0 partition (``build/v3/spares/baq_part``) and the spared 3.0 top
(``build/v3/spares/baq_top``), with the SPEF of the sign-off runs of
``baq_part_v3`` and ``baq_top_v3``, and releases 3.1 to 3.5 hold the same
files. None of these is signed off.
``make layouts``, ``make eco1``, ``make spares`` and ``make v2`` still
rebuild 1.0 to 1.2, 2.0's routed top and 2.1. ``make handoff`` writes the
set of release 2.1, the spared 2.0 partition and the spared 2.1 top with
the SPEF of the sign-off runs of ``baq_part_v2`` and ``baq_top_v2``, which
are signed off. ``make handoff HANDOFF_RELEASE=3.5`` (or ``3.4``, ``3.3``,
``3.2``, ``3.1``, ``3.0``, ``1.2``) writes that release's set, which lacks
the waveform table's mend, and ``HANDOFF_DIR`` another folder than
``build/handoff``. For a set whose sign-off runs did not end in SIGNOFF
PASS, ``make handoff`` ends with a line that says the release is not signed
off, and the manifest gives each SPEF's sign-off verdict.

.. list-table:: Hand-off set
   :header-rows: 1

   * - view
     - content
   * - GDS
     - ``baq_top`` assembled, with the partitions and SRAMs merged
   * - netlists
     - final gate-level Verilog of ``baq_top`` and of ``baq_part``
   * - LEF
     - the partition's outline, pins and obstructions
   * - Liberty
     - the partition at the slow (1.08 V, 125 C), typical (1.20 V, 25 C)
       and fast (1.32 V, -40 C) corners
   * - SPEF
     - each level at each of the three corners
   * - SDC
     - each level in ``func`` and in ``shift`` at each of the three corners,
       with the port delays resolved (below)
   * - in-context slack
     - ``in_context_slack.rst``, the table of each instance's in-context
       slack (Partition budget set) from the release's flat timing
   * - manifest
     - ``manifest.csv``, one row for every file of the set

The partition's Liberty views are written by the layout tool from the
routed and filled partition, one corner in each session. The constraints of
that session name no driving cell, so every arc of a view belongs to its
corner alone. Each corner has its own extraction, as in sign-off, which
times the slow corner with maximum and the fast corner with minimum
capacitance. The extraction rules of a corner are the flow's nominal rules
with every capacitance entry scaled by the ratio of the kit's maximum
(slow) or minimum (fast) rules to its nominal ones, x1.113 and x0.888 on
average. Typical keeps the nominal rules. Resistance stays nominal at every
corner, as sign-off extracts it, and vias take the technology LEF's
resistance (20 ohms a cut from Via1 to Via4). Against sign-off's extraction
of the same partition, the views' parasitics read 3.3% to 4.0% more
capacitance and 0.4% less resistance (the run record Partition views from
each corner's extraction).

The top's own flow reads a budget view of the partition at the slow corner
(Elmira-BAQ implementation, Timing budgets). It is not part of the set, and
sign-off and flat timing read the real views.

Each SDC view holds the constraints of one level in one mode at one corner
(``baq_part_func_slow.sdc`` to ``baq_top_shift_fast.sdc``), as sign-off
resolves them on the routed layout. It contains the clocks, propagated,
with their uncertainties, the case analysis, the derates, the driving cell
and load of every port, and every port delay as a number. The port delays
of both levels count from the mean clock arrival at the registers, so each
names the register nearest that mean as its reference pin
(``-reference_pin``). Every exception and case analysis is preceded by the
comment that stands above it in ``constraints/LEVEL.sdc`` and gives its
reason. Where the timer has joined exceptions that differ only in their
objects, as the hold false paths from ``rst_n`` and ``hresetn``, the joined
line carries the comment of every line it came from. A view reads on its
own, with no ``source`` line, variable or procedure, and needs only the
netlist, Liberty and parasitics of its level. Times are in ns, capacitances
in pF and resistances in kohm, as its ``set_units`` line states.

Sign-off times each mode and corner in a session of its own and finds the
register nearest the mean anew in each, and that register differs between
corners. At the fast corner the slow corner's register is clocked 12.7 ps
before the mean in the partition and 11.1 ps after it on the top's
``hclk``, so one view for all corners would miss sign-off's timing by that
much. Each view must therefore be read with the Liberty and SPEF of its own
corner.

``make sdc-2.1`` writes the views of release 2.1 to ``build/sdc/2.1`` from
the sign-off runs of its set (``make sdc-RELEASE`` for another release),
and ``make handoff`` writes them before it collects the set. For each view
OpenROAD reads the netlist and parasitics of the level's sign-off run with
the Liberty of the corner, then the constraints with ``SIGNOFF_MODE`` set,
as sign-off reads them after the clock tree, and writes what it holds with
``write_sdc`` (``flow/sdc_view.tcl``). A view is written again whenever the
content of that script, the constraints, sign-off's constraint script, the
netlist, the parasitics or the libraries changes, and ``VIEW.inputs``
beside it lists these files with their checksums. The views of release 2.1
agreed line by line with the constraints that sign-off's own sessions of
``baq_part_v2`` and ``baq_top_v2`` wrote out in signoff-14, apart from
the unit of the loads and the comments.

``make sdc-views`` times every view of the release handed off against the
constraints it came from (Project checks, SDC views). For release 2.1
(signoff-14) every view gave the same slacks and unconstrained endpoints (none)
as the constraints, and the worst slacks below, which are those of
sign-off.

.. list-table:: Worst slack with the SDC views of release 2.1, in ns
   :header-rows: 1

   * - level and mode
     - setup, slow
     - hold, slow
     - setup, typical
     - hold, typical
     - setup, fast
     - hold, fast
   * - ``baq_part``, ``func``
     - 0.913
     - 0.214
     - 1.651
     - 0.127
     - 2.071
     - 0.053
   * - ``baq_part``, ``shift``
     - 32.213
     - 0.214
     - 32.951
     - 0.127
     - 33.371
     - 0.053
   * - ``baq_top``, ``func``
     - 1.135
     - 0.309
     - 3.434
     - 0.174
     - 3.759
     - 0.083
   * - ``baq_top``, ``shift``
     - 27.324
     - 0.309
     - 28.503
     - 0.174
     - 29.181
     - 0.083

Timers can differ in how they time an output delay against a reference
pin. OpenROAD takes the reference register's late clock arrival for setup
and its early arrival for hold. The layout tool's timer takes them the
other way round, as for a capturing register, so its slack at the
partition's outputs is about 0.094 ns lower in both checks (0.058 to
0.167 ns at the top's), and it gives the partition's worst setup slack in
``func`` at the slow corner (at ``e_iq[1]``) as 0.819 ns against 0.913 ns.
At the partition's inputs the two agree within 1 ps. The views are therefore
written and checked with OpenROAD, and a chip's own timer should be held to
the table above before its output slacks are trusted.

.. list-table:: Columns of the manifest
   :header-rows: 1

   * - column
     - content
   * - ``file``
     - name of the file in ``build/handoff``
   * - ``release``
     - the release that the set belongs to
   * - ``view``
     - GDS, netlist, LEF, Liberty, SPEF, SDC or in-context slack
   * - ``made by``
     - the flow stage that wrote the file, for SPEF the sign-off run with
       its verdict and corner, and for SDC the sign-off run in whose timing
       it was resolved
   * - ``source``
     - the path the file was copied from
   * - ``commit``
     - the commit of the checkout, marked ``dirty`` where files were changed
   * - ``sha256``
     - checksum of the copy
   * - ``estimate``
     - ``yes`` with the reason where a Liberty view holds an SRAM that has
       no Liberty of that corner in the kit, otherwise ``no``

``make handoff`` writes nothing and fails in any of these cases:

* a view, layout or constraint file is missing
* the report of a sign-off run cannot be read
* the top's sign-off run did not read the top's DEF and GDS, the
  partition's LEF and its three Liberty views, or read them with another
  checksum
* the partition's sign-off run did not read the partition's DEF, or read it
  with another checksum
* an SDC view is missing, was not resolved from the constraints and the
  netlist and parasitics of the sign-off run handed off, or is older than
  the content of one of its inputs
* a result of the release's flat timing is missing, cannot be read, or is
  older than the parasitics of either sign-off run

A layout or view rebuilt after its sign-off run therefore needs ``make
signoff`` again before the hand-off.

The views are rebuilt from a clean checkout by ``make signoff`` and then
``make handoff`` (Building and signing off).

Building and signing off
------------------------

The kit, the tools and the sign-off command that the build needs are
listed in the README. ``build/`` holds every output. It is never committed
and may be a link to a cache folder.

.. list-table:: Make targets
   :header-rows: 1

   * - command
     - what it does
   * - ``bash .ci/run``
     - the test command, which runs ``make ci``: the checks of every
       landing
   * - ``make place-part``
     - synthesis to placement of the partition
   * - ``make layouts``
     - both 1.0 levels from the RTL to DEF and GDS, the partition's LEF and
       Liberty first, and the layout pictures
   * - ``make eco1``
     - the ECO of release 1.1: the patched copy in ``build/eco1/src``, its
       synthesis, the patch and the ECO stage on 1.0's routed top, GDS and
       pictures
   * - ``make spares``
     - the spare cells of release 1.2: the spare stage on 1.0's routed
       partition and on 1.1's routed top, the spared partition's views, GDS
       and pictures
   * - ``make v2``
     - release 2.1: the partition's clock tree and all after it on 1.0's
       placement, the top synthesized from 2.0's RTL with the waveform
       table's patch and laid out anew with balanced chains, the spare stage
       on both, views, GDS and pictures, in ``build/v2``, and 2.0's routed
       top in ``build/v2/baq_top_20``
   * - ``make v3``
     - release 3.0: the power patch and the benches of 3.1 and 3.2 applied to a copy
       of the sources in ``build/v3/src``, the partition synthesized and laid out anew inside
       2.0's outline, the spare stage on it and on 2.0's routed top, views,
       GDS and pictures, in ``build/v3``
   * - ``make bench-v3-on-v2``
     - the bench of 3.2 on 2.0's RTL, through sign-off's design and bench
       checks, from a copy of the 2.0 top's configuration
   * - ``make equivalence-v3``
     - the 3.0 partition's synthesized netlist proven equal to 2.0's RTL,
       register by register, with clock gates read as enables
   * - ``make mutant-proofs-v3``
     - the 3.x mutant survivors that sign-off's proof leaves undecided,
       each proven unchanged at its unit's outputs with ``test_mode`` and
       ``scan_en`` low (top 27 with ``scan_en`` alone low), and two found
       different, top 27 with no input held and one caught mutant
       (Project checks, Mutant proofs)
   * - ``make register-power``
     - after ``make signoff``: the register activity of partition 0 in the
       workload for 2.0 and 3.0, joined with the instance power of their
       sign-off runs, into the run record of register power
   * - ``make signoff``
     - ``make layouts``, ``make eco1``, ``make spares``, ``make v2`` and
       ``make v3``, then sign-off of ``baq_part``, ``baq_top``,
       ``baq_top_eco1``, ``baq_part_spares``, ``baq_top_spares``,
       ``baq_part_v2``, ``baq_top_v2``, ``baq_part_v3`` and ``baq_top_v3``,
       the partitions and then the tops side by side, which extracts the
       SPEF of every corner, and the project's own checks on the five tops,
       the spare cover of the six spared levels, the equivalence of 3.0
       with 2.0, the mutant proofs of 3.x, the memory inputs at a main
       reset on 2.1 and 2.0, and the SDC views of 2.1
   * - ``make handoff``
     - after ``make signoff``: the set of release 2.1, which is signed off
       (``HANDOFF_RELEASE=3.5``, ``3.4``, ``3.3``, ``3.2``, ``3.1``,
       ``3.0`` or ``1.2`` for theirs, which except 1.2 are not, and which
       lack the waveform table's mend), the assembled GDS of the spared top,
       netlists, LEF, Liberty by corner, SPEF of each level and corner, the
       SDC views of each level, mode and corner, the in-context slack and a
       manifest in ``build/handoff``
   * - ``make sram-edges``, ``make sram-edges-unmended``
     - the memory inputs at a main reset on 2.1's RTL, and on 2.0's, where
       the check must fail (Project checks, Memory inputs at clock edges)
   * - ``make sdc-2.1``, ``make sdc-views``, ``make sdc-views-damaged``
     - after ``make signoff``: the SDC views of 2.1, and their check
       against the constraints, with the check seen to fail
   * - ``make context-slack``
     - after flat timing: the table of in-context slack above, from the
       flat timing of the release handed off
   * - ``make clock-report CLOCK_RUN=build/signoff/NAME``
     - clock arrival at every sink, the trees' cells, depth, skew and power
       at each corner, from a sign-off run of either level
   * - ``make clock-tree TREE_DIR=FOLDER STAGE=7_cts``
     - the tree of a stage's database at one corner (``TREE_CORNER``), by
       level: depth, cells by type, single-load cells, delay by level, for
       judging a clock plan before routing (``TREE_VARIANT=v2`` or ``v3``
       for a release's settings)
   * - ``make clock-pictures``
     - the clock trees of 1.2, 2.0 and 3.0 drawn over their layouts
   * - ``make probe``
     - the latency and correlator probe
   * - ``make scan-shift-baq_part``, ``make scan-shift-baq_top``,
       ``make xprop``, ``make flat-timing``, ``make check-floorplan``,
       ``make antenna-boundary``, the same with ``-eco1``, ``-spares``,
       ``-v2`` and ``-v3``, and ``make spare-cover-baq_part``, ``make
       spare-cover-baq_top`` and their ``spare-cover-v2-`` and
       ``spare-cover-v3-`` forms
     - the project's own checks (Project checks)

``make signoff`` passes ``SIGNOFF_FLAGS`` to every sign-off run.
``SIGNOFF_FLAGS=--record`` writes the figures to ``runs/signoff.csv``, and
``--release`` applies the release bars. Sign-off refuses both in one run,
so the release runs are made after the record run, on the same layouts and
each in a folder of their own. The project's own checks are scan shift,
the four-state reset, flat timing, the floorplan checks, the latency probe,
the boundary antenna check and the spare cover, and each step of ``make
signoff`` runs even when an earlier one failed. The sign-off runs of every
release are given in Elmira-BAQ releases.
