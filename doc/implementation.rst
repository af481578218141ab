Elmira-BAQ implementation
=========================

The partition ``baq_part`` is hardened once and placed four times in
``baq_top``. Its four ring SRAMs stand in a column along the west edge of the
partition, and the correlator, bin combiner, pilot extractor, streamer and
control fill the region east of them. The top stacks the four partitions
from north to south. Its own logic sits in a column along the east side, and
a narrow strip of top rows runs along the west edge.

Partition floorplan
-------------------

Every ring is an ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macro of 784.48 by
191.34 um. Its signal pins lie along one long edge. Its Metal4 supply pins
run across the macro from that edge, ``VSS!`` over the full height,
``VDD!`` over the 38.8 um next to the pin edge and ``VDDARRAY!`` over the
array. The rings are stacked along the west edge of the core as two
mirrored pairs. Ring 0 (R0) faces down into channel 1 and ring 1 (MX) faces
up into the same channel. Ring 2 (R0) and ring 3 (MX) face channel 2 in the
same way. Ring 1 and ring 2 stand back to back across the power gap, where
neither has pins. The ring controllers and the ingress buffers are placed in
the channels, and the west pins enter at the two channel mouths.

.. list-table:: Ring column
   :header-rows: 1

   * - item
     - figure
   * - ring macro
     - 784.48 x 191.34 um
   * - four rings stacked
     - 765.36 um of height
   * - halo on each pin face and on the column's east face
     - 10 um
   * - power gap between ring 1 and ring 2
     - 7.56 um (two row heights), without rows
   * - channel, from pin face to pin face
     - at least 50 um
   * - area taken by the column, halos and gap
     - 794.48 x 812.92 um = 645,849 um2

The channel minimum comes from the nets that leave it eastward. Each channel
carries the read data of its two rings to the engines (128 nets) and about
40 request and control nets. Metal3 and Metal5 run horizontally at a
0.42 um pitch, so 50 um of channel gives about 238 tracks, of which these
nets take about 70%. The built partition has channels of 116.28 um, so the
minimum does not bind there.

Outline
~~~~~~~

Utilization is the standard-cell area ``A`` over the core less the ring
column. The core is sized for 53% at an aspect ratio of 1.6, with its height
rounded up to whole rows (3.78 um) and its width to whole sites (0.48 um).
The die adds two rows (7.56 um) above and below the core and 16 sites
(7.68 um) at each side. The partition has no supply ring, since its supply
pins are its TopMetal1 straps::

    core area   = A / 0.53 + 645,849 um2
    core height = sqrt(core area / 1.6), at least 872.92 um, in whole rows
    core width  = core area / core height, in whole sites
    channel     = (core height - 765.36 um - 7.56 um) / 2
    die         = (core width + 15.36 um) x (core height + 15.12 um)

The least core height of 872.92 um gives both channels their 50 um.

.. list-table:: Partition outline against cell area
   :header-rows: 1

   * - cell area (um2)
     - core, width x height (um)
     - channel (um)
     - die, width x height (um)
     - aspect ratio
   * - 300,000
     - 1,388.16 x 873.18
     - 50.13
     - 1,403.52 x 888.30
     - 1.58
   * - 330,000
     - 1,422.24 x 892.08
     - 59.58
     - 1,437.60 x 907.20
     - 1.58
   * - 360,000
     - 1,454.88 x 910.98
     - 69.03
     - 1,470.24 x 926.10
     - 1.59
   * - 390,000
     - 1,486.08 x 929.88
     - 78.48
     - 1,501.44 x 945.00
     - 1.59
   * - 420,000
     - 1,516.32 x 948.78
     - 87.93
     - 1,531.68 x 963.90
     - 1.59
   * - 450,000
     - 1,545.12 x 967.68
     - 97.38
     - 1,560.48 x 982.80
     - 1.59
   * - 480,000
     - 1,572.96 x 986.58
     - 106.83
     - 1,588.32 x 1,001.70
     - 1.59
   * - 508,863, as built (signoff-1)
     - 1,597.44 x 1,005.48
     - 116.28
     - 1,612.80 x 1,020.60
     - 1.58

The row as built is the cell area after the scan swap, from which the
floorplan script sizes the outline. The sign-off report gives the same die
(1,646,023.68 um2) and core (1,606,194 um2). The rows that remain give 53.5%
rather than 53%, because rows are cut in whole rows and sites around the
halos.

Below about 304,000 um2 of cells the formula gives channels under 50 um.
There the core height is held at 872.92 um and the width follows from the
area, so the utilization stays at 53% and the aspect ratio falls with the
cell area.

Ring column or two rows
~~~~~~~~~~~~~~~~~~~~~~~

The alternative places the rings in two rows of two along the north and
south edges, side by side without a gap, with their pins facing the logic
between the rows. A row is 1,568.96 um wide, so the core is at least that
wide and, at 1.6:1, at least 980.6 um tall. The two rows with their halos
take 2 x 1,568.96 x 201.34 um = 631,789 um2, which leaves room for about
480,600 um2 of cells at 53%. With fewer cells the two rows cannot meet both
1.6:1 and 53%, while the column meets both from 304,000 um2 up. Above
480,000 um2 either arrangement fits, and the column is kept because it still
meets both at the built cell area.

Pins
~~~~

The partition has 205 signal pins, all on Metal3. The 32 sample inputs
enter at the two channel mouths on the west edge. The other 173 (clock,
reset and test 8, stream 21, records 58, seeds 21, waveform fetch 42,
configuration 17 and events 6) are on the east edge at a pitch of 2.94 um,
in three groups. The stream and records are centred at three quarters of
the height, the clock, reset and test pins at half, and the seeds, waveform
fetch, configuration and events at a quarter.

Top floorplan
-------------

The top stacks ``u_part0`` (north) to ``u_part3`` (south), all R0, with a
channel of 26.46 um between neighbours. The channel is the 30 um limit
rounded down to whole rows of 3.78 um. The channels hold no logic and carry
the top grid. A strip of top rows 20.16 um wide runs along the west edge,
between the core edge and the partitions. It holds the buffer of every west
port and the antenna cell of every partition input, and each west pin faces
its partition's pin. The column of top logic begins at the partitions' east
edge and is 348.96 um wide. Top nets never cross a partition. The core keeps
one row (3.78 um) from the north and south die edges and three sites
(1.44 um) from the east and west edges. With ``H`` and ``W`` the height and
width of the partition's outline (1,020.60 and 1,612.80 um as built)::

    die height = 4 H + 3 x 26.46 um + 2 x 3.78 um
    die width  = 1.44 um + 20.16 um + W + 348.96 um + 1.44 um

Both top SRAMs are rotated so that their pins face west to the logic, which
makes them 118.78 um wide, or 128.78 um with the halo. They are stacked
against the east edge of the core with a 120 um gap at mid-height, from
1,608 to 2,741 um above the south edge, and the descriptor bus reaches its
pins through the gap. The remaining 220.18 um of the column, west of the
SRAMs and their halo, holds the top logic. In the signed-off layout the
regression lies 643 to 2,026 um above the south edge, the terminal
averaging beside and above the upper SRAM, and the descriptor output
registers near the gap.

Column width
~~~~~~~~~~~~

