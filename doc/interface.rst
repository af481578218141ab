Elmira-BAQ interface
====================

All ports of ``baq_top`` are synchronous to ``clk`` except the fabric and
test group, which is synchronous to ``hclk``. Every transfer on the sample,
stream and descriptor ports is valid-only: there is no back-pressure.
Formats of records, descriptors, waveform words and terminal words are given
in the specification.

Top ports
---------

``P`` is 0 to 3.

.. list-table:: ``baq_top`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - main reset, asynchronous assert, active low
   * - ``wP_iq``
     - in
     - 16
     - ``clk``
     - sample, I in 15:8, Q in 7:0
   * - ``wP_carrier``
     - in
     - 2
     - ``clk``
     - local carrier of the sample
   * - ``wP_valid``
     - in
     - 1
     - ``clk``
     - sample valid
   * - ``wP_slot_start``
     - in
     - 1
     - ``clk``
     - this sample is the slot reference of a new slot (with ``wP_valid``)
   * - ``wP_terminal``
     - in
     - 8
     - ``clk``
     - terminal of the slot
   * - ``wP_waveform``
     - in
     - 4
     - ``clk``
     - waveform of the slot
   * - ``eP_iq``
     - out
     - 16
     - ``clk``
     - streamed sample
   * - ``eP_carrier``
     - out
     - 2
     - ``clk``
     - local carrier of the streamed sample
   * - ``eP_valid``
     - out
     - 1
     - ``clk``
     - streamed sample valid
   * - ``eP_first``
     - out
     - 1
     - ``clk``
     - first sample of a burst, in the cycle of its ``desc_valid``
   * - ``eP_last``
     - out
     - 1
     - ``clk``
     - last sample of a burst
   * - ``desc_valid``
     - out
     - 1
     - ``clk``
     - descriptor valid, one cycle
   * - ``desc_data``
     - out
     - 64
     - ``clk``
     - descriptor
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     -
     - fabric reset, asynchronous assert, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - ``hclk``
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - 10
     - ``hclk``
     - scan chains; chains 2P and 2P+1 run through ``u_partP``, chain 8
       holds the top's ``clk`` registers and chain 9 its ``hclk`` registers

Scan outputs are driven low by the RTL and connected by scan insertion.

Every output has a defined value in every cycle. Between transfers the data
outputs hold the values in the table below, and ``eP_first`` and ``eP_last``
are low while ``eP_valid`` is low.

.. list-table:: Outputs between transfers
   :header-rows: 1

   * - output
     - value
   * - ``eP_iq``, ``eP_carrier``
     - the last sample streamed on the port and its carrier, 0 from a main
       reset until the first sample
   * - ``desc_data``
     - the last descriptor, 0 from a main reset until the first descriptor
   * - ``hrdata``
     - the read data in the cycle that ends an OKAY read (``hreadyout``
       high); in the cycle that ends an OKAY write of ``WAVE``, ``TERM_LO``
       or ``TERM_HI``, the word of the latest AHB read of the same memory
       since the last main reset before the write's address phase, or 0 if
       there was none (a main reset that falls during the write does not
       change the word); 0 in every other cycle, wait states and ERROR
       responses included

Partition ports
---------------

.. list-table:: ``baq_part`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and reset (the top's synchronized ``rst_n``)
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     -
     - test
   * - ``w_iq[15:0]``, ``w_carrier[1:0]``, ``w_valid``, ``w_slot_start``,
       ``w_terminal[7:0]``, ``w_waveform[3:0]``
     - in
     -
     - samples and slot starts, as ``wP_*``
   * - ``e_iq[15:0]``, ``e_carrier[1:0]``, ``e_valid``, ``e_first``,
       ``e_last``
     - out
     -
     - stream, two cycles ahead of ``eP_*``
   * - ``rec_grant``
     - in
     - 1
     - the partition may launch a record in the cycle after it registers
       this
   * - ``rec_valid``, ``rec_last``, ``rec_data[54:0]``
     - out
     -
     - record
   * - ``seed_req``, ``seed_carrier[1:0]``, ``seed_terminal[7:0]``
     - out
     -
     - seed request, one-cycle pulse, at most one outstanding
   * - ``seed_valid``, ``seed_tag[1:0]``, ``seed_data[6:0]``
     - in
     -
     - seed answer: the requesting carrier and its seed bin ``b0``
   * - ``wave_req``, ``wave_addr[7:0]``
     - out
     -
     - waveform fetch, one-cycle pulse, at most one outstanding
   * - ``wave_valid``, ``wave_data[31:0]``
     - in
     -
     - fetched word; word 0 carries the waveform's valid flag in bit 31
   * - ``cfg_enable``
     - in
     - 1
     - slot starts are accepted while high
   * - ``cfg_threshold[15:0]``
     - in
     - 16
     - detection threshold against ``E[24:9]``
   * - ``evt_slot``, ``evt_detect``, ``evt_miss``, ``evt_wave_error``,
       ``evt_dropped``, ``evt_overrun``
     - out
     - 1 each
     - one-cycle event pulses

Every input and output of the partition is registered at its boundary.

Register map
------------

Only word transfers (``hsize`` = 2) are supported. Any other size, and any
address that is not listed, ends with an ERROR response and has no effect.
Registers at 0x000 to 0x0FF are in the ``hclk`` domain and answer with no
wait state. The rest are ``clk``-domain resources: they are reached through
a handshake with wait states, and end with ERROR while the ``clk`` domain
is in reset, as ``STATUS`` bit 0 shows it in their address phase
(specification, Resets).

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x42415130
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0: enable, slot starts are accepted while set
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 0x0100
     - bits 15:0: detection threshold ``cfg_threshold``
   * - 0x00C
     - ``AVERAGING``
     - RW
     - 0x42
     - bits 1:0: ``cfg_avg_shift``; bits 6:4: ``cfg_miss_limit`` (0 keeps
       every terminal through its misses; in release 1.0, 0 acts as 1)
   * - 0x010
     - ``STATUS``
     - RO
     - 0x0
     - bit 0: ``clk`` domain in reset, as it is in the read's data phase;
       bit 1: configuration copy current; bit 2: terminal sweep done
   * - 0x100
     - ``SLOTS``
     - RO
     - 0
     - slot starts accepted
   * - 0x104
     - ``DETECTS``
     - RO
     - 0
     - slots detected
   * - 0x108
     - ``MISSES``
     - RO
     - 0
     - slots not detected
   * - 0x10C
     - ``WAVE_ERRORS``
     - RO
     - 0
     - slots with an invalid waveform
   * - 0x110
     - ``DROPPED``
     - RO
     - 0
     - slot starts discarded while ``cfg_enable`` was low
   * - 0x114
     - ``OVERRUNS``
     - RO
     - 0
     - overrun events, ring writes that reached a word that a stream still
       had to read (specification, Streams)
   * - 0x400 + 4i
     - ``WAVE[i]``
     - RW
     - none
     - waveform table word ``i`` (0 to 255)
   * - 0x800 + 8t
     - ``TERM_LO[t]``
     - RW
     - swept to 0
     - terminal ``t``, bits 31:0
   * - 0x804 + 8t
     - ``TERM_HI[t]``
     - RW
     - swept to 0
     - terminal ``t``, bits 47:32 in 15:0

Bits that the table does not name read as 0, and writes to them are
ignored. Writes to read-only registers and counters end with ERROR and have
no effect.
Counters are 32 bits, wrap, and are cleared by the main reset only. A slot
with an invalid waveform counts in ``WAVE_ERRORS`` and not in ``MISSES``. A write
of ``TERM_LO`` is held in one register, cleared by the main reset only,
and the next write of any ``TERM_HI`` writes that terminal's whole word with
the held low half. A read of either half reads the SRAM.

Shared resources
----------------

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - a ring's port
     - ingress write, streamer read, pilot read, correlator read
     - one a cycle, in that order of priority; a loser waits
   * - terminal-state SRAM
     - reset sweep, queue (updates and seeds in order), AHB
     - the sweep first; then the queue; an AHB access takes the port when
       the queue is empty, or ahead of the queue once it has waited 40
       cycles; an AHB write and an update of one terminal are each atomic,
       in the order in which they take the port
   * - waveform table
     - partition fetches, AHB
     - AHB first; fetches in rotation over the partitions; a fetch that
       follows an AHB write reads the new word
   * - record path
     - the four partitions
     - one cycle in four each, by ``rec_grant``; no collision is possible
   * - descriptor bus
     - all 16 carriers
     - one descriptor a cycle at most, in the order of the records

With traffic inside the specified rates an AHB access to the terminal state
never waits 40 cycles, so it always follows every update and seed that is
queued before it or while it waits. An update holds the port for two cycles,
its read and its write three cycles later, and a seed for one. Within 40
cycles at most one update of each carrier can be queued, because a carrier's
descriptors with an update are at least one burst apart, and at most one
seed of each partition, because a seed precedes an acquisition of about
1,000 cycles. The longest busy spell of the queue is then 16 x 2 + 4 = 36
cycles, which the heaviest legal load reaches: all 16 carriers end their
bursts in one round of grants, with a seed from each partition. The limit
is reached only while the sweep after a main reset holds the port, and an
access that waited through the sweep takes the port first when it ends.
