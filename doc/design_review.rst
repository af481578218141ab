Elmira-BAQ design review
========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and keeping only faults that a case could
show. Findings R1 to R9 come from that review. Cases C1 to C5 were found
later by reading the plan against the requirements, and nothing was run to
find them. Each fix is given as it now stands in the specification.

The runs named below are runs of the top-level testbench, except the probe
run, which probes the last pilot phase and the correlator of every
partition and prints the descriptor latency of every instance and the
correlator cycles of every burst.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - A partition may launch a record only on its grant, one cycle in four.
       A last pilot phase could wait up to three cycles for it, so the
       latency took every value from 9 to 12 without any contention, while
       a count from ``rec_valid`` showed 8.
     - high
     - The CORDIC of each block starts so that the phase is registered in
       the cycle before the partition's launch cycle. From that register to
       ``desc_valid`` is 9 cycles for every instance and slot (the
       specification, Records).
     - probe run, with bursts ending in all four grant phases
   * - R2
     - With four streams a carrier drains one sample in four cycles. A
       burst of 1,800 samples needs 7,200 cycles, but the next burst of
       1,078 samples brings its descriptor 6,200 cycles later, while the
       old stream still owes 250 samples under the same carrier tag.
     - high
     - The longest burst meets 4 x (longest) <= 5.75 x (shortest), which
       gives 540 to 775 symbols (the specification, Streams).
     - workload, with every carrier switching from the longest to the
       shortest burst at once
   * - R3
     - The first stream sample was timed by one ring read, but ring writes
       win the port. About one burst in 23 started a cycle after its
       descriptor.
     - medium
     - The streamer holds the first two words of the burst before the last
       record is launched and releases the first sample on a fixed count
       (the specification, Streams).
     - release, with a ring write in the release cycle. Every run checks
       ``eP_first`` against ``desc_valid``.
   * - R4
     - A seed read queued behind an update of the same terminal could use
       the port between its read and its write and return the old word. A
       burst on ``u_part1`` could also take its seed before the update of
       the same terminal's earlier burst on ``u_part0``.
     - medium
     - Updates and seeds share one queue served in order, and a seed holds
       every update queued before it. The seed is asked for just before
       acquisition, since the window is derotated by it, and the
       specification states that a burst still in work is not yet in the
       seed (the specification, Terminal state).
     - seeds, with back-to-back bursts of one terminal on different
       partitions
   * - R5
     - The terminal-state SRAM had no defined content after power-up. A
       wrong seed made a terminal miss every burst with nothing to rewrite
       the word, and the four-state simulation showed an unknown detect
       decision.
     - high
     - After every main reset all 256 words are written with the valid bit
       clear, and seeds and updates wait for the sweep. A run of misses
       clears the valid bit. Waveforms carry a valid flag cleared by reset
       (the specification, Terminal state and Slots and waveforms).
     - terminals, with a first burst and a lock-out recovery, resets, and
       the four-state reset simulation
   * - R6
     - The reset synchronizers were on the chains. A shifted 0 reset every
       register behind them, so the chains unloaded zeros.
     - high
     - In ``test_mode`` every reset synchronizer passes its input straight
       through, and the tester holds both resets inactive during shift (the
       specification, Resets).
     - scan shift simulation through every chain with zeros and ones
   * - R7
     - The partitions stood against the west edge, so none of the 128 west
       inputs had top rows in reach for its port buffer or for the antenna
       cell beside the partition input.
     - medium
     - A strip of top rows 20 um wide along the west edge, and the north
       pins above the east column only (the implementation, Top
       floorplan).
     - top placement and the sign-off electrical and antenna checks
   * - R8
     - With 80 um channels the ring column was about 960 um tall, so 1.6:1
       needed about 449,000 um2 of cells at 53%. The likely 336,000 to
       390,000 um2 gave 40 to 46%.
     - low
     - The outline and the channels are derived from the cell area of the
       first synthesis. The review's fix moved the rings to two rows of
       two above about 480,000 um2 of cells. They stay in one column,
       which meets 1.6:1 and 53% from 304,000 um2 up, while two rows meet
       both only above about 480,000 um2 (the implementation, Partition
       floorplan, Ring column or two rows).
     - floorplan records
   * - R9
     - 4,800 cycles over 8 lanes is exactly 600, so any overhead broke the
       600-cycle figure.
     - low
     - A group takes 64 cycles and at most 8 of fill and wait, and the
       combiner at most 24 more, 600 in all at 8 lanes (the specification,
       Acquisition).
     - probe run
   * - C1
     - A carrier's next descriptor could come while its previous burst was
       still streaming, from a missed slot's record or from a detected
       burst whose last pilot block ends well before the burst.
     - high
     - A last record waits until the burst's last sample is in the ring
       and the carrier's previous stream has ended. A missed slot waits for
       the sample ``s0 + 63 + 2L`` instead (the specification, Records).
     - workload
   * - C2
     - Nothing kept the phase step between pilot blocks under half a cycle,
       so the unwrapping in the regression could fail.
     - medium
     - Bins are 1/64 cycle per symbol apart and pilot blocks at most 32
       symbols apart, so the residual step is at most 0.25 cycle, which
       leaves 0.25 cycle for noise (the specification, Pilot extraction).
     - frequency
   * - C3
     - The bin in the descriptor could be relative to a seed that the
       demodulators do not know.
     - medium
     - The seed is rounded to the absolute bin grid before the search. The
       bin in records and descriptors and the refined frequency are
       absolute (the specification, Acquisition and Regression and
       descriptors).
     - frequency
   * - C4
     - After a main reset alone the partitions could run with settings
       other than those in the AHB registers.
     - medium
     - The configuration is copied from the register file repeatedly, and
       slot starts are discarded until the copy is current after either
       reset (the specification, Configuration and events).
     - resets and config
   * - C5
     - The plan both dropped a slot with an invalid waveform and promised
       one descriptor for every slot start.
     - low
     - Such a slot gives a descriptor with detect clear and the waveform
       error set, and the terminal's word is left unchanged (the
       specification, Records and Terminal state).
     - waveforms