Cell area alone would allow a narrow column. The top's cells after the scan
swap take 364,674 um2, which at 50% utilization, together with the SRAMs and
their halos (135,620 um2), fill a column 208 um wide over the full core
height. The width is set instead by the wires that pass beside the SRAMs.

Most of the boundary nets of every partition run to the logic beside the
SRAMs: 58 record nets, 42 of the waveform fetch and 21 of the seeds, or 121
a partition. The nets of ``u_part0`` and ``u_part1`` enter that region from
the north and those of ``u_part2`` and ``u_part3`` from the south, so each
end of the SRAM stack is crossed by 242 of them, beside the wiring of the
logic placed there. The vertical layers give about 2.9 tracks for every um
of width with the capacity that global routing keeps back for detailed
routing (Metal2 0.73 at 35% of a 0.48 um pitch, Metal4 1.77 at 85%,
TopMetal1 0.37 at 85% of 2.28 um).

.. list-table:: Logic band beside the SRAMs
   :header-rows: 1

   * - band
     - vertical tracks
     - partition nets at each end
     - global route
   * - 100 um (column of 229 um)
     - about 290
     - 242
     - 19,003 tracks over the adjusted capacity, tightest area 200%
   * - 100 um, partition abstract blocked over its outline
     - about 290
     - 242
     - 28,544 tracks over, 466% above the upper SRAM
   * - 200 um (column of 348.96 um)
     - about 575
     - 242
     - 3,520 tracks over, tightest area 105%, every edge within its full
       capacity

A band of 100 um leaves about 45 tracks at each end for the logic's own
wiring, and global routing overflowed (run route-1, in the record of the
first back end). A band of 200 um keeps the partition nets under half of the
tracks. With 20 um more for the east output registers, the column is
118.78 + 10 + 200 + 20 = 348.78 um, which the floorplan rounds up to
348.96 um on the 0.48 um site grid. In the signed-off layout (signoff-1)
global routing ends with 2,927 tracks over the adjusted capacity, all of
them with free tracks left, and the tightest area at 104%.

The top's own cells take 468,574 um2 after routing, 31.7% of all top rows,
the west strip and the blocked channels included, and 36.2% of the rows of
the column.

The stream transport registers of each partition are placed at the west
side of the column, facing that partition's east pins. No placement region
holds the record transport registers, and the placer draws them towards the
regression, mostly between 1,100 and 2,400 um above the south edge. The
AHB slave and its synchronizers are placed at about 3,300 to 3,500 um, in
the north part of the column, and the north pins stand above the column
only, where the top has rows.

.. list-table:: Top die against partition cell area
   :header-rows: 1

   * - partition cell area (um2)
     - partition outline, height (um)
     - die height (um)
     - die width (um)
   * - 330,000
     - 907.20
     - 3,716
     - 1,810
   * - 390,000
     - 945.00
     - 3,867
     - 1,873
   * - 438,000
     - 975.24
     - 3,988
     - 1,921
   * - 480,000
     - 1,001.70
     - 4,094
     - 1,960
   * - 508,863, as built (signoff-1)
     - 1,020.60
     - 4,169.34
     - 1,984.80

The die height of about 3,950 um in the architecture (Floorplan)
corresponds to a partition outline about 966 um tall. The cell area of
336,000 to 390,000 um2 expected in the design review, R8, gives a die 3,731
to 3,867 um tall.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - ``clk``, east, mid-height
     - 8.70 ns
     - 40 ns
     - 0.26 ns
     - 0.05 ns
   * - ``hclk``
     - ``hclk``, north
     - 20 ns
     - 40 ns
     - 0.60 ns
     - 0.05 ns

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``hclk`` asynchronous
   * - ``shift``
     - 1
     - 1
     - the tester's 25 MHz scan clock on both clock ports

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners. In ``shift`` both ports carry the same tester clock, so the
two clocks are given the same waveform, and the scan ports, timed on
``hclk``, are timed into and out of the ``clk`` chains. The chains never mix
domains, so no lockup latch is used. The partition has
two chains and the top ten. Chains 2P and 2P+1 run through ``u_partP``,
chain 8 holds the top's ``clk`` registers and chain 9 its ``hclk``
registers.

The ``clk`` tree of the top starts at the east port at mid-height and ends
at the four partition clock pins and the top's own registers. Each partition
pin is balanced against the top registers at that partition's boundary,
with the partition's insertion delay taken from its timing views, so that
the clocks of the registers on both sides of a boundary path arrive
together. At the slow corner this is the budget view, which keeps the real
view's clock tree arcs. The ``hclk`` tree serves only the north end of the
east column.

Top clock tree
~~~~~~~~~~~~~~

``make clock-report`` reads the timing inputs of the top's sign-off run at
each corner and gives the arrival at every clock sink with the late derate
of the constraints and without it. The figures below are from signoff-5, in
``func``. The ECO of release 1.1 keeps the tree unchanged. Release 2.0 replaces
this tree (Clock trees and scan chains of release 2.0).

.. list-table:: Clock arrival from the port, without derate (ns)
   :header-rows: 1

   * - sinks
     - slow
     - typical
     - fast
   * - 4,212 ``clk`` registers of the top
     - 4.50 to 4.81
     - 2.78 to 2.98
     - 1.84 to 1.98
   * - the two SRAMs
     - 4.64
     - 2.87 to 2.88
     - 1.91 to 1.92
   * - four partition ``clk`` pins
     - 2.15 to 2.25
     - 1.34 to 1.40
     - 0.90 to 0.95
   * - 158 ``hclk`` registers
     - 1.33 to 1.35
     - 0.83 to 0.85
     - 0.56 to 0.57

The depth is set by balancing. The builder clocks every top register
together with the registers inside the partitions, whose clock passes the
partition pin and then the partition's own tree, which the timing views give
as 2.15 ns at the slow corner. The trunk reaches the four partition pins,
900 to 1,950 um from the east pin, after 17 levels at a buffer distance of
100 um and a fanout of at most 8, the nearer ones padded to the farther.
The top's registers must then wait for the partition's own tree as well, and
the builder adds 16 to 19 more levels to reach them. The ``clk`` tree holds 1,447 cells: 87 clock gates and 1,360
buffers (193 ``sg13g2_buf_1``, 227 ``buf_2``, 490 ``buf_4``, 411 ``buf_8``
and 39 ``buf_16``). Of these cells 490 drive a single load, so they are
delay stages of the balance rather than fanout. With the 41 cells of the
``hclk`` tree the trees take 4.53 mW, 43% of the 10.56 mW of the top's own
cells and 3.8% of the 118.1 mW with partitions and SRAMs in the workload of
signoff-5.

The depth costs slack through the timing derate of 5% early and late. A path
loses about 10% of the clock delay that its launch and capture paths do not
share, and reconvergence gives back the shared part. Between top registers
the shared part is about 1.05 ns at the slow corner (a credit of 0.105 ns in
the setup reports), so some 0.36 ns is lost on such a path. At a boundary
path from a partition register to one of the 287 top registers that take the
partition's outputs, the two clock paths part 0.48 to 2.13 ns after the
port, so each runs another 2.2 to 4.3 ns alone, of which the partition's own
2.15 ns and the top's delay stages that match it are most. A shallower trunk
would shorten only the part between the branch point and the partition pin,
up to 1.8 ns, and give back about 0.1 times that, at most 0.18 ns at the slow
corner and a third of it at the fast corner. This is an estimate from these
figures and the derate, not a run. The larger term stays as long as the
partition's tree is 2.15 ns deep.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``baq_clock_gate``. Their
test enable is ``scan_en`` or ``test_mode``, so every gated clock runs
during shift. Each gate is placed at the root of the registers it serves, so
its enable path loses only the insertion delay below the gate.

