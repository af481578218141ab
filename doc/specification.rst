Elmira-BAQ specification
========================

Elmira-BAQ is the burst acquisition subsystem of a 16-carrier DVB-RCS2
return-link hub demodulator in IHP SG13G2. Samples of four carriers enter
each of four identical partitions (``baq_part``, instances ``u_part0`` to
``u_part3`` of ``baq_top``). A partition stores each carrier's samples in a
ring, finds the preamble of each burst in timing and frequency, measures the
phase of each pilot block and streams the aligned burst out. The top fits the
pilot phases of every burst, keeps a running average for each terminal and
merges the results into one 64-bit descriptor for each slot. The main clock
``clk`` runs at 115 MHz (8.70 ns). The AHB-Lite slave runs on ``hclk`` at
50 MHz, asynchronous to ``clk``.

Global carrier ``g`` is carrier ``g mod 4`` of partition ``g / 4``. In this
document ``c`` is a partition's local carrier (0 to 3).

Signal model
------------

Every carrier runs at up to 10 Msymbol/s with two samples a symbol, so a
carrier delivers at most 20 Msample/s (in any ``k`` cycles, at most
``k / 5.75 + 2`` of its samples) and a partition at most 80 Msample/s,
one sample in a cycle at most. A sample is 8-bit two's complement I and Q
(I in bits 15:8, Q in bits 7:0). Symbol ``k`` of a burst that starts at
sample ``n0`` is the sample ``n0 + 2k``. The sample between two symbols is
not used by the correlator or the pilot extractor, but it is streamed.

A burst consists of a 64-symbol preamble, data and pilot blocks. A pilot
block is 8 symbols long. Pilot block ``j`` (0 to ``N-1``) starts at symbol
``64 + j * S``, where ``S`` is the pilot spacing of 16 or 32 symbols. Every
symbol of the preamble and of a pilot block is QPSK with unit components,
written as two bits: bit 0 set means I = -1, clear means I = +1, and bit 1
set means Q = -1.

Slots and waveforms
-------------------

The hub's slot plan arrives on the west port as ``w_slot_start`` together with
a valid sample. That sample, of carrier ``w_carrier``, is the slot reference
``s0``. The slot names its terminal (``w_terminal``) and waveform
(``w_waveform``). The burst starts at ``s0 + tau`` for a timing offset
``tau`` of 0 to 63 samples (the timing window). Consecutive slot starts of
one carrier are at least ``2 * L + 64`` samples apart, where ``L`` is the
burst length in symbols of the earlier slot's waveform.

The waveform table holds 16 waveforms of 16 words each. Waveform ``w``
occupies words ``16w`` to ``16w + 15``.

.. list-table:: Waveform entry
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 9:0
     - burst length ``L`` in symbols, 540 to 775
   * - 0
     - 14:10
     - pilot block count ``N``, 1 to 22
   * - 0
     - 15
     - pilot spacing: 0 for 16 symbols, 1 for 32 symbols
   * - 0
     - 31:16
     - stored, not used by the hardware
   * - 1 to 4
     - 31:0
     - preamble, symbol ``k`` in bits ``2k+1:2k`` of the 128-bit value
       ``{word 4, word 3, word 2, word 1}``
   * - 5
     - 15:0
     - pilot block pattern, symbol ``k`` in bits ``2k+1:2k``
   * - 5 to 15
     - rest
     - stored, not used by the hardware

Every waveform has a valid flag in flip-flops. A main reset clears all 16
flags, and an AHB write of word 0 of waveform ``w`` sets flag ``w``. A fetch
of word 0 by a partition returns the flag in bit 31 in place of the stored
bit. The flag is sampled when the partition fetches word 0, shortly after
the slot start. Software must rewrite a waveform only while no slot names it.

A partition treats a waveform as invalid when its flag is clear, or when
its header breaks any of these rules: ``1 <= N <= 22``, ``540 <= L <= 775``,
and the last pilot block ends inside the burst
(``64 + (N-1) * S + 8 <= L``).

Each carrier holds at most two slots whose acquisition has not started.
A slot start that arrives while its carrier holds two is discarded and
counted as dropped. Traffic that keeps the slot spacing never meets this
limit.

