R15 Release 1.0
===============

The release run built both levels from an empty build folder in a fresh
clone of the repository, ran the sign-off command on each, then our own
checks, the hand-off views and the partition's release run.

How it ran
----------

The build folder was empty when ``make signoff`` first started, at commit
59dac13. Three invocations of make built it:

.. list-table::
   :header-rows: 1

   * - invocation
     - commit
     - what it did
     - wall time
   * - ``make signoff``
     - 59dac13
     - both syntheses, the partition from floorplan to views, the
       partition's sign-off (``SIGNOFF PASS``), then stopped by us in the
       top's synthesis
     - 62 min
   * - ``make signoff``
     - 13621e8
     - the partition's sign-off again (``SIGNOFF PASS``), the top to its
       routing, then stopped by us
     - 34 min
   * - ``make -j2 signoff``
     - 0cb7ee0
     - the top from floorplan to GDS beside the partition's sign-off
       (``SIGNOFF PASS``), then the top's sign-off
     - 65 min

We stopped the first because the Makefile had chosen the partition's placed
abstract for the top's layout when it was read, before the partition was
routed (fixed in 1ffa8e3). We stopped the second to take in the fixes of the
second trial (R14). No partition input changed between these commits, and
every partition stage of the later invocations was up to date, so the
partition is that of a single clean build. The top's stages all ran in the
third invocation. The top's sign-off failed on slack, so make stopped before
the own checks, and we ran ``make -k own-checks`` on the same build. The last
commit before the run's results is 32e45ad, which changed only
``signoff/pending``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/pcc_part.toml`` in ``make -j2 signoff``
     - ``SIGNOFF PASS pcc_part: 29 passed``
   * - ``signoff run signoff/pcc_part.toml --release``
     - ``SIGNOFF PASS pcc_part: 29 passed``
   * - ``signoff run signoff/pcc_top.toml`` in ``make -j2 signoff``
     - ``SIGNOFF FAIL pcc_top (not signed off): 28 passed; failed: slack;
       open: record``
   * - ``signoff run signoff/pcc_top.toml`` again on the same layout, with
       the slack row in ``signoff/pending`` (32e45ad)
     - ``SIGNOFF OPEN pcc_top (not signed off): 28 passed; open: slack,
       record``

The top's sign-off read ``signoff/pending`` before we added the slack row,
so slack counted as failed there. Everything else passed, DRC, LVS,
electrical, clocks, grid, IR drop, levels, goals and mutants among them.
``--release`` was not run at the top, which has open items.

The top's misses, both in slack::

    setup/func/slow_1p08V_125C: -0.10249 ns, u_ring.fifo_read_pointer[3]$_DFF_PN0_/Q to
        u_ring.g_buffer[0].u_buffer.write_data[40]$_DFFE_PP_/D; 2 of 5810 endpoints miss
    hold/shift/slow_1p08V_125C: -0.18085 ns, u_lane1.u_fifo.read_gray[2]$_DFFE_PN0P_/Q to
        u_lane1.u_fifo.u_read_gray_sync.stage[2]$_DFF_PN0_/D; 21 of 5815 endpoints miss
    hold/shift/typ_1p20V_25C: -0.1224 ns, 23 of 5815 endpoints miss
    hold/shift/fast_1p32V_m40C: -0.10496 ns, 27 of 5815 endpoints miss

Their causes are in R14.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``xcheck netlist``, four-state run of both final netlists
     - pass
   * - ``scan_check``, 14 chains shifted through
     - pass, chains 0 to 7 of 2,098 and 2,097 flops, 8 and 9 of 1,070 and
       1,069, 10 to 13 of 124
   * - ``clock_report.tcl``, ``core_clk`` from the pin
     - pass, greatest 4.746 ns at slow (``u_part3``), skew 0.536 ns at slow
       and 0.291 ns at fast
   * - ``flat_timing.tcl``
     - fail, func setup -0.102 ns at slow, shift hold -0.181 ns at slow and
       -0.105 ns at fast, as sign-off finds
   * - ``lane_report.tcl``
     - pass, setup at least 1.235 ns, hold at least 2.183 ns, spread at most
       0.012 ns
   * - ``tm2_spacing.py``, top
     - pass, 88 TopMetal2 lines, none wider than 5 um
   * - ``bad_inputs.sh``, each check on a bad input
     - 11 cases failed as they should. The case of the clock report on a
       quick tree was skipped without a word, since no committed script
       builds its database. We replaced it by a skewed copy of the top's
       final layout (c28e40f), and on the release build all 12 cases then
       failed as they should, that one with ``CLOCK FAIL skew 4.507 ns over
       0.7 ns at slow``