Resets
~~~~~~

``rst_n`` is synchronized at the top in two stages, and each partition
synchronizes the result again in two stages. Both assert asynchronously.
``hresetn`` is synchronized once, at the north end. In ``test_mode`` every
``baq_reset_sync`` passes its reset input straight through, so a shifted 0
in a synchronizer never clears the chains, and the tester holds both resets
inactive during shift.

.. list-table:: Release of the main reset
   :header-rows: 1

   * - rising edge of ``clk`` after ``rst_n`` rises
     - event
   * - 1
     - first stage of the top synchronizer set
   * - 2
     - top ``clk`` domain released
   * - 3
     - first stage of the partition synchronizer set
   * - 4
     - partitions released
   * - 5
     - first sample taken by the partition input registers

Each SRAM wrapper registers an access (request, write, address and data)
and drives the macro from those registers. A register with an asynchronous
clear changes the macro's inputs between clock edges when ``rst_n`` falls,
and if a write is registered at that moment, the macro can take part of the
word or write at a wrong address. That is harmless only where the memory's
content need not outlive the reset.

.. list-table:: Memory inputs at a main reset
   :header-rows: 1

   * - wrapper
     - memory
     - registers at the macro's inputs
     - content after a main reset
   * - ``baq_wave_ram``
     - waveform table
     - request and write cleared by the synchronized main reset at a
       ``clk`` edge, address and data with no reset (release 2.1)
     - kept, because software rewrites only word 0 of each waveform
   * - ``baq_term_ram``
     - terminal state
     - asynchronous clear
     - rewritten whole by the sweep before any seed or update
   * - ``baq_ring_ram``
     - rings
     - asynchronous clear
     - never read before it is written again, because the pointers are
       cleared

A write that the waveform table's wrapper has registered before the reset
is therefore taken whole at the next edge. The synchronized reset still
asserts between edges, so the request register can go metastable at the
edge after it. It resolves within the cycle, before the macro samples it.
Releases 1.0 to 2.0 and 3.0 to 3.5 keep the asynchronous clear in the
waveform table's wrapper as well.

Crossings
~~~~~~~~~

.. list-table:: Clock domain crossings
   :header-rows: 1

   * - crossing
     - direction
     - structure
   * - configuration copy
     - ``hclk`` to ``clk``
     - handshake loop, data held for the whole transfer
   * - AHB access to ``clk``-domain resources
     - ``hclk`` to ``clk`` and back
     - request and response handshakes, address, write data and read data
       held until acknowledged
   * - ``hresetn`` state
     - ``hclk`` to ``clk``
     - two-stage synchronizer, holds ``cfg_enable`` low
   * - ``clk`` domain in reset
     - ``clk`` to ``hclk``
     - two-stage synchronizer, ``STATUS`` bit 0 and ERROR responses
   * - copy current and sweep done
     - ``clk`` to ``hclk``
     - two-stage synchronizers, ``STATUS`` bits 1 and 2

Every crossing path, from its launching register to the first register of
the other domain, is bounded with ``set_max_delay -ignore_clock_latency``
of 8.70 ns, one ``clk`` period, in both directions, and excluded from hold
with ``set_false_path -hold``. The handshakes sample held data at least two
destination edges after the control bit changes, so this bound keeps the
bits of a bus well inside one destination period of each other. Clock groups
are not used, so that no crossing path is left unbounded. The reset ports
drive only the asynchronous inputs of their synchronizers, and those paths
are excluded from timing because the release is synchronized there. In
``shift`` both reset ports are held inactive by case analysis, since
``test_mode`` connects them to every register.

Power grid
----------

.. list-table:: Grid
   :header-rows: 1

   * - level
     - layer
     - use
   * - partition
     - Metal1
     - cell rails, 0.44 um wide, on every row edge (rows of 3.78 um)
   * - partition
     - Metal5
     - 13 horizontal straps a net over every ring, 2.0 um wide and 15 um
       apart for each net, joined to the ring's Metal4 supply pins below
       and to the TopMetal1 straps above
   * - partition
     - TopMetal1
     - 21 vertical straps a net, 2.2 um wide, 75.6 um apart for each net
       and 37.8 um from the other net. They are also the supply pins.
   * - top
     - Metal1
     - cell rails, 0.44 um wide, on every row edge
   * - top
     - TopMetal1
     - vertical straps, 2.2 um wide and 75.6 um apart for each net, over
       the east column, one pair in the west strip and short pieces across
       the channels
   * - top
     - TopMetal1
     - over each SRAM, 8 straps a net, 2.0 um wide and 15 um apart for
       each net, joined to its Metal4 supply pins
   * - top
     - TopMetal2
     - 57 horizontal straps a net, 4.0 um wide and 75.6 um apart for each
       net, across the die. They are joined to every partition TopMetal1
       strap they cross and are the top's supply pins.

Four of the TopMetal2 straps lie in the channels between partitions and end
at the west side of the column. Partition signals are routed on Metal2 to
Metal5 and top signals on Metal2 to TopMetal1. Over a ring only Metal5 and
above are free, since the macro blocks Metal1 to Metal4.

Power estimate
~~~~~~~~~~~~~~

The figures below are at the typical corner (1.20 V, 25 C) for all four
carriers at 10 Msymbol/s with the shortest bursts back to back. The plan's
estimate took the SRAM energies from the macros' typical Liberty and
assumed the cell counts and activities. The measured column is the 2.0
partition in the sustained workload (release-6, the layout of signoff-7),
with the register activity of partition 0 (Register power of release 3.0).

.. list-table:: Power of one partition, planned and measured
   :header-rows: 1

   * - part
     - plan
     - measured basis
     - plan
     - measured
   * - SRAMs
     - 20 M writes/s x 80.0 pJ and 48 M reads/s x 68.9 pJ
     - four macros, the workload's own accesses
     - 4.9 mW
     - 1.1 mW
   * - flip-flops
     - 4,500 x 13.6 fJ a cycle x 115 MHz, half gated off
     - 5,477 x 23 fJ a cycle, 46% clocked in an average cycle and 19%
       changing
     - 3.5 mW (with the clock)
     - 14.6 mW
   * - clock network
     - with the flip-flops
     - 926 tree cells and 58 gates
     -
     - 4.4 mW
   * - other logic
     - 16,000 cells x 0.1 activity x 10 fF x (1.2 V)^2 x 115 MHz
     - the remaining cells
     - 2.7 mW
     - 4.2 mW
   * - total
     -
     -
     - 11.1 mW
     - 24.4 mW

The grid is planned for 20 mW a partition, or 16.7 mA at 1.20 V, and 10 mW
for the top's own cells, which gives 90 mW and 75 mA for the die.

.. list-table:: Power in the sustained workload, typical corner (signoff-1)
   :header-rows: 1

   * - part
     - partition
     - top
   * - registers
     - 14.7 mW
     - 5.0 mW
   * - clock network
     - 6.8 mW
     - 4.0 mW
   * - other logic
     - 4.3 mW
     - 0.8 mW
   * - SRAMs
     - 1.1 mW
     - under 0.01 mW
   * - total
     - 26.9 mW (22.4 mA)
     - 9.8 mW of its own, 117.4 mW (97.8 mA) with the four partitions