Acquisition order. A partition has one acquisition engine, which takes one
slot at a time, from the fetch of its waveform header to the decision (to
the header check for an invalid waveform). A slot is ready once the 190
samples ``s0`` to ``s0 + 189`` are in the ring and the carrier's previous
slot has launched its last record. Whenever the engine is free and a slot is
ready, it takes the oldest ready slot of one carrier, the first carrier with
a ready slot in the cyclic order that starts at the carrier after the one
taken last (at carrier 0 after a reset). A ready slot therefore waits for at
most three acquisitions of other carriers. The order is seen at the ports
where descriptors do not wait for the burst's end, as for a slot whose
waveform is invalid.

Acquisition
-----------

Acquisition of a slot searches 64 timing hypotheses (``tau`` = 0 to 63) and 8
frequency bins. Bin ``b`` is the frequency ``b / 64`` cycle per symbol. The
search is centred on the terminal's seed bin ``b0`` (see Terminal state) and
covers the absolute bins ``b0 - 4`` to ``b0 + 3``. A burst whose frequency
lies outside these bins is seen through the combination at a bin 8 away,
with a loss of energy, so its bin and refined frequency are wrong. A
terminal must therefore not move by more than 3.5 bins between bursts.
After a wrong measurement its average moves towards the wrong bin, and
the terminal recovers only through missed bursts and the miss limit, and
with a miss limit of 0 it does not recover.

Derotation. Each sample ``x[n]`` of the window, at offset ``m = n - s0``, is
multiplied by ``exp(-j * 2 * pi * b0 * m / 128)``. The phase ``b0 * m`` is
kept modulo 128 and looked up in a 128-entry table of 8-bit two's complement
values: entry ``i`` holds ``round(127 * cos(2 * pi * i / 128))`` and
``round(127 * sin(2 * pi * i / 128))``, rounded to the nearest integer.
With ``c`` and ``s`` from the table, the derotated sample is
``yi = (xi * c + xq * s + 64) >>> 7`` and ``yq = (xq * c - xi * s + 64) >>> 7``
(arithmetic shifts), so it keeps 9 bits.

Correlation. For each hypothesis, the preamble is split into 8 segments of 8
symbols. Segment sum ``C[tau][s] = sum over k = 8s to 8s+7 of
y[s0 + tau + 2k] * conj(p[k])``, where ``y`` is the derotated sample and
``p[k]`` the preamble symbol with unit components (so the product needs only
additions). The correlator has ``LANES`` lanes, one hypothesis each, and
takes the hypotheses in groups of ``LANES`` consecutive offsets. All lanes of
a group share one sliding window of samples that advances by two samples a
cycle.

Combination. For each hypothesis and each relative bin ``r`` = -4 to 3,
``X[tau][r] = sum over s of C[tau][s] * exp(-j * 2 * pi * r * s / 8)``.
The twiddle factors are 1, -1, ``j``, ``-j`` and ``(+-1 +- j) * 0.7071``,
the last rounded to 181/256, with each component of a product with such
a twiddle rounded half away from zero. The energy is ``E = I^2 + Q^2`` of
``X`` after both components are shifted right arithmetically by 2. With 8-bit samples
each component of ``X`` stays below 2^15, so ``E`` stays below 2^25. The
peak is the largest ``E`` over all 512 points. Ties go to the smaller
``tau``, then to the smaller ``r``.

Decision. The slot is detected when ``E[24:9]`` of the peak is at least
``cfg_threshold``. The measured timing is the peak's ``tau``, the measured
bin is ``b = b0 + r``, and the quality is ``E[24:17]`` of the peak. A burst
with components of amplitude 64 gives ``E[24:9]`` near 8,192 and a quality
near 32, while noise alone stays far below the default threshold of 256.

Cycle budget. The correlator takes the 64 hypotheses in
``ceil(64 / LANES)`` groups. A group takes 64 correlation cycles and a few
cycles of window fill, and stretches by the cycles that ring writes take
from it. The bin combiner gives its result a few tens of cycles after the
last segment sum. The release has ``LANES`` = 4, so a job takes at most
1,176 cycles from the correlator's start to the decision (16 groups of at
most 72 cycles and 24 cycles of the combiner), against the 1,550 cycles
that the shortest burst leaves. The seed read comes before the correlator's
start and is not counted.

Pilot extraction
----------------

