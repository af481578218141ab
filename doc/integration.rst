Elmira-BAQ integration notes
============================

Elmira-BAQ is delivered as one hard block, ``baq_top``, with its four
partitions inside. It takes the channelizer's samples on its west edge,
gives aligned sample streams and burst descriptors to the demodulators on
its east edge, and is configured over AHB-Lite on its north edge. The die is
1,984.80 um wide and 4,169.34 um tall (the implementation, Top floorplan). The ports are listed in the
interface (Top ports).

Clocks and resets
-----------------

.. list-table:: Clocks and resets to provide
   :header-rows: 1

   * - port
     - functional use
     - shift
   * - ``clk``
     - 115 MHz
     - the tester's 25 MHz scan clock
   * - ``hclk``
     - 50 MHz, asynchronous to ``clk``
     - the tester's 25 MHz scan clock
   * - ``rst_n``
     - active low, at least 160 ns
     - held high
   * - ``hresetn``
     - active low, at least 160 ns
     - held high

Both resets may assert and release at any time and in any order, since the
block synchronizes them itself. Both clocks should run while either reset is
asserted. The effect of each reset alone is given in the specification
(Resets). A main reset alone keeps the AHB registers but clears the waveform
valid flags, so software must write word 0 of every waveform again after
it.

Start-up
--------

1. Release both resets.
2. Wait until ``STATUS`` shows the configuration copy current (bit 1) and
   the terminal sweep done (bit 2).
3. Write each waveform, with word 0 last. The write of word 0 makes the
   waveform valid, and a slot that starts before the other words are
   written would use the old ones.
4. Write ``THRESHOLD`` and ``AVERAGING``. ``CONTROL`` enables slot starts
   from reset.

Registers
---------

The registers are listed in the interface (Register map). Only
word transfers are supported. The registers from 0x000 to 0x0FF answer
without wait states. The counters, the waveform table and the terminal
state are in the ``clk`` domain and add wait states. While the main reset
is asserted they answer with ERROR. After a main reset a terminal-state
access also waits for the sweep of 256 ``clk`` cycles.

Samples
-------

Each west port ``wP_*`` carries the four carriers of partition ``P`` at one
sample a cycle at most, without back-pressure. Every carrier runs at up to
10 Msymbol/s with two samples a symbol. A slot start comes with the sample
that is its slot reference, and the slot starts of one carrier must be at
least ``2L + 64`` samples apart for a burst of ``L`` symbols. Bursts are 540
to 775 symbols long.

Descriptors and streams
-----------------------

Every accepted slot start gives one descriptor on ``desc_valid`` and
``desc_data``, and a detected burst also gives one stream on the east port
of its partition. Neither has back-pressure, so the demodulators must take
one descriptor and one sample on each of the four stream ports in every
cycle.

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
     - ``eP_first`` is high in the same cycle as the burst's ``desc_valid``,
       for every instance and every burst
   * - stream content
     - samples ``n0`` to ``n0 + 2L - 1`` of the burst, ``eP_last`` on the
       last
   * - interleaving
     - samples of up to four carriers share a port, told apart by
       ``eP_carrier``, and a stream may have idle cycles
   * - end of stream
     - a carrier's stream ends before that carrier's next descriptor
   * - no stream
     - a descriptor with detect clear, for a missed slot or an invalid
       waveform, has no stream

The descriptor leaves the block 9 cycles after the last pilot phase of its
burst is measured, the same for every instance.

Test
----

``test_mode`` and ``scan_en`` are held low in functional use. For shift
both are high, both resets are held inactive and both clock ports carry the
scan clock. The block has ten chains on ``scan_in[9:0]`` and
``scan_out[9:0]``. Chains 2P and 2P+1 run through ``u_partP``, chain 8
holds the top's ``clk`` registers and chain 9 its ``hclk`` registers.

Port timing and power
---------------------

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

``VDD`` and ``VSS`` are TopMetal2 straps, 10 um wide, in pairs every 75.6 um
across the die, and they should be fed from both the east and the west
ends. The planning figure is 90 mW at 1.20 V, an estimate until the power of
the sustained workload is measured. The block uses every metal layer up to
TopMetal2, so chip-level routing goes around it.

Views
-----

.. list-table:: Delivered views
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the assembled block, partitions merged
   * - LEF
     - outline, pins and obstructions
   * - Liberty
     - timing model of the routed block at the slow (1.08 V, 125 C) and
       fast corners
   * - netlist
     - gate-level Verilog of the top and the partition
   * - SPEF
     - extracted parasitics of both levels, for each corner
   * - SDC
     - constraints of the modes ``func`` and ``shift``

The views are built from the routed databases by the Makefile. None has
been built yet.