The partition draws more than the table and the planned 20 mW, mostly in
its registers and clock network (21.5 mW against the 3.5 mW assumed). The
drops below are derived from the measured power.

IR drop
~~~~~~~

The 3% static drop is shared as 2.0% (24 mV) inside the partition and 1.0%
(12 mV) in the top grid, since the drops of the two levels add. The
partition is checked fed at its TopMetal1 pins and the top at its
TopMetal2 straps.

In the partition, the logic draws 21.5 mA of the 22.4 mA, spread over
950,786 um2 of rows, or 23 nA/um2 on average. With a local density three
times that, a Metal1 rail segment between two TopMetal1 straps of its net,
75.6 um apart, carries 19 uA over 23 ohm and drops 0.06 mV at its centre.
The via stack from the rail to TopMetal1, with at least four cuts a layer,
adds up to 0.3 mV. A ring accessed in every cycle draws at most 7.7 mA. Its
Metal4 supply pins feed the 13 Metal5 straps of each net, which meet a
TopMetal1 strap of that net every 75.6 um. A strap segment then carries
57 uA over 3.9 ohm, which drops 0.03 mV. This estimate gives about 0.4 mV,
and the sign-off check measures 1.0 mV (0.09%), both far inside 24 mV.

In the top, a TopMetal2 strap collects the current of a band 75.6 um tall
across the die, 1.8 mA of the 97.8 mA. Fed at both ends, its 4.0 um width
over 1,982 um gives 7.2 ohm and a drop of 1.6 mV at the centre. Fed from
one end only it would drop 6.4 mV, still inside 12 mV. The sign-off check
holds every TopMetal2 strap at the supply, so it leaves out this drop, and
measures 0.8 mV (0.07%) below the straps.

The drop is thus not what sets the grid. The TopMetal1 pitch is chosen so
that every ring and every 75.6 um of rows has straps of both nets over it.
The TopMetal2 straps cover 8 um in every 75.6 um (10.6%) and the
partition's TopMetal1 straps 4.4 um (5.8%), both below the 25% minimum
density of these layers. The flow adds no metal fill and sign-off does not
check density, so the chip must fill these layers (Elmira-BAQ integration,
What the chip must add).

Timing budgets
--------------

Every input and output of the partition is registered at its boundary. Of
the 8.70 ns period, 3.0 ns is given to the partition and 5.7 ns to the
outside. The partition's constraints put an input and output delay of
5.70 ns on every boundary port. Its own setup uncertainty of 0.26 ns then
comes out of its share, so a boundary path has 2.74 ns inside the partition
and the budget of 3.0 ns holds with the uncertainty included. The top is
held to the same 5.70 ns at the boundary, of which its own uncertainty
takes 0.26 ns, leaving 5.44 ns of path. Both sides are measured from the
partition's clock pin, with the minimum input and output delays at 0, and
the hold of the joined path is checked flat.

.. list-table:: Partition budget set at the slow corner
   :header-rows: 1

   * - port group
     - top path
     - top's share
   * - samples ``w_*``
     - west port through its buffer to the partition pin
     - 5.44 - 3.9 = 1.54 ns
   * - stream ``e_*``
     - partition pin to the transport register
     - 5.44 ns
   * - records ``rec_valid``, ``rec_last``, ``rec_data``
     - partition pin to the transport register
     - 5.44 ns
   * - ``rec_grant``
     - grant register of that partition to the partition pin
     - 5.44 ns
   * - seeds, waveform fetch
     - request pins to the top registers, answers from the top registers
     - 5.44 ns
   * - ``cfg_*``
     - ``clk`` copy register to the partition pin
     - 5.44 ns
   * - ``evt_*``
     - partition pin to the counter input register
     - 5.44 ns
   * - ``rst_n``
     - top synchronizer to the partition pin (recovery at the partition
       synchronizer)
     - 5.44 ns
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 40 ns period, 3.0 ns inside
     - 36.74 ns

.. list-table:: Paths of the top alone
   :header-rows: 1

   * - path
     - time
   * - east output register to ``eP_*`` or ``desc_*``, 4.3 ns output delay
     - 8.44 - 4.3 = 4.14 ns
   * - transport register at a partition to the regression
     - 8.44 ns
   * - AHB inputs and outputs, 9 ns delay on ``hclk``
     - 19.40 - 9.0 = 10.40 ns
   * - scan ports in ``shift``, 9 ns delay
     - 39.40 - 9.0 = 30.40 ns

The west inputs have the smallest share. Their 1.54 ns covers the port
buffer in the west strip and about 22 um of wire to the facing partition
pin, which leaves no room for a repeater.

Budget view
~~~~~~~~~~~

