R22 Release 1.3
===============

Release 1.3 is release 1.2 and its 125 MHz speed grade, commit 350bab4. We
cloned that commit into a fresh folder with an empty build folder and ran
``make -j4 signoff``. It built release 1.2's two levels and the lane mask
ECO, and beside them the grade's ``pcc_part_125`` and ``pcc_top_125``, signed
off all five and ran our own checks on the ECO's layout and on the grade's.
It took 130 minutes and ended with exit status 0. ``make views`` for each
level of both grades and ``signoff run --release`` on each configuration
followed.

Sign-off
--------

::

    SIGNOFF PASS pcc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcc_part_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pcc_top_125: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pcc_top_lane_mask: 32 passed; not applicable: rebuilt, faults

Each configuration's record check compared the run with ``runs/signoff.csv``
and passed. Release 1.2's final DEFs of ``pcc_part``, ``pcc_top`` and
``pcc_top_lane_mask`` are byte for byte those of R19, and the grade
partition's that of R20's third run. The grade's top differs from R21's
second run, which read the partition's views before the capacitance split.
Its setup slack came out at +0.421 ns against the +0.276 ns that R21
recorded, inside the record's 2% of the period.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (8.51 ns)
     - grade (8.0 ns)
   * - partition setup, hold
     - +0.010 ns, +0.086 ns
     - +0.050 ns, +0.092 ns
   * - top setup, hold (ECO's layout for release 1.2)
     - +0.074 ns, +0.098 ns
     - +0.421 ns, +0.094 ns
   * - top hold in scan shift, slow and fast
     - +0.307 ns, +0.098 ns
     - +0.313 ns, +0.094 ns
   * - flat timing, worst setup and hold, both modes and corners
     - +0.010 ns, +0.089 ns
     - +0.065 ns, +0.090 ns
   * - ``core_clk`` insertion, flat, slow
     - 4.245 to 4.742 ns
     - 4.209 to 4.695 ns
   * - skew, flat, slow and fast
     - 0.497 and 0.252 ns
     - 0.485 and 0.261 ns
   * - macro clock after its capture flops, worst, slow and fast
     - +0.235 ns and +0.162 ns
     - -0.023 ns at fast, -0.064 ns at slow
   * - partition utilization at the floorplan
     - 50.8%
     - 50.8%
   * - cells placed, partition and top
     - 56,516 and 104,984
     - 56,973 and 105,472
   * - cell area, partition and top
     - 489,133 and 366,407 um2
     - 492,089 and 369,524 um2
   * - wire length, partition and top
     - 1,464,100 and 1,610,771 um
     - 1,483,401 and 1,595,264 um
   * - power on the workload, partition and top
     - 33.39 and 165.52 mW
     - 35.98 and 177.94 mW
   * - IR drop, partition and top
     - 0.12% and 0.05%
     - 0.07% and 0.05%

Own checks
----------

Every own check passed on both grades' layouts: the four-state run of the
final netlists, scan shift through all 14 chains (chains 8 and 9 at 1,074
and 1,073 flops), scan members (19,423 scan flops, 62 synchronizer stages
excused), the clock report, flat timing of both levels in both modes at both
corners, the lane report and TopMetal2 spacing. The bad inputs, run once,
failed each check as they should (17 passed, 0 failed), the new case a delay
cell in front of one partition macro's clock.

On release 1.2's ECO layout the clock report holds the macro clocks to
0.25 ns after their capture flops, since that layout predates the rule. It
reads up to +0.235 ns at slow on the partition macros and +0.126 ns on the
result buffers, which sign-off's setup at 8.51 ns covers. The grade is held to
no later than its capture flops and reads -0.023 to -0.123 ns.

Views and release bars
----------------------

``make views`` wrote and read back the views of each level, release 1.2's
from the ECO's layout and the partition's, the grade's under its own names::

    VIEWS PASS pcc_part
    VIEWS PASS pcc_top
    VIEWS PASS pcc_part_125
    VIEWS PASS pcc_top_125
    GDS pcc_top_125: 4219.68 x 1772.82 um, 360 cells, 38 layers, 7 of 7 LEF layers drawn, merged 2 RM_IHPSG13_1P_512x64_c2_bm_bist, 4 pcc_part_125
    VIEWS timing pcc_top_125 func slow: 105472 cells, 5 clocks, 9 drivers without parasitics, each without a load (9 input port cmd_data), setup 0.421 ns, hold 0.313 ns

The grade's timing models give ``core_clk`` insertions of 3.988 to 4.603 ns at
slow and 1.726 to 2.056 ns at fast from the block pin.

``signoff run --release`` then passed on each configuration, each with the
same checks as in the ``make signoff`` run::

    SIGNOFF PASS pcc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pcc_top_lane_mask: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS pcc_part_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcc_top_125: 31 passed; not applicable: frozen, rebuilt, faults

The views took 7 minutes and the release bars 18, so release 1.3 took 155
minutes from the clone.

Unchecked
---------

* The views' new read-back failures (library name, SPEF design name, cell on
  a SPEF pin, GDS renames) were each seen to fail once by hand on a planted
  file, and are not among the bad inputs that ``make signoff`` runs.
* The top's timing models of the ``func`` mode list ``core_rst_n``'s arcs in
  an order that changes from run to run. The lines are the same when sorted.