For a detected slot, pilot block ``j`` gives
``P[j] = sum over k = 0 to 7 of z[n0 + 2 * (64 + j*S + k)] * conj(q[k])``,
where ``n0 = s0 + tau``, ``q`` is the pilot pattern and ``z`` is the sample
derotated by the measured bin: ``z[n] = x[n] * exp(-j * 2 * pi * b * (n - n0)
/ 128)``, with the same table and rounding as in acquisition. The phase of
``P[j]`` is computed by a CORDIC in 12 iterations and given as a 12-bit
unsigned fraction of a cycle (0 to 4095 for 0 to 4095/4096 cycle). Where
``|P[j]|`` is at least 128, the phase is within 1.5/4096 cycle of the angle
of ``P[j]``. Block
``j`` can be measured once its last sample is in the ring.

The residual frequency after the bin is removed is at most half a bin,
1/128 cycle per symbol. Over a pilot spacing of 32 symbols that is a phase
step of 0.25 cycle, which leaves 0.25 cycle for noise before the unwrapping
in the regression fails. This is why the spacing is at most 32 symbols while
bins are 1/64 cycle per symbol apart.

Records
-------

A partition sends the results of a slot to the top as records. A detected
slot gives ``N`` records, one for each pilot block in order, and only the
last has ``rec_last`` set. A slot that is not detected, or whose waveform is
invalid, gives one record with ``rec_last`` set and ``detect`` clear.

.. list-table:: Record (``rec_data[54:0]``)
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - local carrier ``c``
   * - 6:2
     - pilot block index ``j``
   * - 18:7
     - phase of ``P[j]`` (0 in a record of an undetected slot)
   * - 26:19
     - terminal (last record only, else 0)
   * - 30:27
     - waveform (last record only, else 0)
   * - 31
     - detect (last record only)
   * - 32
     - waveform error (last record only)
   * - 38:33
     - timing ``tau`` (last record only)
   * - 45:39
     - absolute bin ``b``, two's complement (last record only)
   * - 53:46
     - quality (last record only)
   * - 54
     - pilot spacing, 0 for 16 and 1 for 32 symbols (every record)

The top raises ``rec_grant`` for one cycle in four, partition ``P`` in the
cycles where a free-running counter of the top, cleared by reset, equals
``P``. A partition registers ``rec_grant`` at its boundary and may drive
``rec_valid`` high only in the cycle after its registered grant is high,
so records of different partitions never meet at the regression. The
grant passes through the same number of top registers for every instance. The pilot
extractor starts each CORDIC so that the phase is registered in the cycle
before that launch cycle (the design review, R1).

A slot's last record is launched only when (a) the burst's last sample has
been written to the ring, and (b) the stream of the carrier's previous burst
has ended. A missed slot's record waits for the same two conditions, with
the sample ``s0 + 63 + 2L`` in place of the burst's last sample. A slot
whose waveform is invalid waits only for (b). Every slot's record also
waits for the last record of the carrier's previous slot, so records leave
in slot order. This keeps descriptors in slot order on each carrier and keeps a descriptor
from appearing while the carrier's previous burst is still streaming.

A slot's descriptor leaves at most 155 cycles after the last of the
conditions that its record waits for and its decision, or at most 120
cycles after the record of its previous pilot block, whichever is later.
The pilot engine takes the blocks of the four carriers in turn and starts
its CORDIC at most once in 28 cycles. A record that waits for the ring
write to come round again (see Overruns) is not covered by this bound.

Regression and descriptors
--------------------------

The regression keeps a context for each of the 16 carriers. For each record
it unwraps the phase: ``u[0] = phase[0]``, and
``u[j] = u[j-1] + d`` where ``d`` is ``phase[j] - phase[j-1]`` taken modulo
4096 into -2048 to 2047. It accumulates ``S1 = sum of u[j]`` and
``S2 = sum of j * u[j]``. At the last record of a detected slot with ``N``
records it computes the slope in units of 1/4096 cycle per block,
``slope = (2 * S2 - (N-1) * S1) * 6 / (N * (N*N - 1))``, with
``6 / (N * (N*N - 1))`` taken from a table of 22 entries with 24 fractional
bits (rounded to nearest), and the product rounded to 1/4096 cycle per block with 8 more
fractional bits kept. For ``N = 1`` the slope is 0. The refined frequency,
in units of 2^-18 cycle per symbol, is ``b * 4096 + slope * 64 / S``, with
the fraction of the second term dropped (rounding towards minus infinity)
and the sum saturated to the 18-bit range.