The partition's real timing views give what its registers need at each pin,
which is often less than the budget set gives it. Against them the top's own
timing can accept a path to a partition pin that takes more than 5.44 ns.
The reset of the farthest instance was such a path. The real view accepts
``rst_n`` 1.1 ns after the edge at the partition's clock pin, because the
partition's synchronizer is clocked about 2.1 ns later. The main reset then
reached ``u_part3/rst_n`` through 26 small buffers in 5.523 ns with 1.8 ns
of slack left, so no repair shortened it, and only flat timing found the
miss (the run record Partition views from each corner's extraction).

The top's own flow therefore reads a budget view of the partition at the
slow corner. The partition's slow timing session writes it beside the real
view. It measures the mean clock arrival at the partition's registers from
its clock pin, as flat timing counts it (2.131 ns in the current layout),
and raises every table entry below a floor in two kinds of arc.

.. list-table:: Floors of the budget view
   :header-rows: 1

   * - arc
     - floor
     - value
   * - setup at every input
     - 3.0 ns less the mean arrival
     - 0.869 ns
   * - late delay from ``clk`` to every output
     - the mean arrival plus 3.0 ns
     - 5.131 ns

Hold and the early delays keep the real view's values. With these floors a
path of the top to or from a partition pin shows negative slack as soon as
it takes more than 5.44 ns, so the repair in synthesis and in every layout
stage holds each pin to the top's share. The typical and fast corners of the
top's flow, sign-off and flat timing read the real views.

With the budget view the top was laid out again (views-corners). Its
sign-off setup slack at the slow corner is 0.736 ns, and flat timing passes
with the top taking at most 4.785 ns at any partition pin.

Descriptor latency and stream alignment
---------------------------------------

The descriptor pipeline (the specification, Regression and descriptors)
has the same registers for every instance. Only the wires between the
partition and the regression differ in length. Placement is given for the
signed-off layout.

.. list-table:: Descriptor and stream registers
   :header-rows: 1

   * - cycle
     - record path
     - stream path
     - placement
   * - 0
     - last pilot phase
     -
     - inside the partition
   * - 1
     - ``rec_*`` output register
     -
     - partition east edge
   * - 2
     - transport register
     -
     - east column, between the partition's pins and the regression
   * - 3
     - transport register at the regression
     -
     - beside the regression, in the south half of the column
   * - 4 to 8
     - unwrap, sums, slope product, assembly
     -
     - regression, 643 to 2,026 um above the south edge
   * - 7
     -
     - ``e_*`` output register, first sample
     - partition east edge
   * - 8
     -
     - transport register
     - west side of the east column, facing the partition
   * - 9
     - ``desc_valid`` output register
     - ``eP_*`` output register, ``eP_first``
     - east column, near the SRAM gap for ``desc_*``, beside the partition
       for ``eP_*``

The longest wire of the record path runs from the record pins of
``u_part0``, about 3,900 um above the south edge, to its transport
registers at about 2,100 to 2,400 um. These 1.7 mm lie within the top's
5.44 ns share of the boundary budget, of which flat timing (flat-1) finds at
most 4.51 ns used at ``u_part0``. ``rec_grant`` is decoded for all four
partitions from one counter register, so the grant too reaches every
instance through the same number of registers.

The planned latency is 9 cycles against the limit of 10. The spare cycle may
be used only by adding a register to the record path and the stream path of
every instance together. Otherwise either the offset between stream and
descriptor or the equality between instances is lost.

.. list-table:: Measured descriptor latency
   :header-rows: 1

   * - instance
     - cycles
   * - ``u_part0`` to ``u_part3``
     - 9 each (probe run, bursts ending in all four grant phases)

Correlator cycles
-----------------

Each partition has one correlator for its four carriers. The shortest burst
of 1,080 samples arrives over 1,080 x 5.75 = 6,210 cycles, so with all four
carriers busy each burst may use 1,550 cycles of the engine. The 64 timing
hypotheses are taken in ``ceil(64 / LANES)`` groups. A group takes 64
cycles of correlation and at most 8 of window fill and ring wait. After the
last group the bin combiner needs at most 24 cycles, which it meets by
forming at least four energies a cycle for the 64 points of that group with
a pipeline of at most 8 stages.

The seed is needed before the correlator starts, because the window is
derotated by the seed bin. The wait for it is bounded by the shared queue.
At most 16 updates of two port cycles and 3 seeds of one can stand ahead of
it, one AHB access can be taken ahead, and the read and the transport each
way add 7 cycles, 43 in all, budgeted as 50.

.. list-table:: Engine cycles for each burst
   :header-rows: 1

   * - ``LANES``
     - groups
     - correlator and combiner
     - with the seed wait
   * - 4
     - 16
     - 1,176
     - 1,226
   * - 5
     - 13
     - 960
     - 1,010
   * - 6
     - 11
     - 816
     - 866
   * - 7
     - 10
     - 744
     - 794
   * - 8
     - 8
     - 600
     - 650
   * - 9
     - 8
     - 600
     - 650
   * - 10
     - 7
     - 528
     - 578
   * - 11, 12
     - 6
     - 456
     - 506

Every lane count from 4 to 12 fits in 1,550 cycles. A count that does not
divide 64 leaves lanes of the last group idle, so 9 lanes cost area and gain
nothing over 8.

Functional ECO
--------------

A change after release is made on the routed database of the level that it
touches, so that the released RTL and flow still rebuild the release. The
patched RTL is synthesized with the script and constraints of the release,
and the patch is found by ``flow/eco_patch.py`` from the two synthesized
netlists and the routed one.

Synthesis maps a changed module afresh, so the two synthesized netlists
differ in many more gates than the change does and cannot be compared gate
by gate. Their registers, memories, blocks and ports keep their names, so
the logic between them is simulated on the same random values in both
(16,384 values of every register, memory output, block output and input
port). Each input of a register, memory or block, and each output port,
whose values differ is a changed endpoint. The new logic of a changed
endpoint is taken from the new netlist, down to nets whose values a gate of
the routed netlist already gives, and the routed logic that no endpoint
reads any more is removed. The patch is written as Tcl lists. The random
values find the endpoints, and the equivalence check of sign-off proves the
result.

``flow/eco.tcl`` reads the routed database, takes the fill out and locks
every cell. It removes the old logic, adds the new cells and nets, rewires
the endpoints and places each new cell at the mean of the cells that it
shares a net with, in rounds, before detailed placement moves the new cells
alone into free sites. The wires of the nets whose pins changed are
destroyed and routed again by the incremental global route and the detailed
router. A repair on the extracted wires runs only where a path fails, with
the start cells still locked. Fill, the database, DEF, netlist and SPEF
follow.

Spare cells
-----------

Every level holds clusters of spare cells, so that a fix found after the
base layers are made can be wired in metal alone. Each cluster is the same
at both levels. Its inputs are tied through tie cells of the cluster and
its outputs are open.

.. list-table:: One cluster
   :header-rows: 1

   * - type
     - cell
     - count
     - inputs tied
   * - inverter
     - ``sg13g2_inv_2``
     - 2
     - low
   * - NAND2
     - ``sg13g2_nand2_1``
     - 2
     - high
   * - NOR2
     - ``sg13g2_nor2_1``
     - 2
     - low
   * - AND-OR-invert
     - ``sg13g2_a21oi_1``
     - 1
     - high
   * - multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - low
   * - XOR2
     - ``sg13g2_xor2_1``
     - 1
     - high
   * - buffer
     - ``sg13g2_buf_4``
     - 1
     - low
   * - hold delay
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - high
   * - flip-flop
     - ``sg13g2_sdfrbpq_1``
     - 1
     - ``RESET_B`` high, ``D``, ``SCD``, ``SCE`` and ``CLK`` low
   * - tie high
     - ``sg13g2_tiehi``
     - 2
     - 11 inputs
   * - tie low
     - ``sg13g2_tielo``
     - 2
     - 14 inputs

The mix follows the patch of release 1.1, whose 26 cells were four each of
``a21oi``, ``o21ai``, ``nor2`` and inverters, two each of ``nand2``,
``nor2b``, ``a221oi`` and ``or2``, and one ``and2`` and one ``nor3``. Each
of these is one of the cluster's inverter, NAND2, NOR2 and ``a21oi``, or a
chain of two or three of them (an ``o21ai`` is a NOR2, an inverter and a
NAND2). The multiplexer and XOR2
cover the selects and the arithmetic that both levels are full of (1,443
``xnor2`` and 855 ``xor2`` in the partition), where a fix by gates alone
would take four cells. The buffer drives a long leg or a split fanout, the
delay cell is the one that hold repair uses at both levels, and the
flip-flop is the scan flop with reset that every register of the design
is. Liberty limits a tie cell to a fanout of 8, so the 25 inputs take four
tie cells of at most 7 loads. A cluster is 16 cells on 55.2 um of row
(208.7 um2).

A fix that uses a spare flip-flop connects its ``CLK`` to the nearest leaf
of the right clock's tree, ``clk`` or ``hclk``, and sign-off then judges
the skew at that register like any other. Until then the spare's clock pin
is tied low, so the trees gain no sink and the flip-flop draws leakage only.
Spare flip-flops are left out of the scan chains, whose lengths stay as
released. A register that a fix builds on one is therefore not scanned,
and the faults that only it observes are not tested, unless the fix also
rewires a chain around it.

The partition's spares serve all four instances. A fix of the partition
changes its one layout, which every instance places, so the same spares are
used in all four alike. The top's spares serve the top's own logic only.

Reach
~~~~~

A fix routes a signal from its driver to a spare and on to the load, so the
wire grows by two legs of up to ``d`` each. With both legs driven by a
drive-1 gate (``nand2_1``, about 4.4 kOhm at the slow corner, from its
Liberty table at 0.17 ns input slew) and the platform's signal wire values
(2.07 Ohm and 0.173 fF per um), the two legs add::

   t = 2 (R c d + r c d^2 / 2) = 1.529 ps/um * d + 3.59e-4 ps/um2 * d^2

The top's worst setup slack at 8.70 ns is 0.736 ns (signoff-5), and a
drive-1 spare takes about 0.29 ns of it (``nand2_1`` into 39 fF), which
leaves 0.44 ns for the legs. That gives ``d`` = 270 um. Every logic cell
must therefore have a spare of each type within 270 um, centre to centre
along the axes. A fix on a path with less slack drives the long leg from
the cluster's buffer (1.1 kOhm), which takes 270 um in about 0.05 ns.

Placement
~~~~~~~~~

``flow/spares.tcl`` divides the core into tiles of 150 um from its lower
left corner and puts a candidate cluster at the centroid of the logic cells
of every tile that holds any, so that clusters follow the logic. Logic cells
are all placed cells except fill, tie and antenna cells. In dense rows the
nearest gap as wide as the flip-flop (16.8 um) can lie tens of um from the
centroid (52 um at one candidate of the partition), so each candidate takes
the place that the legalizer gives a flip-flop there. Candidates are then
dropped, from the tile with the fewest logic cells up, while every logic
cell keeps one within 255 um. The 15 um below the reach allow for the
spread of the other 15 cells of a cluster around its flip-flop. The stage
places the clusters in free sites only, with every start cell locked. Rows
are cut at the macro halos and the top has none in its channels, so no
spare lies in a halo or a channel.

.. list-table:: Spares as planned
   :header-rows: 1

   * - level
     - logic cells
     - candidates
     - clusters
     - spares
     - with ties
   * - ``baq_part``
     - 27,676
     - 57
     - 23
     - 276 (1.0%)
     - 368 (1.3%)
   * - ``baq_top``
     - 22,254
     - 102
     - 34
     - 408 (1.8%)
     - 544 (2.4%)

The partition's clusters lie in the region east of the rings and along both
channels. Eight of the top's clusters lie in the west strip and the others
in the east column. The top's share is the larger because the strip's 300
or so cells, which buffer the west ports along 4.1 mm, need eight clusters
of their own.

The spare cover check (``make spare-cover-LEVEL``) holds each level to this
plan: the counts of the table, every type within 270 um of every logic cell,
and 95% of the logic cells within 210 um of each type. The planned clusters
bring 95% within 200 um at both levels.

Clock trees and scan chains of release 2.0
------------------------------------------

Release 2.0 keeps the function, outline, ports and partition pins of 1.2 and
builds both levels' clock trees and the top's scan chains anew. The
partition keeps 1.0's stages up to placement. The top is laid out again
from the patched RTL's synthesized netlist. Both then get the spare stage of
1.2.

Trees of 1.2
~~~~~~~~~~~~

The partition's ``clk`` tree of 1.2 is 25 to 29 cells deep for 5,481 sinks
(5,477 registers and 4 SRAMs) and holds 1,572 cells, 58 of them clock gates
and 433 driving a single load (``flow/clock_tree.tcl`` on the 1.0 tree
stage, slow corner, without derate). A chain of seven inverters, one every
122 um, carries the clock from the east pin to the core's centre, and from
there the tree widens by little more than one branch per level. The cause
is the buffer distance of 100 um in ``flow/cts.tcl``, which the builder
raises to 151 um, its least. Every branch is then repeated at that pitch
on its way out to the registers, and the registers near the pin wait for
the far ones through single-load stages. The top's tree is the same
structure at 4,169 um of height and adds the partition's 2.15 ns on top
(Top clock tree).

Fanout of clock pins
~~~~~~~~~~~~~~~~~~~~

The kit's standard-cell Liberty (``sg13g2_stdcell_*.lib`` under
``libs.ref/sg13g2_stdcell/lib``) sets ``default_max_fanout : 8``, and
sign-off's electrical check holds clock nets to it too. A leaf cluster
therefore holds at most 8 sinks, and so does every net of the tree. This
is a rule of the kit, not a setting. The capacitance limit (0.3 pF) and
slew limit (2.5 ns) of the same Liberty bind no clock net of this size.

