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
191.34 um. All of its pins, the Metal4 supply pins included, lie along one
long edge. The rings are stacked along the west edge of the core as two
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
     - 10 um, without rows
   * - channel, from pin face to pin face
     - at least 50 um
   * - area taken by the column, halos and gap
     - 794.48 x 815.36 um = 647,787 um2

The channel minimum comes from the nets that leave it eastward. Each channel
carries the read data of its two rings to the engines (128 nets) and about
40 request and control nets. Metal3 and Metal5 run horizontally at a
0.42 um pitch, so 50 um of channel gives about 238 tracks, of which these
nets take about 70%. Global routing of the first floorplan checks this
figure.

Outline
~~~~~~~

Utilization is the standard-cell area ``A`` over the core less the macros,
their halos and the power gap. The partition's outline is its core, since
its supply pins are TopMetal1 straps and it has no ring. For a core ``H``
tall and ``1.6 H`` wide at 53%::

    1.6 H^2 = A / 0.53 + 647,787 um2
    channel = (H - 765.36 um - 10 um) / 2

.. list-table:: Partition outline against cell area
   :header-rows: 1

   * - cell area (um2)
     - height (um)
     - width (um)
     - channel (um)
     - utilization
   * - 300,000
     - 875.4
     - 1,400.6
     - 50.0
     - 51.9%
   * - 330,000
     - 891.1
     - 1,425.7
     - 57.9
     - 53%
   * - 360,000
     - 910.7
     - 1,457.1
     - 67.7
     - 53%
   * - 390,000
     - 929.9
     - 1,487.9
     - 77.3
     - 53%
   * - 420,000
     - 948.8
     - 1,518.0
     - 86.7
     - 53%
   * - 450,000
     - 967.2
     - 1,547.6
     - 95.9
     - 53%
   * - 480,000
     - 985.3
     - 1,576.6
     - 105.0
     - 53%
   * - 509,211, as built (place-1)
     - 1,020.60
     - 1,613.28
     - 116.28
     - 53.5%

The row as built is the cell area after the scan swap, which the floorplan
script sizes from. It lies above the 480,000 um2 where the two-row
arrangement would start to meet 1.6:1 at 53%, but the column still meets
both (1.58:1), so the column was kept.

Below about 306,000 um2 of cells the formula gives channels under 50 um.
There the channels are held at 50 um, so the partition meets 1.6:1 at a
utilization under 53%, as in the first row.

Ring column or two rows
~~~~~~~~~~~~~~~~~~~~~~~

The alternative places the rings in two rows of two along the north and
south edges, side by side without a gap, with their pins facing the logic
between the rows. A row is 1,568.96 um wide, so the core is at least that
wide and, at 1.6:1, at least 980.6 um tall. The two rows with their halos
take 2 x 1,568.96 x 201.34 um = 631,795 um2, which leaves room for
480,600 um2 of cells at 53%. With fewer cells the two rows cannot meet both
1.6:1 and 53%, while the column meets both from 306,000 um2 up. The column
is therefore used up to about 480,000 um2 of cells and the two rows above
that.

Pins
~~~~

The partition has 205 signal pins. The 32 sample inputs enter at the two
channel mouths on the west edge. The other 173 (clock, reset and test 8,
stream 21, records 58, seeds 21, waveform fetch 42, configuration 17 and
events 6) are on the east edge, on the horizontal layers Metal3 and Metal5.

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
(1.44 um) from the east and west edges::

    die height = 4 H + 3 x 26.46 um + 2 x 3.78 um
    die width  = 1.44 um + 20.16 um + W + 348.96 um + 1.44 um

Both top SRAMs are rotated so that their pins face west to the logic, which
makes them 118.78 um wide, or 128.78 um with the halo. They are stacked
against the east edge of the column with a 120 um gap at mid-height, from
1,608 to 2,741 um, and the descriptor bus reaches its output registers and
pins through the gap. The regression, the terminal averaging, the waveform
table control and the descriptor merge are placed beside the SRAMs, and a
band of 20 um along the east edge holds the east output registers and the
pins.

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
tracks. The column is therefore 118.78 + 10 + 200 + 20 = 348.78 um, which
the floorplan rounds up to 348.96 um on the 0.48 um site grid. In the
signed-off layout (signoff-1) global routing ends with 2,927 tracks over the
adjusted capacity, all of them with free tracks left, and the tightest area
at 104%.

The top's own cells take 468,574 um2 after routing, 31.7% of all top rows,
the west strip and the blocked channels included, and 36.2% of the rows of
the column.

The transport registers of each partition are placed at the west side of the
column, in a transport band facing that partition's east pins. The AHB slave
and its synchronizers are placed at the north end of the column, and the
north pins stand above the column only, where the top has rows.

.. list-table:: Top die against partition cell area
   :header-rows: 1

   * - partition cell area (um2)
     - partition height (um)
     - die height (um)
     - die width (um)
   * - 330,000
     - 891.1
     - 3,651
     - 1,798
   * - 390,000
     - 929.9
     - 3,807
     - 1,860
   * - 438,000
     - 959.9
     - 3,927
     - 1,908
   * - 480,000
     - 985.3
     - 4,028
     - 1,949
   * - 508,863, as built (signoff-1)
     - 1,020.60
     - 4,169.34
     - 1,984.80