.. list-table:: Descriptor (``desc_data[63:0]``)
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - global carrier
   * - 59:52
     - terminal
   * - 51
     - detect
   * - 50
     - waveform error
   * - 49:46
     - waveform
   * - 45:40
     - timing ``tau`` in samples from the slot reference
   * - 39:33
     - absolute frequency bin ``b``, two's complement
   * - 32:15
     - refined frequency, two's complement, 2^-18 cycle per symbol
   * - 14:7
     - quality
   * - 6:0
     - slot sequence number of the carrier, counted from 0 after reset

Fields 45:7 are 0 in a descriptor whose detect bit is clear. Every slot start
that the partition accepts gives exactly one descriptor, in slot order for
each carrier.

Descriptor latency. The last pilot phase of a slot is registered in the
pilot extractor in cycle 0. ``desc_valid`` is high in cycle 9 at the east
edge, for every instance and every slot. A missed slot's record is registered
in the partition's launch stage at cycle 1 and its descriptor also appears
in cycle 9.

.. list-table:: Descriptor pipeline
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - last pilot phase registered in ``pilot_extractor``
   * - 1
     - partition output register (``rec_*``), in the launch cycle
   * - 2
     - top transport register at the partition's east edge
   * - 3
     - top transport register at the regression
   * - 4
     - context read and phase unwrap
   * - 5
     - sums updated
   * - 6
     - slope product, first stage
   * - 7
     - slope product, second stage
   * - 8
     - descriptor assembled
   * - 9
     - east-edge output register, ``desc_valid``

Streams
-------

A detected burst is streamed from its ring: the samples ``n0`` to
``n0 + 2L - 1``, with ``e_first`` on the first and ``e_last`` on the last.
The partition's stream port carries one sample a cycle at most, in rotation
over the carriers that have samples ready. The first sample of a burst leaves
the partition in cycle 7 of the descriptor pipeline. The top carries the
stream through two registers (a transport register at the partition's east
edge and the east output register), so ``eP_first`` is high in the same
cycle as the burst's ``desc_valid``. Before the last record is launched, the
streamer has read the burst's first two words into a buffer of that carrier,
so a ring write in the release cycle cannot delay the first sample (the
design review, R3).
Once a burst has started, its carrier gets one sample slot in four cycles
on average. A first-sample release takes its cycle ahead of the rotation, so
a carrier can wait five cycles once in a while.

Burst lengths. The ring holds 2,048 samples. A burst's samples must stay in
the ring until they are streamed, and the stream of one burst must end
before the next burst's descriptor of that carrier. With four streams
sharing the port each carrier drains at 28.75 Msample/s or more, against a
fill of 20 Msample/s, so the bound is 4 x (longest) <= 5.75 x (shortest)
(the design review, R2). The supported lengths are 540 to 775 symbols
(1,080 to 1,550 samples).

Overruns. A ring write overruns when it reaches a word that a stream of its
carrier still has to read. That is the word that a set-up stream reads next,
from the burst's setup to the read of its last word, or the first word of a
burst that is set up and waits for the carrier's previous stream. Each such
write is one overrun event, one cycle of ``evt_overrun`` and one count in
``OVERRUNS``. The write goes ahead and the stream is not cut short. It
carries what the ring holds when each word is read, so an overwritten word
gives the newer samples, and it keeps its length and its ``eP_first`` and
``eP_last``. Acquisition and pilot extraction read the ring in the same way,
so a descriptor is made from the burst's own samples as long as they read
each sample before it is overwritten. Where they read overwritten samples,
the descriptor carries what they read. The pilot engine measures how far the
ring write has gone past a burst's start modulo the ring's length, so where
the write is more than a lap past the start before the burst's last record,
that record waits until the write is past the burst's end again, up to one
more lap of the ring, and is made from the newer samples. A burst is set up
at its decision, and only a detected burst is set up. Traffic that keeps the
slot spacing and the supported burst lengths never overruns.

Terminal state
--------------

The 256x48 terminal-state SRAM holds one word for each terminal.

.. list-table:: Terminal word
   :header-rows: 1

   * - bits
     - field
   * - 47
     - valid
   * - 46:44
     - misses in a row
   * - 43:26
     - averaged frequency, two's complement, 2^-18 cycle per symbol
   * - 25:14
     - averaged timing, unsigned, 1/64 sample
   * - 13:6
     - averaged quality
   * - 5:0
     - detected bursts, saturating at 63