Plan of the trees
~~~~~~~~~~~~~~~~~

Root and trunk
   The root is a buffer at the ``clk`` pin on each level's east edge. No
   buffer distance is given, so the builder spaces the trunk by drive and
   wire delay. The trunk runs west along the middle of the partition to its
   centre, and at the top north and south along the column of top logic,
   with ``sg13g2_buf_16`` and ``buf_8`` at the upper levels.

Leaves
   Clusters of at most 8 sinks. The leaf slew aim is 150 ps at the slow
   corner, which is about 100 ps at the typical corner against sign-off's
   limit of 150 ps there. At that aim ``sg13g2_buf_2`` and ``buf_4`` can
   drive a cluster of eight (8 x 2.9 fF of clock pin and some 100 um of
   wire), where the 1.2 trees used ``buf_4`` and ``buf_8``. A smaller leaf
   cell draws less internal power on every edge, and the leaves are most
   of the tree.

Skew
   At most 0.15 ns within a level, as in 1.2, so that no data path loses
   more than that and the registers on port paths stay inside sign-off's
   port-skew window.

Clock wires
   The global router places clock nets on the signal layers (Metal2 to
   Metal5 in the partition, up to TopMetal1 at the top). The builder gives
   the upper half of the tree's levels a non-default rule and leaves the
   leaf nets on the default rule, since some 700 leaf nets at double
   spacing would crowd Metal2 and Metal3.

Partition pins
   At the top the four partition ``clk`` pins are sinks whose insertion
   delay the partition's timing view gives (1.2 ns at the slow corner for
   the 2.0 partition). The builder balances them against the top's
   registers, so that a partition register and a top register are clocked
   within the skew limit. The reason is the boundary paths. 287 top
   registers take the partitions' outputs, and the budgets of the timing
   views count from the partition's mean clock arrival. Clocking the top's
   registers 1.2 ns earlier than the partitions' would take that much from
   every path out of a partition and put the same amount of hold on every
   path into one.

Expected figures
~~~~~~~~~~~~~~~~

A buffer level of the placed 1.x trees takes 0.13 to 0.22 ns at the slow
corner where it drives 6 to 8 loads, and a clock gate 0.2 ns (tree reports
of the 1.x tree stages). The levels follow from the fanout limit. The
partition needs 5,481 / 8 = 686 leaf drivers, then 86, 11, 2 and a root,
which is 5 levels, with a sixth on gated branches and one or two trunk
stages from the pin to the centre (800 um). The top needs 4,218 / 8 = 528
leaf drivers and 66, 9, 2 and 1 above them, with two to three trunk stages
over the 2,000 um from the pin to the die's ends.

