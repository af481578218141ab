Partition views from each corner's extraction
=============================================

The partition's Liberty views were written from one nominal extraction for
all three corners, while sign-off times the slow corner with maximum and the
fast corner with minimum capacitance. Each view now comes from its own
extraction (commit 6dc6451). The flow's nominal rules are scaled entry by
entry by the ratio of the kit's maximum or minimum rules to its nominal ones
(``libs.tech/librelane/openrcx``), on average x1.113 for slow and x0.888
for fast, and resistance stays nominal. The kit's corner rules also move
wire resistance by about 20%, which sign-off does not, so the views follow
sign-off there. The comparison also showed that sign-off extracts vias at
the technology LEF's 20 ohms a cut, where the platform's wire values give
2 ohms, so the views' extraction now takes the LEF's values.

Parasitics of the partition
---------------------------

Totals of the views' SPEF against sign-off's extraction of the same layout
(``build/signoff/baq_part/parasitics``), from ``scripts/spef_totals.py``.
All 28,861 nets are in both.

.. list-table::
   :header-rows: 1

   * - corner
     - sign-off C (pF)
     - sign-off R (kohm)
     - views before, C / R
     - views after, C / R
   * - slow
     - 269.58
     - 5,160
     - -7.4% / -78%
     - +3.3% / -0.4%
   * - typical
     - 240.69
     - 5,160
     - +3.7% / -78%
     - +3.7% / -0.4%
   * - fast
     - 211.81
     - 5,160
     - +17.9% / -78%
     - +4.0% / -0.4%

The remaining capacitance is on short nets. Nets of 1 to 3 fF read 11% more
than sign-off's, and nets over 30 fF agree within about 1%.

Top against the new views
-------------------------

``make layouts`` then synthesized and laid out the top again. Its sign-off
timing (``--only slack``, build/signoff/top-slack-views) still passed, with
setup slack 1.329 ns and hold slack 0.083 ns. Flat timing on that run
failed at the budget of the farthest instance:

::

  func   slow  u_part3    1.789   0.464   1.874   3.000   5.523   5.440
  FAIL func slow: the top takes 5.523 ns at u_part3/rst_n, budget 5.440

The path is the main reset from ``u_main_reset_sync.stage2`` through the
test mux ``_09585_`` and 26 buffers, most of drive 1 and 2 (``load_slew*``
and ``rebuffer*``), to ``u_part3/rst_n``. The buffers alone took 4.5 ns. The
path still had 1.8 ns of slack, because the partition's view lets the reset
arrive 1.1 ns after the edge at its clock pin (its synchronizer is clocked
about 2.1 ns later), so no repair shortened it. The top's flow never saw
its 5.44 ns share. Before, the flow's tighter slew limit had kept such
paths inside the budget, but nothing held them there.

The fix (commit b4b95f1) gives the top's flow a budget view of the
partition at the slow corner. The partition's slow session measures the mean
clock arrival at its registers (2.131 ns from its clock pin), and raises
every setup check at an input to 3.0 - 2.131 = 0.869 ns and every late delay
to an output to 2.131 + 3.0 = 5.131 ns where the real view is faster. Hold
and the early delays stay as they are. Synthesis and every layout stage of
the top read this view at the slow corner, so each partition pin is held to
the budget set, while sign-off and flat timing still read the real views.
The partition's layout was rebuilt with the new settings and came out
byte-identical.

Results
-------

Sign-off timing of the top, slow corner setup and fast corner hold, both
modes:

.. list-table::
   :header-rows: 1

   * - run
     - views
     - setup (ns)
     - hold (ns)
   * - signoff-1 (build/signoff/baq_top)
     - one nominal extraction
     - 1.500
     - 0.078
   * - top-slack-views
     - corner extraction
     - 1.329
     - 0.083
   * - top-slack-budget
     - corner extraction, budget view in the flow
     - 0.736
     - 0.094

The top's worst setup paths are now its own, from ``u_record_pipe2.rec_data``
to ``u_regression.unwrap_offset`` and from the waveform table's SRAM to its
read register. They met with 1.5 ns or more before the top was laid out
again. Against the budget view the flow ended at 0.502 ns.

Flat timing (``make flat-timing SIGNOFF_RUN_baq_top=build/signoff/top-slack-budget``)
passes:

::

  mode   corner setup wns  setup tns failing  hold wns   hold tns failing unannotated
  func   slow      0.734      0.000      0     0.228      0.000      0           0
  func   fast      3.290      0.000      0     0.074      0.000      0           0
  shift  slow     24.962      0.000      0     0.228      0.000      0           0
  shift  fast     28.142      0.000      0     0.074      0.000      0           0
  FLAT TIMING PASS

In-context slack of each instance, flat-1 against this run, in ns. A rerun
of flat timing on the runs of flat-1 gave the same figures.

.. list-table::
   :header-rows: 1

   * - instance
     - mode
     - setup slow, before / after
     - hold slow, before / after
     - hold fast, before / after
     - top's share slow, before / after
   * - ``u_part0``
     - func
     - 2.614 / 2.621
     - 0.412 / 0.307
     - 0.137 / 0.152
     - 4.510 / 4.680
   * - ``u_part1``
     - func
     - 2.626 / 2.639
     - 0.396 / 0.301
     - 0.126 / 0.142
     - 4.675 / 4.654
   * - ``u_part2``
     - func
     - 2.589 / 2.630
     - 0.436 / 0.341
     - 0.153 / 0.128
     - 4.531 / 4.637
   * - ``u_part3``
     - func
     - 2.611 / 2.496
     - 0.413 / 0.229
     - 0.139 / 0.091
     - 4.512 / 4.785
   * - ``u_part0``
     - shift
     - 26.562 / 25.613
     - 0.412 / 0.307
     - 0.106 / 0.152
     - 11.860 / 12.521
   * - ``u_part1``
     - shift
     - 25.920 / 25.099
     - 0.396 / 0.301
     - 0.126 / 0.142
     - 12.331 / 13.081
   * - ``u_part2``
     - shift
     - 26.009 / 24.962
     - 0.436 / 0.341
     - 0.153 / 0.128
     - 12.202 / 13.235
   * - ``u_part3``
     - shift
     - 25.788 / 24.983
     - 0.413 / 0.229
     - 0.139 / 0.091
     - 12.595 / 13.210

Setup at the fast corner is 3.66 ns or more at every instance in both runs.
The partition takes at most 1.964 ns of its 3.0 ns inside.

Not checked
-----------

* Only the ``slack`` group of sign-off ran on the new top. The full
  sign-off of the top, and with it ``build/signoff/baq_top``, which
  ``make handoff`` reads, needs ``make signoff`` again.
* The partition's full run was not repeated, because its layout did not
  change.
* The routed hold repair of both levels still extracts with the platform's
  2 ohm vias and nominal capacitance.
* The budget view floors the late delays of all outputs, the scan outputs
  included, but only at the slow corner.