Insertion by instance, ``core_clk`` from the block pin:

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - slow, least
     - slow, greatest
     - fast, least
     - fast, greatest
   * - ``u_part0``
     - 4,203
     - 4.210
     - 4.684
     - 1.831
     - 2.070
   * - ``u_part1``
     - 4,203
     - 4.233
     - 4.707
     - 1.844
     - 2.083
   * - ``u_part2``
     - 4,203
     - 4.261
     - 4.735
     - 1.852
     - 2.090
   * - ``u_part3``
     - 4,203
     - 4.272
     - 4.746
     - 1.858
     - 2.097
   * - top flops
     - 2,165
     - 4.240
     - 4.536
     - 1.806
     - 1.949
   * - result buffers
     - 2
     - 4.398
     - 4.439
     - 1.866
     - 1.949

Lanes in the functional mode:

.. list-table::
   :header-rows: 1

   * - lane
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
     - spread, slow
   * - 0
     - 1.235
     - 2.248
     - 1.667
     - 2.187
     - 0.012
   * - 1
     - 1.316
     - 2.208
     - 1.684
     - 2.183
     - 0.008
   * - 2
     - 1.444
     - 2.220
     - 1.729
     - 2.189
     - 0.007
   * - 3
     - 1.375
     - 2.231
     - 1.717
     - 2.183
     - 0.004

The delay cells ahead of the lane capture registers (R14) moved the lanes'
setup from at least 1.687 ns in R13 to at least 1.235 ns and their hold from
at least 1.605 ns to at least 2.183 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``pcc_part``
     - ``pcc_top``
   * - die area (goal)
     - 1,418,334.6 um2 (1,418,400)
     - 7,480,733.1 um2 (7,481,000)
   * - setup slack, func, slow
     - +0.010 ns
     - -0.102 ns
   * - hold slack, func, fast
     - +0.086 ns
     - +0.100 ns
   * - hold slack, shift, worst corner
     - +0.086 ns
     - -0.181 ns
   * - clock skew, port skew
     - 0.484 ns, 0.382 ns
     - 0.340 ns, 0.216 ns
   * - IR drop
     - 0.12%
     - 0.05%, an estimate
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - placed cells
     - 28,357
     - 19,949
   * - mutants, control mutants
     - 86.7%, 80%
     - 86.7%, 90%
   * - result latency, lane load (bench)
     -
     - 2,105 cycles, 100%

Views
-----

``make views`` on the release layout ends in ``VIEWS PASS pcc_top`` after
about 13 minutes at four threads. Its read-back lines::

    GDS pcc_top: 4219.68 x 1772.82 um, 360 cells, 38 layers, 7 of 7 LEF layers drawn,
        merged 2 RM_IHPSG13_1P_512x64_c2_bm_bist, 4 pcc_part
    VIEWS lef pcc_top: 4219.68 x 1772.82 um, 162 signal pins as in the netlist, VDD and VSS on TopMetal2
    VIEWS liberty pcc_top_func_slow.lib: 162 pins, 208 arc sets, insertion core_clk 3.988 to 4.608 ns
    VIEWS liberty pcc_top_func_fast.lib: 162 pins, 208 arc sets, insertion core_clk 1.713 to 2.054 ns
    VIEWS liberty pcc_top_shift_slow.lib: 162 pins, 233 arc sets, insertion scan_clk 4.326 to 4.921 ns
    VIEWS timing pcc_top func slow: 105716 cells, 5 clocks, 9 drivers without parasitics,
        setup -0.102 ns, hold 0.311 ns

The read-back timing of the views gives the sign-off figures, the two misses
included. Nine drivers have no parasitics there, which we did not trace.

Not done
--------

* The top is not signed off. ``runs/signoff.csv`` holds the partition's row
  only, since the top's run does not pass.
* ``signoff run --release`` was not run at the top.
* The strict antenna deck of the kit was not run on this GDS.
* ``make views VIEW_BLOCK=pcc_part`` was not run on the release layout.
