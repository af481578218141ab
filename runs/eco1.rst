First top ECO: miss limit 0, release 1.1
========================================

Release 1.1 changes one rule of the terminal state. A ``cfg_miss_limit``
(``AVERAGING`` bits 6:4) of 0 acted as 1 in release 1.0, so one missed burst
cleared the terminal. From 1.1 it disables the clearing: the miss count
still grows, saturating at 7, and the valid bit and the averages are kept
(specification, Terminal state, Update). Limits 1 to 7 and the reset value
of ``AVERAGING`` are unchanged.

The change was made on 1.0's routed top, as ``make layouts`` rebuilds it.
The released RTL, bench and flow are untouched. ``eco/rtl.patch`` and
``eco/bench.patch`` are applied to a copy in ``build/eco1/src``, and the
partition's 1.0 views are read.

Patch
-----

Synthesis of the patched RTL, with the script and constraints of 1.0, gave
13,336 cells against 1.0's 13,361. Its mapping moved all over the top (a few
hundred cells changed type), so the two synthesized netlists cannot be
compared gate by gate. ``flow/eco_patch.py`` therefore simulates both on the
same 16,384 random values of every register, memory output, block output
and input port. Each register, memory or block input and each output port
whose values differ is a changed endpoint. Eight came out:

- ``u_term_avg.history1_word[47:44]``, the bypass copy of the last word
- ``u_term_avg.u_ram.wdata_q[47:44]``, the SRAM's write data

These are the valid bit and the miss count of the terminal word, as the RTL
change predicts. The logic of each changed endpoint is taken from the new
netlist, down to nets whose values a gate of the routed netlist already
gives, and 1.0's logic that no endpoint reads any more is removed. A chain
of layout buffers ahead of an endpoint would be kept; these endpoints have
none.

