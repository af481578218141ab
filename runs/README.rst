Runs
====

Each row is one run of the flow or of sign-off that decided something. The
records beside this file give the failing paths or report lines, the cause
and the fix. Slack is in ns at the slow corner for setup and at the fast
corner for hold, both modes. Overflow is in tracks over the adjusted
capacity of global routing. DRC counts router markers, or the decks' markers
where the row says so.

Elmira-BAQ releases, beside this file, gives each release with its sign-off
and release runs, results and checks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-lanes
     - c032e4e
     - baq_part
     - synthesis at 4, 8 and 12 lanes
     - -0.80 (estimate)
     - -2.33
     - -
     - -
     - -
     - 429,239 cells (4 lanes)
     - synth-lanes.rst
   * - place-1
     - d7ffc87
     - baq_part
     - placement
     - +1.008
     - 0
     - -
     - -
     - -
     - 531,487
     - backend-first.rst
   * - place-1
     - d7ffc87
     - baq_top
     - placement
     - +1.283
     - 0
     - -
     - -
     - -
     - 401,830
     - backend-first.rst
   * - route-1
     - d74d1f2
     - baq_part
     - routed, sign-off timing and layout
     - +0.917
     - 0
     - +0.044
     - 716
     - 0
     - 561,818
     - backend-first.rst
   * - route-1
     - d74d1f2
     - baq_top
     - global route, stopped
     - -
     - -
     - -
     - 19,003
     - -
     - -
     - backend-first.rst
   * - route-2
     - d74d1f2
     - baq_top
     - routed, sign-off timing and layout
     - +1.447
     - 0
     - -2.175
     - 3,520
     - 0
     - 432,424
     - backend-first.rst
   * - route-3
     - d74d1f2
     - baq_top
     - routed, sign-off timing, layout and decks
     - +1.515
     - 0
     - +0.007
     - 3,520
     - 0 (decks clean)
     - 443,666
     - backend-first.rst
   * - signoff-1
     - 92aa0e6
     - baq_part
     - full sign-off, SIGNOFF OPEN (mutants open)
     - +0.874
     - 0
     - +0.074
     - 716
     - 0 (decks clean)
     - 569,065
     - signoff-1.rst
   * - signoff-1
     - 92aa0e6
     - baq_top
     - full sign-off, SIGNOFF OPEN (mutants and levels open)
     - +1.500
     - 0
     - +0.078
     - 3,520
     - 0 (decks clean)
     - 468,574
     - signoff-1.rst
   * - flat-1
     - 92aa0e6
     - both
     - flat timing on the sign-off parasitics
     - +0.872
     - 0
     - +0.074
     - -
     - -
     - -
     - flat-1.rst
   * - mutants
     - a2e5287
     - both
     - mutant draws
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - signoff-2
     - e1d13cf
     - both
     - make signoff from a clean checkout, SIGNOFF OPEN at both levels
     - +0.874 / +1.500
     - 0
     - +0.074 / +0.078
     - -
     - 0 (decks clean)
     - -
     - signoff-1.rst
   * - views-corners
     - b4b95f1
     - baq_top
     - partition views by corner, top laid out again, sign-off slack and flat
       timing
     - +0.736 (flat +0.734)
     - 0
     - +0.094 (flat +0.074)
     - 2,848
     - 0
     - 475,814
     - views-corners.rst
   * - antenna-boundary
     - d4104d5
     - baq_top
     - stricter antenna deck on the GDS of views-corners, passed in 664 s
     - -
     - -
     - -
     - -
     - 0 (antenna markers)
     - -
     - antenna-boundary.rst
   * - signoff-3
     - d7ef899
     - both
     - clean checkout, ``make signoff``, SIGNOFF PASS at both levels and
       every own check
     - +0.874 / +0.736
     - 0
     - +0.074 / +0.094
     - -
     - 0 (decks clean)
     - 569,065 / 475,814
     - signoff-3.rst
   * - release-1
     - d7ef899
     - both
     - ``signoff run --release`` on the layouts of signoff-3
     - +0.874 / +0.736
     - 0
     - +0.074 / +0.094
     - -
     - 0 (decks clean)
     - -
     - signoff-3.rst
   * - mut-part-2, mut-top-2
     - 5d3aae7
     - both
     - design, bench, coverage and mutants with the overrun run, 27 of 30
       at both levels
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - signoff-4
     - 8aba9cb
     - both
     - clean checkout, ``make signoff``, SIGNOFF PASS at both levels and
       every own check, faults included
     - +0.874 / +0.736
     - 0
     - +0.074 / +0.094
     - -
     - 0 (decks clean)
     - 569,065 / 475,814
     - signoff-4.rst
   * - release-2
     - 8221335
     - both
     - ``signoff run --release`` on the layouts of signoff-4, passed at both
       levels
     - +0.874 / +0.736
     - 0
     - +0.074 / +0.094
     - -
     - 0 (decks clean)
     - -
     - signoff-4.rst
   * - signoff-5
     - 035666c
     - baq_part, baq_top, baq_top_eco1
     - clean checkout, ``make signoff``: both 1.0 levels rebuilt and the
       first ECO of the top (26 cells added, 24 removed, 84 nets
       rerouted), SIGNOFF PASS at all three and every own check
     - +0.874 / +0.736 / +0.736
     - 0
     - +0.074 / +0.094 / +0.094
     - -
     - 0 (decks clean)
     - 569,065 / 475,814 / 475,845
     - eco1.rst
   * - release-3
     - 035666c
     - baq_part, baq_top_eco1
     - ``signoff run --release`` on the layouts of signoff-5, release 1.1
     - +0.874 / +0.736
     - 0
     - +0.074 / +0.094
     - -
     - 0 (decks clean)
     - -
     - eco1.rst
   * - spares-1
     - before b9338e7
     - baq_part, baq_top
     - first spare stage, clusters legalized at their logic centroid: the
       top's spare cover failed (flip-flop 275.4 um from a logic cell,
       bar 270 um); replanned from each flip-flop's legal place
     - -
     - -
     - -
     - -
     - 0
     - -
     - spares.rst
   * - signoff-6
     - ad5c62f
     - baq_part, baq_top, baq_top_eco1, baq_part_spares, baq_top_spares
     - clean checkout, ``make signoff``: 1.0, the ECO of 1.1 and the spares
       of 1.2 rebuilt (368 and 544 cells added, 163 and 262 nets
       rerouted), SIGNOFF PASS at all five and every own check
     - +0.874 / +0.736 / +0.736 / +0.874 / +0.736
     - 0
     - +0.074 / +0.094 / +0.094 / +0.074 / +0.094
     - -
     - 0 (decks clean)
     - 569,065 / 475,814 / 475,845 / 573,864 / 482,939
     - spares.rst
   * - release-4
     - ad5c62f
     - baq_part_spares, baq_top_spares
     - ``signoff run --release`` on the layouts of signoff-6, release 1.2
     - +0.874 / +0.736
     - 0
     - +0.074 / +0.094
     - -
     - 0 (decks clean)
     - -
     - spares.rst
   * - trace-1
     - a7f8fce
     - baq_part, baq_top_eco1, baq_part_spares, baq_top_spares
     - ``--only parasitics`` runs and flat timing of 1.1 and 1.2 to trace
       the flat hold of ``e3_iq[2]``: the output delay's reference register
       flipped in a near tie
     - -
     - -
     - +0.093 / +0.034 (``e3_iq[2]``)
     - -
     - -
     - -
     - spares.rst
   * - v2-cts-1
     - 49b0838, options given by hand
     - baq_part
     - tree stage on 1.0's placement, nine sets of the builder's options
       judged by depth, cells, insertion and power; leaf slew 150 ps chosen
     - -
     - -
     - -
     - -
     - -
     - -
     - v2.rst
   * - v2-trial-1
     - before ede094e
     - baq_part_v2
     - first 2.0 partition, full sign-off: open on faults and record only
     - +0.913
     - 0
     - +0.053
     - 615
     - 0
     - 556,580
     - v2.rst
   * - v2-trial-2
     - before ede094e
     - baq_top_v2
     - first 2.0 top, segments ahead of the partition chains: ``equiv``
       and ``rtl`` failed on the partitions' ``scan_in`` pins
     - +1.135
     - 0
     - +0.087
     - 2,489
     - 0
     - 443,265
     - v2.rst
   * - v2-cts-2
     - before 549fe9a, options given by hand
     - baq_top
     - tree stage on the 2.0 top's placement, cell lists and cluster sizes
       (the third attempt on the top's tree)
     - -
     - -
     - -
     - -
     - -
     - -
     - v2.rst
   * - v2-trial-3
     - before 549fe9a, settings not committed
     - baq_top_v2
     - second attempt on the top's tree (leaf slew 180 ps, trunk on Metal4
       to TopMetal1), ``--only power,slack,clocks``: trees 2.63 mW
     - +1.114
     - 0
     - +0.076
     - 2,483
     - -
     - -
     - v2.rst
   * - v2-trial-4
     - 549fe9a
     - baq_top_v2
     - first attempt with segments behind the partitions,
       ``--only power,slack,clocks``: trees 2.66 mW
     - +1.217
     - 0
     - +0.088
     - -
     - -
     - -
     - v2.rst
   * - signoff-7
     - e66293e
     - all seven configurations
     - clean checkout, ``make signoff``: 1.0 to 1.2 rebuilt byte for byte
       and 2.0 built, SIGNOFF PASS at all seven and every own check
     - 2.0: +0.913 / +1.213
     - 0
     - 2.0: +0.053 / +0.088
     - -
     - 0 (decks clean)
     - 2.0: 556,580 / 439,792
     - v2.rst
   * - release-5
     - e66293e
     - baq_part_v2, baq_top_v2
     - ``signoff run --release`` on the layouts of signoff-7, release 2.0
     - +0.913 / +1.213
     - 0
     - +0.053 / +0.088
     - -
     - 0 (decks clean)
     - -
     - v2.rst
   * - release-6
     - 79c79bb
     - baq_part_v2, baq_top_v2
     - ``signoff run --release`` again on the layouts of signoff-7, with the
       pending list of the two missed tree targets in place
     - +0.913 / +1.213
     - 0
     - +0.053 / +0.088
     - -
     - 0 (decks clean)
     - -
     - v2.rst
   * - measure-1
     - 3905d25
     - baq_part_v2
     - register activity of partition 0 in the workload, joined with the
       instance power of release-6 (the layout of signoff-7): 2,505 register
       clock edges a cycle, 27.1% of register-cycles with no new value
     - -
     - -
     - -
     - -
     - -
     - -
     - v3.rst
   * - v3-trial-1
     - e898c67
     - baq_part_v3
     - first 3.0 partition, ``--only power,slack,clocks``: 18.012 mW; its
       own die moved every pin, and the top's extraction failed on 229 nets
     - +0.802
     - 0
     - +0.077
     - -
     - -
     - 563,317
     - v3.rst
   * - v3-trial-2
     - 9a9617c
     - baq_part_v3
     - 3.0 partition inside 2.0's outline, ``--only power,slack,clocks``:
       17.919 mW
     - +0.611
     - 0
     - +0.062
     - -
     - -
     - 563,997
     - v3.rst
   * - v3-cts-1
     - 68e5adc
     - baq_part_v3
     - tree stage with the gates where placement put them, ``make
       clock-tree``: 1,217 cells, 1.629 ns mean insertion; undone
     - -
     - -
     - -
     - -
     - -
     - -
     - v3.rst
   * - v3-top-1
     - 855b6b2
     - baq_top_v3
     - the spared 2.0 top with the spared 3.0 partition,
       ``--only slack,clocks``
     - +1.218
     - 0
     - +0.027
     - -
     - -
     - -
     - v3.rst
   * - release-7a
     - 855b6b2
     - baq_part_v3
     - ``signoff run --release`` before the record run: 24 of 30 mutants
       caught, and no row in the table of sign-off figures
     - +0.609
     - 0
     - +0.062
     - -
     - 0
     - 571,509
     - v3.rst
   * - signoff-8
     - a5a1cb1
     - all nine configurations
     - clean checkout, ``make signoff``: 1.0 to 2.0 rebuilt byte for byte
       and 3.0 built; SIGNOFF PASS at six, ``baq_top_spares`` killed out of
       memory and repeated (PASS), the 3.0 pair repeated with the bench as
       released (SIGNOFF OPEN on mutants); 46 of 48 steps passed
     - 3.0: +0.609 / +1.218
     - 0
     - 3.0: +0.062 / +0.027
     - -
     - 0 (decks clean)
     - 3.0: 571,509 / 439,375
     - v3.rst
   * - release-7
     - 80dcd22
     - baq_part_v3, baq_top_v3
     - ``signoff run --release`` on the layouts of signoff-8: 30 checks
       passed at each, mutants (and the top's ``levels``) refused as open
     - +0.609 / +1.218
     - 0
     - +0.062 / +0.027
     - -
     - 0 (decks clean)
     - -
     - v3.rst
   * - bench-v3-on-v2
     - 825317e
     - baq_top_v2
     - ``make bench-v3-on-v2`` in the clean clone of signoff-9: the bench of
       3.1 on 2.0's RTL, design and bench checks, 12 runs passed, 43,826
       workload cycles
     - -
     - -
     - -
     - -
     - -
     - -
     - v3.rst
   * - signoff-9
     - 825317e
     - all nine configurations
     - clean checkout, ``make signoff``: 1.0 to 3.0 rebuilt byte for byte;
       SIGNOFF PASS at seven, the 3.0 pair SIGNOFF OPEN on mutants with the
       bench of 3.1 (24 and 25 of 30); 46 of 48 steps passed
     - 3.0: +0.609 / +1.218
     - 0
     - 3.0: +0.062 / +0.027
     - -
     - 0 (decks clean)
     - 3.0: 571,509 / 439,375
     - v3.rst
   * - release-8
     - 825317e
     - baq_part_v3, baq_top_v3
     - ``signoff run --release`` on the layouts of signoff-9: 30 checks
       passed at each, mutants (and the top's ``levels``) refused as open
     - +0.609 / +1.218
     - 0
     - +0.062 / +0.027
     - -
     - 0 (decks clean)
     - -
     - v3.rst
   * - bench-v3-on-v2
     - b9fd462
     - baq_top_v2
     - ``make bench-v3-on-v2`` in the clean clone of signoff-10: the bench of
       3.2 on 2.0's RTL, design and bench checks, 12 runs passed, 43,826
       workload cycles
     - -
     - -
     - -
     - -
     - -
     - -
     - v3.rst
   * - signoff-10
     - b9fd462
     - all nine configurations
     - clean checkout, ``make signoff``: 1.0 to 3.1 rebuilt byte for byte;
       SIGNOFF PASS at seven, the 3.x pair SIGNOFF OPEN on mutants with the
       bench of 3.2 (24 and 25 of 30); 46 of 48 steps passed
     - 3.0: +0.609 / +1.218
     - 0
     - 3.0: +0.062 / +0.027
     - -
     - 0 (decks clean)
     - 3.0: 571,509 / 439,375
     - v3.rst
   * - release-9
     - b9fd462
     - baq_part_v3, baq_top_v3
     - ``signoff run --release`` on the layouts of signoff-10: 31 checks
       passed at each, mutants (and the top's ``levels``) refused as open
     - +0.609 / +1.218
     - 0
     - +0.062 / +0.027
     - -
     - 0 (decks clean)
     - -
     - v3.rst
   * - mutants-patience-1
     - c664d9b
     - baq_part_v3, baq_top_v3
     - ``signoff run --only mutants``, each in its own ``--out``, at patience 2
       and 4: 24 and 25 of 30; every survivor's proof stopped at 20 s of
       CPU, its set-aside analysis at 16 s and 50 s; 475 s and 690 s
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
   * - proof-times-1
     - c664d9b
     - baq_part_v3, baq_top_v3
     - the check's own proof and set-aside command lines of
       mutants-patience-1 run again outside the repository without their
       CPU limit: proofs ended after 13 s to 746 s, or had no verdict
       after 40 min (top 22); one set-aside analysis ended (part 26)
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
   * - mutants-patience-2
     - 03c4f58
     - baq_part_v3, baq_top_v3
     - as mutants-patience-1 at the raised patience of 76 and 28: the same
       limits and verdicts, mutant for mutant; 557 s and 784 s
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
   * - signoff-11
     - 41323ab
     - all nine configurations
     - clean checkout, ``make signoff``: 1.0 to 3.2 rebuilt byte for byte;
       SIGNOFF PASS at seven, the 3.x pair SIGNOFF OPEN on mutants (24 and
       25 of 30); mutant-proofs-v3 passed; 47 of 49 steps passed
     - 3.0: +0.609 / +1.218
     - 0
     - 3.0: +0.062 / +0.027
     - -
     - 0 (decks clean)
     - 3.0: 571,509 / 439,375
     - releases.rst
   * - release-10
     - 41323ab
     - baq_part_v3, baq_top_v3
     - ``signoff run --release`` on the layouts of signoff-11: 31 checks
       passed at each, mutants (and the top's ``levels``) refused
     - +0.609 / +1.218
     - 0
     - +0.062 / +0.027
     - -
     - 0 (decks clean)
     - -
     - releases.rst
   * - mutants-patience-3
     - 37459a5
     - baq_part_v3, baq_top_v3
     - as mutants-patience-2, with the check's transient models copied
       while it ran: the same limits (20 s, 16 s and 50 s) and verdicts;
       the set-aside models hold ``scan_en`` and ``test_mode`` free;
       317 s and 493 s
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
   * - scan-en-hold-1
     - 37459a5
     - baq_top_v3
     - the check's set-aside command for top 27 run without limit on its
       own model and on a copy with ``scan_en`` tied to 0: "asserted in
       frame 4" after 5.19 s, and "Property proved" after 0.01 s
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
   * - signoff-12
     - b2f55c9
     - all nine configurations
     - clean checkout, ``make signoff``: 1.0 to 3.3 rebuilt byte for byte,
       every figure equal to signoff-11's; SIGNOFF PASS at seven, the 3.x
       pair SIGNOFF OPEN on mutants (24 and 25 of 30) at patience 2 and 4;
       mutant-proofs-v3 passed; 47 of 49 steps passed
     - 3.0: +0.609 / +1.218
     - 0
     - 3.0: +0.062 / +0.027
     - -
     - 0 (decks clean)
     - 3.0: 571,509 / 439,375
     - releases.rst
   * - release-11
     - b2f55c9
     - baq_part_v3, baq_top_v3
     - ``signoff run --release`` on the layouts of signoff-12: 31 checks
       passed at each, mutants (and the top's ``levels``) refused
     - +0.609 / +1.218
     - 0
     - +0.062 / +0.027
     - -
     - 0 (decks clean)
     - -
     - releases.rst
   * - mutant-proofs-35
     - 04d19c1
     - baq_part_v3, baq_top_v3
     - clean checkout, ``make mutant-proofs-v3``: seven proofs with their
       expected verdicts in 348 s; top 27 with ``scan_en`` alone held
       equivalent, top 27 with no input held different
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
   * - mutants-top-35
     - 04d19c1
     - baq_top_v3
     - ``signoff run --only mutants`` in its own ``--out`` at patience 4:
       25 of 30, the same five survivors, the row with ``tool:`` matched,
       SIGNOFF PARTIAL; the limits of 20 s and 50 s again; 447 s
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
   * - lock-35
     - 04d19c1
     - all nine configurations
     - ``signoff lock``: LOCK PASS, 0 of 45 locked files missing or
       changed
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
   * - ci-35
     - 04d19c1
     - all nine configurations
     - ``bash .ci/run`` in a clean checkout with an empty HOME:
       20 of 20 steps passed in 750 s
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
   * - handoff-35
     - 04d19c1
     - baq_part_v3, baq_top_v3
     - ``make handoff HANDOFF_RELEASE=3.5`` on signoff-12's build folder:
       17 files, the views equal to the 3.4 set byte for byte, with the two
       "not signed off" lines
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
   * - top-trial-42
     - 9e4a19e
     - baq_top_v2
     - first 2.1 top, ``signoff run`` in full: SIGNOFF FAIL on ``faults``
       alone, since the spare cover of the clean layout failed at the 95th
       percentile (360.4 um against 355 um)
     - +1.135
     - 0
     - +0.083
     - -
     - 0 (decks clean)
     - 441,215
     - releases.rst
   * - spares-grid-42
     - 9e4a19e
     - baq_top_v2
     - spare stage with tiles of 150, 300 and 250 um, 17 clusters each:
       3, 8 and 0 types over the 95th percentile bar
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
   * - signoff-13
     - d0d4199
     - all nine configurations
     - clean checkout, ``make signoff SIGNOFF_FLAGS=--record``: every
       release rebuilt; SIGNOFF PASS at ``baq_part``, ``baq_part_spares``,
       ``baq_part_v2``, ``baq_top``, ``baq_top_eco1`` and ``baq_top_spares``,
       ``baq_part_v3`` OPEN on mutants, all 32 check-lane steps passed; the
       2.x and 3.x tops, flat timing and the last antenna decks stopped
       unfinished after 3 hours
     - 2.1: +0.913
     - 0
     - 2.1: +0.053
     - -
     - 0 (decks clean)
     - 2.1: 556,580
     - releases.rst
   * - top-21
     - fe90ee4
     - baq_top_v2
     - ``signoff run`` on a layout equal byte for byte to signoff-13's:
       SIGNOFF PASS, 33 passed, mutants 27 of 30
     - +1.135
     - 0
     - +0.083
     - -
     - 0 (decks clean)
     - 441,215
     - releases.rst
   * - flat-21
     - fe90ee4
     - baq_top_v2
     - ``make flat-timing-v2`` on the partition's run and top-21: FLAT
       TIMING PASS in both modes
     - +1.005
     - 0
     - +0.064
     - -
     - -
     - -
     - releases.rst
   * - release-12
     - d0d4199
     - baq_part_v2, baq_top_v2
     - ``signoff run --release`` on signoff-13's layouts: ``baq_part_v2``
       SIGNOFF PASS, 32 passed; ``baq_top_v2`` SIGNOFF PASS, 33
       passed, its record check against 2.0's rows
     - +0.913 / +1.135
     - 0
     - +0.053 / +0.083
     - -
     - 0 (decks clean)
     - -
     - releases.rst
   * - sdc-21
     - fe90ee4
     - baq_part_v2, baq_top_v2
     - ``make sdc-2.1 sdc-views sdc-views-damaged``: twelve views, SDC VIEWS PASS with
       every port slack equal, and the check seen to fail on the two-line
       view and on a view without two output delays
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
   * - edges-42
     - d0d4199
     - baq_top_v2
     - ``make sram-edges sram-edges-unmended`` (in signoff-13 and CI):
       EDGES PASS on 2.1, EDGES FAIL on 2.0's RTL with 141 memory and 80
       wrapper input changes between edges
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
   * - ci-42
     - fe90ee4
     - all nine configurations
     - ``bash .ci/run`` in a clean checkout with an empty HOME: 22 of 22
       steps passed in 1,488 s beside signoff-13
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
   * - handoff-21
     - 4eae892
     - baq_part_v2, baq_top_v2
     - ``make handoff`` on the partition's run and top-21: 26 files, the
       twelve SDC views and ``in_context_slack.rst``, release 2.1, the
       manifest at 4eae892
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
   * - signoff-14
     - 60134c7
     - all nine configurations
     - clean checkout, ``make signoff SIGNOFF_FLAGS=--record`` with an
       empty build folder, run to its end in 12,160 s: every release
       rebuilt; SIGNOFF PASS at seven, 2.1's two levels among them, the 3.x
       pair SIGNOFF OPEN on mutants (24 and 25 of 30); 51 of 53 steps
       passed, every project check among them; 2.1's top rows recorded
     - 2.1: +0.913 / +1.135
     - 0
     - 2.1: +0.053 / +0.083
     - -
     - 0 (decks clean)
     - 2.1: 556,580 / 441,215
     - releases.rst
   * - release-13
     - 60134c7
     - baq_part_v2, baq_top_v2
     - ``signoff run --release`` in signoff-14's checkout on its layouts,
       judged against the rows it recorded: SIGNOFF PASS, 32 and 33 passed,
       each record check 19 of 19
     - +0.913 / +1.135
     - 0
     - +0.053 / +0.083
     - -
     - 0 (decks clean)
     - -
     - releases.rst
   * - handoff-22
     - 3c295f1
     - baq_part_v2, baq_top_v2
     - ``make handoff`` in signoff-14's build folder, its checkout moved to
       3c295f1 (records only since 60134c7): 26 files, release 2.1, every
       SPEF from a SIGNOFF PASS run, the manifest at 3c295f1
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
   * - ci-46
     - 191bd04
     - all nine configurations
     - ``bash .ci/run`` in a clean checkout with an empty HOME: 22 of 22
       steps passed in 1,149 s
     - -
     - -
     - -
     - -
     - -
     - -
     - releases.rst