After every main reset ``term_avg`` writes all 256 words to zero (valid
clear), one a cycle. Seeds and updates wait until this sweep ends.

Update. Every descriptor gives an update of its terminal, except one with
the waveform error bit set, which leaves the word unchanged. For a detected
burst with measurement ``m`` (frequency, timing ``tau * 64``, quality) and a
word whose valid bit is set, each average ``a`` becomes
``a + ((m - a) >>> cfg_avg_shift)`` (arithmetic shift, rounding down), the
miss count becomes 0 and the burst count grows by one. A word whose valid bit
is clear takes ``m`` as its average, its valid bit is set, its miss count
is 0 and its burst count 1. A missed burst increments the miss count, and
when the count reaches or exceeds ``cfg_miss_limit`` the valid bit and the
miss count are cleared, and the averages and the burst count are kept. A ``cfg_miss_limit`` of 0
disables the clearing: a missed burst still increments the miss count, which
saturates at 7, and the valid bit and the averages are kept, so the
terminal's next seed still comes from its average and its next detected
burst averages into it. Release 1.0 treats a limit of 0 as 1, so that one
missed burst clears the terminal. The new word is computed in one
cycle from the registered SRAM data, or from the bypass when an update still
in flight wrote the same terminal. Every update and every seed sees the
effect of every update that entered the queue before it.

Seeds. A partition asks for the seed of a slot's terminal just before the
slot's acquisition starts. The seed bin is ``b0 = round(a_f / 4096)`` of the
averaged frequency ``a_f``, limited to -28 to 27, or 0 when the word is not
valid. Rounding is half away from zero. Updates and seed reads share one
queue served in order, so a seed holds every update that entered the queue
before it. Where a burst of the same terminal is still in acquisition or
pilot work, its update has not been queued yet, and the seed comes from the
bursts finished before it. The queue holds 20 entries, enough for one update
of every carrier and one seed of every partition.

Configuration and events
------------------------

The AHB register file in the ``hclk`` domain holds the configuration.
A handshake loop copies all of it to the ``clk`` domain repeatedly. The copy
is current once one transfer has completed after both domains have left
reset, at most 2 microseconds after both resets have risen. Until then, and
while ``hresetn`` is asserted, ``cfg_enable`` to the partitions is low, and
slot starts are discarded and counted as dropped. Slot starts are discarded
from the fourth rising edge of ``clk`` after ``hresetn`` falls, or the fifth
when it falls too close to an edge.
Samples are still written to the rings. The west port is a continuous
real-time stream: a carrier's last three samples wait in the ingress until
its next samples complete the ring word, so a carrier whose samples stop
delays its last descriptor. A register write reaches the
``clk`` domain within 2 microseconds.

Partition events are one-cycle pulses (``evt_*``) that the top counts in
the ``clk`` domain.

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain.
Both assert asynchronously and are released through a two-stage
synchronizer at the top. Each partition releases its reset through a second
two-stage synchronizer.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 8 ``hclk`` cycles (160 ns)
     - clears the rings' pointers, all acquisition, pilot, stream and
       descriptor state, the waveform valid flags, the event counters and
       the ``clk`` copy of the configuration, and starts the terminal sweep.
       The AHB register file keeps its values and is copied again.
   * - ``hresetn``
     - 2.5 us (125 ``hclk`` cycles)
     - returns the AHB register file to its defaults and ends any AHB
       transfer. The ``clk`` domain keeps running, holds ``cfg_enable`` low
       and takes the defaults once the copy completes.

The minimum length of ``hresetn`` is set by the longest ``clk``-domain
access that it can cut. A terminal access can wait through the terminal
sweep, about 2.2 us at 115 MHz, or up to 40 cycles behind the queue, and it
ends within 2.5 us.

While the ``clk`` domain is in reset, west samples and slot starts are
discarded. A partition accepts samples from the fifth rising edge of
``clk`` after ``rst_n`` rises, or the sixth when ``rst_n`` rises too close
to an edge to meet the synchronizer's recovery time.

``STATUS`` bit 0 is the main reset seen through a two-stage synchronizer in
the ``hclk`` domain, and it changes at a rising edge of ``hclk``. A read of
``STATUS`` returns the bit as it is in the read's data phase. An access to a
``clk``-domain resource is decided by the bit as it is in the access's
address phase, and it ends with an ERROR response if the bit is set then. A
read whose address phase is at one edge therefore returns the value that
decides an access whose address phase is at the next edge. At the edge where
the bit changes, a read returns the new value and an access is still decided
by the old one.