The built partition is 1,612.80 um wide. The die height of about 3,950 um
in the architecture (Floorplan) corresponds to a partition about 966 um
tall. The cell area of 336,000 to 390,000 um2 expected in the design review,
R8, gives a die 3,667 to 3,807 um tall.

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
together. The ``hclk`` tree serves only the north end of the east column.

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
     - cell rails, 0.44 um, every 3.78 um row
   * - partition
     - Metal5
     - two straps a net, 4 um wide, across the supply pin region of every
       ring, joined to its Metal4 supply pins
   * - partition
     - TopMetal1
     - vertical VDD and VSS straps, 5 um wide, pairs every 75.6 um, which
       are also the supply pins
   * - top
     - TopMetal1
     - vertical straps in the west strip and the east column
   * - top
     - TopMetal2
     - horizontal VDD and VSS straps, 10 um wide, pairs every 75.6 um
       across the die, joined to every partition TopMetal1 strap they cross

Partition signals stay on Metal1 to Metal5 and top signals on Metal1 to
TopMetal1. Over a ring only Metal5 and above are free, since the macro
blocks Metal1 to Metal4.

Power estimate
~~~~~~~~~~~~~~

The figures below are estimates at the typical corner (1.20 V, 25 C) for
all four carriers at 10 Msymbol/s with the shortest bursts back to back.
The SRAM energies are the macros' typical Liberty figures. The cell counts,
activities and capacitances are assumed and will be replaced by the power
of the sustained workload.

.. list-table:: Estimated power of one partition
   :header-rows: 1

   * - part
     - basis
     - power
   * - ring writes
     - 20 M words/s x 80.0 pJ
     - 1.6 mW
   * - ring reads
     - 48 M words/s (stream 21 M, correlator 19 M, pilots 8 M) x
       68.9 pJ
     - 3.3 mW
   * - clock and flip-flops
     - 4,500 flip-flops x 13.6 fJ a cycle x 115 MHz, half of them gated
       off
     - 3.5 mW
   * - other logic
     - 16,000 cells x 0.1 activity x 10 fF x (1.2 V)^2 x 115 MHz
     - 2.7 mW
   * - total
     -
     - 11.1 mW

The grid is planned for 20 mW a partition, or 16.7 mA at 1.20 V, and 10 mW
for the top's own cells, which gives 90 mW and 75 mA for the die.

IR drop
~~~~~~~

The 3% static drop is shared as 2.0% (24 mV) inside the partition and 1.0%
(12 mV) in the top grid, since the drops of the two levels add. The
partition is checked fed at its TopMetal1 pins and the top at its
TopMetal2 straps.

In the partition, the logic draws about 12.5 mA of the planned 16.7 mA,
spread over about 730,000 um2 of rows, or 17 nA/um2 on average. With a local
density three times that, a Metal1 rail segment between two TopMetal1 straps
75.6 um apart carries 15 uA and drops 0.04 mV at its centre. The via stack
from the rail to TopMetal1, with at least four cuts a layer, adds up to 0.3
mV. A ring accessed in every cycle draws at most 7.7 mA, collected along the
784 um pin edge by two Metal5 straps a net. Between two TopMetal1 straps
each carries 0.37 mA over 1.95 ohm, which drops 0.09 mV. The partition's
drop therefore stays under about 0.5 mV, far inside its 24 mV.

In the top, a TopMetal2 strap collects the current of a band 75.6 um tall
across the die, 1.5 mA at the average density of the die. Fed at both ends,
its 10 um width over 1,870 um gives 2.7 ohm and a drop of 0.5 mV at the
centre. Fed from one end only it would drop 2.0 mV, still inside 12 mV.

The drop is thus not what sets the grid. The TopMetal1 pitch is chosen so
that every ring and every 75.6 um of rows has straps of both nets over it.
The TopMetal2 pairs, 20 um in every 75.6 um, also meet the 25% minimum
density of that layer.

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
     - grant register in the transport band to the partition pin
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
buffer in the west strip and about 30 um of wire to the facing partition
pin, which leaves no room for a repeater.

Descriptor latency and stream alignment
---------------------------------------

The descriptor pipeline (the specification, Regression and descriptors)
has the same registers for every instance. Only the wire between the second
and third of them differs in length. Distances are given for a partition
930 um tall.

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
     - west side of the east column, facing the partition
   * - 3
     - transport register at the regression
     -
     - mid-height, about 1.6 mm from ``u_part0`` and ``u_part3`` and 0.6 mm
       from ``u_part1`` and ``u_part2``
   * - 4 to 8
     - unwrap, sums, slope product, assembly
     -
     - mid-height cluster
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
     - east edge, mid-height for ``desc_*``, beside the partition for
       ``eP_*``

The longest register-to-register path of the top is the record transport
from ``u_part0`` or ``u_part3`` to the regression. It has the whole 8.44 ns
for about 1.6 mm on Metal5 and TopMetal1 with repeaters. ``rec_grant`` leaves
a register in each partition's transport band, so the grant too reaches
every instance through the same number of registers.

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

Status of the figures
---------------------

No synthesis, placement or simulation has been run for this document. The
cell areas, power and wire lengths are estimates, and the SRAM energies come
from the typical-corner Liberty of the macros. The rows marked as not yet
measured are filled in from the run records.
