R17 Release 1.1
===============

The release run built both levels from an empty build folder in a fresh
clone of the repository with one ``make -j2 signoff``, which ran the sign-off
command on each level and then our own checks. It carries the two fixes of
R16.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
     - wall time
   * - first clean run
     - 4961e3d
     - partition ``SIGNOFF PASS``, top ``SIGNOFF FAIL`` on its record alone
     - 109 min to the top's verdict
   * - release run
     - 3caf4a6
     - ``SIGNOFF PASS`` at both levels, own checks pass
     - 107 min to the top's verdict, 112 min in all

The first run's top failed only its record check::

    FAIL  record  14 of 15 items passed
        fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
        bench_lane_load_pct, bench_result_latency_cycles

We had recorded trial A's figures with ``--only`` (R16) and left out the
bench, whose two figures the record check also compares. Every other figure
equalled trial A's, setup +0.075325 ns and hold +0.1003 ns among them. We
recorded the bench's figures (3caf4a6) and built everything again from an
empty folder. No script changed between the two runs.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/pcc_part.toml`` in ``make -j2 signoff``
     - ``SIGNOFF PASS pcc_part: 29 passed``
   * - ``signoff run signoff/pcc_top.toml`` in ``make -j2 signoff``
     - ``SIGNOFF PASS pcc_top: 30 passed``

The pending list was empty, and every figure of both levels lay within the
record check's bounds of ``runs/signoff.csv``. The lock check had nothing to
compare in the fresh clone, and it passes in our working checkout. The top's
final DEF is byte for byte that of trial A and of the first clean run, and
the partition's that of R15.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``xcheck netlist``, four-state run of both final netlists
     - pass
   * - ``scan_check``, 14 chains shifted through
     - pass, longest 2,098 flops
   * - ``clock_report.tcl``, ``core_clk`` from the pin
     - pass, greatest 4.743 ns at slow, skew 0.497 ns at slow and 0.252 ns
       at fast
   * - ``flat_timing.tcl``, both levels, both modes, slow and fast
     - pass, setup +0.010 ns at slow (each partition copy, the top's own
       paths +0.297 ns), hold +0.089 ns at fast, shift hold +0.137 ns at slow
   * - ``lane_report.tcl``
     - pass, setup at least 1.260 ns, hold at least 2.174 ns, spread at most
       0.012 ns
   * - ``tm2_spacing.py``, top
     - pass, 88 TopMetal2 lines, none wider than 5 um
   * - ``bad_inputs.sh``, each check on a bad input
     - 12 cases, each failed as it should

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
     - +0.075 ns
   * - hold slack, func, fast
     - +0.086 ns
     - +0.100 ns
   * - hold slack, shift, slow and fast
     - +0.086 ns at fast
     - +0.307 ns, +0.100 ns
   * - cell area
     - 489,133 um2
     - 365,233 um2
   * - wire length
     - 1,464,100 um
     - 1,590,053 um
   * - power, workload
     - 33.39 mW
     - 165.46 mW, the four partitions included
   * - IR drop
     - 0.12%
     - 0.05%, an estimate
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - mutants, control mutants
     - 90%, 80%
     - 86.7%, 90%

Views and antennas
------------------

On the layout of the first clean run, whose figures equal the release
run's, ``make views`` ends in ``VIEWS PASS pcc_top``. The read-back timing of
the views gives the sign-off figures::

    VIEWS timing pcc_top func slow: 104979 cells, 5 clocks, 9 drivers without parasitics,
        setup 0.075 ns, hold 0.333 ns
    VIEWS timing pcc_top shift fast: 104979 cells, 1 clocks, 9 drivers without parasitics,
        setup 27.769 ns, hold 0.100 ns

The kit's antenna deck, in the strict form that the sign-off command's notes
for this kit give, found on the same top GDS two nets over the ratio of 200
at Metal3, with cumulative ratios of 200.2 and 202.7, near the east result
buffer and at x 2,862 um in the north strip. Those notes let a ratio up to
220 stand, and sign-off's antenna check and the router's ``check_antennas``
pass. On R15's top GDS the same deck found none.

On the same layout, with the release commit's files, ``signoff run
signoff/pcc_top.toml --release`` ends in ``SIGNOFF PASS pcc_top: 30
passed``, and ``make views VIEW_BLOCK=pcc_part`` on the partition's layout,
the same as R15's, ends in ``VIEWS PASS pcc_part``.

Not done
--------

* ``--release`` and the views ran on the first clean run's layouts, not in
  the release run's build folder. Their DEFs are the same.
* The nine drivers without parasitics in the top views' read-back were not
  traced, nor the 128 of the partition's.
* We did not plant a fault to see the strict antenna deck fail.