Reads return the bit set from the second rising edge of ``hclk`` after
``rst_n`` falls, which is at most 40 ns after the fall. They return it clear
from the second rising edge of ``hclk`` after the third rising edge of
``clk`` after ``rst_n`` rises, which is at most 66.1 ns after the rise. The
three ``clk`` edges are the two of the main reset synchronizer and the one
that sets the flag, and the two ``hclk`` edges are those of the flag's
synchronizer. An edge that comes within the recovery or setup time of a
first synchronizer stage may miss a change, and the next edge then takes
it. That adds the window to the bound and not a whole cycle, because the
change came just before the edge that missed it.

A transfer to a ``clk``-domain resource that has not ended by the edge
after the bit is set ends with ERROR. A write that had already reached the
``clk`` domain may or may not have taken effect, and a word is never written
in part. After a read of ``STATUS`` that returns bit 0 clear, the next
access to a ``clk``-domain resource is served, unless ``rst_n`` falls again
before it ends.

While ``hresetn`` is asserted ``hreadyout`` is high and ``hresp`` is OKAY,
and no transfer is taken. The slave leaves reset two ``hclk`` cycles after
``hresetn`` rises, through its synchronizer: a transfer whose address phase
is at the first or second rising edge of ``hclk`` after the rise is ignored
(OKAY, read data 0, no effect), and one at the third edge or later is
served. The slave's reset also holds the synchronizer of ``STATUS`` bit 0
with the bit set. With the main reset released, a read of ``STATUS`` at the
third edge returns bit 0 set and one at the fourth edge or later returns it
clear. Accesses to ``clk``-domain resources whose address phase is at the
third or fourth edge end with ERROR, and they are served from the fifth
edge. A fabric master must therefore leave two idle cycles after reset, as
it does after any reset that the system releases through a synchronizer. An
access that the ``clk`` domain had already received when ``hresetn``
asserts is completed there, and its answer is dropped. The handshake returns
to idle before the first transfer after ``hresetn`` rises.

In ``test_mode`` every reset synchronizer passes its reset input straight
through, so a shifted 0 in a synchronizer never clears the chains (the
design review, R6).

Planned size
------------

At ``LANES`` = 4 the planned size is about 22,100 cells for a partition and
13,400 for the top's own logic, or 101,800 cells in all. These figures
replace the first estimates of 16,000 and 12,000 cells, which the first
synthesis exceeded with 22,059 and 13,382 cells. The estimate was corrected
and the design was kept as it is.

The ``cells`` figure of the locked limits (32,000 for the partition and
24,000 for the top) is not this estimate but the basis of the size check in
sign-off, which passes while the synthesized cells are at most 1.5 times that
figure.

The partition's cells by unit are taken from the per-module cell report of a
synthesis of the frozen RTL in which every module is kept as a level of its
own and logic is optimized across the borders. It gives 22,211 cells, 152
(0.7%) more than the flat synthesis, and the same 5,477 flip-flops.

.. list-table:: Partition cells by unit at ``LANES`` = 4
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
   * - ``correlator``, with its two derotators (3,162 cells)
     - 5,900
     - 751
   * - ``bin_combiner``
     - 5,432
     - 1,781
   * - ``pilot_extractor``, with its derotator (1,429) and CORDIC (764)
     - 4,114
     - 673
   * - ``streamer``
     - 2,343
     - 843
   * - four ``ring_ctrl`` with their ring wrappers
     - 2,115
     - 600
   * - ``part_ctrl``
     - 1,343
     - 531
   * - ``ingress``
     - 453
     - 296
   * - ``baq_part`` itself and its reset synchronizer
     - 511
     - 2
   * - total
     - 22,211
     - 5,477

The first estimate was a single figure, not divided by unit. The excess of
about 6,100 cells over it lies in two parts of the acquisition work. The
three derotators, which multiply every sample of the search window and of
the pilot blocks by the rotation table's values, take 4,591 cells. The bin
combiner's flip-flops take 1,781, of which 1,024 are the eight complex bin
accumulators of each lane. Together they come to 6,372 cells, and the other
units come to 15,839, within the first estimate. At the top, the
regression's 16 carrier contexts (992 flip-flops) and the terminal queue of
20 entries (840 flip-flops) make up most of the 1,382 cells over 12,000.