The tree's power follows the cell counts. In the workload of signoff-6 the
partition's 1.2 tree drew 3.31 mW in its 811 leaf cells, 3.38 mW in its 703
upper cells and 0.13 mW in its clock gates. The top's drew 1.44, 2.93 and
0.17 mW in 643 leaf cells, 755 upper cells and 90 gates (both trees, from
the runs' power of each cell). With some 200 upper cells the upper share
falls to about a third, and the smaller leaf cells take about a third of
the leaves' internal power.

.. list-table:: Expected figures of the 2.0 trees, slow corner for delays
   :header-rows: 1

   * - figure
     - partition
     - top
   * - cells deep to a register
     - 6 to 8
     - 9 to 12
   * - insertion at the registers
     - 1.1 to 1.3 ns
     - 1.9 to 2.3 ns
   * - tree cells, clock gates included
     - 850 to 1,000
     - 700 to 850 (``clk``), 45 (``hclk``)
   * - single-load cells
     - under 100
     - under 150
   * - clock network power in the workload
     - 4.0 to 4.8 mW
     - 2.2 to 2.9 mW (both trees)

The top's tree power is the tightest of the targets. Its leaves alone draw
about 1.3 mW, and the upper levels must cross the full height of the die
to reach the column of top logic and the four partition pins.

Spare cells of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage of 1.2 runs unchanged on both 2.0 levels, with the reach
derived again from each level's own worst setup slack (Reach). The 2.0
partition's sign-off run v2-trial-1 gave +0.913 ns and a 2.0 top
v2-trial-3 +1.114 ns at 8.70 ns. Less the 0.29 ns of a drive-1 spare, the
two legs may take 0.62 and 0.82 ns, which gives ``d`` = 370 um in the
partition and 480 um at the top. The top that was released has +1.213 ns
(signoff-7), for which the same derivation gives 530 um, so its 480 um
leave some 0.1 ns more for the fix itself. Candidates are kept while every logic cell
has one within ``d`` less 15 um, as in 1.2.

.. list-table:: Spares of 2.0 as built
   :header-rows: 1

   * - level
     - logic cells
     - clusters
     - spares
     - with ties
     - reach
     - 95th percentile bar
   * - ``baq_part``
     - 26,306
     - 12
     - 144 (0.5%)
     - 192 (0.7%)
     - 370 um
     - 285 um
   * - ``baq_top``
     - 19,658
     - 17
     - 204 (1.0%)
     - 272 (1.4%)
     - 480 um
     - 355 um

The counts of the cover check are those of the table, and its 95th
percentile bars stand some 12 um above what the clusters give (273 and
341 um at the worst type). The longer reach halves the clusters of 1.2 (23
and 34). The top of release 2.1 keeps the plan with candidate tiles of
250 um instead of 150 um, about the width of its logic column. With the
narrower tiles its clusters paired up across the column and gave 360 um at
the 95th percentile, and with the wider ones they give 341 um. A fix on a path with less slack than the level's worst needs a
nearer spare or the cluster's buffer to drive the long leg.

Scan chains
~~~~~~~~~~~

Each partition has two chains of 2,739 and 2,738 flip-flops, and in 1.2
the top's 4,212 ``clk`` flip-flops made chain 8 alone, so a full scan load
took 4,212 shift cycles. In 2.0 each of the eight chains that pass through
a partition continues through a segment of the top's own ``clk``
flip-flops before it reaches its ``scan_out`` port. With segments of ``s``
flip-flops, chain 8 keeps 4,212 - 8s and the partition chains grow to
2,739 + s, which are equal at s = 164. Chain 8 then holds 2,900 and the
longest chain 2,903. Each segment is made of the top flip-flops nearest its
partition's scan output, ordered from the nearest outwards, and its last
flip-flop drives the port through the port's buffer. The scan ports stay as
they are, chain 9 keeps the 158 ``hclk`` flip-flops, and no chain mixes the
two clocks. The spare flip-flops stay off the chains as in 1.2.

The segments sit behind the partitions' chains, not ahead of them. Sign-off
compares every input of a hardened block with the RTL, with ``scan_en``
low, and takes only top-level ports as rewired by scan. A segment ahead of
a partition would drive its ``scan_in`` pin from a top flip-flop, which
the RTL connects to the port, and that comparison fails (tried on the first
2.0 layout: 8 of 768 block inputs differ). Behind the partition, the block
keeps its inputs and only the ``scan_out`` ports are rewired. The shift
length is the same either way.

Register power of release 3.0
-----------------------------

Release 3.0 keeps the function, outline, ports, partition pins and the top
layout of release 2.0 and lowers the partition's power at the RTL. In the
sustained workload at the typical corner the 2.0 partition draws
24.385 mW (signoff-7), and the plan's grid allows 20 mW. Release 3.0 aims
at most 20.0 mW for the partition and at most 90.0 mW for the die.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The measurement joins two runs. The instance power of sign-off's power
check on the 2.0 partition (release-6, the layout of signoff-7, identical
figures) gives each cell's power. A monitor bound into the bench counts,
for every register group of partition 0 in the workload, the cycles in
which its clock is enabled and the cycles in which any of its bits
changes, over 44,462 cycles from the release of reset
(``scripts/register_activity.py``, ``make register-power``). A group is the
registers behind one clock gate, or an ungated bus. Ungated buses are
*hold* buses, whose synthesized flip-flops keep their value under a
condition through a feedback multiplexer, or *load* buses, which take a new
value every cycle. Only registers keep their unit's name in the flat
netlist, so power by unit is given for registers. The full tables are in
the run records (Register power by unit and group).

.. list-table:: 2.0 partition, power by class (release-6)
   :header-rows: 1

   * - class
     - power
   * - registers (5,477)
     - 14.587 mW
   * - clock tree buffers and inverters
     - 4.321 mW
   * - clock gates (58)
     - 0.128 mW
   * - other logic
     - 4.231 mW
   * - SRAMs (4)
     - 1.119 mW
   * - total
     - 24.386 mW

.. list-table:: 2.0 partition registers by unit
   :header-rows: 1

   * - unit
     - registers
     - behind gates
     - hold
     - load
     - power
     - clocked
     - changed
     - clocked and unchanged
   * - ring controllers (4)
     - 600
     - 0
     - 548
     - 52
     - 2.759 mW
     - 1.000
     - 0.135
     - 2.387 mW
   * - ``u_bin_combiner``
     - 1,781
     - 1,388
     - 116
     - 277
     - 5.787 mW
     - 0.496
     - 0.309
     - 1.645 mW
   * - ``u_correlator``
     - 751
     - 464
     - 110
     - 177
     - 2.305 mW
     - 0.491
     - 0.227
     - 1.000 mW
   * - ``u_streamer``
     - 843
     - 636
     - 172
     - 35
     - 1.133 mW
     - 0.256
     - 0.081
     - 0.642 mW
   * - ``u_pilot_extractor``
     - 673
     - 513
     - 85
     - 75
     - 1.042 mW
     - 0.261
     - 0.082
     - 0.552 mW
   * - ``u_part_ctrl``
     - 531
     - 409
     - 47
     - 75
     - 0.543 mW
     - 0.230
     - 0.000
     - 0.538 mW
   * - ``u_ingress``
     - 296
     - 192
     - 69
     - 35
     - 1.009 mW
     - 0.464
     - 0.318
     - 0.197 mW

Clocked and changed are shares of cycles, averaged over the unit's
registers. The last column is each group's power times the share of its
clocked cycles in which it keeps its value. A register that is clocked
every cycle draws 35 to 48 fJ a cycle at the typical corner, most of it on
the clock edge whether its value changes or not, and a register behind a
closed gate draws under 3 fJ. The 1,875 ungated registers are a third of
the count and draw 9.2 of the 14.6 mW. Across all registers, 27.1% of the
register-cycles clock a register that keeps its value, and the 2,505
register clock edges of an average cycle are 46% of the count. The plan's
estimate assumed 4,500 registers at 13.6 fJ with half of them gated off.

The largest item is the rings' memory wrappers. Their write address and
data (73 bits each) are clocked every cycle and change in 15% of cycles,
and their read data (64 bits) is clocked every cycle and changes in 11%.
The bin combiner's four 256-bit rings are gated and change whenever
clocked, so they are real work (3.53 mW). Its pipeline of energies and
products takes a new value every cycle and changes in 17 to 24% of cycles.

The top's own cells draw 8.36 mW in the 2.0 top (signoff-7), 4.98 mW of it
in registers, of which 979 registers clocked every cycle draw 4.65 mW. At
the partition figure planned below, the die comes to about 4 x 18.2 + 8.4 =
81 mW, under the 90 mW target. The top's RTL and layout are therefore kept
as in 2.0, with the 3.0 partition's views and GDS.

Changes
~~~~~~~

Every change moves registers behind a clock gate of the existing wrapper
``baq_clock_gate``, whose test enable opens it in scan shift and test mode
as before. No register is added or removed, and each keeps its name, width
and reset.

Hold gating
   A hold bus goes onto a gated clock whose enable is the condition under
   which it takes a new value now, and the feedback multiplexer goes. The
   next state is the same in every cycle, so the function is unchanged.

Data-driven gating
   A load bus that seldom changes goes onto a gated clock enabled when its
   next value differs from its present one. Clocking it in the other cycles
   would load the value it holds, so the function is unchanged. The
   comparison adds a path to the gate's enable, which is used only where
   the next value comes through short logic.

Operand isolation
   Only where it adds no register and changes no register's next state.

Groups of fewer than four bits, and groups that would stay clocked in more
than about 70% of cycles, are left as they are. In test mode every gate is
open, so the chains shift as in 2.0 and every register stays scanned.

.. list-table:: Changes and expected savings by unit
   :header-rows: 1

   * - unit
     - change
     - expected saving
   * - ring controllers
     - write address and data gated by the request, read data by the
       read's return
     - 1.9 mW
   * - ``u_bin_combiner``
     - hold buses gated, pipeline buses gated where they keep their value
     - 1.1 mW
   * - ``u_correlator``
     - hold buses gated, window and pair buses gated where they keep
       their value
     - 0.7 mW
   * - ``u_streamer``
     - counters and word registers gated by their load and count enables
     - 0.55 mW
   * - ``u_pilot_extractor``
     - hold buses gated
     - 0.45 mW
   * - ``u_part_ctrl``
     - boundary registers (header word, threshold) gated by a change of
       the port, hold buses gated
     - 0.45 mW
   * - ``u_ingress``
     - hold buses gated
     - 0.15 mW
   * - clock tree
     - the leaves of some 1,500 registers stop with their gates, about
       half of the root-clocked leaves
     - 1.2 mW
   * - new cells
     - about 40 gates and the comparators of the data-driven gates
     - -0.3 mW

The expected savings take 85% of each unit's clocked-and-unchanged power.
Together they give about 6.2 mW, or 18.2 mW for the partition and about
81 mW for the die.

Proof of function
~~~~~~~~~~~~~~~~~

The equivalence check proves the synthesized 3.0 partition equal to the
2.0 RTL register by register, reading each library clock gate as the
enable of its flip-flops (``make equivalence-v3``). What the proof assumes
is stated in its last line, which the run records keep. The released bench
and model pass on 3.0 unchanged, as do the benches of 3.1 and 3.2, which
only add checks, and the latency probe is run on every instance.

Clock tree below the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the 2.0 partition every one of the 58 clock gates drives a single buffer
of its own, and the gate stands wherever placement put it. In 3.0 each gate
is moved to the centre of the register clock pins it drives before the tree
is built. After the tree, a gate drives its leaf cells directly where its
drive meets the leaf slew of 150 ps at the slow corner and the fanout
limit of 8, and the single buffer behind it goes. Each tree trial runs from
the settings by ``make clock-tree``.

``sg13g2_slgcp_1``, the only clock gate of the kit with a test enable,
reaches the leaf slew at about 21 fF at the slow corner. A gate's single
buffer drives two to eight leaf cells spread over 100 to 200 um, which the
gate alone would drive at 170 to 1,160 ps, so on 2.0's placement no gate
could take over its leaves. The step is kept for the smaller and tighter
groups of 3.0, and each gate's decision is in the tree stage's log.

Spare cells of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage of 1.2 runs on the routed 3.0 partition and on 2.0's routed
top, with the reach derived again from each level's own worst setup slack
(Reach). The 3.0 partition has +0.611 ns at 8.70 ns (sign-off's timing
check on the unspared layout, run v3-trial-2), which leaves 0.32 ns for the
legs and gives ``d`` = 200 um. The top keeps 2.0's layout, whose worst path
lies in the regression and does not cross a partition, so its +1.213 ns of
signoff-7 stands and gives ``d`` = 530 um. Candidates are kept while every
logic cell has one within ``d`` less 15 um, as in 1.2.

.. list-table:: Spares of 3.0 as built
   :header-rows: 1

   * - level
     - logic cells
     - clusters
     - spares
     - with ties
     - reach
     - 95th percentile bar
   * - ``baq_part``
     - 27,014
     - 36
     - 432 (1.6%)
     - 576 (2.1%)
     - 200 um
     - 160 um
   * - ``baq_top``
     - 19,658
     - 15
     - 180 (0.9%)
     - 240 (1.2%)
     - 530 um
     - 380 um

The bars of the cover check are the table's counts and reach, and its
95th percentile bars stand some 12 um above what the clusters give (146 and
367 um at the worst type). The partition's shorter reach comes from its
worst path, which a gated register launches late, and triples its clusters
against 2.0's 12.

Status of the figures
---------------------

The floorplan, pin and grid figures are read from the layouts of
signoff-1, built by the flow of commit 44860f7 on the RTL frozen at 6f749f4
and checked with the sign-off configuration of commit 92aa0e6.
``make signoff`` rebuilt the same layouts from a clean checkout of commit
e1d13cf (signoff-2). Timing, power and drop come from the sign-off reports
of signoff-1, the in-context slack from flat-1, the descriptor latency from
the probe run, and the top's global routing from route-1 and signoff-1. The
budget view and the top's timing against it come from views-corners, in
which only the timing part of sign-off ran on the top laid out again. The
figures of the top clock tree come from the clock report on signoff-5,
which signed off both releases. The spare figures come from the spare
stage and the spare cover check of signoff-6, which rebuilt and signed off
1.0, 1.1 and 1.2 from commit ad5c62f. The register power figures of 3.0 come from
measure-1 and from the register activity and sign-off runs of signoff-8, the
3.0 spare reach from v3-trial-2. The table of runs lists each of them with
its record.

The following figures are estimates or were not checked:

- the power table, with the SRAM energies from the macros' typical Liberty
  and assumed cell counts and activities,
- the top's measured power and drop, which count every partition at the
  power of its own run,
- the derived drops, and the drop along the TopMetal2 straps, which the
  sign-off check does not see,
- metal density, which sign-off did not check and which the layouts do not
  meet without fill,
- the outline and die rows other than the built one, which follow from the
  formulas alone.
