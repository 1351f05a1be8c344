R19 Release 1.2
===============

Release 1.2 is release 1.1 with the lane mask ECO (R18). The release run
built both levels and the ECO from an empty build folder in a fresh clone of
the repository at commit c44dfbe, with one ``make -j2 signoff``. That ran the
sign-off command on the partition, on release 1.1's top and on the ECO's
layout, and then our own checks on the ECO's layout. ``make views`` then
built the hand-off views from the ECO's layout, and ``signoff run
--release`` ran on each of the three configurations.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - ``make -j2 signoff``
     - ``SIGNOFF PASS`` for all three, own checks pass, exit 0
     - 123 min
   * - ``make views``, from the ECO's layout
     - ``VIEWS PASS pcc_top``, and ``VIEWS PASS pcc_part`` for the
       partition
     - 5 min for the top
   * - ``signoff run --release``, three configurations, overlapping
     - ``SIGNOFF PASS`` for all three
     - 16 to 28 min each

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
   * - ``signoff run signoff/pcc_top_lane_mask.toml`` in ``make -j2 signoff``
     - ``SIGNOFF PASS pcc_top_lane_mask: 31 passed``
   * - ``signoff run signoff/pcc_part.toml --release``
     - ``SIGNOFF PASS pcc_part: 29 passed``
   * - ``signoff run signoff/pcc_top.toml --release``
     - ``SIGNOFF PASS pcc_top: 30 passed``
   * - ``signoff run signoff/pcc_top_lane_mask.toml --release``
     - ``SIGNOFF PASS pcc_top_lane_mask: 31 passed``

The pending list was empty, and every figure of the three configurations lay
within the record check's bounds of ``runs/signoff.csv``. The lock check had
nothing to compare in the fresh clone, and it passes in our working checkout.
The partition's and the top's final DEF are byte for byte those of R17, and
the ECO's that of R18's fourth run.

We started ``make views`` and the partition's ``--release`` run while
``make -j2 signoff`` still ran, once the layouts that they read were
final, and told make with ``-o`` to take those layouts as they were.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``xcheck netlist``, four-state run of both final netlists
     - pass
   * - ``scan_check``, 14 chains shifted through, the ECO's chain list
     - pass, chains 8 and 9 at 1,074 and 1,073 flops, longest 2,098
   * - ``scan_members``, every flop outside the synchronizers on one chain
     - pass, 19,423 scan flops (2,643 at the top), 62 synchronizer stages
       excused
   * - ``clock_report.tcl``, ``core_clk`` from the pin
     - pass, greatest 4.742 ns at slow, skew 0.497 ns at slow and 0.252 ns
       at fast
   * - ``flat_timing.tcl``, both levels, both modes, slow and fast
     - pass, setup +0.010 ns at slow (each partition copy, the top's own
       paths +0.297 ns), hold +0.089 ns at fast, shift hold +0.137 ns at slow
   * - ``lane_report.tcl``
     - pass, setup at least 1.260 ns, hold at least 2.174 ns, spread at most
       0.012 ns at slow and 0.009 ns at fast
   * - ``tm2_spacing.py``, the ECO's GDS
     - pass, 88 TopMetal2 lines, none wider than 5 um
   * - ``bad_inputs.sh``, each check on a bad input
     - 16 cases, each failed as it should

Figures
-------

Release 1.1's top and the partition repeat R17's figures. The ECO's are:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1's top (R17, R19)
     - lane mask ECO (R19)
   * - cells added, removed, resized, moved
     -
     - 52, 0, 0, 0
   * - nets rerouted
     -
     - 190
   * - setup slack, func, slow
     - +0.075 ns
     - +0.074 ns
   * - hold slack, func, fast
     - +0.100 ns
     - +0.098 ns
   * - hold slack, shift, slow and fast
     - +0.307 ns, +0.100 ns
     - +0.307 ns, +0.098 ns
   * - port skew
     - 0.322 ns
     - 0.324 ns
   * - cell area
     - 365,233 um2
     - 366,407 um2
   * - wire length
     - 1,590,053 um
     - 1,610,771 um
   * - power, workload
     - 165.46 mW
     - 165.52 mW
   * - IR drop
     - 0.05%, an estimate
     - 0.05%, an estimate
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - mutants, all and control
     - 86.7%, 90%
     - 86.7%, 90%
   * - coverage, lines and branches
     - 99.79%, 99.55%
     - 99.79%, 99.56%

What failed or went unchecked
-----------------------------

* ``make views`` and ``--release`` ran with the layouts of this run, but
  outside ``make -j2 signoff``, as the README's procedure gives them.
* The partition's mutants read 90% and 80%, as in R17.
* The strict antenna deck ran on R18's ECO GDS, whose DEF this run's equals,
  and not again here.
* The lane mask bench's limits, a marker that waits for descriptor room and
  the exact ECO-4 sequence's frame 0, are in R18.
