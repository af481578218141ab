First back end of both levels
=============================

Both levels were taken from placement through the clock tree, repair,
global and detailed routing and fill to DEF and a merged GDS, the partition
first. The top was built on the partition's routed views (abstract LEF,
Liberty written one corner a session, GDS). Every repair stage times both
modes at the slow and fast corners. The runs are deterministic, and each
stage takes seconds on eight threads, so every fix below was rerun from the
stage that it changed.

Partition
---------

.. list-table:: ``baq_part`` by stage, final run
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - utilization
     - setup WNS slow / fast (ns)
     - hold WNS slow / fast (ns)
     - hold WNS shift, fast (ns)
     - overflow (tracks)
     - router markers
   * - placement
     - 25,512
     - 531,247
     - 55.9%
     - 1.03 / -
     - -
     - -
     - -
     - -
   * - clock tree
     - 27,026
     - 552,793
     - 58.1%
     - -0.99 / 1.11
     - -1.97 / -0.91
     - -0.91
     - -
     - -
   * - tree repair
     - 27,490
     - 561,364
     - 59.0%
     - 0.94 / 2.08
     - 0.16 / 0.05
     - 0.05
     - -
     - -
   * - global route
     - 28,043
     - 565,547
     - 59.5%
     - 0.84 / 1.64
     - 0.14 / 0.06
     - 0.06
     - 716
     - -
   * - detailed route
     - 28,523
     - 569,065
     - 59.9%
     - 0.88 / 2.02
     - 0.22 / 0.08
     - 0.08
     - -
     - 0

Slack at the tree stage is read before the constraints are read again with
the tree built, so the port budgets there still count from the ideal clock.
Utilization is the cell area over the rows, which leave out the SRAMs and
their halos. The overflow is the tracks over the adjusted capacity (Metal2
0.65, Metal3 0.50, Metal4 and Metal5 0.15), all of which have free tracks
below it. The tree has 1,514 buffers at a fanout of 8 at most, a latency of
2.06 to 2.19 ns at the slow corner and 129 ps of skew. Hold repair added 1,497
buffers in all (after the tree, at global route and on the extracted
routes), most of them on the SRAM inputs, whose first hold slack was
-0.72 ns at the fast corner.

The first sign-off run of timing and layout failed two checks.

- ``parasitics``: four nets had no or partial parasitics, among them
  ``scan_out[0]_buffer_out``. The scan stitch named its port buffers and
  their nets after the ports, and the brackets in those names read as a bus
  index in the parasitics file. The buffers and nets now take the port name
  without brackets (``scan_out_0_buffer``).
- ``power`` and ``ir``: the testbench did not build, because the top's SRAM
  models were missing at this level. The partition's sign-off configuration
  now names the two top SRAMs as macros.

After these fixes every check of the two groups passes. The hold slack was
then 0.036 ns at the fast corner, and it rose to 0.074 ns once hold was
repaired again on the extracted routes (see the top below).

.. list-table:: Partition sign-off, timing and layout, final run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow
     - 0.874 ns
   * - hold slack, fast
     - 0.074 ns
   * - clock latency, skew, slew
     - 2.15 ns, 0.31 ns, 52 ps
   * - port skew
     - 0.12 ns
   * - power, static drop
     - 26.8 mW, 0.09%
   * - router markers, antenna violations
     - 0, 0

DRC (main and extra rules) and LVS pass in 11 minutes.

Top
---

The first global route of the top failed with 19,003 tracks over the
adjusted capacity, most of them on Metal2 and Metal4 in the east column:

::

  Metal2          124956         63039           50.45%             0 / 11 / 14384
  Metal4          552768        137158           24.81%             0 /  4 / 3328
  [INFO GRT-9011] Tightest area (1598.4, 2664.0) (1627.2, 2692.8) um: 200% of
  what detailed routing can fill; 1.6% of the die is above 100%.

The congestion map showed three causes.

- The partition abstract blocked only the shapes of its wires, and top
  routes entered the gaps along its east edge (the tightest area lies
  inside ``u_part1``). The abstract now blocks every used layer over the
  whole outline. This alone made the column worse (28,544 tracks, 466%
  above the upper SRAM), since those gaps had carried part of the load.
- The east column was 229 um wide, because the floorplan script allowed
  only 100 um of logic beside the SRAMs. The Top floorplan section of the
  implementation plan sets 200 um of logic and a 20 um output band beside
  the 128.78 um of SRAM and halo. With the SRAMs standing from 1,608 to
  2,741 um, only about 100 um of width remained there for the regression,
  the terminal averaging and all record, seed and waveform buses. The
  column is now 348.96 um and the die 1,984.80 um wide.
- The placer had spread top logic into the 30 um channels between the
  partitions, up to 1.6 mm west of the column, whose horizontal tracks then
  overflowed. The channels now carry placement blockages, as the plan
  intends.

.. list-table:: Top global route
   :header-rows: 1

   * - run
     - tracks over the adjusted capacity
     - tightest area
     - result
   * - first
     - 19,003
     - 200%
     - stopped on congestion
   * - abstract blocked
     - 28,544
     - 466%
     - stopped on congestion
   * - column of 349 um, channels blocked
     - 3,520
     - 105%
     - every edge within its full capacity

Detailed routing then left one marker, a TopMetal1 spacing of ``VSS``
between the end of a core strap and the first strap of the SRAM grid. The
SRAMs' rows now stop a full halo short of them, and their grid takes a halo
of 2 um, which keeps the core straps clear.