.. list-table:: The patch
   :header-rows: 1

   * - figure
     - value
   * - changed endpoints
     - 8
   * - cells added (``eco1_cell_*``), from the new netlist
     - 26
   * - cells removed, 1.0's logic of bits 47:44
     - 24 (21 synthesized gates, 3 cells of 1.0's repair)
   * - pins rewired
     - 8 (the D pins of the endpoints)
   * - nets whose pins changed
     - 54

``flow/eco.tcl`` reads 1.0's ``11_fill.odb``, takes the fill out and sets
every cell LOCKED. It removes the 24 cells, creates the 26 with their nets,
rewires the endpoints, and places each new cell at the mean of the cells it
shares a net with, in rounds, before detailed placement moves the new cells
alone to legal sites. The wires of the 54 nets are destroyed, and the
incremental global route and the detailed router route them. A repair on
the extracted wires runs only where a path fails, with the start cells
still locked, and found none. Then fill, the database, DEF, netlist and SPEF
are written, and the GDS is merged. The stage takes 6 s. The router ended
with 0 violations and 0 antenna nets.

The patch's cells lie in the east column between 2,952 and 3,323 um above
the south edge (``doc/pictures/baq_top_eco1_patch.png``, Metal1 in grey and
the new cells in red).

Frozen figures and goals
------------------------

``signoff/baq_top_eco1.toml`` starts ``[frozen]`` from 1.0's routed DEF and
keeps ports, pins, pin order, outline, clock tree and placement. Its
``except`` names the 24 removed cells, each with the bit it computed. The
goals bound the figures by the patch:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured (signoff-5)
     - derivation
   * - ``cells_added``
     - at most 26
     - 26
     - the new netlist's cells that no gate of the routed top gives
   * - ``cells_removed``
     - at most 24
     - 24
     - 1.0's cells that only the changed endpoints read
   * - ``cells_resized``
     - 0
     - 0
     - the patch resizes nothing, and the repair found nothing to fix
   * - ``cells_moved``
     - 0
     - 0
     - every start cell stays LOCKED through legalization
   * - ``nets_rerouted``
     - at most 108
     - 84
     - the 54 nets whose pins changed, and as many neighbours again that
       the router may push aside

The router rerouted 30 nets beside the 54, and the wire length grew by
2,576 um (0.13%).

Before and after
----------------

.. list-table:: ``baq_top`` (1.0) and ``baq_top_eco1`` (1.1), signoff-5
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - synthesized cells
     - 13,361
     - 13,336
   * - placed cells
     - 24,089
     - 24,091
   * - cell area
     - 475,814 um2
     - 475,845 um2
   * - wire length
     - 1,955,524 um
     - 1,958,101 um
   * - setup slack, func, slow
     - +0.736 ns
     - +0.736 ns
   * - hold slack, func, fast / slow
     - +0.094 / +0.298 ns
     - +0.094 / +0.298 ns
   * - setup slack, shift, slow
     - +25.059 ns
     - +25.058 ns
   * - hold slack, shift, fast
     - +0.094 ns
     - +0.094 ns
   * - flat timing func, setup (slow) / hold (fast)
     - +0.734 / +0.074 ns
     - +0.735 / +0.074 ns
   * - flat timing shift, setup (slow) / hold (fast)
     - +24.962 / +0.074 ns
     - +24.961 / +0.074 ns
   * - power in the workload, clock trees
     - 118.11 mW, 4.53 mW
     - 118.12 mW, 4.54 mW
   * - static drop
     - 0.06%
     - 0.06%
   * - frozen: ports, pins, pin order, outline, clock tree, placement
     - start
     - 0 changes each, 24 listed removals

The worst setup path of the top does not pass the patch.

Verification
------------

``equiv`` proved the ECO's netlist equal to the resynthesized netlist of
the patched RTL: 183 outputs, the next state, clock and reset of all 4,370
registers, and 768 macro inputs. ``rtl`` compared it with the patched RTL.
The bench of the ECO has twelve runs. The new one, ``miss_hold``, makes
three terminals valid near +2 bins, then under the limits 0, 1 and 7 in turn
gives one of them nine missed slots across all four partitions and reads
the word by ``TERM_LO`` and ``TERM_HI`` after each miss. Under limit 0 the
count must hold at 7 with valid and averages kept, and the next burst, at
+5 bins, can only be found from the kept seed of bin 2 and must average
into the kept word. Under limits 1 and 7 the word must clear as in 1.0 and
the next burst, at -3 bins, must start a new average from seed 0.

The patched bench fails on 1.0's RTL. The fault ``released_rtl`` of the
ECO's configuration plants it in every sign-off run, and in signoff-5 the
new run failed there at the first miss::

  caught by bench:run/test=miss_hold: BENCH FAIL, after: [22241] ERROR
  terminal 120 after miss 1 at limit 0: word 007f9f040c82 (valid 0,
  misses 0, bursts 2), expected 907f9f040c82 (valid 1, misses 1, bursts 2)

The mutant check caught 27 of 30 over all modules (one more proved
equivalent) and 20 of 20 in control logic. The survivors are the three of
1.0's top (``runs/mutants.rst``). The draw holds no mutant of the patched
lines. A mutant of the saturation at 7, tried by hand in the simulator, was
caught by ``miss_hold`` at the eighth miss.

The project's own checks ran on the ECO'd top: scan shift through all ten
chains, the four-state reset of the patched RTL (1,747 edges), flat timing
with the partition in both modes, the floorplan check on the routed and
filled database, the latency probe (9 cycles in every instance and grant
phase, correlator 1,087 cycles) and the boundary antenna deck on the ECO's
GDS (841 s, 0 markers).

Verdicts
--------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 035666c
with an empty build folder (signoff-5), 92 minutes::

  SIGNOFF PASS baq_part: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS baq_top: 31 passed; not applicable: frozen, rebuilt, record
  SIGNOFF PASS baq_top_eco1: 32 passed; not applicable: rebuilt, record
  17 passed, 0 failed

The DEF and GDS of both 1.0 levels and of the ECO'd top were byte-identical
to those of a second build made the same day. ``runs/signoff.csv`` gained
the rows of ``baq_top_eco1``; the rows of both 1.0 levels came out
unchanged.

The release runs (release-3) then ran on the same layouts in the same
clone, each in a folder of its own::

  SIGNOFF PASS baq_part: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS baq_top_eco1: 33 passed; not applicable: rebuilt

At the release ``record`` compared 19 of 19 figures with
``runs/signoff.csv`` at each level, and the fault was planted and caught
again. The release runs leave out the kit's extra DRC rules, as sign-off
does at a release of over 10,000 cells; signoff-5 ran them. ``make
handoff`` then wrote the 17 files of release 1.1 with their manifest, the
top's GDS, netlist and SPEF from the ECO.

Not checked
-----------

- ``miss_hold`` does not exercise a burst that is present but not detected
  as the miss, or a change of the limit while traffic runs. As released in
  1.1 it ran no limit of 0 on a terminal that is not valid and no update
  through the bypass right after a miss of the same terminal. From commit
  04638dc it runs both: six pairs of updates one cycle apart under limits
  0 and 1, of valid and invalid terminals, each checked by ``TERM_LO`` and
  ``TERM_HI`` and by the next burst's seed and average. The run fails
  unless every pair's descriptors are one cycle apart, so that the second
  update reads the bypass. It passes on 1.1's RTL and fails on 1.0's with
  21 errors, and a broken bypass word (bits 47:44 of
  ``history1_word``), tried in the simulator, failed it where the
  released run had passed (``runs/spares.rst``, Review of 1.1).
- The endpoints are found by random simulation. A change seen by none of the
  16,384 values would be missed by the patch, and ``equiv`` would then
  fail; it passed.
- The ECO's repair ran no round, since nothing failed, so the path that
  places and routes repair cells has not run on this design.
- Metal density stays unchecked, as in 1.0.
