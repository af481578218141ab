Descriptor latency by instance and grant phase
==============================================

The probe (``make probe``) runs the frozen RTL of ``baq_top`` (commit
6f749f4) in the simulator at 8.70 ns. It sends two rounds of one burst on
every carrier, the first with waveform 0 and the second with waveform 3,
which has one pilot block. The timing offset of each burst is chosen so that
the four carriers of a partition end their bursts in four different phases
of the top's record-grant counter. The grant phase of a burst is the value
of that counter in the cycle in which the burst's last sample is on the west
port. The latency is counted from the cycle in which the last pilot phase is
registered in the pilot extractor to the cycle of ``desc_valid``, the
cycles of the specification (Descriptor latency). The probe reads both
events and the counter inside the design, and pairs them with the
descriptors by global carrier.

::

  LATENCY instance   phase 0  phase 1  phase 2  phase 3   phase at the last pilot
  LATENCY u_part0     9 (2)    9 (2)    9 (2)    9 (2)   1
  LATENCY u_part1     9 (2)    9 (2)    9 (2)    9 (2)   2
  LATENCY u_part2     9 (2)    9 (2)    9 (2)    9 (2)   3
  LATENCY u_part3     9 (2)    9 (2)    9 (2)    9 (2)   0
  CORRELATOR u_part0 worst 1087 cycles, limit 1150 at 4 lanes
  CORRELATOR u_part1 worst 1087 cycles, limit 1150 at 4 lanes
  CORRELATOR u_part2 worst 1087 cycles, limit 1150 at 4 lanes
  CORRELATOR u_part3 worst 1087 cycles, limit 1150 at 4 lanes
  PROBE PASS

.. list-table:: Descriptor latency in cycles, by grant phase of the burst's end
   :header-rows: 1

   * - instance
     - phase 0
     - phase 1
     - phase 2
     - phase 3
     - counter at the last pilot phase
   * - ``u_part0``
     - 9
     - 9
     - 9
     - 9
     - 1
   * - ``u_part1``
     - 9
     - 9
     - 9
     - 9
     - 2
   * - ``u_part2``
     - 9
     - 9
     - 9
     - 9
     - 3
   * - ``u_part3``
     - 9
     - 9
     - 9
     - 9
     - 0

Every cell holds two bursts. The latency is 9 cycles for every instance and
every phase, against the limit of 10. The counter stands at ``P + 1``
(modulo 4) for ``u_partP`` whenever the last pilot phase is registered,
whatever the phase in which the burst ended. The pilot extractor starts its
CORDIC on the partition's own grant rhythm, so the wait for the grant falls
before the last pilot phase and never inside the 9 cycles. A burst's end
phase therefore changes only when its descriptor appears, not the latency.

The correlator took 1,087 cycles for every job, from its start to the
decision, against the 1,150 cycles that the specification gives at 4 lanes.

The probe passes only when every latency is exactly 9 cycles, every
instance has bursts ending in all four phases, every burst has its
descriptor, and every correlator job is within its bound. It was run once
on a copy of the top's RTL with one more register on the record path of
``u_part2`` alone, and failed as it should:

::

  [39269] ERROR u_part2, grant phase 3: latency 10 to 10 cycles, 9 expected
  [39269] ERROR u_part2 had no burst ending in grant phase 1
  LATENCY u_part2 18966 (1)        -        -   10 (2)   3
  PROBE FAIL

The records of ``u_part2`` then reached the regression a cycle after their
grant slot, and some of its descriptors were lost or came late.

The probe covers bursts without contention at the regression. Records of
missed slots and invalid waveforms, whose latency the specification also
gives as 9 cycles, are not measured here.

The closing run (signoff-3, commit d7ef899) ran the probe again and printed
the same table: 9 cycles for every instance and grant phase, and 1,087
correlator cycles at worst. The run signoff-4 (commit 8aba9cb) printed it once
more, unchanged.