The first sign-off run of timing and layout failed two checks.

- ``slack``: shift-mode hold at -2.175 ns (slow) and -0.973 ns (fast), from
  ``scan_in[8]`` and from the ``hclk`` snapshot registers of
  ``u_config_copy`` into its ``clk`` response registers, 76 endpoints. The
  ``clk`` tree ends up to 3.3 ns late, since it waits for the partitions'
  insertion delay, while the ``hclk`` tree ends at 0.96 ns. In ``func``
  these crossings have no hold check, and the flow had timed ``func``
  alone. Every repair stage now reads both modes, each with its own scenes.
- ``electrical``: ``scan_in[8]`` and ``scan_in[9]`` had no port buffer.
  Placement repair had taken out the buffers that the scan stitch puts at
  the chain ends. They are now kept from repairs.

.. list-table:: ``baq_top`` by stage, final run
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - utilization
     - setup WNS slow / fast (ns)
     - hold WNS slow / fast (ns)
     - hold WNS shift, fast (ns)
     - overflow (tracks)
     - router markers
   * - placement
     - 18,637
     - 412,693
     - 27.9%
     - 1.03 / -
     - -
     - -
     - -
     - -
   * - clock tree
     - 20,155
     - 434,015
     - 29.4%
     - -0.32 / 2.18
     - -2.54 / -1.20
     - -1.33
     - -
     - -
   * - tree repair
     - 20,757
     - 442,108
     - 29.9%
     - 1.62 / 3.56
     - 0.20 / 0.06
     - 0.06
     - -
     - -
   * - global route
     - 23,360
     - 460,772
     - 31.2%
     - 1.52 / 3.42
     - 0.21 / 0.06
     - 0.06
     - 3,520
     - -
   * - detailed route
     - 24,348
     - 468,574
     - 31.7%
     - 1.55 / 3.44
     - 0.26 / 0.09
     - 0.09
     - -
     - 0

The cells include 1,288 antenna diodes, one beside each partition input and
each gate that a partition drives, and 2,620 hold buffers. Utilization is
over all top rows, the west strip included.

The second sign-off run passed, with 0.007 ns of hold slack in shift at the
fast corner, from ``scan_in[5]`` into ``u_part2``. With the hold margin of
every repair stage raised from 0.05 to 0.08 ns, the third run failed on
that path alone, at -0.008 ns. The path had
0.081 ns on its global route, 0.034 ns on the flow's extraction of the
detailed route, and 42 ps less again at sign-off, which reads the fast
corner with 12% less capacitance. The last repair stage had been global
routing, so nothing repaired what routing took. The detailed route stage now
extracts the routes, repairs hold to 0.06 ns at the top (0.05 ns in the
partition), places the new buffers and routes the touched nets again. The
stage margins are back at 0.05 ns.

Flat timing across both levels (the project's own check, on the
sign-off parasitics of both levels) then met setup and hold, but found the
top over its share of the port budget at one pin:

::

  FAIL func slow: the top takes 5.478 ns at u_part3/wave_data[2], budget 5.440

The waveform data bus runs from the waveform table at mid-height to all four
partitions. Its path to the southern partition had 2.17 ns of slack against
the partition's Liberty view, so repair had left it on ``sg13g2_buf_1``
stages with slews near 1 ns (the kit allows 2.5 ns). The top's repair
stages now hold every net to a slew of 0.60 ns, in the flow alone. The
worst outside time of the four instances fell to 4.675 ns, and they lie
within 0.17 ns of each other.

.. list-table:: Top sign-off, timing and layout
   :header-rows: 1

   * - figure
     - first run
     - both modes repaired
     - margin 0.08 ns
     - hold repaired after routing
     - slew held to 0.60 ns
   * - setup slack, slow (ns)
     - 1.447
     - 1.515
     - 1.591
     - 1.244
     - 1.500
   * - hold slack (ns)
     - -2.175
     - 0.007
     - -0.008
     - 0.075
     - 0.078
   * - worst outside time, flat (ns)
     - -
     - -
     - -
     - 5.478
     - 4.675
   * - failed checks
     - slack, electrical
     - none
     - slack
     - none
     - none
   * - power (mW)
     - 9.86
     - 9.66
     - 9.66
     - 9.86
     - 9.80

DRC (main and extra rules) and LVS pass in 11 minutes. They take the
partition as a black box, on the strength of its own passing run on the
same GDS.

In the final run the clock latency is 3.22 ns, the skew 0.31 ns, the port
skew 0.13 ns, the clock slew 53 ps and the static drop 0.07%. The 3.22 ns
is not the insertion delay to the top's registers, which this record gave it
as at first. In the released layout sign-off gives a mean arrival of 4.62 ns
at the top's ``clk`` registers at the slow corner (signoff-5), and its setup
report clocks them 4.72 to 5.05 ns after the port with the late derate,
through 33 to 36 buffer levels. Elmira-BAQ integration (Clocks) and
Elmira-BAQ implementation (Top clock tree) give the figures of every corner. The top's
power counts the partitions only by their Liberty views, so it and the drop
are estimates. Sign-off times the top by the partition's Liberty views, and
the flat check above covers both levels together.

What was not checked
--------------------

The antenna check of sign-off sees only the abstract at the partition
boundary. The kit's antenna deck, changed so that a diode reached only
through a higher metal does not count, was run once on the final top GDS in
11 minutes and found no violation. It is not part of the flow. The
partition's timing views are written from nominal extraction, while
sign-off reads the slow corner with 12% more capacitance and the fast
corner with 12% less.
